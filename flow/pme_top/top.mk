# Top pme_top through OpenROAD-flow-scripts; outputs under build/flow/pme_top

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    ?= $(TOP_ROOT)/build/flow/pme_top
override TOP_WORK := $(abspath $(TOP_WORK))
TOP_RESULTS := $(TOP_WORK)/results/asap7/pme_top/base
# placed and repaired for setup, the database that later steps read
TOP_PLACED  := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_CORES   ?= 4
PART_PLACED ?= $(TOP_ROOT)/build/flow/pme_part/results/asap7/pme_part/base/3_place.odb
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# partition views: the routed hand-off once part-views has written it, else the
# early abstract of the placed partition
PART_FINAL_DIR ?= $(TOP_ROOT)/build/flow/pme_part/results/asap7/pme_part/base
PART_VIEWS_DIR ?= $(TOP_ROOT)/build/flow/pme_part_views
override PART_FINAL_DIR := $(abspath $(PART_FINAL_DIR))
override PART_VIEWS_DIR := $(abspath $(PART_VIEWS_DIR))
TOP_PART_VIEWS ?= $(if $(wildcard $(PART_VIEWS_DIR)/pme_part.gds),$(PART_VIEWS_DIR),$(TOP_WORK)/abstract)
override TOP_PART_VIEWS := $(abspath $(TOP_PART_VIEWS))

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# TOP_RTL and TOP_SDC take the place of the tree's top sources, for a run on a
# partition built from other sources than those in the tree.
TOP_SDC ?= $(TOP_ROOT)/constraints/pme_top.sdc
override TOP_SDC := $(abspath $(TOP_SDC))

TOP_MAKE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/pme_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) \
  PART_VIEWS=$(TOP_PART_VIEWS) \
  SDC_FILE=$(TOP_SDC) \
  'DONT_USE_CELLS=$(TOP_DONT_USE)' \
  $(if $(TOP_RTL),VERILOG_FILES='$(TOP_RTL)')

.PHONY: part-views top-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-timing top-ir top-image top-early top-clean top-port-latency

# hand-off views of the routed partition, one session for each corner
part-views:
	mkdir -p $(PART_VIEWS_DIR)
	rm -f $(PART_VIEWS_DIR)/pme_part.spef
	if [ -f $(PART_FINAL_DIR)/6_final.spef ]; then cp $(PART_FINAL_DIR)/6_final.spef $(PART_VIEWS_DIR)/pme_part.spef; fi
	for corner in slow:SS typical:TT fast:FF; do \
	  name=$${corner%%:*}; kit=$${corner##*:}; \
	  VIEWS_CORNER=$$name VIEWS_DIR=$(PART_VIEWS_DIR) VIEWS_ODB=$(PART_FINAL_DIR)/6_final.odb \
	  VIEWS_SPEF=$(PART_VIEWS_DIR)/pme_part.spef RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  VIEWS_LIBS="$$(ls $(TOP_LIB_DIR)/asap7sc7p5t_*_*VT_$${kit}_nldm_2*.lib*) $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_LIB_DIR)/fakeram_256x128.lib" \
	  PART_SDC_FILE=$(TOP_ROOT)/constraints/pme_part.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads $(TOP_CORES) -exit $(TOP_ROOT)/flow/scripts/part_views.tcl \
	    > $(PART_VIEWS_DIR)/views_$$name.log 2>&1 || exit 1; \
	done
	python3 $(TOP_ROOT)/flow/scripts/abstract_obs.py $(PART_VIEWS_DIR)/pme_part.lef
	cp $(PART_FINAL_DIR)/6_final.gds $(PART_VIEWS_DIR)/pme_part.gds
	cp $(PART_FINAL_DIR)/6_final.v $(PART_VIEWS_DIR)/pme_part.v
	grep -h "^Insertion" $(PART_VIEWS_DIR)/views_*.log

# one session for each corner of the partition's views
top-abstract:
	mkdir -p $(TOP_WORK)/abstract
	cp $(PART_PLACED) $(TOP_WORK)/abstract/part_placed.odb
	for corner in slow:SS typical:TT fast:FF; do \
	  name=$${corner%%:*}; kit=$${corner##*:}; \
	  ABSTRACT_CORNER=$$name ABSTRACT_DIR=$(TOP_WORK)/abstract ABSTRACT_ODB=$(TOP_WORK)/abstract/part_placed.odb \
	  ABSTRACT_LIBS="$$(ls $(TOP_LIB_DIR)/asap7sc7p5t_*_*VT_$${kit}_nldm_2*.lib*) $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_LIB_DIR)/fakeram_256x128.lib" \
	  PART_SDC_FILE=$(TOP_ROOT)/constraints/pme_part.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads $(TOP_CORES) -exit $(TOP_ROOT)/flow/scripts/top_abstract.tcl \
	    > $(TOP_WORK)/abstract/abstract_$$name.log 2>&1 || exit 1; \
	done

top-synth:
	$(TOP_MAKE) synth

top-floorplan:
	$(TOP_MAKE) floorplan

top-place:
	$(TOP_MAKE) place place_repair_timing

# clock tree against the partitions' insertion, repair at both corners
top-cts:
	$(TOP_MAKE) cts

# judged here before detailed routing
top-grt:
	$(TOP_MAKE) $(TOP_RESULTS)/5_1_grt.odb

top-route:
	$(TOP_MAKE) route

# Hold and setup ECO on the routed top, as for the partition; it keeps the
# flow's routed database as 5_2_route_pre_eco.odb and starts from it. It reads
# the SDC in func mode: with no mode named, test_mode is free and opens paths
# to scan_out[16] and [17] through their gates that no mode times (-638 ps at
# global route), which the ECO would chase with a full reroute.
# The ECO moves the port taps back to the mean on the extracted wires
# (tap_trim.tcl). Setup repair there sizes and swaps only: its rebuffering builds trees from
# the incremental global route, which reached only one of the two pins of a
# net into a partition and stopped (RSZ-0074).
# The hold margin covers flat timing as well as the top's own: flat timing
# counts the pixel inputs' budget from the mean of every register, the
# partitions' included, and read the pixel-input hold paths 7.4 ps worse than
# the top alone in the closing run (-5.4 ps flat against +2.0 ps at signoff,
# FF); the ECO's own extraction read 3.5 ps better than signoff's there.
# Inside the ECO the stage also repairs slew on the extracted wires, and hold
# in shift (shift_hold.tcl).
# A last hold pass counts the pixel inputs' minimum input delay 10 ps
# earlier (port_hold.tcl), with the delay cells barred: flat timing's reference
# register was clocked 6.4 ps before the top's at FF in release 1.0, and the
# rest covers the spread between the stage's extraction and signoff's.
TOP_ECO_PORT_HOLD_EXTRA ?= 10
# Hold uncertainty on the partitions' clock pins in the Vt swap stage: the
# SDC's 8 ps and the most that a partition input reads better through the
# views than in flat timing at FF, 5.55 ps on release 1.2's top with the
# boundary arcs timed on the netlist (views-top-pins), rounded up. Release
# 1.2's views lost 14.8 ps, and the stage used 23 ps then.
TOP_ECO_VT_PARTITION_UNCERTAINTY ?= 14
# Hold that the routed top's last links must read after the Vt swap: the 5 ps
# asked of signoff and flat timing, the 0.7 ps of flat loss on shift paths,
# and 2 ps to spare.
TOP_ECO_VT_HOLD_TARGET ?= 8
# Clock pin slew at SS above which the routed top's clock driver takes a
# faster flavor: signoff's limit of 60 ps at TT read 0.854 of SS on a
# driver-bound csr_clk pin (64.1 against 75.1 ps in top14b), but 0.919 on the
# wire-bound leaf of porttap_clk_0 (60.35 against 65.65 ps in run clean14),
# where 60 ps at TT is 65.3 ps at SS; 64 leaves 1.3 ps, as the stage's
# extraction is signoff's.
TOP_ECO_VT_CLOCK_SLEW ?= 64
# Data pin slew at SS above which the routed top's driver takes a faster
# flavor: the slow Liberty's 320 ps less 2.5%, as the stage's extraction read
# _8105_/A at signoff's 332.46 ps in run clean14.
TOP_ECO_VT_DATA_SLEW ?= 312
TOP_ECO_HOLD_MARGIN  ?= 18
# Shift links on the stage's extraction: signoff's 5 ps, the 3.5 ps by which
# the stage's extraction read hold better than signoff's (pixel inputs of the
# closing run), and 1.5 ps to spare. Functional paths keep 18 ps.
TOP_ECO_SHIFT_HOLD_MARGIN ?= 10
# The ECO's own extraction read the routed setup within 1 ps of signoff's
# (top12: +8.29 against +8.3 ps), so its setup pass aims at release 1.1's
# +28.6 ps floor with a little over 1 ps to spare, by sizing and Vt only.
TOP_ECO_SETUP_MARGIN ?= 30
TOP_ECO_SETUP_FLAGS  ?= -skip_buffering -skip_gate_cloning
TOP_ECO_SLEW_MARGIN  ?= 20
# Clock pins at SS above which the ECO splits a leaf, before its reroute,
# once the drivers over TOP_ECO_CLOCK_SLEW_RESIZE are sized (port taps too,
# flow/scripts/clock_resize.tcl). At 60 ps the split took registers off four
# port taps, and four of them stood 48.1 ps from the mean at signoff (limit
# 47.15 ps, trial top13t's third ECO).
TOP_ECO_CLOCK_SLEW_TARGET ?= 68
# Signoff's 60 ps at TT is about 70.4 ps at SS (64.06 against 75.14 ps on
# the same pin of top14b), and the full reroute moved a pin by up to 10.3 ps
# (clock_resize.tcl): drivers of pins over 60 ps at SS are sized up first.
TOP_ECO_CLOCK_SLEW_RESIZE ?= 60
# Clock nets with pins still over this slew at SS once their drivers are
# sized take wires of twice the width and spacing for the reroute
# (flow/scripts/clock_wide.tcl): in run clean14 porttap_clk_0, a BUFx24 at
# 67.4 ps, read 60.35 ps at TT at signoff. In run clean15 the rule took it
# to 66.2 ps at SS after the reroute, and signoff read 61.54 ps at TT: the
# rule did not bring that leaf under the limit. In run clean16 the deck
# failed 22 M4 and 4 M5 shapes near that tap whose width is twice the
# minimum (M4.W.3, M5.W.3), all on the wires of the rule's two nets; the
# clock clone below keeps the leaf under on its own: without the rule, the
# ECO on clean16's routed top read every clock pin within 56.09 ps at TT at
# signoff, so the rule is off. Runs clean15 and clean16 (commit 97be9a6)
# used 60.
TOP_ECO_CLOCK_WIDE_SLEW ?= 0
# Clock nets with pins still over this slew at SS behind a BUFx24, the
# largest buffer, once the taps are trimmed, have half their loads moved onto
# a copy of the driver fed from its input (flow/scripts/clock_clone.tcl): the
# wide rule left porttap_clk_0 at 61.54 ps at TT in run clean15, and with the
# clone the top's clock pins read at most 56.61 ps at TT in run clean16.
TOP_ECO_CLOCK_CLONE_SLEW ?= 60
# Nets that the ECO's design repair makes have no extracted wire in the
# stage; they are judged at the placement estimate times the largest routed
# over estimated slew measured on top14 (1.88, flow/scripts/eco_new_nets.tcl),
# against the slow Liberty's 320 ps less ECO_SLEW_MARGIN.
ECO_NEW_NET_SLEW_FACTOR ?= 1.9
ECO_NEW_NET_SLEW_LIMIT  ?= 320
top-eco:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/part_eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_SDC_FILE=$(TOP_SDC) TOP_MODE=func ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  'ECO_SETUP_FLAGS=$(TOP_ECO_SETUP_FLAGS)' ECO_TAP_TRIM=1 \
	  ECO_REPAIR_DESIGN=1 ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CLOCK_SLEW_TARGET=$(TOP_ECO_CLOCK_SLEW_TARGET) ECO_CLOCK_SLEW_RESIZE=$(TOP_ECO_CLOCK_SLEW_RESIZE) ECO_CLOCK_WIDE_SLEW=$(TOP_ECO_CLOCK_WIDE_SLEW) ECO_CLOCK_CLONE_SLEW=$(TOP_ECO_CLOCK_CLONE_SLEW) ECO_NEW_NET_SLEW_FACTOR=$(ECO_NEW_NET_SLEW_FACTOR) ECO_NEW_NET_SLEW_LIMIT=$(ECO_NEW_NET_SLEW_LIMIT) ECO_SHIFT_HOLD=1 ECO_SHIFT_HOLD_MARGIN=$(TOP_ECO_SHIFT_HOLD_MARGIN) \
	  ECO_PORT_HOLD_EXTRA=$(TOP_ECO_PORT_HOLD_EXTRA) ECO_GLOBAL_ROUTE=whole
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/hold_vt_swap.tcl RUN_LOG_NAME_STEM=5_2_eco_vt \
	  ECO_SDC_FILE=$(TOP_SDC) TOP_MODE=func ECO_VT_HOLD_TARGET=$(TOP_ECO_VT_HOLD_TARGET) ECO_VT_CLOCK_SLEW=$(TOP_ECO_VT_CLOCK_SLEW) ECO_VT_DATA_SLEW=$(TOP_ECO_VT_DATA_SLEW) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_VT_PARTITION_UNCERTAINTY=$(TOP_ECO_VT_PARTITION_UNCERTAINTY)
	$(TOP_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# final report and GDS, merged with the partition's
top-final:
	$(TOP_MAKE) $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_final_outputs.tcl RUN_LOG_NAME_STEM=6_outputs
	$(TOP_MAKE) do-gds

# each mode and corner in a session of its own, at a stage (TIMING_STAGE =
# place, cts, grt or final)
TIMING_STAGE ?= place
TIMING_ODB_place := $(TOP_PLACED)
TIMING_ODB_cts   := $(TOP_RESULTS)/4_cts.odb
TIMING_ODB_grt   := $(TOP_RESULTS)/5_1_grt.odb
TIMING_ODB_final := $(TOP_RESULTS)/6_final.odb
TIMING_CORNERS ?= $(if $(filter place,$(TIMING_STAGE)),slow,slow fast)

top-timing:
	mkdir -p $(TOP_WORK)/timing
	for mode in func iso shift; do for corner in $(TIMING_CORNERS); do \
	  kit=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  TOP_MODE=$$mode TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=$$corner \
	  TIMING_ODB=$(TIMING_ODB_$(TIMING_STAGE)) TOP_SDC_FILE=$(TOP_SDC) \
	  TIMING_SPEF=$(TOP_RESULTS)/6_final.spef \
	  TIMING_LIBS="$$(ls $(TOP_LIB_DIR)/asap7sc7p5t_*_*VT_$${kit}_nldm_2*.lib*) $(TOP_PART_VIEWS)/pme_part_$$corner.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads $(TOP_CORES) -exit $(TOP_ROOT)/flow/scripts/top_timing.tcl \
	    > $(TOP_WORK)/timing/$(TIMING_STAGE)_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	grep -H "^wns\|^tns\|^hold\|^setup_" $(TOP_WORK)/timing/$(TIMING_STAGE)_*.log

# bump list for signoff, and the early drop of the grid with it
top-ir:
	python3 $(TOP_ROOT)/flow/pme_top/bumps.py --tcl $(TOP_WORK)/bumps.tcl
	mkdir -p $(TOP_WORK)/ir
	IR_ODB=$(TOP_PLACED) BUMPS_TCL=$(TOP_WORK)/bumps.tcl IR_DIR=$(TOP_WORK)/ir \
	  openroad -no_init -threads $(TOP_CORES) -exit $(TOP_ROOT)/flow/scripts/top_early_ir.tcl > $(TOP_WORK)/ir/early_ir.log 2>&1

top-image:
	cd $(TOP_WORK) && IMAGE_ODB=$(TOP_PLACED) IMAGE_FILE=$(TOP_WORK)/pme_top_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_ROOT)/flow/scripts/top_image.tcl > $(TOP_WORK)/image.log 2>&1

top-early:
	cd $(TOP_ROOT) && signoff run signoff/pme_top.toml --early $(TOP_PLACED) \
	  --out build/signoff_runs/top_early

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# port registers' clock arrival against the mean and the port budgets'
# reference pin, at SS and FF, on a signoff run's layout and parasitics
LATENCY_RUN ?= $(TOP_ROOT)/build/signoff/pme_top
top-port-latency:
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; kit=$${pair##*:}; \
	  LATENCY_LIBS="$$(ls $(TOP_LIB_DIR)/asap7sc7p5t_*_[LR]VT_$${kit}_nldm_2*.lib*) $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_LIB_DIR)/fakeram_256x128.lib $(TOP_PART_VIEWS)/pme_part_$$corner.lib" \
	  LATENCY_ODB=$(LATENCY_RUN)/layout/final.odb LATENCY_SPEF=$(LATENCY_RUN)/parasitics/$$kit.spef \
	  LATENCY_SDC=$(TOP_SDC) TOP_MODE=func \
	    openroad -no_init -threads 2 -exit $(TOP_ROOT)/flow/scripts/port_latency.tcl > $(LATENCY_RUN)/port_latency_$$kit.log 2>&1; \
	  grep -q "^LATENCY pipe 7" $(LATENCY_RUN)/port_latency_$$kit.log || { tail -3 $(LATENCY_RUN)/port_latency_$$kit.log; exit 1; }; \
	  echo "$$kit:"; grep "^LATENCY" $(LATENCY_RUN)/port_latency_$$kit.log; \
	done
