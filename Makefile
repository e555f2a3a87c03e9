# Crenelo-LVC build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: all views check-views model-test bench ci ci-function ci-flow early signoff handoff clean

all: bench

# Macro views
views:
	$(PYTHON) flow/macros/ram_gen.py views

check-views:
	$(PYTHON) flow/macros/check_views.py --views views
	bash tests/check_views_bad.sh

# Reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py tests/cases

# Testbench and design rules, as CI runs them
bench:
	signoff run signoff/lvc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

-include flow/flow.mk

# Continuous integration: the model, views, design rules, bench and mutants beside the
# slice through global placement, the floorplan and scan targets, the top's synthesis and
# the early sign-off of both levels. The two halves run side by side, as two serial makes,
# because ORFS's steps must not share a job server; the function log is printed at the end.
CI_SIGNOFF_THREADS ?= 6

ci:
	mkdir -p build/ci
	$(MAKE) --no-print-directory ci-function > build/ci/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; function_status=$$?; \
	cat build/ci/function.log; \
	echo "ci: function checks exit $$function_status, flow exit $$flow"; \
	test $$flow -eq 0 && test $$function_status -eq 0

ci-function:
	@echo "ci: reference model"
	$(PYTHON) model/test_model.py
	$(PYTHON) model/make_cases.py --check tests/cases
	@echo "ci: macro views"
	$(MAKE) --no-print-directory check-views
	@echo "ci: lock, design, bench, coverage and mutants"
	signoff run signoff/lvc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_THREADS) --out build/signoff/ci_bench
	@echo "ci: proofs of the equivalent mutants, and their bad input"
	$(PYTHON) scripts/mutant_proofs.py
	bash tests/cases/mutant_proofs_bad_test.sh

ci-flow:
	@echo "ci: slice through global placement"
	$(MAKE) --no-print-directory slice-report slice-views FLOW_THREADS=$(THREADS)
	@echo "ci: floorplan and scan targets"
	$(MAKE) --no-print-directory slice-check
	bash tests/cases/floorplan_bad_test.sh
	bash tests/cases/floorplan_bad_top_test.sh
	@echo "ci: drc recheck and the memory's stand-in layout on their bad inputs"
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/cases/drc_recheck_bad_test.sh
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/cases/ram_layout_bad_test.sh
	@echo "ci: scan port proof on the placed slice, and on its bad input"
	$(PYTHON) scripts/scan_ports.py --slice-only --stage 3_place
	SCAN_PORTS_STAGE=3_place bash tests/cases/scan_ports_bad_test.sh
	@echo "ci: top synthesis"
	$(MAKE) --no-print-directory top-synth FLOW_THREADS=$(THREADS)
	@echo "ci: early sign-off of both levels"
	signoff run signoff/lvc_slice.toml --early build/flow/lvc_slice/results/3_place.odb -j $(THREADS) --out build/signoff/ci_early_slice
	signoff run signoff/lvc_top.toml --early build/flow/lvc_top/results/1_2_yosys.v -j $(THREADS) --out build/signoff/ci_early_top

# Netlist simulations: scan shift at both levels, four-state reset check, BIST on the
# netlist. SIM_STAGE names the flow stage of the netlists (3_place before routing), and
# SIM_TOP_STAGE the top's where it lags the slice.
SIM_STAGE ?= 6_final
SIM_TOP_STAGE ?= $(SIM_STAGE)

.PHONY: sim-scan sim-xcheck sim-bist sim-bad

sim-scan:
	$(PYTHON) scripts/sim/scan_shift.py --level lvc_slice --stage $(SIM_STAGE)
	$(PYTHON) scripts/sim/scan_shift.py --level lvc_top --stage $(SIM_STAGE) --top-stage $(SIM_TOP_STAGE)

sim-xcheck:
	$(PYTHON) scripts/sim/xcheck.py

sim-bist:
	$(PYTHON) scripts/sim/bist.py --stage $(SIM_STAGE) --top-stage $(SIM_TOP_STAGE)

# Each simulation on its bad input
sim-bad:
	bash tests/cases/sim_xcheck_bad_test.sh
	SIM_STAGE=$(SIM_STAGE) bash tests/cases/sim_scan_bad_test.sh
	SIM_STAGE=$(SIM_STAGE) SIM_TOP_STAGE=$(SIM_TOP_STAGE) bash tests/cases/sim_bist_bad_test.sh

# Flat timing, clock insertion and the targets that sign-off does not measure
# The scripts read both levels' sign-off runs. Before those exist, make flat-views writes
# view folders from the flow's databases (FLAT_STAGE) into build/scripts/views, and
# FLAT_SLICE, FLAT_TOP and FLAT_OPTIONS=--ideal-clocks point the scripts at them.
FLAT_SLICE ?= build/signoff/lvc_slice
FLAT_TOP ?= build/signoff/lvc_top
FLAT_STAGE ?= 6_final
FLAT_TOP_STAGE ?= $(FLAT_STAGE)
FLAT_OPTIONS ?=
TARGETS_OPTIONS ?=

.PHONY: flat-views flat-timing clock-insertion targets-report scan-ports scripts-bad

flat-views:
	$(PYTHON) scripts/flat.py views --stage $(FLAT_STAGE) --top-stage $(FLAT_TOP_STAGE)

flat-timing:
	$(PYTHON) scripts/flat.py timing --slice $(FLAT_SLICE) --top $(FLAT_TOP) $(FLAT_OPTIONS)

clock-insertion:
	$(PYTHON) scripts/flat.py insertion --slice $(FLAT_SLICE) --top $(FLAT_TOP)

targets-report:
	$(PYTHON) scripts/targets_report.py $(TARGETS_OPTIONS)

# Proof, on both levels' final netlists, of the structure behind the scan ports' false setup
# paths outside shift (see the top's constraints)
scan-ports:
	$(PYTHON) scripts/scan_ports.py --stage $(SIM_STAGE) --top-stage $(SIM_TOP_STAGE)

# Proofs of the equivalent mutants that the sign-off command leaves undecided
.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py

# Gates of test logic on every functional path into the slice's macros and out of their read
# data, in func mode
.PHONY: macro-test-logic
macro-test-logic:
	$(PYTHON) scripts/macro_test_logic.py --stage $(SIM_STAGE) --top-stage $(SIM_TOP_STAGE)

# The top's drc markers of the failed rules, checked again in the uncut GDS: the sign-off
# cuts the die into windows, and a marker on a window's edge can come from the cut.
# KLAYOUT_PYTHON must import klayout.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
RECHECK_RUN ?= build/signoff/lvc_top
RECHECK_GDS ?= build/flow/lvc_top/results/6_final.gds
RECHECK_OPTIONS ?=

.PHONY: drc-recheck
drc-recheck:
	$(KLAYOUT_PYTHON) scripts/drc_recheck.py --gds $(RECHECK_GDS) --top lvc_top \
	  --report $(RECHECK_RUN)/report.json --violations $(RECHECK_RUN)/drc/violations.txt \
	  --out build/scripts/drc_recheck $(RECHECK_OPTIONS)

# Each of these scripts on its bad input
scripts-bad:
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/cases/drc_recheck_bad_test.sh
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/cases/ram_layout_bad_test.sh
	FLAT_SLICE=$(FLAT_SLICE) FLAT_TOP=$(FLAT_TOP) FLAT_OPTIONS=$(FLAT_OPTIONS) bash tests/cases/flat_bad_test.sh
	FLAT_SLICE=$(FLAT_SLICE) FLAT_TOP=$(FLAT_TOP) bash tests/cases/insertion_bad_test.sh
	bash tests/cases/targets_bad_test.sh
	SCAN_PORTS_STAGE=$(SIM_STAGE) bash tests/cases/scan_ports_bad_test.sh
	MACRO_TEST_LOGIC_STAGE=$(SIM_STAGE) bash tests/cases/macro_test_logic_bad_test.sh
	bash tests/cases/mutant_proofs_bad_test.sh

# Sign-off of the whole design from a clean checkout: every level to GDS, the hand-off
# views, the sign-off command at both levels and the project's own scripts. It runs on
# after a failing step, so that one run shows every miss, and fails at the end if any step
# failed. build/signoff/make_signoff.txt records the commit, whether the tree was clean when
# the run started, and the exit status; make handoff copies only what such a run passed.
signoff:
	status=0; \
	commit=$$(git rev-parse HEAD); \
	clean=$$(test -z "$$(git status --porcelain)" && echo yes || echo no); \
	$(MAKE) --no-print-directory slice-final FLOW_THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory slice-views FLOW_THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory top-report top-check top-final FLOW_THREADS=$(THREADS) || status=1; \
	signoff run signoff/lvc_slice.toml -j $(THREADS) --out build/signoff/lvc_slice || status=1; \
	signoff run signoff/lvc_top.toml -j $(THREADS) --out build/signoff/lvc_top || status=1; \
	for target in sim-scan sim-xcheck sim-bist scan-ports macro-test-logic mutant-proofs flat-timing clock-insertion targets-report; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	echo "signoff: make signoff exit $$status"; \
	mkdir -p build/signoff; \
	printf 'commit %s\nclean %s\nexit %s\n' "$$commit" "$$clean" "$$status" > build/signoff/make_signoff.txt; \
	exit $$status

# Hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC
HANDOFF = build/handoff

handoff:
	@grep -qx "commit $$(git rev-parse HEAD)" build/signoff/make_signoff.txt && grep -qx "clean yes" build/signoff/make_signoff.txt \
	  && grep -qx "exit 0" build/signoff/make_signoff.txt \
	  || { echo "handoff: build/signoff/make_signoff.txt shows no passing make signoff of this commit from a clean tree" >&2; exit 1; }
	for level in lvc_slice lvc_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  for file in 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do \
	    cp build/flow/$$level/results/$$file $(HANDOFF)/$$level/ || exit 1; \
	  done; \
	done
	cp build/flow/lvc_slice/views/lvc_slice.lef build/flow/lvc_slice/views/lvc_slice_SS.lib \
	  build/flow/lvc_slice/views/lvc_slice_TT.lib build/flow/lvc_slice/views/lvc_slice_FF.lib \
	  $(HANDOFF)/lvc_slice/
	@echo "handoff: views in $(HANDOFF)"
