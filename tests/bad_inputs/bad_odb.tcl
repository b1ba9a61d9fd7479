# =============================================================================
# bad_odb.tcl  Placed database with one deliberate fault
# =============================================================================

read_db $::env(DENC_CHECK_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set kind  $::env(DENC_BAD_KIND)
if {$kind ni {slvt outline pin_layer utilization feed}} {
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

write_db $::env(DENC_BAD_ODB)
