# =============================================================================
# buffer_sites.tcl  Repeater sites between the key pairs
# =============================================================================

# The eight key banks share their address and write data, and the two key
# channels of a row lie on either side of a pair of key banks. The Steiner
# tree of such a net joins the channels at the pins' height, over the pair,
# where no repeater can stand. floorplan.tcl leaves a gap with a few rows
# between the key pairs, and the procedures below keep it for repeaters.

# -----------------------------------------------------------------------------
# Sites
# -----------------------------------------------------------------------------

# A gap narrower than a channel between two macros of one row, as the gap's
# x range and the row's y range (dbu)
proc denc_repeater_sites {} {
  set block  [ord::get_db_block]
  set widest [ord::microns_to_dbu $::env(DENC_CHANNEL_MIN_UM)]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sites {}
  foreach west $macros {
    lassign $west west_x0 west_y0 west_x1 west_y1
    foreach east $macros {
      lassign $east east_x0 east_y0 east_x1 east_y1
      if {$east_y0 != $west_y0 || $east_y1 != $west_y1} continue
      set gap [expr {$east_x0 - $west_x1}]
      if {$gap > 0 && $gap < $widest} {
        lappend sites [list $west_x1 $east_x0 $west_y0 $west_y1]
      }
    }
  }
  if {[llength $sites] == 0} {
    utl::error FLW 760 "No repeater site between two macros of a row."
  }
  return $sites
}

# Left open, the sites filled with band logic and placer buffers in a
# placement trial (239 flops and 976 placer buffers), which took the rows
# that the repeaters need. The sites are blocked until global placement
# ends. Its bins are wider than a site, so some cells still land there (192
# flops and 458 placer buffers in the next trial).
proc denc_block_sites {} {
  set block [ord::get_db_block]
  foreach site [denc_repeater_sites] {
    lassign $site x0 x1 y0 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  }
  utl::info FLW 761 "[llength [denc_repeater_sites]] repeater sites blocked for global placement."
}

proc denc_free_sites {} {
  set block [ord::get_db_block]
  set freed 0
  foreach site [denc_repeater_sites] {
    lassign $site x0 x1 y0 y1
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $x0 && [$box xMax] == $x1 && [$box yMin] == $y0 && [$box yMax] == $y1} {
        odb::dbBlockage_destroy $blockage
        incr freed
        break
      }
    }
  }
  if {$freed != [llength [denc_repeater_sites]]} {
    utl::error FLW 765 "$freed of [llength [denc_repeater_sites]] repeater sites were blocked."
  }
  utl::info FLW 766 "$freed repeater sites freed."
}

# -----------------------------------------------------------------------------
# Repeaters
# -----------------------------------------------------------------------------

proc denc_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Placement repair buffers the nets over the pair, and detailed placement
# moves those repeaters to the nearest free row, in the site or at a
# channel edge. A net that still runs from one side of the pair to the
# other gets a repeater in the site, which drives the loads on the far side.
proc denc_site_repeaters {} {
  set block  [ord::get_db_block]
  set halo_y [ord::microns_to_dbu $::env(DENC_MACRO_HALO_Y)]
  set sites  [denc_repeater_sites]
  set default_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  if {$default_master eq "NULL"} {
    utl::error FLW 762 "No BUFx4f_ASAP7_75t_L."
  }

  set added 0
  set nets  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    lassign [denc_pin_point $driver] driver_x driver_y
    set crossed 0

    foreach site $sites {
      lassign $site gap_x0 gap_x1 row_y0 row_y1
      if {$driver_y < $row_y0 || $driver_y > $row_y1} continue
      if {$driver_x >= $gap_x0 && $driver_x <= $gap_x1} continue
      set west_side [expr {$driver_x < $gap_x0}]

      # Loads at the row's height past the gap, the far macro's own pins
      # among them
      set far {}
      set sum_y $driver_y
      foreach iterm $loads {
        lassign [denc_pin_point $iterm] x y
        if {$y < $row_y0 || $y > $row_y1} continue
        if {($west_side && $x > $gap_x1) || (!$west_side && $x < $gap_x0)} {
          lappend far $iterm
          incr sum_y $y
        }
      }
      if {[llength $far] == 0} continue

      # A buffer driver is copied, any other driver gets a BUFx4f
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        set master $default_master
      }
      set y [expr {$sum_y / ([llength $far] + 1)}]
      set y [expr {max($row_y0 + $halo_y, min($row_y1 - $halo_y - [$master getHeight], $y))}]
      set x [expr {($gap_x0 + $gap_x1 - [$master getWidth]) / 2}]

      incr added
      set repeater [odb::dbInst_create $block $master site_repeater_$added]
      set output   [odb::dbNet_create $block site_net_$added]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set iterm [$repeater findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        } else {
          $iterm connect $output
        }
      }
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      set near {}
      foreach iterm $loads {
        if {$iterm ni $far} {
          lappend near $iterm
        }
      }
      set loads $near
      set crossed 1
    }
    incr nets $crossed
  }
  utl::info FLW 763 "$added repeaters in the sites between macros, on $nets nets."
}
