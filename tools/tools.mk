# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# SYNTHESIS
# $(call synthesize,LEVEL,TOP,SDC,RTL FILES,MACRO LIBERTY,MACRO LEF,BLACK BOXES)
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(2) SYNTH_SDC=$(abspath $(3)) SYNTH_RTL_FILES="$(abspath $(4))" \
	SYNTH_MACRO_LIBS="$(5)" SYNTH_MACRO_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" \
	SYNTH_STDCELL_LIB=$(STDCELL_SLOW_LIB) SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_STDCELL_LEF=$(STDCELL_LEF) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RESULT_DIR=$(BUILD)/$(1)/synth SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) --run-record $(BUILD)/$(1)/synth/run.json $(PROJECT)/tools/synth.tcl \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/$(1)/synth/synth.log || true
	cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v
endef
