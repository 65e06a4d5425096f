# Tie cells beside the macro pins that they hold
# Each SRAM input that the design holds constant has a tie cell of its own. The global placer
# leaves many of them on the far side of their macro: in r14, 51 ties of the channel-state SRAM,
# whose pins face west, stood in the channel east of it, and each of their nets had to cross the
# macro, where Metal5 is the only layer (global routing overflowed by 247, all of it over that
# SRAM and the channel). Each tie that stands more than 20 um from its place is moved to 12 um
# outside the macro edge that carries its pin, level with the pin, and the moved cells are
# legalized. A database whose ties are already in place, such as the ECO's, is left as it is.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(12.0 * $dbu)}]
set tolerance [expr {round(20.0 * $dbu)}]
set moved 0
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
    continue
  }
  set pin NULL
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set pin $load
      }
    }
  }
  if {$pin eq "NULL"} {
    continue
  }
  incr ties
  lassign [$pin getAvgXY] placed px py
  set box [[$pin getInst] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set edges [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] [expr {$py - $height / 2}]] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}] [expr {$py - $height / 2}]] \
    [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $offset - $height}]] \
    [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  lassign [$inst getLocation] now_x now_y
  if {abs($now_x - $x) + abs($now_y - $y) <= $tolerance} {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Before routing: $moved of $ties macro tie cells moved beside their pins"
if {$moved} {
  detailed_placement
  check_placement -verbose
}


# Global routing resources
# Metal2 carries most pin access, so it is reserved most. These adjustments also take the
# detailed router's time down, since it starts from fewer crowded Metal2 tiles.
# They are set here rather than at the floorplan, so that routability-driven placement keeps the
# platform's own figures and does not inflate cells against them.
# Metal4 and Metal5 keep their full capacity: over the upright scheduler state SRAM, Metal2 to
# Metal4 are blocked, so Metal5 alone carries the east-west nets across it, and with 15% held back
# there r11 ended global routing with 52 tiles over capacity, all but five of them over that SRAM.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
