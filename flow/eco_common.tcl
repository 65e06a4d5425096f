# Procedures of the functional ECO
# flow/eco.tcl, the released timing ECO, keeps its own copies of the first five, because the
# released scripts must rebuild the released layout unchanged.

# Annotates each corner from a nominal SPEF. The kit's extraction rules are nominal, so the
# capacitance unit is scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does.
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

# Extraction on a copy of the database in a separate session
# Extracting in this session reorders the wires, and the detailed router then misreads them (r17:
# 18,929 minimum-area violations after two routes that followed extractions in the session).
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
    puts [format "ECO1 %-6s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns  %s" $label $corner \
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

# Routes the nets that have no wire, then checks them for opens and antennas
# Each pass extracts a copy and reads it with flow/spef_opens.py, since the router reports no
# violation for a net that it left in pieces (r16). Open nets lose their wires and are routed
# again together with any antenna repair.
proc route_unwired {script_dir label} {
  set block [ord::get_db_block]
  set route_drc $::env(REPORTS_DIR)/${label}_route_drc.rpt
  global_route -congestion_report_file $::env(REPORTS_DIR)/${label}_congestion.rpt
  detailed_route -output_drc $route_drc -output_maze $::env(OBJECTS_DIR)/${label}_maze.log -verbose 1
  set antenna_rounds 0
  for {set pass 0} {1} {incr pass} {
    set check_spef $::env(OBJECTS_DIR)/${label}_open_check.spef
    extract_apart $check_spef
    catch {exec python3 $script_dir/spef_opens.py $check_spef} output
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
    puts "[string toupper $label] $summary[expr {[llength $open_nets] ? ": [join $open_nets {, }]" : ""}]; antenna violations $violating"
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
      global_route -congestion_report_file $::env(REPORTS_DIR)/${label}_congestion.rpt
    }
    detailed_route -output_drc $route_drc -output_maze $::env(OBJECTS_DIR)/${label}_maze.log -verbose 1
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log]
  puts "[string toupper $label] antenna repair rounds $antenna_rounds, nets still violating $antennas"
  if {![design_is_routed -verbose]} {
    error "the ECO left nets unrouted"
  }
  set report [open $route_drc]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
  close $report
  puts "[string toupper $label] routing violations $violations"
  return $violations
}
