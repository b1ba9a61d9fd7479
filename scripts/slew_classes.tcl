# =============================================================================
# slew_classes.tcl  Sign-off's data slew pins by cause
# =============================================================================

source scripts/clock_tree.tcl

set step        $::env(DENC_SLEW_STEP)
set report      $::env(DENC_SLEW_REPORT)
set summary     $::env(DENC_SLEW_SUMMARY)
set item        $::env(DENC_SLEW_ITEM)
set out_dir     $::env(DENC_SLEW_OUT)
set grt_table   $out_dir/grt.tsv

# -----------------------------------------------------------------------------
# Sign-off's report and count
# -----------------------------------------------------------------------------

# report_check_types writes the worst pin alone, then every violator. A line
# of any other form stops the script, so a cut or changed report never gives
# a short table.
proc read_slew_report {file} {
  set channel [open $file]
  set tables {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$line eq "max slew"} {
      lappend tables {}
    } elseif {[string trim $line] eq "" || [regexp {^-+$} $line]
              || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} \
                 $line -> pin limit slew slack verdict] && [llength $tables]} {
      set rows [lindex $tables end]
      lappend rows [list $pin $limit $slew $slack $verdict]
      lset tables end $rows
    } else {
      close $channel
      error "slew_classes: line $number of $file not understood: '$line'"
    }
  }
  close $channel

  # Without violators the second table may be left out
  if {[llength $tables] == 1} {
    lappend tables {}
  }
  if {[llength $tables] != 2} {
    error "slew_classes: $file holds [llength $tables] tables, not the worst pin and the violators"
  }
  lassign $tables worst violators
  if {[llength $worst] != 1} {
    error "slew_classes: $file does not start with the worst pin alone"
  }
  if {[llength $violators] ? [lindex $worst 0] ne [lindex $violators 0] : [lindex $worst 0 4] ne "MET"} {
    error "slew_classes: the worst pin of $file is not the first violator"
  }
  set seen [dict create]
  foreach row $violators {
    lassign $row pin limit slew slack verdict
    if {$verdict ne "VIOLATED" || [dict exists $seen $pin]} {
      error "slew_classes: $pin of $file is MET or listed twice"
    }
    dict set seen $pin 1
  }
  return $violators
}

# The electrical group's item gives the count that sign-off judged
proc judged_count {file item} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern [format {"name": *"%s",\s*"status": *"[a-z]+",\s*"text": *"([0-9]+) pins over} $item]
  if {![regexp $pattern $text -> count]} {
    error "slew_classes: no '$item' count line in $file"
  }
  return $count
}

set violators [read_slew_report $report]
set judged    [judged_count $summary $item]
if {[llength $violators] != $judged} {
  error "slew_classes: $report lists [llength $violators] pins, sign-off judged $judged ($item)"
}
puts "slew_classes: $judged pins in $report, as judged in $item"

# -----------------------------------------------------------------------------
# Netlist helpers
# -----------------------------------------------------------------------------

proc plain {name} {
  string map {\\ ""} $name
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc db_iterm {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

# Driver and load names of a net, the ports written as port/NAME
proc net_ends {net} {
  set driver "-"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [iterm_name $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [iterm_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver port/[$bterm getName]
    } else {
      lappend loads port/[$bterm getName]
    }
  }
  return [list $driver [lsort $loads]]
}

proc wire_ff {net} {
  expr {[[sta::find_net [plain [$net getName]]] wire_capacitance [sta::cmd_scene] max] * 1e15}
}

# -----------------------------------------------------------------------------
# Cells of the judged layout
# -----------------------------------------------------------------------------

file mkdir $out_dir
set master_table $out_dir/masters.tsv

if {$step eq "masters"} {
  read_db $::env(DENC_CHECK_ODB)
  set table [open $master_table.tmp w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      puts $table "[plain [$inst getName]]\t[[$inst getMaster] getName]"
    }
  }
  close $table
  file rename -force $master_table.tmp $master_table
  puts "slew_classes: cells of the judged layout written to $master_table"
  exit
}

# -----------------------------------------------------------------------------
# Flow's estimate at global route
# -----------------------------------------------------------------------------

proc estimate_pins {pins} {
  lmap pin_name $pins {
    set pin [sta::find_pin $pin_name]
    expr {$pin eq "" || $pin eq "NULL" ? "-" : [format %.2f [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]]}
  }
}

# The stage's database holds the guides of its last incremental route.
# route.guide is written before the repair hook and lacks the nets that the
# hook adds, and read_guides gives no parasitics (GRT-0008), so it is not read.
if {$step eq "grt"} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(DENC_GRT_ODB)
  read_sdc $::env(DENC_GRT_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  if {![grt::have_routes]} {
    error "slew_classes: $::env(DENC_GRT_ODB) holds no global route"
  }
  estimate_parasitics -global_routing

  set pins [lmap row $violators { lindex $row 0 }]
  set stage_slews [estimate_pins $pins]
  report_check_types -max_slew
  set stage_count [sta::max_slew_violation_count]

  set stage_rows {}
  foreach pin_name $pins stage_slew $stage_slews {
    set iterm [db_iterm $pin_name]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      lappend stage_rows [list $pin_name - - - - - -]
      continue
    }
    set net [$iterm getNet]
    lassign [net_ends $net] driver loads
    set driver_iterm [net_driver $net]
    set master [expr {$driver_iterm eq "" ? "port" : [[[$driver_iterm getInst] getMaster] getName]}]
    lappend stage_rows [list $pin_name [plain [$net getName]] $driver [join $loads ,] \
      $stage_slew [format %.3f [wire_ff $net]] $master]
  }

  # The ECO stages after this one only swap flavours in place. With the
  # judged layout's cells, the estimate differs from the extraction by the
  # wire model alone.
  set channel [open $master_table]
  set swaps 0
  set kept  0
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] inst_name master_name
    set instance [sta::find_instance $inst_name]
    if {$instance eq "" || $instance eq "NULL"} {
      error "slew_classes: $inst_name of the judged layout is not in $::env(DENC_GRT_ODB)"
    }
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master getName] eq $master_name} continue
    set wanted [[ord::get_db] findMaster $master_name]
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "" stage_base
    regsub {_ASAP7_75t_[A-Z]+$} $master_name "" judged_base
    if {$stage_base ne $judged_base || ($wanted ne "NULL" && [$wanted getWidth] != [$master getWidth])} {
      error "slew_classes: $inst_name changes from [$master getName] to $master_name, not a flavour swap"
    }

    # The stage read no RVT library, so the few RVT clock drivers stay LVT
    if {$wanted eq "NULL"} {
      incr kept
      continue
    }
    replace_cell $instance [sta::find_liberty_cell $master_name]
    incr swaps
  }
  close $channel

  # Estimated straight after the swaps, some slews kept their values from
  # before them, so the timer is updated once in between.
  sta::worst_slack_cmd max
  estimate_parasitics -global_routing
  sta::delays_invalid
  set swapped_slews [estimate_pins $pins]

  set table [open $grt_table.tmp w]
  puts $table [join {pin net driver loads slew_ps wire_ff driver_master swapped_slew_ps} \t]
  foreach row $stage_rows swapped_slew $swapped_slews {
    puts $table [join [linsert $row end $swapped_slew] \t]
  }
  puts $table "# pins over the limit at the end of the stage\t$stage_count"
  puts $table "# cells swapped to the judged layout's flavour\t$swaps"
  puts $table "# cells left in the stage's flavour\t$kept"
  close $table
  file rename -force $grt_table.tmp $grt_table
  puts "slew_classes: $stage_count pins over the limit at the end of the stage, $swaps cells swapped, $kept left"
  puts "slew_classes: flow's estimate of [llength $pins] pins written to $grt_table"
  exit
}

if {$step ne "final"} {
  error "slew_classes: unknown step $step"
}

# -----------------------------------------------------------------------------
# Judged layout and extraction
# -----------------------------------------------------------------------------

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DENC_CHECK_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(DENC_SPEF)] 1]
read_spef $::env(DENC_SPEF)
sta::set_path_divider /

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# -----------------------------------------------------------------------------
# Floorplan regions
# -----------------------------------------------------------------------------

# Macro short names: tag0 to tag3, key0 to key7 and pbuf0 to pbuf3
proc macro_label {inst} {
  set name [plain [$inst getName]]
  if {![regexp {^(tag_table|key_store|repacker)\.(?:bank|buffer)\[([0-9]+)\]} $name -> unit index]} {
    error "slew_classes: macro $name has no bank index"
  }
  return "[dict get {tag_table tag key_store key repacker pbuf} $unit]$index"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [macro_label $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $macros] != 16} {
  error "slew_classes: [llength $macros] macros in the layout, 16 expected"
}

# The two rows of tag and key banks, west to east
set rows [dict create]
foreach macro $macros {
  lassign $macro label x0 y0 x1 y1
  if {[string match pbuf* $label]} continue
  dict lappend rows $y0 $macro
}
if {[dict size $rows] != 2} {
  error "slew_classes: the tag and key banks stand in [dict size $rows] rows, 2 expected"
}
set west_edge  Inf
set east_edge -Inf
set row_spans {}
set channels  {}
dict for {y0 row} $rows {
  set row [lsort -integer -index 1 $row]
  set west_edge [expr {min($west_edge, [lindex $row 0 1])}]
  set east_edge [expr {max($east_edge, [lindex $row end 3])}]
  lappend row_spans [list $y0 [lindex $row 0 4]]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    if {[lindex $east 1] > [lindex $west 3]} {
      lappend channels [list "channel [lindex $west 0]-[lindex $east 0]" [lindex $west 3] [lindex $east 1] $y0 [lindex $row 0 4]]
    }
  }
}

# A pin counts as over a macro only inside its outline by more than the
# margin, so that macro pins lie in the channel they face.
set inside_margin [ord::microns_to_dbu 0.5]

proc macro_at {x y} {
  foreach macro $::macros {
    lassign $macro label x0 y0 x1 y1
    if {$x > $x0 + $::inside_margin && $x < $x1 - $::inside_margin
        && $y > $y0 + $::inside_margin && $y < $y1 - $::inside_margin} {
      return $label
    }
  }
  return ""
}

proc region {x y} {
  set macro [macro_at $x $y]
  if {$macro ne ""} {
    return "over $macro"
  }
  if {$x < $::west_edge} {
    return "west strip"
  }
  if {$x >= $::east_edge} {
    return "east strip"
  }
  foreach channel $::channels {
    lassign $channel label x0 x1 y0 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $label
    }
  }
  foreach span $::row_spans {
    lassign $span y0 y1
    if {$y >= $y0 && $y <= $y1} {
      return "row edge"
    }
  }
  return "band"
}

# Half perimeter of the box around a net's pins
proc net_span {point others} {
  lassign $point x0 y0
  set x1 $x0
  set y1 $y0
  foreach other $others {
    lassign $other x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  expr {$x1 - $x0 + $y1 - $y0}
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Crossing test
# -----------------------------------------------------------------------------

# A net must cross a bank when no shortest (monotone) path from its driver to
# one of its loads avoids every tag and key bank. The test walks a grid of the
# two points and the bank edges between them. The partition buffers are 8.4 um
# wide, and a repeater can stand on either side of them, so they are left out.
set row_macros [lsearch -all -inline -not -glob $macros pbuf*]

proc blocked_point {x y} {
  foreach macro $::row_macros {
    lassign $macro label x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc grid_lines {from to index} {
  set low  [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  set lines [list $from $to]
  foreach macro $::row_macros {
    foreach edge [list [lindex $macro $index] [lindex $macro [expr {$index + 2}]]] {
      if {$edge > $low && $edge < $high} {
        lappend lines $edge
      }
    }
  }
  set lines [lsort -integer -unique $lines]
  expr {$from <= $to ? $lines : [lreverse $lines]}
}

# Banks that overlap the box of the two points, west to east
proc banks_between {from to} {
  lassign $from xa ya
  lassign $to xb yb
  set found {}
  foreach macro [lsort -integer -index 1 $::row_macros] {
    lassign $macro label x0 y0 x1 y1
    if {min($xa, $xb) < $x1 && max($xa, $xb) > $x0 && min($ya, $yb) < $y1 && max($ya, $yb) > $y0} {
      lappend found $label
    }
  }
  return $found
}

proc must_cross {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set xs [grid_lines $x0 $x1 1]
  set ys [grid_lines $y0 $y1 2]
  set columns [llength $xs]
  set reach [dict create]
  for {set j 0} {$j < [llength $ys]} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      if {$i == 0 && $j == 0} {
        dict set reach 0,0 [expr {![blocked_point $x $y]}]
        continue
      }
      set ok 0
      if {![blocked_point $x $y]} {
        if {$i > 0 && [dict get $reach [expr {$i - 1}],$j]
            && ![blocked_point [expr {($x + [lindex $xs [expr {$i - 1}]]) / 2.0}] $y]} {
          set ok 1
        }
        if {$j > 0 && [dict get $reach $i,[expr {$j - 1}]]
            && ![blocked_point $x [expr {($y + [lindex $ys [expr {$j - 1}]]) / 2.0}]]} {
          set ok 1
        }
      }
      dict set reach $i,$j $ok
    }
  }
  expr {![dict get $reach [expr {$columns - 1}],[expr {[llength $ys] - 1}]]}
}

# -----------------------------------------------------------------------------
# Routed wire
# -----------------------------------------------------------------------------

# Centreline length by layer, via count and the length over each macro
proc measure_wire {net} {
  set lengths [dict create]
  set over    [dict create]
  set vias    0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias $over]
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set layer ""
  set last  ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last  ""
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set last  ""
        if {![dict exists $points [$decoder getJunctionValue]]} {
          odb::delete_dbWireDecoder $decoder
          error "slew_classes: undecoded junction in net [$net getName]"
        }
        set last [dict get $points [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          lassign $last xa ya
          lassign $point xb yb
          set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
          if {$length > 0} {
            dict incr lengths $layer $length
            foreach macro $::macros {
              lassign $macro label x0 y0 x1 y1
              if {$ya == $yb} {
                set inside  [expr {$ya > $y0 && $ya < $y1}]
                set overlap [expr {min(max($xa, $xb), $x1) - max(min($xa, $xb), $x0)}]
              } else {
                set inside  [expr {$xa > $x0 && $xa < $x1}]
                set overlap [expr {min(max($ya, $yb), $y1) - max(min($ya, $yb), $y0)}]
              }
              if {$inside && $overlap > 0} {
                dict incr over $label $overlap
              }
            }
          }
        }
        dict set points [$decoder getJunctionId] $point
        set last $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        incr vias
        set layer [[$decoder getLayer] getName]
        if {$last ne ""} {
          dict set points [$decoder getJunctionId] $last
        }
      }
  }
  odb::delete_dbWireDecoder $decoder
  list $lengths $vias $over
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Registers of the top level belong to its pipeline stages
set stages {tag_compare key_read key_compare resolve record row core_reset cfg_reset}

proc named_unit {name} {
  if {[regexp {^([a-z_]+)\.} $name -> unit]} {
    if {$unit eq "repacker" && [string match repacker.lines.* $name]} {
      return line_buffer
    }
    return $unit
  }
  regexp {^[a-z_]+} $name stem
  foreach stage $::stages {
    if {$stem eq $stage || [string match ${stage}_* $stem]} {
      return top.$stage
    }
  }
  return ""
}

# Repair cells and the cells that synthesis named by number carry no unit.
# Theirs is the one most often met at the nearest named cells, up their fan-in
# from a driver and down their fan-out from a load.
proc unit_of {inst direction} {
  set unit [named_unit [plain [$inst getName]]]
  if {$unit ne ""} {
    return $unit
  }
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    set found [dict create]
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {$direction eq "up" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40
            || [dict exists $::clock_net_names [$net getName]]} continue
        foreach other [$net getITerms] {
          if {$direction eq "up" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set neighbour [$other getInst]
          if {[dict exists $seen [$neighbour getName]]} continue
          dict set seen [$neighbour getName] 1
          set unit [named_unit [plain [$neighbour getName]]]
          if {$unit ne ""} {
            dict incr found $unit
          } else {
            lappend next $neighbour
          }
        }
      }
    }
    if {[dict size $found]} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $found]]
      return "[lindex $ranked 0] (traced)"
    }
    set frontier $next
  }
  return "-"
}

set clock_net_names [dict create]
foreach entry [denc_clock_nets {core_clk cfg_clk}] {
  dict set clock_net_names [[lindex $entry 0] getName] 1
}

# -----------------------------------------------------------------------------
# Master names
# -----------------------------------------------------------------------------

# ASAP7 names give function, drive strength and flavour, as in BUFx4f_ASAP7_75t_SL
proc split_master {master} {
  if {[$master isBlock]} {
    return [list [$master getName] - -]
  }
  set name [$master getName]
  if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function size flavour]} {
    error "slew_classes: master $name has no size or flavour"
  }
  list $function $size [dict get {R RVT L LVT SL SLVT} $flavour]
}

# -----------------------------------------------------------------------------
# Estimates from global route
# -----------------------------------------------------------------------------

if {![file readable $grt_table]} {
  error "slew_classes: no estimate table $grt_table (step grt first)"
}
set estimates [dict create]
set stage_notes [dict create]
set channel [open $grt_table]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[regexp {^# (.*)$} [lindex $fields 0] -> note] && [llength $fields] == 2} {
    dict set stage_notes $note [lindex $fields 1]
  } elseif {[llength $fields] == 8} {
    dict set estimates [lindex $fields 0] [lrange $fields 1 end]
  } else {
    error "slew_classes: $grt_table line not understood: '$line'"
  }
}
close $channel
if {[dict size $estimates] != [llength $violators]} {
  error "slew_classes: $grt_table holds [dict size $estimates] pins, the report [llength $violators]"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Signal layers M1 to M7
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend layers [$layer getName]
  }
}

set records {}
foreach row $violators {
  lassign $row pin_name limit slew slack
  set slew_ps  [expr {$slew * 1000.0}]
  set limit_ps [expr {$limit * 1000.0}]
  set iterm [db_iterm $pin_name]
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
    error "slew_classes: $pin_name of the report is not a connected pin of the layout"
  }
  set net [$iterm getNet]
  set net_name [plain [$net getName]]
  lassign [net_ends $net] driver_name load_names

  # Driver
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "slew_classes: net $net_name of $pin_name has no cell driver"
  }
  set driver_inst [$driver getInst]
  lassign [split_master [$driver_inst getMaster]] function size flavour
  set driver_point [pin_point $driver]

  # The load is the reported pin itself, or the driver's farthest load
  set loads [net_loads $net]
  if {[$iterm isInputSignal]} {
    set load $iterm
  } else {
    set load ""
    set farthest -1
    foreach candidate $loads {
      lassign [pin_point $candidate] x y
      set distance [expr {abs($x - [lindex $driver_point 0]) + abs($y - [lindex $driver_point 1])}]
      if {$distance > $farthest} {
        set farthest $distance
        set load $candidate
      }
    }
  }
  set load_point [pin_point $load]

  # Wire and macros
  lassign [measure_wire $net] lengths vias over
  set total 0
  dict for {layer length} $lengths {
    if {$layer ni $layers} {
      error "slew_classes: net $net_name has wire on $layer, above the signal layers"
    }
    set total [expr {$total + $length}]
  }
  set crossed {}
  foreach candidate $loads {
    if {[must_cross $driver_point [pin_point $candidate]]} {
      foreach label [banks_between $driver_point [pin_point $candidate]] {
        if {$label ni $crossed} {
          lappend crossed $label
        }
      }
    }
  }

  # Extraction and estimate
  set extracted [wire_ff $net]
  if {$total > 0 && $extracted <= 0} {
    error "slew_classes: net $net_name is routed but has no wire in $::env(DENC_SPEF)"
  }
  lassign [dict get $estimates $pin_name] grt_net grt_driver grt_loads grt_slew grt_wire grt_master grt_swapped
  if {$grt_net eq "-"} {
    set grt_state absent
  } elseif {$grt_net eq $net_name && $grt_driver eq $driver_name && $grt_loads eq [join $load_names ,]} {
    set grt_state same
  } else {
    set grt_state changed
  }

  # Clock relation
  set clocked [dict exists $clock_net_names [$net getName]]
  foreach candidate $loads {
    if {[string match ICG* [[[$candidate getInst] getMaster] getName]]} {
      set clocked 1
    }
  }

  lappend records [dict create \
    pin $pin_name slew_ps $slew_ps limit_ps $limit_ps net $net_name fanout [llength $load_names] \
    driver [iterm_name $driver] master [[$driver_inst getMaster] getName] \
    function $function size $size flavour $flavour \
    driver_region [region {*}$driver_point] driver_unit [unit_of $driver_inst up] \
    load [iterm_name $load] load_region [region {*}$load_point] load_unit [unit_of [$load getInst] down] \
    span [um [net_span $driver_point [lmap candidate $loads { pin_point $candidate }]]] \
    length [um $total] lengths $lengths vias $vias over $over crossed $crossed \
    extracted_ff $extracted grt_state $grt_state grt_slew $grt_slew grt_swapped $grt_swapped \
    grt_wire $grt_wire grt_master $grt_master clocked $clocked]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# In order: clock nets and clock-gate enables, nets that must cross a bank,
# drivers that the repair at global route cannot size (scan flops, whose SDF*
# cells are barred, and hold buffers, which come after the last slew repair),
# and the rest by whether the flow's own estimate passed.
set fixes {
  clock         "clock-driver stage or the gate enable's driver"
  buffer_sites  "repeater sites beside or inside the banks in the way"
  weak_driver   "scan flops and hold buffers sized, or a buffer at the output"
  wire_model    "repair on a wire model correlated with the extraction"
  repair_left   "a last slew repair after the moves at the end of global route"
}

proc passed {record} {
  set estimate [dict get $record grt_slew]
  expr {$estimate ne "-" && $estimate <= [dict get $record limit_ps]}
}

proc classify {record} {
  if {[dict get $record clocked]} {
    return clock
  }
  if {[llength [dict get $record crossed]]} {
    return buffer_sites
  }
  if {[regexp {^(SDF|HB)} [dict get $record function]]} {
    return weak_driver
  }
  if {[passed $record]} {
    return wire_model
  }
  return repair_left
}

for {set index 0} {$index < [llength $records]} {incr index} {
  set record [lindex $records $index]
  dict set record class [classify $record]
  lset records $index $record
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

proc csv_field {text} {
  if {[string first , $text] < 0 && [string first \" $text] < 0} {
    return $text
  }
  return "\"[string map [list \" \"\"] $text]\""
}

set csv [open $out_dir/slew_pins.csv.tmp w]
proc short_path {path} {
  file join {*}[lrange [file split $path] end-1 end]
}

puts $csv "# Generated by scripts/slew_classes.tcl (make slew-classes) from [short_path $report],"
puts $csv "# [short_path $::env(DENC_CHECK_ODB)], [short_path $::env(DENC_SPEF)] and [short_path $::env(DENC_GRT_ODB)]"
puts $csv [join [concat {pin slew_ps class net fanout driver master function size flavour
  driver_region driver_unit load load_region load_unit length_um} \
  [lmap layer $layers { string cat [string tolower $layer] _um }] \
  {vias over_macros banks_crossed span_um extracted_wire_ff grt_net grt_master grt_wire_ff grt_slew_ps grt_slew_judged_cells_ps}] ,]
foreach record $records {
  set over_text [join [lmap label [lsort [dict keys [dict get $record over]]] {
    format "%s %.1f" $label [um [dict get $record over $label]] }] ";"]
  set row [list [dict get $record pin] [format %.1f [dict get $record slew_ps]] [dict get $record class] \
    [dict get $record net] [dict get $record fanout] [dict get $record driver] [dict get $record master] \
    [dict get $record function] [dict get $record size] [dict get $record flavour] \
    [dict get $record driver_region] [dict get $record driver_unit] \
    [dict get $record load] [dict get $record load_region] [dict get $record load_unit] \
    [format %.1f [dict get $record length]]]
  foreach layer $layers {
    set length [expr {[dict exists $record lengths $layer] ? [dict get $record lengths $layer] : 0}]
    lappend row [format %.1f [um $length]]
  }
  lappend row [dict get $record vias] $over_text [join [dict get $record crossed] +] \
    [format %.1f [dict get $record span]] [format %.2f [dict get $record extracted_ff]] \
    [dict get $record grt_state] [dict get $record grt_master] [dict get $record grt_wire] \
    [dict get $record grt_slew] [dict get $record grt_swapped]
  puts $csv [join [lmap field $row { csv_field $field }] ,]
}
close $csv
file rename -force $out_dir/slew_pins.csv.tmp $out_dir/slew_pins.csv
puts "slew_classes: wrote $out_dir/slew_pins.csv"

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return -
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]]
  return "[lindex $ranked 0] ([lindex $ranked 1])"
}

set text [open $out_dir/summary.txt.tmp w]
set header "%-13s %5s %5s %7s %7s %7s %7s  %-14s %s"
puts $text [format $header class pins nets worst length detour passed driver fix]
puts $text [format $header "" "" "" (ps) (um) "" (grt) "" ""]
foreach {class fix} $fixes {
  set members [lmap record $records { expr {[dict get $record class] eq $class ? $record : [continue]} }]
  if {![llength $members]} {
    puts $text [format $header $class 0 - - - - - - $fix]
    continue
  }
  set nets    [lsort -unique [lmap record $members { dict get $record net }]]
  set worst   [tcl::mathfunc::max {*}[lmap record $members { dict get $record slew_ps }]]
  set lengths [lmap record $members { dict get $record length }]
  set passed  [llength [lmap record $members { expr {[passed $record] ? 1 : [continue]} }]]
  set detours [lmap record $members { expr {[dict get $record length] / max([dict get $record span], 0.1)} }]
  set drivers [lmap record $members { string cat [dict get $record function] [dict get $record size] }]
  puts $text [format "%-13s %5d %5d %7.1f %7.1f %7.2f %7d  %-14s %s" $class [llength $members] [llength $nets] \
    $worst [median $lengths] [median $detours] $passed [most_common $drivers] $fix]
}
set nets [lsort -unique [lmap record $records { dict get $record net }]]
puts $text [format "%-13s %5d %5d" all [llength $records] [llength $nets]]
puts $text ""

# Stage estimate against the extraction, on the nets that global route already had
set same [lmap record $records { expr {[dict get $record grt_state] eq "same" ? $record : [continue]} }]
set stage_ratios   [lmap record $same { expr {[dict get $record grt_slew] / [dict get $record slew_ps]} }]
set swapped_ratios [lmap record $same { expr {[dict get $record grt_swapped] / [dict get $record slew_ps]} }]
set wire_ratios    [lmap record $same {
  expr {[dict get $record grt_wire] > 0 ? [dict get $record grt_wire] / [dict get $record extracted_ff] : [continue]} }]
puts $text [format "%-58s %d of %d" "pins on nets with the same driver and loads at global route" [llength $same] [llength $records]]
foreach {label ratios} [list "slew, stage's cells" $stage_ratios "slew, judged cells" $swapped_ratios \
                             "wire capacitance" $wire_ratios] {
  set value [median $ratios]
  puts $text [format "%-58s %s" "median stage estimate / extraction, $label" \
    [expr {$value eq "-" ? $value : [format %.3f $value]}]]
}
dict for {note value} $stage_notes {
  puts $text [format "%-58s %s" $note $value]
}
close $text
file rename -force $out_dir/summary.txt.tmp $out_dir/summary.txt
puts "slew_classes: wrote $out_dir/summary.txt"
