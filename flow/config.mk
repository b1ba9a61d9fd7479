# =============================================================================
# config.mk  ORFS settings of the DENC block
# =============================================================================

DENC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME        = denc
export DESIGN_NICKNAME    = denc
export PLATFORM           = asap7

export VERILOG_FILES     ?= $(sort $(wildcard $(DENC_ROOT)/rtl/*.v))
export SDC_FILE           = $(DENC_ROOT)/constraints/denc_flow.sdc

# SDC_FILE is erased before clock tree synthesis, so the hooks read this one.
export DENC_SDC_FILE      = $(DENC_ROOT)/constraints/denc_flow.sdc
export DENC_FLOW_LIB      = $(DENC_ROOT)/flow/lib

# -----------------------------------------------------------------------------
# Kit and libraries
# -----------------------------------------------------------------------------

export DENC_MACROS        = fakeram_256x128 fakeram7_256x256 fakeregfile_128x64
export ADDITIONAL_LEFS    = $(foreach macro,$(DENC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(DENC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The first flavour gives the flops, ties and clock buffers. DONT_USE_CELLS
# stands on make's command line, because the platform overwrites it. The
# clock-driver stage and the steps that read its layout add RVT on make's
# command line (LAYOUT_VT in the Makefile).
export ASAP7_USE_VT       = LVT SLVT
export DENC_SLVT_MAX_PCT  = 35

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fakeregfile has no layout, so the merge must accept empty cells.
export GDS_ALLOW_EMPTY    = fake.*

export LAYER_PARASITICS_FILE = $(DENC_FLOW_LIB)/setup.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export CORNER                 = WC
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) and Yosys's generic ABC pass leave wide
# compares and sums slow at this size, so only the library mapping runs.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core is sized from the macro area and the standard-cell area at the
# planned utilization, then snapped to the site and row grid. The cell area is
# the one measured on the frozen netlist at the end of the clock tree stage,
# hold buffers aside: 11,088 um2 of cells and taps after scan, placement
# repair, the clock tree and setup repair (run record 011). C13 added about
# 1,600 cells, and the outline was kept (run record 016 measures 55.87%).
export DENC_UTILIZATION    = 0.56
export DENC_ASPECT         = 1.3
export DENC_CELL_AREA_UM2  = 11088
export DENC_MACRO_AREA_UM2 := $(shell awk 'BEGIN { print 4 * 16.72 * 84.0 + 8 * 33.25 * 84.0 + 4 * 8.36 * 33.6 }')
export DENC_CORE_MARGIN_UM = 1.08

DENC_CORE_AREA_UM2 := $(shell awk 'BEGIN { print ($(DENC_MACRO_AREA_UM2) + $(DENC_CELL_AREA_UM2)) / $(DENC_UTILIZATION) }')
# The outline is the die, so the die takes the aspect and the core width
# follows from it after the margins.
DENC_CORE_HEIGHT   := $(shell awk 'BEGIN { printf "%.3f", int(sqrt($(DENC_CORE_AREA_UM2) / $(DENC_ASPECT)) / 0.270 + 0.5) * 0.270 }')
DENC_CORE_WIDTH    := $(shell awk 'BEGIN { printf "%.3f", int((($(DENC_CORE_HEIGHT) + 2 * $(DENC_CORE_MARGIN_UM)) * $(DENC_ASPECT) - 2 * $(DENC_CORE_MARGIN_UM)) / 0.054 + 0.5) * 0.054 }')
DENC_DIE_WIDTH     := $(shell awk 'BEGIN { printf "%.3f", $(DENC_CORE_WIDTH) + 2 * $(DENC_CORE_MARGIN_UM) }')
DENC_DIE_HEIGHT    := $(shell awk 'BEGIN { printf "%.3f", $(DENC_CORE_HEIGHT) + 2 * $(DENC_CORE_MARGIN_UM) }')

export DIE_AREA  = 0 0 $(DENC_DIE_WIDTH) $(DENC_DIE_HEIGHT)
export CORE_AREA = $(DENC_CORE_MARGIN_UM) $(DENC_CORE_MARGIN_UM) \
                   $(shell awk 'BEGIN { print $(DENC_CORE_MARGIN_UM) + $(DENC_CORE_WIDTH), $(DENC_CORE_MARGIN_UM) + $(DENC_CORE_HEIGHT) }')

# Strips and channels (um)
export DENC_WEST_STRIP_UM  = 35
export DENC_EAST_STRIP_UM  = 40
export DENC_CHANNEL_MIN_UM = 12
export DENC_KEY_SITE_GAP_UM = 6

# Row keep-out beside every macro (um). The flow erases its own variables
# after the floorplan, so the later hooks read the DENC copies.
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.08
export DENC_MACRO_HALO_X   = $(MACRO_ROWS_HALO_X)
export DENC_MACRO_HALO_Y   = $(MACRO_ROWS_HALO_Y)

export MACRO_PLACEMENT_TCL = $(DENC_FLOW_LIB)/floorplan.tcl
export IO_CONSTRAINTS      = $(DENC_FLOW_LIB)/pins.tcl
export PDN_TCL             = $(DENC_FLOW_LIB)/pdn.tcl

# Pins
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PRE_IO_PLACEMENT_TCL = $(DENC_FLOW_LIB)/pin_exclude.tcl

# Layers
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

export DENC_SCAN_CHAINS    = 12

# Flops are swapped before the grid is built and stitched once their places
# are known
export POST_FLOORPLAN_TCL            = $(DENC_FLOW_LIB)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DENC_FLOW_LIB)/post_place_skip_io.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The repeater sites between the key pairs are blocked while the cells are
# spread and freed for placement repair (flow/lib/buffer_sites.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DENC_FLOW_LIB)/pre_place.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.55

# Slew is repaired to 10% under the 75 ps limit, since the routed wires read
# slower at sign-off than the estimates of the repair stages
export SLEW_MARGIN            = 10
export TNS_END_PERCENT        = 100

# Longest wire that repair_design leaves between repeaters, in every stage
# (flow/lib/setup.tcl). The weakest repair buffer, BUFx2_ASAP7_75t_L, drives
# 45.5 um of the fitted signal model (38.65 ohm and 0.190 fF a micron) into
# the next one within 67.5 ps at SS, the limit less SLEW_MARGIN, from an
# input edge of 67.5 ps. The value is 10% shorter, in whole microns, because
# the model reads nets among dense neighbours up to a fifth light. It still
# holds on the 22 ohm and 0.223 fF a micron that the slow nets of the release
# layout carry on sign-off's extraction (41.9 um). Derived by make layer-fit
# with OpenSTA on the kit's Liberty (Run 040: layer model correlated with
# sign-off's extraction).
#
# The limit is left empty, so repair_design runs without it. With 40 um each
# repair at global route put hundreds of repeaters over the macros, the moves
# off the macros took them to the bank edges, and the incremental global
# route after the moves stalled for over 40 minutes in two runs; the
# placement also lost 65 ps and the tree stage's utilization left its band
# (run record 047).
export DENC_MAX_WIRE_UM       =

export PRE_GLOBAL_PLACE_TCL   = $(DENC_FLOW_LIB)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(DENC_FLOW_LIB)/post_global_place.tcl

# Port buffers go to their pins ahead of placement repair, so that the long
# wire of a far port lies inside, where repair_design buffers it
export PRE_RESIZE_TCL         = $(DENC_FLOW_LIB)/port_buffers.tcl

# Nets from one key channel to the other get a repeater in the site
# between the key pairs, after the repeaters are legalized
export POST_DETAIL_PLACE_TCL  = $(DENC_FLOW_LIB)/post_detail_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, so timing repair waits for the hook that
# reads the constraints again with propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export PRE_CTS_TCL            = $(DENC_FLOW_LIB)/clock.tcl
export POST_CTS_TCL           = $(DENC_FLOW_LIB)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Small leaf clusters of strong LVT buffers are meant to keep every clock pin
# within the 50 ps transition limit at SS. Run 016 still had 19 pins up to
# 99.6 ps at SS, the worst at the inputs of slew-repair buffers at the end of
# long branch wires. The flow's own clock-net repair is left out, since the
# hook repairs clock slew after the gate moves (post_cts.tcl).
# The clock gates count as macro sinks, which the builder clusters four at a
# time over up to 168 um unless told otherwise.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 \
                  -sink_clustering_max_diameter 30 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
                  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L -apply_ndr none

# Metrics reports time paths from the scan enable, which gates the clock
# ahead of the port budgets' reference pin, and do not finish.
export SKIP_REPORT_METRICS    = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Clock nets above the leaf stage
export MIN_CLK_ROUTING_LAYER  = M6

# The global router leaves parts of some clock trunks on M4 and M5. The
# trunk step (flow/lib/clock_trunks.tcl, make route) moves their guides up
# to M6 and M7, routes the trunks alone and fixes their wires in 5_1_grt.odb,
# so the detailed router routes every other net around them. Its pass counts
# can miss a marker beside a fixed trunk, so the layout is checked after it.
export POST_DETAIL_ROUTE_TCL   = $(DENC_FLOW_LIB)/clock_trunk_spacing.tcl

# The stock repair at global route leaves wire repeaters over the macros,
# where the detailed placer cannot reach a row, so the hook repairs and moves
# them off before each legalization.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(DENC_FLOW_LIB)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL   = $(DENC_FLOW_LIB)/post_grt.tcl
