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
        flat-timing flat-timing-demo flat-summary-demo upf-check upf-check-demo design-report odb-netlist

own-checks: clamp-check iso-sim scan-sim flat-timing upf-check design-report assert-check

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
# The partition behind the switched-supply wrapper is its final netlist
# (ISO_PART=netlist), or its RTL (ISO_PART=rtl). The wrapper takes the name
# pme_part, so the core is compiled under another name.
ISO_PART ?= netlist
ISO_NETLIST ?= $(TOP_NETLIST)
ISO_TIMEOUT ?= 9000

$(OWN_BUILD)/iso/pme_part_core.sv: $(OWN_ROOT)/rtl/pme_part.sv
	mkdir -p $(dir $@)
	sed 's/^module pme_part\b/module pme_part_core/' $< > $@

$(OWN_BUILD)/iso/pme_part_core.v: $(PART_NETLIST)
	mkdir -p $(dir $@)
	sed 's/^module pme_part\b/module pme_part_core/' $< > $@.tmp && mv $@.tmp $@

# loss of every stored bit of the netlist when the supply goes and returns
$(OWN_BUILD)/iso/pme_part_state.svh: $(PART_NETLIST) $(OWN_BUILD)/cells/asap7_cells.v $(OWN_ROOT)/tb/gate/part_state.py
	mkdir -p $(dir $@)
	python3 $(OWN_ROOT)/tb/gate/part_state.py $(PART_NETLIST) $(OWN_BUILD)/cells/asap7_cells.v $@

# The models in the clock tree have no delay, so a flop whose clock passes
# more buffers than its data would take the value launched on the same edge.
# Flop and latch outputs are moved 10 ps after the edge to avoid this; hold
# is left to the timing checks.
ISO_CELLS = $(OWN_BUILD)/iso/asap7_cells_delayed.v

$(ISO_CELLS): $(OWN_BUILD)/cells/asap7_cells.v $(OWN_ROOT)/tb/gate/clock_to_output.py
	mkdir -p $(dir $@)
	python3 $(OWN_ROOT)/tb/gate/clock_to_output.py $< $@.tmp && mv $@.tmp $@

ISO_PART_SOURCE = $(if $(filter netlist,$(ISO_PART)),$(PART_NETLIST),$(OWN_ROOT)/rtl/pme_part.sv)
ISO_PART_FILES = $(if $(filter netlist,$(ISO_PART)),\
  $(OWN_BUILD)/iso/pme_part_core.v $(OWN_BUILD)/iso/pme_part_state.svh,\
  $(OWN_PART_RTL) $(OWN_BUILD)/iso/pme_part_core.sv)
ISO_DEFINES = $(if $(shell grep -l 'qp_sot' $(ISO_NETLIST) 2>/dev/null),-DTOP_QP_SOT) \
              $(if $(shell grep -l 'blk_sot' $(ISO_PART_SOURCE) 2>/dev/null),-DPART_BLK_SOT) \
              $(if $(filter netlist,$(ISO_PART)),-DPART_NETLIST)
ISO_CASE_ARGS = +case=$(ISO_CASE) \
  +pixels=$(shell sed -n 's/^pixels: *//p' $(OWN_ROOT)/tests/cases/$(ISO_CASE).info) \
  +blocks=$(shell sed -n 's/^blocks: *//p' $(OWN_ROOT)/tests/cases/$(ISO_CASE).info)

define run_iso
	test -f $(abspath $(1)) || { echo "ISO FAIL: no netlist at $(1)"; exit 2; }
	case "$(ISO_PART)" in netlist|rtl) ;; *) echo "ISO FAIL: ISO_PART must be netlist or rtl"; exit 2;; esac
	mkdir -p $(dir $(2))
	iverilog -g2012 $(ISO_DEFINES) -I$(OWN_BUILD)/iso -o $(2).vvp -s pme_top_iso_tb \
	  $(OWN_ROOT)/tb/gate/pme_top_iso_tb.sv $(OWN_ROOT)/tb/gate/pme_part_switched.sv \
	  $(abspath $(1)) $(ISO_CELLS) $(filter-out %.svh,$(ISO_PART_FILES)) $(OWN_SRAM_MODELS) \
	  > $(2).compile.log 2>&1 || { tail -20 $(2).compile.log; exit 2; }
	cd $(OWN_ROOT) && start=$$(date +%s) && { timeout $(ISO_TIMEOUT) vvp -n $(2).vvp $(ISO_CASE_ARGS) > $(2) 2>&1; \
	  status=$$?; echo "exit $$status after $$(( $$(date +%s) - start )) s, partitions as $(ISO_PART)" >> $(2); }
	tail -24 $(2)
endef

iso-sim: $(ISO_CELLS) $(ISO_PART_FILES)
	$(call run_iso,$(ISO_NETLIST),$(ISO_LOG))
	grep -q '^ISO PASS' $(ISO_LOG)

# The blk_valid clamp of u_part3 bypassed: the simulation must fail, and on
# qp_valid, which the good netlist keeps known. The final top netlist is flat
# (clamp gates named like \g_pipe[3].u_iso_clamp/_22_), so the gate is
# rewired here by its nets.
iso-sim-demo: $(ISO_CELLS) $(ISO_PART_FILES)
	mkdir -p $(OWN_BUILD)/demo
	perl -0pe '$$count = s/(\.[AB]\(\\raw_blk_valid\[3\] \),\s*\.Y\()\\blk_valid\[3\] \)\);/$$1));\n assign \\blk_valid[3] = \\raw_blk_valid[3] ;/g; END { exit($$count == 1 ? 0 : 1) }' \
	  $(ISO_NETLIST) > $(OWN_BUILD)/demo/top_bypass.v \
	  || { echo "ISO DEMO ERROR: the blk_valid[3] clamp was not found exactly once"; exit 2; }
	$(call run_iso,$(OWN_BUILD)/demo/top_bypass.v,$(OWN_BUILD)/demo/iso_bypass.log)
	grep '^ISO FAIL' $(OWN_BUILD)/demo/iso_bypass.log
	grep ' ns: qp_valid unknown' $(OWN_BUILD)/demo/iso_bypass.log

# scan shift
# The partition alone, then the top with its eight partitions. Chains 2k and
# 2k+1 of the top run through partition k, so they take the partition's lengths.
SCAN_NETLIST ?= $(PART_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_NETLIST)
TOP_STITCH_LOG ?= $(OWN_ROOT)/build/flow/pme_top/logs/asap7/pme_top/base/3_3_place_gp.log
SCAN_PART_CHAINS := 0,2,4,6,8,10,12,14
SCAN_DEFINES = $(if $(shell grep -l 'blk_sot' $(SCAN_NETLIST) 2>/dev/null),-DPART_BLK_SOT)
SCAN_TOP_TRACE = python3 $(OWN_ROOT)/scripts/scan_chains.py --top pme_top --chains 18 \
  --block $(SCAN_NETLIST) --hold test_mode=1

define run_scan
	mkdir -p $(dir $(2))
	iverilog -g2012 $(SCAN_DEFINES) -o $(2).vvp -s pme_part_scan_tb $(OWN_ROOT)/tb/gate/pme_part_scan_tb.sv \
	  $(abspath $(1)) $(OWN_BUILD)/cells/asap7_cells.v $(OWN_SRAM_MODELS) > $(2).compile.log 2>&1 || { tail -20 $(2).compile.log; exit 2; }
	timeout $(SIM_TIMEOUT) vvp -n $(2).vvp $$(cat $(3)) > $(2) 2>&1; echo "exit $$?" >> $(2)
	tail -6 $(2)
endef

define run_top_scan
	mkdir -p $(dir $(2))
	iverilog -g2012 -o $(2).vvp -s pme_top_scan_tb $(OWN_ROOT)/tb/gate/pme_top_scan_tb.sv \
	  $(abspath $(1)) $(abspath $(SCAN_NETLIST)) $(OWN_BUILD)/cells/asap7_cells.v $(OWN_SRAM_MODELS) \
	  > $(2).compile.log 2>&1 || { tail -20 $(2).compile.log; exit 2; }
	timeout $(SIM_TIMEOUT) vvp -n $(2).vvp $$(cat $(3)) > $(2) 2>&1; echo "exit $$?" >> $(2)
	tail -22 $(2)
endef

scan-sim: $(OWN_BUILD)/cells/asap7_cells.v
	mkdir -p $(OWN_BUILD)/scan
	python3 $(OWN_ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) --top pme_part --chains 2 \
	  $(if $(wildcard $(PART_STITCH_LOG)),--stitch-log $(PART_STITCH_LOG)) --plusargs $(OWN_BUILD)/scan/chains.args
	$(call run_scan,$(SCAN_NETLIST),$(OWN_BUILD)/scan/scan.log,$(OWN_BUILD)/scan/chains.args)
	grep -q '^SCAN PASS' $(OWN_BUILD)/scan/scan.log
	$(SCAN_TOP_TRACE) $(SCAN_TOP_NETLIST) --stitch-log $(PART_STITCH_LOG):$(SCAN_PART_CHAINS) \
	  --stitch-log $(TOP_STITCH_LOG) --plusargs $(OWN_BUILD)/scan/top_chains.args
	$(call run_top_scan,$(SCAN_TOP_NETLIST),$(OWN_BUILD)/scan/top_scan.log,$(OWN_BUILD)/scan/top_chains.args)
	grep -q '^SCAN PASS' $(OWN_BUILD)/scan/top_scan.log

# A chain cut in the middle, of the partition and then of the top's own chain
# 16: the tracer and the simulation, with the good netlist's chain lengths, must
# both fail.
scan-sim-demo: $(OWN_BUILD)/cells/asap7_cells.v
	mkdir -p $(OWN_BUILD)/demo
	python3 $(OWN_ROOT)/scripts/scan_chains.py $(SCAN_NETLIST) --top pme_part --chains 2 \
	  --plusargs $(OWN_BUILD)/demo/chains.args
	python3 $(OWN_ROOT)/scripts/mutate_netlist.py break-chain $(SCAN_NETLIST) $(OWN_BUILD)/demo/part_broken.v --top pme_part
	status=0; python3 $(OWN_ROOT)/scripts/scan_chains.py $(OWN_BUILD)/demo/part_broken.v --top pme_part --chains 2 \
	  || status=$$?; test $$status -eq 1
	$(call run_scan,$(OWN_BUILD)/demo/part_broken.v,$(OWN_BUILD)/demo/scan_broken.log,$(OWN_BUILD)/demo/chains.args)
	grep -q '^SCAN FAIL' $(OWN_BUILD)/demo/scan_broken.log
	$(SCAN_TOP_TRACE) $(SCAN_TOP_NETLIST) --plusargs $(OWN_BUILD)/demo/top_chains.args
	python3 $(OWN_ROOT)/scripts/mutate_netlist.py break-chain $(SCAN_TOP_NETLIST) $(OWN_BUILD)/demo/top_broken.v \
	  --top pme_top --part-netlist $(SCAN_NETLIST) --chain 16 --position 500
	status=0; $(SCAN_TOP_TRACE) $(OWN_BUILD)/demo/top_broken.v || status=$$?; test $$status -eq 1
	$(call run_top_scan,$(OWN_BUILD)/demo/top_broken.v,$(OWN_BUILD)/demo/top_scan_broken.log,$(OWN_BUILD)/demo/top_chains.args)
	grep -q '^SCAN FAIL' $(OWN_BUILD)/demo/top_scan_broken.log

# flat timing, setup and hold in a session for each mode and corner
flat-timing:
	mkdir -p $(OWN_BUILD)/flat
	rm -f $(OWN_BUILD)/flat/results.txt $(OWN_BUILD)/flat/summary.txt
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

# The summary of twelve results with one negative hold must fail, and so must
# the same results less one line or with one figure that is not a number.
# With the hold met they pass.
FLAT_CASE := $(OWN_ROOT)/tests/cases/flat_timing_negative_hold.txt

define flat_summary_case
	status=0; python3 $(OWN_ROOT)/scripts/flat_timing_summary.py $(1) $(OWN_BUILD)/demo/$(2).txt \
	  > /dev/null || status=$$?; \
	tail -1 $(OWN_BUILD)/demo/$(2).txt; \
	test $$status -eq $(3) && grep -q '$(4)' $(OWN_BUILD)/demo/$(2).txt
endef

flat-summary-demo:
	mkdir -p $(OWN_BUILD)/demo
	$(call flat_summary_case,$(FLAT_CASE),flat_negative_hold,1,^iso    slow   hold .* FAIL$$)
	grep -v '^iso slow hold ' $(FLAT_CASE) > $(OWN_BUILD)/demo/flat_missing_hold.in
	$(call flat_summary_case,$(OWN_BUILD)/demo/flat_missing_hold.in,flat_missing_hold,2,no result for iso slow hold)
	sed 's/^iso slow hold -1.4 /iso slow hold n\/a /' $(FLAT_CASE) > $(OWN_BUILD)/demo/flat_unparsed_hold.in
	$(call flat_summary_case,$(OWN_BUILD)/demo/flat_unparsed_hold.in,flat_unparsed_hold,2,^FLAT TIMING ERROR: cannot read line 6)
	sed 's/^iso slow hold -1.4 -2.1 2 \(.*\) FAIL$$/iso slow hold 1.4 0.0 0 \1 met/' $(FLAT_CASE) > $(OWN_BUILD)/demo/flat_met.in
	$(call flat_summary_case,$(OWN_BUILD)/demo/flat_met.in,flat_met,0,^Targets met: yes)

# The top's SPEF without the parasitics of the net from pix_data[40] must stop
# the run: a driver with loads and no parasitics would be timed with no wire.
flat-timing-demo: flat-summary-demo
	mkdir -p $(OWN_BUILD)/demo
	python3 $(OWN_ROOT)/scripts/spef_drop_net.py $(TOP_SPEF) $(OWN_BUILD)/demo/top_missing_net.spef 'pix_data[40]'
	status=0; TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(OWN_BUILD)/demo/top_missing_net.spef \
	  PART_NETLIST=$(PART_NETLIST) PART_SPEF=$(PART_SPEF) \
	  TOP_SDC=$(OWN_ROOT)/constraints/pme_top.sdc TOP_MODE=func TIMING_CORNER=fast \
	  SUMMARY=$(OWN_BUILD)/demo/flat_results.txt FLOW_HOME=$(FLOW_HOME) \
	  timeout 3600 sta -no_init -exit $(OWN_ROOT)/scripts/flat_timing.tcl \
	  > $(OWN_BUILD)/demo/flat_missing_net.log 2>&1 || status=$$?; \
	grep '^FLAT TIMING ERROR' $(OWN_BUILD)/demo/flat_missing_net.log; \
	test $$status -eq 2 && grep -q 'no parasitics, first {pix_data\[40\]}' $(OWN_BUILD)/demo/flat_missing_net.log

# power intent
# On the RTL and on the final netlist, or on the synthesized one before routing.
UPF_NETLIST ?= $(firstword $(wildcard $(TOP_NETLIST) $(OWN_ROOT)/build/flow/pme_top/results/asap7/pme_top/base/1_2_yosys.v))
UPF_CHECK = python3 $(OWN_ROOT)/scripts/check_upf.py --part-rtl $(OWN_ROOT)/rtl/pme_part.sv

upf-check:
	mkdir -p $(OWN_BUILD)
	test -n "$(UPF_NETLIST)" || { echo "UPF CHECK ERROR: no top netlist at $(TOP_NETLIST) nor a synthesized one"; exit 2; }
	$(UPF_CHECK) $(TOP_UPF) --rtl $(OWN_ROOT)/rtl/pme_top.sv > $(OWN_BUILD)/upf_check_rtl.txt; \
	  status=$$?; grep -v '^ok' $(OWN_BUILD)/upf_check_rtl.txt; exit $$status
	$(UPF_CHECK) $(TOP_UPF) --netlist $(UPF_NETLIST) > $(OWN_BUILD)/upf_check.txt; \
	  status=$$?; grep -v '^ok' $(OWN_BUILD)/upf_check.txt; exit $$status

# The file in use must pass on the RTL and on the netlist. The file with one
# control for every partition must fail, and so must copies with the controls of
# u_part2 and u_part5 swapped, u_part2's control named for u_part3 too, no
# strategy for u_part7, a clamp value of 1, the sense low and u_part6 left out of
# the switched domain, each with the FAIL line expected of it.
UPF_DEMO := $(OWN_BUILD)/demo/upf
UPF_DEMO_CASES := "single_signal:isolation signal iso_clamp names" \
  "swapped:iso_part2 isolation signal iso_clamp\[5\] is not the net that drives the clamps of u_part2" \
  "same_net:strategies iso_part2, iso_part3 name the same net" \
  "no_strategy:u_part7 has no isolation strategy" \
  "clamp_one:iso_part0 -clamp_value is 1" \
  "sense_low:iso_part0 isolation signal iso_clamp\[0\] clamps u_part0 when it is high" \
  "part6_on:u_part6 is not in the switched domain"

upf-check-demo:
	mkdir -p $(UPF_DEMO)
	cp $(OWN_ROOT)/tests/cases/upf_single_signal.upf $(UPF_DEMO)/single_signal.upf
	sed -e 's/{iso_clamp\[2\]}/{iso_clamp[x]}/' -e 's/{iso_clamp\[5\]}/{iso_clamp[2]}/' \
	  -e 's/{iso_clamp\[x\]}/{iso_clamp[5]}/' $(TOP_UPF) > $(UPF_DEMO)/swapped.upf
	sed 's/{iso_clamp\[3\]}/{iso_clamp[2]}/' $(TOP_UPF) > $(UPF_DEMO)/same_net.upf
	sed '/^set_isolation iso_part7 /,/-location parent$$/d' $(TOP_UPF) > $(UPF_DEMO)/no_strategy.upf
	sed 's/-clamp_value 0/-clamp_value 1/' $(TOP_UPF) > $(UPF_DEMO)/clamp_one.upf
	sed 's/-isolation_sense high/-isolation_sense low/' $(TOP_UPF) > $(UPF_DEMO)/sense_low.upf
	sed 's/ u_part6 / /' $(TOP_UPF) > $(UPF_DEMO)/part6_on.upf
	for design in "rtl --rtl $(OWN_ROOT)/rtl/pme_top.sv" $(if $(UPF_NETLIST),"netlist --netlist $(UPF_NETLIST)"); do \
	  set -- $$design; mode=$$1; shift; \
	  $(UPF_CHECK) $(TOP_UPF) "$$@" > $(UPF_DEMO)/good_$$mode.txt || { grep -v '^ok' $(UPF_DEMO)/good_$$mode.txt; exit 1; }; \
	  tail -1 $(UPF_DEMO)/good_$$mode.txt; \
	  for case in $(UPF_DEMO_CASES); do \
	    name=$${case%%:*}; status=0; \
	    $(UPF_CHECK) $(UPF_DEMO)/$$name.upf "$$@" > $(UPF_DEMO)/$${name}_$$mode.txt || status=$$?; \
	    grep FAIL $(UPF_DEMO)/$${name}_$$mode.txt; \
	    test $$status -eq 1 && grep -q -e "$${case#*:}" $(UPF_DEMO)/$${name}_$$mode.txt \
	      || { echo "UPF DEMO ERROR: $$name did not fail as expected on the $$mode"; exit 1; }; \
	  done; \
	done
	$(if $(UPF_NETLIST),,@echo "upf-check-demo: no top netlist, so the RTL alone was read")

# utilization, channels, SLVT share and QP latency
# The QP latencies come from the isolated simulation's log.
design-report: iso-sim
	mkdir -p $(OWN_BUILD)
	PART_ODB=$(PART_ODB) TOP_ODB=$(TOP_ODB) ISO_LOG=$(ISO_LOG) REPORT=$(OWN_BUILD)/design_report.txt \
	  openroad -python -no_init -threads 1 -exit $(OWN_ROOT)/scripts/design_report.py

# The scheduler's grant check stays quiet from a random start until the first
# reset, and stops a conflict after it (Verilator, as the netlist simulations).
assert-check:
	mkdir -p $(OWN_BUILD)/assert
	verilator --binary --assert --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
	  --Mdir $(OWN_BUILD)/assert/obj --top-module pme_oct_sched_check_tb -o check \
	  $(OWN_ROOT)/tb/unit/pme_oct_sched_check_tb.sv $(OWN_ROOT)/rtl/pme_oct_sched.sv > $(OWN_BUILD)/assert/build.log 2>&1
	for seed in 1 2 3; do \
	  $(OWN_BUILD)/assert/obj/check +verilator+seed+$$seed +verilator+rand+reset+2 > $(OWN_BUILD)/assert/quiet_$$seed.log 2>&1 || exit 1; \
	  grep -q '^PASS' $(OWN_BUILD)/assert/quiet_$$seed.log || exit 1; \
	done
	status=0; $(OWN_BUILD)/assert/obj/check +verilator+rand+reset+2 +conflict > $(OWN_BUILD)/assert/conflict.log 2>&1 || status=$$?; \
	  grep 'Assertion failed' $(OWN_BUILD)/assert/conflict.log && test $$status -ne 0
	@echo "assert-check: PASS (quiet before reset from three random starts, a conflict after reset stops the run)"

# drop along each supply path, both levels added, against the specification's limit
IR_PART_REPORT ?= $(OWN_ROOT)/build/signoff/pme_part/report.json
IR_TOP_REPORT  ?= $(OWN_ROOT)/build/signoff/pme_top/report.json
IR_BUILD       := $(OWN_ROOT)/build/own_checks_ir

.PHONY: ir-table ir-table-demo

ir-table:
	mkdir -p $(IR_BUILD)
	python3 $(OWN_ROOT)/scripts/ir_table.py --part $(IR_PART_REPORT) --top $(IR_TOP_REPORT) | tee $(IR_BUILD)/ir_table.txt; \
	  exit $${PIPESTATUS[0]}

# The top's report with its VDD_MSK drop taken out must fail as a missing figure.
ir-table-demo:
	mkdir -p $(IR_BUILD)/demo
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  items = report["checks"]["ir"]["items"]; items[:] = [item for item in items if item["name"] != "drop/VDD_MSK"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(IR_TOP_REPORT) $(IR_BUILD)/demo/top_no_vdd_msk.json
	status=0; python3 $(OWN_ROOT)/scripts/ir_table.py --part $(IR_PART_REPORT) --top $(IR_BUILD)/demo/top_no_vdd_msk.json \
	  > $(IR_BUILD)/demo/ir_table_missing.txt || status=$$?; \
	cat $(IR_BUILD)/demo/ir_table_missing.txt; \
	test $$status -eq 2
