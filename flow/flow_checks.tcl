# Flow gate for the placed design: constraints, macros and supplies
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(PLACED_DB)] 2_floorplan.sdc

set failures 0
proc fail {message} {
  upvar 1 failures failures
  puts "FAIL: $message"
  incr failures
}

# Constraints that match nothing
# The committed constraints are read once more on their own, and every warning counts.
set checked_sdc [expr {[info exists ::env(CHECKED_SDC)] ? $::env(CHECKED_SDC) : $::env(SDC_FILE)}]
sta::with_output_to_variable sdc_log [list read_sdc $checked_sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error|not found} $line]} {
    fail "constraints: $line"
  }
}

# Every crossing bound covers real paths
foreach {from to} {clk_smp clk_core clk_core clk_smp clk_ring clk_core clk_core clk_ring} {
  if {[llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]] == 0} {
    fail "constraints: no path from $from to $to for its crossing bound"
  }
}

# Unconstrained endpoints
sta::with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints
}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "unconstrained: $line"
  }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {[regexp {^g_lanes\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set lanes $lane 1
  }
}
# Five shared macros and one history for each lane
set expected [expr {5 + [dict size $lanes]}]
if {[dict size $lanes] < 3 || [llength $macros] != $expected} {
  fail "macros: [llength $macros] in the design with [dict size $lanes] lanes, expected $expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 != 0 || $y % 5 != 0} {
    fail "macro $name is off the 5 nm manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Until detailed placement the cells are off their rows, so the grid is checked with the macros
# alone, in this session only.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures > 0} {
  puts "Flow checks: $failures failures"
  exit 1
}
puts "Flow checks: pass"
