# Keep-out and supplies after global placement

# The placer leaves a few tie cells of the sample ring inside the PLL keep-out, since their loads
# sit at its corner. Each cell there moves to the nearer edge of the keep-out, and detailed
# placement then legalizes it onto a row.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  if {[$keepout xMin] != [[$block getDieArea] xMin] || [$keepout yMin] != [[$block getDieArea] yMin]} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$keepout xMax] || [$box yMin] >= [$keepout yMax]} {
      continue
    }
    set to_east [expr {[$keepout xMax] - [$box xMin]}]
    set to_north [expr {[$keepout yMax] - [$box yMin]}]
    if {$to_east <= $to_north} {
      $inst setLocation [$keepout xMax] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [$keepout yMax]
    }
  }
}

# Supplies for the cells that placement added
global_connect

# Buffers beside the SRAM pins
# The nav-bit SRAM's pins face a 60 um channel, and its data nets ran the channel's length into
# the macro pins: in r14 after the ECO, A_DIN[37] saw 0.924 ns of slew against the pin limit of
# 0.595 ns and A_DOUT[47] drove 92.46 fF against its 64 fF. Every SRAM data, address and control
# pin therefore gets a buffer of its own 4 um outside the macro edge that carries it, level with
# the pin, before repair runs. The buffers are kept from repair, so that it buffers the long side
# and cannot take them out, while hold repair can still pad the short net. Clock pins and constants
# are left out.
# After buffer_ports, the moves and supply connections above leave the placement estimate stale,
# and insert_buffer then stops with EST-0104 unless the wires are estimated again.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(4.0 * $dbu)}]
set inserted 0
set kept {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set cell [expr {[$iterm isInputSignal] ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set master [[ord::get_db] findMaster $cell]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$iterm getAvgXY] found px py
    set edges [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] [expr {$py - $height / 2}]] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}] [expr {$py - $height / 2}]] \
      [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $offset - $height}]] \
      [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set pin [sta::find_pin [$iterm getName]]
    if {[$iterm isInputSignal]} {
      insert_buffer -load_pins [list $pin] -buffer_cell $cell -location $location \
        -buffer_name sram_pin_buffer
    } else {
      insert_buffer -net [sta::find_net [$net getName]] -buffer_cell $cell -location $location \
        -buffer_name sram_pin_buffer
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $macro} {
        lappend kept [$other getInst]
      }
    }
    incr inserted
  }
}
puts "After global placement: $inserted buffers beside the SRAM pins"

# A cell kept from repair also refuses global_connect, so supplies come first.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
