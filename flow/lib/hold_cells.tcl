# =============================================================================
# hold_cells.tcl  Hold buffers freed for hold repair only
# =============================================================================

# One HB4xp67 does the work of two or three BUFx2 on a hold path, but as a
# wire repeater or a setup buffer the same cell costs 40 ps. The platform's
# xp ban stays in force, and hold repair alone may use these cells.
proc denc_with_hold_cells {body} {
  set cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
  unset_dont_use $cells
  uplevel 1 $body
  set_dont_use $cells
}

proc denc_repair_hold {args} {
  denc_with_hold_cells [list repair_timing_helper -hold {*}$args]
}

# Hold buffers on paths that miss setup. The tree stage repairs hold on
# placement estimates, and a buffer that it puts at a driver serves every load
# behind it. In run 023 key_read_code[5] drove the key banks' address tree and
# key_compare_code[5], a register beside it, through a BUFx2 and an HB4xp67
# (137 ps) ahead of that fork, and at global route its path to key bank 3
# missed setup by 57.7 ps. The hold buffers on the failing setup paths become
# fast buffers, setup repair then sees those paths without their delay, and
# the hold repair after it puts buffers where the extracted wires still need
# them, at the loads that miss hold. The buffers are swapped and not removed:
# on a routed database under an incremental global route, removing one
# changes a routed net's pins, and the router stopped on it (GRT-0703, run
# 023's first ECO). Returns the names swapped.
proc denc_speed_hold_buffers_on_setup_misses {max_paths fast_master} {
  set names [dict create]
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count $max_paths -endpoint_path_count 1]
  foreach end $ends {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] != 1} continue
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match {hold*} $name] && $master ne $fast_master
          && ([string match {BUF*} $master] || [string match {HB*} $master])} {
        dict set names $name 1
      }
    }
  }
  set names [dict keys $names]
  foreach name $names {
    replace_cell $name $fast_master
  }
  utl::info FLW 728 "[llength $names] hold buffers on [llength $ends] endpoints that miss setup swapped to $fast_master."
  return $names
}
