# Cabimas-SRV build: RTL checks, test programs, layout flow and sign-off
SHELL := /bin/bash
# Threads of the layout stages: every recorded run, make signoff and CI's placement use this one count, since the
# placer and router repeat a result only at the same count. CI_JOBS sets the cores of CI's other steps.
THREADS ?= 6
CI_JOBS ?= 8
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all ci cases check-cases model-test bench mutants lanes3-sim xprop

all: ci

# The test command: model, programs, bench, mutants, coverage, flow through global placement, early sign-off
ci:
	CI_JOBS=$(CI_JOBS) scripts/ci.sh

# Test programs from the reference model
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) tests/test_model.py

# Sign-off groups that need only the sources
bench:
	signoff run signoff/cabimas_a.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/cabimas_a.toml --only lock,design,bench,mutants --out build/signoff/mutants

# Own checks
lanes3-sim:
	THREADS=$(THREADS) scripts/sim_lanes3.sh

xprop:
	scripts/check_xprop.sh

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
