# =============================================================================
# clock_guides.tcl  Clock trunk guides moved up to M6 and M7
# =============================================================================

# FastRoute lowers a net's bottom layer for good once one edge of its tree
# finds no room on M6 or M7, and the rest of that trunk then lands on M4 and
# M5 (run 025: 93 of 968 trunk nets). The guides are corrected here, after
# the last incremental route and before the detailed router reads them.
source [file normalize $::env(DENC_FLOW_LIB)/../../scripts/clock_tree.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set trunk_bottom [$m6 getRoutingLevel]
set die   [$block getDieArea]
set gcell_x [lindex [[$block getGCellGrid] getGridX] 1]
set gcell_y [lindex [[$block getGCellGrid] getGridY] 1]

# Guide keys and creation
proc denc_box_key {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc denc_guide_key {guide} {
  concat [[$guide getLayer] getName] [[$guide getViaLayer] getName] [denc_box_key [$guide getBox]]
}

proc denc_add_guide {net layer via x0 y0 x1 y1} {
  set box [odb::new_Rect $x0 $y0 $x1 $y1]
  odb::dbGuide_create $net $layer $via $box 0
  odb::delete_Rect $box
}

# Pin gcells of a net (box -> lowest level of their guides) and its guides
# below M6 elsewhere
proc denc_low_guides {net bottom pins_var} {
  upvar $pins_var pins
  set pins [dict create]
  foreach guide [$net getGuides] {
    if {![$guide isConnectedToTerm]} continue
    set key   [denc_box_key [$guide getBox]]
    set level [[$guide getLayer] getRoutingLevel]
    if {![dict exists $pins $key] || [dict get $pins $key] > $level} {
      dict set pins $key $level
    }
  }
  set low {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= $bottom} continue
    if {[dict exists $pins [denc_box_key [$guide getBox]]]} continue
    lappend low $guide
  }
  return $low
}

# -----------------------------------------------------------------------------
# Trunk guides
# -----------------------------------------------------------------------------

set trunks 0
set fixed  0
set moved  0
set raised 0
foreach entry [denc_clock_nets {core_clk cfg_clk}] {
  lassign $entry net leaf
  if {$leaf} continue
  incr trunks
  set low [denc_low_guides $net $trunk_bottom pins]
  if {![llength $low]} continue
  incr fixed

  set existing [dict create]
  foreach guide [$net getGuides] {
    dict set existing [denc_guide_key $guide] 1
  }

  # Wires keep their direction on M6 or M7, and every via becomes an M6 to
  # M7 via. A moved span may run along the gcell row or column of a strap
  # pair, where the router found no room, so it is widened by a gcell on
  # each side.
  foreach guide $low {
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$guide getLayer] ne [$guide getViaLayer]} {
      set layer $m6
      set via   $m7
    } elseif {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set layer $m6
      set via   $m6
      if {$x1 - $x0 > $gcell_x} {
        set y0 [expr {max($y0 - $gcell_y, [$die yMin])}]
        set y1 [expr {min($y1 + $gcell_y, [$die yMax])}]
      }
    } else {
      set layer $m7
      set via   $m7
      if {$y1 - $y0 > $gcell_y} {
        set x0 [expr {max($x0 - $gcell_x, [$die xMin])}]
        set x1 [expr {min($x1 + $gcell_x, [$die xMax])}]
      }
    }
    odb::dbGuide_destroy $guide
    incr moved
    set key [list [$layer getName] [$via getName] $x0 $y0 $x1 $y1]
    if {[dict exists $existing $key]} continue
    dict set existing $key 1
    denc_add_guide $net $layer $via $x0 $y0 $x1 $y1
  }

  # Each pin gcell needs a guide on every layer from its pin up to M6
  set guides [$net getGuides]
  dict for {key level} $pins {
    lassign $key x0 y0 x1 y1
    for {} {$level <= $trunk_bottom} {incr level} {
      set covered 0
      foreach guide $guides {
        set box [$guide getBox]
        if {[[$guide getLayer] getRoutingLevel] == $level
            && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      denc_add_guide $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] $x0 $y0 $x1 $y1
      incr raised
    }
  }
}

utl::info FLW 760 "$fixed of $trunks clock trunk nets had guides below M6: $moved moved to M6 and M7, $raised added to pin stacks."

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

set left 0
foreach entry [denc_clock_nets {core_clk cfg_clk}] {
  lassign $entry net leaf
  if {!$leaf && [llength [denc_low_guides $net $trunk_bottom pins]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 761 "$left clock trunk nets still have guides below M6 away from their pins."
}
