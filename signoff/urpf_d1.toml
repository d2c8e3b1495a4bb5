include = ["signoff/urpf_d0.limits.toml", "$bumps"]
name = "urpf_d1"
design = "design_d1.json"

# The two clocks come from one source with aligned rising edges.
related_clocks = [["clk_core", "clk_ctrl"]]

[vars]
bumps = "signoff/urpf_d0_bumps.toml"
d0 = "build/d0/flow"
d1 = "build/d1"
workload = "+test=workload +revision=1 +period_ns=1.0 +deep_nodes=256 +leaves=8192 +default_check=1"

# POWER
# Other bump alignments are analysed with -D bumps=.
# Averaged over the workload's lookup traffic, after the tables are programmed, as for D0.
[power]
workload = "$workload"
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

[files]
synth = "$d1/synth/urpf.v"
def = "$d1/flow/results/asap7/urpf/base/6_final.def"
gds = "$d1/flow/results/asap7/urpf/base/6_final.gds"

# FROZEN
# D1 rewires spares of D0's routed layout from V1 up: the cells, their places, the ports, the pins, the
# outline, the clock tree and everything on M1 stay as D0 has them.
[frozen]
start = "$d0/results/asap7/urpf/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
# The check counts each V1 cut with the M1 pad under it as M1, so every net that the change rewired gets new V1
# cuts on the M1 pins of its cells. Those nets are taken out here, by group:
# - the change's own nets, d1_*;
# - register outputs that now also feed spares: the leaf value and mode QN (_03668_ to _03676_ but _03675_,
#   _03814_, _03815_), write_data_q[2], write_strobe_q[0], write_ctrl_q, read_ctrl_q, read_status_q and
#   read_step_q QN (_01314_, _03664_, _04128_, _04060_, _04063_, _04051_), the control reset
#   synchronizer's QN (_04035_), the empty-set flag's QN (_04058_) and the route term (_08089_);
# - the empty-set flag in true form, which no longer feeds irq's AO332 (_08719_);
# - the old D nets of out_pass and read data bits 1 and 10, which now feed the spare AO22s (_20187_, _08714_,
#   _09869_);
# - the spare flops' outputs, which also run down their scan chain, and the tie nets of the clusters used.
# Other rewired nets (value[7]'s and write_data_q[1]'s QN, read data bit 2's old D net and spare_31_flop's output)
# took their new pins without a new V1 cut, so the check finds them unchanged and they are not listed.
# The layout XOR finds the M1 mask unchanged, and base_layers keeps every cell as it was.
except = ["d1_*",
  "_03668_", "_03669_", "_03670_", "_03671_", "_03672_", "_03673_", "_03674_", "_03676_", "_03814_", "_03815_",
  "_01314_", "_03664_", "_04128_", "_04060_", "_04063_", "_04051_", "_04035_", "_04058_", "_08089_",
  "_08719_",
  "_20187_", "_08714_", "_09869_",
  "spare_6_flop_scan_q", "spare_32_flop_scan_q", "spare_63_flop_scan_q",
  "spare_0_low", "spare_2_low", "spare_6_low", "spare_7_low", "spare_14_low", "spare_15_low", "spare_24_low",
  "spare_31_low", "spare_32_low", "spare_33_low", "spare_40_low", "spare_63_low", "spare_64_low"]
reason = "the rewired nets' V1 cuts land on M1 pins; the layout XOR finds the M1 mask unchanged"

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
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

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

# FAULTS
# The faults of the D1 change that its bench must catch: the set-1 flag without the mode term, an interrupt
# that ignores the mask, and default_fail cleared by the control reset one clk_ctrl edge late or acting one
# edge early (the joined reset runs check the verdicts at the clearing edge).
[[fault]]
patch = "tests/cases/d1_set1_flag_without_mode.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/d1_mask_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/d1_bits_clear_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/d1_bits_clear_early.patch"
fails = "bench"
