# Enargite-PME top pme_top on ASAP7, with pme_part as a hardened block

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR    := $(PROJECT_DIR)/flow/pme_top
export FLOW_SCRIPTS    := $(PROJECT_DIR)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = pme_top
export DESIGN_NICKNAME  = pme_top

# sources and constraints
# The partition's own sources are left out, so that pme_part is the black box
# that its Liberty view describes.
export VERILOG_FILES    = $(shell python3 -c 'import json,sys; top, part = (json.load(open(name))["files"] for name in sys.argv[2:]); print(" ".join(sys.argv[1] + "/" + name for name in top if name not in part))' $(PROJECT_DIR) $(PROJECT_DIR)/designs/pme_top.json $(PROJECT_DIR)/designs/pme_part.json)
export SDC_FILE         = $(PROJECT_DIR)/constraints/pme_top.sdc
export TOP_SDC_FILE     = $(SDC_FILE)

# partition views, an early abstract of the placed partition until it is routed
PART_VIEWS             ?= $(PROJECT_DIR)/build/flow/pme_top/abstract
export ADDITIONAL_LEFS  = $(PART_VIEWS)/pme_part.lef
export ADDITIONAL_LIBS  = $(PART_VIEWS)/pme_part_slow.lib
export ADDITIONAL_GDS   = $(PART_VIEWS)/pme_part.gds

# corners
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/pme_part_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/pme_part_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT     = LVT RVT
export ADDER_MAP_FILE  :=
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
# Five squares of side s: the 3s x 2s rectangle less its north-east corner
# (s x s), held as a rectilinear die. The south row of partitions and the east
# margin set s, in whole um; at 114 um partitions 12 + 5 x 114 + 4 x 12 + 26 =
# 656 um <= 3s gives s = 219 um and an east margin of 27 um.
include $(PROJECT_DIR)/flow/outline.mk
export DIE_AREA        := $(call outline_value,top_die)
export CORE_AREA       := $(call outline_value,top_core)
export FOOTPRINT_TCL    = $(FLOW_SCRIPTS)/top_pin_placement.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macro_placement.tcl
export PART_CHANNEL
export PART_MARGIN
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL          = $(FLOW_SCRIPTS)/top_power_grid.tcl
export MESH_TCL         = $(TOP_FLOW_DIR)/mesh.tcl
export MESH_M9_OFFSET  := $(call outline_value,m9_offset)
export MESH_M9_NETS    := $(call outline_value,m9_nets)

# placement
export PLACE_DENSITY    = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_release.tcl
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/top_cts_setup.tcl
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/top_cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROOT_BUFFER = BUFx12_ASAP7_75t_L
# Repeaters from the port to the tree roots: on release 1.2's placement,
# BUFx12f in place of repair_clock_nets' BUFx6f took every arrival 21 ps
# earlier at the slow corner (BUFx16f 13 ps, BUFx24 5 ps later), so the top's
# mean insertion keeps its room at the wider partition outline (plan, Clocks).
export CLOCK_REPEATER_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_MAX_WIRE_LENGTH = 80
export PARTITION_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PARTITION_CLOCK_TOLERANCE = 12
# Sizes that a late partition's own feed may step up through before the
# top's registers are held back.
export PARTITION_CLOCK_SPEED_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export PORT_CLOCKS      = clk
export PORT_CLOCK_SKIP  = scan_* test_mode
export PORT_CLOCK_UNITS = g_pipe*.u_pix_port/*
export PORT_CLOCK_TOLERANCE = 15
export PORT_CLOCK_CLUSTER = 40
export PORT_CLOCK_WIRE_DELAY = 1.0
export PORT_CLOCK_TAP_DELAY = 30
export PORT_CLOCK_PASSES = 4
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PORT_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_SLEW_TARGET = 55
export CLOCK_SLEW_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Hold margin over the 8 ps uncertainty before routing: signoff's 5 ps and the
# 3.6 ps by which shift links drift from the tree stage's estimate to
# signoff's extraction (95% of SI pins), rounded up. The ECO brings every
# functional path to its own 18 ps on the routed extraction (TOP_ECO_HOLD_MARGIN,
# which covers the 5.6 ps drift of D pins and flat timing's earlier
# reference), so this margin only has to hold the shift links, which the ECO
# judges at less. At 17 ps, as until release 1.3's first tops, a shift link
# between two flops on one leaf with no wire between them read 12.8 to 13.0 ps
# and took a hold cell each: with the feed registers set beside the partition
# pins and the pixel ports kept whole, 328 hold chains ended on SI pins at the
# tree stage against 104 in release 1.2 (trial top13t).
export HOLD_SLACK_MARGIN = 10
# Setup margin of the tree and global-route repairs: signoff's setup is to
# stay at release 1.1's +28.6 ps or above. With 10 ps here, top12 came out of
# detailed routing at +7.7 ps and signed off at +8.3 ps, on a wire-buffered
# path from u_qp_map.offset_valid[6] to u_qp_map.return_offset[41]; the
# routed figure came within 3 ps of the estimate's margin, so the margin is
# the floor of +28.6 ps and 5 ps for that spread.
export SETUP_SLACK_MARGIN = 35
# Routed slews came out up to 21% over the placement estimate (387 ps on a
# 320 ps limit), so repair aims below the limit.
export SLEW_MARGIN      = 25

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# scan
# Chain 16 takes the clk registers and chain 17 the csr_clk ones. Synchronizer
# first stages stay plain flops off the chains, and second stages never end one.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_PLAIN       = *_sync.meta*
export SCAN_INNER       = *_sync.q* *_sync.rst_sync_n*
export SCAN_CHAINS      = 2
export SCAN_FIRST_CHAIN = 16
export SCAN_CLOCKS      = clk csr_clk
export SCAN_ORDER       = nearest
export SCAN_REGROUP     = 1
export SCAN_ENDS        = g_pipe[3].u_feed/part_rst_n$$_SDFF_PN0_ u_qp_map.capture_energy[7]$$_DFF_P_ \
                          u_csr_port.request_pin$$_DFF_P_ u_csr_port.access_data[14]$$_DFFE_PP_
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export SCAN_PORT_ENABLE = test_mode
export SCAN_PORT_GATE   = AND2x2_ASAP7_75t_R
