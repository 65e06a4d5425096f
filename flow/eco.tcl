# Timing ECO on the routed database

set block_start [clock seconds]

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Nets named like their driver
# A SPEF node of such a net (net:index) reads as a pin of the instance, and the net then loses its
# parasitics. Databases whose clock trunk was built before flow/clock_tree.tcl named its nets apart
# have 28 such nets; they get the trunk's present names.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
    incr renamed
  }
}
puts "ECO renamed $renamed nets that shared their driver's name"

# Annotates each corner from a nominal SPEF. The kit's extraction rules are nominal, so the
# capacitance unit is scaled by 1.12 at the slow corner and 0.88 at the fast one, which is the
# spread of the kit's other rule sets.
proc annotate_corners {nominal stem} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled ${stem}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $scaled
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $scaled}]} {
      error "no capacitance unit of 1 PF in $nominal"
    }
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

# Extraction in a session of its own
# Extraction reorders the wires of the database that it reads, and the detailed router misreads
# them afterwards. r17's ECO routed twice after extracting in its own session, and sign-off's router
# check then read 18,936 violations (minimum area, Metal2 to Metal4), against none on r16's
# layout, whose ECO routed once before any extraction. Each extraction runs on a copy of the
# database in a separate OpenROAD session, and this session only reads the SPEF.
proc extract_apart {spef} {
  set copy $::env(OBJECTS_DIR)/eco_extract.odb
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set log $::env(OBJECTS_DIR)/eco_extract.log
  file delete $spef
  write_db $copy
  set file [open $script w]
  puts $file "read_liberty [lindex $::env(SLOW_LIB_FILES) 0]"
  puts $file "read_db $copy"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  if {[catch {exec [info nameofexecutable] -no_init -exit -threads $threads $script >& $log} message]} {
    error "extraction of a copy of the database failed ($log): $message"
  }
  file delete $copy
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of a copy of the database wrote no SPEF ($log)"
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "ECO %-6s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns  %s" $label $corner \
      $setup [sta::total_negative_slack -max -corner $corner] \
      $hold [sta::total_negative_slack -min -corner $corner] \
      [expr {$setup < 0 || $hold < 0 ? "MISSED" : "met"}]]
  }
}

# Master, location and orientation of every instance
proc placements {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins of every signal net
proc connections {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Buffers that this round added, in series: each one's input is driven by another of them
# repair_timing can string dozens of buffers on a side path, which placement's estimate reads as
# nearly free. In r16's first ECO it put 47 sg13g2_buf_1 (rebuffer46871 to rebuffer46917) in one
# series chain into u_loop.u_atan2.x_q[1], which the routed layout timed at -1.700 ns against the
# estimate's +0.024 ns. Chains of three or more are removed after the setup repair.
proc buffer_chains {places_before} {
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $places_before [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      dict set new [$inst getName] $inst
    }
  }
  set before {}
  set followed {}
  dict for {name inst} $new {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$input getNet] getITerms] {
      set driver [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $new $driver]} {
        dict set before $name $driver
        dict set followed $driver 1
      }
    }
  }
  set chains {}
  dict for {name inst} $new {
    if {[dict exists $followed $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $before [lindex $chain 0]]} {
      set chain [linsert $chain 0 [dict get $before [lindex $chain 0]]]
    }
    if {[llength $chain] >= 3} {
      lappend chains $chain
    }
  }
  return $chains
}

# Rounds
# Each round repairs on extracted parasitics, legalizes the touched cells, reroutes the nets that
# changed and extracts again. A second round runs when the first one's extracted timing misses at
# either corner, since nets around resized and new cells are timed from placement during a repair:
# in r16's first ECO, paths estimated at +0.024 ns came out at -0.152 ns once routed, and two
# fanout buffers of sg13g2_buf_1 drove 0.226 pF at 1.42 ns of slew.
set eco_dir [file dirname [file normalize [info script]]]
# r17 came out at -0.277 ns after the first round and -0.039 ns after the second
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
# Setup is repaired to 0.2 ns of margin. On r16's routed database the first round repaired to
# +0.095 ns at a margin of 0.1 ns and came out at -0.126 ns once its nets were routed.
set setup_margin 0.2
set eco_spef $::env(ECO_SOURCE_SPEF)
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
puts "ECO round $eco_round"

# Timing before
# The source is annotated from the flow's own extraction. Extracting here would reorder the wires,
# which the detailed router then misreads. Filler cells leave before the estimate, because removing
# them later invalidates the estimates of the supply nets and stops the repair with EST-0104.
# The estimate only serves the nets that the repair changes.
remove_fillers
estimate_parasitics -placement
annotate_corners $eco_spef $::env(OBJECTS_DIR)/eco_before

# Constraints with the tree built
# Port budgets count from the registers' mean clock arrival, which the constraints measure as they
# are read, so the parasitics come first. They are read again afterwards, because the output load
# that the constraints set is timed wrongly until then.
if {$eco_round == 1} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  annotate_corners $eco_spef $::env(OBJECTS_DIR)/eco_before
}
report_corners before
set places_before [placements]
set connections_before [connections]

# Timing repair
# On a routed database repair_timing switches to routed parasitics and then builds buffer trees from
# global routes, which the detail-routed nets no longer have (RSZ-0074). The routed check is
# bypassed for the repair, so that changed nets are estimated from placement while every other net
# keeps its extracted values.
# Setup is repaired after the limits. Hold repair keeps its margin over the extracted slack and never takes
# setup below zero, since -allow_setup_violations is not given.
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
# Slew, capacitance and fanout first, on the extracted loads, since long routed nets exceed the
# limits that their placement estimate met (r12: 560 slew and 192 capacitance misses). The limits
# are kept with 5% to spare: sign-off's own extraction of r17 read 302.8 fF against 300 fF on the
# port buffer output11513 (scan_core_out[6]), which this repair had left as it was.
repair_design -cap_margin 5 -slew_margin 5 -verbose

# Buffers that repair_design adds
# It buffers fanout with sg13g2_buf_1, on a load that it estimates from placement. In r17 two such
# buffers on lane 1's dump enable (fanout46534, fanout46893) drove 0.242 and 0.178 pF once routed,
# at up to 1.24 ns of slew, and set the worst setup path after both rounds; in r16 one drove
# 327.2 fF against the 300 fF limit. Each one that this round added starts as sg13g2_buf_4.
set upsized 0
set buffer_4 [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] && [regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} {
    $inst swapMaster $buffer_4
    incr upsized
  }
}
puts "ECO repair_design buffers sized up to sg13g2_buf_4: $upsized"

# Output port drivers
# The flow's port buffers stand beside the logic, up to 1.3 mm from their pins, and repair_design
# leaves their routed loads as they are: in r18 output11513 (scan_core_out[6]) drove 302.7 fF
# against its 300 fF limit at sign-off, and three more port buffers drove over 285 fF. Each port
# driver of sg13g2_buf_1 or sg13g2_buf_2 whose slow-corner load exceeds two thirds of its Liberty
# limit (0.3 and 0.6 pF) becomes sg13g2_buf_4.
set port_limits {sg13g2_buf_1 0.3e-12 sg13g2_buf_2 0.6e-12}
set slow_scene [sta::find_scene slow]
set port_drivers 0
set ports_upsized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr port_drivers
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $port_limits $master]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "port driver [$inst getName] of [$bterm getName] is not in the timing graph"
    }
    set load [[$pin net] capacitance $slow_scene max]
    if {$load > 2.0 / 3.0 * [dict get $port_limits $master]} {
      puts [format "ECO port driver %s (%s) of %s drives %.1f fF" [$inst getName] $master [$bterm getName] [expr {$load * 1e15}]]
      $inst swapMaster $buffer_4
      incr ports_upsized
    }
  }
}
if {$port_drivers == 0} {
  error "no output port driver found"
}
puts "ECO port drivers sized up to sg13g2_buf_4: $ports_upsized of $port_drivers"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose
set chains [buffer_chains $places_before]
set chained {}
foreach chain $chains {
  puts "ECO buffer chain of [llength $chain]: [lindex $chain 0] to [lindex $chain end]"
  lappend chained {*}$chain
}
if {[llength $chained] > 0} {
  foreach name $chained {
    if {[$block findInst $name] eq "NULL"} {
      error "buffer $name of a chain is not in the design"
    }
  }
  # remove_buffers with no argument would take out every buffer, the clock tree's too
  remove_buffers {*}$chained
  puts "ECO removed [llength $chained] chained buffers; setup repaired again without buffering"
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -match_cell_footprint -verbose
}
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

# Legalize the touched cells only
# Every other placed cell is held FIRM, so that the routed neighbourhood stays where it is. The
# pre-route hook is sourced here, because it moves macro tie cells and legalizes them. In r14 it
# ran after the changed nets had been chosen: it moved 8 ties beside the bit-sync histogram, its
# legalization then shifted 19 cells there by up to 22.8 um from under their kept wires, and the
# detailed router ended with six open nets (DRT-0206). Tie cells stay free, since the hook sets
# their location directly, which a held cell refuses (ODB-0359).
set held {}
dict for {name place} [placements] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    continue
  }
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^sg13g2_tie} [lindex $place 0]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set places_repaired [placements]
source $::env(PRE_GLOBAL_ROUTE_TCL)
detailed_placement
set moved_cells 0
set moved_most 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {name place} [placements] {
  if {[dict exists $places_repaired $name] && [dict get $places_repaired $name] ne $place} {
    lassign [lindex [dict get $places_repaired $name] 1] x0 y0
    lassign [lindex $place 1] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    incr moved_cells
    set moved_most [expr {max($moved_most, $distance)}]
  }
}
puts [format "ECO legalization moved %d cells, at most %.1f um" $moved_cells $moved_most]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
# A net is rerouted when its pins changed or when one of its cells is new, resized or moved.
set places_after [placements]
set rerouted {}
set changed_pins 0
dict for {name pins} [connections] {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    dict set rerouted $name 1
    incr changed_pins
  }
}
set touched 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    incr touched
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] 1
      }
    }
  }
}
puts "ECO touched $touched instances, $changed_pins nets with new or changed pins"

# With ECO_REROUTE_ALL=1 every signal and clock net is routed again. On r14 that took 1 h 50 min
# at 8 threads, against 48 min at 4 for the changed nets alone, and it left hold at the fast
# corner at -0.018 ns, against +0.047 ns.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set rerouted [$net getName] 1
    }
  }
  puts "ECO reroutes every net"
}

set destroyed 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets to reroute [dict size $rerouted], wires removed $destroyed"

# Routing
# The global router takes only the nets without wires, so it routes exactly the changed ones. Its
# incremental mode does not serve here, since the repair ran outside it and left stale guides.
# A cell that moves from here on would leave a kept wire open, so placement is checked first.
if {[placements] ne $places_after} {
  error "cells moved after the changed nets were chosen"
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set route_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $route_drc -output_maze $::env(OBJECTS_DIR)/eco_maze.log -verbose 1

# Opens and antennas
# The router reports no violation for a net that it has left in pieces: in r16's first ECO,
# clock_branch_1_out (a clock branch of four loads, not among the rerouted nets) lost the piece
# at its branch point and extracted in four pieces. Each pass extracts the routing and reads it with
# flow/spef_opens.py. Open nets lose their wires and are routed again, and antenna violations are
# repaired in the same pass, so that one more detailed route serves both: each route of this
# database takes about 40 minutes at 4 threads, half of it in pin access.
set antenna_rounds 0
for {set pass 0} {1} {incr pass} {
  set check_spef $::env(OBJECTS_DIR)/eco_open_check.spef
  extract_apart $check_spef
  catch {exec python3 $eco_dir/spef_opens.py $check_spef} output
  file delete $check_spef
  set open_nets {}
  set summary ""
  foreach line [split $output "\n"] {
    if {[regexp {^OPEN (\S+) pieces (\d+)$} $line -> name pieces]} {
      lappend open_nets $name
    } elseif {[regexp {^SPEF OPENS \d+ of \d+ nets$} $line]} {
      set summary $line
    }
  }
  if {$summary eq ""} {
    error "the open-net check gave no result:\n$output"
  }
  set violating [check_antennas]
  puts "ECO $summary[expr {[llength $open_nets] ? ": [join $open_nets {, }]" : ""}]; antenna violations $violating"
  if {[llength $open_nets] == 0 && ($violating == 0 || $antenna_rounds >= 3)} {
    break
  }
  if {[llength $open_nets] && $pass >= 2} {
    error "nets still open after two reroutes: [join $open_nets {, }]"
  }
  if {$violating && $antenna_rounds < 3} {
    repair_antennas
    incr antenna_rounds
  }
  foreach name $open_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "open net $name is not in the design"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength $open_nets]} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  }
  detailed_route -output_drc $route_drc -output_maze $::env(OBJECTS_DIR)/eco_maze.log -verbose 1
}

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO antenna repair rounds $antenna_rounds, nets still violating $antennas"
if {![design_is_routed -verbose]} {
  error "the ECO left nets unrouted"
}
set report [open $route_drc]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
close $report
puts "ECO routing violations $violations"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after
extract_apart $::env(OBJECTS_DIR)/eco_after.spef
annotate_corners $::env(OBJECTS_DIR)/eco_after.spef $::env(OBJECTS_DIR)/eco_after
report_corners after
set missed 0
foreach corner $::env(CORNERS) {
  if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
    set missed 1
  }
}
if {!$missed} {
  break
}
if {$eco_round < $eco_rounds} {
  file copy -force $::env(OBJECTS_DIR)/eco_after.spef $::env(OBJECTS_DIR)/eco_round$eco_round.spef
  set eco_spef $::env(OBJECTS_DIR)/eco_round$eco_round.spef
}
}
puts [format "ECO took %d s" [expr {[clock seconds] - $block_start}]]
