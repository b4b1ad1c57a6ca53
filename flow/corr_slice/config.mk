export DESIGN_NAME = corr_slice
export DESIGN_NICKNAME = corr_slice
export PLATFORM = ihp-sg13g2
export PROJECT

# INPUTS
export SDC_FILE = $(PROJECT)/constraints/corr_slice_flow.sdc
export FLOW_SDC = $(SDC_FILE)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
# Every stage reads the platform's wire RC with the vias at the technology
# LEF's resistance, as sign-off extracts them.
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/common/layer_rc.tcl
export OR_SEED = 1

# FLOORPLAN
# Synthesis's buffers go at the floorplan. The stock timing repair there runs
# on wire-load estimates, which showed 2,249 failing endpoints in the slice
# and put in 813 buffers, most of which placement took out again (558
# removed).
export REMOVE_ABC_BUFFERS = 1
# The die and core come from size.tcl on the synthesized netlist.
include $(LEVEL_BUILD)/size.mk
export FOOTPRINT_TCL = $(PROJECT)/flow/corr_slice/floorplan.tcl
export MAKE_TRACKS = $(PROJECT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/corr_slice/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT)/flow/corr_slice/pdn.tcl

# SCAN
export SCAN_CHAINS = clk_core {0 1}
export SYNC_FIRST_STAGES = *meta*
export SCAN_EXCLUDE =

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/corr_slice/post_global_place.tcl

# SPARE CELLS
# A group on every 200 um of free core for changes in metal alone, of the
# kinds that the netlist uses most. Synthesis builds its muxes from a22oi_1
# and uses almost no mux2_1, so the group takes the a22oi_1 instead.
export SPARE_CELLS = sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
  sg13g2_a22oi_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1
export SPARE_PITCH = 200

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
# The skew bound (CTS_TOOL_ARGS, from the make include of the tools) keeps
# every sink, SRAM or flop, within the slice's share of the core skew budget.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/common/post_cts.tcl
# Hold is repaired on placement and global-route estimates. Sign-off's
# extraction read hold up to 0.043 ns below the flow's on the slice's
# endpoints under 0.3 ns (scripts/hold_correlation.py, run r09), and a margin
# of 0.1 ns left +0.100 ns at sign-off. A margin of 0.15 ns took 2,539 hold
# buffers against 216 at 0.1, for nothing that sign-off needs.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# ROUTING AND FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
