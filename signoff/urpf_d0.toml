include = ["signoff/urpf_d0.limits.toml", "$bumps"]
name = "urpf_d0"
design = "$design"

# The two clocks come from one source with aligned rising edges.
related_clocks = [["clk_core", "clk_ctrl"]]

[vars]
bumps = "signoff/urpf_d0_bumps.toml"
design = "design_d0.json"
a0 = "build/flow"
d0 = "build/d0/flow"
workload = "+test=workload +revision=1 +period_ns=1.0 +deep_nodes=256 +leaves=8192"

# POWER
# Other bump alignments are analysed with -D bumps=.
[power]
workload = "$workload"
# Averaged over the workload's lookup traffic, after the tables are programmed.
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

[files]
synth = "$d0/synth/urpf.v"
def = "$d0/results/asap7/urpf/base/6_final.def"
gds = "$d0/results/asap7/urpf/base/6_final.gds"

# OUTLINE
# The die band (68,800 to 69,600 um2 round the fixed outline) is in the included limits file.

# FROZEN
# D0 has its own outline and abstract, but the same ports as A0.
[frozen]
start = "$a0/results/asap7/urpf/base/6_final.def"
keep = ["ports"]
reason = "D0 keeps A0's port list, so that the chip connects it as A0"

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

# A0's routed layout, which the frozen table reads, holds the 64x256.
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
# Faults that only D0's larger tables show: an upper leaf bank's clock gate, the deep node index and the upper
# leaf banks.
[[fault]]
patch = "tests/cases/d0_leaf_gate_without_bank7_read.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/d0_node_index_six_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/d0_leaf_banks_folded.patch"
fails = "bench"
