# =============================================================================
# report_stage.tcl  Timing, clock tree, area and picture of a stage
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(DENC_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)

# The port budgets count from the register nearest the mean arrival, which
# depends on the tree's wires, so the parasitics come before the constraints
# and once more after them for the port loads.
if {$stage eq "4_cts"} {
  set parasitics {estimate_parasitics -placement}
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  set parasitics [list read_spef $::env(RESULTS_DIR)/$stage.spef]
} else {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  global_route -end_incremental
  set parasitics {estimate_parasitics -global_routing}
}
{*}$parasitics
source $::env(DENC_SDC_FILE)
{*}$parasitics

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}
proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match FILL* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  foreach {kind pattern} {taps TAPCELL* scan SDF* lockups DLL* buffers BUF* hold HB* inverters INV*} {
    if {[string match $pattern $name]} {
      dict incr counts $kind
    }
  }
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
say "Stage $stage ($::env(FLOW_VARIANT))"
say [format "  cells              %8d  (taps %d, buffers %d, scan flops %d, lockups %d)" \
  [dict get $counts cells] [dict get $counts taps] [dict get $counts buffers] \
  [expr {[dict exists $counts scan] ? [dict get $counts scan] : 0}] \
  [expr {[dict exists $counts lockups] ? [dict get $counts lockups] : 0}]]
say [format "  SLVT share         %8.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
say [format "  cell area          %8.1f um2  (cells and taps)" $cell_area]
say [format "  macro area         %8.1f um2" $macro_area]
say [format "  core               %8.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
say [format "  utilization        %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

say ""
say "Slack with the grade derates, propagated clocks (ps)"
foreach corner {slow fast} {
  set handle [sta::find_scene $corner]
  say [format "  %-5s setup WNS %8s  TNS %10s   hold WNS %8s  TNS %10s" $corner \
    [ps [sta::worst_slack_scene $handle max]] [ps [sta::total_negative_slack_scene_cmd $handle max]] \
    [ps [sta::worst_slack_scene $handle min]] [ps [sta::total_negative_slack_scene_cmd $handle min]]]
}

report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_paths.rpt

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Every pin of the tree, from the ports through buffers and gates to the sinks
proc tree_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

say ""
say "Clock tree at the registers (ps)"
foreach clock {core_clk cfg_clk} {
  set pins [tree_pins $clock]
  set worst_slew 0.0
  set worst_pin ""
  foreach name $pins {
    set pin [get_pins $name]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
    }
  }
  set sinks [lmap pin [sta::all_registers -clock_pins] {
    if {[lsearch -sorted $pins [get_full_name $pin]] < 0} continue
    get_property $pin arrival_max_rise
  }]
  set sinks [lsort -real $sinks]
  say [format "  %-8s mean slow %6.1f  fast %6.1f   latest %6.1f  earliest %6.1f  spread %5.1f   slew max %5.1f at %s" \
    $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast] \
    [lindex $sinks end] [lindex $sinks 0] [expr {[lindex $sinks end] - [lindex $sinks 0]}] \
    $worst_slew $worst_pin]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      say [format "  %-40s arrival %6.1f  slew %5.1f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
  }
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(REPORTS_DIR)/${stage}.png
say ""
say "Picture $::env(REPORTS_DIR)/${stage}.png"
close $report
