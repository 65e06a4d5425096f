# Insertion delay and skew by clock region at the slow corner, with the gating targets

# Limits of the specification (Clocking, Insertion), the insertion delay for clk_core only
set insertion_limit 2.7
set skew_limits {clk_core 0.6 clk_smp 0.8 clk_ring 0.8}
set gated_share_limit 90.0

# Design at the slow corner, unless a test case has loaded and edited it already
foreach name {CLOCK_DB CLOCK_SDC CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Clock report: $name is not set"
  }
}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "slow"} {
  error "Clock report: run with CORNERS=slow, not '$::env(CORNERS)'"
}
if {[[ord::get_db] getChip] eq "NULL"} {
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_db $::env(CLOCK_DB)
  read_sdc $::env(CLOCK_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

report_worst_slack -max -digits 3

set block [ord::get_db_block]
set failures {}

# Clock network, from each clock pin through buffers and gates to the sinks
set sinks {}
set gates {}
dict for {clock limit} $skew_limits {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend failures "no clock $clock in the constraints"
    continue
  }
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "clock $clock has no port net"
    continue
  }
  set pending {}
  foreach load [[$port getNet] getITerms] {
    lappend pending [list $load ungated]
  }
  while {[llength $pending]} {
    set pending [lassign $pending next]
    lassign $next iterm region
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs $other
      }
    }
    if {[$master isBlock]} {
      dict set sinks $pin [list $clock $region macro]
      continue
    }
    if {[regexp {^sg13g2_s?lgcp_} $name]} {
      set region [string map {"\\" ""} [regsub {(\.u_gate)?\.u_cell$} [$inst getName] ""]]
      dict set gates $region [list $clock [$inst getName]]
    } elseif {![regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set sinks $pin [list $clock $region flop]
      } elseif {[llength $outputs]} {
        lappend failures "$clock reaches $pin ($name), which is neither a clock pin nor a buffer"
      }
      continue
    }
    foreach output $outputs {
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getIoType] eq "INPUT"} {
          lappend pending [list $load $region]
        }
      }
    }
  }
}

# Arrival at every sink, latest edge with the derate of the constraints
set arrivals {}
dict for {pin sink} $sinks {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
    lappend failures "no clock arrival at $pin"
    continue
  }
  dict set arrivals $pin $arrival
}

# Table by clock and region
set report [list "database $::env(CLOCK_DB)" "constraints $::env(CLOCK_SDC)" "parasitics $parasitics" \
  "corner slow_1p08V_125C, latest rising arrival with the constraints' derates" ""]
set columns "%-9s %-12s %6s %6s %9s %9s %9s %9s %7s"
lappend report [format $columns clock region flops macros "flop min" "flop max" "macro min" "macro max" skew]
set latest_sinks {}
proc span {times} {
  if {![llength $times]} {
    return {- -}
  }
  set times [lsort -real $times]
  return [list [format %.3f [lindex $times 0]] [format %.3f [lindex $times end]]]
}
dict for {clock limit} $skew_limits {
  set regions {}
  set latest {}
  dict for {pin sink} $sinks {
    lassign $sink sink_clock region kind
    if {$sink_clock ne $clock || ![dict exists $arrivals $pin]} {
      continue
    }
    dict lappend regions $region [list $kind [dict get $arrivals $pin]]
    if {![llength $latest] || [dict get $arrivals $pin] > [lindex $latest 1]} {
      set latest [list $pin [dict get $arrivals $pin]]
    }
  }
  if {![dict size $regions]} {
    lappend failures "$clock reaches no sinks"
    continue
  }
  set all {flop {} macro {}}
  foreach region [lsort [dict keys $regions]] {
    set times {flop {} macro {}}
    foreach entry [dict get $regions $region] {
      lassign $entry kind time
      dict lappend times $kind $time
      dict lappend all $kind $time
    }
    set both [lsort -real [concat {*}[dict values $times]]]
    lappend report [format $columns $clock $region [llength [dict get $times flop]] [llength [dict get $times macro]] \
      {*}[span [dict get $times flop]] {*}[span [dict get $times macro]] \
      [format %.3f [expr {[lindex $both end] - [lindex $both 0]}]]]
  }
  set both [lsort -real [concat {*}[dict values $all]]]
  set insertion [lindex $both end]
  set skew [expr {$insertion - [lindex $both 0]}]
  lappend report [format $columns $clock all [llength [dict get $all flop]] [llength [dict get $all macro]] \
    {*}[span [dict get $all flop]] {*}[span [dict get $all macro]] [format %.3f $skew]]
  dict set latest_sinks $clock $latest
  if {$clock eq "clk_core" && $insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns is over %.1f ns" $clock $insertion $insertion_limit]
  }
  if {$skew > $limit} {
    lappend failures [format "%s skew %.3f ns is over %.1f ns" $clock $skew $limit]
  }
}

lappend report "" "Latest sink of each clock"
dict for {clock latest} $latest_sinks {
  lappend report [format "  %-9s %-60s %7.3f ns" $clock [string map {"\\" ""} [lindex $latest 0]] [lindex $latest 1]]
}

# Gated share of clk_core flops, and the gate of every clk_core macro clock pin
set gated 0
set total 0
lappend report "" "clk_core macro clock pins"
foreach pin [lsort [dict keys $sinks]] {
  lassign [dict get $sinks $pin] clock region kind
  if {$clock ne "clk_core"} {
    continue
  }
  if {$kind eq "flop"} {
    incr total
    if {$region ne "ungated"} {
      incr gated
    }
  } else {
    lappend report [format "  %-50s %s" [string map {"\\" ""} $pin] $region]
    if {$region eq "ungated"} {
      lappend failures "macro clock pin [string map {"\\" ""} $pin] is not behind a gate"
    }
  }
}
if {$total} {
  set share [expr {100.0 * $gated / $total}]
  lappend report "" [format "clk_core flops behind a gate: %d of %d (%.1f%%)" $gated $total $share]
  if {$share < $gated_share_limit} {
    lappend failures [format "only %.1f%% of clk_core flops are behind a gate" $share]
  }
}

# Setup slack of every gate enable
if {![dict size $gates]} {
  lappend failures "no regional gate found on clk_core"
}
lappend report "" "Gate enable setup slack"
set worst {}
foreach region [lsort [dict keys $gates]] {
  set gate [dict get $gates $region]
  set slack [get_property [get_pins [lindex $gate 1]/GATE] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e3} {
    lappend failures "the enable of $region is not timed"
    continue
  }
  lappend report [format "  %-20s %7.3f ns" $region $slack]
  if {![llength $worst] || $slack < [lindex $worst 1]} {
    set worst [list $region $slack]
  }
  if {$slack < 0} {
    lappend failures [format "the enable of %s misses setup by %.3f ns" $region [expr {-$slack}]]
  }
}
if {[llength $worst]} {
  lappend report [format "  %-20s %7.3f ns (%s)" worst [lindex $worst 1] [lindex $worst 0]]
}

lappend report ""
foreach failure $failures {
  lappend report "FAIL: $failure"
}
lappend report "Clock report: [llength $failures] failures"
set output [open $::env(CLOCK_REPORT) w]
puts $output [join $report "\n"]
close $output
puts [join $report "\n"]
if {[llength $failures]} {
  exit 1
}
