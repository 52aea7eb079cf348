# CLOCKS
# Both clocks come from the tester at one period and phase, so shift paths between the domains are timed as synchronous.
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_fab -period 5000 -waveform {0 2500} [get_ports clk_fab]

# The flow sources this file again after the clock tree is built, and a new create_clock starts out ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry a wider derate at every corner.
# Release 1.7 holds the pairs in the two-port memory, which has a typical view only as well. Each part
# reads the views of its own memories, so one of the three names matches nothing there.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Test mode: internal resets are held off and scan_out is enabled. scan_en stays free, so both shift and capture are timed.
set_case_analysis 1 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# CLK_CORE: INGRESS AND EGRESS
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {in_valid in_first in_data* in_slot* in_device* in_max* in_sum* out_ready}]
set core_outputs [get_ports {in_ready out_valid out_data* out_first out_last out_slot* out_max* out_sum*}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# CLK_CORE: TEST
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 2000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# CLK_FAB: AHB
set outside [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 2000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# RESETS
# Both resets are asynchronous and enter only their own two-flop synchronizers, so each is bounded
# by one clk_core period of the functional mode and has no hold check. The zero input delay only
# starts their paths.
set crossing_bound 941.176
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# CROSSINGS
# The functional crossings keep the bound of the functional mode, because capture cycles in this mode
# pass them too, and the two clock trees are not balanced against each other. Each exception starts
# at its source register, so the scan enable's paths into the same flops keep their own checks.
# Fab to core: the enable and BASE_TAG are quasi-static levels.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_cdc.fab_enable_q* u_cdc.fab_base_tag_q*}] -to [get_cells {u_cdc.u_enable_sync.sync_meta* u_cdc.u_base_tag_sync.sync_meta*}]
set_false_path -hold -from [get_cells {u_cdc.fab_enable_q* u_cdc.fab_base_tag_q*}] -to [get_cells {u_cdc.u_enable_sync.sync_meta* u_cdc.u_base_tag_sync.sync_meta*}]
# Fab to core: the counter clear request of the four-phase handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cdc.fab_clear_req_q*] -to [get_cells u_cdc.u_clear_req_sync.sync_meta*]
set_false_path -hold -from [get_cells u_cdc.fab_clear_req_q*] -to [get_cells u_cdc.u_clear_req_sync.sync_meta*]
# Core to fab: the clear acknowledge of the same handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cdc.core_clear_ack_q*] -to [get_cells u_cdc.u_clear_ack_sync.sync_meta*]
set_false_path -hold -from [get_cells u_cdc.core_clear_ack_q*] -to [get_cells u_cdc.u_clear_ack_sync.sync_meta*]
# Core to fab: the error counters, each a registered Gray count that changes one bit at a time.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cdc.core_gray_q*] -to [get_cells u_cdc.u_count_sync.sync_meta*]
set_false_path -hold -from [get_cells u_cdc.core_gray_q*] -to [get_cells u_cdc.u_count_sync.sync_meta*]
# Core to fab: status levels (core in reset, occupied slots, ingress waiting, busy).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_cdc.core_in_reset_q* u_cdc.core_status_q*}] -to [get_cells {u_cdc.u_in_reset_sync.sync_meta* u_cdc.u_status_sync.sync_meta*}]
set_false_path -hold -from [get_cells {u_cdc.core_in_reset_q* u_cdc.core_status_q*}] -to [get_cells {u_cdc.u_in_reset_sync.sync_meta* u_cdc.u_status_sync.sync_meta*}]
