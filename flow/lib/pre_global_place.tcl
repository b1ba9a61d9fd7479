# =============================================================================
# pre_global_place.tcl  Steiner model of timing-driven global placement
# =============================================================================

# Timing-driven global placement weights its nets from Steiner estimates.
# With fitted values (run 035's, then those of layer_rc.tcl) it drew the
# dictionary output logic up to 165 um away from its registers, and
# placement ended at -243 and -274 ps, where the platform's values gave
# -4.2 ps (run record 046). This step alone keeps the platform's values. The
# placement repair and every later stage read the fitted ones.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock  -resistance 5.13971E-02 -capacitance 1.44549E-01
