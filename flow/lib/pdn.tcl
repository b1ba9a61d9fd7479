# =============================================================================
# pdn.tcl  Power grid of the DENC block
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.800 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 10.80 -offset 2.000

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays break the V6 and V8 spacing rules, so the cut
# pitch is set on these two connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# M5 straps cross the macros' M4 supply rails, M6 joins them to the M7 straps
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram7_256x256} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 1.000
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# Partition buffers
# The sign-off drop analysis counts about 7 mW for each 8.36 um wide buffer
# (its Liberty power and the stated macro power) and feeds it in at the
# macro's centre. At the SRAMs' strap pitch that node lay 2.5% below
# the supply (run 015), so these macros get four times the M5 straps, twice
# the M6 straps and their own M7 straps down to the M8 grid.
define_pdn_grid -name buffers -macro -voltage_domains CORE \
  -cells {fakeregfile_128x64} \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"

add_pdn_stripe -grid buffers -layer M5 -width 0.120 -spacing 0.072 -pitch 0.675 -offset 0.300
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70  -offset 0.513
add_pdn_stripe -grid buffers -layer M7 -width 0.544 -spacing 0.800 -pitch 2.70  -offset 0.300

add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}
