# =============================================================================
# clock_slew.tcl  Clock pins brought within the transition limit
# =============================================================================

# The tree builder knows only the cells' own limits, and at SS a branch that
# spreads its loads over 60 to 100 um shows 150 to 180 ps at its far pins,
# where 50 ps is allowed. Most of that is the far load on a long wire, so the
# loads of such a net are split into groups of nearby pins, each driven by a
# buffer at its centre, and the long wire ends on one input. An M6 wire of
# over about 100 um is too slow even so, and a lone far pin gets a repeater
# halfway along it. A weak driver is sized up first.
#
# The routed trunks read slower than their estimate. The first branch nets of
# the gated trees and some slew-repair nets, 40 ps or less here, read 50 to
# 54 ps at SS on sign-off's extraction of run 036, with 1.7 times the
# estimated length routed, mostly on M6 and M7. With the M6 values fitted to
# that extraction (12.0 ohm/um, 0.191 fF/um, run record 035) a BUFx24 into a
# BUFx24 reaches 50 ps at about 108 um of wire. A net that feeds a tree
# buffer or gate is therefore split when its pins span more than 108 um,
# whatever its estimated slew, and the repair estimates clock wires with the
# fitted M6 values. The trunks are routed first on M6 and M7 (run record
# 042). A span of 55 um, taken from run 035's signal values for a trunk that
# falls below M6, made the register tree about 90 ps deeper and its spread
# 149.8 ps (run record 047).
set ::denc_trunk_span 108.0

# Clock input pins over the limit (ps), by the net that drives them, and
# trunk nets whose pins span more than the trunk segment
proc denc_slow_clock_nets {limit} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set tree [regexp {^(BUF|ICG)} [$master getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      set net [$iterm getNet]
      if {$tree && $slew <= $limit} {
        set span [$net getTermBBox]
        if {[ord::dbu_to_microns [expr {[$span dx] + [$span dy]}]] > $::denc_trunk_span} {
          set slew [expr {$limit + 0.01}]
        }
      }
      if {$slew <= $limit} continue
      if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
        dict set nets [$net getName] $slew
      }
    }
  }
  return $nets
}

# Loads split along the longer side of their spread until each group spans
# at most reach um and holds at most eight pins
proc denc_load_groups {iterms reach} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1
      || ([llength $iterms] <= 8 && [ord::dbu_to_microns [expr {$width + $height}]] <= $reach)} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width > $height ? $x : $y}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [denc_load_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
         [denc_load_groups [lrange $sorted $half end] $reach]
}

# The strongest clock gate or buffer of a driver's kind and flavour, or ""
# where it is one already or no gate or buffer
proc denc_stronger_clock_master {master} {
  if {[regexp {^ICGx[123]_} $master]} {
    return [regsub {^ICGx[123]_} $master ICGx4_]
  }
  if {[regexp {^BUFx(2|3|4f|4|5|6f|8|10|12f|12|16f)_} $master]} {
    return [regsub {^BUFx[0-9]+f?_} $master BUFx24_]
  }
  return ""
}

proc denc_repair_clock_slew {limit reach} {
  set block [ord::get_db_block]
  set sized 0
  set added 0
  set_wire_rc -clock -resistance 0.0120 -capacitance 0.191

  # A round sizes up the weak drivers of slow nets if there are any, else it
  # adds buffers to the slow nets
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set nets [denc_slow_clock_nets $limit]
    utl::info FLW 750 [format "round %d: %d clock nets with a pin over %.0f ps" $round [dict size $nets] $limit]
    if {![dict size $nets]} {
      break
    }

    set work {}
    set sized_now 0
    dict for {name slew} $nets {
      set net [$block findNet $name]
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || ![llength $loads]} continue
      lappend work [list $name $driver $loads]
      set stronger [denc_stronger_clock_master [[$driver getMaster] getName]]
      if {$stronger ne ""} {
        replace_cell [$driver getName] $stronger
        incr sized
        incr sized_now
      }
    }
    if {$sized_now} continue

    foreach entry $work {
      lassign $entry name driver loads
      set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
      set from [$output getBBox]

      # Loads in groups of nearby pins. A group of several pins gets a buffer
      # at its centre. A lone pin gets a repeater halfway along its wire, and
      # so does a net of one load.
      set groups [denc_load_groups $loads $reach]
      foreach group $groups {
        set pins {}
        set x 0
        set y 0
        foreach iterm $group {
          set box [$iterm getBBox]
          set x [expr {$x + [$box xCenter]}]
          set y [expr {$y + [$box yCenter]}]
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {[llength $group] == 1} {
          set x [expr {($x + [$from xCenter]) / 2}]
          set y [expr {($y + [$from yCenter]) / 2}]
        }
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        if {[llength $groups] == 1} {
          insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -location $location \
            -buffer_name clkslew_buf -net_name clkslew_net
        } else {
          insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins $pins -location $location \
            -buffer_name clkslew_buf -net_name clkslew_net
        }
        incr added
      }
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set left [denc_slow_clock_nets $limit]
  utl::info FLW 751 "$sized clock drivers sized up, $added clock buffers added, [dict size $left] nets still over $limit ps."
  dict for {name slew} $left {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    set span [$net getTermBBox]
    utl::info FLW 752 [format "%s %.1f ps, driven by %s, %d pins over %.0f x %.0f um" $name $slew $driver \
      [llength [$net getITerms]] [ord::dbu_to_microns [$span dx]] [ord::dbu_to_microns [$span dy]]]
  }

  # Back to the flow's own clock model
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
