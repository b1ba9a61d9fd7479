# =============================================================================
# report_place.tcl  Placed cells, timing, congestion and picture
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# Slow corner only, so that every figure below is at SS
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set logic  0
set buffers 0
set ties   0
set taps   0
set flops  0
set slvt   0
set cell_area  0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match TAPCELL* $name]} {
    incr taps
  } elseif {[string match BUFx* $name] || [string match HB*x* $name]} {
    incr buffers
  } elseif {[string match TIE* $name]} {
    incr ties
  } else {
    incr logic
    if {[string match DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set standard [expr {$logic + $buffers + $ties + $taps}]

say "Placed design [file tail $::env(RESULTS_DIR)/3_place.odb] ($::env(FLOW_VARIANT))"
say [format "  logic cells        %8d  (flops %d)" $logic $flops]
say [format "  buffers            %8d" $buffers]
say [format "  ties               %8d" $ties]
say [format "  taps               %8d" $taps]
say [format "  SLVT share         %8.1f %%  (%d of %d cells, limit %s %%)" \
  [expr {100.0 * $slvt / $standard}] $slvt $standard $::env(DENC_SLVT_MAX_PCT)]
say [format "  cell area          %8.0f um2" $cell_area]
say [format "  macro area         %8.0f um2  (%d macros)" $macro_area $macros]
say [format "  core               %8.2f x %.2f um" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
say [format "  utilization        %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

say ""
say "Setup at SS with the grade derates, ideal clocks"
say [format "  WNS                %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
say [format "  TNS                %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# A new search frees the paths of the last one, so each list is printed first
proc say_paths {path_ends} {
  foreach path_end $path_ends {
    set pins  [[$path_end path] pins]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set stages [llength [lsort -unique [lmap pin [lrange $pins 1 end-1] {
      get_full_name [get_cells -of_objects $pin]
    }]]]
    say [format "  %8.1f %4d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $stages $start $end]
  }
}

say ""
say "Worst paths by group (slack ps, stages, start, end)"
say_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

say ""
say "Worst paths between registers and macros"
say_paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -from [all_registers] -to [all_registers]]

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_worst_path.rpt

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
set route_log [utl::teeStringEnd]
say ""
say "Global routing estimate (layer, resource, demand, usage, overflow H / V / total)"
foreach line [split $route_log "\n"] {
  if {[regexp {^(M[0-9]|Total)\s.*/} $line]} {
    say "  $line"
  }
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(REPORTS_DIR)/3_place.png
say ""
say "Picture $::env(REPORTS_DIR)/3_place.png"
close $report
