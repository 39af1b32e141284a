# Implementation flow from RTL to detailed placement, for both outline revisions

flow_saved_goal := $(.DEFAULT_GOAL)

FLOW_DIR := flow
BUILD_DIR ?= build
# Threads of every layout stage. The placer and router give the same result only at the same count, and the
# recorded runs use this one.
THREADS ?= 6
YOSYS ?= yosys
OPENROAD ?= openroad

LEVEL_A := $(BUILD_DIR)/cabimas_a
LEVEL_B := $(BUILD_DIR)/cabimas_b

# Design sources: design.json's file list, or every file in rtl/ until it has one
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_FILES := $(shell jq -r '(.files // [])[]' $(DESIGN_JSON))
RTL_INC ?= $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON))
RTL_DEFINES ?= $(shell jq -r '(.defines // [])[]' $(DESIGN_JSON))
DESIGN_TOP ?= $(shell jq -r '.top' $(DESIGN_JSON))
endif
RTL_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))
DESIGN_TOP ?= cabimas_srv
LANES ?= 6

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SP := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_TP := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STD_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM_SP).lef $(KIT)/sg13g2_sram/lef/$(SRAM_TP).lef
# Standard cells: synthesis maps with the kit's Liberty (revision 0.1.4); every stage from scan insertion on times
# with the copy that sign-off reads (the platform's, revision 0.1.3), whose delays are 0.2 to 0.25 ns shorter on the
# long paths. Both give the same cells, functions and areas, so the synthesized netlist, and with it the outline
# sized on its area, is the one that the outline goal was set on (plan, Timing models).
SYNTH_STD_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_SLOW := $(foreach macro,$(SRAM_SP) $(SRAM_TP),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(SRAM_SP) $(SRAM_TP),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
KIT_VIEWS := $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) $(STD_LIB_SLOW) $(STD_LIB_FAST) $(MACRO_LIBS_SLOW) \
	$(MACRO_LIBS_FAST) $(PLATFORM_DIR)/setRC.tcl

# Cells the tools may not pick: clock gates and the hold cell only as instantiated, and the slower copy of the
# reset flop
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis
ABC_SCRIPT ?= $(FLOW_DIR)/abc.script
ABC_PERIOD_PS ?= 7143
ABC_DRIVER ?= sg13g2_buf_4
ABC_LOAD_FF ?= 6

# Floorplan and placement
# The outline is release 1.0's, which the chip has placed: a 2:1 die sized for 55% utilization of revision B's core
# (plan, Floorplan).
DIE_WIDTH ?= 2701.5
DIE_HEIGHT_A ?= 1350.75
NORTH_STRIP ?= 0.12
PLACE_DENSITY ?= 0.75
PLACE_TIMING_DRIVEN ?= 0
PLACE_OVERFLOW ?= 0.15

# Wire capacitance scale of the estimates, for each corner
WIRE_CAP_SCALE_SLOW ?= 1.15
WIRE_CAP_SCALE_FAST ?= 0.91

# Repair on the routed database (1) or a plain copy to the final database (0)
ECO_REPAIR ?= 1

SDC_FUNC := constraints/func.sdc
CONSTRAINTS := $(SDC_FUNC) constraints/shared.tcl constraints/crossing.tcl /opt/signoff/sdc.tcl
OPENROAD_COMMON := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/layers.tcl \
	$(CONSTRAINTS) $(KIT_VIEWS)

FLOW_EXPORTS := TECH_LEF STD_LEF MACRO_LEFS STD_LIB_SLOW STD_LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_FAST PLATFORM_DIR \
	DESIGN_TOP LANES RTL_FILES RTL_INC RTL_DEFINES DONT_USE_CELLS ABC_SCRIPT ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF \
	DIE_WIDTH DIE_HEIGHT_A NORTH_STRIP PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_OVERFLOW WIRE_CAP_SCALE_SLOW \
	WIRE_CAP_SCALE_FAST ECO_REPAIR SDC_FUNC
export $(FLOW_EXPORTS)

# Settings that each stage's content hash covers, beside its input files
SYNTH_SETTINGS := DESIGN_TOP LANES RTL_INC RTL_DEFINES DONT_USE_CELLS ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF
OPENROAD_SETTINGS := DONT_USE_CELLS WIRE_CAP_SCALE_SLOW WIRE_CAP_SCALE_FAST
SCAN_SETTINGS := DESIGN_TOP $(OPENROAD_SETTINGS)
FLOORPLAN_SETTINGS := $(OPENROAD_SETTINGS) LANES DIE_WIDTH DIE_HEIGHT_A NORTH_STRIP REVISION
PDN_SETTINGS := $(OPENROAD_SETTINGS)
GPLACE_SETTINGS := $(OPENROAD_SETTINGS) PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_OVERFLOW
PLACE_SETTINGS := $(OPENROAD_SETTINGS)

STAGE := $(FLOW_DIR)/stage.sh
SPARE_LIST := $(LEVEL_A)/spares.txt
RUN_OPENROAD := $(OPENROAD) -no_init -exit -threads $(THREADS)

.PHONY: synth scan floorplan floorplan-b pdn pdn-b gplace gplace-b place place-b flow flow-ci check-floorplan \
	check-floorplan-ci

# Synthesis and scan flops, shared by both revisions
synth:
	@TMPDIR=/tmp STAGE_SETTINGS="$(SYNTH_SETTINGS)" REPORTS_DIR=$(LEVEL_A)/reports NETLIST_OUT=$(LEVEL_A)/1_synth.v \
	STD_LIB_SLOW=$(SYNTH_STD_LIB_SLOW) \
	$(STAGE) synth $(LEVEL_A)/1_synth.v $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(ABC_SCRIPT) \
		$(SYNTH_STD_LIB_SLOW) $(MACRO_LIBS_SLOW) -- $(YOSYS) -c $(FLOW_DIR)/synth.tcl

scan: synth
	@STAGE_SETTINGS="$(SCAN_SETTINGS)" REPORTS_DIR=$(LEVEL_A)/reports NETLIST=$(LEVEL_A)/1_synth.v \
	OUTPUT=$(LEVEL_A)/1_scan.odb \
	$(STAGE) scan $(LEVEL_A)/1_scan.odb $(LEVEL_A)/1_synth.v $(FLOW_DIR)/scan.tcl $(OPENROAD_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/scan.tcl

# Per revision: floorplan, power grid, global and detailed placement
define level_stages
floorplan$(2): scan
	@REVISION=$(3) STAGE_SETTINGS="$(FLOORPLAN_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(LEVEL_A)/1_scan.odb \
	OUTPUT=$(1)/2_floorplan.odb \
	$(STAGE) floorplan $(1)/2_floorplan.odb $(LEVEL_A)/1_scan.odb $(FLOW_DIR)/floorplan.tcl $(OPENROAD_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/floorplan.tcl

pdn$(2): floorplan$(2)
	@STAGE_SETTINGS="$(PDN_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(1)/2_floorplan.odb OUTPUT=$(1)/3_pdn.odb \
	$(STAGE) pdn $(1)/3_pdn.odb $(1)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl $(OPENROAD_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/pdn.tcl

# Revision A lays out the spare clusters and writes their list, which revision B places in its own floorplan
gplace$(2): pdn$(2) $(if $(2),gplace)
	@STAGE_SETTINGS="$(GPLACE_SETTINGS) SPARE_LAYOUT" SPARE_LAYOUT=$(if $(2),0,1) SPARE_LIST=$(SPARE_LIST) \
	PYTHON=$(PYTHON) REPORTS_DIR=$(1)/reports INPUT=$(1)/3_pdn.odb OUTPUT=$(1)/4_gplace.odb \
	$(STAGE) gplace $(1)/4_gplace.odb $(1)/3_pdn.odb $(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/spares.tcl \
		$(FLOW_DIR)/spares.py $(FLOW_DIR)/spare_units.txt $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/ties.tcl $(OPENROAD_COMMON) \
		$(if $(2),$(SPARE_LIST)) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/gplace.tcl

place$(2): gplace$(2)
	@STAGE_SETTINGS="$(PLACE_SETTINGS)" REPORTS_DIR=$(1)/reports INPUT=$(1)/4_gplace.odb OUTPUT=$(1)/4_place.odb \
	$(STAGE) place $(1)/4_place.odb $(1)/4_gplace.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/mirror.tcl $(OPENROAD_COMMON) \
		-- $(RUN_OPENROAD) $(FLOW_DIR)/place.tcl
endef
$(eval $(call level_stages,$(LEVEL_A),,A))
$(eval $(call level_stages,$(LEVEL_B),-b,B))

# Floorplan and scan targets held against the placed design
CHECK_FLOORPLAN = $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: place place-b
	@STAGE_DB=4_place.odb LEVEL_A_DIR=$(LEVEL_A) LEVEL_B_DIR=$(LEVEL_B) $(CHECK_FLOORPLAN)

check-floorplan-ci: gplace gplace-b
	@STAGE_DB=4_gplace.odb LEVEL_A_DIR=$(LEVEL_A) LEVEL_B_DIR=$(LEVEL_B) $(CHECK_FLOORPLAN)

flow: place place-b check-floorplan

# CI runs both revisions through global placement
flow-ci: gplace gplace-b

.DEFAULT_GOAL := $(flow_saved_goal)
