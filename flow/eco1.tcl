# Functional ECO: register map revision 2 on the released layout
# The released layout keeps every cell where it is. New gates go into free sites beside the
# registers that they feed, and only the nets whose pins changed are routed again. Released cells
# are held with dont_touch, so repair can only size and buffer the new logic.

set block_start [clock seconds]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/eco_common.tcl

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO1_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Released cells
# Filler cells leave here and fill the gaps again at the end, so that new cells find free sites.
remove_fillers
set places_released [placements]
set connections_released [connections]
puts "ECO1 released cells [dict size $places_released]"

# Netlist edits
set ::new_cells {}

# The database keeps the netlist's escapes (u_regs.addr\[0\]$_DFFE_PN0P_), so names are matched
# without them.
set ::plain_names {}
foreach inst [$block getInsts] {
  dict set ::plain_names [string map {\\ {}} [$inst getName]] $inst
}

proc find_one {pattern} {
  set found [dict values [dict filter $::plain_names key $pattern]]
  if {[llength $found] != 1} {
    error "expected one instance for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Registers of a bus, bit 0 first, with their count checked
proc find_bus {prefix width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [find_one "$prefix\\\[$bit\\\]\$_DFF*_"]
  }
  return $bits
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# A net named after the cell that drives it. A net that shares its driver's name breaks the netlist
# that the sign-off command writes (Yosys: a cell and a signal of one name) and its SPEF.
proc new_net {name} {
  set name ${name}_out
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A new cell, connected pin by pin, at a first location that legalization then settles
proc new_cell {master name pins location} {
  set block [ord::get_db_block]
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set ::new_cells [$inst getName] $inst
  return $inst
}

# A gate between a register's D pin and the logic that drove it
proc splice_d {flop master name data_pin side_pins} {
  set dterm [$flop findITerm D]
  set old [$dterm getNet]
  if {$old eq "NULL"} {
    error "[$flop getName]/D has no net"
  }
  $dterm disconnect
  set net [new_net $name]
  $dterm connect $net
  set output [expr {[string match *nor* $master] ? "Y" : "X"}]
  return [new_cell $master $name [list $data_pin $old {*}$side_pins $output $net] [$flop getLocation]]
}

# Address decode beside the register file's request registers
# Each request register gives the decode one load, through a buffer where the decode needs the
# bit more than once: addr[0] to addr[2] already drive seven loads, and the kit's limit is eight.
set addr [find_bus u_regs.addr 16]
set decode_at [centre $addr]

proc buffered {flop name location} {
  set net [new_net $name]
  new_cell sg13g2_buf_1 $name [list A [pin_net $flop Q] X $net] $location
  return $net
}

set work [buffered [find_one {u_regs.work$_DFF*_}] eco1_work $decode_at]
set is_read [buffered [find_one {u_regs.is_read$_DFF*_}] eco1_is_read $decode_at]
set ::addr_q {}
foreach flop $addr bit [lsearch -all $addr *] {
  lappend ::addr_q [expr {$bit < 4 ? [buffered $flop eco1_addr$bit $decode_at] : [pin_net $flop Q]}]
}
set ::addr_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set net [new_net eco1_addr_n$bit]
  new_cell sg13g2_inv_1 eco1_addr_n$bit [list A [lindex $::addr_q $bit] Y $net] $decode_at
  lappend ::addr_n $net
}

# addr[15:4] all zero
set zero_nets {}
foreach group {0 1 2} {
  set net [new_net eco1_addr_zero$group]
  set first [expr {4 + 4 * $group}]
  new_cell sg13g2_nor4_1 eco1_addr_zero$group [list A [lindex $::addr_q $first] B [lindex $::addr_q [expr {$first + 1}]] \
    C [lindex $::addr_q [expr {$first + 2}]] D [lindex $::addr_q [expr {$first + 3}]] Y $net] $decode_at
  lappend zero_nets $net
}
set high_zero [new_net eco1_high_zero]
new_cell sg13g2_and3_1 eco1_high_zero [list A [lindex $zero_nets 0] B [lindex $zero_nets 1] C [lindex $zero_nets 2] \
  X $high_zero] $decode_at

set not_read [new_net eco1_not_read]
new_cell sg13g2_inv_1 eco1_not_read [list A $is_read Y $not_read] $decode_at
set write_low [new_net eco1_write_low]
new_cell sg13g2_and3_1 eco1_write_low [list A $work B $not_read C $high_zero X $write_low] $decode_at
set read_low [new_net eco1_read_low]
new_cell sg13g2_and3_1 eco1_read_low [list A $work B $is_read C $high_zero X $read_low] $decode_at

# addr[3:0] of each register, as the true or inverted bits that the AND takes
proc low_bits {value} {
  set pins {}
  foreach pin {A B C D} bit {0 1 2 3} {
    lappend pins $pin [lindex [expr {($value >> $bit) & 1 ? $::addr_q : $::addr_n}] $bit]
  }
  return $pins
}

set clears {}
foreach {register value} {status 0x2 drops 0x4 pass_max 0xA swap_max 0xB wait_max 0xC} {
  set low [new_net eco1_low_$register]
  new_cell sg13g2_and4_1 eco1_low_$register [list {*}[low_bits $value] X $low] $decode_at
  set clear [new_net eco1_clear_$register]
  new_cell sg13g2_and2_1 eco1_clear_$register [list A $write_low B $low X $clear] $decode_at
  dict set clears $register $clear
}

# ID[15:8] from 0x01 to 0x02 in the read data register
set low_id [new_net eco1_low_id]
new_cell sg13g2_nor4_1 eco1_low_id [list A [lindex $::addr_q 0] B [lindex $::addr_q 1] C [lindex $::addr_q 2] \
  D [lindex $::addr_q 3] Y $low_id] $decode_at
set read_id [new_net eco1_read_id]
new_cell sg13g2_and2_1 eco1_read_id [list A $read_low B $low_id X $read_id] $decode_at
splice_d [find_one {u_regs.data\[8\]$_DFF*_}] sg13g2_nor2b_1 eco1_id_bit8 B_N [list A $read_id]
splice_d [find_one {u_regs.data\[9\]$_DFF*_}] sg13g2_or2_1 eco1_id_bit9 A [list B $read_id]

# Clears of the statistics
# Each register's D is ANDed with the inverted clear, so a clear wins over an update in the same
# cycle. A buffer at each group of up to eight registers carries the clear from the decode.
set statistics {
  status   u_scheduler.overrun_count 8
  drops    u_meas.drop_count        16
  pass_max u_scheduler.pass_max     16
  swap_max u_scheduler.swap_max     16
  wait_max u_scheduler.wait_max     16
}
foreach {register prefix width} $statistics {
  set flops [find_bus $prefix $width]
  for {set first 0} {$first < $width} {incr first 8} {
    set group [lrange $flops $first [expr {$first + 7}]]
    set name eco1_clear_${register}_[expr {$first / 8}]
    set branch [new_net $name]
    new_cell sg13g2_buf_4 $name [list A [dict get $clears $register] X $branch] [centre $group]
    foreach flop $group bit [lrange [lsearch -all $flops *] $first [expr {$first + 7}]] {
      splice_d $flop sg13g2_nor2b_1 eco1_${register}_bit$bit B_N [list A $branch]
    }
  }
}

# Gate requests
# The scheduler's and the measurement output's gates also open for every register request, so
# that the clear pulse finds their registers clocked. The request is the D input of g_regs's
# enable flop, taken through a buffer beside its driver to an OR at each of the two other flops.
set regs_enable [find_one {g_regs.enable_q$_DFF*_}]
set request [pin_net $regs_enable D]
set request_driver {}
foreach iterm [$request getITerms] {
  if {[$iterm isOutputSignal]} {
    set request_driver [$iterm getInst]
  }
}
if {$request_driver eq ""} {
  error "the request of g_regs has no driver"
}
set regs_request [new_net eco1_regs_request]
new_cell sg13g2_buf_4 eco1_regs_request [list A $request X $regs_request] [$request_driver getLocation]
foreach gate {g_sched g_meas} {
  splice_d [find_one "$gate.enable_q\$_DFF*_"] sg13g2_or2_1 eco1_${gate}_request A [list B $regs_request]
}

global_connect
puts "ECO1 new cells [dict size $::new_cells]"

# Only new cells, and nets that the edits touched, may be sized or buffered
foreach inst [$block getInsts] {
  if {![dict exists $::new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set touched_nets 0
dict for {name pins} [connections] {
  if {[dict exists $connections_released $name] && [dict get $connections_released $name] eq $pins} {
    [$block findNet $name] setDoNotTouch 1
  } else {
    incr touched_nets
  }
}
puts "ECO1 nets touched by the edits $touched_nets"

# Legalize the new cells only
proc hold_released {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}
proc free_released {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
hold_released
detailed_placement
free_released
check_placement -verbose
dict for {name place} $places_released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "released cell $name was removed"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $place} {
    error "released cell $name moved or changed"
  }
}

# Timing before repair
# The released nets keep the release's extraction, and the new nets are estimated from placement.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
annotate_corners $::env(ECO1_SOURCE_SPEF) $::env(OBJECTS_DIR)/eco1_before
report_corners before

# Repair of the new logic
# The released cells are dont_touch, so repair sizes and buffers only new cells and new nets.
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
set places_new [placements]
repair_design -cap_margin 5 -slew_margin 5 -verbose
repair_timing -setup -setup_margin 0 -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
rename design_is_routed {}
rename design_is_routed_checked design_is_routed
set repaired 0
dict for {name place} [placements] {
  if {![dict exists $places_new $name]} {
    dict set ::new_cells $name [$block findInst $name]
    incr repaired
  } elseif {[dict get $places_new $name] ne $place} {
    if {[dict exists $places_released $name]} {
      error "repair changed released cell $name"
    }
    incr repaired
  }
}
puts "ECO1 repair added or changed $repaired cells"
hold_released
detailed_placement
free_released
check_placement -verbose
report_corners repaired

# Wires of changed nets
set rerouted {}
dict for {name pins} [connections] {
  if {![dict exists $connections_released $name] || [dict get $connections_released $name] ne $pins} {
    dict set rerouted $name 1
  }
}
set destroyed 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO1 nets to route [dict size $rerouted], released wires removed $destroyed"
set places_routed [placements]
set violations [route_unwired $script_dir eco1]
if {[placements] ne $places_routed} {
  puts "ECO1 antenna repair added [expr {[dict size [placements]] - [dict size $places_routed]}] cells"
}

# Fill and supplies
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Figures of the change
set added 0
set removed 0
set moved 0
set resized 0
dict for {name place} [placements] {
  if {[string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $places_released $name]} {
    incr added
  }
}
dict for {name place} $places_released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne [lindex $place 0]} {
    incr resized
  } elseif {[$inst getLocation] ne [lindex $place 1] || [$inst getOrient] ne [lindex $place 2]} {
    incr moved
  }
}
puts "ECO1 cells added $added, removed $removed, resized $resized, moved $moved; nets routed again [dict size $rerouted]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after
extract_apart $::env(OBJECTS_DIR)/eco1_after.spef
annotate_corners $::env(OBJECTS_DIR)/eco1_after.spef $::env(OBJECTS_DIR)/eco1_after
report_corners after
report_checks -path_delay max -corner slow -through [get_nets eco1_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -through [get_nets eco1_*] -format full_clock_expanded -digits 3
puts [format "ECO1 took %d s" [expr {[clock seconds] - $block_start}]]
