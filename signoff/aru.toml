include = "signoff/aru.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/results/asap7/aru/base"
netlist = "build/synth/aru.v"
constraints = "constraints"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["$constraints/aru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/aru_shift.sdc"]

[power]
workload = "test=workload"

# RELEASE 1.2 TARGETS
# Against release 1.1 (run signoff-9): standard-cell leakage 0.106 mW at TT, logic power
# 82.3986 - 61.3432 = 21.0554 mW, cell area 8,839.985 um2.
#
# Leakage recovery is a target on the standard cells: at least 25% below release 1.1's 0.106 mW,
# that is at most 0.0795 mW at TT on sign-off's power run. Release 1.2 first wrote it on the whole
# block (leakage_power_mw at most 0.9491 mW), which no layout can meet: 1.1601 mW of it is the
# nine SRAMs' own figure. That constant is the cell_leakage_power of the SRAMs' typical Liberty
# views (128.9 uW each, eight fakeram_256x64 and one fakeram7_128x64), the same at every corner;
# signoff/sram_leakage.py takes it from the views and the netlist and fails if the constant
# below differs (make signoff and make ci run it). The specification sets no leakage figure.
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.1601"
max = 0.0795

# The whole block's leakage at TT, SRAMs included: computed and recorded, with no bound.
[[goal]]
figure = "block_leakage_mw"
value = "leakage_power_mw"

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 21.055

[[goal]]
figure = "cell_area_um2"
max = 8839.98

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_core and clk_fab"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word-aligned word registers of at most 8 writable bits: the byte offset, the size, SEQ against NONSEQ and the upper write data do not matter"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fab_n"]
reason = "asynchronous reset ports, each synchronized in assertion and release by two flip-flops of its own domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fab_n"]
reason = "in shift mode scan_mode holds the internal resets inactive; the ports still reach only their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fab_enable_q", "u_cdc.fab_base_tag_q"]
reason = "quasi-static enable and BASE_TAG levels; software writes BASE_TAG at least one fab cycle before the enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fab_clear_req_q", "u_cdc.core_clear_ack_q"]
reason = "four-phase level handshake of the counter clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_gray_q"]
reason = "Gray-coded error counts that change one bit per core cycle, masked in fab during a clear and a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_in_reset_q", "u_cdc.core_status_q"]
reason = "status levels read by software, each bit on its own"
