# =============================================================================
# post_cts.tcl  Tree completion, constraints and timing repair
# =============================================================================

# The constraints are read again once the tree is complete
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Root drivers
# -----------------------------------------------------------------------------

# The ports are driven by a BUFx2 from outside, and the tree's root buffer
# stands in the middle of its sinks. A BUFx24 next to each pin drives the wire
# between them. The builder skips a net that has a buffer already, so this one
# comes after it.
foreach port {core_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [[$bterm getNet] getName] \
    -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 2}]] \
    -buffer_name ${port}_root
}
estimate_parasitics -placement

# Slow-corner arrival (ps) of a rising clock edge at a pin
proc denc_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  sta::time_sta_ui [dict get $times $clock slow]
}

# Latest rising arrival (ps) over the loaded corners, for reports
proc denc_latest {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {$arrival eq "" ? "none" : [format %.1f $arrival]}
}

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------

# Each group of SRAM clock pins within reach of one buffer gets its own
# BUFx12f, fed from the tree net whose arrival lets the pins see the clock
# ahead of the registers. An earlier capture clock gives the macro inputs
# their 50 ps of hold, and the read paths gain the same time.
set sram_lead    40
set sram_buffer  BUFx12f_ASAP7_75t_L
set sram_delay   20
set sram_reach   [ord::microns_to_dbu 20]
set sram_target  [expr {[mean_clock_arrival core_clk slow] - $sram_lead}]

set groups {}
foreach entry $::denc_sram_clocks {
  lassign $entry iterm net_name
  if {$net_name ne "core_clk"} {
    utl::error FLW 713 "[[$iterm getInst] getName] was clocked from $net_name, not the core_clk root."
  }
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] gx gy members
    if {abs($gx - $x) < $sram_reach && abs($gy - $y) < $sram_reach} {
      lset groups $index [list $gx $gy [concat $members [list $iterm]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm]]
  }
}

# A tree buffer with only buffers between it and the root port
proc denc_ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Taps: outputs of the ungated core_clk buffers
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/Y]
  if {![sta::is_clock $pin] || ![denc_ungated $inst]} continue
  set arrival [denc_arrival $pin core_clk]
  if {$arrival eq ""} continue
  set box [$output getBBox]
  lappend taps [list [$output getNet] $arrival [$box xCenter] [$box yCenter]]
}
if {![llength $taps]} {
  utl::error FLW 714 "No ungated core_clk buffer to feed the SRAM clocks."
}

# The tap whose arrival is nearest the wanted one, with a cost for distance
proc denc_nearest_tap {taps wanted x y} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
    set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

set master  [[ord::get_db] findMaster $sram_buffer]
set buffers {}
set count 0
foreach group $groups {
  lassign $group x y members
  set tap [denc_nearest_tap $taps [expr {$sram_target - $sram_delay}] $x $y]
  set buffer [odb::dbInst_create $block $master "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clk_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm connect $net
  }
  $buffer setLocation [expr {$x + [ord::microns_to_dbu 2]}] $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $tap [lindex $members 0]]
  incr count
}
global_connect

# The wire to the tap and the macro load move the arrival, so each buffer is
# moved once or twice to a tap that corrects for what was measured at its
# output, a few um from the macro pins.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach entry $buffers {
    lassign $entry buffer tap iterm
    sta::worst_slack_cmd max
    set error [expr {[denc_arrival [get_pins [$buffer getName]/Y] core_clk] - $sram_target}]
    if {abs($error) > 10} {
      set box [[$buffer findITerm A] getBBox]
      set tap [denc_nearest_tap $taps [expr {[lindex $tap 1] - $error}] [$box xCenter] [$box yCenter]]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $tap 0]
      incr moved
    }
    lappend updated [list $buffer $tap $iterm]
  }
  set buffers $updated
  if {!$moved} break
}
estimate_parasitics -placement

foreach entry $::denc_sram_clocks {
  lassign $entry iterm
  set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  utl::info FLW 711 [format "%s latest %s ps, target %.1f ps at the mean" \
    [get_full_name $pin] [denc_latest $pin] $sram_target]
}

# -----------------------------------------------------------------------------
# Domain balance
# -----------------------------------------------------------------------------

# The two clocks come from one source, so their mean arrivals must agree.
# The earlier root gets buffers at its port until one more would not bring
# them closer.
set ::balance_buffer BUFx4f_ASAP7_75t_L

# Gap (ps) by which cfg_clk trails core_clk, measured at the slow corner
proc denc_gap {} {
  sta::worst_slack_cmd max
  expr {[mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow]}
}

# Buffers added at the port of the earlier clock
proc denc_delay_root {early count first} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $early]
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::balance_buffer -net [[$bterm getNet] getName] \
      -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 4}]] \
      -buffer_name "${early}_balance_[expr {$first + $index}]"
  }
  estimate_parasitics -placement
}

# One buffer measures the step, the rest follow at once, then one more or
# one less if that brings the means closer.
set gap [denc_gap]
utl::info FLW 712 [format "cfg_clk trails core_clk by %.1f ps at the registers" $gap]
if {abs($gap) > 400.0} {
  utl::error FLW 716 "The clock means lie over 400 ps apart: the tree is not built as planned."
}
if {abs($gap) > 5.0} {
  set early [expr {$gap < 0 ? "cfg_clk" : "core_clk"}]
  denc_delay_root $early 1 0
  set next [denc_gap]
  set step [expr {abs($gap - $next)}]
  set count [expr {int(round(abs($next) / $step))}]
  if {$count > 0} {
    denc_delay_root $early $count 1
  }
  set gap [denc_gap]
  utl::info FLW 712 [format "cfg_clk trails core_clk by %.1f ps after %d buffers" $gap [expr {$count + 1}]]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(DENC_SDC_FILE)

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# A clock-gate enable is launched a gated subtree later than its gate is
# clocked, which sizing alone cannot recover, so setup repair gets a bounded
# number of moves before hold.
repair_timing_helper -setup -max_iterations 200
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
