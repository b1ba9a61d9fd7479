# =============================================================================
# views.tcl  Hand-off views of the final layout, one view a session
# =============================================================================

# Each timing model has a session of its own: with several corners loaded,
# the fast model takes the slow clock-to-output and hides hold misses at the
# parent.
set view   $::env(DENC_VIEW)
set views  $::env(DENC_VIEWS)
set odb    $::env(DENC_CHECK_ODB)

set corner slow
if {$view eq "model_fast"} {
  set corner fast
}
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1

# The port budgets count from the register whose arrival is nearest the mean
# clock arrival at each corner, which only the extracted clock tree gives, so
# the parasitics are read before the constraints in each view.
switch -glob $view {
  model_* {
    # write_timing_model would count the driving cell into every arc
    set ::denc_no_driving_cell 1
    read_spef $::env(DENC_SPEF)
    read_sdc constraints/denc_func.sdc
    read_spef $::env(DENC_SPEF)
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -cell_name denc $views/denc_$corner.lib
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $views/denc.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/denc.v
    write_verilog -include_pwr_gnd $views/denc_physical.v
  }
  sdc_* {
    set mode [string range $view 4 end]
    read_spef $::env(DENC_SPEF)
    read_sdc constraints/denc_$mode.sdc
    write_sdc -no_timestamp $views/denc_$mode.sdc
  }
  default {
    error "views: unknown view $view"
  }
}
utl::report "views: $view written to $views"
