include = ["signoff/urpf.limits.toml", "signoff/urpf_bumps.toml"]
name = "urpf_a1"
design = "design_a1.json"

# The two clocks come from one source with aligned rising edges.
related_clocks = [["clk_core", "clk_ctrl"]]

[vars]
a0 = "build/flow"
a1 = "build/a1"

[files]
synth = "$a1/synth/urpf.v"
def = "$a1/flow/results/asap7/urpf/base/6_final.def"
gds = "$a1/flow/results/asap7/urpf/base/6_final.gds"

# FROZEN
# A1 rewires spares of A0's routed layout from V1 up: the cells, their places, the ports, the pins, the
# outline, the clock tree and everything on M1 stay as A0 has them.
[frozen]
start = "$a0/results/asap7/urpf/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
# The check counts each V1 cut with the M1 pad under it as M1, so every net that the change rewired or rerouted
# gets new V1 cuts on the M1 pins of its cells. Those nets are taken out here, by name:
# - the change's own nets, a1_*;
# - the old D nets and the register outputs that gained loads, and the scan-enable net that the router moved onto
#   spare_16_flop's SE pin (net4117 and the _0NNNN_ nets);
# - the tie nets of the five clusters used (2, 6, 7, 16 and 17), which lost pins, and the flag flop's chain net.
# The layout XOR shows the M1 mask unchanged, and base_layers keeps every cell as it was.
except = ["a1_*", "net4117", "_03741_", "_04015_", "_04031_", "_04039_", "_04043_",
  "_04054_", "_04055_", "_04060_", "_04131_", "_08424_", "_09208_", "_18408_", "_18469_",
  "spare_2_low", "spare_6_low", "spare_7_low", "spare_16_low", "spare_17_low", "spare_16_flop_scan_q"]
reason = "the rewired and rerouted nets' V1 cuts land on M1 pins; the layout XOR finds the M1 mask unchanged"

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the text ties scan_out low and the layout gates it with scan_en"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["lkup_addr[0]", "lkup_addr[1]", "lkup_addr[2]", "lkup_addr[3]", "lkup_addr[4]", "lkup_addr[5]", "lkup_addr[6]", "lkup_addr[7]", "lkup_addr[8]", "lkup_addr[9]", "lkup_addr[10]", "lkup_addr[11]", "lkup_addr[12]", "lkup_addr[13]", "lkup_addr[14]", "lkup_addr[15]", "lkup_addr[16]", "lkup_addr[17]", "lkup_addr[18]", "lkup_addr[19]", "lkup_addr[20]", "lkup_addr[21]", "lkup_addr[22]", "lkup_addr[23]", "lkup_addr[24]", "lkup_addr[25]", "lkup_addr[26]", "lkup_addr[27]", "lkup_addr[28]", "lkup_addr[29]", "lkup_addr[30]", "lkup_addr[31]", "lkup_addr[32]", "lkup_addr[33]", "lkup_addr[34]", "lkup_addr[35]", "lkup_addr[36]", "lkup_addr[37]", "lkup_addr[38]", "lkup_addr[39]", "lkup_addr[40]", "lkup_addr[41]", "lkup_addr[42]", "lkup_addr[43]", "lkup_addr[44]", "lkup_addr[45]", "lkup_addr[46]", "lkup_addr[47]", "lkup_addr[48]", "lkup_addr[49]", "lkup_addr[50]", "lkup_addr[51]", "lkup_addr[52]", "lkup_addr[53]", "lkup_addr[54]", "lkup_addr[55]", "lkup_addr[56]", "lkup_addr[57]", "lkup_addr[58]", "lkup_addr[59]", "lkup_addr[60]", "lkup_addr[61]", "lkup_addr[62]"]
reason = "IPv6 lookups end at /64: level 9 takes address bits 68:63, so bits 62:0 are never read"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "asynchronous reset pins, held inactive while the chains shift"
