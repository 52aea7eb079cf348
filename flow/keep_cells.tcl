# Before the floorplan's tie repair and dead-logic sweep: the cells that KEEP_CELLS names (patterns of
# instance names, * as the wildcard) and the nets on their outputs become dont_touch, so that no step
# removes, replaces, resizes or buffers them (release 1.4: the ID.REVISION tie cells).
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $::env(KEEP_CELLS) {
    if {[string match $pattern $name]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      incr kept
      break
    }
  }
}
if {$kept == 0} {
  utl::error FLW 945 "KEEP_CELLS ($::env(KEEP_CELLS)) matches no instance."
}
utl::info FLW 946 "$kept cells kept from repair, with the nets they drive."
