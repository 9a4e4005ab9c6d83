# Hold cells and clock trees of both routed levels, with their power, on a build
# (CENSUS_BUILD) and its signoff runs. Outputs under build/census.

CENSUS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CENSUS_BUILD    ?= $(CENSUS_ROOT)/build
CENSUS_OUT      ?= $(CENSUS_ROOT)/build/census
CENSUS_CORES    ?= 4
CENSUS_PART     ?= $(CENSUS_BUILD)/flow/pme_part/results/asap7/pme_part/base
CENSUS_TOP      ?= $(CENSUS_BUILD)/flow/pme_top/results/asap7/pme_top/base
CENSUS_PART_LOGS ?= $(CENSUS_BUILD)/flow/pme_part/logs/asap7/pme_part/base
CENSUS_TOP_LOGS ?= $(CENSUS_BUILD)/flow/pme_top/logs/asap7/pme_top/base
CENSUS_VIEWS    ?= $(CENSUS_BUILD)/flow/pme_part_views
CENSUS_PART_RUN ?= $(CENSUS_BUILD)/signoff/pme_part
CENSUS_TOP_RUN  ?= $(CENSUS_BUILD)/signoff/pme_top
CENSUS_KIT      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CENSUS_SRAMS    := $(CENSUS_KIT)/fakeram_256x64.lib $(CENSUS_KIT)/fakeram_256x128.lib

.PHONY: census census-part census-top census-power

census: census-part census-top census-power
	python3 $(CENSUS_ROOT)/scripts/census_summary.py --census $(CENSUS_OUT) \
	  --part-run $(CENSUS_PART_RUN) --top-run $(CENSUS_TOP_RUN) --part-views $(CENSUS_VIEWS) \
	  --out $(CENSUS_OUT)/census.rst

# level, results, SDC, logs
define census_level
	mkdir -p $(CENSUS_OUT)/$(1)
	openroad -python -exit $(CENSUS_ROOT)/scripts/census_stages.py --results $(2) \
	  --eco-log $(4)/5_2_eco.log --out $(CENSUS_OUT)/$(1)/stages.tsv \
	  > $(CENSUS_OUT)/$(1)/stages.log 2>&1 || { tail -3 $(CENSUS_OUT)/$(1)/stages.log; exit 1; }
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%%:*}; kit=$${pair##*:}; \
	  libs="$$(ls $(CENSUS_KIT)/asap7sc7p5t_*_*VT_$${kit}_nldm_2*.lib*)"; \
	  CENSUS_OUT=$(CENSUS_OUT)/$(1) CENSUS_CORNER=$$corner CENSUS_ODB=$(2)/6_final.odb CENSUS_SPEF=$(2)/6_final.spef \
	  CENSUS_SDC=$(3) CENSUS_LIBS="$$libs $(if $(filter top,$(1)),$(CENSUS_VIEWS)/pme_part_$$corner.lib,$(CENSUS_SRAMS))" \
	    openroad -no_init -threads $(CENSUS_CORES) -exit $(CENSUS_ROOT)/scripts/census.tcl \
	    > $(CENSUS_OUT)/$(1)/$$corner.log 2>&1; \
	  grep -q "^CENSUS done $$corner" $(CENSUS_OUT)/$(1)/$$corner.log || { tail -3 $(CENSUS_OUT)/$(1)/$$corner.log; exit 1; }; \
	done
endef

census-part:
	$(call census_level,part,$(CENSUS_PART),$(CENSUS_ROOT)/constraints/pme_part.sdc,$(CENSUS_PART_LOGS))

census-top:
	$(call census_level,top,$(CENSUS_TOP),$(CENSUS_ROOT)/constraints/pme_top.sdc,$(CENSUS_TOP_LOGS))

# signoff's power set-up: typical libraries, the run's layout, SPEF, port
# loads and activity
census-power:
	mkdir -p $(CENSUS_OUT)/part $(CENSUS_OUT)/top
	CENSUS_RUN=$(CENSUS_PART_RUN) CENSUS_OUT=$(CENSUS_OUT)/part CENSUS_CLOCK_PORTS=clk \
	CENSUS_LIBS="$$(ls $(CENSUS_KIT)/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*)" \
	  openroad -no_init -threads $(CENSUS_CORES) -exit $(CENSUS_ROOT)/scripts/census_power.tcl \
	  > $(CENSUS_OUT)/part/power.log 2>&1
	grep -q "^CENSUS done power" $(CENSUS_OUT)/part/power.log || { tail -3 $(CENSUS_OUT)/part/power.log; exit 1; }
	CENSUS_RUN=$(CENSUS_TOP_RUN) CENSUS_OUT=$(CENSUS_OUT)/top CENSUS_CLOCK_PORTS="clk csr_clk" \
	CENSUS_LIBS="$$(ls $(CENSUS_KIT)/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib*)" \
	  openroad -no_init -threads $(CENSUS_CORES) -exit $(CENSUS_ROOT)/scripts/census_power.tcl \
	  > $(CENSUS_OUT)/top/power.log 2>&1
	grep -q "^CENSUS done power" $(CENSUS_OUT)/top/power.log || { tail -3 $(CENSUS_OUT)/top/power.log; exit 1; }
