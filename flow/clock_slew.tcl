# Clock slew repair on the routed database, at the typical corner
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, a corner that
# neither the tree builder nor the timing ECO (slow and fast) looks at. In r23 a leaf of g_nav
# read 156 ps there: its sg13g2_buf_16, already the largest buffer, stood about 250 um from its
# seven flops behind 0.19 pF of wire. A leaf with a pin over CLOCK_SLEW_LIMIT_NS gets a buffer at
# the centre of its loads, which then drives them all, and only that leaf's two nets are routed
# again. With no leaf over the limit the source database and parasitics are passed on unchanged.
# The timing ECO runs afterwards and repairs around the later arrival at those flops.

set block_start [clock seconds]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/eco_common.tcl

set source_db $::env(CLOCK_SLEW_SOURCE_DB)
set source_spef $::env(CLOCK_SLEW_SOURCE_SPEF)
set out_db $::env(RESULTS_DIR)/6_0_clock_slew.odb
set out_spef $::env(RESULTS_DIR)/6_0_clock_slew.spef
set limit $::env(CLOCK_SLEW_LIMIT_NS)

# Typical views, named as the slow ones that the flow lists
foreach slow $::env(SLOW_LIB_FILES) {
  set typical [string map {slow_1p08V_125C typ_1p20V_25C} $slow]
  if {$typical eq $slow || ![file exists $typical]} {
    error "no typical view beside $slow"
  }
  read_liberty $typical
}
read_db $source_db
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets named like their driver lose their parasitics in SPEF (see flow/eco.tcl)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# Typical corner, nominal extraction
read_spef $source_spef
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $source_spef

# Register clock pins over the limit, by leaf net
proc slow_leaves {limit} {
  set leaves {}
  set worst 0.0
  set pins 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    incr pins
    if {$slew > $limit} {
      set net [sta::sta_to_db_net [$pin net]]
      dict lappend leaves [$net getName] [list [get_full_name $pin] $slew]
    }
  }
  if {$pins == 0} {
    error "no register clock pin in the timing graph"
  }
  return [list $leaves $worst $pins]
}

lassign [slow_leaves $limit] leaves worst pins
puts [format "CLOCK SLEW before: worst %.1f ps of %d register clock pins, %d leaves over %.0f ps" \
  [expr {$worst * 1e3}] $pins [dict size $leaves] [expr {$limit * 1e3}]]
if {[dict size $leaves] == 0} {
  file copy -force $source_db $out_db
  file copy -force $source_spef $out_spef
  puts "CLOCK SLEW no leaf to repair; database and parasitics passed on"
  puts [format "CLOCK SLEW took %d s" [expr {[clock seconds] - $block_start}]]
  # The script is run, not sourced, so it ends here with the session
  exit 0
}

# A buffer at the centre of each leaf's loads
remove_fillers
set places_before [placements]
set buffer_master sg13g2_buf_16
set rerouted {}
set index 0
dict for {name over} $leaves {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver "$pin ([[[$iterm getInst] getMaster] getName])"
      continue
    }
    lappend loads [get_pins $pin]
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "leaf $name has no driver or no loads"
  }
  set x [expr {$sum_x / [llength $loads] / $dbu}]
  set y [expr {$sum_y / [llength $loads] / $dbu}]
  set worst_pin [lindex [lsort -real -decreasing -index 1 $over] 0]
  puts [format "CLOCK SLEW leaf %s: driver %s, %d loads, %d over, worst %s at %.1f ps; buffer at (%.1f, %.1f) um" \
    $name $driver [llength $loads] [llength $over] [lindex $worst_pin 0] [expr {[lindex $worst_pin 1] * 1e3}] $x $y]
  set buffer_name clock_slew_buffer_$index
  set net_name clock_slew_net_$index
  insert_buffer -buffer_cell $buffer_master -net $name -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer_name -net_name $net_name
  # The tool may number the names that it is given
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]] && [string match ${buffer_name}* [$inst getName]]} {
      lappend added $inst
    }
  }
  if {[llength $added] != 1} {
    error "leaf $name: [llength $added] buffers named $buffer_name* after the insertion"
  }
  set new_inst [lindex $added 0]
  if {[[$new_inst getMaster] getName] ne $buffer_master} {
    error "leaf $name: the inserted buffer is a [[$new_inst getMaster] getName]"
  }
  set new_net [[$new_inst findITerm X] getNet]
  $new_net setSigType CLOCK
  dict set rerouted $name 1
  dict set rerouted [$new_net getName] 1
  incr index
}

# Legalize the new buffers only
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name place} [placements] {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} {
    error "cell $name moved in the legalization of the clock slew buffers"
  }
}

# Route the leaves again
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "CLOCK SLEW buffers $index, nets to reroute [dict size $rerouted]"
set violations [route_unwired $script_dir clock_slew]
if {$violations > 0} {
  error "the clock slew repair left $violations routing violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $out_db

# Typical corner after, from a fresh extraction, which the timing ECO then reads
extract_apart $out_spef
read_spef $out_spef
lassign [slow_leaves $limit] leaves worst pins
puts [format "CLOCK SLEW after: worst %.1f ps of %d register clock pins, %d leaves over %.0f ps" \
  [expr {$worst * 1e3}] $pins [dict size $leaves] [expr {$limit * 1e3}]]
if {[dict size $leaves] > 0} {
  error "leaves still over the clock slew limit: [join [dict keys $leaves] {, }]"
}
puts [format "CLOCK SLEW took %d s" [expr {[clock seconds] - $block_start}]]
