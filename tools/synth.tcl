set out_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count 8

# LIBRARIES
# LVT comes first: it sets the units (ps, fF) and gives the flops and clock buffers.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# The port driver of the constraints is an RVT buffer, read for its drive alone.
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# The two-port derivative reads its own memories' views (SYNTH_MACROS).
set macros [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS) : "fakeram_256x64 fakeram7_128x64"}]
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# The platform bars the x1p and xp sizes. Scan flops come only from the layout's scan step,
# and DFFHQx4 has no scan twin to swap it for.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# DESIGN
# Registers keep their names, their polarity and their equal copies, so the layout's
# netlist pairs with this one register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
read_rtl -top aru -parameter LANES=$lanes $rtl_files

# The 1.125 GHz grade synthesizes against its own functional constraints (SYNTH_SDC).
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/aru_func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that are always enabled would go without this, and the wrappers' cells stay as placed.
set_dont_touch [get_cells -quiet -filter "ref_name =~ ICGx* || ref_name =~ DLLx* || ref_name =~ TIE* || ref_name =~ fakeram* || ref_name =~ fakeregfile*"]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20000 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt

write_netlist -flat $out_dir/aru.v
