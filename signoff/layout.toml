# Implementation part of the sign-off configuration: flow outputs, modes, SRAMs, scan and resets

# cfg_clk is clk divided by two outside the block, so the two keep a fixed
# phase and are timed together (the specification, Clocks and resets).
related_clocks = [["cfg_clk", "clk"]]

[files]
synth = "build/synth/dpd_separator.v"
odb = "build/final/dpd_separator.odb"
gds = "build/final/dpd_separator.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; the RTL reads no scan input and drives scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, each taken by a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the pins bypass their synchronizers and drive the resets directly, so that scan controls them (the specification, Clocks and resets); the tester holds both pins steady while it shifts and captures"


[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register bank answers only OKAY (00) or SLVERR (10), as the interface document's section on responses says, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32 bits wide and word aligned, and the two low address bits are ignored, as the interface document's register section says"

# Hand-off views: the committed abstract and timing models must equal
# those built from the final database of the run
[[rebuilt]]
committed = "views/dpd_separator.lef"
built = "build/views/dpd_separator.lef"

[[rebuilt]]
committed = "views/dpd_separator_*.lib"
built = "build/views/dpd_separator_*.lib"
