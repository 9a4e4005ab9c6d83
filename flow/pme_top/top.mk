# Top pme_top through OpenROAD-flow-scripts; outputs under build/flow/pme_top

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK    := $(TOP_ROOT)/build/flow/pme_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pme_top/base
# placed and repaired for setup, the database that later steps read
TOP_PLACED  := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_CORES   ?= 4
PART_PLACED ?= $(TOP_ROOT)/build/flow/pme_part/results/asap7/pme_part/base/3_place.odb
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_MAKE = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/pme_top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) \
  'DONT_USE_CELLS=$(TOP_DONT_USE)'

.PHONY: top-abstract top-synth top-floorplan top-place top-timing top-ir top-image top-early top-clean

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

# slow corner at placement, each mode in a session of its own
top-timing:
	for mode in func iso shift; do \
	  TOP_MODE=$$mode TIMING_ODB=$(TOP_PLACED) TOP_SDC_FILE=$(TOP_ROOT)/constraints/pme_top.sdc \
	  TIMING_LIBS="$$(ls $(TOP_LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*) $(TOP_WORK)/abstract/pme_part_slow.lib" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -threads $(TOP_CORES) -exit $(TOP_ROOT)/flow/scripts/top_place_timing.tcl \
	    > $(TOP_WORK)/timing_$$mode.log 2>&1 || exit 1; \
	done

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
