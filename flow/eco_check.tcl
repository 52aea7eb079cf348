# Compares the ECO's routed DEF with the release's: cells added, removed, resized and moved, nets
# whose pins or wires changed, and the bounds of the ECO plan. Fill and decaps are left out, since
# they are taken out and put back. Run by tclsh: start DEF, ECO DEF, report file.
lassign $argv start_def eco_def report_file

proc section {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set first [string first "\n$name " $text]
  set last [string first "\nEND $name" $text]
  if {$first < 0 || $last < 0} {
    error "$path has no complete $name section"
  }
  string range $text $first $last
}

proc components {path} {
  set cells {}
  foreach item [lrange [split [section $path COMPONENTS] ";"] 0 end-1] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)(.*)$} [string trim $item] -> name master rest]} {
      regexp {\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> x y orient
      dict set cells $name [list $master "$x $y $orient"]
    }
  }
  return $cells
}

# Nets by name: the pins, and the wiring after them.
proc nets {path} {
  set result {}
  set text [section $path NETS]
  foreach item [regexp -all -inline {\n\s*- [^;]*;} $text] {
    set item [string trim $item]
    regexp {^-\s+(\S+)} $item -> name
    set plus [string first "+" $item]
    if {$plus < 0} {
      set plus [string length $item]
    }
    dict set result $name [list [lsort [regexp -all -inline {\([^)]*\)} [string range $item 0 $plus-1]]] \
      [string range $item $plus end]]
  }
  return $result
}

proc physical {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} $master
}

# CELLS
set start_cells [components $start_def]
set eco_cells [components $eco_def]
set placed 0
set added {}
set removed {}
set resized 0
set moved {}
dict for {name item} $start_cells {
  lassign $item master place
  if {[physical $master] || [regexp {^fakeram} $master]} {
    continue
  }
  incr placed
  if {![dict exists $eco_cells $name]} {
    lappend removed "$name $master"
    continue
  }
  lassign [dict get $eco_cells $name] eco_master eco_place
  if {$eco_master ne $master} {
    incr resized
  }
  if {$eco_place ne $place} {
    lappend moved "$name $master ($place to $eco_place)"
  }
}
set kinds {}
dict for {name item} $eco_cells {
  set master [lindex $item 0]
  if {![physical $master] && ![dict exists $start_cells $name]} {
    lappend added $name
    dict incr kinds [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} $master {}]
  }
}

# NETS
set start_nets [nets $start_def]
set eco_nets [nets $eco_def]
set signal_nets [dict size $start_nets]
set rerouted 0
set repinned 0
set new_nets 0
dict for {name item} $eco_nets {
  if {![dict exists $start_nets $name]} {
    incr new_nets
    continue
  }
  lassign [dict get $start_nets $name] pins wiring
  lassign $item eco_pins eco_wiring
  if {$pins ne $eco_pins} {
    incr repinned
  }
  if {$wiring ne $eco_wiring} {
    incr rerouted
  }
}
set gone [expr {$signal_nets - ([dict size $eco_nets] - $new_nets)}]

# BOUNDS
# Cells removed plus moved at most 1% of the release's placed cells, nets routed again (changed
# wiring or new) at most 2% of its signal nets.
set disturbed [expr {[llength $removed] + [llength $moved]}]
set disturbed_limit [expr {$placed / 100}]
set routed_again [expr {$rerouted + $new_nets}]
set routed_limit [expr {$signal_nets * 2 / 100}]

set out [open $report_file w]
puts $out "Release placed cells: $placed (without fill, decaps, taps and macros); signal nets: $signal_nets"
puts $out "Cells added: [llength $added]"
foreach kind [lsort [dict keys $kinds]] {
  puts $out "  $kind [dict get $kinds $kind]"
}
puts $out "Cells removed: [llength $removed]"
puts $out "Cells resized (master changed in place): $resized"
puts $out "Cells moved: [llength $moved]"
foreach item $moved {
  puts $out "  $item"
}
puts $out "Nets with changed wiring: $rerouted; new nets: $new_nets; nets gone: $gone; nets with changed pins: $repinned"
puts $out "Removed plus moved: $disturbed of at most $disturbed_limit"
puts $out "Routed again: $routed_again of at most $routed_limit"
close $out

# Names of the added cells, for the picture.
set names [open [file rootname $report_file]_cells.txt w]
puts $names [join $added "\n"]
close $names

puts "ECO CHECK: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, $resized resized;\
  $routed_again nets routed again ($rerouted changed, $new_nets new) of $signal_nets"
if {$disturbed > $disturbed_limit || $routed_again > $routed_limit} {
  puts "ECO CHECK FAIL: removed plus moved $disturbed (limit $disturbed_limit), routed again $routed_again (limit $routed_limit)"
  exit 1
}
