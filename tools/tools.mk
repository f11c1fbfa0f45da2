# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
SYNTH_TOOL   = gatesyn
PNR_TOOL     = laypnr
EQUIV_TOOL   = eqcheck
PNR_VARS     = OPENROAD_EXE=$(shell command -v $(PNR_TOOL)) PNR_TOOL=$(PNR_TOOL) \
               LAYOUT_TOOL_SETTINGS=$(PROJECT_DIR)/tools/layout_settings.tcl

comma := ,
space := $(subst ,, )

# SYNTHESIS
# $(call synthesize,LEVEL)
define synthesize
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	env DESIGN_NAME=$(or $(TOP_$(1)),$(1)) RTL_FILES="$(RTL_$(1))" SDC_FILE=$(SDC_$(1)) SYNTH_SDC="$(wildcard flow/$(or $(TOP_$(1)),$(1))/synthesis.sdc)" SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  SYNTH_DIR=$(abspath $(BUILD)/$(1)/synth) SYNTH_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl NUM_CORES=$(NUM_CORES) \
	  $(PIN) $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|OUT-012" $(BUILD)/$(1)/synth/synth.log || true
endef

# EQUIVALENCE
EQUIV_INPUTS = tools/eqcheck.yml tools/drop_ports.py

# The check runs in the real folder with its inputs one folder below, since the tool refuses links and
# inputs beside its job. Scan outputs come off both sides, and scan_en is held low.
# $(call equivalence,LEVEL,NETLIST)
define equivalence
	rm -rf $(BUILD)/$(1)/equivalence && mkdir -p $(BUILD)/$(1)/equivalence/in
	$(PIN) $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(call corner_libs,SS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) --remove-port scan_out --ignore-assertions \
	  -o $(BUILD)/$(1)/equivalence/in/ref.v $(RTL_$(1)) > $(BUILD)/$(1)/equivalence/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equivalence/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(2) > $(BUILD)/$(1)/equivalence/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equivalence/in/st
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,"%",$(call corner_libs,SS) $(MACRO_LIBS_$(1))))|' \
	  tools/eqcheck.yml > $(BUILD)/$(1)/equivalence/job.yml
	cd $(realpath $(BUILD))/$(1)/equivalence && $(PIN) $(EQUIV_TOOL) --config job.yml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# TOOL CHECK
.PHONY: tools_check
tools_check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done
	@$(SYNTH_TOOL) --version 2>&1 | head -1
	@$(PNR_TOOL) -version 2>&1 | tail -1
	@$(EQUIV_TOOL) --version 2>&1 | head -1

# GATE-LEVEL SIMULATION
# The simulator's build command takes Verilator's options.
SIM_BUILD = poppy verilate

# TIMING AND POWER OF THE FINAL NETLISTS
# The layout tool runs the same OpenSTA commands and times the flat design about nine times faster than sta.
TIMING_TOOL = $(PNR_TOOL) -threads 2 -no_splash
