# Crenelo-LVC build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
export TMPDIR ?= /tmp

.PHONY: all views check-views model-test bench ci early signoff handoff clean

all: bench

# Macro views
views:
	$(PYTHON) flow/macros/ram_gen.py views

check-views:
	$(PYTHON) flow/macros/check_views.py views
	bash tests/check_views_bad.sh

# Reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py tests/cases

# Testbench and design rules, as CI runs them
bench:
	signoff run signoff/lvc_top.toml --only lock,design,bench,mutants --out build/signoff/bench

-include flow/flow.mk
