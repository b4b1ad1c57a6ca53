PROJECT := $(CURDIR)
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(PROJECT)/build
THREADS := 8
# Bound on each level's own clock skew, in ns: the slice's sinks, SRAMs with
# them, and the top's core flops each take 0.3 ns of the 0.8 ns window (see
# the clock budget of the specification).
TREE_SKEW_corr_slice := 0.3
TREE_SKEW_cedrela_corr := 0.3
# Views of the slice from an earlier stage, as CI writes them, go to a folder
# of their own, so that the final views that the top is built with stay.
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS = $(BUILD)/corr_slice/views$(if $(filter-out final,$(SLICE_VIEW_STAGE)),_$(SLICE_VIEW_STAGE))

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
# The slice reads only the files of its own design description, so that work
# on the top's RTL leaves the slice built.
SLICE_RTL_FILES := $(addprefix $(RTL_DIR)/,$(notdir $(shell python3 -c \
  "import json; print(' '.join(json.load(open('designs/corr_slice.json'))['files']))")))

# BENCH COPY
# tb/ is the bench of release 2.0 and stays as it is. Its changes for the
# interrupt events and the ID revision are tests/bench.patch, applied to a
# copy of the sources with the model and cases. Sign-off, CI and the
# project's checks read the copy and the design descriptions that point
# into it. The copy is written again when a source is newer.
SRC := $(BUILD)/src
SRC_DESIGNS := $(BUILD)/design
SRC_INPUTS := design.json tests/bench.patch $(shell find rtl tb model tests scripts designs -type f -not -path '*/__pycache__/*')

$(SRC)/design.json: $(SRC_INPUTS)
	rm -rf $(SRC) $(SRC_DESIGNS)
	mkdir -p $(SRC) $(SRC_DESIGNS)
	cp -r rtl tb model tests scripts designs design.json $(SRC)
	patch -p1 -s -d $(SRC) --no-backup-if-mismatch < tests/bench.patch || { echo "FAIL tests/bench.patch does not apply"; exit 1; }
	python3 scripts/copy_design.py --design $(SRC)/design.json --folder $(SRC) --project $(PROJECT) --output $(SRC_DESIGNS)/cedrela_corr.json
	python3 scripts/copy_design.py --design $(SRC)/designs/corr_slice.json --folder $(SRC) --project $(PROJECT) \
	  --output $(SRC_DESIGNS)/corr_slice.json

.PHONY: src
src: $(SRC)/design.json

# SYNTHESIS
# Scan flops come in after the floorplan. Besides the clock gates of the RTL,
# synthesis makes gates of CLOCK_GATE_CELL from register enables that at
# least the level's CLOCK_GATE_BITS flops share, and the floorplan joins
# their test enable to scan_en. The top infers none: every clock of its
# flops passes a test mux, through which synthesis takes no enable.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_EFFORT := 2
CLOCK_GATE_CELL := sg13g2_slgcp_1
CLOCK_GATE_BITS_corr_slice := 8
CLOCK_GATE_BITS_cedrela_corr :=

include tools/tools.mk

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

# Both levels to GDS, with their LEF and timing views. The hand-off folder
# also needs sign-off's parasitics: make signoff writes it at its end.
.PHONY: all
all: slice-views top-views

# Options for the sign-off runs of make signoff, such as --record.
SIGNOFF_ARGS ?=

.PHONY: synth slice-synth top-synth
synth: slice-synth top-synth
slice-synth: $(BUILD)/corr_slice/synth/synth.v
top-synth: $(BUILD)/cedrela_corr/synth/synth.v

# STAGE KEYS
# A stage is redone when the content of its inputs changes, not their dates:
# each stage's key file lists the checksums of its inputs, with the previous
# stage's result among them, and the settings that it reads from here, and is
# written again only when that list changes. A build folder restored under a
# checkout laid anew is so reused, and a changed input redoes its stage and
# every stage after it.
KEYS = $(BUILD)/$(1)/keys
.PHONY: FORCE
FORCE:

# $(call content_key,KEY FILE,FILES,SETTINGS)
define content_key
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do \
	    [ -f "$$file" ] || { echo "missing input $$file" >&2; exit 1; }; \
	    printf '%s %s\n' "$$(sha256sum < "$$file" | cut -c1-64)" "$$(basename "$$file")"; \
	  done; echo 'settings: $(strip $(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) for $(notdir $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(1)))))) changed"; fi
endef

# The constraints that synthesis and the layout flow read: each level's flow
# file and what it sources.
FLOW_SDCS_corr_slice = constraints/corr_slice_flow.sdc constraints/corr_slice.sdc
FLOW_SDCS_cedrela_corr = constraints/cedrela_corr_flow.sdc constraints/cedrela_corr.sdc \
  constraints/cedrela_corr_mission.sdc constraints/cedrela_corr_crossings.sdc
SYNTH_INPUTS_corr_slice = $(SLICE_RTL_FILES) $(FLOW_SDCS_corr_slice) tools/synth.tcl tools/tools.mk
SYNTH_INPUTS_cedrela_corr = $(RTL_FILES) $(FLOW_SDCS_cedrela_corr) tools/synth.tcl tools/tools.mk \
  $(SLICE_VIEWS)/corr_slice_slow.lib $(SLICE_VIEWS)/corr_slice.lef
# $(call synth_settings,LEVEL)
synth_settings = $(SYNTH_DONT_USE) $(SYNTH_EFFORT)$(if $(CLOCK_GATE_BITS_$(1)), gating $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS_$(1)))

$(BUILD)/corr_slice/keys/synth.key: RTL_FILES = $(SLICE_RTL_FILES)
$(BUILD)/corr_slice/keys/synth.key: FORCE
	$(call content_key,$@,$(SYNTH_INPUTS_corr_slice),$(call synth_settings,corr_slice))

$(BUILD)/cedrela_corr/keys/synth.key: FORCE | $(foreach corner,slow typ fast,$(SLICE_VIEWS)/corr_slice_$(corner).lib)
	$(call content_key,$@,$(SYNTH_INPUTS_cedrela_corr),$(call synth_settings,cedrela_corr))

$(BUILD)/corr_slice/synth/synth.v: RTL_FILES = $(SLICE_RTL_FILES)
$(BUILD)/corr_slice/synth/synth.v: $(BUILD)/corr_slice/keys/synth.key
	$(call synthesize,corr_slice,constraints/corr_slice_flow.sdc,$(SRAM_SLOW_LIBS),$(SRAM_LEFS),,rst_core_n)

# The top takes the slice as a hardened block, by its timing view and LEF.
$(BUILD)/cedrela_corr/synth/synth.v: $(BUILD)/cedrela_corr/keys/synth.key
	$(call synthesize,cedrela_corr,constraints/cedrela_corr_flow.sdc,$(SRAM_SLOW_LIBS) $(SLICE_VIEWS)/corr_slice_slow.lib,\
	  $(SRAM_LEFS) $(SLICE_VIEWS)/corr_slice.lef,corr_slice,rst_fab_n rst_core_n rst_smp_n)

# STAGE INPUTS
# A stage's own scripts, and the result of the stage before it.
COMMON = $(PROJECT)/flow/common
FLOORPLAN_INPUTS = $(BUILD)/$(1)/synth/synth.v $(COMMON)/layer_rc.tcl $(BUILD)/$(1)/size.mk \
  $(PROJECT)/flow/$(1)/config.mk $(PROJECT)/flow/$(1)/floorplan.tcl \
  $(PROJECT)/flow/$(1)/pdn.tcl $(PROJECT)/flow/$(1)/fastroute.tcl $(wildcard $(PROJECT)/flow/$(1)/south_strip.tcl) \
  $(COMMON)/make_tracks.tcl $(COMMON)/scan_swap.tcl $(FLOW_SDCS_$(1)) $(LEFS_$(1)) $(BLOCK_VIEWS_$(1))
# Every stage reads the level's settings; placement and routing also read
# the routing layers' capacities.
PLACE_INPUTS = $(BUILD)/$(1)/floorplan/floorplan.odb $(COMMON)/layer_rc.tcl $(PROJECT)/flow/$(1)/config.mk $(PROJECT)/flow/$(1)/fastroute.tcl \
  $(PROJECT)/flow/$(1)/post_global_place.tcl $(wildcard $(PROJECT)/flow/$(1)/slice_repeaters.tcl) \
  $(COMMON)/scan_stitch.tcl $(COMMON)/spare_cells.tcl $(COMMON)/flow_checks.tcl
CTS_INPUTS = $(BUILD)/$(1)/place/place.odb $(COMMON)/layer_rc.tcl $(PROJECT)/flow/$(1)/config.mk $(COMMON)/post_cts.tcl \
  $(wildcard $(PROJECT)/flow/$(1)/*_cts.tcl) $(FLOW_SDCS_$(1))
ROUTE_INPUTS = $(BUILD)/$(1)/cts/cts.odb $(COMMON)/layer_rc.tcl $(PROJECT)/flow/$(1)/config.mk $(PROJECT)/flow/$(1)/fastroute.tcl \
  $(wildcard $(PROJECT)/flow/$(1)/pre_global_route.tcl)
FINAL_INPUTS = $(BUILD)/$(1)/route/route.odb $(COMMON)/layer_rc.tcl $(PROJECT)/flow/$(1)/config.mk $(call ECO_LISTS,$(1)) $(COMMON)/eco_hold.tcl \
  $(COMMON)/eco_antenna.tcl $(COMMON)/eco_clock.tcl
LEFS_corr_slice = $(SRAM_LEFS)
# The top routes with the slice LEF's copy whose antenna values are stated as
# sign-off counts them (flow/common/abstract.tcl).
LEFS_cedrela_corr = $(SRAM_LEFS) $(SLICE_VIEWS)/corr_slice_router.lef
# The top's layout also reads the slice's timing views and GDS.
BLOCK_VIEWS_cedrela_corr = $(foreach corner,slow typ fast,$(SLICE_VIEWS)/corr_slice_$(corner).lib) \
  $(BUILD)/corr_slice/final/final.gds
FLOW_SETTINGS = $(THREADS) $(TREE_SKEW_$(1))
# Each stage's key needs the stage before it first.
PREVIOUS_floorplan = size.mk
PREVIOUS_place = floorplan/floorplan.odb
PREVIOUS_cts = place/place.odb
PREVIOUS_route = cts/cts.odb
PREVIOUS_final = route/route.odb
STAGE_INPUTS_floorplan = FLOORPLAN_INPUTS
STAGE_INPUTS_place = PLACE_INPUTS
STAGE_INPUTS_cts = CTS_INPUTS
STAGE_INPUTS_route = ROUTE_INPUTS
STAGE_INPUTS_final = FINAL_INPUTS

define stage_key_rule
$(BUILD)/%/keys/$(1).key: FORCE | $(BUILD)/%/$(PREVIOUS_$(1))
	$$(call content_key,$$@,$$(call $(STAGE_INPUTS_$(1)),$$*),$$(call FLOW_SETTINGS,$$*))
endef
$(foreach stage,floorplan place cts route final,$(eval $(call stage_key_rule,$(stage))))

$(BUILD)/%/keys/size.key: FORCE | $(BUILD)/%/synth/synth.v
	$(call content_key,$@,$(BUILD)/$*/synth/synth.v $(PROJECT)/flow/$*/size.tcl $(wildcard $(PROJECT)/flow/$*/south_strip.tcl) $(LEFS_$*),)

# FLOORPLAN
# The die follows from the synthesized netlist; see each level's size.tcl.
$(BUILD)/%/size.mk: $(BUILD)/%/keys/size.key
	DESIGN_NAME=$* SYNTH_NETLIST=$(BUILD)/$*/synth/synth.v TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) ADDITIONAL_LEFS="$(LEFS_$*)" \
	  $(call pnr_script,$(PROJECT)/flow/$*/size.tcl) > $@.log 2>&1
	grep -E '^(export|#) ' $@.log > $@
	cat $@

$(BUILD)/%/floorplan/floorplan.odb: $(BUILD)/%/keys/floorplan.key
	$(call flow,$*,do-yosys do-1_synth do-floorplan)
	$(call keep_stage,$*,2_floorplan,floorplan)

# PLACEMENT
$(BUILD)/%/place/place.odb: $(BUILD)/%/keys/place.key
	$(call flow,$*,do-place)
	$(call keep_stage,$*,3_place,place)
	$(call unmatched_constraints,$*)

# CLOCK TREE
$(BUILD)/%/cts/cts.odb: $(BUILD)/%/keys/cts.key
	$(call flow,$*,do-cts)
	$(call keep_stage,$*,4_cts,cts)

# ROUTING
$(BUILD)/%/route/route.odb: $(BUILD)/%/keys/route.key
	$(call flow,$*,do-route)
	$(call keep_stage,$*,5_route,route)

# The final stage also keeps its netlist and parasitics for the hand-off and
# the flat timing of the top. Where eco/ lists hold endpoints of a level, a
# delay cell goes in front of each on the routed database (hold ECO below),
# and the flow's report and GDS steps run again on the result in a variant
# folder of their own.
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)
ECO_LISTS = $(strip $(sort $(wildcard $(PROJECT)/eco/$(1)_clock_*.txt)) $(sort $(wildcard $(PROJECT)/eco/$(1)_hold_*.txt)) \
  $(wildcard $(PROJECT)/eco/$(1)_antenna.txt))
$(BUILD)/%/final/final.odb: $(BUILD)/%/keys/final.key
	$(call flow,$*,do-final do-gds)
	$(if $(call ECO_LISTS,$*),$(call hold_eco,$*))
	$(call keep_stage,$*,6_final,final,$(if $(call ECO_LISTS,$*),eco,base))
	$(call keep_gds,$*,$(if $(call ECO_LISTS,$*),eco,base))
	cp $(call ORFS_RESULTS,$*)/$(if $(call ECO_LISTS,$*),eco,base)/6_final.v $(BUILD)/$*/final/final.v
	cp $(call ORFS_RESULTS,$*)/$(if $(call ECO_LISTS,$*),eco,base)/6_final.spef $(BUILD)/$*/final/final.spef

# HOLD ECO
# A list eco/LEVEL_clock_MODE.txt, done first, names clock pins, each with a
# count of delay cells that flow/common/eco_clock.tcl puts in front of it:
# a test mux's scan clock input, so that the tree behind it is clocked later
# in test mode alone where a hold miss into another tree lies on a path
# whose setup binds in a mission mode, or a register whose clock arrives too
# early for a budget of the mode. Each list
# eco/LEVEL_hold_MODE.txt names endpoints that sign-off found short of hold
# in MODE, and the ECO puts one delay cell in front of each
# (flow/common/eco_hold.tcl), one list after the other, until placement
# estimates show the listed shortfall covered with ECO_HOLD_TARGET to spare.
# It touches only the new cells, the nets that they split and the fillers; the equivalence check (top-equivalence EQ_STAGE=final) and
# sign-off's timing and routing checks then run on the result. The list
# eco/LEVEL_antenna.txt, done last, names gate pins (or a slice's pins) that
# the strict antenna check found over its limit; flow/common/eco_antenna.tcl
# puts a diode beside each and routes its net again.
ECO_DELAY_CELL := sg13g2_dlygate4sd1_1
ECO_DIODE_CELL := sg13g2_antennanp
ECO_HOLD_TARGET := 0.05
ECO_SETUP_ROOM := 1.0
# $(call hold_eco,LEVEL)
define hold_eco
	rm -rf $(call ORFS_RESULTS,$(1))/eco
	mkdir -p $(call ORFS_RESULTS,$(1))/eco $(BUILD)/$(1)/eco
	cp $(call ORFS_RESULTS,$(1))/base/6_final.odb $(BUILD)/$(1)/eco/pass_0.odb
	set -e; pass=0; for list in $(call ECO_LISTS,$(1)); do \
	  case $$list in \
	  *_clock_*.txt) \
	    ECO_ODB=$(BUILD)/$(1)/eco/pass_$$pass.odb ECO_CLOCK_PINS=$$list ECO_LIBS="$(ECO_LIBS_slow_$(1))" \
	      ECO_RESULT=$(BUILD)/$(1)/eco/pass_$$((pass + 1)).odb \
	      $(call pnr_script,$(COMMON)/eco_clock.tcl) > $(BUILD)/$(1)/eco/pass_$$((pass + 1)).log 2>&1 \
	      || { grep -E '^(FAIL|INFO)|rror' $(BUILD)/$(1)/eco/pass_$$((pass + 1)).log; exit 1; };; \
	  *_antenna.txt) \
	    ECO_ODB=$(BUILD)/$(1)/eco/pass_$$pass.odb ECO_PINS=$$list ECO_DIODE_CELL=$(ECO_DIODE_CELL) \
	      ECO_RESULT=$(BUILD)/$(1)/eco/pass_$$((pass + 1)).odb \
	      $(call pnr_script,$(COMMON)/eco_antenna.tcl) > $(BUILD)/$(1)/eco/pass_$$((pass + 1)).log 2>&1 \
	      || { grep -E '^(FAIL|INFO)|rror' $(BUILD)/$(1)/eco/pass_$$((pass + 1)).log; exit 1; };; \
	  *) \
	    mode=$$(basename $$list .txt | sed 's/^$(1)_hold_//'); \
	    ECO_ODB=$(BUILD)/$(1)/eco/pass_$$pass.odb ECO_ENDPOINTS=$$list ECO_SDC=constraints/$(1)_$$mode.sdc \
	      ECO_LIBS_slow="$(ECO_LIBS_slow_$(1))" ECO_LIBS_fast="$(ECO_LIBS_fast_$(1))" \
	      ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_ROOM=$(ECO_SETUP_ROOM) ECO_RESULT=$(BUILD)/$(1)/eco/pass_$$((pass + 1)).odb \
	      $(call pnr_script,$(COMMON)/eco_hold.tcl) > $(BUILD)/$(1)/eco/pass_$$((pass + 1)).log 2>&1 \
	      || { grep -E '^(FAIL|INFO)|rror' $(BUILD)/$(1)/eco/pass_$$((pass + 1)).log; exit 1; };; \
	  esac; \
	  grep -E '^(INFO|eco_hold|eco_antenna|eco_clock)' $(BUILD)/$(1)/eco/pass_$$((pass + 1)).log; \
	  pass=$$((pass + 1)); \
	done; cp $(BUILD)/$(1)/eco/pass_$$pass.odb $(call ORFS_RESULTS,$(1))/eco/6_1_fill.odb
	cp $(call ORFS_RESULTS,$(1))/base/6_final.sdc $(call ORFS_RESULTS,$(1))/eco/6_1_fill.sdc
	cp $(call ORFS_RESULTS,$(1))/base/6_final.sdc $(call ORFS_RESULTS,$(1))/eco/5_route.sdc
	$(call flow,$(1),do-6_final.sdc do-6_report do-gds FLOW_VARIANT=eco)
endef
ECO_LIBS_slow_cedrela_corr = $(VIEW_LIBS_slow) $(SLICE_VIEWS)/corr_slice_slow.lib
ECO_LIBS_fast_cedrela_corr = $(VIEW_LIBS_fast) $(SLICE_VIEWS)/corr_slice_fast.lib
ECO_LIBS_slow_corr_slice = $(VIEW_LIBS_slow)
ECO_LIBS_fast_corr_slice = $(VIEW_LIBS_fast)

# SLICE VIEWS
# Each corner's view is written in a session of its own; the LEF comes with
# the slow one.
VIEW_LIBS_slow = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
# Each corner's wires, as sign-off extracts them: the flow's extraction rules
# with the vias at the technology LEF's resistance, and capacitance 12% above the
# nominal extraction at the slow corner and 12% below it at the fast one.
VIEW_EXTRACTION_FILES = $(TECH_LEF) $(PLATFORM_DIR)/rcx_patterns.rules $(COMMON)/layer_rc.tcl
VIEW_EXTRACTION = TECH_LEF=$(TECH_LEF) VIEW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_typ := 1.0
VIEW_CAP_SCALE_fast := 0.88

$(SLICE_VIEWS)/keys/%.key: FORCE | $(BUILD)/corr_slice/$(SLICE_VIEW_STAGE)/$(SLICE_VIEW_STAGE).odb
	$(call content_key,$@,$(BUILD)/corr_slice/$(SLICE_VIEW_STAGE)/$(SLICE_VIEW_STAGE).odb $(COMMON)/abstract.tcl \
	  $(FLOW_SDCS_corr_slice) $(VIEW_EXTRACTION_FILES),$(VIEW_LIBS_$*) $(VIEW_CAP_SCALE_$*) $(VIEW_EXTRACTION))

$(SLICE_VIEWS)/corr_slice_%.lib: $(SLICE_VIEWS)/keys/%.key
	mkdir -p $(SLICE_VIEWS)
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_ODB=$(BUILD)/corr_slice/$(SLICE_VIEW_STAGE)/$(SLICE_VIEW_STAGE).odb VIEW_SDC=constraints/corr_slice_flow.sdc VIEW_NAME=corr_slice_$* \
	  $(VIEW_EXTRACTION) VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(SLICE_VIEWS)/corr_slice.lef VIEW_ROUTER_LEF=$(SLICE_VIEWS)/corr_slice_router.lef \
	  VIEW_OPEN_LAYERS=TopMetal1) \
	  $(call pnr_script,$(COMMON)/abstract.tcl) > $@.log 2>&1

$(SLICE_VIEWS)/corr_slice.lef $(SLICE_VIEWS)/corr_slice_router.lef: $(SLICE_VIEWS)/corr_slice_slow.lib

.PHONY: slice-views
slice-views: $(foreach corner,slow typ fast,$(SLICE_VIEWS)/corr_slice_$(corner).lib)

# TOP VIEWS
# As the slice's, for chip integration, with the slices' views of the same
# corner.
TOP_VIEWS := $(BUILD)/cedrela_corr/views

$(TOP_VIEWS)/keys/%.key: FORCE | $(BUILD)/cedrela_corr/final/final.odb $(SLICE_VIEWS)/corr_slice_%.lib
	$(call content_key,$@,$(BUILD)/cedrela_corr/final/final.odb $(COMMON)/abstract.tcl \
	  $(FLOW_SDCS_cedrela_corr) $(SLICE_VIEWS)/corr_slice_$*.lib $(VIEW_EXTRACTION_FILES),$(VIEW_LIBS_$*) $(VIEW_CAP_SCALE_$*) $(VIEW_EXTRACTION))

$(TOP_VIEWS)/cedrela_corr_%.lib: $(TOP_VIEWS)/keys/%.key
	mkdir -p $(TOP_VIEWS)
	VIEW_LIBS="$(VIEW_LIBS_$*) $(SLICE_VIEWS)/corr_slice_$*.lib" VIEW_ODB=$(BUILD)/cedrela_corr/final/final.odb VIEW_SDC=constraints/cedrela_corr_flow.sdc \
	  VIEW_NAME=cedrela_corr_$* $(VIEW_EXTRACTION) VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(TOP_VIEWS)/cedrela_corr.lef) \
	  $(call pnr_script,$(COMMON)/abstract.tcl) > $@.log 2>&1

$(TOP_VIEWS)/cedrela_corr.lef: $(TOP_VIEWS)/cedrela_corr_slow.lib

.PHONY: top-views
top-views: $(foreach corner,slow typ fast,$(TOP_VIEWS)/cedrela_corr_$(corner).lib)

# HAND-OFF
# What chip integration takes, in $(HANDOFF)/LEVEL: the routed database, DEF,
# GDS and netlist of each level, the slice's LEF and Liberty for each corner,
# sign-off's parasitics for each corner, and the constraints of each mode,
# written from the routed layout so that each file stands alone. The
# parasitics are those of the last sign-off run of the level, which must have
# judged the same layout.
HANDOFF := $(BUILD)/handoff
MODES := f1 f2 shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_LIBS_corr_slice = $(VIEW_LIBS_slow)
SDC_LIBS_cedrela_corr = $(VIEW_LIBS_slow) $(SLICE_VIEWS)/corr_slice_slow.lib
SDC_LIBS_fast_corr_slice = $(VIEW_LIBS_fast)
SDC_LIBS_fast_cedrela_corr = $(VIEW_LIBS_fast) $(SLICE_VIEWS)/corr_slice_fast.lib

# $(call handoff_level,LEVEL,LAYOUT,SIGNOFF RUN[,CONSTRAINTS PREFIX,FOLDER])
define handoff_level
	rm -rf $(HANDOFF)/$(or $(5),$(1))
	mkdir -p $(HANDOFF)/$(or $(5),$(1))/constraints $(HANDOFF)/$(or $(5),$(1))/parasitics
	for kind in odb def gds v; do cp $(2).$$kind $(HANDOFF)/$(or $(5),$(1))/$(1).$$kind; done
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(3)/parasitics/$$corner.spef; \
	  [ -f $$spef ] || { echo "FAIL handoff: $$spef is missing; run the level's sign-off first"; exit 1; }; \
	  [ $$spef -nt $(2).odb ] || { echo "FAIL handoff: $$spef is older than the layout"; exit 1; }; \
	  cp $$spef $(HANDOFF)/$(or $(5),$(1))/parasitics/$(1)_$$corner.spef; \
	done
	for mode in $(MODES); do \
	  SDC_ODB=$(2).odb SDC_LIBS="$(SDC_LIBS_$(1))" SDC_LIBS_fast="$(SDC_LIBS_fast_$(1))" \
	    $(foreach corner,slow fast,SDC_SPEF_$(corner)=$(3)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
	    SDC_MODE_SDC=$(or $(4),constraints/$(1))_$$mode.sdc \
	    SDC_OUTPUT=$(HANDOFF)/$(or $(5),$(1))/constraints/$(1)_$$mode.sdc \
	    $(call pnr_script,$(PROJECT)/scripts/write_mode_sdc.tcl) > $(HANDOFF)/$(or $(5),$(1))/constraints/$(1)_$$mode.log 2>&1 \
	    || { grep -E '^FAIL|rror' $(HANDOFF)/$(or $(5),$(1))/constraints/$(1)_$$mode.log; exit 1; }; \
	  rm $(HANDOFF)/$(or $(5),$(1))/constraints/$(1)_$$mode.log; \
	done
endef

.PHONY: handoff
handoff: slice-views top-views
	$(call handoff_level,corr_slice,$(BUILD)/corr_slice/final/final,$(BUILD)/signoff/corr_slice)
	$(call handoff_level,cedrela_corr,$(BUILD)/cedrela_corr/final/final,$(BUILD)/signoff/cedrela_corr)
	cp $(SLICE_VIEWS)/corr_slice.lef $(SLICE_VIEWS)/corr_slice_*.lib $(HANDOFF)/corr_slice
	cp $(TOP_VIEWS)/cedrela_corr.lef $(TOP_VIEWS)/cedrela_corr_*.lib $(HANDOFF)/cedrela_corr
	find $(HANDOFF) -type f | sort

# SIGN-OFF
# Both levels are rebuilt from nothing and signed off, the slice first,
# because the top's sign-off reads the slice's report. The project's own
# checks then run on the final layouts.
.PHONY: signoff
signoff:
	rm -rf $(BUILD)/corr_slice $(BUILD)/cedrela_corr $(BUILD)/verify $(HANDOFF) $(SRC) $(SRC_DESIGNS)
	$(MAKE) --no-print-directory src slice-views top-views
	status=0; \
	signoff run signoff/corr_slice.toml -j $(THREADS) --out $(BUILD)/signoff/corr_slice $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/cedrela_corr.toml -j $(THREADS) --out $(BUILD)/signoff/cedrela_corr $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory stage-views STAGE=final || status=1; \
	$(MAKE) --no-print-directory -k -j 4 project-checks STAGE=final > $(BUILD)/signoff/project_checks_final.log 2>&1 || status=1; \
	cat $(BUILD)/signoff/project_checks_final.log; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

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
.PHONY: slice-equivalence top-equivalence
slice-equivalence: RTL_FILES = $(SLICE_RTL_FILES)
slice-equivalence: $(BUILD)/corr_slice/$(EQ_STAGE)/$(EQ_STAGE).odb
	$(call equivalence,corr_slice,$(EQ_STAGE),$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),)

top-equivalence: $(BUILD)/cedrela_corr/$(EQ_STAGE)/$(EQ_STAGE).odb
	$(call equivalence,cedrela_corr,$(EQ_STAGE),$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(SLICE_VIEWS)/corr_slice_slow.lib,corr_slice)

# CONTINUOUS INTEGRATION
# The slice through placement, with the flow's own checks, the floorplan
# check and the check's own failing case.
.PHONY: ci-place
ci-place: slice-check check-floorplan-test
	$(MAKE) --no-print-directory slice-equivalence EQ_STAGE=place

# Sign-off of the sources and the bench, the reference model's self-test,
# and early sign-off of each level: the slice on its placed DEF, the top on
# its synthesized netlist with slice views from placement.
.PHONY: ci model-test bench-check early-check
ci: model-test bench-check copy-design-test pack-margin pack-margin-test switch-test ci-place early-check breakdown-test cell-floor-test

model-test:
	python3 model/selftest.py

bench-check: src
	signoff run signoff/cedrela_corr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top_bench
	signoff run signoff/corr_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_slice_bench

early-check: $(BUILD)/corr_slice/place/place.odb src
	signoff run signoff/corr_slice.toml --early $(BUILD)/corr_slice/place/place.def -j $(THREADS) --out $(BUILD)/signoff/ci_slice_early
	$(MAKE) --no-print-directory slice-views top-synth SLICE_VIEW_STAGE=place
	signoff run signoff/cedrela_corr.toml --early $(BUILD)/cedrela_corr/synth/synth.v -j $(THREADS) --out $(BUILD)/signoff/ci_top_early

# PROJECT CHECKS
# What the sign-off command does not check: scan shift, the four-state reset
# check, flat timing, the clock targets, partitions and the long run. These
# targets read the layouts that the stage targets left and never rebuild
# them, so a stage that is missing fails. STAGE picks the stage.
STAGE ?= place
SLICE_STAGE = $(STAGE)
# The simulations read their bench and cases relative to the scripts'
# folder, so the checks run the copy's scripts (make src).
DESIGN_JSON = $(SRC)/design.json
CHECK_SCRIPTS ?= $(SRC)/scripts
# The top's constraints of each mode are TOP_SDC_MODE.sdc.
TOP_SDC ?= constraints/cedrela_corr
RTL_CASE = rtl
LONG_RUN_STAGE ?= rtl
VERIFY_THREADS := 4
VERIFY := $(BUILD)/verify
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
STAGE_NETLISTS = $(VERIFY)/corr_slice/$(SLICE_STAGE)/netlist.v $(VERIFY)/cedrela_corr/$(STAGE)/netlist.v

# Netlist and parasitics of a level's stage, written again when the stage's
# database has changed since, by its checksum.
# $(call stage_views,LEVEL,STAGE)
define stage_views
	@mkdir -p $(VERIFY)/$(1)/$(2)
	@if [ ! -f $(BUILD)/$(1)/$(2)/$(2).odb ] || [ ! -f $(VERIFY)/$(1)/$(2)/parasitics.spef ] \
	    || ! sha256sum < $(BUILD)/$(1)/$(2)/$(2).odb | cmp -s - $(VERIFY)/$(1)/$(2)/odb.sha256; then \
	  rm -f $(VERIFY)/$(1)/$(2)/parasitics.spef $(VERIFY)/$(1)/$(2)/odb.sha256; \
	  VIEW_ODB=$(BUILD)/$(1)/$(2)/$(2).odb VIEW_STAGE=$(2) VIEW_LIBS="$(VIEW_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	  VIEW_NETLIST=$(VERIFY)/$(1)/$(2)/netlist.v VIEW_SPEF=$(VERIFY)/$(1)/$(2)/parasitics.spef \
	  $(call check_script,$(PROJECT)/scripts/stage_views.tcl) > $(VERIFY)/$(1)/$(2)/views.log 2>&1 \
	  || { grep -E '^FAIL|rror' $(VERIFY)/$(1)/$(2)/views.log; echo "FAIL no netlist and parasitics of $(1) at stage $(2)"; exit 1; }; \
	  sha256sum < $(BUILD)/$(1)/$(2)/$(2).odb > $(VERIFY)/$(1)/$(2)/odb.sha256; \
	fi
endef

# The top with its slices at one stage, for flat_design.tcl.
flat_inputs = FLAT_STAGE=$(STAGE) FLAT_LIBS_slow="$(VIEW_LIBS_slow)" FLAT_LIBS_fast="$(VIEW_LIBS_fast)" \
  FLAT_TOP_NETLIST=$(VERIFY)/cedrela_corr/$(STAGE)/netlist.v FLAT_TOP_SPEF=$(VERIFY)/cedrela_corr/$(STAGE)/parasitics.spef \
  FLAT_SLICE_NETLIST=$(VERIFY)/corr_slice/$(SLICE_STAGE)/netlist.v FLAT_SLICE_SPEF=$(VERIFY)/corr_slice/$(SLICE_STAGE)/parasitics.spef

# The top's constraints of each mode as the timer resolves them on the
# stage's layout, with the slices as their timing views: port budgets then
# count from the same reference pins as in the top's sign-off and in the
# hand-off files, whichever view the checks below read.
# $(call mode_sdcs,STAGE,FOLDER)
define mode_sdcs
	@mkdir -p $(2)
	@for mode in $(MODES); do \
	  SDC_ODB=$(BUILD)/cedrela_corr/$(1)/$(1).odb SDC_LIBS="$(SDC_LIBS_cedrela_corr)" SDC_LIBS_fast="$(SDC_LIBS_fast_cedrela_corr)" \
	    $(if $(filter signoff,$(PARASITICS)),$(foreach corner,slow fast,SDC_SPEF_$(corner)=$(SIGNOFF_RUN_cedrela_corr)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef),\
	    $(if $(filter-out floorplan place,$(1)),SDC_SPEF_slow=$(VERIFY)/cedrela_corr/$(1)/parasitics.spef SDC_SPEF_fast=$(VERIFY)/cedrela_corr/$(1)/parasitics.spef)) \
	    SDC_MODE_SDC=$(TOP_SDC)_$$mode.sdc \
	    SDC_OUTPUT=$(2)/cedrela_corr_$$mode.sdc SDC_CLOCK_TREE=$(if $(filter floorplan place,$(1)),0,1) \
	    $(call check_script,$(PROJECT)/scripts/write_mode_sdc.tcl) > $(2)/$$mode.log 2>&1 \
	    || { grep -E '^FAIL|rror' $(2)/$$mode.log; echo "FAIL no $$mode constraints at stage $(1)"; exit 1; }; \
	done
endef

# Sign-off's own extraction of each level, by corner, once both levels have
# been signed off; flat timing and the boundary check then read the same
# parasitics as the sign-off of the top.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
# SIGNOFF_RUN_LEVEL names another run's folder, such as one with --only.
SIGNOFF_RUN_corr_slice ?= $(BUILD)/signoff/corr_slice
SIGNOFF_RUN_cedrela_corr ?= $(BUILD)/signoff/cedrela_corr
signoff_parasitics = $(foreach corner,slow fast,\
  FLAT_TOP_SPEF_$(corner)=$(SIGNOFF_RUN_cedrela_corr)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
  FLAT_SLICE_SPEF_$(corner)=$(SIGNOFF_RUN_corr_slice)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
PARASITICS ?= $(if $(filter final,$(STAGE)),signoff,own)
stage_parasitics = $(if $(filter signoff,$(PARASITICS)),$(signoff_parasitics))

# A layout script's verdict: its PASS, FAIL and INFO lines, a constraint that
# matches nothing, or a log without the script's last line.
# $(call verdict,LOG,LAST LINE)
verdict = grep -E '^(PASS|FAIL|INFO|$(2))' $(1); \
  if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(1); then echo "FAIL constraints match nothing, see $(1)"; status=1; fi; \
  grep -qE '^$(2)' $(1) || { grep -E 'rror' $(1) | head -5; echo "FAIL no verdict in $(1)"; status=1; }

# The stage's netlists and parasitics, written once before checks that run
# side by side read them.
.PHONY: stage-views
stage-views:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))

.PHONY: scan-test reset-check reset-paths flat-timing boundary-check clock-report clock-table partition-check long-run switch-test \
  switch-test-netlist project-checks
project-checks: scan-test reset-check reset-paths flat-timing boundary-check clock-report clock-table partition-check \
  long-run switch-test switch-test-netlist antenna-check spare-check

# The mode switch bench, which watches the clock at the mux output.
switch-test: $(DESIGN_JSON)
	DESIGN_JSON=$(DESIGN_JSON) SIMULATE="$(call four_state_sim,$(VERIFY)/switch/$(RTL_CASE)/files.f,switch_tb)" \
	  python3 $(CHECK_SCRIPTS)/switch_test.py --simulator-prefix "$(SIMULATOR_NOTE_PREFIX)" --stage rtl --models $(KIT_MODELS) \
	  --folder $(VERIFY)/switch/$(RTL_CASE)

# The mode switch bench on a stage's netlists, first without delays, then
# with the delays of the stage's parasitics at the slow and the fast corner,
# both corners side by side. The design's clk_pll and clk_fab pins lead the
# bench's clocks by the corner's mean clk_fab arrival, from which the port
# budgets count. High and low times are held to the full 4.25 ns.
.PHONY: switch-test-netlist
switch-test-netlist:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	SIMULATE="$(call four_state_sim,$(VERIFY)/switch/$(STAGE)/files.f,switch_tb)" \
	  python3 $(CHECK_SCRIPTS)/switch_test.py --simulator-prefix "$(SIMULATOR_NOTE_PREFIX)" --stage $(STAGE) \
	  --netlists $(STAGE_NETLISTS) --models $(KIT_MODELS) --timeout 3600 --folder $(VERIFY)/switch/$(STAGE)
	@status=0; for corner in slow fast; do \
	  folder=$(VERIFY)/switch/$(STAGE)_$$corner; mkdir -p $$folder; \
	  $(flat_inputs) FLAT_MODE=f1 FLAT_CORNERS=$$corner SDF_FOLDER=$$folder \
	    $(call check_script,$(PROJECT)/scripts/write_sdf.tcl) > $$folder/sdf.log 2>&1 || status=1; \
	  $(call verdict,$$folder/sdf.log,write_sdf:); \
	done; [ $$status -eq 0 ] || exit 1; \
	for corner in slow fast; do \
	  folder=$(VERIFY)/switch/$(STAGE)_$$corner; \
	  triple=max; [ $$corner = fast ] && triple=min; \
	  SIMULATE="$(call timed_sim,$$folder/files.f,switch_tb,u_bench.dut,$$triple,$$folder/$$corner.sdf,$$folder/timing_checks.txt)" \
	    python3 $(CHECK_SCRIPTS)/switch_test.py --simulator-prefix $(SIMULATOR_TIMED_PREFIXES) --stage $(STAGE) \
	    --netlists $(STAGE_NETLISTS) --models $(KIT_MODELS) --sdf $$folder/$$corner.sdf \
	    --clock-advance $$(cat $$folder/$$corner.arrival) --timeout 3600 --folder $$folder > $$folder/verdict.log 2>&1 & \
	done; wait; \
	for corner in slow fast; do \
	  echo "$$corner corner:"; cat $(VERIFY)/switch/$(STAGE)_$$corner/verdict.log; \
	  grep -q '^PASS' $(VERIFY)/switch/$(STAGE)_$$corner/verdict.log && ! grep -q '^FAIL' $(VERIFY)/switch/$(STAGE)_$$corner/verdict.log || status=1; \
	done; exit $$status

# Duty of the mux output: each arc's rise and fall on the clk_pll path, from
# the delay files of switch-test-netlist, and the same path with other cells.
.PHONY: duty-path duty-study
duty-path:
	@status=0; for corner in slow fast; do \
	  triple=max; [ $$corner = fast ] && triple=min; \
	  echo "$$corner corner:"; \
	  python3 scripts/duty_path.py --netlist $(VERIFY)/cedrela_corr/$(STAGE)/netlist.v \
	    --sdf $(VERIFY)/switch/$(STAGE)_$$corner/$$corner.sdf --triple $$triple || status=1; \
	done; exit $$status

# The clock merge's cells in each size on the stage's own extracted loads,
# with the layout left as it is: the sizes of the clock mux ECO.
DUTY_SIZES := $(VERIFY)/duty_sizes/$(STAGE)
.PHONY: duty-sizes
duty-sizes:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	@mkdir -p $(DUTY_SIZES)
	@status=0; for corner in slow fast; do \
	  $(flat_inputs) FLAT_MODE=f1 FLAT_CORNERS=$$corner DUTY_SIZES_TSV=$(DUTY_SIZES)/$$corner.tsv \
	    $(call check_script,$(PROJECT)/scripts/duty_sizes.tcl) > $(DUTY_SIZES)/$$corner.log 2>&1 || status=1; \
	  $(call verdict,$(DUTY_SIZES)/$$corner.log,duty_sizes:); \
	done; [ $$status -eq 0 ] || exit 1; \
	python3 scripts/duty_sizes.py --folder $(DUTY_SIZES)

# Each family's net loads are in scripts/duty_study.py; the slew is that of
# the clk_pll root buffer.
DUTY_LIB_slow := $(STDCELL_SLOW_LIB)
DUTY_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
duty-study:
	python3 scripts/duty_study.py --folder $(VERIFY)/duty
	@status=0; for corner in slow fast; do \
	  lib=$(DUTY_LIB_slow); [ $$corner = fast ] && lib=$(DUTY_LIB_fast); \
	  DUTY_FOLDER=$(VERIFY)/duty DUTY_LIB=$$lib DUTY_CORNER=$$corner DUTY_SLEW=0.1 \
	    $(call check_script,$(PROJECT)/scripts/duty_study.tcl) > $(VERIFY)/duty/$$corner.log 2>&1 || status=1; \
	  $(call verdict,$(VERIFY)/duty/$$corner.log,duty_study:); \
	done; [ $$status -eq 0 ] || exit 1; \
	python3 scripts/duty_study.py --folder $(VERIFY)/duty --summary

# Hold slack of the final layouts at the fast corner on the flow's extraction
# and on sign-off's, endpoint by endpoint, which the flow's hold margins are
# set from. The top reads the slice by its fast view, as its sign-off does.
HOLD_LIBS_corr_slice = $(VIEW_LIBS_fast)
HOLD_LIBS_cedrela_corr = $(VIEW_LIBS_fast) $(SLICE_VIEWS)/corr_slice_fast.lib
.PHONY: hold-correlation
hold-correlation:
	@mkdir -p $(VERIFY)/hold_correlation
	@status=0; for level in corr_slice cedrela_corr; do for mode in f1 shift; do \
	  libs="$(HOLD_LIBS_corr_slice)"; spef=$(SIGNOFF_RUN_corr_slice)/parasitics/$(SIGNOFF_CORNER_fast).spef; \
	  if [ $$level = cedrela_corr ]; then libs="$(HOLD_LIBS_cedrela_corr)"; spef=$(SIGNOFF_RUN_cedrela_corr)/parasitics/$(SIGNOFF_CORNER_fast).spef; fi; \
	  for source in flow signoff; do \
	    table=$(VERIFY)/hold_correlation/$${level}_$${mode}_$$source; \
	    ENDPOINT_ODB=$(BUILD)/$$level/final/final.odb ENDPOINT_LIBS="$$libs" ENDPOINT_SDC=constraints/$${level}_$$mode.sdc \
	      ENDPOINT_SPEF=$$([ $$source = flow ] && echo $(BUILD)/$$level/final/final.spef || echo $$spef) \
	      ENDPOINT_TSV=$$table.tsv ENDPOINT_SLACK_MAX=0.5 \
	      $(call check_script,$(PROJECT)/scripts/endpoint_slacks.tcl) > $$table.log 2>&1 || status=1; \
	    $(call verdict,$$table.log,endpoint_slacks:); \
	  done; \
	  echo "$$level, $$mode:"; \
	  python3 scripts/hold_correlation.py --flow $(VERIFY)/hold_correlation/$${level}_$${mode}_flow.tsv \
	    --signoff $(VERIFY)/hold_correlation/$${level}_$${mode}_signoff.tsv || status=1; \
	done; done; exit $$status

scan-test:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	SIMULATE="$(call four_state_sim,$(VERIFY)/scan/$(STAGE)/files.f,scan_shift_tb)" \
	  python3 scripts/scan_test.py --stage $(STAGE) --top $(VERIFY)/cedrela_corr/$(STAGE)/netlist.v $(if $(SCAN_MAP),--map $(SCAN_MAP)) \
	  --slice $(VERIFY)/corr_slice/$(SLICE_STAGE)/netlist.v --models $(KIT_MODELS) --folder $(VERIFY)/scan/$(STAGE)

# The RTL, and the stage's netlists unless the stage is rtl, both from X.
reset-check: $(DESIGN_JSON)
	DESIGN_JSON=$(DESIGN_JSON) SIMULATE="$(call four_state_sim,$(VERIFY)/reset/$(RTL_CASE)/files.f,reset_check_tb)" \
	  python3 $(CHECK_SCRIPTS)/reset_check.py --stage rtl --models $(KIT_MODELS) --folder $(VERIFY)/reset/$(RTL_CASE)
	$(if $(filter-out rtl,$(STAGE)),$(call stage_views,corr_slice,$(SLICE_STAGE)))
	$(if $(filter-out rtl,$(STAGE)),$(call stage_views,cedrela_corr,$(STAGE)))
	$(if $(filter-out rtl,$(STAGE)),SIMULATE="$(call four_state_sim,$(VERIFY)/reset/$(STAGE)/files.f,reset_check_tb)" \
	  python3 $(CHECK_SCRIPTS)/reset_check.py --stage $(STAGE) --netlists $(STAGE_NETLISTS) --models $(KIT_MODELS) \
	  --folder $(VERIFY)/reset/$(STAGE))

flat-timing:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	@mkdir -p $(VERIFY)/timing/$(STAGE)
	$(call mode_sdcs,$(STAGE),$(VERIFY)/timing/$(STAGE)/sdc)
	@echo "INFO parasitics: $(PARASITICS)"
	@status=0; for mode in f1 f2 shift; do \
	  log=$(VERIFY)/timing/$(STAGE)/$$mode.log; \
	  $(flat_inputs) $(stage_parasitics) FLAT_MODE=$$mode FLAT_CORNERS="slow fast" FLAT_SDC=$(VERIFY)/timing/$(STAGE)/sdc/cedrela_corr_$$mode.sdc \
	    $(call check_script,$(PROJECT)/scripts/flat_timing.tcl) > $$log 2>&1 || status=1; \
	  $(call verdict,$$log,flat_timing:); \
	done; exit $$status

# Every endpoint of the reset pins' paths in f1 and f2, flat: the proof that
# the mission constraints' hold exception from the reset pins needs.
reset-paths:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	@mkdir -p $(VERIFY)/reset_paths/$(STAGE)
	@status=0; for mode in f1 f2; do \
	  log=$(VERIFY)/reset_paths/$(STAGE)/$$mode.log; \
	  $(flat_inputs) $(stage_parasitics) FLAT_MODE=$$mode FLAT_CORNERS=slow \
	    $(call check_script,$(PROJECT)/scripts/reset_paths.tcl) > $$log 2>&1 || status=1; \
	  $(call verdict,$$log,reset_paths:); \
	done; exit $$status

# The slack through every slice pin, flat and through the slices' timing
# views, which must agree within BOUNDARY_MARGIN in every mode and corner on
# each pin with less than BOUNDARY_WINDOW of slack in either view. Pins with
# more are listed with their largest difference, which decides no closure.
BOUNDARY_MARGIN := 0.03
BOUNDARY_WINDOW := 0.5
BOUNDARY := $(VERIFY)/boundary/$(STAGE)
boundary-check:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	@mkdir -p $(BOUNDARY)
	$(call mode_sdcs,$(STAGE),$(BOUNDARY)/sdc)
	@echo "INFO parasitics: $(PARASITICS)"
	@status=0; for mode in f1 f2 shift; do for view in flat hier; do \
	  log=$(BOUNDARY)/$${mode}_$$view.log; \
	  $(flat_inputs) $(stage_parasitics) FLAT_MODE=$$mode FLAT_CORNERS="slow fast" FLAT_VIEW=$$view \
	    FLAT_SDC=$(BOUNDARY)/sdc/cedrela_corr_$$mode.sdc \
	    $(foreach corner,slow fast,FLAT_SLICE_LIB_$(corner)=$(SLICE_VIEWS)/corr_slice_$(corner).lib) \
	    BOUNDARY_TSV=$(BOUNDARY)/$${mode}_$$view.tsv \
	    $(call check_script,$(PROJECT)/scripts/boundary_timing.tcl) > $$log 2>&1 || status=1; \
	  $(call verdict,$$log,boundary_timing:); \
	done; done; [ $$status -eq 0 ] || exit 1; \
	python3 scripts/boundary_compare.py --flat $(BOUNDARY)/*_flat.tsv --hier $(BOUNDARY)/*_hier.tsv \
	  --margin $(BOUNDARY_MARGIN) --window $(BOUNDARY_WINDOW) --table $(BOUNDARY)/table.rst

# The slice on its own layout, then the top flat in each mode, on sign-off's
# extraction once both levels are signed off.
clock-report:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	@mkdir -p $(VERIFY)/clock/$(STAGE)
	@echo "INFO parasitics: $(PARASITICS)"
	@status=0; log=$(VERIFY)/clock/$(STAGE)/corr_slice.log; \
	CLOCK_LEVEL=corr_slice CLOCK_STAGE=$(SLICE_STAGE) CLOCK_NETLIST=$(VERIFY)/corr_slice/$(SLICE_STAGE)/netlist.v \
	  CLOCK_SPEF=$(if $(filter signoff,$(PARASITICS)),$(SIGNOFF_RUN_corr_slice)/parasitics/$(SIGNOFF_CORNER_slow).spef,$(VERIFY)/corr_slice/$(SLICE_STAGE)/parasitics.spef) \
	  FLAT_LIBS_slow="$(VIEW_LIBS_slow)" \
	  $(call check_script,$(PROJECT)/scripts/clock_report.tcl) > $$log 2>&1 || status=1; \
	$(call verdict,$$log,clock_report:); \
	for mode in f1 f2 shift; do \
	  log=$(VERIFY)/clock/$(STAGE)/$$mode.log; \
	  CLOCK_LEVEL=cedrela_corr $(flat_inputs) $(stage_parasitics) FLAT_MODE=$$mode FLAT_SDC=$(TOP_SDC)_$$mode.sdc \
	    $(call check_script,$(PROJECT)/scripts/clock_report.tcl) > $$log 2>&1 || status=1; \
	  $(call verdict,$$log,clock_report:); \
	done; exit $$status

# Clock insertion and skew of every mode at both corners, for the integration
# notes. Each corner runs in a session of its own, because a timing edge's
# delay reads back as the worst over all corners loaded.
CLOCK_TABLE := $(VERIFY)/clock_table/$(STAGE)
clock-table:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	@mkdir -p $(CLOCK_TABLE)
	@rm -f $(CLOCK_TABLE)/*.tsv $(CLOCK_TABLE)/table.rst
	@echo "INFO parasitics: $(PARASITICS)"
	@status=0; for mode in f1 f2 shift; do for corner in slow fast; do \
	  log=$(CLOCK_TABLE)/$${mode}_$$corner.log; \
	  $(flat_inputs) $(stage_parasitics) FLAT_MODE=$$mode FLAT_CORNERS=$$corner FLAT_SDC=$(TOP_SDC)_$$mode.sdc \
	    CLOCK_TABLE_TSV=$(CLOCK_TABLE)/$${mode}_$$corner.tsv \
	    $(call check_script,$(PROJECT)/scripts/clock_table.tcl) > $$log 2>&1 || status=1; \
	  $(call verdict,$$log,clock_table:); \
	done; done; [ $$status -eq 0 ] || exit 1; \
	python3 scripts/clock_table_rst.py --parasitics $(PARASITICS) --output $(CLOCK_TABLE)/table.rst \
	  $(foreach mode,f1 f2 shift,$(foreach corner,slow fast,$(CLOCK_TABLE)/$(mode)_$(corner).tsv))

# check_floorplan judges the slice's utilization on its floorplan and the
# slice row on the top's layout. check_channels then finds any cell in the
# channels.
partition-check:
	@mkdir -p $(VERIFY)/partitions/$(STAGE)
	@status=0; log=$(VERIFY)/partitions/$(STAGE)/slice_floorplan.log; \
	$(call check_floorplan,corr_slice,floorplan,$(BUILD)/corr_slice/floorplan/floorplan.def) > $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) utilization|^FAIL' $$log; \
	grep -qE '^check_floorplan' $$log || { echo "FAIL no verdict in $$log"; status=1; }; \
	log=$(VERIFY)/partitions/$(STAGE)/top_floorplan.log; \
	$(call check_floorplan,cedrela_corr,floorplan,$(BUILD)/cedrela_corr/$(STAGE)/$(STAGE).def) > $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) slice row|^FAIL' $$log; \
	grep -qE '^check_floorplan' $$log || { echo "FAIL no verdict in $$log"; status=1; }; \
	log=$(VERIFY)/partitions/$(STAGE)/channels.log; \
	CHECK_STAGE=$(STAGE) CHECK_DEF=$(BUILD)/cedrela_corr/$(STAGE)/$(STAGE).def CHECK_LEFS="$(CHECK_LEFS_cedrela_corr)" \
	  openroad -no_init -exit $(PROJECT)/scripts/check_channels.tcl > $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|check_channels)' $$log; \
	grep -qE '^check_channels' $$log || { echo "FAIL no verdict in $$log"; status=1; }; \
	exit $$status

long-run:
	$(if $(filter-out rtl,$(LONG_RUN_STAGE)),$(call stage_views,corr_slice,$(LONG_RUN_STAGE)))
	$(if $(filter-out rtl,$(LONG_RUN_STAGE)),$(call stage_views,cedrela_corr,$(LONG_RUN_STAGE)))
	SIMULATE="$(call four_state_sim,$(VERIFY)/long_run/$(LONG_RUN_STAGE)/files.f,long_run_tb)" \
	  python3 $(CHECK_SCRIPTS)/long_run.py --simulator-prefix "$(SIMULATOR_NOTE_PREFIX)" --stage $(LONG_RUN_STAGE) --case long_run --models $(KIT_MODELS) \
	  $(if $(filter-out rtl,$(LONG_RUN_STAGE)),--netlists $(VERIFY)/corr_slice/$(LONG_RUN_STAGE)/netlist.v \
	  $(VERIFY)/cedrela_corr/$(LONG_RUN_STAGE)/netlist.v) --folder $(VERIFY)/long_run/$(LONG_RUN_STAGE)

# LAYOUT PICTURES
# Each level's placement by unit, its routed clock tree and the congestion of
# a global route of its routed netlist. The GUI draws them off screen, and a
# failure there only shows as a Tcl error, so the log's last line is checked
# as well.
PICTURES ?= $(BUILD)/pictures

# $(call picture_of,LEVEL,KIND,DEF,NAME)
define picture_of
	QT_QPA_PLATFORM=offscreen PICTURE_KIND=$(2) PICTURE_DEF=$(3) PICTURE_NAME=$(4) \
	  PICTURE_LEFS="$(CHECK_LEFS_$(1))" PICTURE_DIR=$(PICTURES) PICTURE_ROUTE_TCL=$(PROJECT)/flow/$(1)/fastroute.tcl \
	  openroad -gui -no_init -no_splash -threads $(VERIFY_THREADS) -exit $(PROJECT)/scripts/layout_pictures.tcl \
	  > $(PICTURES)/$(4).log 2>&1 || { grep -E '^FAIL|rror' $(PICTURES)/$(4).log; exit 1; }
	grep -E '^(INFO|layout_pictures:)' $(PICTURES)/$(4).log
	grep -qE '^layout_pictures: .* written' $(PICTURES)/$(4).log
endef

# $(call picture,LEVEL,KIND,STAGE)
picture = $(call picture_of,$(1),$(2),$(BUILD)/$(1)/$(3)/$(3).def,$(1)_$(2))

.PHONY: pictures
pictures:
	@mkdir -p $(PICTURES)
	$(call picture,corr_slice,placement,place)
	$(call picture,corr_slice,clock,final)
	$(call picture,corr_slice,congestion,route)
	$(call picture,cedrela_corr,placement,place)
	$(call picture,cedrela_corr,clock,final)
	$(call picture,cedrela_corr,congestion,route)

# The top's clock mux and test muxes close up, with their routing. Another
# DEF and name give a picture to set beside the released one.
MUX_PICTURE_DEF ?= $(BUILD)/cedrela_corr/final/final.def
MUX_PICTURE_NAME ?= cedrela_corr_mux_region

.PHONY: mux-pictures
mux-pictures:
	@mkdir -p $(PICTURES)
	$(call picture_of,cedrela_corr,mux_region,$(MUX_PICTURE_DEF),$(MUX_PICTURE_NAME))

# CELL TABLES
# Placed cells of each level by kind at STAGE, against the synthesized
# netlist and the insertions that the flow's logs report.
# $(call cell_table,LEVEL)
define cell_table
	CELL_STAGE=$(STAGE) CELL_DEF=$(BUILD)/$(1)/$(STAGE)/$(STAGE).def CELL_LEFS="$(CHECK_LEFS_$(1))" \
	  CELL_NETLIST=$(BUILD)/$(1)/synth/synth.v CELL_LOGS=$(BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base \
	  openroad -no_init -no_splash -threads $(VERIFY_THREADS) -exit $(PROJECT)/scripts/cell_table.tcl \
	  > $(VERIFY)/cells/$(1)_$(STAGE).log 2>&1 || { grep -E '^FAIL|rror' $(VERIFY)/cells/$(1)_$(STAGE).log; exit 1; }
	grep -v '^\[INFO ODB-' $(VERIFY)/cells/$(1)_$(STAGE).log > $(VERIFY)/cells/$(1)_$(STAGE).rst
	grep -E '^(INFO|cell_table:)' $(VERIFY)/cells/$(1)_$(STAGE).rst
endef

.PHONY: cell-tables
cell-tables:
	@mkdir -p $(VERIFY)/cells
	$(call cell_table,corr_slice)
	$(call cell_table,cedrela_corr)

# POWER AND CELL BREAKDOWN
# Sign-off's power of a level on its workload by group of cells, with the
# placed cells by kind and the repair buffers by cause, from a list of the
# cells of every database that the layout went through. LEVEL picks the
# final layout, and SIGNOFF_RUN the folder in build/signoff of the run that
# read it.
LEVEL ?= corr_slice
SIGNOFF_RUN ?= $(LEVEL)
BREAKDOWN = $(BUILD)/breakdown/$(LEVEL)
FLOW_STEPS := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route \
  5_3_fillcell 6_final

# $(call cell_causes,DATABASE,STEP)
cell_causes = CAUSES_ODB=$(1) CAUSES_LIST=$(BREAKDOWN)/lists/$(2).tsv \
  $(call check_script,$(PROJECT)/scripts/cell_causes.tcl) > $(BREAKDOWN)/lists/$(2).log 2>&1 \
  || { grep -E '^FAIL|rror' $(BREAKDOWN)/lists/$(2).log; echo "FAIL breakdown: no list of $(1)"; exit 1; }

# The flow's last database is written by its report step. The hold and
# antenna ECO passes follow in the order of their lists, then the stage's
# own database.
.PHONY: breakdown breakdown-test
breakdown:
	@case $(LEVEL) in corr_slice|cedrela_corr) ;; \
	  *) echo "FAIL breakdown: no level $(LEVEL)"; exit 1;; esac
	@rm -rf $(BREAKDOWN)
	@mkdir -p $(BREAKDOWN)/lists
	@set -e; steps=; \
	for step in $(FLOW_STEPS); do \
	  log=$$step; [ $$step != 6_final ] || log=6_report; \
	  $(call cell_causes,$(call ORFS_RESULTS,$(LEVEL))/base/$$step.odb,$$step); \
	  steps="$$steps --step $$step $(BREAKDOWN)/lists/$$step.tsv $(BUILD)/$(LEVEL)/orfs/logs/ihp-sg13g2/$(LEVEL)/base/$$log.log"; \
	done; \
	pass=0; for list in $(call ECO_LISTS,$(LEVEL)); do \
	  pass=$$((pass + 1)); step=eco_$$(basename $$list .txt | sed 's/^$(LEVEL)_//'); \
	  $(call cell_causes,$(BUILD)/$(LEVEL)/eco/pass_$$pass.odb,$$step); \
	  steps="$$steps --step $$step $(BREAKDOWN)/lists/$$step.tsv $(BUILD)/$(LEVEL)/eco/pass_$$pass.log"; \
	done; \
	$(call cell_causes,$(BUILD)/$(LEVEL)/final/final.odb,final); \
	steps="$$steps --step final $(BREAKDOWN)/lists/final.tsv none"; \
	python3 $(PROJECT)/scripts/power_breakdown.py --level $(LEVEL) --stage final --run $(BUILD)/signoff/$(SIGNOFF_RUN) \
	  $(if $(filter cedrela_corr,$(LEVEL)),--slice-report $(SIGNOFF_RUN_corr_slice)/report.json) \
	  --def $(BUILD)/$(LEVEL)/final/final.def $$steps --messages $(BREAKDOWN_MESSAGES) --out $(BREAKDOWN) \
	  > $(BREAKDOWN)/breakdown.log 2>&1 \
	  || { grep -E '^FAIL' $(BREAKDOWN)/breakdown.log; exit 1; }
	@grep -E '^(INFO|power_breakdown:)' $(BREAKDOWN)/breakdown.log
	@ls $(BREAKDOWN)/*.rst

# The breakdown must fail on a power table that is cut short and holds a
# cell of another layout.
BAD_BREAKDOWN := $(PROJECT)/tests/cases/power_breakdown_bad
BAD_BREAKDOWN_RUN = python3 $(PROJECT)/scripts/power_breakdown.py --level corr_slice --stage bad \
  --run $(BAD_BREAKDOWN)/run --def $(BAD_BREAKDOWN)/corr_slice.def --step 1_synth $(BAD_BREAKDOWN)/1_synth.tsv none \
  --step 3_4_place_resized $(BAD_BREAKDOWN)/3_4_place_resized.tsv $(BAD_BREAKDOWN)/3_4_place_resized.log \
  --out $(BAD)/breakdown
breakdown-test:
	$(call expect_failure,power_breakdown,$(BAD_BREAKDOWN_RUN),$(BAD_BREAKDOWN)/expected.txt)

# CELL FLOOR
# The fewest placed cells that a level's final netlist allows at Liberty's
# fanout limit of 8: its flops and logic as they are, the fewest buffers that
# keep every net within the limit, ties shared up to it, and the diodes and
# spare cells as placed. It is held against the level's goal of placed cells.
CELL_FLOOR_LIBS_corr_slice = $(VIEW_LIBS_typ)
CELL_FLOOR_LIBS_cedrela_corr = $(VIEW_LIBS_typ) $(SLICE_VIEWS)/corr_slice_typ.lib
BAD_CELL_FLOOR := $(PROJECT)/tests/cases/cell_floor_bad
BAD_CELL_FLOOR_RUN = python3 $(PROJECT)/scripts/cell_floor.py --level bad --netlist $(BAD_CELL_FLOOR)/cedrela_corr.v \
  --def $(BAD_CELL_FLOOR)/cedrela_corr.def --liberty $(VIEW_LIBS_typ) --out $(BAD)/cell_floor.rst

.PHONY: cell-floor cell-floor-test
cell-floor:
	@case $(LEVEL) in corr_slice|cedrela_corr) ;; \
	  *) echo "FAIL cell_floor: no level $(LEVEL)"; exit 1;; esac
	@mkdir -p $(BUILD)/cell_floor
	python3 $(PROJECT)/scripts/cell_floor.py --level $(LEVEL) --netlist $(BUILD)/$(LEVEL)/final/final.v \
	  --def $(BUILD)/$(LEVEL)/final/final.def --liberty $(CELL_FLOOR_LIBS_$(LEVEL)) --fanout 8 \
	  --config signoff/$(LEVEL).toml --out $(BUILD)/cell_floor/$(LEVEL).rst

cell-floor-test:
	$(call expect_failure,cell_floor,$(BAD_CELL_FLOOR_RUN),$(BAD_CELL_FLOOR)/expected.txt)
# SPARE CELLS
# Placement lists the spare cells that it puts on each level's grid
# (flow/common/spare_cells.tcl) in the level's spares.tsv. At STAGE every
# listed cell must stand on the rows with its inputs tied in its own group,
# its outputs open and, for a flop, its scan inputs tied. The table of the
# groups' places is written for the integration notes.
SPARE_TIE_CELLS := sg13g2_tielo sg13g2_tiehi
SPARE_STAGE_corr_slice = $(SLICE_STAGE)
SPARE_STAGE_cedrela_corr = $(STAGE)
spare_def = $(BUILD)/$(1)/$(SPARE_STAGE_$(1))/$(SPARE_STAGE_$(1)).def

# A level's mapping list of spares in use, when an ECO has used some.
SPARE_MAP_spare_check_map_bad = $(SPARE_BAD)/map/map.tsv

# $(call spare_check,LEVEL,DEF,LIST,LEFS)
spare_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) SPARE_LIST=$(3) CHECK_LEFS="$(4)" SPARE_TIE_CELLS="$(SPARE_TIE_CELLS)" \
  SPARE_MAP="$(SPARE_MAP_$(1))" \
  openroad -no_init -exit $(PROJECT)/scripts/spare_check.tcl

# $(call spare_check_level,LEVEL)
define spare_check_level
	log=$(VERIFY)/spares/$(1)_$(SPARE_STAGE_$(1)).log; \
	$(call spare_check,$(1),$(call spare_def,$(1)),$(BUILD)/$(1)/spares.tsv,$(CHECK_LEFS_$(1))) > $$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO|spare_check)' $$log; \
	grep -qE '^spare_check' $$log || { echo "FAIL no verdict in $$log"; status=1; };
endef

.PHONY: spare-check spare-check-test spare-table
spare-check:
	@mkdir -p $(VERIFY)/spares
	@status=0; $(call spare_check_level,corr_slice) $(call spare_check_level,cedrela_corr) exit $$status

# The case's layout and list are written at run time into the build folder.
SPARE_BAD = $(BAD)/spares
spare-check-test:
	@mkdir -p $(SPARE_BAD)
	python3 tests/cases/spare_check_bad/make_case.py $(SPARE_BAD)
	$(call expect_failure,spare_check,$(call spare_check,spare_check_bad,$(SPARE_BAD)/spare_check_bad.def,$(SPARE_BAD)/spares.tsv,\
	  $(TECH_LEF) $(STDCELL_LEF)),tests/cases/spare_check_bad/expected.txt)

spare-table:
	@mkdir -p $(VERIFY)/spares
	python3 scripts/spare_table.py --level corr_slice $(call spare_def,corr_slice) \
	  --level cedrela_corr $(call spare_def,cedrela_corr) --output $(VERIFY)/spares/table_$(STAGE).rst

# WORST PATHS
# The three worst setup and hold paths of every mode and corner of the last
# sign-off run of each level, placed on the level's final DEF.
WORST_PATHS = --level signoff/corr_slice.toml $(BUILD)/signoff/corr_slice $(BUILD)/corr_slice/final/final.def \
  --level signoff/cedrela_corr.toml $(BUILD)/signoff/cedrela_corr $(BUILD)/cedrela_corr/final/final.def

.PHONY: worst-paths worst-paths-test
worst-paths:
	@mkdir -p $(VERIFY)
	python3 scripts/worst_paths.py $(WORST_PATHS) > $(VERIFY)/worst_paths.rst \
	  || { grep -E '^FAIL' $(VERIFY)/worst_paths.rst; exit 1; }
	grep -E '^(INFO|worst_paths:)' $(VERIFY)/worst_paths.rst

# The table must fail on a sign-off report that is cut short.
worst-paths-test:
	$(call expect_failure,worst_paths,python3 scripts/worst_paths.py --level tests/cases/worst_paths_bad/corr_slice.toml \
	  tests/cases/worst_paths_bad/out tests/cases/worst_paths_bad/corr_slice.def,tests/cases/worst_paths_bad/expected.txt)

# ANTENNA RATIOS
# The router's and sign-off's antenna checks read each slice through its
# abstract, so the final GDS of each level, read flat, is also checked with a
# stricter copy of the kit's antenna deck, made in the build folder.
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_LEVELS = corr_slice cedrela_corr
ANTENNA_TOP_LAYOUT ?= $(BUILD)/cedrela_corr/final/final

.PHONY: antenna-check antenna-check-test
antenna-check:
	@mkdir -p $(VERIFY)/antenna
	@status=0; for level in $(ANTENNA_LEVELS); do \
	  layout=$(BUILD)/$$level/final/final; [ $$level = corr_slice ] || layout=$(ANTENNA_TOP_LAYOUT); \
	  log=$(VERIFY)/antenna/$${level}.log; \
	  $(ANTENNA_PYTHON) scripts/antenna_check.py --gds $$layout.gds --top $$level \
	    --def $$layout.def --def $(BUILD)/corr_slice/final/final.def \
	    --folder $(VERIFY)/antenna/$${level} --threads $(VERIFY_THREADS) \
	    --stands $(VERIFY)/antenna/$${level}/stands.rst > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO stands|antenna_check)' $$log; \
	  grep -qE '^antenna_check' $$log || { echo "FAIL no verdict in $$log"; status=1; }; \
	done; exit $$status

# The case GDS holds kit cells, so it is written at run time into the build
# folder and never kept in the repository.
antenna-check-test:
	@mkdir -p $(BAD)/antenna
	$(ANTENNA_PYTHON) tests/cases/antenna_check_bad/make_case.py $(BAD)/antenna/antenna_check_bad.gds
	$(call expect_failure,antenna_check,$(ANTENNA_PYTHON) scripts/antenna_check.py \
	  --gds $(BAD)/antenna/antenna_check_bad.gds --top antenna_check_bad --folder $(BAD)/antenna --threads 1,\
	  tests/cases/antenna_check_bad/expected.txt)

# POWER ESTIMATE
# The bench's workload case runs on the RTL with the ports of the design and
# of its first slice dumped, and each level's layout at STAGE is priced on
# that dump in F1 at the typical corner, with placement parasitics. The
# first slice stands for all four. The top's figure leaves the slices out,
# because their timing views carry no power.
POWER = $(VERIFY)/power/$(STAGE)
POWER_LIBS_corr_slice = $(VIEW_LIBS_typ)
POWER_LIBS_cedrela_corr = $(VIEW_LIBS_typ) $(SLICE_VIEWS)/corr_slice_typ.lib
POWER_SCOPE_corr_slice := cedrela_tb/dut/u_slice0
POWER_SCOPE_cedrela_corr := cedrela_tb/dut

# $(call power_level,LEVEL,STAGE)
define power_level
	POWER_ODB=$(BUILD)/$(1)/$(2)/$(2).odb POWER_SDC=constraints/$(1)_f1.sdc POWER_LIBS="$(POWER_LIBS_$(1))" \
	  POWER_VCD=$(POWER)/workload.vcd POWER_SCOPE=$(POWER_SCOPE_$(1)) POWER_REGISTERS=$(POWER)/$(1)_registers.tsv \
	  PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	  $(call check_script,$(PROJECT)/tools/power_profile.tcl) > $(POWER)/$(1).log 2>&1 \
	  || { grep -E 'rror' $(POWER)/$(1).log | head -5; echo "FAIL power of $(1) at stage $(2)"; exit 1; }
	grep -qE '^power_profile: done' $(POWER)/$(1).log || { echo "FAIL no power of $(1) in $(POWER)/$(1).log"; exit 1; }
	grep -E '^(Toggle coverage:|Played|Sequential|Combinational|Clock|Macro|Total) ' $(POWER)/$(1).log
endef

.PHONY: power-estimate
power-estimate: $(DESIGN_JSON)
	@mkdir -p $(POWER)
	python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	  print("\n".join(sys.argv[2:] + files + ["+incdir+$(SRC)/tb", "$(SRC)/tb/cedrela_tb.sv", "scripts/power_dump.sv"]))' \
	  $(SRC_DESIGNS)/cedrela_corr.json $(KIT_MODELS) > $(POWER)/files.f
	$(call four_state_sim,$(POWER)/files.f,cedrela_tb --top power_dump) +case=workload +period_ns=8.5 \
	  +dump=$(POWER)/workload.vcd > $(POWER)/workload.log 2>&1 || { tail -5 $(POWER)/workload.log; exit 1; }
	grep -qx 'BENCH PASS' $(POWER)/workload.log || { echo "FAIL the workload case did not pass, see $(POWER)/workload.log"; exit 1; }
	$(call power_level,corr_slice,$(SLICE_STAGE))
	$(call power_level,cedrela_corr,$(STAGE))

# PACKING MARGIN
# The switch case on the RTL with a probe of the packer's passes and of each
# epoch's first round. Every pass must end before the next epoch in its bank
# opens. The worst F1 bank packed during an F2 epoch is the margin that the
# specification gives (Bank use and readout).
PACK := $(VERIFY)/pack
.PHONY: pack-margin pack-margin-test
pack-margin: $(DESIGN_JSON)
	@mkdir -p $(PACK)
	python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
	  print("\n".join(sys.argv[2:] + files + ["+incdir+$(SRC)/tb", "$(SRC)/tb/switch_tb.sv", "scripts/pack_probe.sv"]))' \
	  $(SRC_DESIGNS)/cedrela_corr.json $(KIT_MODELS) > $(PACK)/files.f
	$(call four_state_sim,$(PACK)/files.f,switch_tb --top pack_probe) +case=switch +period_ns=8.5 \
	  > $(PACK)/switch.log 2>&1 || { tail -5 $(PACK)/switch.log; exit 1; }
	grep -qx 'BENCH PASS' $(PACK)/switch.log || { echo "FAIL the switch case did not pass, see $(PACK)/switch.log"; exit 1; }
	python3 scripts/pack_margin.py --log $(PACK)/switch.log

pack-margin-test:
	$(call expect_failure,pack_margin,python3 scripts/pack_margin.py --log tests/cases/pack_margin_bad/switch.log,\
	  tests/cases/pack_margin_bad/expected.txt)

# BAD INPUTS OF THE PROJECT CHECKS
# Each check must fail on its case in tests/cases and report what the case's
# expected.txt lists. The layout checks take the stage's own views with the
# case's constraints or netlist in place of one input.
BAD := $(VERIFY)/bad

# $(call expect_failure,NAME,COMMAND,EXPECTED)
define expect_failure
	@mkdir -p $(BAD)
	@if $(2) > $(BAD)/$(1).log 2>&1; then echo "$(1) passed its bad input"; exit 1; fi
	@grep -q '^FAIL' $(BAD)/$(1).log || { echo "$(1) failed without a FAIL line"; exit 1; }
	@while read -r expected; do \
	  grep -qF "$$expected" $(BAD)/$(1).log || { echo "$(1) did not report: $$expected"; exit 1; }; \
	done < $(3)
	@echo "$(1) fails its bad input as expected"
endef

.PHONY: project-checks-test
project-checks-test:
	$(call stage_views,corr_slice,$(SLICE_STAGE))
	$(call stage_views,cedrela_corr,$(STAGE))
	$(call expect_failure,stage_views,VIEW_ODB=tests/cases/partition_check_bad/cedrela_corr.def VIEW_STAGE=$(STAGE) \
	  VIEW_LIBS="$(VIEW_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) VIEW_NETLIST=$(BAD)/views/netlist.v \
	  VIEW_SPEF=$(BAD)/views/parasitics.spef $(call check_script,$(PROJECT)/scripts/stage_views.tcl),\
	  tests/cases/stage_views_bad/expected.txt)
	$(call expect_failure,scan_test,SIMULATE="$(call four_state_sim,$(BAD)/scan/files.f,scan_shift_tb)" \
	  python3 scripts/scan_test.py --stage bad --top tests/cases/scan_test_bad/cedrela_corr.v --models $(KIT_MODELS) \
	  --folder $(BAD)/scan,tests/cases/scan_test_bad/expected.txt)
	$(call expect_failure,reset_check,SIMULATE="$(call four_state_sim,$(BAD)/reset/files.f,reset_check_tb)" \
	  python3 scripts/reset_check.py --stage bad --netlists tests/cases/reset_check_bad/cedrela_corr.sv \
	  --models $(KIT_MODELS) --folder $(BAD)/reset,tests/cases/reset_check_bad/expected.txt)
	$(call expect_failure,flat_timing,$(flat_inputs) FLAT_MODE=f1 FLAT_CORNERS="slow fast" \
	  FLAT_SDC=tests/cases/flat_timing_bad/cedrela_corr_f1.sdc $(call check_script,$(PROJECT)/scripts/flat_timing.tcl),\
	  tests/cases/flat_timing_bad/expected.txt)
	$(call expect_failure,clock_report,CLOCK_LEVEL=corr_slice CLOCK_STAGE=bad \
	  CLOCK_NETLIST=tests/cases/clock_report_bad/corr_slice.v CLOCK_SPEF=tests/cases/clock_report_bad/corr_slice.spef \
	  FLAT_LIBS_slow="$(VIEW_LIBS_slow)" $(call check_script,$(PROJECT)/scripts/clock_report.tcl),\
	  tests/cases/clock_report_bad/expected.txt)
	$(call expect_failure,partition_check,{ CHECK_STAGE=bad CHECK_DEF=tests/cases/partition_check_bad/cedrela_corr.def \
	  CHECK_LEFS="$(TECH_LEF) $(STDCELL_LEF) tests/cases/partition_check_bad/corr_slice.lef" \
	  openroad -no_init -exit $(PROJECT)/scripts/check_channels.tcl; channels=$$?; \
	  CHECK_LEFS="$(TECH_LEF) $(STDCELL_LEF) tests/cases/partition_check_bad/corr_slice.lef" CHECK_LEVEL=cedrela_corr \
	  CHECK_STAGE=floorplan CHECK_DEF=tests/cases/partition_check_bad/cedrela_corr.def \
	  openroad -no_init -exit $(PROJECT)/scripts/check_floorplan.tcl && [ $$channels -eq 0 ]; },\
	  tests/cases/partition_check_bad/expected.txt)
	$(call expect_failure,long_run,SIMULATE="$(call four_state_sim,$(BAD)/long_run/files.f,long_run_tb)" \
	  python3 scripts/long_run.py --simulator-prefix "$(SIMULATOR_NOTE_PREFIX)" --stage rtl --case registers --models $(KIT_MODELS) --folder $(BAD)/long_run,\
	  tests/cases/long_run_bad/expected.txt)
	$(call expect_failure,bench_case,SIMULATE="$(call four_state_sim,$(BAD)/bench/files.f,cedrela_tb)" \
	  python3 scripts/bench_case.py --simulator-prefix "$(SIMULATOR_NOTE_PREFIX)" --case code_reads_bad --models $(KIT_MODELS) \
	  --folder $(BAD)/bench,tests/cases/code_reads_bad/expected.txt)
	$(call expect_failure,switch_test,SIMULATE="$(call four_state_sim,$(BAD)/switch/files.f,switch_tb)" \
	  python3 scripts/switch_test.py --simulator-prefix "$(SIMULATOR_NOTE_PREFIX)" --stage rtl --case f2 --models $(KIT_MODELS) --folder $(BAD)/switch,\
	  tests/cases/switch_test_bad/expected.txt)
	$(call expect_failure,switch_pins,SIMULATE="$(call four_state_sim,$(BAD)/switch_pins/files.f,switch_tb)" \
	  python3 scripts/switch_test.py --simulator-prefix "$(SIMULATOR_NOTE_PREFIX)" --stage bad \
	  --netlists tests/cases/switch_pins_bad/cedrela_corr.v --models $(KIT_MODELS) --folder $(BAD)/switch_pins,\
	  tests/cases/switch_pins_bad/expected.txt)
	$(call expect_failure,duty_path,python3 scripts/duty_path.py --netlist tests/cases/duty_path_bad/cedrela_corr.v \
	  --sdf tests/cases/duty_path_bad/cedrela_corr.sdf --triple max,tests/cases/duty_path_bad/expected.txt)
	$(call expect_failure,duty_path_sense,python3 scripts/duty_path.py --netlist tests/cases/duty_path_sense_bad/cedrela_corr.v \
	  --sdf tests/cases/duty_path_sense_bad/cedrela_corr.sdf --triple max,tests/cases/duty_path_sense_bad/expected.txt)
	$(call expect_failure,hold_correlation,python3 scripts/hold_correlation.py --flow tests/cases/hold_correlation_bad/flow.tsv \
	  --signoff tests/cases/hold_correlation_bad/signoff.tsv,tests/cases/hold_correlation_bad/expected.txt)
	@mkdir -p $(BAD)/duty_study && cp tests/cases/duty_study_bad/variants.v tests/cases/duty_study_bad/variants.txt \
	  tests/cases/duty_study_bad/loads.txt $(BAD)/duty_study
	$(call expect_failure,duty_study,DUTY_FOLDER=$(BAD)/duty_study DUTY_LIB=$(DUTY_LIB_slow) DUTY_CORNER=slow DUTY_SLEW=0.1 \
	  $(call check_script,$(PROJECT)/scripts/duty_study.tcl),tests/cases/duty_study_bad/expected.txt)
	$(call expect_failure,duty_summary,python3 scripts/duty_study.py --folder tests/cases/duty_summary_bad --summary,\
	  tests/cases/duty_summary_bad/expected.txt)
	$(call expect_failure,duty_sizes,python3 scripts/duty_sizes.py --folder tests/cases/duty_sizes_bad,\
	  tests/cases/duty_sizes_bad/expected.txt)
	$(call stage_views,cedrela_corr,final)
	@# The final netlist and parasitics with the merge's inverter renamed, as
	@# a netlist from before the merge had its inverters.
	@mkdir -p $(BAD)
	sed 's|\\u_clock_mux/u_pll_invert |\\u_clock_mux/u_pll_removed |' $(VERIFY)/cedrela_corr/final/netlist.v > $(BAD)/duty_sizes_netlist.v
	sed 's|u_clock_mux\\/u_pll_invert$$|u_clock_mux\\/u_pll_removed|' $(VERIFY)/cedrela_corr/final/parasitics.spef > $(BAD)/duty_sizes_netlist.spef
	$(call expect_failure,duty_sizes_netlist,$(flat_inputs) FLAT_STAGE=final FLAT_TOP_NETLIST=$(BAD)/duty_sizes_netlist.v \
	  FLAT_TOP_SPEF=$(BAD)/duty_sizes_netlist.spef FLAT_MODE=f1 FLAT_CORNERS=slow DUTY_SIZES_TSV=$(BAD)/duty_sizes.tsv \
	  $(call check_script,$(PROJECT)/scripts/duty_sizes.tcl),tests/cases/duty_sizes_bad/expected_netlist.txt)
	$(call expect_failure,clock_table,$(flat_inputs) FLAT_MODE=f1 FLAT_CORNERS=slow \
	  FLAT_SDC=tests/cases/clock_table_bad/cedrela_corr_f1.sdc CLOCK_TABLE_TSV=$(BAD)/clock_table.tsv \
	  $(call check_script,$(PROJECT)/scripts/clock_table.tcl),tests/cases/clock_table_bad/expected.txt)
	$(call expect_failure,reset_paths,$(flat_inputs) FLAT_MODE=f1 FLAT_CORNERS=slow \
	  FLAT_SDC=tests/cases/reset_paths_bad/cedrela_corr_f1.sdc $(call check_script,$(PROJECT)/scripts/reset_paths.tcl),\
	  tests/cases/reset_paths_bad/expected.txt)
	$(call expect_failure,worst_paths,python3 scripts/worst_paths.py --level tests/cases/worst_paths_bad/corr_slice.toml \
	  tests/cases/worst_paths_bad/out tests/cases/worst_paths_bad/corr_slice.def,tests/cases/worst_paths_bad/expected.txt)
	$(call expect_failure,power_breakdown,$(BAD_BREAKDOWN_RUN),$(BAD_BREAKDOWN)/expected.txt)
	$(call expect_failure,cell_floor,$(BAD_CELL_FLOOR_RUN),$(BAD_CELL_FLOOR)/expected.txt)
	@mkdir -p $(BAD)/antenna
	$(ANTENNA_PYTHON) tests/cases/antenna_check_bad/make_case.py $(BAD)/antenna/antenna_check_bad.gds
	$(call expect_failure,antenna_check,$(ANTENNA_PYTHON) scripts/antenna_check.py \
	  --gds $(BAD)/antenna/antenna_check_bad.gds --top antenna_check_bad --folder $(BAD)/antenna --threads 1,\
	  tests/cases/antenna_check_bad/expected.txt)
	@mkdir -p $(SPARE_BAD)
	python3 tests/cases/spare_check_bad/make_case.py $(SPARE_BAD)
	$(call expect_failure,spare_check,$(call spare_check,spare_check_bad,$(SPARE_BAD)/spare_check_bad.def,$(SPARE_BAD)/spares.tsv,\
	  $(TECH_LEF) $(STDCELL_LEF)),tests/cases/spare_check_bad/expected.txt)
	@mkdir -p $(SPARE_BAD)/map
	python3 tests/cases/spare_check_map_bad/make_case.py $(SPARE_BAD)/map
	$(call expect_failure,spare_check_map,$(call spare_check,spare_check_map_bad,$(SPARE_BAD)/map/spare_check_map_bad.def,$(SPARE_BAD)/map/spares.tsv,$(TECH_LEF) $(STDCELL_LEF)),\
	  tests/cases/spare_check_map_bad/expected.txt)
	$(call expect_failure,scan_test_map,SIMULATE="$(call four_state_sim,$(BAD)/scan_map/files.f,scan_shift_tb)" \
	  python3 scripts/scan_test.py --stage bad --top tests/cases/scan_test_map_bad/cedrela_corr.v --models $(KIT_MODELS) \
	  --map tests/cases/scan_test_map_bad/map.tsv --folder $(BAD)/scan_map,tests/cases/scan_test_map_bad/expected.txt)
	$(call expect_failure,boundary_compare,python3 scripts/boundary_compare.py --flat tests/cases/boundary_compare_bad/flat.tsv \
	  --hier tests/cases/boundary_compare_bad/hier.tsv --margin $(BOUNDARY_MARGIN) --window $(BOUNDARY_WINDOW),\
	  tests/cases/boundary_compare_bad/expected.txt)
	@mkdir -p $(BAD)/pictures
	$(call expect_failure,layout_pictures,{ status=0; for kind in floorplan mux_region placement; do \
	  QT_QPA_PLATFORM=offscreen PICTURE_KIND=$$kind PICTURE_DEF=tests/cases/layout_pictures_bad/cedrela_corr.def \
	  PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF)" PICTURE_DIR=$(BAD)/pictures openroad -gui -no_init -no_splash \
	  -threads $(VERIFY_THREADS) -exit $(PROJECT)/scripts/layout_pictures.tcl || status=1; done; [ $$status -eq 0 ]; },\
	  tests/cases/layout_pictures_bad/expected.txt)

# The copy's design descriptions must fail on a description that names a
# file that the copy lacks.
.PHONY: copy-design-test
copy-design-test:
	$(call expect_failure,copy_design,python3 scripts/copy_design.py --design tests/cases/copy_design_bad/design.json \
	  --folder tests/cases/copy_design_bad --project $(PROJECT) --output $(BAD)/copy_design.json,tests/cases/copy_design_bad/expected.txt)
