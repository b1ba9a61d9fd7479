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

# The block outline is the die. Its sides are snapped to the site width and
# the row height, so the aspect may miss the target by half a site over the
# width plus half a row over the height, and by no more.
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set site       [[lindex [$block getRows] 0] getSite]
set aspect     [expr {$die_width / $die_height}]
set aspect_tolerance [expr {$::env(DENC_ASPECT) * (0.5 * [um [$site getWidth]] / $die_width
                                                   + 0.5 * [um [$site getHeight]] / $die_height)}]
if {abs($aspect - $::env(DENC_ASPECT)) > $aspect_tolerance} {
  fail [format "outline: die aspect %.4f, not %s within %.4f" $aspect $::env(DENC_ASPECT) $aspect_tolerance]
}

# The outline itself comes from the measured cell area at the target
# utilization: the core height from that area at the aspect, snapped to the
# row height, and the width from the die's aspect, snapped to the site. The
# margins make the core area a little larger than the planned one.
set planned_core   [expr {($::env(DENC_CELL_AREA_UM2) + $::env(DENC_MACRO_AREA_UM2)) / $::env(DENC_UTILIZATION)}]
set margin         $::env(DENC_CORE_MARGIN_UM)
set row_height     [um [$site getHeight]]
set site_width     [um [$site getWidth]]
set planned_height [expr {round(sqrt($planned_core / $::env(DENC_ASPECT)) / $row_height) * $row_height}]
set planned_width  [expr {round((($planned_height + 2 * $margin) * $::env(DENC_ASPECT) - 2 * $margin) / $site_width) * $site_width}]
if {abs([um [$core dx]] - $planned_width) > 0.001 || abs([um [$core dy]] - $planned_height) > 0.001} {
  fail [format "outline: core %.3f x %.3f um, not the %.3f x %.3f um that %s um2 of cells and %s um2 of macros give at %s" \
    [um [$core dx]] [um [$core dy]] $planned_width $planned_height \
    $::env(DENC_CELL_AREA_UM2) $::env(DENC_MACRO_AREA_UM2) $::env(DENC_UTILIZATION)]
}

# Cells, taps and macros over the core, without fill, decaps and the hold
# buffers of timing repair. The outline was derived from this area at the
# end of the clock tree stage, so the band is judged on that database; on a
# later one the figure is reported beside it and not judged.
set target $::env(DENC_UTILIZATION)
set band   0.01
set used   0.0
set hold   0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match hold* [$inst getName]]} {
    set hold [expr {$hold + $area}]
    continue
  }
  set used [expr {$used + $area}]
}
set core_area_um2 [expr {$core_width * $core_height}]
set utilization [expr {$used / $core_area_um2}]
set with_hold [expr {($used + $hold) / $core_area_um2}]
utl::report [format "utilization: %.2f%% without hold buffers, %.2f%% with %.0f um2 of them, in %s" \
  [expr {100 * $utilization}] [expr {100 * $with_hold}] $hold [file tail $::env(DENC_CHECK_ODB)]]
set judged [expr {![info exists ::env(DENC_UTILIZATION_REPORT_ONLY)] || !$::env(DENC_UTILIZATION_REPORT_ONLY)}]
if {$judged && abs($utilization - $target) > $band + 1e-9} {
  fail [format "utilization: %.2f%% of the core without hold buffers, outside %.0f%% +- %.0f point" \
    [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $band}]]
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
set side_layers {west M4 east M4 south M5}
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
      if {[$layer getName] ne [dict get $side_layers $side]} {
        fail "pins: $name on [$layer getName], the $side edge takes [dict get $side_layers $side]"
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
    # The tag pair abuts the first key bank, and the two key pairs stand a
    # repeater site apart
    if {$index < 4} {
      set next [lindex $members [expr {$index + 2}]]
      set gap [expr {[[$next getBBox] xMin] - [[$east getBBox] xMax]}]
      set wanted [expr {$index == 2 ? [ord::microns_to_dbu $::env(DENC_KEY_SITE_GAP_UM)] : 0}]
      if {abs($gap - $wanted) > ($wanted > 0 ? $pitch : 0)} {
        fail "macros: [$east getName] and [$next getName] stand [um $gap] um apart, not [um $wanted]"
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

# Flops by the kit's Liberty
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# A logic cell without a Liberty model could be a flop that goes uncounted
set unmodelled {}
foreach cell $cells {
  set master [$cell getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
    lappend unmodelled [$master getName]
  }
}
foreach master [lsort -unique $unmodelled] {
  fail "scan: $master has no Liberty model, so its flops cannot be counted"
}

# The reset synchronizer stages stay out of the chains, because they set and
# reset asynchronously and no ASAP7 scan flop can (rtl/denc_reset_sync.v)
set unscanned {
  core_reset_sync.stage1 core_reset_sync.stage2
  cfg_reset_sync.stage1  cfg_reset_sync.stage2
}

set scan_flops [dict create]
foreach cell $cells {
  if {[regexp {^SDF} [[$cell getMaster] getName]]} {
    dict set scan_flops [$cell getName] 0
  }
}
set flops    0
set left_out {}
set plain    {}
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} continue
  incr flops
  set name [$inst getName]
  if {[dict exists $scan_flops $name]} continue
  if {$name in $unscanned} {
    lappend left_out $name
  } else {
    lappend plain "$name ([[$inst getMaster] getName])"
  }
}
if {[llength $plain]} {
  fail "scan: [llength $plain] flops are no scan flops, first [join [lrange $plain 0 2] ", "]"
}
foreach name $unscanned {
  if {$name ni $left_out} {
    fail "scan: reset synchronizer stage $name is not a flop of the design"
  }
}
if {$flops != [dict size $scan_flops] + [llength $left_out]} {
  fail "scan: $flops flops by Liberty, [dict size $scan_flops] scan flops and [llength $left_out] left out"
}

# The one driver of a net, as {port bterm} or {pin iterm}
proc scan_driver {net where} {
  if {$net eq "NULL"} {
    error "$where has no net"
  }
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] at $where has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Chain traced back from scan_out to scan_in, through the SI of each flop,
# the D of a lockup latch and the A of a buffer or inverter. Returns the
# flops in shift order and the counts of lockups and repeaters.
proc scan_trace {block chain} {
  set where "scan_out\[$chain\]"
  set port  [$block findBTerm $where]
  if {$port eq "NULL"} {
    error "no port $where"
  }
  set net       [$port getNet]
  set flops     {}
  set lockups   0
  set repeaters 0
  set seen      [dict create]
  while {1} {
    set back "[llength $flops] flops back from scan_out\[$chain\]"
    if {[catch {scan_driver $net $where} found]} {
      error "$found, $back"
    }
    lassign $found kind driver
    if {$kind eq "port"} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        error "it starts at [$driver getName]"
      }
      return [list [lreverse $flops] $lockups $repeaters]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $seen $inst]} {
      error "it loops back to $pin, $back"
    }
    dict set seen $inst 1
    switch -regexp -- $master {
      {^SDF}          { lappend flops $inst; set input SI }
      {^DLL}          { incr lockups; set input D }
      {^(BUF|HB|INV)} { incr repeaters; set input A }
      default {
        error "net [$net getName] is driven by $pin ($master), which the trace does not follow, $back"
      }
    }
    set where "[$inst getName]/$input"
    set net   [[$inst findITerm $input] getNet]
  }
}

# Chains
set lengths   {}
set lockups   0
set repeaters 0
for {set chain 0} {$chain < 12} {incr chain} {
  if {[catch {scan_trace $block $chain} trace]} {
    fail "scan: chain $chain cannot be traced, $trace"
    continue
  }
  lassign $trace members chain_lockups chain_repeaters
  lappend lengths [llength $members]
  incr lockups   $chain_lockups
  incr repeaters $chain_repeaters
  foreach inst $members {
    dict incr scan_flops [$inst getName]
  }
}
set lengths [lsort -integer $lengths]
if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > 1} {
  fail "scan: chains of [lindex $lengths 0] to [lindex $lengths end] flops, more than one apart"
}

# Every scan flop on exactly one chain
set unchained {}
set doubled   {}
dict for {name count} $scan_flops {
  if {$count == 0} {
    lappend unchained $name
  } elseif {$count > 1} {
    lappend doubled $name
  }
}
if {[llength $unchained]} {
  fail "scan: [llength $unchained] scan flops on no chain, first [join [lrange $unchained 0 2] ", "]"
}
if {[llength $doubled]} {
  fail "scan: [llength $doubled] scan flops on more than one chain, first [join [lrange $doubled 0 2] ", "]"
}

# What drives an SE pin, through buffers and inverters: a port name, with
# "inverted" before it after an odd number of inverters, or the cell or fault
# where the walk stops
proc scan_enable_source {net where} {
  set inverted 0
  for {set steps 0} {$steps < 64} {incr steps} {
    if {[catch {scan_driver $net $where} driver]} {
      return "nothing ($driver)"
    }
    lassign $driver kind driver
    if {$kind eq "port"} {
      return [expr {$inverted ? "inverted [$driver getName]" : [$driver getName]}]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master -> family]} {
      return "[$inst getName] ($master)"
    }
    set inverted [expr {$inverted ^ ($family eq "INV")}]
    set where    "[$inst getName]/A"
    set net      [[$inst findITerm A] getNet]
  }
  return "a path of more than 64 cells"
}

# Every scan enable from scan_en
set enable_sources [dict create]
set disabled {}
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  if {$net eq "NULL"} {
    set source "nothing (no net)"
  } elseif {[dict exists $enable_sources $net]} {
    set source [dict get $enable_sources $net]
  } else {
    set source [scan_enable_source $net $name/SE]
    dict set enable_sources $net $source
  }
  if {$source ne "scan_en"} {
    lappend disabled "$name/SE from $source"
  }
}
if {[llength $disabled]} {
  fail "scan: [llength $disabled] scan enables not driven by scan_en, first [lindex $disabled 0]"
}

set chain_summary [format "%d chains of %s flops, %d of %d flops on them, %d reset synchronizer stages out, %d lockup latches and %d repeaters on the chains" \
  [llength $lengths] [expr {[llength $lengths] ? "[lindex $lengths 0] to [lindex $lengths end]" : "no"}] \
  [expr {[dict size $scan_flops] - [llength $unchained] - [llength $doubled]}] $flops \
  [llength $left_out] $lockups $repeaters]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# DENC_CHECK_SECTIONS narrows the verdict to some sections, by the first
# word of their messages.
set sections {outline utilization keep-out taps pins macros layers scan}
if {[info exists ::env(DENC_CHECK_SECTIONS)]} {
  foreach section $::env(DENC_CHECK_SECTIONS) {
    if {$section ni $sections} {
      error "check_floorplan: unknown section $section"
    }
  }
  set sections $::env(DENC_CHECK_SECTIONS)
}
set selected {}
foreach failure $failures {
  if {[lindex [split $failure :] 0] in $sections} {
    lappend selected $failure
  }
}
set failures $selected

puts [format "check_floorplan: die %.3f x %.3f um, aspect %.4f (%s +- %.4f)" \
  $die_width $die_height $aspect $::env(DENC_ASPECT) $aspect_tolerance]
puts [format "check_floorplan: core %.3f x %.3f um, utilization %.2f%% (%.0f%% +- %.0f point)" \
  $core_width $core_height [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $band}]]
puts "check_floorplan: scan $chain_summary"
puts "check_floorplan: sections $sections"
foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures on $odb"
  exit 1
}
puts "check_floorplan: PASS on $odb"
