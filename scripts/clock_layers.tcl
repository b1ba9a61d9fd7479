# =============================================================================
# clock_layers.tcl  Routed layers of the clock trunks
# =============================================================================

source scripts/clock_tree.tcl

set odb    $::env(DENC_CHECK_ODB)
set report $::env(DENC_REPORT)
read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set trunk_layers {M6 M7}
set bottom_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]

# Every pin of the cells and ports sits below M6, so a trunk climbs to M6 at
# each pin. A segment below M6 counts as pin access when both its ends lie
# within 3 um of a pin of its net, and any other one fails. A net that drives
# both tree cells and sinks is judged as a trunk. Its wire into the sink pins
# is pin access on the same terms, and the rest of its low wire is listed
# with the kind "mixed".
set access_reach [ord::microns_to_dbu 3.0]

# -----------------------------------------------------------------------------
# Wire decoding
# -----------------------------------------------------------------------------

# Pin boxes of a net: its cell pins and its ports
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc near_pin {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy <= $::access_reach} {
      return 1
    }
  }
  return 0
}

# Adds the centreline length of every wire segment of a net to the dict
# variable lengths (kind layer -> dbu) and counts vias by their lower layer.
# Trunk and mixed segments below the trunk layers count as access near a pin,
# and the others are listed in the variable low. Leaf nets may use any signal
# layer. The net's own lengths by layer go to the variable net_lengths.
proc measure_net {net kind} {
  upvar lengths lengths vias vias low low net_lengths net_lengths
  set net_lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set judged [expr {$kind in {trunk mixed}}]
  set boxes  [expr {$judged ? [pin_boxes $net] : {}}]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set layer  ""
  set last   ""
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
        if {[dict exists $points [$decoder getJunctionValue]]} {
          set last [dict get $points [$decoder getJunctionValue]]
        } else {
          incr ::undecoded
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          if {$length > 0} {
            set class [expr {$judged ? "trunk" : "leaf"}]
            if {$judged && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] < $::bottom_level} {
              if {[near_pin $last $boxes] && [near_pin $point $boxes]} {
                set class access
              } else {
                lappend low [list [$net getName] $layer $last $point $kind $length]
              }
            }
            dict incr lengths "$class $layer" $length
            dict incr net_lengths "$class $layer" $length
          }
        }
        dict set points [$decoder getJunctionId] $point
        set last $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        dict incr vias "[expr {$judged ? "trunk" : "leaf"}] [[$via getBottomLayer] getName]" 1
        set layer [[$decoder getLayer] getName]
        if {$last ne ""} {
          dict set points [$decoder getJunctionId] $last
        }
      }
  }
  odb::delete_dbWireDecoder $decoder
  return 1
}

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# A net is a leaf only where every cell it enters ends the tree. The dummy
# loads of the tree builder (clkload*), whose outputs drive nothing, pass no
# clock on and are sinks here.
proc drives_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [denc_clock_sink [[$iterm getInst] getMaster]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1} {
        return 1
      }
    }
  }
  return 0
}

set undecoded 0
set lengths [dict create]
set vias    [dict create]
set low     {}
set trunks  0
set mixed   0
set leaves  0
set unrouted {}
set trunk_nets {}
foreach entry [denc_clock_nets {core_clk cfg_clk}] {
  lassign $entry net leaf
  if {!$leaf} {
    set kind trunk
  } elseif {[drives_tree $net]} {
    set kind mixed
  } else {
    set kind leaf
  }
  switch $kind {
    trunk { incr trunks }
    mixed { incr mixed }
    leaf  { incr leaves }
  }
  if {![measure_net $net $kind]} {
    lappend unrouted [$net getName]
  }
  if {$kind ne "leaf"} {
    set layers {}
    foreach key [lsort [dict keys $net_lengths]] {
      lassign $key class layer
      lappend layers [format "%s %s %.1f" $class $layer [ord::dbu_to_microns [dict get $net_lengths $key]]]
    }
    lappend trunk_nets [list $kind [$net getName] [join $layers ", "]]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set low_length 0
foreach segment $low {
  set low_length [expr {$low_length + [lindex $segment 5]}]
}

set out [open $report w]
puts $out "# Generated by scripts/clock_layers.tcl from $odb"
puts $out "# Trunks run from the clock ports to the last buffer stage, leaves reach"
puts $out "# the flops, latches and macros only, and mixed nets drive both tree cells"
puts $out "# and sinks and are judged as trunks. Vias are counted by their lower layer."
puts $out "# Trunk and mixed wire below M6 is pin access where both ends of a segment"
puts $out "# lie within 3 um of a pin of its net. No other wire of a trunk or mixed"
puts $out "# net is exempt."
puts $out [format "nets   trunk %d mixed %d leaf %d unrouted %d undecoded %d" $trunks $mixed $leaves [llength $unrouted] $undecoded]
puts $out [format "%-6s %-6s %-6s %12s %8s" "" layer kind "wire (um)" vias]
set trunk_length 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  foreach kind {trunk access leaf} {
    set length [expr {[dict exists $lengths "$kind $name"] ? [dict get $lengths "$kind $name"] : 0}]
    set count  [expr {[dict exists $vias "$kind $name"] ? [dict get $vias "$kind $name"] : 0}]
    puts $out [format "%-6s %-6s %-6s %12.1f %8d" layer $name $kind [ord::dbu_to_microns $length] $count]
    if {$kind ne "leaf"} {
      set trunk_length [expr {$trunk_length + $length}]
    }
  }
}
foreach net $unrouted {
  puts $out "unrouted $net"
}
foreach entry $trunk_nets {
  lassign $entry kind name layers
  puts $out [format "%-6s %-40s %s" $kind $name $layers]
}
foreach segment $low {
  lassign $segment name layer from to kind
  puts $out [format "low    %-4s %.3f %.3f to %.3f %.3f  %s (%s)" $layer \
    [ord::dbu_to_microns [lindex $from 0]] [ord::dbu_to_microns [lindex $from 1]] \
    [ord::dbu_to_microns [lindex $to 0]] [ord::dbu_to_microns [lindex $to 1]] $name $kind]
}
close $out

set access_total 0
dict for {key length} $lengths {
  if {[lindex $key 0] eq "access"} {
    set access_total [expr {$access_total + $length}]
  }
}
set mixed_low 0
foreach segment $low {
  if {[lindex $segment 4] eq "mixed"} {
    incr mixed_low
  }
}
puts [format "CLOCK LAYERS %d trunk nets and %d mixed, %.1f um of trunk wire, %.1f um of it pin access, %d segments below %s away from pins (%.1f um, %d of them in mixed nets)" \
  $trunks $mixed [ord::dbu_to_microns $trunk_length] [ord::dbu_to_microns $access_total] [llength $low] \
  [lindex $trunk_layers 0] [ord::dbu_to_microns $low_length] $mixed_low]
foreach kind {trunk mixed} {
  set shown 0
  foreach segment $low {
    if {[lindex $segment 4] ne $kind || $shown == 10} continue
    puts "  [lindex $segment 1] [lindex $segment 0] ($kind)"
    incr shown
  }
}
if {$trunks == 0 || [llength $unrouted] || [llength $low] || $undecoded} {
  puts "CLOCK LAYERS FAIL, see $report"
  exit 1
}
puts "CLOCK LAYERS PASS, see $report"
