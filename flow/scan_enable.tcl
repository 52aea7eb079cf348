# SCAN ENABLE TREE
# Follow scan_en through the buffers and inverters of its tree, and fail on a net that still drives
# too many pins.
set nets [list [get_nets scan_en]]
set widest 0
set buffers 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set widest [expr {max($widest, [llength $loads])}]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      incr buffers
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
utl::info FLW 913 "scan_en tree: $buffers buffers and inverters, at most $widest loads on a net."
if {$widest > 128} {
  utl::error FLW 914 "scan_en has a net with $widest loads."
}

# INGRESS PORT BUFFERS
if {[info exists ::env(INGRESS_PORT_BUFFER)] && $::env(INGRESS_PORT_BUFFER) ne ""} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
