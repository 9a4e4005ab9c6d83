# Masking partition pme_part on ASAP7

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PART_FLOW_DIR   := $(PROJECT_DIR)/flow/pme_part
export FLOW_SCRIPTS    := $(PROJECT_DIR)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = pme_part
export DESIGN_NICKNAME  = pme_part

# sources and constraints
PART_RTL               ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/designs/pme_part.json))
export VERILOG_FILES    = $(PART_RTL)
export SDC_FILE         = $(PROJECT_DIR)/constraints/pme_part.sdc
export PART_SDC_FILE    = $(SDC_FILE)

# SRAMs
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_SCRIPT         = $(FLOW_SCRIPTS)/synth.tcl
export ASAP7_USE_VT         = LVT RVT SLVT
export ADDER_MAP_FILE      :=
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export CLOCK_GATE_MIN_FLOPS = 4
export CLOCK_GATE_EXCLUDE   = u_ingress.entry_*

# floorplan
include $(PROJECT_DIR)/flow/outline.mk
export DIE_AREA        := $(call outline_value,part_die)
export CORE_AREA       := $(call outline_value,part_core)
export FOOTPRINT_TCL    = $(FLOW_SCRIPTS)/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_placement.tcl
export MACRO_PLACE_HALO = 2 4
export MACRO_STACK_GAP  = 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 4
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_TCL          = $(FLOW_SCRIPTS)/power_grid.tcl
export POST_PDN_TCL     = $(FLOW_SCRIPTS)/supply_pins.tcl
export SUPPLY_COLUMN_OFFSET := $(call outline_value,supply_offset)
export SUPPLY_COLUMN_PITCH  := $(call outline_value,supply_pitch)
export SUPPLY_COLUMN_WIDTH
export VIA_PAD_LAYERS      = M4

# placement
export PLACE_DENSITY    = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS      = 2
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree
# The tree is built in SLVT from the root to the taps, since a mixed tree
# scales differently from SS to FF and the port registers drifted 40 ps early
# at FF. Clock gates over 120 registers are split by placement ahead of the
# tree (clock_gate_split.tcl). The tree builder pads no branch with delay
# buffers (-no_insertion_delay) and hangs no dummy loads on the leaves; a
# BUFx16f root buffer, which the builder took for every level, and gates split
# at 60 registers had raised the tree's power from 3.96 to 6.17 mW. Derivation
# in the plan, "Clocking".
export PRE_CTS_TCL      = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL     = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load \
                          -macro_clustering_size 10 -macro_clustering_max_diameter 40 \
                          -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export CLOCK_GATE_SPLIT = 120
export CLOCK_GATE_MASTER = ICGx2_ASAP7_75t_SL
export CLOCK_WIRE_LAYER = M5
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_MAX_WIRE_LENGTH = 80
export PORT_CLOCKS      = clk
export PORT_CLOCK_SKIP  = scan_en
export PORT_CLOCK_TOLERANCE = 15
export PORT_CLOCK_CLUSTER = 40
export PORT_CLOCK_WIRE_DELAY = 1.0
export PORT_CLOCK_TAP_DELAY = 30
export PORT_CLOCK_PASSES = 4
export PORT_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export PORT_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export CLOCK_SLEW_TARGET = 55
export CLOCK_SLEW_BUFFERS = BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# scan order
# Chains are stitched by clock gate and placement cluster after global
# placement, and regrouped by clock leaf once the tree is built. Their ends
# stay the flops that release 1.1 put there.
export SCAN_GROUP_SIZE  = 30
export SCAN_ENDS        = a_write_data[15]$$_DFFE_PP_ u_combine.gather0[118]$$_DFFE_PP_ \
                          u_combine.c_read_data[35]$$_DFFE_PP_ u_combine.pending_word[123]$$_DFFE_PP_
export SCAN_REGROUP     = 1

# hold repair
# Margin over the 8 ps uncertainty: 4 ps of drift from the tree stage's
# estimate to signoff's extraction (19 endpoints in 20 drift less), 5 ps asked
# of signoff, and 5.2 ps that flat timing reads worse inside a partition than
# the partition alone (release 1.1). The routed ECO takes the rest of the
# drift, with the true parasitics.
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 20
