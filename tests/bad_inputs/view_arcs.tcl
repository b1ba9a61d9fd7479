# =============================================================================
# view_arcs.tcl  Arc shift of the views on one model file
# =============================================================================

set model $::env(DENC_MODEL)
set shifted $::env(DENC_SHIFTED)

# Procs of views.tcl
# Only the procs are evaluated, so the shift runs as the views run it,
# without a database or a timing session.
set file [open scripts/views.tcl r]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $file
if {[info procs denc_shift_model] eq ""} {
  error "view_arcs: no denc_shift_model in scripts/views.tcl"
}

# Zero timing for every pin
# Each pin and edge gets the same figure with the derates and without, so
# every table of a shifted kind moves by 0 and only the arc kinds are judged.
set timing [dict create]
set file [open $model r]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    foreach edge {rise fall} {
      foreach side {late early setup hold} {
        dict set timing $pin $edge $side 0.0
      }
    }
  }
}
close $file

denc_shift_model $model $shifted late $timing $timing denc_check
utl::report "view_arcs: PASS, every arc kind of [file tail $model] is shifted or kept"
