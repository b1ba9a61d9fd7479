# =============================================================================
# pre_grt.tcl  Global-route capacity of the upper signal layers
# =============================================================================

# The platform derates every routing layer by 25% for the detailed router.
# M6 and M7 carry the clock trunks and the wires that cross the repacker
# column to the east pins, and they hold little else: 17% and 3% of their
# derated capacity in the first global route of the 9bbf57d trial. After the
# first repair at global route that trial's reroute ended with 591 gcell
# overflows, 543 of them on M6 and M7 west of the repacker macros (x 270 to
# 280 um, y 120 to 150 um), where 2,533 cells already stood on 512 um2 at the
# tree stage (run record 048), and the router itself proposed a derating of
# 9%. M6 and M7 are derated by 10% here; M2 to M5 keep the platform's 25%.
set_global_routing_layer_adjustment M6-M7 0.10
