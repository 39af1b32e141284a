# Clock tree, routing and GDS for both outline revisions, and the sign-off run. Included after flow/flow.mk.

backend_saved_goal := $(.DEFAULT_GOAL)

PYTHON_EXE ?= python3
SIGNOFF ?= signoff

GDS_VIEWS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_SP).gds \
	$(KIT)/sg13g2_sram/gds/$(SRAM_TP).gds
BACKEND_COMMON := $(OPENROAD_COMMON) $(FLOW_DIR)/figures.tcl $(FLOW_DIR)/repair.tcl $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: cts cts-b route route-b eco eco-b eco2 eco2-b implement implement-b base base-sources changed cones patch \
	patch-b final final-b signoff release views views-b check-views


# Release 1.0, the base of every later patch
# Its sources are taken from its commit and built by their own makefiles in build/base/src, exactly as release 1.0
# was built, so that its routed databases are those that release 1.0 signed off. The flow's settings are taken out
# of the environment, since those of this release would override the base's own.
BASE_COMMIT := 99df4d2
BASE_DIR := $(BUILD_DIR)/base/src
BASE_BUILD := $(BASE_DIR)/build
BASE_ENV := env $(foreach name,$(FLOW_EXPORTS),-u $(name))

base-sources:
	@if [ "$$(cat $(BASE_DIR)/.commit 2>/dev/null)" != "$$(git rev-parse $(BASE_COMMIT))" ]; then \
		rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) && \
		git rev-parse $(BASE_COMMIT) > $(BASE_DIR)/.commit; fi

base: base-sources
	@$(BASE_ENV) $(MAKE) --no-print-directory -C $(BASE_DIR) final final-b

# Registers whose next state changed since the base, and the fan-in cones that the patch copies from the new
# synthesized netlist
PATCH_PREFIX := eco11
PATCH_CHANGED := $(LEVEL_A)/eco_changed.txt
PATCH_CONES := $(LEVEL_A)/eco_cones.tcl

changed: base-sources
	@TMPDIR=/tmp STAGE_SETTINGS="DESIGN_TOP LANES" REPORTS_DIR=$(LEVEL_A)/reports OUTPUT=$(PATCH_CHANGED) \
	BASE_RTL_FILES="$$(jq -r '.files[]' $(BASE_DIR)/design.json | sed 's|^|$(BASE_DIR)/|' | tr '\n' ' ')" \
	$(STAGE) changed $(PATCH_CHANGED) $(RTL_FILES) $(BASE_DIR)/.commit $(FLOW_DIR)/eco_changed.tcl \
		$(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) -- $(YOSYS) -c $(FLOW_DIR)/eco_changed.tcl

cones: changed synth
	@$(STAGE) cones $(PATCH_CONES) $(PATCH_CHANGED) $(LEVEL_A)/1_synth.v $(FLOW_DIR)/eco_cones.py $(STD_LEF) \
		$(MACRO_LEFS) -- $(PYTHON) $(FLOW_DIR)/eco_cones.py --netlist $(LEVEL_A)/1_synth.v \
		--changed $(PATCH_CHANGED) --lef $(STD_LEF) $(MACRO_LEFS) --prefix $(PATCH_PREFIX) --out $(PATCH_CONES)

# Per revision: clock tree and repair, routing, repair on the routed database, and the patch with its GDS
define backend_stages
cts$(2): place$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(1)/4_place.odb OUTPUT=$(1)/5_cts.odb \
	$(STAGE) cts $(1)/5_cts.odb $(1)/4_place.odb $(FLOW_DIR)/cts.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/cts.tcl

route$(2): cts$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(1)/5_cts.odb OUTPUT=$(1)/6_route.odb \
	$(STAGE) route $(1)/6_route.odb $(1)/5_cts.odb $(FLOW_DIR)/route.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/route.tcl

# Two rounds of repair on the routed database; the second copies the first when nothing is left to repair
eco$(2): route$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS) ECO_REPAIR ECO_STAGE" ECO_STAGE=eco REPORTS_DIR=$(1)/reports \
	INPUT=$(1)/6_route.odb OUTPUT=$(1)/6_eco.odb \
	$(STAGE) eco $(1)/6_eco.odb $(1)/6_route.odb $(1)/6_route_slow.spef $(1)/6_route_fast.spef \
		$(FLOW_DIR)/eco.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/eco.tcl

# The second round writes 6_repaired.odb: a new layout of the current RTL, which no release is built from
eco2$(2): eco$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS) ECO_REPAIR ECO_STAGE" ECO_STAGE=eco2 REPORTS_DIR=$(1)/reports \
	INPUT=$(1)/6_eco.odb OUTPUT=$(1)/6_repaired.odb \
	$(STAGE) eco2 $(1)/6_repaired.odb $(1)/6_eco.odb $(1)/6_eco_slow.spef $(1)/6_eco_fast.spef \
		$(FLOW_DIR)/eco.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/eco.tcl

implement$(2): eco2$(2)

# Release 1.1: the functional patch on release 1.0's routed database of this revision
patch$(2): base cones
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS) ECO_STAGE PATCH_PREFIX" ECO_STAGE=patch PATCH_PREFIX=$(PATCH_PREFIX) \
	PATCH_CONES=$(PATCH_CONES) REPORTS_DIR=$(1)/reports INPUT=$(BASE_BUILD)/$(notdir $(1))/6_final.odb \
	OUTPUT=$(1)/6_final.odb \
	$(STAGE) patch $(1)/6_final.odb $(BASE_BUILD)/$(notdir $(1))/6_final.odb \
		$(BASE_BUILD)/$(notdir $(1))/6_final_slow.spef $(BASE_BUILD)/$(notdir $(1))/6_final_fast.spef \
		$(PATCH_CONES) $(FLOW_DIR)/patch.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/patch.tcl

final$(2): patch$(2)
	@$(STAGE) gds $(1)/6_final.gds $(1)/6_final.def $(1)/6_final.odb $(FLOW_DIR)/gds.py $(GDS_VIEWS) \
		$(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
		-- $(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(1)/6_final.def --top $(DESIGN_TOP) \
		--lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) --gds $(GDS_VIEWS) --out $(1)/6_final.gds \
		--png $(1)/reports/layout.png
endef
$(eval $(call backend_stages,$(LEVEL_A),))
$(eval $(call backend_stages,$(LEVEL_B),-b))

# Sign-off of both revisions, with their hand-off views, and the project's own layout checks
# The feed points are compared first, since sign-off reads them. Both levels run side by side, each on
# SIGNOFF_JOBS cores (SIGNOFF_FLAGS adds --record), and then every own check of both final layouts. Only SIGNOFF PASS
# counts: an open verdict, whose misses are all pending, fails the target too. Every part runs even when an earlier
# one fails, and the target fails if any did.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=

define signoff_and_checks
	@failed=; $(MAKE) --no-print-directory sources || failed=" sources"; \
	mkdir -p $(BUILD_DIR)/signoff; \
	$(SIGNOFF) run signoff/cabimas_a.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(1) --out $(BUILD_DIR)/signoff/cabimas_a \
		> $(BUILD_DIR)/signoff/cabimas_a.log 2>&1 & level_a=$$!; \
	$(SIGNOFF) run signoff/cabimas_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(1) --out $(BUILD_DIR)/signoff/cabimas_b \
		> $(BUILD_DIR)/signoff/cabimas_b.log 2>&1 & level_b=$$!; \
	wait $$level_a || failed="$$failed signoff-a"; wait $$level_b || failed="$$failed signoff-b"; \
	for level in cabimas_a cabimas_b; do \
		verdict=$$(tail -n 1 $(BUILD_DIR)/signoff/$$level.log); echo "$$level: $$verdict"; \
		case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed $$level-not-signed-off";; esac; \
	done; \
	$(MAKE) --no-print-directory check-scan || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory check-clock CHECK_SPEF_A=$(LEVEL_A)/6_final_slow.spef \
		CHECK_SPEF_B=$(LEVEL_B)/6_final_slow.spef || failed="$$failed check-clock"; \
	$(MAKE) --no-print-directory check-pins || failed="$$failed check-pins"; \
	$(MAKE) --no-print-directory check-utilization || failed="$$failed check-utilization"; \
	scripts/check_xprop.sh $(LEVEL_A)/6_final.v || failed="$$failed xprop-a"; \
	scripts/check_xprop.sh $(LEVEL_B)/6_final.v || failed="$$failed xprop-b"; \
	$(2) \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: both revisions and every own check passed"
endef

signoff: views views-b
	$(call signoff_and_checks,,)

# Release: the sign-off build, judged by the release bars, and the views' own check
release: views views-b
	$(call signoff_and_checks,--release,$(MAKE) --no-print-directory check-views || failed="$$failed check-views";)

# Hand-off views of each revision
# One OpenROAD session a corner, each writing that corner's timing view, the slow one the abstract too. The rest
# are copies.
VIEWS_COMMON := $(FLOW_DIR)/views.tcl $(CONSTRAINTS)
VIEWS_SDC := $(SDC_FUNC) constraints/shift.sdc constraints/shared.tcl constraints/crossing.tcl

define handoff_views
views$(2): final$(2)
	@STAGE_SETTINGS=CORNER CORNER=slow INPUT=$(1)/6_final.odb VIEWS_DIR=$(1)/views \
	$(STAGE) views_slow $(1)/views/$(DESIGN_TOP)_slow.lib $(1)/6_final.odb $(1)/6_final_slow.spef $(VIEWS_COMMON) \
		$(STD_LIB_SLOW) $(MACRO_LIBS_SLOW) -- $(RUN_OPENROAD) $(FLOW_DIR)/views.tcl
	@STAGE_SETTINGS=CORNER CORNER=fast INPUT=$(1)/6_final.odb VIEWS_DIR=$(1)/views \
	$(STAGE) views_fast $(1)/views/$(DESIGN_TOP)_fast.lib $(1)/6_final.odb $(1)/6_final_fast.spef $(VIEWS_COMMON) \
		$(STD_LIB_FAST) $(MACRO_LIBS_FAST) -- $(RUN_OPENROAD) $(FLOW_DIR)/views.tcl
	@cp -u $(1)/6_final.v $(1)/views/$(DESIGN_TOP).v
	@cp -u $(1)/6_final.gds $(1)/views/$(DESIGN_TOP).gds
	@cp -u $(1)/6_final_slow.spef $(1)/views/$(DESIGN_TOP)_slow.spef
	@cp -u $(1)/6_final_fast.spef $(1)/views/$(DESIGN_TOP)_fast.spef
	@cp -u $(VIEWS_SDC) $(1)/views/
	@echo "views$(2): $(1)/views"
endef
$(eval $(call handoff_views,$(LEVEL_A),))
$(eval $(call handoff_views,$(LEVEL_B),-b))

.DEFAULT_GOAL := $(backend_saved_goal)
