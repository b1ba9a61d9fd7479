# =============================================================================
# eco_clock_vt.tcl  Clock-driver flavours swapped in place
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DENC_FLOW_LIB)/clock_slew.tcl

read_db $::env(DENC_ECO_SOURCE)
# The port-register step below swaps clock drivers to RVT. The stage's call
# names RVT in ASAP7_USE_VT, which reads the RVT Liberty views; the masters
# come from the platform's RVT LEF, which the routed database does not hold.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The flow's own extraction of the ECO stage's layout (its final report),
# read for both corners as sign-off reads its single rule set. It is not
# sign-off's extraction, and the stage's figures differ from sign-off's by
# about 1 ps (run record 030).
set spef [file rootname $::env(DENC_ECO_SOURCE)].spef
if {![file exists $spef]} {
  error "eco_clock_vt: no extracted parasitics at $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
source $::env(DENC_SDC_FILE)
read_spef -corner slow $spef
read_spef -corner fast $spef

# -----------------------------------------------------------------------------
# Clock drivers
# -----------------------------------------------------------------------------

# A clock net with a pin over 45 ps at either corner gets its driver in the
# SLVT flavour of the same cell, which has the same footprint and pins, so
# the routed wires stay as they are and only the GDS changes. Run 016 left
# 52.3 ps at TT on a leaf net 43 um wide, where 50 ps is allowed.
sta::worst_slack_cmd max
set nets [denc_slow_clock_nets 45.0]
set swapped 0
dict for {name slew} $nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
    set faster ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
    replace_cell [$driver getName] $faster
    incr swapped
    utl::info FLW 733 [format "%s %s -> %s, %.1f ps at SS" [$driver getName] $master $faster $slew]
  }
}
utl::info FLW 734 "$swapped clock drivers swapped to SLVT."

sta::worst_slack_cmd max
set left [denc_slow_clock_nets 45.0]
utl::info FLW 735 "[dict size $left] clock nets still with a pin over 45 ps."

# -----------------------------------------------------------------------------
# Clock drivers of the last misses
# -----------------------------------------------------------------------------

# The misses left after the ECO stage are skew between registers that share
# little of the tree. An SLVT clock driver moves its registers' edge earlier
# by a few ps without touching a wire: on the capture side of a hold miss,
# and on the launch side of a setup miss. The drivers are taken from the
# leaf towards the root, one at a time. A swap is kept if its endpoint
# improves and the block's worst slack of the other kind stays at or above
# zero, or no worse where it was negative. The same kind of check elsewhere
# under the swapped driver is not tested here, so sign-off must judge it.
proc denc_clock_drivers {register} {
  set drivers {}
  set pin [get_pins -quiet $register/CLK]
  for {set depth 0} {$pin ne "" && $depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    lappend drivers $cell
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
      }
    }
  }
  return $drivers
}

proc denc_worst_slack {min_max} {
  sta::time_sta_ui [sta::worst_slack_cmd $min_max]
}

# min_max: the check that misses; side: startpoint or endpoint
proc denc_skew_swaps {min_max side} {
  set other [expr {$min_max eq "min" ? "max" : "min"}]
  set swapped 0
  # The path ends go stale once a cell is swapped (OpenSTA stops with
  # signal 6), so the names are taken first.
  set pairs {}
  foreach path [find_timing_paths -path_delay $min_max -slack_max 0 \
                  -group_path_count 50 -endpoint_path_count 1] {
    lappend pairs [list [get_full_name [get_property $path endpoint]] \
                        [get_full_name [get_cells -of_objects [get_property $path $side]]]]
  }
  foreach pair $pairs {
    lassign $pair endpoint_name register
    set endpoint [get_pins $endpoint_name]
    foreach cell [denc_clock_drivers $register] {
      if {[get_property $endpoint slack_$min_max] >= 0} break
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
      set before [denc_worst_slack $other]
      set slack [get_property $endpoint slack_$min_max]
      replace_cell $cell ${base}_ASAP7_75t_SL
      if {[denc_worst_slack $other] < min($before, 0.0) || [get_property $endpoint slack_$min_max] <= $slack} {
        replace_cell $cell $master
        continue
      }
      incr swapped
      utl::info FLW 736 [format "%s %s of %s -> SLVT, %s slack %.1f -> %.1f ps" \
        $min_max [get_full_name $cell] $register $min_max $slack [get_property $endpoint slack_$min_max]]
    }
  }
  return $swapped
}

set hold_swaps  [denc_skew_swaps min endpoint]
set setup_swaps [denc_skew_swaps max startpoint]
utl::info FLW 737 [format "%d capture and %d launch clock drivers swapped to SLVT; setup %.1f ps, hold %.1f ps" \
  $hold_swaps $setup_swaps [denc_worst_slack max] [denc_worst_slack min]]

# -----------------------------------------------------------------------------
# Clocks of early port registers
# -----------------------------------------------------------------------------

# A register on a path of an interface port must take the clock within 50 ps
# of the mean arrival over all registers at every corner (the clocks group's
# port skew). Run 029 left 350 of 3,097 over at SS, every one early, the
# worst dict_output.slot1[179] at 408.6 ps against 467.8: the dictionary
# output stage beside the east pins hangs on leaf nets that the tree builder
# clocks early. The RVT flavour of a clock driver has the same footprint and
# pins as the LVT one and is slower, so it moves its registers' edge later
# without a wire changing. The drivers of early port registers are tried
# from the leaf towards the root, and a swap is kept only if the port
# registers' excess over the margin gets smaller, the worst setup and hold
# slack of the block stay at or above zero (or no worse, where negative),
# and no clock pin of the driver's net goes over 45 ps at either corner.
# Port skew is measured at SS only here, and sign-off's clocks group
# judges TT and FF.
set ::denc_port_margin 45.0

# Registers of an interface port: the netlist is walked from each input port
# forward and from each output port backward, through combinational cells,
# to the first registers (the kit's flops have a CLK pin). Clock gates are
# left out, as the mean leaves them out.
proc denc_port_registers {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen  [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}] 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction depth
    set key "[$net getName],$direction"
    if {[dict exists $seen $key] || $depth > 16} continue
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        if {![string match {ICG*} [[$inst getMaster] getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL"} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list [$other getNet] $direction [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $found]
}

# Each port register's clock arrival at SS less the mean (ps), midway between
# early and late as the mean takes it; returns {mean offsets}
proc denc_port_offsets {registers} {
  set mean [mean_clock_arrival core_clk slow]
  set offsets [dict create]
  foreach register $registers {
    set pin [get_pins $register/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} continue
    dict set offsets $register [expr {[sta::time_sta_ui [dict get $times core_clk slow]] - $mean}]
  }
  list $mean $offsets
}

# The sum of the offsets beyond the margin, and the largest offset (ps)
proc denc_port_excess {offsets} {
  set excess 0.0
  set worst 0.0
  dict for {register offset} $offsets {
    set excess [expr {$excess + max(0.0, abs($offset) - $::denc_port_margin)}]
    set worst [expr {max($worst, abs($offset))}]
  }
  list $excess $worst
}

# The slowest clock pin on the net that a cell drives, at SS (ps)
proc denc_driven_clock_slew {cell} {
  set worst 0.0
  set driver [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set port_registers [denc_port_registers {s_row_* m_line_* m_dict_*}]
lassign [denc_port_offsets $port_registers] mean offsets
lassign [denc_port_excess $offsets] excess worst
utl::info FLW 753 [format "%d port registers of core_clk, mean %.1f ps, worst offset %.1f ps, %.1f ps beyond %.0f ps" \
  [dict size $offsets] $mean $worst $excess $::denc_port_margin]

set port_swaps 0
for {set level 0} {$level < 6} {incr level} {
  # The drivers at this depth above the early registers, the earliest first
  set drivers [dict create]
  dict for {register offset} $offsets {
    if {$offset >= -$::denc_port_margin} continue
    set cell [lindex [denc_clock_drivers $register] $level]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {![dict exists $drivers $name] || [dict get $drivers $name] > $offset} {
      dict set drivers $name $offset
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $drivers]
  foreach {name offset} $ranked {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
    set slower ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
    if {[get_lib_cells -quiet */$slower] eq ""} {
      error "eco_clock_vt: no Liberty view of $slower; the stage reads the RVT libraries"
    }
    set setup [denc_worst_slack max]
    set hold  [denc_worst_slack min]
    set slew  [denc_driven_clock_slew $cell]
    replace_cell $cell $slower
    lassign [denc_port_offsets $port_registers] new_mean new_offsets
    lassign [denc_port_excess $new_offsets] new_excess new_worst
    set new_setup [denc_worst_slack max]
    set new_hold  [denc_worst_slack min]
    set new_slew  [denc_driven_clock_slew $cell]
    if {$new_excess >= $excess || $new_worst > $worst
        || $new_setup < min($setup, 0.0) || $new_hold < min($hold, 0.0)
        || $new_slew > max($slew, 45.0)} {
      replace_cell $cell $master
      continue
    }
    incr port_swaps
    utl::info FLW 754 [format "port %s %s -> %s: worst offset %.1f -> %.1f ps, excess %.1f -> %.1f ps, setup %.1f, hold %.1f, slew %.1f ps" \
      $name $master $slower $worst $new_worst $excess $new_excess $new_setup $new_hold $new_slew]
    set offsets $new_offsets
    set excess $new_excess
    set worst $new_worst
  }
}
utl::info FLW 755 [format "%d clock drivers of port registers slowed by a flavour; worst offset %.1f ps, %.1f ps beyond %.0f ps; setup %.1f ps, hold %.1f ps" \
  $port_swaps $worst $excess $::denc_port_margin [denc_worst_slack max] [denc_worst_slack min]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
