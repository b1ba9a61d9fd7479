# =============================================================================
# crossing_nets.tcl  Driver-to-load paths that must cross a macro
# =============================================================================

# A driver-to-load pair crosses when the shortest rectilinear path between
# the two pins that keeps off every macro and its row keep-out is longer than
# their Manhattan distance by more than the detour. Macros whose keep-outs
# touch count as one, and a macro pin starts at the edge of its keep-out.

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# CROSSING_ODB is required. CROSSING_SLEW_RPT (a sign-off max_slew.rpt) and
# CROSSING_SLEW_COUNT locate and count its pins, CROSSING_OUT receives the
# points for crossing_picture.py, CROSSING_PAIRS the crossing pairs by net,
# and CROSSING_DETOUR_UM defaults to 20.
proc fail {message} {
  puts stderr "crossing_nets: $message"
  exit 1
}

foreach name {CROSSING_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CROSSING_ODB)]} {
  fail "cannot read $::env(CROSSING_ODB)"
}
set detour_um [expr {[info exists ::env(CROSSING_DETOUR_UM)] ? $::env(CROSSING_DETOUR_UM) : 20}]
if {![string is double -strict $detour_um] || $detour_um < 0} {
  fail "CROSSING_DETOUR_UM '$detour_um' is not a length"
}

# -----------------------------------------------------------------------------
# Keep-outs from the flow's configuration
# -----------------------------------------------------------------------------

set config [file normalize [file join [file dirname [info script]] .. flow config.mk]]
if {[catch {open $config} channel]} {
  fail "cannot read $config"
}
set halo_um {}
foreach line [split [read $channel] \n] {
  if {[regexp {^export\s+MACRO_ROWS_HALO_([XY])\s*=\s*([0-9.]+)\s*$} $line -> axis value]} {
    dict set halo_um $axis $value
  }
}
close $channel
if {![dict exists $halo_um X] || ![dict exists $halo_um Y]} {
  fail "no MACRO_ROWS_HALO_X and _Y in $config"
}

read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(CROSSING_ODB)"
}
set dbu    [$block getDefUnits]
set halo_x [expr {round([dict get $halo_um X] * $dbu)}]
set halo_y [expr {round([dict get $halo_um Y] * $dbu)}]
set detour [expr {round($detour_um * $dbu)}]
set core   [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# -----------------------------------------------------------------------------
# Obstacles
# -----------------------------------------------------------------------------

# Short macro names: T for tag banks, KS for key banks, PB for partition
# buffers, with their bank index
proc macro_label {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^([a-z_]+)\.[a-z]+\[([0-9]+)\]} $name -> unit index]} {
    fail "macro [$inst getName] has no bank index"
  }
  switch $unit {
    tag_table { return T$index }
    key_store { return KS$index }
    repacker  { return PB$index }
  }
  fail "macro [$inst getName] belongs to no known unit"
}

set obstacles {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [macro_label $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] \
                          [list [macro_label $inst]]]
}
if {[llength $obstacles] == 0} {
  fail "no macro in the block"
}

# Keep-outs that overlap or touch merge, since no path passes between them
set merged 1
while {$merged} {
  set merged 0
  set count [llength $obstacles]
  for {set i 0} {$i < $count && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count && !$merged} {incr j} {
      lassign [lindex $obstacles $i] ax0 ay0 ax1 ay1 alabels
      lassign [lindex $obstacles $j] bx0 by0 bx1 by1 blabels
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set union [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
                        [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] \
                        [lsort -dictionary [concat $alabels $blabels]]]
        set obstacles [lreplace [lreplace $obstacles $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}
set obstacle_names [lmap obstacle $obstacles { join [lindex $obstacle 4] + }]

# Length of an axis-parallel segment inside the obstacles
proc blocked_length {x0 y0 x1 y1} {
  set low_x  [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y  [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set length 0
  foreach obstacle $::obstacles {
    lassign $obstacle bx0 by0 bx1 by1
    if {$low_y == $high_y} {
      if {$low_y > $by0 && $low_y < $by1 && $low_x < $bx1 && $high_x > $bx0} {
        incr length [expr {min($high_x, $bx1) - max($low_x, $bx0)}]
      }
    } elseif {$low_x > $bx0 && $low_x < $bx1 && $low_y < $by1 && $high_y > $by0} {
      incr length [expr {min($high_y, $by1) - max($low_y, $by0)}]
    }
  }
  return $length
}

# Blocked length of the better of the two L-shaped paths
proc l_blocked {px py qx qy} {
  expr {min([blocked_length $px $py $qx $py] + [blocked_length $qx $py $qx $qy],
            [blocked_length $px $py $px $qy] + [blocked_length $px $qy $qx $qy])}
}

# Corners just outside each obstacle, inside the core, as the way points
set corners {}
foreach obstacle $obstacles {
  lassign $obstacle bx0 by0 bx1 by1
  foreach {x y} [list [expr {$bx0 - 1}] [expr {$by0 - 1}] [expr {$bx1 + 1}] [expr {$by0 - 1}] \
                      [expr {$bx0 - 1}] [expr {$by1 + 1}] [expr {$bx1 + 1}] [expr {$by1 + 1}]] {
    if {$x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1} continue
    set inside 0
    foreach other $obstacles {
      lassign $other ox0 oy0 ox1 oy1
      if {$x > $ox0 && $x < $ox1 && $y > $oy0 && $y < $oy1} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend corners [list $x $y]
    }
  }
}

# Shortest free paths between the corners
set corner_count [llength $corners]
set infinity 1e18
for {set i 0} {$i < $corner_count} {incr i} {
  lassign [lindex $corners $i] ix iy
  for {set j 0} {$j < $corner_count} {incr j} {
    lassign [lindex $corners $j] jx jy
    if {$i == $j} {
      set distance($i,$j) 0
    } elseif {[l_blocked $ix $iy $jx $jy] == 0} {
      set distance($i,$j) [expr {abs($ix - $jx) + abs($iy - $jy)}]
    } else {
      set distance($i,$j) $infinity
    }
  }
}
for {set k 0} {$k < $corner_count} {incr k} {
  for {set i 0} {$i < $corner_count} {incr i} {
    for {set j 0} {$j < $corner_count} {incr j} {
      set through [expr {$distance($i,$k) + $distance($k,$j)}]
      if {$through < $distance($i,$j)} {
        set distance($i,$j) $through
      }
    }
  }
}

# Free distance from a point to every corner, remembered per point
proc corner_reach {x y} {
  if {[info exists ::reach($x,$y)]} {
    return $::reach($x,$y)
  }
  set result {}
  foreach corner $::corners {
    lassign $corner cx cy
    if {[l_blocked $x $y $cx $cy] == 0} {
      lappend result [expr {abs($x - $cx) + abs($y - $cy)}]
    } else {
      lappend result $::infinity
    }
  }
  set ::reach($x,$y) $result
}

proc free_distance {px py qx qy} {
  if {[l_blocked $px $py $qx $qy] == 0} {
    return [expr {abs($px - $qx) + abs($py - $qy)}]
  }
  set from [corner_reach $px $py]
  set to   [corner_reach $qx $qy]
  set best $::infinity
  set i 0
  foreach a $from {
    if {$a < $best} {
      set j 0
      foreach b $to {
        set total [expr {$a + $::distance($i,$j) + $b}]
        if {$total < $best} {
          set best $total
        }
        incr j
      }
    }
    incr i
  }
  return $best
}

# A point inside a keep-out (a macro pin) moves out by the nearest edge
proc free_point {x y} {
  foreach obstacle $::obstacles {
    lassign $obstacle bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves {}
      foreach {cost nx ny} [list [expr {$x - $bx0}] [expr {$bx0 - 1}] $y \
                                 [expr {$bx1 - $x}] [expr {$bx1 + 1}] $y \
                                 [expr {$y - $by0}] $x [expr {$by0 - 1}] \
                                 [expr {$by1 - $y}] $x [expr {$by1 + 1}]] {
        if {$nx < $::core_x0 || $nx > $::core_x1 || $ny < $::core_y0 || $ny > $::core_y1} continue
        lappend moves [list $cost $nx $ny]
      }
      if {[llength $moves] == 0} {
        return [list $x $y 0]
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] cost nx ny
      return [list $nx $ny $cost]
    }
  }
  list $x $y 0
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# The unit is the first part of the instance path. Flat cells of the top
# level are named after their register where they have one, and tool cells
# (yosys's _N_, the repair's buffers) are traced through buffers and
# inverters to the cell that drives them.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*)[.\[]} $name -> unit]} {
    return $unit
  }
  return logic
}

proc origin_unit {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return [unit_of $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [unit_of $inst]
    }
    set source ""
    foreach candidate [[$input getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
      }
    }
    if {$source eq ""} {
      set bterms [[$input getNet] getBTerms]
      if {[llength $bterms] > 0} {
        return "port [[lindex $bterms 0] getName]"
      }
      return [unit_of $inst]
    }
    set iterm $source
  }
  return [unit_of [$iterm getInst]]
}

proc sink_units {iterm depth} {
  set inst [$iterm getInst]
  if {![is_repeater $inst] || $depth > 100} {
    return [list [unit_of $inst]]
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return [list [unit_of $inst]]
  }
  set units {}
  foreach next [[$output getNet] getITerms] {
    if {[$next isInputSignal]} {
      lappend units {*}[sink_units $next [expr {$depth + 1}]]
    }
  }
  foreach bterm [[$output getNet] getBTerms] {
    lappend units port
  }
  lsort -unique $units
}

# -----------------------------------------------------------------------------
# Pairs
# -----------------------------------------------------------------------------

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Obstacles that the better L-shaped path passes over
proc crossed_names {px py qx qy} {
  set names {}
  set index 0
  foreach obstacle $::obstacles {
    lassign $obstacle bx0 by0 bx1 by1
    if {min($px, $qx) < $bx1 && max($px, $qx) > $bx0 && min($py, $qy) < $by1 && max($py, $qy) > $by0} {
      lappend names [lindex $::obstacle_names $index]
    }
    incr index
  }
  join $names ,
}

set pairs 0
set crossing_pairs 0
set nets 0
set undriven 0
set multiple 0
set crossing_nets [dict create]
set classes [dict create]
set spans {}
set longest_span 0
set longest_blocked 0
set longest_name ""
set crossing_list {}
set by_band [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list iterm $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list bterm $bterm]
    } else {
      lappend loads [list bterm $bterm]
    }
  }
  if {[llength $loads] == 0} continue
  if {[llength $drivers] == 0} {
    incr undriven
    continue
  }
  if {[llength $drivers] > 1} {
    incr multiple
    continue
  }
  incr nets
  lassign [lindex $drivers 0] kind driver
  if {$kind eq "iterm"} {
    lassign [pin_point $driver] dx dy
  } else {
    lassign [bterm_point $driver] dx dy
  }
  lassign [free_point $dx $dy] fdx fdy driver_out
  set driver_unit ""
  foreach load $loads {
    incr pairs
    lassign $load load_kind term
    if {$load_kind eq "iterm"} {
      lassign [pin_point $term] lx ly
    } else {
      lassign [bterm_point $term] lx ly
    }
    set manhattan [expr {abs($dx - $lx) + abs($dy - $ly)}]
    lassign [free_point $lx $ly] flx fly load_out
    set free [expr {[free_distance $fdx $fdy $flx $fly] + $driver_out + $load_out}]
    if {$free - $manhattan <= $detour} continue

    incr crossing_pairs
    dict set crossing_nets [$net getName] 1
    if {$driver_unit eq ""} {
      set driver_unit [expr {$kind eq "iterm" ? [origin_unit $driver] : "port"}]
    }
    if {$load_kind eq "iterm"} {
      set load_unit [join [sink_units $term 0] +]
    } else {
      set load_unit port
    }
    set blocked [l_blocked $dx $dy $lx $ly]
    set crossed [crossed_names $dx $dy $lx $ly]
    set class [list $driver_unit $load_unit $crossed]
    dict update classes $class entry {
      if {![info exists entry]} {
        set entry [dict create nets {} pairs 0 span 0 blocked 0]
      }
      dict lappend entry nets [$net getName]
      dict incr entry pairs
      if {$manhattan > [dict get $entry span]} {
        dict set entry span $manhattan
      }
      if {$blocked > [dict get $entry blocked]} {
        dict set entry blocked $blocked
      }
    }
    if {$manhattan > $longest_span} {
      set longest_span $manhattan
      set longest_name [$net getName]
    }
    if {$blocked > $longest_blocked} {
      set longest_blocked $blocked
    }
    set band [expr {$blocked <= 12 * $dbu ? "up to 12 um" : ($blocked <= 40 * $dbu ? "12 to 40 um" : "over 40 um")}]
    dict lappend by_band $band [$net getName]
    lappend spans [list $dx $dy $lx $ly $blocked]
    lappend crossing_list [list [$net getName] [um $manhattan] [um $blocked] [join $class /]]
  }
}
if {$nets == 0} {
  fail "no driven signal net in the block"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "database          %s" $::env(CROSSING_ODB)]
puts [format "detour allowed    %s um, keep-out %s x %s um" $detour_um [dict get $halo_um X] [dict get $halo_um Y]]
puts [format "obstacles         %s" [join $obstacle_names " "]]
puts [format "signal nets       %d driven, %d without a driver, %d with several" $nets $undriven $multiple]
puts [format "driver-load pairs %d, crossing %d" $pairs $crossing_pairs]
puts [format "crossing nets     %d" [dict size $crossing_nets]]
puts [format "longest span      %s um (%s)" [um $longest_span] $longest_name]
puts [format "longest over macro %s um" [um $longest_blocked]]
foreach band {"up to 12 um" "12 to 40 um" "over 40 um"} {
  set names [expr {[dict exists $by_band $band] ? [dict get $by_band $band] : {}}]
  puts [format "over macro %-12s %5d pairs, %5d nets" $band [llength $names] [llength [lsort -unique $names]]]
}
puts ""
puts [format "%6s %6s %8s %8s  %-14s %-34s %s" nets pairs span over driver loads crossed]
set rows {}
dict for {class entry} $classes {
  lappend rows [list [llength [lsort -unique [dict get $entry nets]]] [dict get $entry pairs] \
                     [dict get $entry span] [dict get $entry blocked] {*}$class]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row count pair_count span blocked driver loads crossed
  puts [format "%6d %6d %8s %8s  %-14s %-34s %s" $count $pair_count [um $span] [um $blocked] \
    $driver [string range $loads 0 33] $crossed]
}

# -----------------------------------------------------------------------------
# Slew pins
# -----------------------------------------------------------------------------

# Each line of the report is a title, a column head, a rule, a pin row or
# blank. The pins are those of the full list, the second table.
set slew_points {}
if {[info exists ::env(CROSSING_SLEW_RPT)] && $::env(CROSSING_SLEW_RPT) ne ""} {
  if {[catch {open $::env(CROSSING_SLEW_RPT)} channel]} {
    fail "cannot read $::env(CROSSING_SLEW_RPT)"
  }
  set tables 0
  set slew_pins {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^max slew$} $line]} {
      incr tables
      continue
    }
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slew slack verdict]} {
      if {$tables == 2 && $verdict eq "VIOLATED"} {
        lappend slew_pins [list $pin $slew]
      }
      continue
    }
    fail "$::env(CROSSING_SLEW_RPT) line $number not understood: $line"
  }
  close $channel
  if {$tables != 2} {
    fail "$::env(CROSSING_SLEW_RPT) has $tables slew tables, not 2"
  }
  if {[info exists ::env(CROSSING_SLEW_COUNT)] && [llength $slew_pins] != $::env(CROSSING_SLEW_COUNT)} {
    fail "[llength $slew_pins] slew pins, not $::env(CROSSING_SLEW_COUNT)"
  }

  # The report prints instance names without the escapes of the database
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }

  set on_crossing 0
  foreach entry $slew_pins {
    lassign $entry pin slew
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      fail "slew pin $pin has no instance"
    }
    if {![dict exists $by_name $inst_name]} {
      fail "slew pin $pin is not in $::env(CROSSING_ODB)"
    }
    set inst [dict get $by_name $inst_name]
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} {
      fail "slew pin $pin is not in $::env(CROSSING_ODB)"
    }
    set net [$iterm getNet]
    set crossing [expr {$net ne "NULL" && [dict exists $crossing_nets [$net getName]]}]
    incr on_crossing $crossing
    lappend slew_points [list {*}[pin_point $iterm] $crossing]
  }
  puts ""
  puts [format "slew pins         %d, %d on crossing nets" [llength $slew_pins] $on_crossing]
}

# -----------------------------------------------------------------------------
# Picture data
# -----------------------------------------------------------------------------

if {[info exists ::env(CROSSING_OUT)] && $::env(CROSSING_OUT) ne ""} {
  set out [open $::env(CROSSING_OUT) w]
  set die [$block getDieArea]
  puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
  foreach box $macro_boxes {
    puts $out "macro $box"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach span $spans {
    puts $out "span $span"
  }
  foreach point $slew_points {
    puts $out "slew $point"
  }
  close $out
}

if {[info exists ::env(CROSSING_PAIRS)] && $::env(CROSSING_PAIRS) ne ""} {
  set out [open $::env(CROSSING_PAIRS) w]
  foreach entry $crossing_list {
    puts $out [join $entry "  "]
  }
  close $out
}
