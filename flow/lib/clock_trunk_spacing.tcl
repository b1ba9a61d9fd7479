# =============================================================================
# clock_trunk_spacing.tcl  Spacing beside fixed clock trunks, checked and rerouted
# =============================================================================

# The detailed router ended run 038 with 0 violations, while its own checker
# (drt::check_drc, which sign-off also runs) found two corner-spacing markers
# between a FIXED trunk wire and a signal wire. The router's count is kept
# per pass and per worker and does not judge the finished layout again, so
# the layout is checked here as a whole. The signal nets of every marker
# against a trunk are ripped up and routed again with the trunks still
# fixed, and their neighbourhood is checked once more.

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set rounds  3

# Signal nets of the markers in a check report that lie against a FIXED
# clock trunk. Markers between signal nets are the router's own and are left
# to it, as in a flow without the trunk step.
proc denc_trunk_marker_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set trunk   0
    set signals {}
    foreach source [split [string trim $sources] " "] {
      if {![string match "net:*" $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 782 "Marker net [string range $source 4 end] is not in the design."
      }
      if {[$net getWireType] eq "FIXED"} {
        set trunk 1
      } elseif {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend signals [$net getName]
      }
    }
    if {$trunk} {
      lappend names {*}$signals
    }
  }
  close $in
  return [lsort -unique $names]
}

proc denc_check {box report category} {
  if {[llength $box]} {
    drt::check_drc -box $box -output_file $report -marker_name $category
  } else {
    drt::check_drc -output_file $report -marker_name $category
  }
  set markers [[[ord::get_db_block] findMarkerCategory $category] getMarkerCount]
  if {$markers && ![file exists $report]} {
    utl::error FLW 781 "The check found $markers markers but wrote no report $report."
  }
  return $markers
}

# -----------------------------------------------------------------------------
# Whole layout
# -----------------------------------------------------------------------------

set report  $reports/5_2_trunk_spacing_0.rpt
set markers [denc_check {} $report trunk_spacing_0]
set names   [denc_trunk_marker_nets $report]
utl::info FLW 780 "Layout check after detailed routing: $markers markers, [llength $names] signal nets against a clock trunk."

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------

for {set round 1} {[llength $names] && $round <= $rounds} {incr round} {
  # Check box: the guides of the ripped nets, a micron wider
  set box {}
  foreach name $names {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      set rect  [$guide getBox]
      set edges [list [expr {[$rect xMin] - $units}] [expr {[$rect yMin] - $units}] \
        [expr {[$rect xMax] + $units}] [expr {[$rect yMax] + $units}]]
      if {![llength $box]} {
        set box $edges
        continue
      }
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
        [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] \
        [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 784 "Round $round: signal nets ripped up: $names."

  # A FIXED net turns every rip-up-all pass incremental, so only the ripped
  # nets are routed and every other wire stays.
  log_cmd detailed_route {*}$::all_args

  set report  $reports/5_2_trunk_spacing_$round.rpt
  set markers [denc_check $box $report trunk_spacing_$round]
  set names   [denc_trunk_marker_nets $report]
  utl::info FLW 785 "Round $round: $markers markers in the box of the rerouted nets, [llength $names] signal nets against a clock trunk."
}

if {[llength $names]} {
  utl::error FLW 786 "Signal nets $names still lie against a clock trunk after $rounds rounds, see [file tail $report]."
}
