# =============================================================================
# floorplan.tcl  Macro rows and channels of the DENC block
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

# Instances of one master in bank order. The bank index is the number in the
# instance path that runs from 0 to N-1 over the instances.
proc macros_in_bank_order {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set count [llength $found]
  if {$count == 0} {
    utl::error FLW 701 "No instance of $master_name."
  }
  set numbers [lmap inst $found { regexp -all -inline {[0-9]+} [$inst getName] }]
  set wanted {}
  for {set index 0} {$index < $count} {incr index} {
    lappend wanted $index
  }
  for {set position 0} {$position < 6} {incr position} {
    set keys [lmap list $numbers { lindex $list end-$position }]
    if {[catch {lsort -integer $keys} sorted] || $sorted ne $wanted} continue
    set pairs [lmap inst $found key $keys { list $key $inst }]
    return [lmap pair [lsort -integer -index 0 $pairs] { lindex $pair 1 }]
  }
  utl::error FLW 702 "No bank index in the names of the $master_name instances."
}

# Every macro of this kit has its signal pins on its left edge. The rows
# below rely on that, so it is checked on the masters.
proc pins_on_left_edge {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] != 0} {
          return 0
        }
      }
    }
  }
  return 1
}

set tags  [macros_in_bank_order fakeram_256x128]
set keys  [macros_in_bank_order fakeram7_256x256]
set slots [macros_in_bank_order fakeregfile_128x64]

if {[llength $tags] != 4 || [llength $keys] != 8 || [llength $slots] != 4} {
  utl::error FLW 706 "Expected 4 tag, 8 key and 4 partition buffer macros."
}

foreach inst [concat $tags $keys $slots] {
  if {![pins_on_left_edge $inst]} {
    utl::error FLW 703 "[[$inst getMaster] getName] has signal pins off its left edge."
  }
}

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# Widths and height (um)
set site_width  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set tag_width   [ord::dbu_to_microns [[[lindex $tags 0] getMaster] getWidth]]
set key_width   [ord::dbu_to_microns [[[lindex $keys 0] getMaster] getWidth]]
set row_height  [ord::dbu_to_microns [[[lindex $keys 0] getMaster] getHeight]]
set west_strip  $::env(DENC_WEST_STRIP_UM)
set east_strip  $::env(DENC_EAST_STRIP_UM)

# The two key pairs of a row stand one repeater site apart, so that the
# banks' shared inputs, which run from one key channel to the other at the
# pins' height, get a row for a repeater halfway across. Abutted, the pairs
# left 69.5 um of wire over the banks with no site on it. The three channels
# share what the strips, the macros and the site leave of the core width.
set key_site_gap [expr {round($::env(DENC_KEY_SITE_GAP_UM) / $site_width) * $site_width}]
set channel [expr {($core_right - $core_left - $west_strip - $east_strip
                    - 2 * $tag_width - 4 * $key_width - $key_site_gap) / 3.0}]
if {$channel < $::env(DENC_CHANNEL_MIN_UM)} {
  utl::error FLW 704 [format "Channels of %.2f um are below %s um." $channel $::env(DENC_CHANNEL_MIN_UM)]
}
utl::info FLW 705 [format "Core %.2f x %.2f um, channels %.2f um, key repeater site %.2f um." \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $channel $key_site_gap]

# Each pair faces its channel: the west macro is mirrored so that its pins
# point east. The tag pair and the first key pair abut back to back, and the
# key pairs stand the repeater site apart. The south row is also flipped
# top to bottom, so that in both rows the read data pins lie next to the band.
# The north row stands one M4 pitch or less below the core edge, with its
# pins on the M4 tracks.
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set north_y [expr {floor(($core_top - $row_height) / $m4_pitch) * $m4_pitch}]
set south_y $core_bottom
set rows [list \
  $north_y {MY R0}   [list [lrange $tags 0 1] [lrange $keys 0 1] [lrange $keys 2 3]] \
  $south_y {R180 MX} [list [lrange $tags 2 3] [lrange $keys 4 5] [lrange $keys 6 7]]]

foreach {y orients pairs} $rows {
  set x [expr {$core_left + $west_strip}]
  foreach pair $pairs gap [list 0 $key_site_gap 0] {
    lassign $pair west east
    lassign $orients west_orient east_orient
    set west_width [ord::dbu_to_microns [[$west getMaster] getWidth]]
    set east_width [ord::dbu_to_microns [[$east getMaster] getWidth]]

    place_macro -macro_name [$west getName] -location [list $x $y] -orientation $west_orient
    set x [expr {$x + $west_width + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation $east_orient
    set x [expr {$x + $east_width + $gap}]
  }
}

# -----------------------------------------------------------------------------
# Partition buffers
# -----------------------------------------------------------------------------

# One column in the middle of the east strip, centred on the band, with the
# pins facing west to the repacker. The buffers stand two keep-outs apart so
# that the grid straps over each one reach its end rails. Abutted, the straps
# stopped 1.6 um short of them.
set slot_width  [ord::dbu_to_microns [[[lindex $slots 0] getMaster] getWidth]]
set slot_height [ord::dbu_to_microns [[[lindex $slots 0] getMaster] getHeight]]
set slot_gap    [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
set column      [expr {[llength $slots] * ($slot_height + $slot_gap) - $slot_gap}]
set band_middle [expr {($north_y + $south_y + $row_height) / 2.0}]
set slot_x [expr {$core_right - ($east_strip + $slot_width) / 2.0}]
set slot_y [expr {$band_middle - $column / 2.0}]
foreach slot $slots {
  place_macro -macro_name [$slot getName] -location [list $slot_x $slot_y] -orientation R0
  set slot_y [expr {$slot_y + $slot_height + $slot_gap}]
}

# -----------------------------------------------------------------------------
# Placement status
# -----------------------------------------------------------------------------

# place_macro puts the pins on tracks, which can move a macro by a few nm
foreach inst [concat $tags $keys $slots] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 707 "[$inst getName] lies outside the core."
  }
  $inst setPlacementStatus FIRM
}
