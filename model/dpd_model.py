"""Reference model of the DPD observation separator, bit-exact and in double precision."""

import numpy as np

CHAINS = 8
TAPS = 16
SAMPLES = 256
ENTRIES = TAPS * TAPS

DELTA_MANTISSA = 1 << 29
DELTA_EXPONENT = -21
EXPONENT_MIN = -128
EXPONENT_MAX = 127

FLAG_NAMES = (
    "EXPONENT_SATURATED",
    "DENOMINATOR_CLAMPED",
    "MATRIX_SATURATED",
    "WEIGHT_SATURATED",
    "P_RESTARTED",
)

LIMIT16 = (1 << 15) - 1
LIMIT32 = (1 << 31) - 1
MASK32 = (1 << 32) - 1
DIAGONAL = tuple(17 * i for i in range(TAPS))


# Number helpers

def rne_shift(value, shift):
    """RNE(value / 2^shift); a non-positive shift is an exact left shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def rne_list(values, shift):
    """rne_shift over a list."""
    if shift <= 0:
        return [v << -shift for v in values]
    bias = (1 << (shift - 1)) - 1
    return [(v + bias + ((v >> shift) & 1)) >> shift for v in values]


def saturate_list(values, bits):
    """saturate over a list, and whether any value was limited."""
    limit = (1 << (bits - 1)) - 1
    if max(map(abs, values)) <= limit:
        return values, False
    return [saturate(v, bits) for v in values], True


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    if value > limit:
        return limit
    if value < -limit:
        return -limit
    return value


def clamp16(value):
    return max(-(1 << 15), min(LIMIT16, value))


def msb(value):
    return value.bit_length() - 1


def normalize_shift(largest):
    """Shift that brings the largest part into [2^14, 2^15), or 0 for a zero vector."""
    return msb(largest) - 14 if largest else 0


def largest_part(real, imag):
    return max(max(map(abs, real)), max(map(abs, imag)))


def reciprocal(dm):
    return ((1 << 31) - 1) // dm


def denominator(total, e_pi):
    """Mantissa Dm, exponent Ed and the clamp flag for d = 1 + total 2^(e_pi - 15)."""
    if total <= 0:
        return 1 << 15, 0, total < 0
    es = msb(total) + e_pi - 15
    ea = max(es, 0)
    q = e_pi - ea + 8
    one = 1 << (23 - ea) if ea <= 23 else 0
    part = total << q if q >= 0 else total >> -q
    v = one + part
    assert (1 << 23) <= v < (1 << 25)
    if v >= 1 << 24:
        return v >> 9, ea + 1, False
    return v >> 8, ea, False


def hermitian_error(matrix_i, matrix_q):
    """Largest part of N - N^H over a 16 x 16 matrix stored row by row."""
    worst = 0
    for i in range(TAPS):
        for j in range(i, TAPS):
            a = i * TAPS + j
            b = j * TAPS + i
            worst = max(worst, abs(matrix_i[a] - matrix_i[b]), abs(matrix_q[a] + matrix_q[b]))
    return worst


# Port and memory words

def pack_word(samples):
    """256-bit port word from eight (I, Q) samples."""
    word = 0
    for chain, (i_part, q_part) in enumerate(samples):
        word |= (i_part & 0xFFFF) << (32 * chain)
        word |= (q_part & 0xFFFF) << (32 * chain + 16)
    return word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_word(word, chains=CHAINS):
    return [(signed(word >> (32 * c), 16), signed(word >> (32 * c + 16), 16)) for c in range(chains)]


def pack_feedback(sample):
    return pack_word([sample]) & 0xFFFFFFFF


def unpack_feedback(word):
    return unpack_word(word, 1)[0]


def pack_matrix(matrix_i, matrix_q):
    """The 64 matrix memory words: word 16g + j holds P[4g + l][j] in lane l."""
    words = []
    for group in range(4):
        for j in range(TAPS):
            word = 0
            for lane in range(4):
                entry = (4 * group + lane) * TAPS + j
                word |= (matrix_i[entry] & MASK32) << (64 * lane)
                word |= (matrix_q[entry] & MASK32) << (64 * lane + 32)
            words.append(word)
    return words


def unpack_matrix(words):
    matrix_i = [0] * ENTRIES
    matrix_q = [0] * ENTRIES
    for address, word in enumerate(words):
        group, j = divmod(address, TAPS)
        for lane in range(4):
            entry = (4 * group + lane) * TAPS + j
            matrix_i[entry] = signed(word >> (64 * lane), 32)
            matrix_q[entry] = signed(word >> (64 * lane + 32), 32)
    return matrix_i, matrix_q


# Inputs

def as_samples(values, count):
    rows = [[(int(s[0]), int(s[1])) for s in row] for row in values]
    assert len(rows) == count
    return rows


def regressors(ref, x_prev):
    """Yield (U_I, U_Q) per sample, taps ordered x0(n), x0(n-1), x1(n), ..."""
    previous = x_prev
    for current in ref:
        u_i = []
        u_q = []
        for c in range(CHAINS):
            u_i += (current[c][0], previous[c][0])
            u_q += (current[c][1], previous[c][1])
        yield u_i, u_q
        previous = current


def _record(trace):
    if trace is None:
        return None
    if callable(trace):
        return trace
    return trace.append


MATRIX_DAMAGE = ("EXPONENT_SATURATED", "MATRIX_SATURATED")


class BitExactModel:
    """The block's arithmetic on integers, one call of run_block per block."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: zero weights, no valid matrix, flags and counts cleared."""
        self.weights_i = [0] * TAPS
        self.weights_q = [0] * TAPS
        self.matrix_i = None
        self.matrix_q = None
        self.exponent = DELTA_EXPONENT
        self.shift = 0
        self.p_valid = False
        self.unfit = False
        self.kept_p = False
        self.clear_flags()
        self.counts = dict.fromkeys(FLAG_NAMES, 0)

    def clear_flags(self):
        """COMMAND.CLEAR: the sticky flags only. counts holds how often each was set since reset."""
        self.flags = dict.fromkeys(FLAG_NAMES, False)

    def _set_flag(self, name, raised):
        if name not in raised:
            raised.append(name)
            self.flags[name] = True
            self.counts[name] += 1

    def run_block(self, ref, fb, x_prev, m, keep_p, trace=None):
        """Run the 256 updates and the separation of one block.

        ref holds 256 samples of eight (I, Q) pairs, fb 256 (I, Q) pairs and
        x_prev the eight samples before the window. Returns 256 rows of eight
        (I, Q) output samples.
        """
        assert 6 <= m <= 12
        ref = as_samples(ref, SAMPLES)
        fb = [(int(i), int(q)) for i, q in fb]
        x_prev = [(int(i), int(q)) for i, q in x_prev]
        assert len(fb) == SAMPLES and len(x_prev) == CHAINS
        record = _record(trace)

        # Start of block
        self.kept_p = bool(keep_p) and self.p_valid and not self.unfit
        self.p_valid = False
        restart_flags = []
        if not self.kept_p:
            self.matrix_i = [DELTA_MANTISSA if e in DIAGONAL else 0 for e in range(ENTRIES)]
            self.matrix_q = [0] * ENTRIES
            self.exponent = DELTA_EXPONENT
            self.shift = 0
            if keep_p:
                self._set_flag("P_RESTARTED", restart_flags)

        # Updates
        regressor_list = list(regressors(ref, x_prev))
        saturated = False
        for n, (u_i, u_q) in enumerate(regressor_list):
            state = self._update(u_i, u_q, fb[n], m)
            saturated = saturated or any(name in state["flags"] for name in MATRIX_DAMAGE)
            if n == 0:
                state["flags"] = restart_flags + state["flags"]
            if record:
                state["update"] = n
                state["m"] = m
                record(state)
        # A matrix that saturated anywhere in the block is not kept
        self.unfit = self.unfit or saturated
        self.p_valid = True

        # Separation
        aw_i = [saturate(rne_shift(v, 12), 20) for v in self.weights_i]
        aw_q = [saturate(rne_shift(v, 12), 20) for v in self.weights_q]
        return [
            self._separate(u_i, u_q, fb[n], aw_i, aw_q)
            for n, (u_i, u_q) in enumerate(regressor_list)
        ]

    def _gain_products(self, k_i, k_q, pi_i, pi_q):
        """G_ij = K_i conj(PI_j) on and above the diagonal, PI_i conj(K_j) below it."""
        g_i = [0] * ENTRIES
        g_q = [0] * ENTRIES
        for i in range(TAPS):
            ki, kq, pi, pq = k_i[i], k_q[i], pi_i[i], pi_q[i]
            for j in range(TAPS):
                if j >= i:
                    g_i[i * TAPS + j] = ki * pi_i[j] + kq * pi_q[j]
                    g_q[i * TAPS + j] = kq * pi_i[j] - ki * pi_q[j]
                else:
                    g_i[i * TAPS + j] = pi * k_i[j] + pq * k_q[j]
                    g_q[i * TAPS + j] = pq * k_i[j] - pi * k_q[j]
        return g_i, g_q

    def _update(self, u_i, u_q, y, m):
        """One RLS update; returns its intermediate values under the names of the Number formats."""
        raised = []
        s = self.shift
        exponent_read = self.exponent

        # Renormalize by s
        if s >= 0:
            r_i = [v << s for v in self.matrix_i]
            r_q = [v << s for v in self.matrix_q]
        else:
            r_i = rne_list(self.matrix_i, 1)
            r_q = rne_list(self.matrix_q, 1)
        e_work = exponent_read - s

        # Pass A
        a_i = saturate_list(rne_list(r_i, 12), 20)[0]
        a_q = saturate_list(rne_list(r_q, 12), 20)[0]
        acc_i = []
        acc_q = []
        for row in range(0, ENTRIES, TAPS):
            ai = a_i[row:row + TAPS]
            aq = a_q[row:row + TAPS]
            acc_i.append(sum(map(int.__mul__, ai, u_i)) - sum(map(int.__mul__, aq, u_q)))
            acc_q.append(sum(map(int.__mul__, ai, u_q)) + sum(map(int.__mul__, aq, u_i)))
        b_i = [v + rne_shift(v, m) for v in acc_i]
        b_q = [v + rne_shift(v, m) for v in acc_q]
        sp = normalize_shift(largest_part(b_i, b_q))
        pi_i = [saturate(rne_shift(v, sp), 16) for v in b_i]
        pi_q = [saturate(rne_shift(v, sp), 16) for v in b_q]
        e_pi = e_work - 3 + sp

        # Denominator and gain
        total = sum(map(int.__mul__, u_i, pi_i)) + sum(map(int.__mul__, u_q, pi_q))
        dm, ed, clamped = denominator(total, e_pi)
        if clamped:
            self._set_flag("DENOMINATOR_CLAMPED", raised)
        r = reciprocal(dm)
        k_i = [saturate(rne_shift(r * v, 16), 16) for v in pi_i]
        k_q = [saturate(rne_shift(r * v, 16), 16) for v in pi_q]
        e_k = e_pi - ed

        # A-priori error
        aw_i = [saturate(rne_shift(v, 12), 20) for v in self.weights_i]
        aw_q = [saturate(rne_shift(v, 12), 20) for v in self.weights_q]
        f_i = (y[0] << 16) - sum(map(int.__mul__, aw_i, u_i)) - sum(map(int.__mul__, aw_q, u_q))
        f_q = (y[1] << 16) - sum(map(int.__mul__, aw_i, u_q)) + sum(map(int.__mul__, aw_q, u_i))
        se = normalize_shift(max(abs(f_i), abs(f_q)))
        eps_i = saturate(rne_shift(f_i, se), 16)
        eps_q = saturate(rne_shift(f_q, se), 16)
        e_e = se - 31

        # Pass B
        t = e_k + e_pi - e_work
        g_i, g_q = self._gain_products(k_i, k_q, pi_i, pi_q)
        n_i = [h + hs - gs for h, hs, gs in zip(r_i, rne_list(r_i, m), rne_list(g_i, -t))]
        n_q = [h + hs - gs for h, hs, gs in zip(r_q, rne_list(r_q, m), rne_list(g_q, -t))]
        for d in DIAGONAL:
            n_q[d] = 0
        n_i, saturated_i = saturate_list(n_i, 32)
        n_q, saturated_q = saturate_list(n_q, 32)
        if saturated_i or saturated_q:
            self._set_flag("MATRIX_SATURATED", raised)

        # Weights
        scale = e_k + e_e + 28
        new_i = []
        new_q = []
        for j in range(TAPS):
            new_i.append(self.weights_i[j] + rne_shift(k_i[j] * eps_i + k_q[j] * eps_q, -scale))
            new_q.append(self.weights_q[j] + rne_shift(k_q[j] * eps_i - k_i[j] * eps_q, -scale))
        if largest_part(new_i, new_q) > LIMIT32:
            self._set_flag("WEIGHT_SATURATED", raised)
            new_i = [saturate(v, 32) for v in new_i]
            new_q = [saturate(v, 32) for v in new_q]
        self.weights_i = new_i
        self.weights_q = new_q

        # Next shift and exponent
        nmax = largest_part(n_i, n_q)
        s_request = 29 - msb(nmax) if nmax else 0
        e_request = e_work - s_request
        e_next = min(max(e_request, EXPONENT_MIN), EXPONENT_MAX)
        if e_next != e_request:
            self._set_flag("EXPONENT_SATURATED", raised)
        self.matrix_i = n_i
        self.matrix_q = n_q
        self.exponent = e_work
        self.shift = e_work - e_next

        # Keep-P note
        dmin = min(n_i[d] for d in DIAGONAL)
        spread = dmin <= 0 or (dmin << 12) < nmax
        grown = e_request > DELTA_EXPONENT
        self.unfit = spread or grown

        return {
            "s": s,
            "E": exponent_read,
            "E_prime": e_work,
            "U": [list(p) for p in zip(u_i, u_q)],
            "Y": list(y),
            "sp": sp,
            "PI": [list(p) for p in zip(pi_i, pi_q)],
            "E_pi": e_pi,
            "S": total,
            "Dm": dm,
            "Ed": ed,
            "R": r,
            "K": [list(p) for p in zip(k_i, k_q)],
            "E_k": e_k,
            "se": se,
            "EPS": [eps_i, eps_q],
            "E_e": e_e,
            "t": t,
            "W": [list(p) for p in zip(new_i, new_q)],
            "nmax": nmax,
            "dmin": dmin,
            "spread": spread,
            "grown": grown,
            "s_next": self.shift,
            "E_next": e_next,
            "flags": raised,
            "N_i": n_i,
            "N_q": n_q,
        }

    def _separate(self, u_i, u_q, y, aw_i, aw_q):
        t_i = [a * ui + b * uq for a, b, ui, uq in zip(aw_i, aw_q, u_i, u_q)]
        t_q = [a * uq - b * ui for a, b, ui, uq in zip(aw_i, aw_q, u_i, u_q)]
        sc_i = [t_i[2 * c] + t_i[2 * c + 1] for c in range(CHAINS)]
        sc_q = [t_q[2 * c] + t_q[2 * c + 1] for c in range(CHAINS)]
        rest_i = (y[0] << 16) - sum(sc_i)
        rest_q = (y[1] << 16) - sum(sc_q)
        return [
            (clamp16(rne_shift(rest_i + sc_i[c], 16)), clamp16(rne_shift(rest_q + sc_q[c], 16)))
            for c in range(CHAINS)
        ]

    def weights(self):
        """Weights as complex values, W 2^-28."""
        return np.array([complex(i, q) for i, q in zip(self.weights_i, self.weights_q)]) / 2.0**28


# Double precision

def to_complex(samples):
    array = np.asarray(samples, dtype=float)
    return (array[..., 0] + 1j * array[..., 1]) / 2.0**15


def regressor_matrix(ref, x_prev):
    """Regressors of a block as a 256 x 16 complex array, in Q1.15 values."""
    x = to_complex(ref)
    previous = np.vstack([to_complex([x_prev]), x[:-1]])
    u = np.empty((SAMPLES, TAPS), dtype=complex)
    u[:, 0::2] = x
    u[:, 1::2] = previous
    return u


def separate_double(weights, ref, fb, x_prev):
    """Separated outputs in LSB, as complex floats (256 x 8), for the given weights."""
    u = regressor_matrix(ref, x_prev)
    y = to_complex(fb)
    t = np.conj(weights)[None, :] * u
    sc = t[:, 0::2] + t[:, 1::2]
    out = (y - sc.sum(axis=1))[:, None] + sc
    out *= 2.0**15
    clip = lambda v: np.clip(v, -(2.0**15), 2.0**15 - 1)
    return clip(out.real) + 1j * clip(out.imag)


class DoubleModel:
    """The same RLS in complex double precision, for the accuracy figures."""

    def __init__(self, delta=256.0):
        self.delta = delta
        self.reset()

    def reset(self):
        self.w = np.zeros(TAPS, dtype=complex)
        self.p = None
        self.p_valid = False
        self.unfit = False
        self.kept_p = False

    def run_block(self, ref, fb, x_prev, m, keep_p, kept_p=None):
        """One block; kept_p forces the start decision (for a comparison with the bit-exact model)."""
        if kept_p is None:
            kept_p = bool(keep_p) and self.p_valid and not self.unfit
        self.kept_p = kept_p
        if not kept_p:
            self.p = self.delta * np.eye(TAPS, dtype=complex)
        scale = 1.0 + 2.0**-m
        u_all = regressor_matrix(ref, x_prev)
        y_all = to_complex(fb)
        # An overflow leaves NaN in the weights, which the accuracy checks report
        with np.errstate(over="ignore", invalid="ignore"):
            for u, y in zip(u_all, y_all):
                pi = scale * (self.p @ u)
                d = max(1.0, 1.0 + np.vdot(u, pi).real)
                k = pi / d
                e = y - np.vdot(self.w, u)
                p = scale * self.p - np.outer(k, np.conj(pi))
                # The plain recursion lets an anti-Hermitian part grow by 1 + 2^-m per update.
                self.p = 0.5 * (p + p.conj().T)
                self.w = self.w + k * np.conj(e)
        dmin = self.p.diagonal().real.min()
        pmax = max(np.abs(self.p.real).max(), np.abs(self.p.imag).max())
        spread = dmin <= 0 or dmin * 2.0**12 < pmax
        grown = pmax >= 2.0 * self.delta
        self.unfit = spread or grown
        self.p_valid = True
        return separate_double(self.w, ref, fb, x_prev)
