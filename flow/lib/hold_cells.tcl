# =============================================================================
# hold_cells.tcl  Hold buffers freed for hold repair only
# =============================================================================

# One HB4xp67 does the work of two or three BUFx2 on a hold path, but as a
# wire repeater or a setup buffer the same cell costs 40 ps. The platform's
# xp ban stays in force, and hold repair alone may use these cells.
proc denc_with_hold_cells {body} {
  set cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
  unset_dont_use $cells
  try {
    uplevel 1 $body
  } finally {
    set_dont_use $cells
  }
}

proc denc_repair_hold {args} {
  denc_with_hold_cells [list repair_timing_helper -hold {*}$args]
}
