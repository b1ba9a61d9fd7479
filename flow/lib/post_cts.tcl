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

# A gate whose registers still stand more than the port skew limit late can
# lie where no tap within reach is early enough (run 049: ingest.spare_gate
# on the die's west edge, 58 um from the nearest tree buffer, its port
# registers 85 ps late). It is tried on the six taps within 120 um that
# rank nearest its wanted arrival, counting 0.5 ps/um of wire at SS (the
# balance chain's BUFx24 links spaced 0 and 25 um), each one measured, and
# keeps the best. The slew repair after buffers the longer wire.
proc denc_gate_rescue {gates taps limit} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set register_mean [mean_clock_arrival core_clk slow]
  foreach inst $gates {
    set output [[$inst findITerm GCLK] getNet]
    set mean [denc_branch_mean $output]
    if {$mean eq "" || $mean - $register_mean <= $limit} continue
    set late   [expr {$mean - $register_mean}]
    set input  [$inst findITerm CLK]
    set old    [$input getNet]
    set wanted [expr {[denc_arrival [get_pins [$inst getName]/CLK] core_clk] - $late}]
    set box    [$input getBBox]
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival tx ty
      if {$net eq $old} continue
      set distance [ord::dbu_to_microns [expr {abs($tx - [$box xCenter]) + abs($ty - [$box yCenter])}]]
      if {$distance > 120.0} continue
      lappend ranked [list [expr {abs($arrival + 0.5 * $distance - $wanted)}] $net]
    }
    set kept     $old
    set kept_off $late
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 5] {
      $input disconnect
      $input connect [lindex $pair 1]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set off [expr {[denc_branch_mean $output] - $register_mean}]
      if {abs($off) < abs($kept_off)} {
        set kept     [lindex $pair 1]
        set kept_off $off
      }
    }
    $input disconnect
    $input connect $kept
    if {$kept ne $old} {
      denc_prune_buffers $old
    }
    utl::info FLW 743 [format "%s: registers %+.1f ps, best of %d measured taps %+.1f ps on %s" \
      [$inst getName] $late [expr {min(6, [llength $ranked])}] $kept_off [$kept getName]]
  }
}
denc_gate_rescue $gates [denc_taps] 50.0

estimate_parasitics -placement
sta::worst_slack_cmd max
set register_mean [mean_clock_arrival core_clk slow]
foreach inst $gates {
  set mean [denc_branch_mean [[$inst findITerm GCLK] getNet]]
  if {$mean eq ""} continue
  utl::info FLW 718 [format "%s: registers at %.1f ps, mean %.1f ps" [$inst getName] $mean $register_mean]
}

# -----------------------------------------------------------------------------
# Domain balance
# -----------------------------------------------------------------------------

# The two clocks come from one source, so their mean arrivals must agree at
# both corners. The smaller tree gets a chain of buffers at its port. Cells
# scale with the corner more than the larger tree, which holds more wire, so
# the chain mixes two kinds of link whose measured steps bring both gaps
# nearest zero: buffers beside the pin, and BUFx24 spaced 25 um apart up the
# channel, whose wires add delay that does not scale.
set balance_kinds {
  {BUFx4f_ASAP7_75t_L  0}
  {BUFx12f_ASAP7_75t_L 0}
  {BUFx24_ASAP7_75t_L  0}
  {BUFx24_ASAP7_75t_L  25}
}

# Gap (ps) by which cfg_clk trails core_clk at a corner
proc denc_gap {corner} {
  sta::worst_slack_cmd max
  expr {[mean_clock_arrival cfg_clk $corner] - [mean_clock_arrival core_clk $corner]}
}

# Links added at the port of the earlier clock, returned by name. Each new
# one goes in next to the pin, ahead of those before it. A spaced link of
# odd index stands its spacing further up the channel than an even one.
proc denc_delay_root {early kind count first} {
  lassign $kind master spacing
  set block [ord::get_db_block]
  set bterm [$block findBTerm $early]
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set names {}
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$first + $index}]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 4 + ($number % 2) * $spacing}]
    insert_buffer -buffer_cell $master -net [[$bterm getNet] getName] \
      -location [list [ord::dbu_to_microns [$box xMin]] $y] -buffer_name "${early}_balance_$number"
    lappend names [[[lindex [[$bterm getNet] getITerms] 0] getInst] getName]
  }
  estimate_parasitics -placement
  return $names
}

proc denc_worst_gap {slow fast} {
  expr {max(abs($slow), abs($fast))}
}

set slow_gap [denc_gap slow]
set fast_gap [denc_gap fast]
utl::info FLW 712 [format "cfg_clk trails core_clk by %.1f ps at SS and %.1f ps at FF" $slow_gap $fast_gap]
if {abs($slow_gap) > 600.0} {
  utl::error FLW 716 "The clock means lie over 600 ps apart: the tree is not built as planned."
}
set placed 0
if {[denc_worst_gap $slow_gap $fast_gap] > 5.0} {
  set early [expr {$slow_gap < 0 ? "cfg_clk" : "core_clk"}]
  set pin   [lindex [[lindex [[$block findBTerm $early] getBPins] 0] getBoxes] 0]

  # Step of one link of each kind at both corners, from two
  set measured [denc_delay_root $early [lindex $balance_kinds 0] 2 0]
  set placed 2
  set steps [dict create]
  foreach kind $balance_kinds {
    lassign $kind master spacing
    foreach name $measured number {0 1} {
      replace_cell $name $master
      [$block findInst $name] setLocation [$pin xMin] \
        [expr {[$pin yMax] + [ord::microns_to_dbu [expr {4 + $number * $spacing}]]}]
    }
    estimate_parasitics -placement
    dict set steps $kind [list [expr {([denc_gap slow] - $slow_gap) / 2.0}] [expr {([denc_gap fast] - $fast_gap) / 2.0}]]
    utl::info FLW 721 [format "%s spaced %d um: %.2f ps at SS, %.2f ps at FF a link" $master $spacing {*}[dict get $steps $kind]]
  }

  # Best mix of two kinds on the measured steps
  set best_gap 1e9
  set best_mix {}
  foreach first $balance_kinds {
    lassign [dict get $steps $first] first_slow first_fast
    foreach second $balance_kinds {
      lassign [dict get $steps $second] second_slow second_fast
      for {set count_first 0} {$count_first <= 60} {incr count_first} {
        for {set count_second 0} {$count_first + $count_second <= 60} {incr count_second} {
          if {$count_first + $count_second < 2} continue
          set worst [denc_worst_gap \
            [expr {$slow_gap + $count_first * $first_slow + $count_second * $second_slow}] \
            [expr {$fast_gap + $count_first * $first_fast + $count_second * $second_fast}]]
          set worst [expr {$worst + 0.01 * ($count_first + $count_second)}]
          if {$worst < $best_gap} {
            set best_gap $worst
            set best_mix [list $first $count_first $second $count_second]
          }
        }
      }
    }
  }
  lassign $best_mix first count_first second count_second
  set chain [concat [lrepeat $count_first $first] [lrepeat $count_second $second]]
  foreach name $measured kind [lrange $chain 0 1] number {0 1} {
    replace_cell $name [lindex $kind 0]
    [$block findInst $name] setLocation [$pin xMin] \
      [expr {[$pin yMax] + [ord::microns_to_dbu [expr {4 + $number * [lindex $kind 1]}]]}]
  }
  estimate_parasitics -placement
  foreach kind [lrange $chain 2 end] {
    denc_delay_root $early $kind 1 $placed
    incr placed
  }
  utl::info FLW 722 [format "chain of %d %s spaced %d um and %d %s spaced %d um, %.1f ps expected at the worse corner" \
    $count_first {*}$first $count_second {*}$second $best_gap]

  # The last links one at a time while they bring the worse corner closer
  set slow_now [denc_gap slow]
  set fast_now [denc_gap fast]
  for {set step 0} {$step < 6} {incr step} {
    set worst_next [denc_worst_gap $slow_now $fast_now]
    set next ""
    dict for {kind step_pair} $steps {
      lassign $step_pair step_slow step_fast
      set worst [denc_worst_gap [expr {$slow_now + $step_slow}] [expr {$fast_now + $step_fast}]]
      if {$worst < $worst_next - 0.5} {
        set worst_next $worst
        set next $kind
      }
    }
    if {$next eq ""} break
    denc_delay_root $early $next 1 $placed
    incr placed
    set slow_now [denc_gap slow]
    set fast_now [denc_gap fast]
  }
  utl::info FLW 712 [format "cfg_clk trails core_clk by %.1f ps at SS and %.1f ps at FF after %d links" \
    $slow_now $fast_now $placed]
}

# The balance chain adds wires of its own
denc_repair_clock_slew 40 30

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------

# Every macro gets a BUFx24 beside its clock pins, outside the macro and its
# row halo, aimed 40 ps ahead of the mean register arrival. The macros are
# hung on the tree last, once the slew repair has run, because slew buffers
# added later between a tap and an SRAM buffer made macros up to 40 ps late.
#
# Near the macros on the north edge every tap is late, so a buffer may be fed
# from an earlier tap further away through BUFx24 repeaters, one for every
# 50 um of the way, which keeps each wire under the trunk segment of the
# slew repair. Each round moves a buffer whose macro is more than 2 ps
# off to the tap and repeater count that a model of the path predicts best,
# with the model corrected by what was measured, and the best place found is
# kept.
set sram_lead    40.0
set sram_band    10.0
set sram_buffer  BUFx24_ASAP7_75t_L
set sram_target  [expr {[mean_clock_arrival core_clk slow] - $sram_lead}]
set ::denc_sram_feeds 0

# Location beside the pins, across the macro edge that holds them
proc denc_sram_site {inst iterms master} {
  set box [$inst getBBox]
  set x 0
  set y 0
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    incr x [$pin xCenter]
    incr y [$pin yCenter]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set gap_x [ord::microns_to_dbu [expr {$::env(DENC_MACRO_HALO_X) + 0.5}]]
  set gap_y [ord::microns_to_dbu [expr {$::env(DENC_MACRO_HALO_Y) + 0.5}]]
  set sides [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                  south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side  [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
  switch $side {
    west  { set x [expr {[$box xMin] - $gap_x - [$master getWidth]}] }
    east  { set x [expr {[$box xMax] + $gap_x}] }
    south { set y [expr {[$box yMin] - $gap_y - [$master getHeight]}] }
    north { set y [expr {[$box yMax] + $gap_y}] }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y $side]
}

# Ways to feed a buffer at x y: {tap repeaters distance predicted arrival at
# the macro pins}. The delays are those of run 036's tree stage at SS.
proc denc_sram_options {taps x y} {
  set options {}
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
    if {$distance > 200.0} continue
    set repeaters [expr {$distance <= 40.0 ? 0 : int(ceil($distance / 50.0))}]
    set predicted [expr {$arrival + 34.0 + 0.17 * $distance + 28.0 * $repeaters}]
    lappend options [list $tap $repeaters $distance $predicted]
  }
  return $options
}

# Hangs a buffer on a tap, with its repeaters along the way. The repeaters
# of the earlier way go first, with any slew buffer that the repair put
# among them, while each drives nothing else.
proc denc_sram_hang {buffer option} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set input  [$buffer findITerm A]
  set net    [$input getNet]
  $input disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(sram_feed_buf|clkslew_buf)} [$driver getName]]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }

  lassign $option tap repeaters
  lassign $tap net arrival tx ty
  set box [$input getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  for {set count 1} {$count <= $repeaters} {incr count} {
    set number   [incr ::denc_sram_feeds]
    set share    [expr {double($count - 1) / $repeaters}]
    set repeater [odb::dbInst_create $block $master "sram_feed_buf_$number"]
    set feed     [odb::dbNet_create $block "sram_feed_$number"]
    $feed setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $feed
    $repeater setLocation [expr {round($tx + $share * ($x - $tx))}] [expr {round($ty + $share * ($y - $ty))}]
    $repeater setPlacementStatus PLACED
    set net $feed
  }
  $input connect $net
}

# Mean arrival (ps) at a macro's clock pins
proc denc_sram_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [denc_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] core_clk]}]
  }
  expr {$total / [llength $iterms]}
}

# Rounds of moves, each entry {macro iterms buffer options option best best error}
proc denc_sram_rounds {entries target rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    set updated {}
    foreach entry $entries {
      lassign $entry macro iterms buffer options option best best_error index
      set error [expr {[denc_sram_arrival $iterms] - $target}]
      if {abs($error) < abs($best_error)} {
        set best $option
        set best_error $error
      }
      if {abs($error) > 2.0} {
        set bias [expr {$error + $target - [lindex $option 3]}]
        set choice $option
        set choice_cost [expr {abs($error)}]
        foreach candidate $options {
          lassign $candidate tap repeaters distance predicted
          set cost [expr {abs($predicted + $bias - $target) + 0.02 * $distance + 1.0 * $repeaters}]
          if {$cost < $choice_cost - 1.0} {
            set choice $candidate
            set choice_cost $cost
          }
        }
        if {$choice ne $option} {
          denc_sram_hang $buffer $choice
          set option $choice
          incr moved
        }
      }
      lappend updated [list $macro $iterms $buffer $options $option $best $best_error $index]
    }
    set entries $updated
    utl::info FLW 723 [format "round %d: %d SRAM clock buffers moved to other taps" $round $moved]
    if {!$moved} break
  }

  # Back to the best way found
  set restored 0
  set updated {}
  foreach entry $entries {
    lassign $entry macro iterms buffer options option best best_error index
    if {$option ne $best} {
      denc_sram_hang $buffer $best
      incr restored
    }
    lappend updated [list $macro $iterms $buffer $options $best $best $best_error $index]
  }
  if {$restored} {
    estimate_parasitics -placement
  }
  return $updated
}

# Pins by macro
set macros [dict create]
foreach entry $::denc_sram_clocks {
  lassign $entry iterm net_name
  if {$net_name ne "core_clk"} {
    utl::error FLW 713 "[[$iterm getInst] getName] was clocked from $net_name, not the core_clk root."
  }
  dict lappend macros [$iterm getInst] $iterm
}

set sram_taps [denc_taps]
set master    [[ord::get_db] findMaster $sram_buffer]
set entries   {}
set index     0
dict for {macro iterms} $macros {
  lassign [denc_sram_site $macro $iterms $master] x y side
  set buffer [odb::dbInst_create $block $master "sram_clkbuf_$index"]
  set net    [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set options [denc_sram_options $sram_taps $x $y]
  set option  [lindex [lsort -real -index 0 [lmap candidate $options {
    list [expr {abs([lindex $candidate 3] - $sram_target) + 0.02 * [lindex $candidate 2] + 1.0 * [lindex $candidate 1]}] $candidate
  }]] 0 1]
  denc_sram_hang $buffer $option
  lappend entries [list $macro $iterms $buffer $options $option $option 1e9 $index]
  utl::info FLW 724 [format "%s on the %s side of %s" [$buffer getName] $side [$macro getName]]
  incr index
}
global_connect
set entries [denc_sram_rounds $entries $sram_target 8]

# The SRAM buffers and repeaters load the taps, and a slew buffer added now
# moves its macro, so the rounds run once more after the repair
denc_repair_clock_slew 40 30
set entries [denc_sram_rounds $entries [expr {[mean_clock_arrival core_clk slow] - $sram_lead}] 3]

# The taps leave steps of a few ps. A macro still more than 2 ps off gets an
# SRAM buffer of another size where that brings it closer and keeps the slew
# at its clock pins under 40 ps: a smaller one adds up to 9 ps at one clock
# pin, more at a macro with two, and a BUFx12f is 3 ps faster than a BUFx24.
# Early macros with two clock pins are tried too: in a tree stage on the
# placement of 44c953c without the wire limit, the repacker macro
# buffer[2] stood 11.0 ps early through three repeaters with no smaller
# buffer tried, and the stage stopped on the band (run record 047).
proc denc_sram_trim {entries target} {
  foreach master {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set tried {}
    foreach entry $entries {
      lassign $entry macro iterms buffer
      set error [expr {[denc_sram_arrival $iterms] - $target}]
      if {abs($error) <= 2.0} continue
      if {$master ne "BUFx12f_ASAP7_75t_L" && $error > 0} continue
      if {$master eq "BUFx12f_ASAP7_75t_L" && $error < 0} continue
      lappend tried [list $buffer $iterms $error [[$buffer getMaster] getName]]
      replace_cell [$buffer getName] $master
    }
    if {![llength $tried]} continue
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach entry $tried {
      lassign $entry buffer iterms error before
      set now [expr {[denc_sram_arrival $iterms] - $target}]
      set slew 0.0
      foreach iterm $iterms {
        set slew [expr {max($slew, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
      if {abs($now) < abs($error) && $slew <= 40.0} {
        utl::info FLW 738 [format "%s %s -> %s, %+.1f -> %+.1f ps" [$buffer getName] $before $master $error $now]
      } else {
        replace_cell [$buffer getName] $before
      }
    }
  }
  estimate_parasitics -placement
}
denc_sram_trim $entries [expr {[mean_clock_arrival core_clk slow] - $sram_lead}]

# A macro still over half the band off is tried on the six ways that the
# corrected model ranks nearest the target, each measured, and kept on the
# best. In the tree stage of aeec6b3 on the placement of 44c953c without the
# wire limit, repacker macro buffer[0] stood 12.2 ps early on a tap 32 um
# away, no smaller buffer was kept (none came closer with both clock pins
# under 40 ps of slew), and the stage stopped on the band (run record 048).
proc denc_sram_rescue {entries lead band} {
  set updated {}
  foreach entry $entries {
    lassign $entry macro iterms buffer options option best best_error index
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set target [expr {[mean_clock_arrival core_clk slow] - $lead}]
    set error  [expr {[denc_sram_arrival $iterms] - $target}]
    if {abs($error) <= $band / 2.0} {
      lappend updated $entry
      continue
    }
    set bias   [expr {$error + $target - [lindex $option 3]}]
    set ranked [lsort -real -index 0 [lmap candidate $options {
      list [expr {abs([lindex $candidate 3] + $bias - $target)}] $candidate
    }]]
    set kept     $option
    set kept_abs [expr {abs($error)}]
    set hung     $option
    foreach pair [lrange $ranked 0 5] {
      set candidate [lindex $pair 1]
      if {$candidate eq $kept} continue
      denc_sram_hang $buffer $candidate
      set hung $candidate
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set now [expr {[denc_sram_arrival $iterms] - $target}]
      if {abs($now) < $kept_abs} {
        set kept     $candidate
        set kept_abs [expr {abs($now)}]
      }
    }
    if {$hung ne $kept} {
      denc_sram_hang $buffer $kept
    }
    utl::info FLW 739 [format "%s %+.1f ps on %s, best of %d measured ways %.1f ps off on %s" \
      [$macro getName] $error [[lindex $option 0 0] getName] [expr {min(6, [llength $ranked])}] \
      $kept_abs [[lindex $kept 0 0] getName]]
    lappend updated [list $macro $iterms $buffer $options $kept $kept $kept_abs $index]
  }
  estimate_parasitics -placement
  return $updated
}
set entries [denc_sram_rescue $entries $sram_lead $sram_band]

# -----------------------------------------------------------------------------
# Clock checks
# -----------------------------------------------------------------------------

# The stage stops on a macro outside the band around the target, measured
# against the mean after the last clock edit, and on a domain gap beyond
# 15 ps at either corner. The chain's links scale 1.64 to 1.77 times from FF
# to SS where the gap wants about 1.58, so the mix comes to about 10 ps at
# the worse corner and the later slew and SRAM edits move it by a few ps
# (-11.4 ps at FF in run record 047).
proc denc_sram_table {entries lead band id} {
  sta::worst_slack_cmd max
  set target [expr {[mean_clock_arrival core_clk slow] - $lead}]
  set missed {}
  foreach entry $entries {
    lassign $entry macro iterms buffer options option
    set arrival [denc_sram_arrival $iterms]
    set tap [lindex $option 0]
    utl::info FLW $id [format "%-36s %6.1f ps, target %6.1f ps, %+5.1f ps, %s on %s through %d repeaters, %.0f um" \
      [$macro getName] $arrival $target [expr {$arrival - $target}] [$buffer getName] \
      [[lindex $tap 0] getName] [lindex $option 1] [lindex $option 2]]
    if {abs($arrival - $target) > $band} {
      lappend missed [$macro getName]
    }
  }
  return $missed
}

estimate_parasitics -placement
set missed [denc_sram_table $entries $sram_lead $sram_band 711]
if {[llength $missed]} {
  utl::error FLW 725 "[llength $missed] SRAM clocks outside the ${sram_band} ps band: [join $missed {, }]"
}
set slow_gap [denc_gap slow]
set fast_gap [denc_gap fast]
set domain_bound 15.0
utl::info FLW 712 [format "cfg_clk trails core_clk by %.1f ps at SS and %.1f ps at FF, bound %.0f ps" $slow_gap $fast_gap $domain_bound]
if {[denc_worst_gap $slow_gap $fast_gap] > $domain_bound} {
  utl::error FLW 726 [format "cfg_clk and core_clk means %.1f ps apart at SS and %.1f ps at FF, over %.0f ps" $slow_gap $fast_gap $domain_bound]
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
source $::env(DENC_FLOW_LIB)/hold_cells.tcl
denc_repair_hold -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Clocks after legalization
# -----------------------------------------------------------------------------

# Legalization moves the clock buffers by a few um. The figures are reported
# again and the SRAM buffers must still stand outside their macros.
estimate_parasitics -placement
denc_sram_table $entries $sram_lead $sram_band 727
foreach entry $entries {
  lassign $entry macro iterms buffer
  set inner [$buffer getBBox]
  set outer [$macro getBBox]
  if {[$inner xMax] > [$outer xMin] && [$inner xMin] < [$outer xMax]
      && [$inner yMax] > [$outer yMin] && [$inner yMin] < [$outer yMax]} {
    utl::error FLW 728 "[$buffer getName] stands on [$macro getName] after legalization."
  }
}
utl::info FLW 729 [format "cfg_clk trails core_clk by %.1f ps at SS and %.1f ps at FF after legalization" \
  [denc_gap slow] [denc_gap fast]]
