PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
THREADS := 8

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
# Scan flops come in after the floorplan, and the clock gate cells are only
# instantiated, never inferred.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_EFFORT := 2

include tools/tools.mk

.PHONY: synth slice-synth top-synth
synth: slice-synth top-synth
slice-synth: $(BUILD)/corr_slice/synth.v
top-synth: $(BUILD)/cedrela_corr/synth.v

$(BUILD)/corr_slice/synth.v: $(RTL_FILES) constraints/corr_slice_flow.sdc constraints/corr_slice.sdc tools/synth.tcl
	$(call synthesize,corr_slice,corr_slice,constraints/corr_slice_flow.sdc,$(RTL_FILES),$(SRAM_SLOW_LIBS),$(SRAM_LEFS),)
