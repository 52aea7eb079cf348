# INGRESS PORT BUFFERS AS DELAY CELLS
# Sourced after the placement's design repair (flow/scan_enable.tcl) where INGRESS_PORT_BUFFER names a
# cell. The payload inputs (in_data, in_max, in_sum) reach the skid and held registers with a minimum
# delay of 0 from the registers' mean clock arrival, and even with those registers clocked 40 ps early
# (CLOCK_PIN_LATENCIES) each needs about 25 ps more at FF, which one small buffer does not give.
# Their port buffers become that delay cell here, so that hold repair need not add a second cell on
# each of them. Their setup paths have over 200 ps of slack at SS.
set master [[ord::get_db] findMaster $::env(INGRESS_PORT_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 950 "No cell $::env(INGRESS_PORT_BUFFER) for the ingress port buffers."
}
set swapped 0
set added {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^in_(data|max|sum)\[} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] == 1} {
    [lindex $buffers 0] swapMaster $master
    incr swapped
    continue
  }
  # A port that design repair left without a buffer of its own gets one here, which carries all its
  # loads; detailed placement puts it in a legal place.
  set port_net [$bterm getNet]
  set name "input_delay_[regsub -all {\W+} [$bterm getName] _]"
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend added [$bterm getName]
}
if {[llength $added] > 0} {
  global_connect
}
utl::info FLW 952 "[expr {$swapped + [llength $added]}] ingress port buffers are $::env(INGRESS_PORT_BUFFER),\
  [llength $added] of them added where design repair had left the port without one: [lrange $added 0 9]."
