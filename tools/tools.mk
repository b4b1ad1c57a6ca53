# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# SYNTHESIS
# $(call synthesize,LEVEL,SDC,MACRO LIBERTY,MACRO LEF,BLACK BOXES,RESETS)
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	rm -f $(BUILD)/$(1)/synth/run.json
	SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_MACRO_LIBS="$(3)" SYNTH_MACRO_LEFS="$(4)" SYNTH_BLACKBOXES="$(5)" SYNTH_RESETS="$(6)" \
	SYNTH_STDCELL_LIB=$(STDCELL_SLOW_LIB) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_STDCELL_LEF=$(STDCELL_LEF) \
	SYNTH_DONT_USE="$(if $(CLOCK_GATE_BITS_$(1)),$(filter-out $(CLOCK_GATE_CELL),$(SYNTH_DONT_USE)),$(SYNTH_DONT_USE))" \
	SYNTH_CLOCK_GATE=$(if $(CLOCK_GATE_BITS_$(1)),$(CLOCK_GATE_CELL)) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS_$(1)) \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RESULT_DIR=$(BUILD)/$(1)/synth SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) --run-record $(BUILD)/$(1)/synth/run.json $(PROJECT)/tools/synth.tcl \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/$(1)/synth/synth.log
endef

# LAYOUT SCRIPTS OUTSIDE THE FLOW
# Scripts take their inputs from the environment.
# $(call pnr_script,SCRIPT)
pnr_script = $(LAYPNR) -no_init -threads $(THREADS) -exit $(1)

# FLOW
# The stock flow runs on the layout tool, from the synthesized netlist.
# $(call flow,LEVEL,FLOW TARGETS)
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk PROJECT=$(PROJECT) LEVEL_BUILD=$(BUILD)/$(1) \
  WORK_HOME=$(BUILD)/$(1)/orfs OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/synth.v CTS_TOOL_ARGS="$(call tree_skew_args,$(TREE_SKEW_$(1)))" $(2)

# The tree builder spends skew on timing unless it is bounded; the bound, in
# ns, comes from each level's clock budget.
# $(call tree_skew_args,SKEW)
tree_skew_args = -max_skew $(1)

# A stage's database is kept with its DEF, which the open tools and sign-off
# read. VARIANT names the flow's variant folder, base unless given.
# $(call keep_stage,LEVEL,FLOW RESULT,STAGE[,VARIANT])
define keep_stage
	mkdir -p $(BUILD)/$(1)/$(3)
	cp $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(or $(4),base)/$(2).odb $(BUILD)/$(1)/$(3)/$(3).odb
	cp $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(or $(4),base)/$(2).sdc $(BUILD)/$(1)/$(3)/$(3).sdc
	STAGE_ODB=$(BUILD)/$(1)/$(3)/$(3).odb STAGE_DEF=$(BUILD)/$(1)/$(3)/$(3).def \
	  $(call pnr_script,$(PROJECT)/tools/write_def.tcl) > $(BUILD)/$(1)/$(3)/def.log 2>&1
endef

# $(call keep_gds,LEVEL[,VARIANT])
define keep_gds
	cp $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(or $(2),base)/6_final.gds $(BUILD)/$(1)/final/final.gds
endef

# Constraint lines that match nothing, in the flow's logs.
# $(call unmatched_constraints,LEVEL)
define unmatched_constraints
	! grep -H -E '\[WARNING STA-[0-9]+\] .* not found' $(BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base/*.log
endef

# EQUIVALENCE
# The netlist of a stage against the RTL, with scan held off. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below. A level with inferred clock
# gates is guided by the hints that synthesis wrote for them.
# $(call equivalence,LEVEL,STAGE,LIBERTY,BLACK BOXES)
define equivalence
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	  --remove-port scan_out --findings $(BUILD)/$(1)/eqcheck/in/findings.txt \
	  -o $(BUILD)/$(1)/eqcheck/in/ref.v $(RTL_FILES) > $(BUILD)/$(1)/eqcheck/ref.log 2>&1
	cp -r $(BUILD)/$(1)/synth/$(if $(CLOCK_GATE_BITS_$(1)),hints,stages) $(BUILD)/$(1)/eqcheck/in/stages
	EQ_ODB=$(BUILD)/$(1)/$(2)/$(2).odb EQ_NETLIST=$(BUILD)/$(1)/eqcheck/in/net.v \
	  $(call pnr_script,$(PROJECT)/tools/eqcheck_netlist.tcl) > $(BUILD)/$(1)/eqcheck/netlist.log 2>&1
	sed 's|@LIBERTY@|$(foreach lib,$(3),'"'"'$(lib)'"'"',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|' $(PROJECT)/tools/eqcheck_$(1).yaml \
	  > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# PROJECT CHECKS
# Layout scripts of the project's own checks, on VERIFY_THREADS threads.
# $(call check_script,SCRIPT)
check_script = $(LAYPNR) -no_init -threads $(VERIFY_THREADS) -exit $(1)

# The router's own log messages, beside OpenROAD's, that the power and cell
# breakdown sets against the cells of each step.
BREAKDOWN_MESSAGES := $(PROJECT)/tools/breakdown_messages.tsv

# Four-state simulation from X, with the kit's models taken as functional.
# $(call four_state_sim,FILE LIST,TOP)
four_state_sim = $(POPPY) sim -DFUNCTIONAL -nospecify --threads $(VERIFY_THREADS) --seed 1 -f $(1) --top $(2)

# Lines that the simulator prints of its own, after the bench's last line.
SIMULATOR_NOTE_PREFIX := poppy:

# Four-state simulation with the delays of an SDF file on the bench's design
# instance, at the minimum or maximum of its triples. Times are kept to the
# picosecond, finer than the 10 ps of the kit's cell models.
# $(call timed_sim,FILE LIST,TOP,DESIGN SCOPE,min OR max,SDF,CHECK REPORT)
timed_sim = $(POPPY) sim -DFUNCTIONAL --timescale-override 1ns/1ps --threads $(VERIFY_THREADS) --seed 1 -f $(1) \
  --top $(2) -sdf $(4):$(2).$(3)=$(5) -tchk_report $(6)

# Lines that the simulator prints of its own when it annotates delays.
SIMULATOR_TIMED_PREFIXES := "poppy:" "[sdf]" "[tchk]"
