# =============================================================================
# post_cts.tcl  Tree completion, constraints and timing repair
# =============================================================================

# Sign-off's SDC procedures, propagated clocks and placement parasitics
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

# A tree buffer with only buffers between it and the root port
proc denc_ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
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

# Taps: outputs of the ungated core_clk buffers, with their arrivals
proc denc_taps {} {
  sta::worst_slack_cmd max
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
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
    utl::error FLW 714 "No ungated core_clk buffer to hang clock pins on."
  }
  return $taps
}

# The tap whose arrival is nearest the wanted one, with a cost for distance.
# Taps beyond reach (um) are taken only if none is nearer, since a longer
# wire to one buffer input breaks the clock slew limit.
proc denc_nearest_tap {taps wanted x y {reach 50.0}} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
    set cost [expr {abs($arrival - $wanted) + 0.5 * $distance + ($distance > $reach ? 1000.0 : 0.0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# A 40 ps target at placement is meant to leave room for the routed wires
# under the 50 ps limit. In run 016 it did not leave room for long branch
# wires, whose slew-repair buffer inputs read up to 99.6 ps at SS
# (signoff/pending, check-clock-slew).
source $::env(DENC_FLOW_LIB)/clock_slew.tcl
denc_repair_clock_slew 40 30

set taps [denc_taps]

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# The builder balances a clock gate's input against the registers, so each
# gated branch lands its gate and subtree later than the free registers (88 ps
# at the window entries in run 013). A gate whose registers arrive more than
# 15 ps after the mean moves to an earlier tap near it, and the buffers that
# only fed it are removed. The new tap must bring the registers within 10 ps
# of the mean, so that no gate ends up early.
proc denc_branch_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [denc_branch_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc denc_branch_mean {net} {
  set total 0.0
  set count 0
  foreach pin [denc_branch_sinks $net] {
    set arrival [denc_arrival $pin core_clk]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$count ? $total / $count : ""}
}

# Removes the tree buffers that drive nothing once a gate has left them, and
# returns the nets that went with them
proc denc_prune_buffers {net} {
  set removed {}
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    lappend removed $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  return $removed
}

sta::worst_slack_cmd max
set register_mean [mean_clock_arrival core_clk slow]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set source [[$inst findITerm CLK] getNet]
  if {$source eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![denc_ungated $driver]} continue
  set gate_pin [get_pins [$inst getName]/CLK]
  if {[denc_arrival $gate_pin core_clk] eq ""} continue
  lappend gates $inst
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  foreach inst $gates {
    set mean [denc_branch_mean [[$inst findITerm GCLK] getNet]]
    if {$mean eq "" || $mean - $register_mean < 15.0} continue
    set late [expr {$mean - $register_mean}]
    set input [$inst findITerm CLK]
    set wanted [expr {[denc_arrival [get_pins [$inst getName]/CLK] core_clk] - $late}]
    set box [$input getBBox]
    set tap [denc_nearest_tap $taps $wanted [$box xCenter] [$box yCenter]]
    if {[lindex $tap 0] eq [$input getNet] || abs([lindex $tap 1] - $wanted) > 10.0} continue
    set old [$input getNet]
    $input disconnect
    $input connect [lindex $tap 0]
    set removed [denc_prune_buffers $old]
    set taps [lmap tap $taps { expr {[lindex $tap 0] in $removed ? [continue] : $tap} }]
    incr moved
  }
  utl::info FLW 717 [format "round %d: %d clock gates moved to earlier taps" $round $moved]
  if {!$moved} break
  set taps [denc_taps]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival core_clk slow]
foreach inst $gates {
  set mean [denc_branch_mean [[$inst findITerm GCLK] getNet]]
  if {$mean eq ""} continue
  utl::info FLW 718 [format "%s: registers at %.1f ps, mean %.1f ps" [$inst getName] $mean $register_mean]
}

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------

# Each group of SRAM clock pins within reach of one buffer gets its own
# BUFx24, fed from the tree net whose arrival lets the pins see the clock
# ahead of the registers. An earlier capture clock gives the macro inputs
# their 50 ps of hold, and the read paths gain the same time. A BUFx12f left
# 64 ps of slew on the two clock pins of a partition buffer (run 013).
set sram_lead    40
set sram_buffer  BUFx24_ASAP7_75t_L
set sram_delay   20
set sram_reach   [ord::microns_to_dbu 20]
set sram_target  [expr {[mean_clock_arrival core_clk slow] - $sram_lead}]

# A tap further away is taken only where none within 50 um comes near the
# wanted arrival. Near the root every tap is early, and key bank 4 stayed
# 195 ps ahead of its target in run 013.
proc denc_sram_tap {taps wanted x y} {
  foreach reach {50.0 100.0 150.0} {
    set tap [denc_nearest_tap $taps $wanted $x $y $reach]
    if {abs([lindex $tap 1] - $wanted) <= 15.0} break
  }
  return $tap
}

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

set master  [[ord::get_db] findMaster $sram_buffer]
set buffers {}
set count 0
foreach group $groups {
  lassign $group x y members
  set tap [denc_sram_tap $taps [expr {$sram_target - $sram_delay}] $x $y]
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
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set updated {}
  foreach entry $buffers {
    lassign $entry buffer tap iterm
    sta::worst_slack_cmd max
    set error [expr {[denc_arrival [get_pins [$buffer getName]/Y] core_clk] - $sram_target}]
    if {abs($error) > 10} {
      set box [[$buffer findITerm A] getBBox]
      set tap [denc_sram_tap $taps [expr {[lindex $tap 1] - $error}] [$box xCenter] [$box yCenter]]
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

sta::worst_slack_cmd max
foreach entry $buffers {
  lassign $entry buffer tap
  utl::info FLW 715 [format "%s on %s: tap %.1f ps, output %.1f ps, target %.1f ps" [$buffer getName] \
    [[lindex $tap 0] getName] [lindex $tap 1] [denc_arrival [get_pins [$buffer getName]/Y] core_clk] $sram_target]
}
foreach entry $::denc_sram_clocks {
  lassign $entry iterm
  set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  utl::info FLW 711 [format "%s at %.1f ps (latest %s ps), target %.1f ps" \
    [get_full_name $pin] [denc_arrival $pin core_clk] [denc_latest $pin] $sram_target]
}

# -----------------------------------------------------------------------------
# Domain balance
# -----------------------------------------------------------------------------

# The two clocks come from one source, so their mean arrivals must agree at
# both corners. The smaller tree gets buffers at its port. A chain of buffers
# scales with the corner more than the larger tree, whose wires do not, so
# its length is the one that keeps the larger of the two corners' gaps
# smallest.
set ::balance_buffer BUFx4f_ASAP7_75t_L

# Gap (ps) by which cfg_clk trails core_clk at a corner
proc denc_gap {corner} {
  sta::worst_slack_cmd max
  expr {[mean_clock_arrival cfg_clk $corner] - [mean_clock_arrival core_clk $corner]}
}

# Buffers added at the port of the earlier clock. Each new one goes in next
# to the pin, ahead of those before it, so they all stand there.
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

# Two buffers measure the step at each corner, the bulk follows at once, and
# the last few one at a time while they bring the worse corner closer.
set slow_gap [denc_gap slow]
set fast_gap [denc_gap fast]
utl::info FLW 712 [format "cfg_clk trails core_clk by %.1f ps at SS and %.1f ps at FF" $slow_gap $fast_gap]
if {abs($slow_gap) > 600.0} {
  utl::error FLW 716 "The clock means lie over 600 ps apart: the tree is not built as planned."
}
if {abs($slow_gap) > 5.0} {
  set early [expr {$slow_gap < 0 ? "cfg_clk" : "core_clk"}]
  denc_delay_root $early 2 0
  set placed 2
  set slow_step [expr {([denc_gap slow] - $slow_gap) / 2.0}]
  set fast_step [expr {([denc_gap fast] - $fast_gap) / 2.0}]
  set best $placed
  set best_gap 1e9
  for {set count 1} {$count <= 60} {incr count} {
    set worst [expr {max(abs($slow_gap + $count * $slow_step), abs($fast_gap + $count * $fast_step))}]
    if {$worst < $best_gap} {
      set best_gap $worst
      set best $count
    }
  }
  if {$best - 4 > $placed} {
    denc_delay_root $early [expr {$best - 4 - $placed}] $placed
    set placed [expr {$best - 4}]
  }
  set slow_now [denc_gap slow]
  set fast_now [denc_gap fast]
  for {set step 0} {$step < 10} {incr step} {
    set worst_now [expr {max(abs($slow_now), abs($fast_now))}]
    set worst_next [expr {max(abs($slow_now + $slow_step), abs($fast_now + $fast_step))}]
    if {$worst_next >= $worst_now} break
    denc_delay_root $early 1 $placed
    incr placed
    set slow_next [denc_gap slow]
    set fast_next [denc_gap fast]
    set slow_step [expr {$slow_next - $slow_now}]
    set fast_step [expr {$fast_next - $fast_now}]
    set slow_now $slow_next
    set fast_now $fast_next
  }
  utl::info FLW 712 [format "cfg_clk trails core_clk by %.1f ps at SS and %.1f ps at FF after %d buffers" \
    [denc_gap slow] [denc_gap fast] $placed]
}

# The SRAM clock buffers and the balance chain add wires of their own
denc_repair_clock_slew 40 30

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
source $::env(DENC_FLOW_LIB)/hold_cells.tcl
denc_repair_hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
