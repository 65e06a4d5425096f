# Standard-cell power of the workload's full-load and idle windows, and their ratio
package require json

foreach name {POWER_DB POWER_SAIF_DIR POWER_SCOPE POWER_REPORT POWER_MAX_RATIO POWER_MIN_ANNOTATED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "idle_power: $name is not set"
  }
}
set saif_dir $::env(POWER_SAIF_DIR)
foreach window {full idle} {
  if {![file isfile $saif_dir/$window.saif]} {
    error "idle_power: no activity file $saif_dir/$window.saif"
  }
}

# Typical corner, the kit's own views
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_sdc constraints/alness_trk_func.sdc

# Parasitics
# A placed database has no wires yet, so its parasitics are estimated from placement
# with the platform's layer values. The figures are then estimates.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ($::env(POWER_SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Pins annotated from the file, and all pins that the annotation report counts
proc annotation {} {
  with_output_to_variable text { report_activity_annotation }
  set annotated 0
  set total 0
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
      error "idle_power: unread line in the annotation report: $line"
    }
    incr total $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  }
  return [list $annotated $total]
}

proc power_figures {} {
  with_output_to_variable text { report_power -format json -digits 6 }
  set figures [json::json2dict $text]
  set total [dict get $figures Total total]
  set macro [dict get $figures Macro total]
  set pad [dict get $figures Pad total]
  return [list [expr {$total - $macro - $pad}] $macro]
}

set report [open $::env(POWER_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say "database $::env(POWER_DB)"
say "parasitics $parasitics"
say "corner typ_1p20V_25C"
say "activity $saif_dir, from the workload replayed on the netlist"
if {[info exists ::env(POWER_WINDOWS)]} {
  foreach window [split $::env(POWER_WINDOWS) ","] {
    lassign [split $window ":"] name start start_ns end end_ns
    say [format "window %s: %s %d ns to %s %d ns (%.1f us)" $name $start $start_ns $end $end_ns [expr {($end_ns - $start_ns) / 1e3}]]
  }
}

# Below the annotation bar (95% of the pins, as the sign-off command's own power check asks),
# too much of each figure would rest on activity that the tool propagates rather than simulates.
set failures {}
foreach window {full idle} {
  read_saif -scope $::env(POWER_SCOPE) $saif_dir/$window.saif
  lassign [annotation] annotated pins
  set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
  lassign [power_figures] cells($window) macros
  say [format "%-5s annotated %d of %d pins (%.1f%%), standard cells %.4f mW, macros %.4f mW" \
    $window $annotated $pins [expr {100.0 * $share}] [expr {1e3 * $cells($window)}] [expr {1e3 * $macros}]]
  if {$share < $::env(POWER_MIN_ANNOTATED)} {
    lappend failures [format "%s window annotates %.1f%% of the pins, below %.0f%%" \
      $window [expr {100.0 * $share}] [expr {100.0 * $::env(POWER_MIN_ANNOTATED)}]]
  }
}

if {$cells(full) <= 0.0} {
  lappend failures "full-load power is not positive"
  set ratio inf
} else {
  set ratio [expr {$cells(idle) / $cells(full)}]
}
say [format "idle ratio %.2f%% (at most %.0f%%)" [expr {100.0 * $ratio}] [expr {100.0 * $::env(POWER_MAX_RATIO)}]]
if {$ratio > $::env(POWER_MAX_RATIO)} {
  lappend failures [format "idle power is %.2f%% of full load" [expr {100.0 * $ratio}]]
}

foreach failure $failures {
  say "FAIL $failure"
}
say [expr {[llength $failures] == 0 ? "IDLE POWER PASS" : "IDLE POWER FAIL"}]
close $report
exit [expr {[llength $failures] == 0 ? 0 : 1}]
