# Clock tree, routing and GDS for both outline revisions, and the sign-off run. Included after flow/flow.mk.

backend_saved_goal := $(.DEFAULT_GOAL)

PYTHON_EXE ?= python3
SIGNOFF ?= signoff

GDS_VIEWS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_SP).gds \
	$(KIT)/sg13g2_sram/gds/$(SRAM_TP).gds
BACKEND_COMMON := $(OPENROAD_COMMON) $(FLOW_DIR)/figures.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/mirror.tcl \
	$(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: cts cts-b route route-b eco eco-b eco2 eco2-b eco3 eco3-b final final-b signoff release views views-b


# The final layout is the third repair round's
FINAL_FROM ?= eco3

# Per revision: clock tree and repair, routing, three repair rounds on the routed database, and the GDS
define backend_stages
cts$(2): place$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(1)/4_place.odb OUTPUT=$(1)/5_cts.odb \
	$(STAGE) cts $(1)/5_cts.odb $(1)/4_place.odb $(FLOW_DIR)/cts.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/cts.tcl

route$(2): cts$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(1)/5_cts.odb OUTPUT=$(1)/6_route.odb \
	$(STAGE) route $(1)/6_route.odb $(1)/5_cts.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/diodes.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/route.tcl

# Two rounds of repair on the routed database; the second copies the first when nothing is left to repair
eco$(2): route$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS) ECO_REPAIR ECO_STAGE" ECO_STAGE=eco REPORTS_DIR=$(1)/reports \
	INPUT=$(1)/6_route.odb OUTPUT=$(1)/6_eco.odb \
	$(STAGE) eco $(1)/6_eco.odb $(1)/6_route.odb $(1)/6_route_slow.spef $(1)/6_route_fast.spef \
		$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/diodes.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/eco.tcl

eco2$(2): eco$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS) ECO_REPAIR ECO_STAGE" ECO_STAGE=eco2 REPORTS_DIR=$(1)/reports \
	INPUT=$(1)/6_eco.odb OUTPUT=$(1)/6_eco2.odb \
	$(STAGE) eco2 $(1)/6_eco2.odb $(1)/6_eco.odb $(1)/6_eco_slow.spef $(1)/6_eco_fast.spef \
		$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/diodes.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/eco.tcl

# The third round routes only the nets that it touches, and copies the second round's database when it finds
# nothing to repair
eco3$(2): eco2$(2)
	@STAGE_SETTINGS="$(OPENROAD_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(1)/6_eco2.odb OUTPUT=$(1)/6_final.odb \
	$(STAGE) eco3 $(1)/6_final.odb $(1)/6_eco2.odb $(1)/6_eco2.def $(1)/6_eco2.v $(1)/6_eco2.spef \
		$(1)/6_eco2_slow.spef $(1)/6_eco2_fast.spef $(1)/reports/eco2.txt $(FLOW_DIR)/eco_incremental.tcl \
		$(FLOW_DIR)/wires.tcl $(FLOW_DIR)/diodes.tcl $(BACKEND_COMMON) -- $(RUN_OPENROAD) $(FLOW_DIR)/eco_incremental.tcl

final$(2): $(FINAL_FROM)$(2)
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
# A release of one revision runs sign-off on that level alone; the own checks still read both layouts, since B's
# pins are judged against A's
SIGNOFF_LEVELS ?= cabimas_a cabimas_b

define signoff_and_checks
	@failed=; $(MAKE) --no-print-directory sources || failed=" sources"; \
	mkdir -p $(BUILD_DIR)/signoff; \
	jobs=; for level in $(SIGNOFF_LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(1) --out $(BUILD_DIR)/signoff/$$level \
			> $(BUILD_DIR)/signoff/$$level.log 2>&1 & jobs="$$jobs $$level:$$!"; \
	done; \
	for job in $$jobs; do wait $${job#*:} || failed="$$failed signoff-$${job%%:*}"; done; \
	for level in $(SIGNOFF_LEVELS); do \
		verdict=$$(tail -n 1 $(BUILD_DIR)/signoff/$$level.log); echo "$$level: $$verdict"; \
		case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed $$level-not-signed-off";; esac; \
	done; \
	$(MAKE) --no-print-directory check-scan || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory check-clock CHECK_SPEF_A=$(LEVEL_A)/6_final_slow.spef \
		CHECK_SPEF_B=$(LEVEL_B)/6_final_slow.spef || failed="$$failed check-clock"; \
	$(MAKE) --no-print-directory check-pins || failed="$$failed check-pins"; \
	$(MAKE) --no-print-directory check-utilization || failed="$$failed check-utilization"; \
	$(MAKE) --no-print-directory check-spares || failed="$$failed check-spares"; \
	$(MAKE) --no-print-directory check-resets || failed="$$failed check-resets"; \
	scripts/check_xprop.sh $(LEVEL_A)/6_final.v || failed="$$failed xprop-a"; \
	scripts/check_xprop.sh $(LEVEL_B)/6_final.v || failed="$$failed xprop-b"; \
	$(MAKE) --no-print-directory check-antennas || failed="$$failed check-antennas"; \
	$(2) \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: $(SIGNOFF_LEVELS) signed off and every own check passed"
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
