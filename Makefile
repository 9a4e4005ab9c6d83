# Enargite-PME: model, benches, flows and sign-off
#
# 'make ci' is the test command that CI runs. The flow targets come from
# flow/pme_part.mk and flow/pme_top/top.mk.

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

include flow/outline.mk
include flow/pme_part.mk
include flow/pme_top/top.mk
include scripts/own_checks.mk
include flow/views.mk
include scripts/census.mk

SIGNOFF_CORES ?= 4

.PHONY: cases model-test bench-part bench-top mutants-part mutants-top early-top outline outline-check ci signoff

# model and vectors
cases:
	python3 model/gen_cases.py
	python3 model/gen_top_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

# benches on the RTL
bench-part:
	signoff run signoff/pme_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff_runs/part_bench

bench-top:
	signoff run signoff/pme_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff_runs/top_bench

mutants-part:
	signoff run signoff/pme_part.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff_runs/part_mutants

mutants-top:
	signoff run signoff/pme_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff_runs/top_mutants

# the top's constraints on its synthesized netlist
early-top: top-synth
	signoff run signoff/pme_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_runs/top_early

# Outline of both levels for a measured partition cell area (CELL_AREA in um2,
# as the design report counts it): at the widest partition that keeps 52%, or
# at PART_WIDTH when it is given. OUTLINE_TITLE heads the value column.
OUTLINE_TITLE ?= value
outline:
	python3 flow/outline.py table --cell-area $(CELL_AREA) --title '$(OUTLINE_TITLE)' \
	  $(if $(filter command line environment,$(origin PART_WIDTH)),--width $(PART_WIDTH))

# The outline's rules at PART_WIDTH; a partition too wide for the locked die
# area must fail them, and so must a cell area whose 52% width is too wide.
outline-check:
	mkdir -p build/outline
	python3 flow/outline.py check --width $(PART_WIDTH)
	status=0; python3 flow/outline.py check --width 120 > build/outline/bad_width.txt || status=$$?; \
	grep FAIL build/outline/bad_width.txt; \
	test $$status -eq 1
	status=0; python3 flow/outline.py table --cell-area 4000 > build/outline/bad_area.txt || status=$$?; \
	grep "OUTLINE FAILED" build/outline/bad_area.txt; \
	test $$status -eq 1

# CI: model, benches, the partition through global placement, the floorplan
# check and the early constraint runs of both levels
ci:
	bash scripts/ci.sh

# whole sign-off of both levels from a clean checkout
signoff:
	bash scripts/signoff_all.sh
