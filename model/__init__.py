"""Reference model of the DPD observation separator and its tests."""

import os

# Keep BLAS on one thread, because the 16 x 16 products gain nothing from more.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")
