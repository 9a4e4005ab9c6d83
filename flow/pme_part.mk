# Partition pme_part through OpenROAD-flow-scripts; outputs under build/flow/pme_part

PART_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PART_WORK    := $(PART_ROOT)/build/flow/pme_part
PART_RESULTS := $(PART_WORK)/results/asap7/pme_part/base
PART_CORES   ?= 4

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PART_MAKE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PART_ROOT)/flow/pme_part/config.mk \
  WORK_HOME=$(PART_WORK) \
  NUM_CORES=$(PART_CORES) \
  'DONT_USE_CELLS=$(PART_DONT_USE)' \
  $(if $(PART_RTL),PART_RTL='$(PART_RTL)')

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-eco part-final part-check part-early part-image part-image-final part-clean part-timing part-flow part-run

part-synth:
	$(PART_MAKE) synth

part-floorplan:
	$(PART_MAKE) floorplan

part-place:
	$(PART_MAKE) place

part-cts:
	$(PART_MAKE) cts

part-grt:
	$(PART_MAKE) $(PART_RESULTS)/5_1_grt.odb

part-route:
	$(PART_MAKE) $(PART_RESULTS)/5_2_route.odb

# Hold and setup ECO on the routed database, then fill, final report and GDS again.
# The ECO keeps the flow's routed database as 5_2_route_pre_eco.odb and starts from it.
# Its hold margin is 0.5 ps of drift from the stage's extraction to signoff's, the
# 5 ps asked of signoff and the 5.2 ps that flat timing loses inside a partition.
ECO_HOLD_MARGIN  ?= 11
ECO_SETUP_MARGIN ?= 5
# Design repair on the extracted wires: part13's scan-enable net reached 0.34 ns
# of slew at SS on 39 pins (limit 0.32 ns) once routed.
ECO_REPAIR_DESIGN ?= 1
ECO_SLEW_MARGIN  ?= 20
# clock pins split off on the routed wires above this slew at SS (part_eco.tcl)
ECO_CLOCK_SLEW_TARGET ?= 68
# Clock drivers of pins over 56 ps at SS are sized up before the reroute
# (clock_resize.tcl). The split threshold above assumes TT reads 0.854 of SS,
# but on a wire-bound leaf release 1.4's partition read 61.7 ps at TT
# against 65.3 ps at SS (0.945) after the reroute, which signoff failed; 56
# keeps such a pin under 60 ps at TT with 5 ps for the reroute's drift.
PART_ECO_CLOCK_SLEW_RESIZE ?= 56
# Wide clock wires for pins that sizing leaves over this slew at SS
# (clock_wide.tcl); the partition signed off without them, so 0.
PART_ECO_CLOCK_WIDE_SLEW ?= 0
# A second driver for leaves that the largest buffer leaves over this slew
# at SS (clock_clone.tcl); the partition signed off without it, so 0.
PART_ECO_CLOCK_CLONE_SLEW ?= 0
# Nets that the ECO's design repair makes have no extracted wire in the
# stage; they are judged at the placement estimate times the largest routed
# over estimated slew measured on top14 (1.88, flow/scripts/eco_new_nets.tcl),
# against the slow Liberty's 320 ps less ECO_SLEW_MARGIN.
ECO_NEW_NET_SLEW_FACTOR ?= 1.9
ECO_NEW_NET_SLEW_LIMIT  ?= 320
part-eco:
	$(PART_MAKE) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/part_eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_SDC_FILE=$(PART_ROOT)/constraints/pme_part.sdc \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_FLAGS= ECO_TAP_TRIM=0 ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW_TARGET) ECO_CLOCK_SLEW_RESIZE=$(PART_ECO_CLOCK_SLEW_RESIZE) ECO_CLOCK_WIDE_SLEW=$(PART_ECO_CLOCK_WIDE_SLEW) ECO_CLOCK_CLONE_SLEW=$(PART_ECO_CLOCK_CLONE_SLEW) ECO_NEW_NET_SLEW_FACTOR=$(ECO_NEW_NET_SLEW_FACTOR) ECO_NEW_NET_SLEW_LIMIT=$(ECO_NEW_NET_SLEW_LIMIT) ECO_SHIFT_HOLD=0 ECO_PORT_HOLD_EXTRA=0 ECO_GLOBAL_ROUTE=incremental
	$(PART_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

part-final: part-route part-eco

part-check:
	openroad -python -exit $(PART_ROOT)/scripts/check_floorplan.py \
	  --odb $(PART_RESULTS)/3_place.odb \
	  --config $(PART_ROOT)/flow/pme_part/config.mk --width $(PART_WIDTH)

part-early:
	cd $(PART_ROOT) && signoff run signoff/pme_part.toml --early $(PART_RESULTS)/3_place.odb \
	  --out build/signoff_runs/part_early

part-image:
	cd $(PART_WORK) && QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(PART_WORK)/pme_part_place.png \
	  openroad -exit -no_init -db $(PART_RESULTS)/3_place.odb $(PART_ROOT)/flow/scripts/layout_image.tcl

# the routed partition, signal wires shown
part-image-final:
	cd $(PART_WORK) && QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(PART_WORK)/pme_part_final.png IMAGE_ROUTING=1 IMAGE_RESOLUTION=0.15 \
	  openroad -exit -no_init -db $(PART_RESULTS)/6_final.odb $(PART_ROOT)/flow/scripts/layout_image.tcl

part-clean:
	rm -rf $(PART_WORK)/results $(PART_WORK)/logs $(PART_WORK)/reports $(PART_WORK)/objects

# worst paths at the slow corner with their depth (TIMING_STAGE=4_cts and so on)
# any ORFS target, e.g. FLOW_TARGET=clean_cts to restart from the placed database
part-flow:
	$(PART_MAKE) $(FLOW_TARGET)

# an own script in the flow's environment
part-run:
	$(PART_MAKE) run RUN_SCRIPT=$(RUN_SCRIPT)

part-timing:
	$(PART_MAKE) run RUN_SCRIPT=$(PART_ROOT)/flow/scripts/place_timing.tcl
