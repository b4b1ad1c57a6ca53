PROJECT := $(CURDIR)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(PROJECT)/build
THREADS := 8
SLICE_VIEWS := $(BUILD)/corr_slice/views

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SIGNOFF_SDC_DIR := /opt/signoff

# SOURCES
RTL_DIR ?= $(PROJECT)/rtl
RTL_FILES = $(RTL_DIR)/cedrela_pkg.sv $(filter-out %/cedrela_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# SYNTHESIS
# Scan flops come in after the floorplan, and clock gate cells are only
# instantiated, never inferred.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_EFFORT := 2

include tools/tools.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: synth slice-synth top-synth
synth: slice-synth top-synth
slice-synth: $(BUILD)/corr_slice/synth/synth.v
top-synth: $(BUILD)/cedrela_corr/synth/synth.v

$(BUILD)/corr_slice/synth/synth.v: $$(RTL_FILES) constraints/corr_slice_flow.sdc constraints/corr_slice.sdc tools/synth.tcl
	$(call synthesize,corr_slice,constraints/corr_slice_flow.sdc,$(SRAM_SLOW_LIBS),$(SRAM_LEFS),,rst_core_n)

# The top takes the slice as a hardened block, by its timing view and LEF.
$(BUILD)/cedrela_corr/synth/synth.v: $$(RTL_FILES) $$(wildcard constraints/cedrela_corr*.sdc) tools/synth.tcl \
    $(SLICE_VIEWS)/corr_slice_slow.lib $(SLICE_VIEWS)/corr_slice.lef
	$(call synthesize,cedrela_corr,constraints/cedrela_corr_flow.sdc,$(SRAM_SLOW_LIBS) $(SLICE_VIEWS)/corr_slice_slow.lib,\
	  $(SRAM_LEFS) $(SLICE_VIEWS)/corr_slice.lef,corr_slice,rst_fab_n rst_core_n rst_smp_n)

# STAGE INPUTS
# A stage is rebuilt when its own scripts change, and every later one with it.
COMMON = $(PROJECT)/flow/common
FLOORPLAN_INPUTS = $(PROJECT)/flow/$(1)/config.mk $(PROJECT)/flow/$(1)/floorplan.tcl \
  $(PROJECT)/flow/$(1)/pdn.tcl $(PROJECT)/flow/$(1)/fastroute.tcl \
  $(COMMON)/make_tracks.tcl $(COMMON)/scan_swap.tcl constraints/$(1)_flow.sdc
PLACE_INPUTS = $(PROJECT)/flow/$(1)/post_global_place.tcl $(COMMON)/scan_stitch.tcl $(COMMON)/flow_checks.tcl
CTS_INPUTS = $(COMMON)/post_cts.tcl
LEFS_corr_slice = $(SRAM_LEFS)
LEFS_cedrela_corr = $(SRAM_LEFS) $(SLICE_VIEWS)/corr_slice.lef

# FLOORPLAN
# The die follows from the synthesized netlist; see each level's size.tcl.
$(BUILD)/%/size.mk: $(BUILD)/%/synth/synth.v $(PROJECT)/flow/%/size.tcl
	DESIGN_NAME=$* SYNTH_NETLIST=$< TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) ADDITIONAL_LEFS="$(LEFS_$*)" \
	  $(call pnr_script,$(PROJECT)/flow/$*/size.tcl) > $@.log 2>&1
	grep -E '^(export|#) ' $@.log > $@
	cat $@

$(BUILD)/%/floorplan/floorplan.odb: $(BUILD)/%/synth/synth.v $(BUILD)/%/size.mk $$(call FLOORPLAN_INPUTS,$$*)
	$(call flow,$*,do-yosys do-1_synth do-floorplan)
	$(call keep_stage,$*,2_floorplan,floorplan)

# PLACEMENT
$(BUILD)/%/place/place.odb: $(BUILD)/%/floorplan/floorplan.odb $$(call PLACE_INPUTS,$$*)
	$(call flow,$*,do-place)
	$(call keep_stage,$*,3_place,place)
	$(call unmatched_constraints,$*)

# CLOCK TREE
$(BUILD)/%/cts/cts.odb: $(BUILD)/%/place/place.odb $(CTS_INPUTS)
	$(call flow,$*,do-cts)
	$(call keep_stage,$*,4_cts,cts)

# ROUTING
$(BUILD)/%/route/route.odb: $(BUILD)/%/cts/cts.odb
	$(call flow,$*,do-route)
	$(call keep_stage,$*,5_route,route)

$(BUILD)/%/final/final.odb: $(BUILD)/%/route/route.odb
	$(call flow,$*,do-final do-gds)
	$(call keep_stage,$*,6_final,final)
	$(call keep_gds,$*)

# SLICE VIEWS
# Each corner's view is written in a session of its own; the LEF comes with
# the slow one.
SLICE_VIEW_STAGE ?= final
VIEW_LIBS_slow = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

$(SLICE_VIEWS)/corr_slice_%.lib: $(BUILD)/corr_slice/$(SLICE_VIEW_STAGE)/$(SLICE_VIEW_STAGE).odb $(COMMON)/abstract.tcl \
    constraints/corr_slice_flow.sdc constraints/corr_slice.sdc
	mkdir -p $(SLICE_VIEWS)
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_ODB=$< VIEW_SDC=constraints/corr_slice_flow.sdc VIEW_NAME=corr_slice_$* \
	  VIEW_SPEF=$(BUILD)/corr_slice/orfs/results/ihp-sg13g2/corr_slice/base/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(SLICE_VIEWS)/corr_slice.lef) \
	  $(call pnr_script,$(COMMON)/abstract.tcl) > $@.log 2>&1

$(SLICE_VIEWS)/corr_slice.lef: $(SLICE_VIEWS)/corr_slice_slow.lib

.PHONY: slice-views
slice-views: $(foreach corner,slow typ fast,$(SLICE_VIEWS)/corr_slice_$(corner).lib)

# LEVEL TARGETS
STAGES := floorplan place cts route final
.PHONY: $(foreach stage,$(STAGES),slice-$(stage) top-$(stage))
$(foreach stage,$(STAGES),slice-$(stage)): slice-%: $(BUILD)/corr_slice/$$*/$$*.odb
$(foreach stage,$(STAGES),top-$(stage)): top-%: $(BUILD)/cedrela_corr/$$*/$$*.odb

# FLOORPLAN AND SCAN CHECK
CHECK_LEFS_corr_slice = $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)
CHECK_LEFS_cedrela_corr = $(CHECK_LEFS_corr_slice) $(SLICE_VIEWS)/corr_slice.lef

# $(call check_floorplan,LEVEL,STAGE,DEF)
check_floorplan = CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHECK_LEFS="$(CHECK_LEFS_$(1))" \
  openroad -no_init -exit $(PROJECT)/scripts/check_floorplan.tcl

# Utilization is judged on the floorplan, the rest on the placed design.
# $(call check_level,LEVEL)
define check_level
	for stage in floorplan place; do \
	  $(call check_floorplan,$(1),$$stage,$(BUILD)/$(1)/$$stage/$$stage.def) > $(BUILD)/$(1)/$$stage/check.log 2>&1 \
	    || { grep -E '^(FAIL|check_floorplan)' $(BUILD)/$(1)/$$stage/check.log; exit 1; }; \
	  grep -E '^(PASS|INFO|check_floorplan)' $(BUILD)/$(1)/$$stage/check.log; \
	done
endef

.PHONY: slice-check top-check check-floorplan-test
slice-check: $(BUILD)/corr_slice/place/place.odb
	$(call check_level,corr_slice)

top-check: $(BUILD)/cedrela_corr/place/place.odb
	$(call check_level,cedrela_corr)

# The check must fail on a slice that breaks each rule of the floorplan.
BAD_FLOORPLAN := tests/cases/check_floorplan_bad
check-floorplan-test:
	mkdir -p $(BUILD)/tests
	rm -f $(BUILD)/tests/check_floorplan_bad.log
	for stage in floorplan place; do \
	  if $(call check_floorplan,corr_slice,$$stage,$(BAD_FLOORPLAN)/corr_slice.def) >> $(BUILD)/tests/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a bad $$stage"; exit 1; fi; \
	done
	while read -r expected; do \
	  grep -qF "FAIL $$expected" $(BUILD)/tests/check_floorplan_bad.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(BAD_FLOORPLAN)/expected.txt
	echo "check_floorplan fails the bad case as expected"

# EQUIVALENCE
# The last netlist of a level's flow against the RTL.
EQ_STAGE ?= place
.PHONY: slice-eqcheck top-eqcheck
slice-eqcheck: $(BUILD)/corr_slice/$(EQ_STAGE)/$(EQ_STAGE).odb
	$(call equivalence,corr_slice,$(EQ_STAGE),$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),)

top-eqcheck: $(BUILD)/cedrela_corr/$(EQ_STAGE)/$(EQ_STAGE).odb
	$(call equivalence,cedrela_corr,$(EQ_STAGE),$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(SLICE_VIEWS)/corr_slice_slow.lib,corr_slice)

# CONTINUOUS INTEGRATION
# The slice through placement, with the flow's own checks, the floorplan
# check and the check's own failing case.
.PHONY: ci-place
ci-place: slice-check check-floorplan-test
	$(MAKE) --no-print-directory slice-eqcheck EQ_STAGE=place

# Sign-off of the sources and the bench, the reference model's self-test,
# and early sign-off of each level: the slice on its placed DEF, the top on
# its synthesized netlist with slice views from placement.
.PHONY: ci model-test bench-check early-check
ci: model-test bench-check ci-place early-check

model-test:
	python3 model/selftest.py

bench-check:
	signoff run signoff/cedrela_corr.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_top_bench
	signoff run signoff/corr_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_slice_bench

early-check: $(BUILD)/corr_slice/place/place.odb
	signoff run signoff/corr_slice.toml --early $(BUILD)/corr_slice/place/place.def -j $(THREADS) --out $(BUILD)/signoff/ci_slice_early
	$(MAKE) --no-print-directory slice-views top-synth SLICE_VIEW_STAGE=place
	signoff run signoff/cedrela_corr.toml --early $(BUILD)/cedrela_corr/synth/synth.v -j $(THREADS) --out $(BUILD)/signoff/ci_top_early
