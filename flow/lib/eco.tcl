# =============================================================================
# eco.tcl  Timing and slew repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DENC_ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off's own extraction of the same layout (DENC_ECO_SPEF_DIR, the
# parasitics folder of a sign-off run, make eco-parasitics), else the router's
# wires
set spef_dir [expr {[info exists ::env(DENC_ECO_SPEF_DIR)] ? $::env(DENC_ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach corner {SS FF} {
    if {![file exists $spef_dir/$corner.spef]} {
      error "eco: no $corner.spef in $spef_dir"
    }
  }
  set spefs [list slow $spef_dir/SS.spef fast $spef_dir/FF.spef]
} else {
  # The kit has one set of rules, and the extraction is annotated to both
  # corners through a SPEF, since extract_parasitics alone fills only one.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_input.spef
  set spefs [list slow $::env(RESULTS_DIR)/6_eco_input.spef \
                  fast $::env(RESULTS_DIR)/6_eco_input.spef]
}

proc denc_read_parasitics {spefs} {
  foreach {corner file} $spefs {
    read_spef -corner $corner $file
  }
}

# The port budgets count from the register whose arrival is nearest the mean
# clock arrival at each corner, which only the extracted clock tree gives, so
# the constraints follow the first read, and the port loads need the
# parasitics read once more after them.
denc_read_parasitics $spefs
set ::clock_tree_built 1
source $::env(DENC_SDC_FILE)
denc_read_parasitics $spefs

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells in place before the repair stay where they are, so that only new and
# resized cells move.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}

# The incremental route records every net that changes from here on. In run
# 016 it was started after the port repeaters and the clock delay stage were
# made, and their 123 new nets stayed without wires in the routed database.
global_route -start_incremental

# The output-port repeater chains that run 017 added here were taken out:
# they cost 40 to 80 ps on m_dict_data against bare wire, and since the flow
# places port buffers at their pins (port_buffers.tcl) run 018 found no port
# to buffer.

# Slow clock nets
# The tree stage judges clock slew on placement estimates, which take M6 for
# every clock net, while leaf nets run lower. Run 018 left 60.1 ps at SS on
# one leaf net, a BUFx12f driving 19 pins, one of them 46 um away. A clock
# buffer or gate that drives a pin over 45 ps on the extraction becomes the
# strongest of its kind and flavour (BUFx24, ICGx4), as at the tree stage.
source $::env(DENC_FLOW_LIB)/clock_slew.tcl
sta::worst_slack_cmd max
set clock_sized 0
dict for {name slew} [denc_slow_clock_nets 45.0] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set stronger [denc_stronger_clock_master $master]
    if {$stronger ne ""} {
      replace_cell [$driver getName] $stronger
      incr clock_sized
      utl::info FLW 726 [format "%s %s -> %s, %.1f ps at SS" [$driver getName] $master $stronger $slew]
    }
  }
}
utl::info FLW 727 "$clock_sized drivers of slow clock nets sized up."

# Early port registers
# A register that an interface port of core_clk reaches, or that reaches one,
# must take the clock within 50 ps of the mean. Short branches leave some
# 48 to 55 ps early: in run 016 the dictionary output registers and the line
# queue's records, in run 018 two of the key compare columns behind
# s_row_tdata. A buffer between the leaf net and those registers alone delays
# them by one stage. The registers are found from the ports through the
# netlist, and clock gates are left out, since their branches are balanced
# as a whole.
proc denc_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk slow]} {
    return ""
  }
  sta::time_sta_ui [dict get $times core_clk slow]
}

sta::worst_slack_cmd max
set register_mean [mean_clock_arrival core_clk slow]
# Registers of an interface port: the netlist is walked from each input
# port forward and from each output port backward, through combinational
# cells, to the first registers (the kit's flops have a CLK pin).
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
        dict set found [$inst getName] $inst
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
  return $found
}

set port_registers [denc_port_registers {s_row_* m_line_* m_dict_*}]
set early [dict create]
dict for {name inst} $port_registers {
  if {[string match {ICG*} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    error "eco: no clock pin found for [$inst getName]"
  }
  set arrival [denc_arrival $pin]
  if {$arrival ne "" && $register_mean - $arrival > 35.0} {
    dict lappend early [[$clock_pin getNet] getName] $pin
  }
}
utl::info FLW 725 [format "%d port registers of core_clk, %d leaf nets with registers over 35 ps early" \
  [dict size $port_registers] [dict size $early]]
set delay_count 0
dict for {net_name pins} $early {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getLocation] x y
  incr delay_count
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $net_name] \
    -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_clock_delay_$delay_count -net_name port_clock_delay_net_$delay_count
}
utl::info FLW 722 [format \
  "%d leaf nets of early port registers delayed, register mean %.1f ps" \
  $delay_count $register_mean]

# Weak drivers of slow nets
# repair_design splits a slow net with a buffer at a point of its Steiner
# tree. Over a macro that point is no legal site, and legalization then puts
# the buffer beside the driver. In run 018 the ECO so left BUFx2 cells
# driving 71 um across the pair of key-store macros that a 66.5 um span
# cannot avoid, 148 ps at sign-off, where the flow's BUFx4f had driven it at
# about 110 ps. The buffers and inverters that drive a slow net are therefore
# sized up first, one step of their ladder a round. The net keeps its wires,
# so the extracted parasitics judge the new size exactly, and repair_design
# takes what is left.
set denc_ladders {
  BUF {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx6 INVx8 INVx11 INVx13}
}

# Pins over the data slew limit at SS, from the tool's own violator list
proc denc_slow_data_pins {} {
  set file $::env(REPORTS_DIR)/eco_slew_violators.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set in [open $file r]
  set pins {}
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      close $in
      error "eco: unparsed slew violator line: $line"
    }
  }
  close $in
  lsort -unique $pins
}

# The next larger cell of a buffer's or inverter's ladder, or ""
proc denc_next_size {master} {
  global denc_ladders
  if {![regexp {^(BUF|INV)x([0-9]+f?)_(ASAP7_75t_(?:L|SL|R))$} $master -> kind size flavour]} {
    return ""
  }
  foreach cell [dict get $denc_ladders $kind] {
    regexp {x([0-9]+)} $cell -> step
    regexp {^([0-9]+)} $size -> now
    if {$step > $now || ($step == $now && [string match *f $cell] && ![string match *f $size])} {
      return ${cell}_$flavour
    }
  }
  return ""
}

set sized_total 0
for {set round 0} {$round < 6} {incr round} {
  sta::worst_slack_cmd max
  set drivers [dict create]
  foreach name [denc_slow_data_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] $inst
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set larger [denc_next_size [get_property $inst ref_name]]
    if {$larger eq "" || [[ord::get_db] findMaster $larger] eq "NULL"} continue
    replace_cell $inst $larger
    incr sized
  }
  utl::info FLW 723 "round $round: [dict size $drivers] drivers of slow nets, $sized buffers and inverters sized up."
  incr sized_total $sized
  if {$sized == 0} {
    break
  }
}
utl::info FLW 724 "$sized_total buffers and inverters sized up on slow nets."

# Setup repair keeps a 5 ps margin, since these parasitics are the extracted
# ones that sign-off reads. Hold repair keeps the flow's 10 ps: after a
# repair to 5 ps, run 018 and run 019's trial each left a scan path at -1.1
# to -1.4 ps at FF, so the full reroute below moved it by at least 6.4 ps.
# Hold buffers on paths that miss setup become fast buffers first
# (hold_cells.tcl). Removing them instead took run 023's global-route
# database from -57.7 to -20.6 ps (TNS -403.7 to -230.9), and the hold
# repair that followed put 11 buffers back at 8 register endpoints, with the
# key banks' address paths at +47.6 ps and hold at +10.0 ps; on the routed
# database the removal stopped the incremental router (GRT-0703).
source $::env(DENC_FLOW_LIB)/hold_cells.tcl
denc_speed_hold_buffers_on_setup_misses 10000 BUFx4f_ASAP7_75t_L
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin 5 -hold_margin 10 -repair_tns 100
denc_with_hold_cells {repair_timing -hold -setup_margin 5 -hold_margin 10}

# A resized cell may now overlap its neighbours, so it moves with the new
# ones. With every old cell locked, the placement check after run 015's ECO
# route found 242 overlaps, and the check now runs before routing.
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $before $name]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Every signal net is routed again on its guides. Rerouting only the nets
# of new and resized cells stopped the router twice: on a pin without an
# access point (DRT-1231, run 013) and on a broken output net
# (checkConnectivity on m_dict_data[247], run 014).
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
utl::info FLW 720 "$touched nets to route again."
# Overflow left by the incremental route is the detailed router's to clear
global_route -end_incremental -allow_congestion

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco: the route left violations, see $drc_report"
}
# A net that the incremental route did not know gets no guide and so no
# wire, while the router reports no violation (run 016: 123 nets)
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets have no wires after the route, first [lrange $unrouted 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
