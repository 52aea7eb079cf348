set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set views $::env(VIEWS_DIR)
set suffix [expr {$mode eq "func" ? "" : "${mode}_"}][string tolower $corner]
set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/aru_$suffix.lib"}]
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/aru_${mode}_[string tolower $corner].sdc"}]
set work [file dirname $::env(MODEL_TABLE)]

# LIBRARIES
# The cells are read only for the driving cell at the top's ports.
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $model

# TOP
# A top of one instance, with the block's ports wired straight to the top's.
set stream [open $views/aru.v]
set ports {}
set declarations {}
set state start
while {[gets $stream line] >= 0} {
  if {$state eq "start" && [regexp {^module aru \((.*)$} $line -> rest]} {
    set state names
    set line $rest
  }
  if {$state eq "names"} {
    foreach name [split [string map {")" "" ";" ""} $line] ,] {
      if {[string trim $name] ne ""} { lappend ports [string trim $name] }
    }
    if {[string match {*);*} $line]} { set state declarations }
  } elseif {$state eq "declarations"} {
    if {![regexp {^\s*(input|output|inout)\s} $line]} break
    lappend declarations $line
  }
}
close $stream
if {![llength $ports] || [llength $declarations] < 2} { error "no module header in $views/aru.v" }
set wrapper "module aru_top ([join $ports {, }]);\n[join $declarations \n]\n"
append wrapper "aru u_aru ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);\nendmodule\n"
set stream [open $work/aru_top.v w]
puts $stream $wrapper
close $stream
read_verilog $work/aru_top.v
link_design aru_top

# CONSTRAINTS
# The hand-off SDC's clocks and port constraints only: its exceptions name the block's insides.
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept 0
foreach command [split $text \n] {
  if {[regexp {^(\S+)} $command -> word] && $word in {set_units create_clock set_clock_uncertainty set_propagated_clock set_input_delay
                               set_output_delay set_driving_cell set_load set_case_analysis}} {
    eval $command
    incr kept
  }
}
puts "model_ports: $kept constraints kept from [file tail $sdc]"

# The top's own 5% derates, as it applies them to the macro.
if {[info exists ::env(MODEL_DERATE)] && $::env(MODEL_DERATE)} {
  set_timing_derate -early -cell_delay 0.95 [get_cells u_aru]
  set_timing_derate -late -cell_delay 1.05 [get_cells u_aru]
}

# SIGN-OFF SLACKS
# sta.tsv has the worst path of each endpoint; a port's slack is the worst of those it starts or ends.
set signoff {}
set stream [open $::env(SIGNOFF_TIMING)/$mode/$corner/sta.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role is_port slack end start
  set port [expr {$is_port ? $end : $start}]
  set key [list $port $side]
  set slack [expr {$slack * 1000.0}]
  if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} { dict set signoff $key $slack }
}
close $stream

# COMPARISON
set table [open $::env(MODEL_TABLE) a]
foreach port $::env(MODEL_PORTS) {
  set object [get_ports $port]
  set direction [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths $direction $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no $check path at $port" }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    if {![dict exists $signoff [list $port $side]]} {
      puts $table [format "%s %s %s %s - %.1f -" $port $mode $corner $check $slack]
      continue
    }
    set reference [dict get $signoff [list $port $side]]
    puts $table [format "%s %s %s %s %.1f %.1f %.1f" $port $mode $corner $check $reference $slack [expr {$slack - $reference}]]
  }
}
close $table
