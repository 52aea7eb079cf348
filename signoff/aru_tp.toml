include = "signoff/aru_tp.limits.toml"
design = "rel17/design.json"
patience = 3

# Release 1.7, the two-port derivative: release 1.4.1's function with the {max, sum} pairs in the
# two-port memory fakeregfile_64x64, laid out anew by the full flow at the base grade's clocks on the
# frozen outline and pins. The sources are the patched copies that make rel17-sources writes; the
# memory's simulation model is the derivative's own.
[vars]
layout = "build/flow/results/asap7/aru/r17"
netlist = "build/rel17/synth/aru.v"
constraints = "constraints"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/rel17/src/sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["$constraints/aru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/aru_shift.sdc"]

[power]
workload = "test=workload"

# THE DERIVATIVE'S TARGETS
# Release 1.4.1's bars, with the spare cells counted in the leakage, power and area: the standard
# cells' leakage at TT with the nine memories' 1.1601 mW taken off (the two-port memory's view gives
# the 128x64's 128.9 uW; checked by signoff/sram_leakage.py), the whole leakage recorded, logic power
# and cell area.
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.1601"
max = 0.0795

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
from = ["u_cdc.core_status_q[10]", "u_cdc.core_status_q[11]", "u_cdc.core_status_q[12]", "u_cdc.core_status_q[13]", "u_cdc.core_status_q[14]", "u_cdc.core_status_q[15]", "u_cdc.core_status_q[16]", "u_cdc.core_status_q[17]", "u_cdc.core_status_q[18]", "u_cdc.core_status_q[19]", "u_cdc.core_status_q[20]", "u_cdc.core_status_q[21]", "u_cdc.core_status_q[22]", "u_cdc.core_status_q[23]"]
reason = "ERROR_INFO's valid bit and fields, which change together and are otherwise held; fab takes the fields through one more register and the valid bit through two, and masks them during a clear and a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_in_reset_q", "u_cdc.core_status_q"]
reason = "status levels read by software, each bit on its own"
