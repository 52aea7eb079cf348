set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)/aru_${mode}_[string tolower $corner].sdc

# LIBRARIES
# RVT is read too, for the driving cell that the constraints name.
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
set macros [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : "fakeram_256x64 fakeram7_128x64"}]
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT AND PARASITICS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The constraint file as sign-off reads it. The parasitics are read again afterwards, because the
# budgets' reference arrivals were asked for before the loads were set.
set ::clock_tree_built 1
source $::env(VIEWS_CONSTRAINTS)
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $::env(VIEWS_SPEF)
puts [format "handoff: worst setup %.3f, hold %.3f with the reference pins" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REFERENCE ARRIVALS
# {pin {min ps max ps}} of the rising clock at each reference pin of a port budget.
proc clock_arrivals {pin} {
  set found {}
  foreach side {min max} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found $side] || [tcl::mathfunc::$side $time [dict get $found $side]] == $time} {
        dict set found $side $time
      }
    }
    $paths finish
    if {![dict exists $found $side]} { error "no $side clock arrival at the reference pin $pin" }
  }
  return $found
}

# RESOLVED COPY
# Each budget becomes a plain number from the clock's edge, with the reference pin's arrival on the
# budget's own side (late for -max, early for -min) added to an input delay and taken off an output
# delay. That is how the timer counts from a reference pin, for outputs too: a setup check at an
# output counts from the late arrival, not the early one.
set written [file rootname $out].written
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written

set references {}
set resolved {}
set count 0
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
         -> command kind value middle pin rest]} {
    if {![dict exists $references $pin]} { dict set references $pin [clock_arrivals $pin] }
    if {[regexp {(^| )-max( |$)} $middle]} {
      set side max
    } elseif {[regexp {(^| )-min( |$)} $middle]} {
      set side min
    } else {
      error "a budget with neither -max nor -min: $line"
    }
    if {$kind eq "input"} {
      set value [expr {$value + [dict get $references $pin $side]}]
    } else {
      set value [expr {$value - [dict get $references $pin $side]}]
    }
    set line [format "%s %.4f %s %s" $command $value $middle $rest]
    incr count
  } elseif {[string match {*-reference_pin*} $line]} {
    error "a reference pin left unresolved: $line"
  }
  lappend resolved $line
}
if {$count == 0} { error "no port budget with a reference pin found in the constraints" }

# HEADER
set header [list \
  "# Rethel-ARU hand-off constraints, $mode mode, $corner corner. Plain SDC in ps and fF, read with the" \
  "# netlist aru.v, the SPEF and the ASAP7 $corner Liberty. Port budgets count from the mean clock arrival" \
  "# at the block's registers, which differs between corners, and plain SDC has no corner. So each corner" \
  "# has its own file, with every port delay resolved to a number from the clock's edge: an input delay" \
  "# is the budget plus the arrival below and an output delay the budget less it, late for -max and early" \
  "# for -min, as sign-off counts them. The arrival is that of the register nearest the mean." \
  "#" \
  "# Arrivals at the $corner corner, in ps, with the 5% derates:"]
dict for {pin times} $references {
  set clocks [lsort -unique [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]]
  lappend header [format "#   %s at %s: early %.2f, late %.2f, mean of the registers %.2f" \
    [join $clocks /] $pin [dict get $times min] [dict get $times max] [mean_clock_arrival [lindex $clocks 0]]]
}
lappend header "set_units -time ps -capacitance fF"

set stream [open $out w]
puts $stream [join [concat $header $resolved] \n]
close $stream
puts "handoff: $count port delays resolved into $out"
