# Netlist checks of our own: clamps, isolated and scan simulations, flat timing,
# UPF and the design figures. Outputs under build/own_checks.

OWN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_BUILD := $(OWN_ROOT)/build/own_checks
OWN_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# inputs
TOP_NETLIST  ?= $(OWN_ROOT)/build/flow/pme_top/results/asap7/pme_top/base/6_final.v
TOP_SPEF     ?= $(OWN_ROOT)/build/flow/pme_top/results/asap7/pme_top/base/6_final.spef
TOP_ODB      ?= $(OWN_ROOT)/build/flow/pme_top/results/asap7/pme_top/base/6_final.odb
PART_NETLIST ?= $(OWN_ROOT)/build/flow/pme_part/results/asap7/pme_part/base/6_final.v
PART_SPEF    ?= $(OWN_ROOT)/build/flow/pme_part/results/asap7/pme_part/base/6_final.spef
PART_ODB     ?= $(OWN_ROOT)/build/flow/pme_part/results/asap7/pme_part/base/6_final.odb
PART_STITCH_LOG ?= $(OWN_ROOT)/build/flow/pme_part/logs/asap7/pme_part/base/3_3_place_gp.log
TOP_UPF      ?= $(OWN_ROOT)/upf/pme_top.upf
ISO_CASE     ?= min
ISO_LOG      ?= $(OWN_BUILD)/iso/iso.log

# A negative slack is always reported as FAIL; with FLAT_ALLOW_NEGATIVE=1 the
# target still exits 0 so that later steps can run.
FLAT_ALLOW_NEGATIVE ?= 0
FLAT_MODES   ?= func iso shift
SIM_TIMEOUT  ?= 3000

OWN_PART_RTL := $(addprefix $(OWN_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] if name != "rtl/pme_part.sv"))' $(OWN_ROOT)/designs/pme_part.json))
OWN_SRAM_MODELS := $(OWN_ROOT)/tb/models/fakeram_256x64.v $(OWN_ROOT)/tb/models/fakeram_256x128.v

.PHONY: own-checks clamp-check clamp-check-demo scan-sim scan-sim-demo iso-sim iso-sim-demo \
        flat-timing upf-check upf-check-demo design-report odb-netlist

own-checks: clamp-check iso-sim scan-sim flat-timing upf-check design-report

# cell models
# The kit ships RVT models only; the LVT and SLVT cells behave alike, so their
# models are copies under the other suffixes.
$(OWN_BUILD)/cells/asap7_cells.v:
	mkdir -p $(dir $@)
	for file in $(OWN_CELLS)/asap7sc7p5t_*_RVT_TT_*.v $(OWN_CELLS)/empty.v; do \
	  cat $$file; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file; \
	done > $@.tmp && mv $@.tmp $@

# Verilog of a database, for a netlist the flow has not written (ODB= OUT=)
odb-netlist:
	mkdir -p $(dir $(OUT))
	echo 'read_db $$::env(ODB); write_verilog $$::env(OUT)' > $(OWN_BUILD)/odb_netlist.tcl
	ODB=$(ODB) OUT=$(OUT) openroad -no_init -threads 1 -exit $(OWN_BUILD)/odb_netlist.tcl

# clamps
clamp-check:
	mkdir -p $(OWN_BUILD)
	python3 $(OWN_ROOT)/scripts/check_clamps.py $(TOP_NETLIST) --part-netlist $(PART_NETLIST) \
	  --report $(OWN_BUILD)/clamp_check.txt

# The good netlist must pass, and a copy with one clamp bypassed must fail.
clamp-check-demo:
	mkdir -p $(OWN_BUILD)/demo
	python3 $(OWN_ROOT)/scripts/check_clamps.py $(TOP_NETLIST) --part-netlist $(PART_NETLIST) \
	  > $(OWN_BUILD)/demo/clamp_good.txt
	python3 $(OWN_ROOT)/scripts/mutate_netlist.py bypass-clamp $(TOP_NETLIST) $(OWN_BUILD)/demo/top_bypass.v \
	  --top pme_top --part-netlist $(PART_NETLIST)
	status=0; python3 $(OWN_ROOT)/scripts/check_clamps.py $(OWN_BUILD)/demo/top_bypass.v \
	  --part-netlist $(PART_NETLIST) > $(OWN_BUILD)/demo/clamp_bypass.txt || status=$$?; \
	grep FAIL $(OWN_BUILD)/demo/clamp_bypass.txt; \
	test $$status -eq 1

# isolated simulation
# The partitions run as RTL behind a wrapper that makes their outputs unknown
# while the domain is off. The wrapper takes the name pme_part, so the RTL
# module is compiled under another name.
$(OWN_BUILD)/iso/pme_part_core.sv: $(OWN_ROOT)/rtl/pme_part.sv
	mkdir -p $(dir $@)
	sed 's/^module pme_part\b/module pme_part_core/' $< > $@

ISO_DEFINES = $(if $(shell grep -l 'qp_sot' $(ISO_NETLIST) 2>/dev/null),-DTOP_QP_SOT) \
              $(if $(shell grep -l 'blk_sot' $(OWN_ROOT)/rtl/pme_part.sv),-DPART_BLK_SOT)
ISO_NETLIST ?= $(TOP_NETLIST)
ISO_CASE_ARGS = +case=$(ISO_CASE) \
  +pixels=$(shell sed -n 's/^pixels: *//p' $(OWN_ROOT)/tests/cases/$(ISO_CASE).info) \
  +blocks=$(shell sed -n 's/^blocks: *//p' $(OWN_ROOT)/tests/cases/$(ISO_CASE).info)

define run_iso
	test -f $(abspath $(1)) || { echo "ISO FAIL: no netlist at $(1)"; exit 2; }
	mkdir -p $(dir $(2))
	iverilog -g2012 $(ISO_DEFINES) -o $(2).vvp -s pme_top_iso_tb \
	  $(OWN_ROOT)/tb/gate/pme_top_iso_tb.sv $(OWN_ROOT)/tb/gate/pme_part_switched.sv \
	  $(abspath $(1)) $(OWN_BUILD)/cells/asap7_cells.v $(OWN_PART_RTL) $(OWN_BUILD)/iso/pme_part_core.sv $(OWN_SRAM_MODELS) \
	  > $(2).compile.log 2>&1 || { tail -20 $(2).compile.log; exit 2; }
	cd $(OWN_ROOT) && timeout $(SIM_TIMEOUT) vvp -n $(2).vvp $(ISO_CASE_ARGS) > $(2) 2>&1; echo "exit $$?" >> $(2)
	tail -14 $(2)
endef

iso-sim: $(OWN_BUILD)/cells/asap7_cells.v $(OWN_BUILD)/iso/pme_part_core.sv
	$(call run_iso,$(ISO_NETLIST),$(ISO_LOG))
	grep -q '^ISO PASS' $(ISO_LOG)

# One clamp bypassed: the simulation must fail.
iso-sim-demo: $(OWN_BUILD)/cells/asap7_cells.v $(OWN_BUILD)/iso/pme_part_core.sv
	mkdir -p $(OWN_BUILD)/demo
	python3 $(OWN_ROOT)/scripts/mutate_netlist.py bypass-clamp $(ISO_NETLIST) $(OWN_BUILD)/demo/top_bypass.v \
	  --top pme_top --part-netlist $(PART_NETLIST)
	$(call run_iso,$(OWN_BUILD)/demo/top_bypass.v,$(OWN_BUILD)/demo/iso_bypass.log)
	grep -q '^ISO FAIL' $(OWN_BUILD)/demo/iso_bypass.log

# scan shift
SCAN_NETLIST ?= $(PART_NETLIST)
SCAN_DEFINES = $(if $(shell grep -l 'blk_sot' $(SCAN_NETLIST) 2>/dev/null),-DPART_BLK_SOT)

define run_scan
	mkdir -p $(dir $(2))
	iverilog -g2012 $(SCAN_DEFINES) -o $(2).vvp -s pme_part_scan_tb $(OWN_ROOT)/tb/gate/pme_part_scan_tb.sv \
	  $(abspath $(1)) $(OWN_BUILD)/cells/asap7_cells.v $(OWN_SRAM_MODELS) > $(2).compile.log 2>&1 || { tail -20 $(2).compile.log; exit 2; }
	timeout $(SIM_TIMEOUT) vvp -n $(2).vvp $$(cat $(3)) > $(2) 2>&1; echo "exit $$?" >> $(2)
	tail -6 $(2)
endef

scan-sim: $(OWN_BUILD)/cells/asap7_cells.v
	mkdir -p $(OWN_BUILD)/scan
	python3 $(OWN_ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) --top pme_part --chains 2 \
	  $(if $(wildcard $(PART_STITCH_LOG)),--stitch-log $(PART_STITCH_LOG)) --plusargs $(OWN_BUILD)/scan/chains.args
	$(call run_scan,$(SCAN_NETLIST),$(OWN_BUILD)/scan/scan.log,$(OWN_BUILD)/scan/chains.args)
	grep -q '^SCAN PASS' $(OWN_BUILD)/scan/scan.log

# A chain cut in the middle: the tracer and the simulation, with the good
# netlist's chain lengths, must both fail.
scan-sim-demo: $(OWN_BUILD)/cells/asap7_cells.v
	mkdir -p $(OWN_BUILD)/demo
	python3 $(OWN_ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) --top pme_part --chains 2 \
	  --plusargs $(OWN_BUILD)/demo/chains.args
	python3 $(OWN_ROOT)/scripts/mutate_netlist.py break-chain $(SCAN_NETLIST) $(OWN_BUILD)/demo/part_broken.v --top pme_part
	status=0; python3 $(OWN_ROOT)/scripts/scan_chains.py $(OWN_BUILD)/demo/part_broken.v --top pme_part --chains 2 \
	  || status=$$?; test $$status -eq 1
	$(call run_scan,$(OWN_BUILD)/demo/part_broken.v,$(OWN_BUILD)/demo/scan_broken.log,$(OWN_BUILD)/demo/chains.args)
	grep -q '^SCAN FAIL' $(OWN_BUILD)/demo/scan_broken.log

# flat timing, each mode and corner in a session of its own
flat-timing:
	mkdir -p $(OWN_BUILD)/flat
	rm -f $(OWN_BUILD)/flat/results.txt
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) PART_NETLIST=$(PART_NETLIST) PART_SPEF=$(PART_SPEF) \
	    TOP_SDC=$(OWN_ROOT)/constraints/pme_top.sdc TOP_MODE=$$mode TIMING_CORNER=$$corner \
	    SUMMARY=$(OWN_BUILD)/flat/results.txt FLOW_HOME=$(FLOW_HOME) \
	      timeout 3600 sta -no_init -exit $(OWN_ROOT)/scripts/flat_timing.tcl \
	      > $(OWN_BUILD)/flat/$${mode}_$${corner}.log 2>&1; \
	    grep '^FLAT ' $(OWN_BUILD)/flat/$${mode}_$${corner}.log || tail -3 $(OWN_BUILD)/flat/$${mode}_$${corner}.log; \
	  done; \
	done
	python3 $(OWN_ROOT)/scripts/flat_timing_summary.py $(OWN_BUILD)/flat/results.txt $(OWN_BUILD)/flat/summary.txt \
	  --modes "$(FLAT_MODES)" $(if $(filter 1,$(FLAT_ALLOW_NEGATIVE)),--allow-negative)

# power intent
upf-check:
	python3 $(OWN_ROOT)/scripts/check_upf.py $(TOP_UPF) \
	  $(if $(wildcard $(TOP_NETLIST)),--netlist $(TOP_NETLIST),--rtl $(OWN_ROOT)/rtl/pme_top.sv)

# Copies with a clamp value of 1 and with u_part6 left out of the switched domain must fail.
upf-check-demo:
	mkdir -p $(OWN_BUILD)/demo
	python3 $(OWN_ROOT)/scripts/check_upf.py $(TOP_UPF) --rtl $(OWN_ROOT)/rtl/pme_top.sv > $(OWN_BUILD)/demo/upf_good.txt
	sed 's/-clamp_value 0/-clamp_value 1/' $(TOP_UPF) > $(OWN_BUILD)/demo/clamp_one.upf
	sed 's/ u_part6 / /' $(TOP_UPF) > $(OWN_BUILD)/demo/part6_on.upf
	for upf in clamp_one part6_on; do \
	  status=0; python3 $(OWN_ROOT)/scripts/check_upf.py $(OWN_BUILD)/demo/$$upf.upf --rtl $(OWN_ROOT)/rtl/pme_top.sv \
	    > $(OWN_BUILD)/demo/upf_$$upf.txt || status=$$?; \
	  grep FAIL $(OWN_BUILD)/demo/upf_$$upf.txt; \
	  test $$status -eq 1 || exit 1; \
	done

# utilization, channels, SLVT share and QP latency
design-report:
	mkdir -p $(OWN_BUILD)
	PART_ODB=$(PART_ODB) TOP_ODB=$(TOP_ODB) ISO_LOG=$(ISO_LOG) REPORT=$(OWN_BUILD)/design_report.txt \
	  openroad -python -no_init -threads 1 -exit $(OWN_ROOT)/scripts/design_report.py
