# =============================================================================
# check_clock_slew.tcl  Slew at every clock tree pin, one mode and corner
# =============================================================================

source scripts/clock_tree.tcl

set mode   $::env(DENC_MODE)
set corner $::env(DENC_CORNER)
set report $::env(DENC_REPORT)
set odb    $::env(DENC_CHECK_ODB)

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------

switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { error "clock_slew: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb

# The port budgets count from the register nearest the mean arrival, which
# only the extracted clock tree gives, so the parasitics come before the
# constraints, and once more after them for the port loads. Placement
# estimates serve only while the layout is not routed yet, and the report
# then says so in its first line.
proc denc_read_parasitics {} {
  if {[info exists ::env(DENC_SPEF)] && $::env(DENC_SPEF) ne ""} {
    read_spef $::env(DENC_SPEF)
    set ::parasitics "extracted ([file tail $::env(DENC_SPEF)])"
  } elseif {[info exists ::env(DENC_ESTIMATE)] && $::env(DENC_ESTIMATE)} {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set ::parasitics "placement estimate, not for sign-off"
  } else {
    error "clock_slew: no parasitics given"
  }
}

denc_read_parasitics
set ::clock_tree_built 1
set sdc constraints/denc_$mode.sdc
if {[info exists ::env(DENC_SDC)]} {
  set sdc $::env(DENC_SDC)
}
read_sdc $sdc
denc_read_parasitics
set limit $grade_clock_transition

# -----------------------------------------------------------------------------
# Clock tree pins
# -----------------------------------------------------------------------------

set nets    [denc_clock_nets {core_clk cfg_clk}]
set slews   {}
set sinks   0
set reached [dict create]
set drivers [dict create]
foreach entry $nets {
  set net [lindex $entry 0]
  foreach bterm [$net getBTerms] {
    set port [get_ports [$bterm getName]]
    lappend slews [list [get_property $port slew_max] [$bterm getName] port]
    dict set drivers [$bterm getName] 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin  [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_slew: no timing pin for $name"
    }
    set master [[$inst getMaster] getName]
    lappend slews [list [get_property $pin slew_max] $name $master]
    if {[$iterm isOutputSignal]} {
      dict set drivers [string map {\\ ""} $name] 1
    }
    if {[$iterm isInputSignal]} {
      dict set reached [string map {\\ ""} $name] 1
      if {[denc_clock_sink [$inst getMaster]]} {
        incr sinks
      }
    }
  }
}

# Every net of the tree must carry parasitics
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
  error "check_clock_slew: no count line in the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set word [string map {\\ ""} [lindex [string trim $line] 0]]
  if {$word ne "" && [dict exists $drivers $word]} {
    lappend unannotated $word
  }
}

# Every register clock pin must lie on the traced tree. The database escapes
# brackets in instance names and the timer does not.
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set slews [lsort -real -decreasing -index 0 $slews]
set worst [lindex $slews 0 0]
set over  0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}

set out [open $report w]
puts $out "parasitics  $::parasitics"
puts $out [format "summary     mode %s corner %s nets %d pins %d sinks %d worst %.1f ps limit %s ps over %d unreached %d unannotated %d" \
  $mode $corner [llength $nets] [llength $slews] $sinks $worst $limit $over [llength $missed] [llength $unannotated]]
foreach pin $missed {
  puts $out "unreached   $pin"
}
foreach pin $unannotated {
  puts $out "unannotated $pin"
}
foreach entry $slews {
  lassign $entry slew name master
  puts $out [format "pin         %7.1f  %-24s %s" $slew $master $name]
}
close $out

puts "clock_slew: wrote $report"
