# Layout picture of a stage's database: openroad -gui with QT_QPA_PLATFORM=offscreen
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Nets hidden, or with PICTURE_NETS the signal and clock wires without the supply grid
gui::set_display_controls "Nets/*" visible false
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
# A window of the die, in microns, and instances to highlight (a name pattern), for a change's picture
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
