# =============================================================================
# bad_odb.tcl  Placed database with one deliberate fault
# =============================================================================

read_db $::env(DENC_CHECK_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set kind  $::env(DENC_BAD_KIND)
if {$kind ni {slvt outline pin_layer utilization feed clock_wire scan_cut scan_skip}} {
  error "bad_odb: unknown kind $kind"
}

# -----------------------------------------------------------------------------
# SLVT share above the limit
# -----------------------------------------------------------------------------

# Logic cells are counted as check_slvt.tcl counts them, and swapped in
# netlist order until the share is 5 points over the limit.
if {$kind eq "slvt"} {
  set cells {}
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }

  set goal [expr {int(ceil(($::env(DENC_SLVT_MAX_PCT) + 5) / 100.0 * [llength $cells]))}]
  foreach inst $cells {
    if {$slvt >= $goal} break
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    if {![$inst swapMaster $twin]} {
      error "bad_odb: [$inst getName] does not take ${base}_ASAP7_75t_SL"
    }
    incr slvt
  }
  if {$slvt < $goal} {
    error "bad_odb: only $slvt of [llength $cells] logic cells could be made SLVT"
  }
  utl::report "bad_odb: $slvt of [llength $cells] logic cells SLVT"
}

# -----------------------------------------------------------------------------
# West pin on the east edge
# -----------------------------------------------------------------------------

if {$kind eq "outline"} {
  set pin   {s_row_tdata[0]}
  set bterm [$block findBTerm $pin]
  set die   [$block getDieArea]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "bad_odb: $pin has [llength $bpins] pins, one expected"
  }

  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set depth [$box getDX]
  set y0    [$box yMin]
  set y1    [$box yMax]
  if {[$box xMin] != [$die xMin]} {
    error "bad_odb: $pin is not on the west edge to start with"
  }

  odb::dbBPin_destroy [lindex $bpins 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $y0 [$die xMax] $y1
  $bpin setPlacementStatus PLACED
  utl::report "bad_odb: $pin moved to the east edge on [$layer getName]"
}

# -----------------------------------------------------------------------------
# Pin on another layer
# -----------------------------------------------------------------------------

# The pin keeps its edge and shape and moves up from M4 to M6, which is
# still below the top routing layer.
if {$kind eq "pin_layer"} {
  set pin   {s_row_tdata[0]}
  set bterm [$block findBTerm $pin]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "bad_odb: $pin has [llength $bpins] pins, one expected"
  }

  set box    [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer  [[$db getTech] findLayer M6]
  set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$box getTechLayer] getName] ne "M4"} {
    error "bad_odb: $pin is not on M4 to start with"
  }

  odb::dbBPin_destroy [lindex $bpins 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$coords
  $bpin setPlacementStatus PLACED
  utl::report "bad_odb: $pin moved from M4 to M6 on the west edge"
}

# -----------------------------------------------------------------------------
# Utilization below the band
# -----------------------------------------------------------------------------

# The area is counted as check_floorplan.tcl counts it, and logic cells are
# removed from the end of the netlist until it is 4 points under the target,
# 3 points outside the band.
if {$kind eq "utilization"} {
  set core      [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used      0.0
  set cells     {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]
        || [string match hold* [$inst getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      lappend cells [list $inst $area]
    }
  }

  set before  [expr {100 * $used / $core_area}]
  set goal    [expr {($::env(DENC_UTILIZATION) - 0.04) * $core_area}]
  set removed 0
  foreach pair [lreverse $cells] {
    if {$used <= $goal} break
    lassign $pair inst area
    odb::dbInst_destroy $inst
    set used [expr {$used - $area}]
    incr removed
  }
  utl::report [format "bad_odb: %d logic cells removed, utilization %.2f%% -> %.2f%%" \
    $removed $before [expr {100 * $used / $core_area}]]
}

# -----------------------------------------------------------------------------
# VDD strap under one bump column removed
# -----------------------------------------------------------------------------

# The third bump column (x = 72.5 um) is a VDD column with a single M9 strap
# within the pad's 8 um half width.
if {$kind eq "feed"} {
  set bump_x  72.5
  set removed 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($middle - $bump_x) <= 8.0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  if {!$removed} {
    error "bad_odb: no VDD strap on M9 within 8 um of x = $bump_x"
  }
  utl::report "bad_odb: $removed VDD M9 strap shapes removed under x = $bump_x um"
}

# -----------------------------------------------------------------------------
# Clock net to a buffer and registers routed on M4
# -----------------------------------------------------------------------------

# Reads a routed database. The first clock net that drives both a tree cell
# that passes the clock on and a register loses its wire for one path on M4
# from its driver to its farthest load, with corners away from the pins. The check before run record 043 took such a net for a leaf.
if {$kind eq "clock_wire"} {
  source scripts/clock_tree.tcl
  set chosen ""
  foreach entry [denc_clock_nets {core_clk cfg_clk}] {
    lassign $entry net leaf
    if {!$leaf || [$net getWire] eq "NULL"} continue
    set driver ""
    set tree   0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![denc_clock_sink [[$iterm getInst] getMaster]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"
              && [llength [[$output getNet] getITerms]] > 1} {
            set tree 1
          }
        }
      }
    }
    if {$tree && $driver ne ""} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    error "bad_odb: no routed clock net drives both a tree cell and a register"
  }

  set from [$driver getBBox]
  set x0 [$from xCenter]
  set y0 [$from yCenter]
  set far ""
  set farthest -1
  foreach iterm [$chosen getITerms] {
    if {$iterm eq $driver} continue
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - $x0) + abs([$box yCenter] - $y0)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far $box
    }
  }

  # The path leaves the driver 10 um away from the load's side, so both its
  # corners lie at least 10 um from the two pins it joins
  set detour [ord::microns_to_dbu 10.0]
  set side   [expr {[$far yCenter] >= $y0 ? -$detour : $detour}]

  odb::dbWire_destroy [$chosen getWire]
  set wire    [odb::dbWire_create $chosen]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[$db getTech] findLayer M4] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x0 [expr {$y0 + $side}]
  $encoder addPoint [$far xCenter] [expr {$y0 + $side}]
  $encoder addPoint [$far xCenter] [$far yCenter]
  $encoder end
  utl::report [format "bad_odb: %s routed on M4 alone, %.1f um to its farthest load" \
    [$chosen getName] [ord::dbu_to_microns $farthest]]
}

# -----------------------------------------------------------------------------
# Scan chain cut or bypassed
# -----------------------------------------------------------------------------

# Chain 5 is walked back from its scan output to its middle flop, through
# the SI of each flop, the D of a lockup latch and the A of a repeater.
# scan_cut lets go of that flop's SI. scan_skip moves the next flop's SI onto
# the same net, so the chain runs on one flop shorter and the middle flop
# stays stitched at its SI but shifts into nothing.
if {$kind in {scan_cut scan_skip}} {
  set chain 5
  set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^SDF}  { lappend flops $inst; set input SI }
      {^DLL}  { set input D }
      default { set input A }
    }
    set net [[$inst findITerm $input] getNet]
  }
  if {[llength $flops] < 3} {
    error "bad_odb: chain $chain has [llength $flops] flops"
  }

  set index  [expr {[llength $flops] / 2}]
  set middle [lindex $flops $index]
  set next   [lindex $flops [expr {$index - 1}]]
  set si     [$middle findITerm SI]
  if {$kind eq "scan_cut"} {
    utl::report "bad_odb: chain $chain cut at [$middle getName]/SI (net [[$si getNet] getName]), flop [expr {$index + 1}] of [llength $flops] back from its scan output"
    $si disconnect
  } else {
    set next_si [$next findITerm SI]
    $next_si disconnect
    $next_si connect [$si getNet]
    utl::report "bad_odb: [$next getName]/SI moved to net [[$si getNet] getName], so chain $chain bypasses [$middle getName]"
  }
}

write_db $::env(DENC_BAD_ODB)
