# =============================================================================
# check_flow.tcl  Landing checks on the globally placed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {[info exists ::env(DENC_CHECK_ODB)]} {
  set odb $::env(DENC_CHECK_ODB)
} else {
  set odb $::env(RESULTS_DIR)/3_3_place_gp.odb
}
read_db $odb
set block [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every name in the constraints must match
utl::teeStringBegin
set sdc_error [catch {read_sdc $::env(SDC_FILE)} sdc_message]
set sdc_log [utl::teeStringEnd]
if {$sdc_error} {
  lappend failures "constraints: $sdc_message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    lappend failures "constraints: $line"
  }
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Unconstrained endpoints and the rest of check_setup
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  lappend failures "check_setup: [lindex [split $setup_log \n] 0]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  lappend failures "macros: [llength $macros] found, 16 expected"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macros: $name is off the manufacturing grid"
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros: [$first getName] overlaps [$second getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Every supply pin of every instance is on a net of its kind
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} {
        lappend failures "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend failures "supplies: no net $name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supplies: $name has no block pin"
  }
  # Cells are not yet on their rows after global placement, so the grid is
  # traced to the macros and taps, and the cells by their nets above.
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    lappend failures "supplies: check_power_grid on $name ($message)"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach failure $failures {
  puts "check_flow: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures on $odb"
  exit 1
}
puts "check_flow: PASS on $odb"
