set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set views $::env(VIEWS_DIR)
set tolerance 2.0
set suffix [expr {$mode eq "func" ? "" : "${mode}_"}][string tolower $corner]
set late [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/aru_$suffix.lib"}]
set early [expr {[info exists ::env(MODEL_EARLY_LIB)] ? $::env(MODEL_EARLY_LIB) : "$views/aru_${suffix}_early.lib"}]
set sdc $views/aru_${mode}_[string tolower $corner].sdc
set work $::env(MODEL_WORK)
file mkdir $work

# LIBRARIES
# The cells are read only for the driving cell at the top's ports.
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty -max $late
read_liberty -min $early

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
set stream [open $work/aru_top_$suffix.v w]
puts $stream $wrapper
close $stream
read_verilog $work/aru_top_$suffix.v
link_design aru_top

# CONSTRAINTS
# The hand-off SDC's clocks, port constraints and global derates: its exceptions name the block's
# insides. The model has the block's derates built in, so its instance is not derated again.
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept 0
set delays {}
set load_commands {}
foreach command [split $text \n] {
  if {![regexp {^(\S+)} $command -> word]} continue
  if {$word eq "set_timing_derate" && [string match {*\[get_*} $command]} continue
  if {$word in {set_units create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
                set_driving_cell set_load set_case_analysis set_timing_derate}} {
    eval $command
    incr kept
    if {$word eq "set_load"} { lappend load_commands $command }
  }
  if {[regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{(\S+)\}\]$} $command -> kind value port]} {
    foreach side {min max} {
      if {[regexp {(^| )-(min|max)( |$)} $command -> - given] && $given ne $side} continue
      dict set delays $port $side $value
    }
  }
}
foreach side {early late} { set_timing_derate -$side 1.0 [get_cells u_aru] }
puts "check_models: $kept constraints kept from [file tail $sdc]"

# MODEL SLACKS
# The worst slack of each port, check and transition in the top.
proc model_slacks {port} {
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "from" : "to"}]
  set found {}
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_$direction [get_ports $port] -path_delay min_max -group_path_count 1 \
                   -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      set slack [sta::time_sta_ui [$end slack]]
      set key [list $check $transition]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
    }
  }
  return $found
}

# BLOCK SLACKS
# The writer's records hold the block's slack with the port delay at 0. With the hand-off delay D, a
# setup slack falls by D and a hold slack rises by it.
set expected {}
set stream [open [file rootname $late].ports.tsv]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line \t] port clock check transition value slack
  if {![dict exists $delays $port]} { error "no port delay for $port in [file tail $sdc]" }
  set shift [dict get $delays $port [expr {$check eq "setup" ? "max" : "min"}]]
  set slack [expr {$check eq "setup" ? $slack - $shift : $slack + $shift}]
  set key [list $port $check $transition]
  if {![dict exists $expected $key] || $slack < [dict get $expected $key]} { dict set expected $key $slack }
}
close $stream
if {![dict size $expected]} { error "no records in [file rootname $late].ports.tsv" }

set failed 0
set compared 0
set worst 0.0
set model {}
foreach port [lsort -unique [lmap key [dict keys $expected] { lindex $key 0 }]] {
  dict set model $port [model_slacks $port]
}
dict for {key slack} $expected {
  lassign $key port check transition
  if {![dict exists $model $port [list $check $transition]]} {
    puts "FAIL $mode $corner $port $check $transition: no path in the top with the model"
    set failed 1
    continue
  }
  set difference [expr {[dict get $model $port [list $check $transition]] - $slack}]
  if {abs($difference) > abs($worst)} { set worst $difference }
  if {abs($difference) > $tolerance} {
    puts [format "FAIL %s %s %s %s %s: model %.3f ps, block %.3f ps, difference %.3f" $mode $corner $port $check \
      $transition [dict get $model $port [list $check $transition]] $slack $difference]
    set failed 1
  }
  incr compared
}
dict for {port found} $model {
  foreach key [dict keys $found] {
    if {![dict exists $expected [list $port {*}$key]]} {
      puts "FAIL $mode $corner $port [join $key]: a check in the model that the block has no record of"
      set failed 1
    }
  }
}
puts [format "%s %s %s models against the block: %d port checks, largest difference %.3f ps (tolerance %.1f)" \
  [expr {$failed ? "FAIL" : "PASS"}] $mode $corner $compared $worst $tolerance]

# OTHER LOADS
# The clock-to-output tables against the block's own slack at each other load of its record, with
# that load on every output of the top.
set load_records [file rootname $late].loads.tsv
if {![file exists $load_records]} {
  puts "FAIL $mode $corner: no $load_records"
  set failed 1
} else {
  set by_load {}
  set stream [open $load_records]
  gets $stream header
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] port check transition load slack
    dict set by_load $load [list $port $check $transition] $slack
  }
  close $stream
  set handoff_loads {}
  foreach command $load_commands {
    if {![regexp {^set_load (?:-\S+ )*([0-9.]+) } $command -> value]} { error "a set_load not understood: $command" }
    if {$value ni $handoff_loads} { lappend handoff_loads $value }
  }
  set load_compared 0
  set load_worst 0.0
  set load_failed 0
  dict for {load slacks} $by_load {
    set given 0
    foreach value $handoff_loads {
      if {$value == $load} { set given 1 }
    }
    if {$given} continue
    set_load $load [all_outputs]
    dict for {key slack} $slacks {
      lassign $key port check transition
      if {![dict exists $delays $port]} { error "no port delay for $port in [file tail $sdc]" }
      set shift [dict get $delays $port [expr {$check eq "setup" ? "max" : "min"}]]
      set slack [expr {$check eq "setup" ? $slack - $shift : $slack + $shift}]
      set found [model_slacks $port]
      if {![dict exists $found [list $check $transition]]} {
        puts "FAIL $mode $corner $port $check $transition at $load fF: no path in the top with the model"
        set load_failed 1
        continue
      }
      set difference [expr {[dict get $found [list $check $transition]] - $slack}]
      if {abs($difference) > abs($load_worst)} { set load_worst $difference }
      if {abs($difference) > $tolerance} {
        puts [format "FAIL %s %s %s %s %s at %s fF: model %.3f ps, block %.3f ps, difference %.3f" $mode $corner \
          $port $check $transition $load [dict get $found [list $check $transition]] $slack $difference]
        set load_failed 1
      }
      incr load_compared
    }
  }
  foreach command $load_commands { eval $command }
  if {!$load_compared} { set load_failed 1 }
  if {$load_failed} { set failed 1 }
  puts [format "%s %s %s models against the block at other loads: %d output checks, largest difference %.3f ps (tolerance %.1f)" \
    [expr {$load_failed ? "FAIL" : "PASS"}] $mode $corner $load_compared $load_worst $tolerance]
}

# AGAINST SIGN-OFF
# sta.tsv has the worst path of each endpoint; a port's slack is the worst of those it starts or ends.
if {[info exists ::env(SIGNOFF_TIMING)]} {
  set signoff {}
  set ends {}
  set stream [open $::env(SIGNOFF_TIMING)/$mode/$corner/sta.tsv]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role is_port slack end start
    set port [expr {$is_port ? $end : $start}]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set key [list $port $check]
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $signoff $key] || $slack < [dict get $signoff $key]} { dict set signoff $key $slack }
    dict set ends [list $end $check] [list $slack $start]
  }
  close $stream

  # An input port's worst end, and the worst path there, in the hand-off views (flow/port_endpoint.tcl).
  set port_ends {}
  if {[info exists ::env(PORT_ENDS)]} {
    set stream [open $::env(PORT_ENDS)]
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] port check end port_slack end_slack end_start
      dict set port_ends [list $port $check] [list $end $port_slack $end_slack $end_start]
    }
    close $stream
  }
  set table [open $work/signoff_${mode}_[string tolower $corner].tsv w]
  foreach {port check} $::env(SIGNOFF_PORTS_[string toupper $mode]) {
    if {![dict exists $signoff [list $port $check]]} {
      puts "FAIL $mode $corner $port $check: no sign-off record"
      set failed 1
      continue
    }
    if {![dict exists $model $port]} { dict set model $port [model_slacks $port] }
    set slacks {}
    dict for {key slack} [dict get $model $port] {
      if {[lindex $key 0] eq $check} { lappend slacks $slack }
    }
    if {![llength $slacks]} {
      puts "FAIL $mode $corner $port $check: no path in the top with the model"
      set failed 1
      continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    set reference [dict get $signoff [list $port $check]]
    set difference [expr {$slack - $reference}]
    set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]

    # Where sign-off keeps another start's path at the port's worst end, its report has no figure for
    # the port's own worst path. The model is then held to that path in the hand-off views, and the
    # views to sign-off's figure at that end.
    if {$verdict eq "FAIL" && [dict exists $port_ends [list $port $check]]} {
      lassign [dict get $port_ends [list $port $check]] end port_slack end_slack end_start
      if {$end_start ne $port && [dict exists $ends [list $end $check]]} {
        lassign [dict get $ends [list $end $check]] end_reference reference_start
        set verdict [expr {$reference_start eq $end_start && abs($end_slack - $end_reference) <= $tolerance
          && abs($slack - $port_slack) <= $tolerance ? "PASS" : "FAIL"}]
        puts [format "%s %s %s %s %s at its worst end %s: model %.3f ps, the port's path in the views %.3f ps;\
          there the worst path starts at %s, views %.3f ps, sign-off %.3f ps from %s" $verdict $mode $corner $port \
          $check $end $slack $port_slack $end_start $end_slack $end_reference $reference_start]
      }
    }
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s %s %s %s %s against sign-off: model %.3f ps, sign-off %.3f ps, difference %.3f" \
      $verdict $mode $corner $port $check $slack $reference $difference]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $port $mode $corner $reference $slack $difference]
  }
  close $table
}
exit $failed
