# Hand-off views of both routed levels, one folder a level under build/views

VIEWS_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_OUT          ?= $(VIEWS_ROOT)/build/views
VIEWS_PART_RESULTS ?= $(VIEWS_ROOT)/build/flow/pme_part/results/asap7/pme_part/base
VIEWS_TOP_RESULTS  ?= $(VIEWS_ROOT)/build/flow/pme_top/results/asap7/pme_top/base
VIEWS_PART_ODB     ?= $(VIEWS_PART_RESULTS)/6_final.odb
VIEWS_TOP_ODB      ?= $(VIEWS_TOP_RESULTS)/6_final.odb
VIEWS_CORES        ?= 4
VIEWS_PLATFORM     := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR      := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_SRAM_LIBS    := $(VIEWS_LIB_DIR)/fakeram_256x64.lib $(VIEWS_LIB_DIR)/fakeram_256x128.lib
VIEWS_PART         := $(VIEWS_OUT)/pme_part
VIEWS_TOP          := $(VIEWS_OUT)/pme_top
VIEWS_TT_LIBS      := $(wildcard $(VIEWS_LIB_DIR)/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*)

.PHONY: views views-part views-top views-check views-check-demo

views: views-part views-top
	ls -l $(VIEWS_PART) $(VIEWS_TOP)

# partition
# The kit has one set of extraction rules, so each level has one SPEF, the
# flow's own, which every corner reads.
views-part:
	mkdir -p $(VIEWS_PART)
	cp $(VIEWS_PART_RESULTS)/6_final.gds $(VIEWS_PART)/pme_part.gds
	cp $(VIEWS_PART_RESULTS)/6_final.spef $(VIEWS_PART)/pme_part.spef
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%%:*}; kit=$${pair##*:}; \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_PART) VIEWS_ODB=$(VIEWS_PART_ODB) \
	  VIEWS_SPEF=$(VIEWS_PART)/pme_part.spef RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  VIEWS_LIBS="$$(ls $(VIEWS_LIB_DIR)/asap7sc7p5t_*_*VT_$${kit}_nldm_2*.lib*) $(VIEWS_SRAM_LIBS)" \
	  PART_SDC_FILE=$(VIEWS_ROOT)/constraints/pme_part.sdc PLATFORM_DIR=$(VIEWS_PLATFORM) \
	  openroad -no_init -threads $(VIEWS_CORES) -exit $(VIEWS_ROOT)/flow/scripts/part_views.tcl \
	    > $(VIEWS_PART)/views_$$corner.log 2>&1 || { tail -5 $(VIEWS_PART)/views_$$corner.log; exit 1; }; \
	done
	python3 $(VIEWS_ROOT)/flow/scripts/abstract_obs.py $(VIEWS_PART)/pme_part.lef
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode VIEWS_SDC_FILE=$(VIEWS_ROOT)/constraints/pme_part.sdc VIEWS_SDC_OUT=$(VIEWS_PART)/pme_part_$$mode.sdc \
	  VIEWS_ODB=$(VIEWS_PART_ODB) VIEWS_LIBS="$(VIEWS_TT_LIBS) $(VIEWS_SRAM_LIBS)" \
	  VIEWS_NETLIST=$$(test $$mode = func && echo $(VIEWS_PART)/pme_part) \
	  openroad -no_init -threads $(VIEWS_CORES) -exit $(VIEWS_ROOT)/flow/scripts/views_sdc.tcl \
	    > $(VIEWS_PART)/sdc_$$mode.log 2>&1 || { tail -5 $(VIEWS_PART)/sdc_$$mode.log; exit 1; }; \
	done
	grep -h "^Insertion" $(VIEWS_PART)/views_*.log

# top, on the partition's timing views just written
views-top:
	mkdir -p $(VIEWS_TOP)
	test -f $(VIEWS_PART)/pme_part_slow.lib || { echo "no partition views in $(VIEWS_PART): make views-part"; exit 1; }
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_TOP)/pme_top.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.spef $(VIEWS_TOP)/pme_top.spef
	cp $(VIEWS_ROOT)/upf/pme_top.upf $(VIEWS_TOP)/pme_top.upf
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%%:*}; kit=$${pair##*:}; \
	  VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_TOP) VIEWS_ODB=$(VIEWS_TOP_ODB) \
	  VIEWS_SPEF=$(VIEWS_TOP)/pme_top.spef TOP_SDC_FILE=$(VIEWS_ROOT)/constraints/pme_top.sdc \
	  VIEWS_LIBS="$$(ls $(VIEWS_LIB_DIR)/asap7sc7p5t_*_*VT_$${kit}_nldm_2*.lib*) $(VIEWS_PART)/pme_part_$$corner.lib" \
	  openroad -no_init -threads $(VIEWS_CORES) -exit $(VIEWS_ROOT)/flow/scripts/views_top.tcl \
	    > $(VIEWS_TOP)/views_$$corner.log 2>&1 || { tail -5 $(VIEWS_TOP)/views_$$corner.log; exit 1; }; \
	done
	python3 $(VIEWS_ROOT)/flow/scripts/views_notch.py $(VIEWS_TOP)/pme_top.lef --width $(PART_WIDTH)
	for mode in func iso shift; do \
	  TOP_MODE=$$mode VIEWS_SDC_FILE=$(VIEWS_ROOT)/constraints/pme_top.sdc VIEWS_SDC_OUT=$(VIEWS_TOP)/pme_top_$$mode.sdc \
	  VIEWS_ODB=$(VIEWS_TOP_ODB) VIEWS_LIBS="$(VIEWS_TT_LIBS) $(VIEWS_PART)/pme_part_typical.lib" \
	  VIEWS_NETLIST=$$(test $$mode = func && echo $(VIEWS_TOP)/pme_top) \
	  openroad -no_init -threads $(VIEWS_CORES) -exit $(VIEWS_ROOT)/flow/scripts/views_sdc.tcl \
	    > $(VIEWS_TOP)/sdc_$$mode.log 2>&1 || { tail -5 $(VIEWS_TOP)/sdc_$$mode.log; exit 1; }; \
	done
	grep -h "^Insertion" $(VIEWS_TOP)/views_*.log

# drop maps
# Each net is solved again on the database and instance power of a signoff run,
# with the bump sources of signoff/pme_top.sources.toml at the top, and drawn
# as a heat map of one layer with its worst terminal marked.
IR_MAPS      ?= $(VIEWS_ROOT)/build/ir_maps
IR_PART_RUN  ?= $(VIEWS_ROOT)/build/signoff/pme_part
IR_TOP_RUN   ?= $(VIEWS_ROOT)/build/signoff/pme_top
IR_TOP_ODB   ?= $(VIEWS_TOP_ODB)
IR_PART_ODB  ?= $(IR_PART_RUN)/layout/final.odb
IR_SRAM_MW   := fakeram_256x64 2.0 fakeram_256x128 3.0

# net, database, signoff run, layer, grid (um), sources
define ir_map
	IR_ODB=$(2) IR_NET=$(1) IR_OUT=$(IR_MAPS)/$(3) IR_POWER=$(4)/power/instances.tsv \
	IR_MACRO_MW="$(IR_SRAM_MW)" IR_BLOCK_MW="$(if $(7),pme_part $$(python3 $(VIEWS_ROOT)/flow/scripts/ir_map.py block-mw $(4) pme_part))" IR_LAYER=$(5) IR_GRID=$(6) \
	IR_SOURCES=$(7) QT_QPA_PLATFORM=offscreen \
	  timeout 3600 openroad -gui -no_init -threads 1 $(VIEWS_ROOT)/flow/scripts/ir_map.tcl \
	  < /dev/null > $(IR_MAPS)/$(3).log 2>&1 || { tail -5 $(IR_MAPS)/$(3).log; exit 1; }
	python3 $(VIEWS_ROOT)/flow/scripts/ir_map.py draw --heat $(IR_MAPS)/$(3).heat.csv --outline $(IR_MAPS)/$(3).outline \
	  --voltage $(IR_MAPS)/$(3).voltage.csv --supply $(if $(filter VSS,$(1)),0,0.7) --pixels-per-um $(8) $(IR_MAPS)/$(3).png
endef

.PHONY: ir-maps ir-map-part ir-map-top-vdd ir-map-top-vdd-msk

ir-maps: ir-map-part ir-map-top-vdd ir-map-top-vdd-msk
	cp $(IR_MAPS)/part_vdd.png $(VIEWS_ROOT)/runs/ir_part.png
	cp $(IR_MAPS)/top_vdd.png $(VIEWS_ROOT)/runs/ir_top_vdd.png
	cp $(IR_MAPS)/top_vdd_msk.png $(VIEWS_ROOT)/runs/ir_top_vdd_msk.png

# The partition's own supply net is VDD; it is VDD_MSK in the top.
ir-map-part:
	mkdir -p $(IR_MAPS)
	$(call ir_map,VDD,$(IR_PART_ODB),part_vdd,$(IR_PART_RUN),M1,1,,5)

$(IR_MAPS)/sources.tcl: $(VIEWS_ROOT)/signoff/pme_top.sources.toml
	mkdir -p $(IR_MAPS)
	python3 $(VIEWS_ROOT)/flow/scripts/ir_map.py sources $< $@

ir-map-top-vdd: $(IR_MAPS)/sources.tcl
	$(call ir_map,VDD,$(IR_TOP_ODB),top_vdd,$(IR_TOP_RUN),M1,3,$(IR_MAPS)/sources.tcl,1.2)

ir-map-top-vdd-msk: $(IR_MAPS)/sources.tcl
	$(call ir_map,VDD_MSK,$(IR_TOP_ODB),top_vdd_msk,$(IR_TOP_RUN),M8,3,$(IR_MAPS)/sources.tcl,1.2)

# The partition's Liberty against its routed netlist, port by port: each
# input's worst setup and hold and each output's, at the slow and fast corners
# and at each pair of clock port and input slews of VIEWS_CHECK_SLEWS (ps), each
# side in a session of its own. A port fails where the model reads more than VIEWS_OPTIMISTIC ps
# better or VIEWS_PESSIMISTIC ps worse than the netlist.
VIEWS_CHECK       := $(VIEWS_PART)/check
VIEWS_OPTIMISTIC  ?= 5
VIEWS_PESSIMISTIC ?= 10
VIEWS_CHECK_SLEWS ?= 0:0 90:150

# side, corner, kit, model, clock slew, input slew, log
define views_side
	VIEWS_CHECK_SIDE=$(1) VIEWS_CORNER=$(2) VIEWS_NETLIST=$(VIEWS_PART)/pme_part.v \
	VIEWS_SPEF=$(VIEWS_PART)/pme_part.spef VIEWS_SDC=$(VIEWS_PART)/pme_part_func.sdc \
	VIEWS_MODEL=$(4) VIEWS_INSERTION=$(VIEWS_PART)/pme_part_$(2).insertion VIEWS_WRAPPER=$(VIEWS_CHECK)/pme_part_wrapper.v \
	VIEWS_CLOCK_SLEW=$(5) VIEWS_DATA_SLEW=$(6) VIEWS_LIBS="$$(ls $(VIEWS_LIB_DIR)/asap7sc7p5t_*_*VT_$(3)_nldm_2*.lib*) $(VIEWS_SRAM_LIBS)" \
	  sta -no_init -exit $(VIEWS_ROOT)/flow/scripts/views_check.tcl > $(7) 2>&1; \
	grep -q "^CHECK done" $(7) || { tail -5 $(7); exit 1; }
endef

views-check:
	mkdir -p $(VIEWS_CHECK)
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; kit=$${pair##*:}; \
	  for slews in $(VIEWS_CHECK_SLEWS); do \
	    clock=$${slews%%:*}; data=$${slews##*:}; \
	    $(call views_side,netlist,$${corner},$${kit},,$${clock},$${data},$(VIEWS_CHECK)/netlist_$${corner}_$${clock}_$${data}.log); \
	    $(call views_side,model,$${corner},$${kit},$(VIEWS_PART)/pme_part_$${corner}.lib,$${clock},$${data},$(VIEWS_CHECK)/model_$${corner}_$${clock}_$${data}.log); \
	  done; \
	done
	status=0; for corner in slow fast; do \
	  for slews in $(VIEWS_CHECK_SLEWS); do \
	    clock=$${slews%%:*}; data=$${slews##*:}; \
	    python3 $(VIEWS_ROOT)/flow/scripts/views_compare.py $$corner/$${clock}/$${data} $(VIEWS_CHECK)/netlist_$${corner}_$${clock}_$${data}.log \
	      $(VIEWS_CHECK)/model_$${corner}_$${clock}_$${data}.log --table $(VIEWS_CHECK)/ports_$${corner}_$${clock}_$${data}.tsv \
	      --optimistic $(VIEWS_OPTIMISTIC) --pessimistic $(VIEWS_PESSIMISTIC) || status=1; \
	  done; \
	done; exit $$status

# A copy of the fast model with the hold arcs of rst_n 20 ps lower and the
# setup arcs of cfg_norm_const[10] 20 ps higher must fail at exactly those two
# inputs, against the netlist's figures of views-check.
views-check-demo:
	test -f $(VIEWS_CHECK)/netlist_fast_0_0.log || { echo "no netlist figures in $(VIEWS_CHECK): make views-check"; exit 1; }
	mkdir -p $(VIEWS_CHECK)/demo
	python3 $(VIEWS_ROOT)/flow/scripts/views_margins.py $(VIEWS_PART)/pme_part_fast.lib \
	  --shift rst_n hold -20 --shift 'cfg_norm_const[10]' setup 20 --output $(VIEWS_CHECK)/demo/pme_part_fast.lib
	$(call views_side,model,fast,FF,$(VIEWS_CHECK)/demo/pme_part_fast.lib,0,0,$(VIEWS_CHECK)/demo/model_fast.log)
	status=0; python3 $(VIEWS_ROOT)/flow/scripts/views_compare.py fast/0/0 $(VIEWS_CHECK)/netlist_fast_0_0.log \
	  $(VIEWS_CHECK)/demo/model_fast.log --table $(VIEWS_CHECK)/demo/ports_fast.tsv \
	  --optimistic $(VIEWS_OPTIMISTIC) --pessimistic $(VIEWS_PESSIMISTIC) > $(VIEWS_CHECK)/demo/compare_fast.txt || status=$$?; \
	cat $(VIEWS_CHECK)/demo/compare_fast.txt; \
	test $$status -eq 1 && test $$(grep -c '^MISS .* input_' $(VIEWS_CHECK)/demo/compare_fast.txt) -eq 2 \
	  && grep -q '^MISS fast/0/0 rst_n input_hold: model +.*optimistic' $(VIEWS_CHECK)/demo/compare_fast.txt \
	  && grep -q '^MISS fast/0/0 cfg_norm_const\[10\] input_setup: model -.*pessimistic' $(VIEWS_CHECK)/demo/compare_fast.txt

# Two clock-to-output arcs of one output, told apart by the level of clk, must
# give the earlier arc's arrival for hold and the later one's for setup under
# the top's derates. The test Liberty also holds an OCV derate group and a
# plain pair of arcs, which the log lists for comparison.
VIEWS_ARCS_CELL ?= clk_pair

.PHONY: views-arcs

views-arcs:
	mkdir -p $(VIEWS_CHECK)
	VIEWS_ARCS_CASES=$(VIEWS_ROOT)/tests/cases/views_arcs VIEWS_ARCS_CELL=$(VIEWS_ARCS_CELL) \
	  sta -no_init -exit $(VIEWS_ROOT)/flow/scripts/views_arcs.tcl > $(VIEWS_CHECK)/arcs_$(VIEWS_ARCS_CELL).log 2>&1; \
	cat $(VIEWS_CHECK)/arcs_$(VIEWS_ARCS_CELL).log; grep -q "^ARCS PASS" $(VIEWS_CHECK)/arcs_$(VIEWS_ARCS_CELL).log

# The top's partition pins through the partition's Liberty, as signoff reads
# them, against flat timing, at SS and FF, on a routed top. A pin fails where
# the model reads more than VIEWS_OPTIMISTIC ps better than flat timing.
# Pessimism is listed but not bounded there: the arcs are timed with no
# transition at a data pin, so a slow edge from the top reads worse.
VIEWS_TOP_PINS     ?= $(VIEWS_ROOT)/build/views/top_pins
VIEWS_TOP_NETLIST  ?= $(VIEWS_TOP_RESULTS)/6_final.v
VIEWS_TOP_SPEF     ?= $(VIEWS_TOP_RESULTS)/6_final.spef
VIEWS_PART_NETLIST ?= $(VIEWS_PART_RESULTS)/6_final.v
VIEWS_PART_SPEF    ?= $(VIEWS_PART_RESULTS)/6_final.spef
# the partition's supply pins, which carry no timing
VIEWS_SUPPLY_PINS  ?= VDD VSS

.PHONY: views-top-pins

views-top-pins:
	mkdir -p $(VIEWS_TOP_PINS)
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; kit=$${pair##*:}; \
	  for side in flat model; do \
	    VIEWS_TOP_SIDE=$$side VIEWS_KIT=$$kit VIEWS_MODEL=$(VIEWS_PART)/pme_part_$$corner.lib \
	    TOP_NETLIST=$(VIEWS_TOP_NETLIST) TOP_SPEF=$(VIEWS_TOP_SPEF) PART_NETLIST=$(VIEWS_PART_NETLIST) \
	    PART_SPEF=$(VIEWS_PART_SPEF) TOP_SDC=$(VIEWS_ROOT)/constraints/pme_top.sdc FLOW_HOME=$(FLOW_HOME) \
	    VIEWS_SUPPLY_PINS='$(VIEWS_SUPPLY_PINS)' \
	      timeout 3600 sta -no_init -threads $(VIEWS_CORES) -exit $(VIEWS_ROOT)/flow/scripts/views_top_pins.tcl \
	      > $(VIEWS_TOP_PINS)/$${side}_$$corner.log 2>&1; \
	    grep -q "^CHECK done" $(VIEWS_TOP_PINS)/$${side}_$$corner.log || { tail -5 $(VIEWS_TOP_PINS)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	status=0; for corner in slow fast; do \
	  python3 $(VIEWS_ROOT)/flow/scripts/views_compare.py top/$$corner $(VIEWS_TOP_PINS)/flat_$$corner.log \
	    $(VIEWS_TOP_PINS)/model_$$corner.log --table $(VIEWS_TOP_PINS)/pins_$$corner.tsv \
	    --optimistic $(VIEWS_OPTIMISTIC) --pessimistic 0 || status=1; \
	done; exit $$status
