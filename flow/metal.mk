# Release 2.1's metal-only change on release 2.0's final layouts, for both revisions. Included after flow/backend.mk.

metal_saved_goal := $(.DEFAULT_GOAL)

METAL_BASES ?= eco/bases.txt
METAL_MAP ?= eco/halt_on_fault.txt
metal_archive = $(shell awk '$$1 == "$(1)" { print $$2 }' $(METAL_BASES) 2>/dev/null)

.PHONY: metal-before metal-before-b metal-route metal-route-b metal metal-b check-metal-self-test check-metal-cones \
	check-metal-cones-self-test

# Per revision: the base and its timing, the scratch routing session, and the spliced layout
# The last step copies the change's layout onto 6_final.*, which the GDS, views and sign-off read. It then drops
# the third repair round's stamp, because that stage writes the same files. Synthesis of the changed RTL comes
# along, since sign-off's equivalence compares the layout's netlist with it.
define metal_stages
metal-before$(2):
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS)" METAL_BASES=$(METAL_BASES) REPORTS_DIR=$(1)/reports \
	OUTPUT=$(1)/6_metal_base.spef \
	$(STAGE) metal_before $(1)/6_metal_base.spef $(METAL_BASES) $(call metal_archive,$(notdir $(1))) \
		$(FLOW_DIR)/metal_before.tcl $(BACKEND_COMMON) -- $(RUN_OPENROAD) $(FLOW_DIR)/metal_before.tcl

metal-route$(2): metal-before$(2)
	@METAL_MAP=$(METAL_MAP) REPORTS_DIR=$(1)/reports OUTPUT=$(1)/6_metal_routed.def \
	$(STAGE) metal_route $(1)/6_metal_routed.def $(1)/6_metal_base.def $(METAL_MAP) $(FLOW_DIR)/metal_route.tcl \
		$(FLOW_DIR)/wires.tcl $(FLOW_DIR)/layers.tcl $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/metal_route.tcl

metal$(2): metal-route$(2) synth
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS)" PYTHON=$(PYTHON) REPORTS_DIR=$(1)/reports OUTPUT=$(1)/6_metal.odb \
	$(STAGE) metal $(1)/6_metal.odb $(1)/6_metal_base.def $(1)/6_metal_routed.def $(1)/6_metal_nets.txt \
		$(1)/6_metal_spares.txt $(FLOW_DIR)/metal.tcl $(FLOW_DIR)/metal_def.py $(FLOW_DIR)/wires.tcl \
		$(BACKEND_COMMON) -- $(RUN_OPENROAD) $(FLOW_DIR)/metal.tcl
	@for suffix in .odb .def .v .spef _slow.spef _fast.spef; do \
		cmp -s $(1)/6_metal$$$$suffix $(1)/6_final$$$$suffix && continue; \
		cp $(1)/6_metal$$$$suffix $(1)/6_final$$$$suffix && rm -f $(1)/stamps/eco3.sha256 || exit 1; \
	done
	@echo "metal$(2): $(1)/6_final.* from $(1)/6_metal.*"
endef
$(eval $(call metal_stages,$(LEVEL_A),))
$(eval $(call metal_stages,$(LEVEL_B),-b))

# The wiring check on a copy of revision A's layout with one wire of an untouched net moved, which it must fail
check-metal-self-test:
	@work=$(LEVEL_A)/metal_self_test; rm -rf $$work; mkdir -p $$work; \
	$(PYTHON) $(FLOW_DIR)/metal_def.py move-wire $(LEVEL_A)/6_metal.def $(LEVEL_A)/6_metal_nets.txt \
		$$work/moved.def > $$work/check.log 2>&1 || { cat $$work/check.log; exit 1; }; \
	$(PYTHON) $(FLOW_DIR)/metal_def.py compare $(LEVEL_A)/6_metal_base.def $$work/moved.def \
		$(LEVEL_A)/6_metal_nets.txt --lef $(TECH_LEF) >> $$work/check.log 2>&1; status=$$?; \
	cat $$work/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL untouched nets' wiring" $$work/check.log; then \
		echo "METAL SELF-TEST PASSED: the moved wire failed the wiring check"; \
	else \
		echo "METAL SELF-TEST FAILED: the wiring check passed a moved wire"; exit 1; \
	fi

# Next state of the changed registers in both revisions' netlists against the RTL's equations, each cone enumerated
# over all its free inputs
check-metal-cones:
	@failed=0; for level in $(LEVEL_A) $(LEVEL_B); do \
		echo "$$level"; \
		$(PYTHON) scripts/check_metal_cones.py $$level/6_metal_base.v $$level/6_metal.v || failed=1; \
	done; exit $$failed

# The cone check on a copy of revision A's netlist with the read multiplexer's inputs swapped, which it must fail
check-metal-cones-self-test:
	@work=$(LEVEL_A)/metal_self_test; mkdir -p $$work; \
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		cell = re.search(r"sg13g2_mux2_1 spare_c103_mux2 \((.*?)\);", text, re.S); \
		body = re.sub(r"\.A([01])\(", lambda pin: ".A%d(" % (1 - int(pin.group(1))), cell.group(1)); \
		open(sys.argv[2], "w").write(text.replace(cell.group(1), body))' $(LEVEL_A)/6_metal.v $$work/swapped.v; \
	$(PYTHON) scripts/check_metal_cones.py $(LEVEL_A)/6_metal_base.v $$work/swapped.v > $$work/cones.log; \
	status=$$?; cat $$work/cones.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL read data bit 1" $$work/cones.log; then \
		echo "CONES SELF-TEST PASSED: the swapped multiplexer failed the check"; \
	else \
		echo "CONES SELF-TEST FAILED: the check passed a swapped multiplexer"; exit 1; \
	fi

.DEFAULT_GOAL := $(metal_saved_goal)
