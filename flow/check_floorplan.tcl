# =============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# =============================================================================

if {[info exists ::env(DENC_CHECK_ODB)]} {
  set odb $::env(DENC_CHECK_ODB)
} else {
  set odb $::env(RESULTS_DIR)/3_place.odb
}
read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures {}

proc um {value} {
  ord::dbu_to_microns $value
}

proc fail {message} {
  lappend ::failures $message
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set target $::env(DENC_UTILIZATION)
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $::env(DENC_ASPECT)) > 0.01 * $::env(DENC_ASPECT)} {
  fail [format "outline: aspect %.3f, not %s" $aspect $::env(DENC_ASPECT)]
}

set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {$utilization > $target} {
  fail [format "utilization: %.1f%% of the core, above the %.0f%% target" \
    [expr {100 * $utilization}] [expr {100 * $target}]]
}

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------

# No standard cell within a macro's keep-out
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0
        && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$cell getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}

# Every site of every row within the kit's tap distance of a tap in that row,
# short rows beside the macros included
set tap_reach [ord::microns_to_dbu 30]
set taps_by_row [dict create]
foreach cell $cells {
  if {[string match TAPCELL* [[$cell getMaster] getName]]} {
    lassign [$cell getLocation] x y
    dict lappend taps_by_row $y $x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set edges {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach {left right} [dict get $taps_by_row [$box yMin]] {
      if {$right > [$box xMin] && $left < [$box xMax]} {
        lappend edges [list $left $right]
      }
    }
  }
  set edges [lsort -integer -index 0 $edges]
  set reach [$box xMin]
  set gap 0
  foreach edge $edges {
    lassign $edge left right
    set gap [expr {max($gap, ($reach == [$box xMin] ? $left - $reach : ($left - $reach) / 2))}]
    set reach $right
  }
  set gap [expr {max($gap, [$box xMax] - $reach)}]
  if {![llength $edges] || $gap > $tap_reach} {
    incr untapped
    if {$untapped <= 5} {
      fail [format "taps: row [$row getName] (%.2f um long) has sites %.1f um from a tap" \
        [um [$box dx]] [um $gap]]
    }
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set sides {
  {s_row_*}                                            west
  {m_line_* m_dict_*}                                  east
  {s_axil_* core_clk cfg_clk core_rst_n cfg_rst_n scan_*} south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "pins: $name has no edge assigned"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    fail "pins: $name is not placed"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_layer} {
        fail "pins: $name on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
      }
      switch $side {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$on_edge} {
        fail "pins: $name is not on the $side edge"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The edge that holds a placed macro's signal pins
proc pin_side {inst} {
  set box  [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    } else {
      return none
    }
  }
  if {$west && !$east} {
    return west
  }
  if {$east && !$west} {
    return east
  }
  return none
}

# Each row runs T T K K K K, flush with its core edge, in facing pairs
set pitch [[$tech findLayer M4] getPitch]
foreach {row edge} {north yMax south yMin} {
  set members {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {$master eq "fakeregfile_128x64"} continue
    if {abs([[$macro getBBox] $edge] - [$core $edge]) <= $pitch} {
      lappend members [list [[$macro getBBox] xMin] $macro]
    }
  }
  set members [lmap pair [lsort -integer -index 0 $members] { lindex $pair 1 }]
  set masters [lmap macro $members { [$macro getMaster] getName }]
  set expected {fakeram_256x128 fakeram_256x128 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256 fakeram7_256x256}
  if {$masters ne $expected} {
    fail "macros: $row row holds $masters"
    continue
  }
  for {set index 0} {$index < 6} {incr index 2} {
    set west [lindex $members $index]
    set east [lindex $members [expr {$index + 1}]]
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
      fail "macros: [$west getName] and [$east getName] do not face each other"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < $::env(DENC_CHANNEL_MIN_UM)} {
      fail "macros: channel of $channel um after [$west getName]"
    }
    if {$index < 4} {
      set next [lindex $members [expr {$index + 2}]]
      if {[[$next getBBox] xMin] != [[$east getBBox] xMax]} {
        fail "macros: [$east getName] and [$next getName] do not abut"
      }
    }
  }
}

# Partition buffers in the east strip, pins facing west to the repacker
set east_strip [ord::microns_to_dbu $::env(DENC_EAST_STRIP_UM)]
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[[$macro getBBox] xMin] < [$core xMax] - $east_strip} {
    fail "macros: [$macro getName] lies west of the east strip"
  }
  if {[pin_side $macro] ne "west"} {
    fail "macros: [$macro getName] does not face the repacker"
  }
}

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "layers: signals end on $::env(MAX_ROUTING_LAYER), not M7"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "layers: [$net getName] has a special wire above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "layers: $name pin on [[$box getTechLayer] getName], not M9"
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set chains $::env(DENC_SCAN_CHAINS)
if {$chains != 12} {
  fail "scan: $chains chains set in the flow, 12 required"
}
foreach port {scan_in scan_out} {
  set width [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$port\\\[*"]]
  if {$width != $chains} {
    fail "scan: $port is $width bits wide for $chains chains"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts [format "check_floorplan: core %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {100 * $utilization}]]
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures on $odb"
  exit 1
}
puts "check_floorplan: PASS on $odb"
