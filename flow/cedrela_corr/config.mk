export DESIGN_NAME = cedrela_corr
export DESIGN_NICKNAME = cedrela_corr
export PLATFORM = ihp-sg13g2
export PROJECT

# INPUTS
export SDC_FILE = $(PROJECT)/constraints/cedrela_corr_flow.sdc
export FLOW_SDC = $(SDC_FILE)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SLICE_VIEWS = $(LEVEL_BUILD)/../corr_slice/views
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(SLICE_VIEWS)/corr_slice_router.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(LEVEL_BUILD)/../corr_slice/final/final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/corr_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/corr_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(SLICE_VIEWS)/corr_slice_typ.lib
export CORNERS = slow fast
# Every stage reads the platform's wire RC with the vias at the technology
# LEF's resistance, as sign-off extracts them.
export LAYER_PARASITICS_FILE = $(PROJECT)/flow/common/layer_rc.tcl
export OR_SEED = 1

# FLOORPLAN
# Synthesis's buffers go at the floorplan. The stock timing repair there runs
# on wire-load estimates, which showed 1,339 failing endpoints and put in 785
# buffers, most of which placement took out again (1,106 removed).
export REMOVE_ABC_BUFFERS = 1
# The die, core and strips come from size.tcl on the synthesized netlist.
include $(LEVEL_BUILD)/size.mk
export FOOTPRINT_TCL = $(PROJECT)/flow/cedrela_corr/floorplan.tcl
export MAKE_TRACKS = $(PROJECT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/cedrela_corr/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT)/flow/cedrela_corr/pdn.tcl

# SCAN
# Chains 0 to 7 run through the slices. The clock mux's own flops run on
# clk_pll and clk_fab, which scan_clk never reaches, so they stay out.
export SCAN_CHAINS = clk_core {8} clk_fab {9} clk_smp {10}
export SYNC_FIRST_STAGES = *meta*
export SCAN_EXCLUDE = u_clock_mux/*
export SCAN_BLOCK_CHAINS = corr_slice 0

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/cedrela_corr/post_global_place.tcl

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
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT)/flow/cedrela_corr/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cedrela_corr/post_cts.tcl
# Hold is repaired on placement and global-route estimates. On the routed
# layouts of runs r09 the final extraction read up to 0.063 ns less than the
# repair kept, and sign-off's extraction up to 0.077 ns less again on
# endpoints under 0.3 ns (scripts/hold_correlation.py): 0.15 ns covers both.
export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100

# ROUTING AND FILL
# The wires across the slice row have no buffer on their way; sign-off's
# maximum RC put two of them 1 to 16% over the slew and load limits that
# repair had met exactly. At a load margin of 20%, a slice output's 900 um
# wire to the register block still read 309 fF against its 300 fF at
# sign-off (run r10), so loads keep 35%.
export SLEW_MARGIN = 20
export CAP_MARGIN = 35
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/cedrela_corr/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# test_mode selects the clocks ahead of the port budgets' reference pins,
# which the stock metric reports cannot follow.
export SKIP_REPORT_METRICS = 1
