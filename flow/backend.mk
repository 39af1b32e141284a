# Clock tree, routing and GDS for both outline revisions, and the sign-off run. Included after flow/flow.mk.

backend_saved_goal := $(.DEFAULT_GOAL)

PYTHON_EXE ?= python3
SIGNOFF ?= signoff

GDS_VIEWS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_SP).gds \
	$(KIT)/sg13g2_sram/gds/$(SRAM_TP).gds
BACKEND_COMMON := $(OPENROAD_COMMON) $(FLOW_DIR)/figures.tcl $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: cts cts-b route route-b final final-b signoff

# Per revision: clock tree and repair, routing, GDS
define backend_stages
cts$(2): place$(2)
	@REPORTS_DIR=$(1)/reports INPUT=$(1)/4_place.odb OUTPUT=$(1)/5_cts.odb \
	$(STAGE) cts $(1)/5_cts.odb $(1)/4_place.odb $(FLOW_DIR)/cts.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/cts.tcl

route$(2): cts$(2)
	@REPORTS_DIR=$(1)/reports INPUT=$(1)/5_cts.odb OUTPUT=$(1)/6_final.odb \
	$(STAGE) route $(1)/6_final.odb $(1)/5_cts.odb $(FLOW_DIR)/route.tcl $(BACKEND_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/route.tcl

final$(2): route$(2)
	@$(STAGE) gds $(1)/6_final.gds $(1)/6_final.def $(1)/6_final.odb $(FLOW_DIR)/gds.py $(GDS_VIEWS) \
		$(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
		-- $(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(1)/6_final.def --top $(DESIGN_TOP) \
		--lef $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) --gds $(GDS_VIEWS) --out $(1)/6_final.gds \
		--png $(1)/reports/layout.png
endef
$(eval $(call backend_stages,$(LEVEL_A),))
$(eval $(call backend_stages,$(LEVEL_B),-b))

# Sign-off of both revisions and the project's own layout checks
# Every part runs even when an earlier one fails, and the target fails if any did.
signoff: final final-b
	@failed=; \
	$(SIGNOFF) run signoff/cabimas_a.toml --out $(BUILD_DIR)/signoff/cabimas_a || failed="$$failed signoff-a"; \
	$(SIGNOFF) run signoff/cabimas_b.toml --out $(BUILD_DIR)/signoff/cabimas_b || failed="$$failed signoff-b"; \
	$(MAKE) --no-print-directory check-scan || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory check-clock CHECK_SPEF_A=$(LEVEL_A)/6_final.spef \
		CHECK_SPEF_B=$(LEVEL_B)/6_final.spef || failed="$$failed check-clock"; \
	$(MAKE) --no-print-directory check-pins || failed="$$failed check-pins"; \
	scripts/check_xprop.sh $(LEVEL_A)/6_final.v || failed="$$failed xprop-a"; \
	scripts/check_xprop.sh $(LEVEL_B)/6_final.v || failed="$$failed xprop-b"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both revisions and every own check passed"

.DEFAULT_GOAL := $(backend_saved_goal)
