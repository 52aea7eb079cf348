# Sourced by flow/models.tcl once the layout and its SPEF are loaded, with mode, corner, suffix, out and
# the SPEF's path in spef. Writes aru_SUFFIX.lib (late), aru_SUFFIX_early.lib, aru_SUFFIX.ports.tsv and
# aru_SUFFIX.loads.tsv.

# CONSTRAINTS
# The mode's constraint file as sign-off reads it, derates and port electricals included. The SPEF is
# read again because the budgets' reference arrivals were asked for before the loads were set.
# The port drivers come last, once the budgets have been set to 0.
set ::clock_tree_built 1
set stream [open $::env(VIEWS_CONSTRAINTS)]
set constraint_lines [split [read $stream] \n]
close $stream
set drivers [lsearch -all -inline -regexp $constraint_lines {^set_driving_cell }]
if {![llength $drivers]} { error "no set_driving_cell in $::env(VIEWS_CONSTRAINTS)" }
set undriven $out/aru_$suffix.undriven.sdc
set stream [open $undriven w]
puts $stream [join [lsearch -all -inline -not -regexp $constraint_lines {^set_driving_cell }] \n]
close $stream
source $undriven
file delete $undriven
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $spef

# PORT BUDGETS
# Each budget becomes a zero delay from its clock's edge, so that a port's slack is the block's alone.
set written $out/aru_$suffix.budgets.sdc
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written

set uncertainty {}
set budgets {}
foreach line $lines {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*-reference_pin .*\[get_ports \{(\S+)\}\]$} \
               $line -> kind clock port]} {
    if {[dict exists $budgets $port] && [dict get $budgets $port] ne [list $kind $clock]} {
      error "$port has budgets on more than one clock"
    }
    dict set budgets $port [list $kind $clock]
  } elseif {[string match {*-reference_pin*} $line]} {
    error "a budget not understood: $line"
  }
}
if {![dict size $budgets]} { error "no port budget with a reference pin in $::env(VIEWS_CONSTRAINTS)" }
foreach clock [all_clocks] {
  foreach side {setup hold} {
    if {![dict exists $uncertainty [get_name $clock] $side]} { error "no $side uncertainty on [get_name $clock]" }
  }
}

dict for {port budget} $budgets {
  lassign $budget kind clock
  unset_${kind}_delay [get_ports $port]
  set_${kind}_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
read_spef $spef
puts [format "port_model: %d port budgets set to 0, worst setup %.3f, hold %.3f" [dict size $budgets] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc liberty_number {value} { return [format "%.4f" $value] }

# PORT CAPACITANCE
# The whole net at each port, pins and wire, at its largest, as the top's driver sees it. The layout
# names each port's net after the port.
proc port_capacitance {port} {
  sta::redirect_string_begin
  report_net -digits 4 $port
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:\S+-)?([0-9.]+)} $text -> capacitance]} {
    error "no capacitance in report_net of $port"
  }
  return $capacitance
}

foreach line $drivers { eval $line }

# CLOCKS
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock $name has [llength $sources] sources" }
  dict set clock_ports $name [get_full_name [lindex $sources 0]]
  dict set period $name [sta::time_sta_ui [$clock period]]
}

# The setup value counts to the capture edge that the top pairs with the launch at 0. Clocks of
# another period or edge would need that edge worked out, which this block does not need.
proc capture_edge {launch capture role} {
  global period
  if {[dict get $period $launch] != [dict get $period $capture]} {
    error "a port path from $launch to $capture, clocks of different periods"
  }
  return [expr {$role in {setup recovery} ? [dict get $period $capture] : 0.0}]
}

# PORT PATHS
# For each port and transition, the worst path of each path group (one per capture clock), early and
# late. Paths under set_max_delay (resets, scan_in in func) give no arc.
set records {}
set bounded {}
set unconstrained {}
set inputs [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]]
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
set clock_names [dict keys $clock_ports]
foreach port [concat $inputs $outputs] {
  if {$port in [dict values $clock_ports]} continue
  set direction [expr {$port in $inputs ? "from" : "to"}]
  set timed 0
  foreach transition {rise fall} {
    set ends [find_timing_paths -${transition}_$direction [get_ports $port] -path_delay min_max \
                -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_path_delay]} {
        if {$port ni $bounded} { lappend bounded $port }
        continue
      }
      if {[$end is_unconstrained]} continue
      set side [$end min_max]
      set slack [sta::time_sta_ui [$end slack]]
      set points [get_property $end points]
      if {$direction eq "from"} {
        if {![$end is_check]} { error "$port: a path to [get_full_name [$end pin]] that ends at no register check" }
        set role [$end check_role]
        set clock [get_name [$end target_clk]]
        set launch [lindex [dict get $budgets $port] 1]
        set edge [capture_edge $launch $clock $role]
        set key [expr {$role in {setup recovery} ? "setup" : "hold"}]
        set margin [dict get $uncertainty $clock $key]
        # The driver's delay as the top times it is taken off below.
        if {$key eq "setup"} {
          set value [expr {$edge - $margin - $slack}]
        } else {
          set value [expr {-$margin - $edge - $slack}]
        }
      } else {
        if {![$end is_output_delay]} { error "$port: a path that ends at no output delay" }
        set role [expr {$side eq "max" ? "setup" : "hold"}]
        set clock [get_name [get_property $end startpoint_clock]]
        if {[get_property [get_property $end startpoint] direction] eq "input"} {
          error "$port: a path from the input [get_full_name [get_property $end startpoint]], which the model has no arc for"
        }
        set value [sta::time_sta_ui [$end data_arrival_time]]
      }
      set slew [get_property [get_ports $port] slew_${side}_$transition]
      lappend records [list $port $clock $role $transition $value $slack $slew]
      incr timed
    }
  }
  if {!$timed && $port ni $bounded} { lappend unconstrained $port }
}
puts "port_model: [llength $records] port checks, [llength $bounded] ports under set_max_delay only:\
  [lsort -dictionary $bounded], [llength $unconstrained] without a timed path: [lsort -dictionary $unconstrained]"

# OUTPUT LOADS
# Each clock-to-output arc is a table over the load outside the block, the constraints' load among its
# points, so that the top reads the delay and slew at its own load and gets the block's slack at the
# constraints' load.
set loads {1.0 2.5 5.0 10.0 20.0}
set given [lsearch -all -inline -regexp $constraint_lines {^set_load }]
if {[llength $given] != 1 || ![regexp {^set_load (\S+) \[all_outputs\]$} [lindex $given 0] -> constraint_load]} {
  error "expected one set_load on all outputs in $::env(VIEWS_CONSTRAINTS), found: $given"
}
set constraint_index -1
foreach load $loads {
  if {$load == $constraint_load} { set constraint_index [lsearch -exact $loads $load] }
}
if {$constraint_index < 0} { error "the constraints' load $constraint_load is not among $loads" }
# The arcs' values at the constraints' load come from the records below. At the other loads each value
# moves by the change of the port's worst arrival, which only the last stage makes, and the slew is the
# port's own. The timer folds a port's load into the parasitics as it reads them, so the SPEF is read
# again after each load is set; and its arrivals are current only after a search.
proc update_timing {} {
  find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1
}
# The block's own output slacks at each load, from its worst path to each port, go to
# aru_SUFFIX.loads.tsv, so that the check can compare the tables at every load.
set load_slacks {}
set port_arrival {}
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $spef
  update_timing
  foreach transition {rise fall} {
    foreach end [find_timing_paths -${transition}_to [all_outputs] -path_delay min_max -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      if {[$end is_path_delay] || [$end is_unconstrained] || ![$end is_output_delay]} continue
      set port [get_full_name [get_property $end endpoint]]
      set role [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      set key [list $port $role $transition $load]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $load_slacks $key] || $slack < [dict get $load_slacks $key]} { dict set load_slacks $key $slack }
    }
  }
  foreach port $outputs {
    if {$port in [dict values $clock_ports]} continue
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach transition {rise fall} {
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
        if {$path eq "NULL"} continue
        dict set port_arrival $port $transition $side $load \
          [list [sta::time_sta_ui [$path arrival]] [get_property [get_ports $port] slew_${side}_$transition]]
      }
    }
  }
}
set_load $constraint_load [all_outputs]
read_spef $spef
update_timing

# PORT DRIVERS AS THE TOP TIMES THEM
# The top sees the model's pin as one lumped capacitance, the whole net's, and times its driver into it.
# In the block the same driver sees the net's resistance as well, and for a long net the two delays
# differ by several ps. So every value counts from the drivers' delays into the lumped loads, the
# clock pins' included: an input's setup value is the block's required time less its driver's delay
# and plus the capture clock's, its hold value the block's arrival less the driver's and less the
# clock's, and a clock-to-output delay the block's less its clock's. The top, timing the drivers as
# written, gets the block's own slack back. The capacitances are those the model writes, and the
# lumped loads go in after every slack above has been taken.
set capacitance {}
foreach port [concat $inputs $outputs] {
  dict set capacitance $port [liberty_number [port_capacitance $port]]
}
set driven [dict values $clock_ports]
dict for {port budget} $budgets {
  if {[lindex $budget 0] eq "input"} { lappend driven $port }
}
foreach port $driven {
  sta::set_pi_model $port 0 0 [dict get $capacitance $port]
}
update_timing
set lumped {}
foreach port $driven {
  set source [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set load [lindex [lsearch -all -inline -not [lmap pin [get_pins -of_objects [get_nets $port]] {
    expr {[get_property $pin direction] eq "input" ? $pin : ""} }] {}] 0]
  # A port that drives nothing has no path and no record.
  if {$load eq ""} continue
  set sink [lindex [$load vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      # The lumped load gives the wire no delay, so the step from the port to a load is the driver's.
      set from [sta::vertex_worst_arrival_path_rf $source $transition $side]
      set to [sta::vertex_worst_arrival_path_rf $sink $transition $side]
      # A port held by case analysis has no arrival, and no record either.
      if {$from eq "NULL" || $to eq "NULL"} continue
      dict set lumped $port $transition $side [expr {[sta::time_sta_ui [$to arrival]] - [sta::time_sta_ui [$from arrival]]}]
    }
  }
}
dict for {name port} $clock_ports {
  foreach side {min max} {
    if {![dict exists $lumped $port rise $side]} { error "no $side driver delay at the clock pin $port" }
  }
}
set adjusted {}
foreach record $records {
  lassign $record port clock role transition value slack slew
  set clock_pin [dict get $clock_ports $clock]
  if {$port in $inputs} {
    set side [expr {$role in {setup recovery} ? "max" : "min"}]
    if {![dict exists $lumped $port $transition $side]} { error "no $side $transition driver delay for $port" }
    set driver [dict get $lumped $port $transition $side]
    # A setup check captures on the early clock, a hold check on the late one.
    if {$role in {setup recovery}} {
      set value [expr {$value - $driver + [dict get $lumped $clock_pin rise min]}]
    } else {
      set value [expr {$value + $driver - [dict get $lumped $clock_pin rise max]}]
    }
  } else {
    # The late clock-to-output delay launches on the late clock, the early one on the early clock.
    set value [expr {$value - [dict get $lumped $clock_pin rise [expr {$role eq "setup" ? "max" : "min"}]]}]
  }
  lappend adjusted [list $port $clock $role $transition $value $slack $slew]
}
set records $adjusted

set stream [open $out/aru_$suffix.loads.tsv w]
puts $stream "port\tcheck\ttransition\tload_ff\tslack_ps"
dict for {key slack} $load_slacks {
  puts $stream [format "%s\t%s\t%s\t%s\t%.4f" {*}$key $slack]
}
close $stream

# RECORDS
# aru_SUFFIX.ports.tsv holds, for each arc, the block's slack with the port delay at 0 that it came from.
set stream [open $out/aru_$suffix.ports.tsv w]
puts $stream "port\tclock\tcheck\ttransition\tvalue_ps\tslack_ps"
foreach record $records {
  lassign $record port clock role transition value slack
  puts $stream [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $port $clock $role $transition $value $slack]
}
close $stream

# WORST VALUE OF EACH ARC
# Setup and late clock-to-output values take the largest, hold and early ones the smallest, and the
# same clock's worst path sets the value when a port has several.
set arcs {}
set slews {}
foreach record $records {
  lassign $record port clock role transition value slack slew
  set key [list $port $clock $role $transition]
  set worse [expr {$port in $outputs && $role eq "hold" ? "min" : "max"}]
  if {![dict exists $arcs $key] || [tcl::mathfunc::$worse $value [dict get $arcs $key]] == $value} {
    dict set arcs $key $value
    dict set slews $key $slew
  }
}

# Each output arc's table: its value at the constraints' load, moved at the other loads as above.
set output_table {}
dict for {key value} $arcs {
  lassign $key port clock role transition
  if {$port ni $outputs} continue
  set side [expr {$role eq "setup" ? "max" : "min"}]
  if {![dict exists $port_arrival $port $transition $side]} { error "no $side $transition arrival at $port" }
  set reference [lindex [dict get $port_arrival $port $transition $side [lindex $loads $constraint_index]] 0]
  foreach load $loads {
    lassign [dict get $port_arrival $port $transition $side $load] arrival slew
    dict set output_table $key $load [list [expr {$value + $arrival - $reference}] $slew]
  }
}

# LIBERTY

proc write_model {path library arcs slews outputs_side} {
  global inputs outputs clock_ports suffix mode corner
  set die [ord::get_die_area]
  set area [expr {([lindex $die 2] - [lindex $die 0]) * ([lindex $die 3] - [lindex $die 1])}]
  set stream [open $path w]
  puts $stream "/* Rethel-ARU $mode mode, $corner corner, [expr {$outputs_side eq "max" ? "late" : "early"}] model."
  puts $stream "   Written from the routed block's own timing with its 5% and SRAM 10% derates, so the top applies"
  puts $stream "   no derate to this instance. Setup and hold values count from the rising edge at the clock pin,"
  puts $stream "   clock-to-output delays from the same pin. The top times its drivers, the clocks' included, into"
  puts $stream "   each input pin's capacitance, the whole net's; the values are set so that BUFx4_ASAP7_75t_R"
  puts $stream "   drivers so timed give the block's own slack. Clock-to-output delays and slews are tables over the load outside"
  global constraint_load
  puts $stream "   the block; at the constraints' [format %g $constraint_load] fF they give the block's own slack."
  puts $stream "   Read the late model for max analysis and aru_${suffix}_early.lib for min analysis. */"
  puts $stream "library ($library) {"
  foreach line {
    {delay_model : table_lookup;}
    {time_unit : "1ps";}
    {capacitive_load_unit (1,fF);}
    {voltage_unit : "1V";}
    {current_unit : "1mA";}
    {pulling_resistance_unit : "1kohm";}
    {leakage_power_unit : "1pW";}
    {input_threshold_pct_rise : 50;}
    {input_threshold_pct_fall : 50;}
    {output_threshold_pct_rise : 50;}
    {output_threshold_pct_fall : 50;}
    {slew_lower_threshold_pct_rise : 10;}
    {slew_lower_threshold_pct_fall : 10;}
    {slew_upper_threshold_pct_rise : 90;}
    {slew_upper_threshold_pct_fall : 90;}
    {slew_derate_from_library : 1.0;}
  } {
    puts $stream "  $line"
  }
  global loads
  puts $stream "  lu_table_template (aru_load) {\n    variable_1 : total_output_net_capacitance;"
  puts $stream "    index_1 (\"[join $loads {, }]\");\n  }"

  # Buses as in the netlist, so that a top's bus connections link.
  set buses {}
  foreach port [concat $inputs $outputs] {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} { dict lappend buses $base $bit }
  }
  dict for {base bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $stream "  type (\"$base\") {"
    puts $stream "    base_type : array;\n    data_type : bit;"
    puts $stream "    bit_width : [expr {$high - $low + 1}];\n    bit_from : $high;\n    bit_to : $low;\n  }"
  }

  puts $stream "  cell (\"aru\") {"
  puts $stream "    area : [format %.3f $area];"
  puts $stream "    is_macro_cell : true;"
  puts $stream "    dont_use : true;"
  puts $stream "    pin(\"VDD\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  puts $stream "    pin(\"VSS\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"

  set done {}
  foreach port [concat $inputs $outputs] {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
      if {$base in $done} continue
      lappend done $base
      set direction [expr {$port in $inputs ? "input" : "output"}]
      puts $stream "    bus(\"$base\") {\n      bus_type : $base;\n      direction : $direction;"
      foreach member [lsort -dictionary [lmap bit [dict get $buses $base] { format "%s\[%d\]" $base $bit }]] {
        write_pin $stream $member $arcs $slews $outputs_side
      }
      puts $stream "    }"
    } else {
      write_pin $stream $port $arcs $slews $outputs_side
    }
  }
  puts $stream "  }\n}"
  close $stream
}

proc write_pin {stream port arcs slews outputs_side} {
  set indent ""
  global inputs clock_ports
  set direction [expr {$port in $inputs ? "input" : "output"}]
  puts $stream "$indent    pin(\"$port\") {"
  puts $stream "$indent      direction : $direction;"
  if {$port in [dict values $clock_ports]} { puts $stream "$indent      clock : true;" }
  global capacitance
  # An output's own net is in its values, and the table's index is the load outside the block.
  puts $stream "$indent      capacitance : [expr {$direction eq "input" ? [dict get $capacitance $port] : "0.0000"}];"
  set groups {}
  dict for {key value} $arcs {
    lassign $key name clock role transition
    if {$name ne $port} continue
    if {$direction eq "output" && $role ne [expr {$outputs_side eq "max" ? "setup" : "hold"}]} continue
    dict set groups [list $clock $role] $transition $value
    dict set groups [list $clock $role] ${transition}_slew [dict get $slews $key]
  }
  dict for {group values} $groups {
    lassign $group clock role
    foreach transition {rise fall} {
      if {![dict exists $values $transition]} { error "$port has a $role arc for $clock on one transition only" }
    }
    puts $stream "$indent      timing() {"
    puts $stream "$indent        related_pin : \"[dict get $clock_ports $clock]\";"
    if {$direction eq "input"} {
      puts $stream "$indent        timing_type : ${role}_rising;"
      foreach transition {rise fall} {
        puts $stream "$indent        ${transition}_constraint(scalar) {"
        puts $stream "$indent          values(\"[liberty_number [dict get $values $transition]]\");"
        puts $stream "$indent        }"
      }
    } else {
      puts $stream "$indent        timing_type : rising_edge;"
      global loads output_table
      foreach transition {rise fall} {
        set points [lmap load $loads { dict get $output_table [list $port $clock $role $transition] $load }]
        puts $stream "$indent        cell_$transition\(aru_load) {"
        puts $stream "$indent          index_1(\"[join $loads {, }]\");"
        puts $stream "$indent          values(\"[join [lmap point $points { liberty_number [lindex $point 0] }] {, }]\");"
        puts $stream "$indent        }"
        puts $stream "$indent        ${transition}_transition(aru_load) {"
        puts $stream "$indent          index_1(\"[join $loads {, }]\");"
        puts $stream "$indent          values(\"[join [lmap point $points { liberty_number [lindex $point 1] }] {, }]\");"
        puts $stream "$indent        }"
      }
    }
    puts $stream "$indent      }"
  }
  puts $stream "$indent    }"
}

write_model $out/aru_$suffix.lib aru_$suffix $arcs $slews max
write_model $out/aru_${suffix}_early.lib aru_${suffix}_early $arcs $slews min
puts "port_model: wrote aru_$suffix.lib and aru_${suffix}_early.lib"
