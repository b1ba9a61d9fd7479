# =============================================================================
# connect.tcl  Supply pins of the cells that a stage added
# =============================================================================

# Buffers that timing-driven placement and repair insert join no supply net
# until the flow's final report, so each stage's database is connected here.
global_connect
