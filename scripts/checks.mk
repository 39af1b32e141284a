# Layout checks of both revisions that sign-off does not make: scan shift, servo clock tree, kept pins and
# utilization

SHELL := /bin/bash
BUILD_DIR ?= build
OPENROAD ?= openroad
PYTHON ?= python3
CHECK_THREADS ?= 4

CHECK_DB_A ?= $(BUILD_DIR)/cabimas_a/6_final.odb
CHECK_DB_B ?= $(BUILD_DIR)/cabimas_b/6_final.odb
CHECK_SPEF_A ?=
CHECK_SPEF_B ?=
CHECK_LOGS ?= $(BUILD_DIR)/checks
CHECK_VIEWS_A ?= $(BUILD_DIR)/cabimas_a/views
CHECK_VIEWS_B ?= $(BUILD_DIR)/cabimas_b/views

CHECK_CLOCK := $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/check_clock_tree.tcl
CLOCK_LINES := ^(database|parasitics|group|flops|SRAMs|insertion|skew|late|CLOCK|Error|\[ERROR)

.PHONY: check-scan check-clock check-pins check-utilization check-views check-views-self-test check-layout sources \
	unit-pictures

check-layout: check-scan check-clock check-pins check-utilization

# Both revisions run, and the target fails if either does
check-scan:
	@failed=0; \
	THREADS=$(CHECK_THREADS) scripts/check_scan.sh $(CHECK_DB_A) || failed=1; \
	THREADS=$(CHECK_THREADS) scripts/check_scan.sh $(CHECK_DB_B) || failed=1; \
	exit $$failed

check-clock:
	@mkdir -p $(CHECK_LOGS); failed=0; \
	CLOCK_DB=$(CHECK_DB_A) CLOCK_SPEF=$(CHECK_SPEF_A) $(CHECK_CLOCK) > $(CHECK_LOGS)/clock_a.log 2>&1; \
	grep -E '$(CLOCK_LINES)' $(CHECK_LOGS)/clock_a.log; \
	grep -q '^CLOCK TREE PASS' $(CHECK_LOGS)/clock_a.log || failed=1; \
	CLOCK_DB=$(CHECK_DB_B) CLOCK_SPEF=$(CHECK_SPEF_B) $(CHECK_CLOCK) > $(CHECK_LOGS)/clock_b.log 2>&1; \
	grep -E '$(CLOCK_LINES)' $(CHECK_LOGS)/clock_b.log; \
	grep -q '^CLOCK TREE PASS' $(CHECK_LOGS)/clock_b.log || failed=1; \
	exit $$failed

check-pins:
	$(PYTHON) scripts/compare_pins.py $(CHECK_DB_A) $(CHECK_DB_B)

check-utilization:
	@CHECK_DB_A=$(CHECK_DB_A) CHECK_DB_B=$(CHECK_DB_B) $(OPENROAD) -no_init -exit -threads 1 \
		scripts/check_utilization.tcl 2>&1 | grep -E '^(ok|FAIL|UTILIZATION|\[ERROR)'; \
	exit $${PIPESTATUS[0]}

# Sign-off's feed points, regenerated from both routed DEFs and compared with signoff/
# The first line names the DEF that a file was made from, so it is left out of the comparison.
sources:
	@mkdir -p $(CHECK_LOGS); failed=0; \
	for revision in a b; do \
		committed=signoff/cabimas_$$revision.sources.toml; fresh=$(CHECK_LOGS)/cabimas_$$revision.sources.toml; \
		rm -f $$fresh; \
		$(PYTHON) scripts/power_sources.py $(BUILD_DIR)/cabimas_$$revision/6_final.def $$fresh || { failed=1; continue; }; \
		if ! cmp -s <(tail -n +2 $$committed) <(tail -n +2 $$fresh); then \
			echo "sources: $$committed does not match the layout; the new points are in $$fresh"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Hand-off views of both revisions against their final databases and extracted parasitics, and the pin comparison
# of the two abstracts. Both revisions run, and the target fails if either does.
check-views:
	@failed=0; \
	VIEWS_CHECK_OUT=$(CHECK_LOGS)/views_a scripts/check_views.sh $(CHECK_DB_A) $(CHECK_VIEWS_A) \
		$(CHECK_DB_A:.odb=_slow.spef) $(CHECK_DB_A:.odb=_fast.spef) || failed=1; \
	VIEWS_CHECK_OUT=$(CHECK_LOGS)/views_b scripts/check_views.sh $(CHECK_DB_B) $(CHECK_VIEWS_B) \
		$(CHECK_DB_B:.odb=_slow.spef) $(CHECK_DB_B:.odb=_fast.spef) || failed=1; \
	$(PYTHON) scripts/compare_pins.py --table $(CHECK_VIEWS_A)/cabimas_srv.lef $(CHECK_VIEWS_B)/cabimas_srv.lef || failed=1; \
	exit $$failed

# The views check on damaged copies of revision A's views, each of which it must fail
check-views-self-test:
	@VIEWS_CHECK_OUT=$(CHECK_LOGS)/views_self_test scripts/check_views.sh --self-test $(CHECK_DB_A) $(CHECK_VIEWS_A) \
		$(CHECK_DB_A:.odb=_slow.spef) $(CHECK_DB_A:.odb=_fast.spef)

# Placement pictures of both final layouts, cells coloured by unit (runs/ keeps copies of the recorded run's)
PYTHON_EXE ?= python3
unit-pictures:
	@for revision in a b; do \
		$(PYTHON_EXE) scripts/unit_picture.py --def $(BUILD_DIR)/cabimas_$$revision/6_final.def \
			--lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) --out $(BUILD_DIR)/cabimas_$$revision/reports/units.png \
			|| exit 1; \
	done
