set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# DESIGN
# Registers keep their names and polarity, so the proof can pair those the mutation leaves alone.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
read_rtl -top $top $rtl_files
set_dont_touch [get_cells -quiet -filter "ref_name =~ ICGx* || ref_name =~ DLLx* || ref_name =~ fakeram*"]

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
write_netlist -flat $out_dir/netlist.v
