PROJECT_DIR := $(CURDIR)
FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build
LEVELS       = qam_tile qam_top

# Runs are pinned to a set of cores, so that parallel jobs on one machine do not share them. Jobs on one set
# take turns through a lock file of that set rather than by dependencies, which would let a failure stop
# the jobs after it.
CPUS       ?= 0-5
NUM_CORES  ?= 6
CORE_LOCKS  = $(abspath $(BUILD))/cores
pin         = flock $(CORE_LOCKS)/$(1) taskset -c $(1)
PIN         = $(call pin,$(CPUS))
$(shell mkdir -p $(CORE_LOCKS))

# $(call cpu_count,FIRST-LAST)
cpu_count = $(words $(shell seq $(firstword $(subst -, ,$(1))) $(lastword $(subst -, ,$(1)))))

include tools/tools.mk
include flow/common.mk

.PHONY: all ci mutants pictures eco_picture fetch_reset_check tile_bench param_runs reset_x clock_gate_check synth floorplan global_place place abstract-qam_tile lock_design_bench clean FORCE
all: place

# PLATFORM FILES
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS    = $(foreach vt,LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIBS    = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
TILE_RESULTS = $(BUILD)/qam_tile/results/asap7/qam_tile
TILE_VIEWS   = $(TILE_RESULTS)/base

# DESIGN FILES
# The file lists come from each level's design description. Simulation models of the macros stay out of
# synthesis, which takes the macros from their Liberty views.
design_files = $(filter-out rtl/models/%,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null))
RTL_qam_tile     ?= $(call design_files,qam_tile)
RTL_qam_top      ?= $(call design_files,qam_top)
SDC_qam_tile     ?= constraints/qam_tile_func.sdc
SDC_qam_top      ?= constraints/qam_top_func.sdc
# Each level repairs hold under its shift constraints too, at global routing. The tile's scan_en input into
# its flops' SE pins had been left to the tree's spread, and a tree with BUFx8 leaves missed it by 15 ps.
SHIFT_SDC_qam_tile = constraints/qam_tile_shift.sdc
SHIFT_SDC_qam_top = constraints/qam_top_shift.sdc
SIGNOFF_SDC_DIR  ?= /opt/signoff
TOP_TILE_VIEWS   ?= $(TILE_VIEWS)
MACRO_LIBS_qam_top = $(SRAM_LIBS) $(TOP_TILE_VIEWS)/qam_tile_slow.lib
BLACKBOXES_qam_top = qam_tile

# CONTENT SIGNATURES
# A stage reruns only when the content of its inputs changes. Its signature file is rewritten only then, so
# its date tells make whether the stage is out of date.
# $(call signature,FILES,WORDS)
define signature
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -c1-64; echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $(notdir $(basename $@))"; fi
endef

# $(call orfs,LEVEL,STEPS,VARIABLES)
define orfs
	(cd $(BUILD)/$(1) && for step in $(2); do \
	  $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile do-$$step \
	    DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=. \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_SDC=$(abspath $(SDC_$(1))) \
	    SDC_FILE=$(abspath $(SDC_$(1))) LEVEL_SDC=$(abspath $(SDC_$(1))) LEVEL_SHIFT_SDC=$(abspath $(SHIFT_SDC_$(1))) VERILOG_FILES=$(abspath $(BUILD)/$(1)/synth.v) \
	    TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) $(PNR_VARS) $(3) || exit 1; \
	done)
endef

# $(call orfs_run,LEVEL,SCRIPT,VARIABLES)
define orfs_run
	(cd $(BUILD)/$(1) && $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=eco \
	    DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=. \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_SDC=$(abspath $(SDC_$(1))) \
	    SDC_FILE=$(abspath $(SDC_$(1))) LEVEL_SDC=$(abspath $(SDC_$(1))) LEVEL_SHIFT_SDC=$(abspath $(SHIFT_SDC_$(1))) \
	    TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) $(PNR_VARS) $(3) > /dev/null || { tail -30 logs/asap7/$(1)/*/eco.log; exit 1; })
endef

# STAGES OF EACH LEVEL
FLOORPLAN_SCRIPTS_qam_tile = flow/tile_size.tcl flow/scan_cells.tcl flow/scan_swap.tcl flow/tile_pdn.tcl
FLOORPLAN_SCRIPTS_qam_top  = flow/scan_cells.tcl flow/scan_swap.tcl flow/top_size.tcl flow/top_macros.tcl flow/top_pdn.tcl
PLACE_SCRIPTS_qam_tile     = flow/tile_clock_root.tcl flow/tile_pins.tcl flow/qam_tile/pins.tcl flow/scan_stitch.tcl flow/scan_order.py flow/placement_checks.tcl
PLACE_SCRIPTS_qam_top      = flow/top_pins.tcl flow/qam_top/pins.tcl flow/scan_stitch.tcl flow/scan_order.py flow/scan_lockup_place.tcl flow/placement_checks.tcl
# The GDS merge takes in the routed tile. The final step leaves out the flow's own drop analysis, which stops on
# M8 and M9 because the kit gives them no resistance (PSM-0021). Sign-off analyses the drop with its own values.
FINAL_VARS_qam_top         = ADDITIONAL_GDS=$(abspath $(TILE_VIEWS))/6_final.gds PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
CTS_SCRIPTS_qam_top        = flow/top_clock_tree.tcl flow/top_clock_attach.tcl
ROUTE_SCRIPTS_qam_tile     = flow/route_def.tcl flow/vt_recovery.tcl flow/shift_constraints.tcl
ROUTE_SCRIPTS_qam_top      = flow/route_def.tcl flow/route_again.tcl flow/vt_recovery.tcl flow/shift_constraints.tcl
GRT_SCRIPTS_qam_tile       = flow/grt_repair.tcl flow/grt_shift_hold.tcl flow/shift_constraints.tcl
GRT_SCRIPTS_qam_top        = flow/grt_repair.tcl flow/grt_shift_hold.tcl flow/shift_constraints.tcl
FLOORPLAN_DEPS_qam_top     = $(TOP_TILE_VIEWS)/qam_tile.lef $(TOP_TILE_VIEWS)/qam_tile_slow.lib
SYNTH_DEPS_qam_top         = $(TOP_TILE_VIEWS)/qam_tile_slow.lib
ROUTE_SIGNOFF_VARS_qam_top = -D tile_views=$(TOP_TILE_VIEWS)

define level_rules
R_$(1) = $(BUILD)/$(1)/results/asap7/$(1)/base

$(BUILD)/$(1)/synth.sig: FORCE $(SYNTH_DEPS_$(1))
	$$(call signature,$$(RTL_$(1)) $$(SDC_$(1)) $$(wildcard flow/$(1)/synthesis.sdc) tools/synth.tcl flow/common.mk $$(MACRO_LIBS_$(1)),$$(RTL_$(1)) $$(FLOW_DONT_USE))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	$$(call synthesize,$(1))
	cp $(BUILD)/$(1)/synth/synth.v $$@

$(BUILD)/$(1)/floorplan.sig: FORCE $(BUILD)/$(1)/synth.v
	$$(call signature,$$(filter-out FORCE,$$^) $$(SDC_$(1)) flow/common.mk flow/$(1)/config.mk flow/$(1)/floorplan.mk $$(FLOORPLAN_SCRIPTS_$(1)) $$(FLOORPLAN_DEPS_$(1)) tools/layout_settings.tcl,$$(FLOW_DONT_USE))
$$(R_$(1))/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sig
	mkdir -p $$(R_$(1))
	cp $(BUILD)/$(1)/synth.v $$(R_$(1))/1_2_yosys.v
	cp $$(SDC_$(1)) $$(R_$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc)

$(BUILD)/$(1)/global_place.sig: FORCE $$(R_$(1))/2_floorplan.odb
	$$(call signature,$$(filter-out FORCE,$$^) flow/$(1)/place.mk $$(PLACE_SCRIPTS_$(1)),)
$$(R_$(1))/3_3_place_gp.odb: $(BUILD)/$(1)/global_place.sig
	$$(call orfs,$(1),3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)

$(BUILD)/$(1)/place.sig: FORCE $$(R_$(1))/3_3_place_gp.odb
	$$(call signature,$$(filter-out FORCE,$$^) flow/$(1)/place.mk flow/report_place.tcl,)
$$(R_$(1))/3_place.odb: $(BUILD)/$(1)/place.sig
	$$(call orfs,$(1),3_4_place_resized 3_5_place_dp 3_place 3_place.sdc)

$(BUILD)/$(1)/cts.sig: FORCE $$(R_$(1))/3_place.odb
	$$(call signature,$$(filter-out FORCE,$$^) $$(SDC_$(1)) $$(SHIFT_SDC_$(1)) flow/$(1)/route.mk flow/cts_setup.tcl flow/cts_repair.tcl $$(CTS_SCRIPTS_$(1)),)
$$(R_$(1))/4_cts.odb: $(BUILD)/$(1)/cts.sig
	$$(call orfs,$(1),4_1_cts 4_cts)

$(BUILD)/$(1)/grt.sig: FORCE $$(R_$(1))/4_cts.odb
	$$(call signature,$$(filter-out FORCE,$$^) flow/$(1)/route.mk $$(GRT_SCRIPTS_$(1)),)
$$(R_$(1))/5_1_grt.odb: $(BUILD)/$(1)/grt.sig
	$$(call orfs,$(1),5_1_grt)

$(BUILD)/$(1)/route.sig: FORCE $$(R_$(1))/5_1_grt.odb
	$$(call signature,$$(filter-out FORCE,$$^) flow/$(1)/route.mk $$(ROUTE_SCRIPTS_$(1)),)
$$(R_$(1))/5_2_route.odb: $(BUILD)/$(1)/route.sig
	$$(call orfs,$(1),5_2_route)

# Sign-off's extraction of the detailed route. The threshold recovery and the flow's last timing read it, and the
# tile's views are written on it, since the recovery and the fill leave the wires as they are.
$(BUILD)/signoff/$(1).route/parasitics/FF.spef: $$(R_$(1))/5_2_route.odb
	$$(PIN) signoff run signoff/$(1).toml -j $(NUM_CORES) --only parasitics -D layout=$$(R_$(1))/5_2_route \
	  $$(ROUTE_SIGNOFF_VARS_$(1)) --out $(BUILD)/signoff/$(1).route > /dev/null || { tail -20 $(BUILD)/signoff/$(1).route/parasitics/SS.log; exit 1; }
$$(R_$(1))/5_route.odb: $(BUILD)/signoff/$(1).route/parasitics/FF.spef
	$$(call orfs,$(1),5_3_fillcell 5_route 5_route.sdc,ROUTE_SPEF_DIR=$(abspath $(BUILD))/signoff/$(1).route/parasitics \
	  SHIFT_REPORT_SDC=$(abspath constraints/$(1)_shift.sdc))

$(BUILD)/$(1)/final.sig: FORCE $$(R_$(1))/5_route.odb
	$$(call signature,$$(filter-out FORCE,$$^) flow/$(1)/route.mk $$(FINAL_SCRIPTS_$(1)),$$(FINAL_VARS_$(1)))
$$(R_$(1))/6_final.gds: $(BUILD)/$(1)/final.sig
	$$(call orfs,$(1),6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds,$$(FINAL_VARS_$(1)))

$(BUILD)/$(1)/equivalence.sig: FORCE $$(R_$(1))/3_3_place_gp.odb
	$$(call signature,$$(RTL_$(1)) $$(R_$(1))/3_3_place_gp.v $(EQUIV_INPUTS),)
$(BUILD)/$(1)/equivalence/passed: $(BUILD)/$(1)/equivalence.sig
	$$(call equivalence,$(1),$$(R_$(1))/3_3_place_gp.v)
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) global_place-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) equivalence-$(1) early-$(1) layout_check-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $$(R_$(1))/2_floorplan.odb
global_place-$(1): $$(R_$(1))/3_3_place_gp.odb
place-$(1): $$(R_$(1))/3_place.odb
cts-$(1): $$(R_$(1))/4_cts.odb
grt-$(1): $$(R_$(1))/5_1_grt.odb
route-$(1): $$(R_$(1))/5_route.odb
final-$(1): $$(R_$(1))/6_final.gds
equivalence-$(1): $(BUILD)/$(1)/equivalence/passed
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# TILE ABSTRACT
# The top is built on the routed tile's LEF and Liberty views, timed on sign-off's extraction of the tile.
# Each corner's view is written in a session of its own, since one session with several corners gives the
# fast view the slow clock-to-output. The views are written from the tile's final constraints without the
# driving cell of its inputs, which the timing model would count into every arc; the step names its one
# view typ, whatever the corner.
# $(call tile_views,VARIANT,STAGE,PARASITICS FOLDER)
define tile_views
	for corner in WC:slow:SS TC:typ:TT BC:fast:FF; do \
	  set -- $$(echo $$corner | tr : ' '); \
	  $(if $(3),cp $(3)/$$3.spef $(TILE_RESULTS)/$(1)/$(2)_abstract.spef &&) \
	  $(call orfs,qam_tile,generate_abstract,FLOW_VARIANT=$(1) ABSTRACT_SOURCE=$(2)_abstract CORNERS= CORNER=$$1) && \
	  mv $(TILE_RESULTS)/$(1)/qam_tile_typ.lib $(TILE_RESULTS)/$(1)/qam_tile_$$2.lib.new || exit 1; \
	done
	for view in slow typ fast; do mv $(TILE_RESULTS)/$(1)/qam_tile_$$view.lib.new $(TILE_RESULTS)/$(1)/qam_tile_$$view.lib; done
endef

$(TILE_VIEWS)/qam_tile.lef $(TILE_VIEWS)/qam_tile_slow.lib: $(R_qam_tile)/6_final.gds
	grep -v '^set_driving_cell' $(R_qam_tile)/6_final.sdc > $(R_qam_tile)/6_abstract.sdc
	cp $(R_qam_tile)/6_final.odb $(R_qam_tile)/6_abstract.odb
	$(call tile_views,base,6,$(BUILD)/signoff/qam_tile.route/parasitics)
abstract-qam_tile: $(TILE_VIEWS)/qam_tile.lef

# CI synthesizes the top and runs its early checks on views of the placed tile, since these have the
# tile's ports and arcs and the early run judges no slack. Routing the tile first would only delay them. CI
# also places the top on these views for its layout check, since the placed tile's LEF has the outline and
# signal pins of the routed one. The top's flow takes the tile from TOP_TILE_VIEWS for that reason.
PLACED_TILE_VIEWS = $(TILE_RESULTS)/placed
$(PLACED_TILE_VIEWS)/qam_tile.lef $(PLACED_TILE_VIEWS)/qam_tile_slow.lib: $(R_qam_tile)/3_3_place_gp.odb
	mkdir -p $(PLACED_TILE_VIEWS)
	grep -v '^set_driving_cell' $(R_qam_tile)/2_floorplan.sdc > $(PLACED_TILE_VIEWS)/3_abstract.sdc
	cp $(R_qam_tile)/3_3_place_gp.odb $(PLACED_TILE_VIEWS)/3_abstract.odb
	$(call tile_views,placed,3)

# ECO
# The project's ECO stage for a change on the released top. The routed top that the rules above rebuild from rtl/
# is the base, and ECO_PATCH names the change, a patch on a copy of rtl/, which is synthesized as the base was.
# The cones whose function changed are copied from that netlist into the routed base, and the final steps then
# run in a flow variant of their own. The ECO needs a sign-off configuration of its own, with a [frozen] table
# (ECO_CONFIG), for its sign-off and its slack report.
ECO_PATCH          ?=
ECO_CONFIG         ?= qam_top_eco
ECO_RTL            = $(BUILD)/eco/rtl
TOP_qam_top_eco    = qam_top
RTL_qam_top_eco    = $(call design_files,qam_top_eco)
SDC_qam_top_eco    = $(SDC_qam_top)
MACRO_LIBS_qam_top_eco = $(MACRO_LIBS_qam_top)
BLACKBOXES_qam_top_eco = $(BLACKBOXES_qam_top)
R_qam_top_eco      = $(BUILD)/qam_top/results/asap7/qam_top/eco
ECO_SIGNOFF_BASE   = $(BUILD)/signoff/qam_top.eco_base
ECO_LEFS           = $(CELL_LEFS) $(SRAM_LEFS) $(TILE_VIEWS)/qam_tile.lef
ECO_LIBS           = $(SLOW_LIBS)

$(BUILD)/eco/rtl.sig: FORCE
	@test -n "$(ECO_PATCH)" || { echo "set ECO_PATCH to the patch of the change on rtl/"; exit 1; }
	$(call signature,$(wildcard rtl/*.sv) $(ECO_PATCH),)
$(ECO_RTL)/.patched: $(BUILD)/eco/rtl.sig
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	patch -s -d $(BUILD)/eco -p1 < $(ECO_PATCH)
	touch $@
eco_rtl: $(ECO_RTL)/.patched

$(BUILD)/qam_top_eco/synth.sig: FORCE $(ECO_RTL)/.patched $(SYNTH_DEPS_qam_top)
	$(call signature,$(RTL_qam_top_eco) $(SDC_qam_top) flow/qam_top/synthesis.sdc tools/synth.tcl flow/common.mk $(MACRO_LIBS_qam_top),$(RTL_qam_top_eco) $(FLOW_DONT_USE))
$(BUILD)/qam_top_eco/synth.v: $(BUILD)/qam_top_eco/synth.sig
	$(call synthesize,qam_top_eco)
	cp $(BUILD)/qam_top_eco/synth/synth.v $@
synth-qam_top_eco: $(BUILD)/qam_top_eco/synth.v

# Sign-off's extraction of the base, which the ECO reads for its slack before the edits
$(ECO_SIGNOFF_BASE)/parasitics/SS.spef: $(R_qam_top)/6_final.gds
	$(PIN) signoff run signoff/qam_top.toml -j $(NUM_CORES) --only parasitics --out $(ECO_SIGNOFF_BASE)

$(BUILD)/qam_top_eco/patch.tcl: $(BUILD)/qam_top/synth.v $(BUILD)/qam_top_eco/synth.v $(R_qam_top)/6_final.gds scripts/eco_patch.py
	$(PIN) python3 scripts/eco_patch.py --old $(BUILD)/qam_top/synth.v --new $(BUILD)/qam_top_eco/synth.v \
	  --routed $(R_qam_top)/6_final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBS) --out $@.new > $(BUILD)/qam_top_eco/patch.log
	grep -v "^changed endpoint\|^copied" $(BUILD)/qam_top_eco/patch.log
	mv $@.new $@

$(BUILD)/qam_top_eco/eco.sig: FORCE $(BUILD)/qam_top_eco/patch.tcl $(ECO_SIGNOFF_BASE)/parasitics/SS.spef
	$(call signature,$(BUILD)/qam_top_eco/patch.tcl $(R_qam_top)/6_final.odb flow/eco_top.tcl flow/route_again.tcl flow/qam_top/route.mk,)
$(R_qam_top_eco)/6_1_fill.odb: $(BUILD)/qam_top_eco/eco.sig
	rm -rf $(R_qam_top_eco) && mkdir -p $(R_qam_top_eco)
	cp $(R_qam_top)/5_route.sdc $(R_qam_top)/6_1_fill.sdc $(R_qam_top_eco)/
	$(call orfs_run,qam_top,$(PROJECT_DIR)/flow/eco_top.tcl,FLOW_VARIANT=eco ECO_BASE_ODB=../base/6_final.odb \
	  ECO_BASE_SDC=../base/6_final.sdc ECO_PATCH=$(abspath $(BUILD)/qam_top_eco/patch.tcl) \
	  ECO_SPEF_DIR=$(abspath $(ECO_SIGNOFF_BASE))/parasitics ECO_REPORT=$(abspath $(BUILD)/qam_top_eco/eco_report.txt) \
	  ECO_TIMING_BEFORE=$(abspath $(BUILD)/qam_top_eco/paths_before.txt))
	@test -f $@ || { echo "the ECO stopped: $(BUILD)/qam_top/logs/asap7/qam_top/eco/eco.log"; exit 1; }
$(R_qam_top_eco)/6_final.gds: $(R_qam_top_eco)/6_1_fill.odb
	$(call orfs,qam_top,6_final.sdc 6_report gds,FLOW_VARIANT=eco $(FINAL_VARS_qam_top))
eco-qam_top: $(R_qam_top_eco)/6_final.gds
.PHONY: eco_rtl synth-qam_top_eco eco-qam_top

# The delivered top is the one laid out from rtl/, and the own checks, views and pictures read it.
TOP_CONFIG     = qam_top
R_TOP          = $(R_qam_top)
FINAL_qam_tile = $(R_qam_tile)
FINAL_qam_top  = $(R_TOP)

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
global_place: $(foreach level,$(LEVELS),global_place-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# CHECKS
# The top's mutant draw is the longest job in CI, so it gets ten cores and the tile's draw two. Sign-off's
# other checks before layout, the layout check and, in CI, the flow share the last three.
MUTANT_CPUS_qam_top ?= 0-9
MUTANT_CPUS_qam_tile ?= 10-11
CHECK_CPUS           ?= 12-14
CHECK_PIN             = $(call pin,$(CHECK_CPUS))
CHECK_THREADS         = $(call cpu_count,$(CHECK_CPUS))

# Sign-off's early run of the tile reads the DEF of its global placement, and the top is judged on its
# netlist, with the tile's views.
early-qam_tile: $(R_qam_tile)/3_3_place_gp.odb
	$(CHECK_PIN) signoff run signoff/qam_tile.toml -j $(CHECK_THREADS) --early $(R_qam_tile)/3_3_place_gp.def \
	  --out $(BUILD)/signoff/qam_tile.early
early-qam_top: synth-qam_top $(TOP_TILE_VIEWS)/qam_tile_slow.lib
	$(CHECK_PIN) signoff run signoff/qam_top.toml -j $(CHECK_THREADS) -D tile_views=$(TOP_TILE_VIEWS) \
	  --early $(BUILD)/qam_top/synth.v --out $(BUILD)/signoff/qam_top.early

# LAYOUT CHECK
# The tile is checked at global placement and the top after detailed placement, since the global placement
# still leaves cells in the SRAMs' keep-outs. The final check reads the routed layouts.
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_LEFS_qam_tile = $(CELL_LEFS)
LAYOUT_LEFS_qam_top  = $(CELL_LEFS) $(SRAM_LEFS) $(TOP_TILE_VIEWS)/qam_tile.lef
LAYOUT_CASES = $(sort $(wildcard tests/cases/layout_check/*.tcl))

# $(call layout_check,LEVEL,DEF,VARIABLES)
layout_check = LEVEL=$(1) DEF=$(2) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(LAYOUT_LEFS_$(1))" $(3) \
	  $(CHECK_PIN) openroad -no_init -no_splash -exit scripts/check_layout.tcl

LAYOUT_CHECKS_FINAL = $(foreach level,$(LEVELS),layout_check_final-$(level))
.PHONY: layout_check_cases $(LAYOUT_CHECKS_FINAL)
layout_check-qam_tile: $(R_qam_tile)/3_3_place_gp.odb
	$(call layout_check,qam_tile,$(R_qam_tile)/3_3_place_gp.def)
layout_check-qam_top: $(R_qam_top)/3_place.odb
	$(call layout_check,qam_top,$(R_qam_top)/3_place.def)
$(LAYOUT_CHECKS_FINAL): layout_check_final-%:
	$(call layout_check,$*,$(FINAL_$*)/6_final.def,STAGE=final)

# Each case edits the top's placed layout, and the check must fail on it with the line that the case expects.
layout_check_cases: $(R_qam_top)/3_place.odb
	LEVEL=qam_top DEF=$(R_qam_top)/3_place.def TECH_LEF=$(TECH_LEF) CELL_LEFS="$(LAYOUT_LEFS_qam_top)" \
	  $(CHECK_PIN) scripts/layout_check_cases.sh $(BUILD)/layout_check_cases $(LAYOUT_CASES)

CHECKED_CONFIGS   = qam_tile $(TOP_CONFIG)
LOCK_DESIGN_BENCH = $(foreach config,$(CHECKED_CONFIGS),lock_design_bench-$(config))
MUTANTS           = $(foreach config,$(CHECKED_CONFIGS),mutants-$(config))
.PHONY: $(LOCK_DESIGN_BENCH) $(MUTANTS)
lock_design_bench: $(LOCK_DESIGN_BENCH)
$(LOCK_DESIGN_BENCH): lock_design_bench-%:
	$(CHECK_PIN) signoff run signoff/$*.toml -j $(CHECK_THREADS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.ldb
mutants: $(MUTANTS)
$(MUTANTS): mutants-%:
	$(call pin,$(MUTANT_CPUS_$*)) signoff run signoff/$*.toml -j $(call cpu_count,$(MUTANT_CPUS_$*)) --only mutants \
	  --out $(BUILD)/signoff/$*.mutants

# CI
# Sign-off's source checks and coverage on both levels, the mutant draws, the tile through global placement
# with its checks, equivalence of that netlist with the RTL, sign-off's early run on both levels, the top
# through detailed placement on the placed tile's views, the layout check of both levels with its cases, the
# clock gate check, the fetch's refusal test on the RTL and on release 1.1's window fetch, and the framing and
# power-up checks.
# The jobs run side by side, and a failing job stops only the jobs that need its output, so that one run
# shows every failure. The list at the end counts a job that could not run as failed.
CI_JOBS = tools_check $(LOCK_DESIGN_BENCH) $(MUTANTS) global_place-qam_tile equivalence-qam_tile \
	  layout_check-qam_tile early-qam_tile early-qam_top layout_check-qam_top layout_check_cases \
	  clock_gate_check fetch_reset_check framing_check power_up_check
CI_DONE = $(addprefix $(BUILD)/ci/,$(CI_JOBS))
ci:
	rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	$(MAKE) --no-print-directory -k -j $(words $(CI_JOBS)) --output-sync=target CPUS=$(CHECK_CPUS) \
	  NUM_CORES=$(CHECK_THREADS) TOP_TILE_VIEWS=$(PLACED_TILE_VIEWS) $(CI_DONE); \
	status=0; for job in $(CI_JOBS); do \
	  if [ -f $(BUILD)/ci/$$job ]; then echo "passed  $$job"; else echo "FAILED  $$job"; status=1; fi; \
	done; exit $$status
$(CI_DONE): $(BUILD)/ci/%: %
	@touch $@

# OWN TESTS
# The tile bench compares every vector, the parameter runs cover CANDIDATES 2, 4 and 8, and the reset run
# starts the top from all-X.
tile_bench:
	OUT=$(BUILD)/tile_bench scripts/tile_bench.sh
param_runs:
	OUT=$(BUILD)/param_runs scripts/param_runs.sh
reset_x:
	DESIGN=$(TOP_CONFIG) scripts/reset_x.sh . $(BUILD)/reset_x
# The fetch's unit bench must fail on release 1.1's window fetch and pass on the RTL.
fetch_reset_check:
	$(CHECK_PIN) scripts/fetch_reset_check.sh $(BUILD)/fetch_reset_check
# Each test of both benches with a shadow of the vector unit on the free-running clock beside the gated one
clock_gate_check:
	DESIGN=$(TOP_CONFIG) $(PIN) scripts/clock_gate_check.sh $(BUILD)/clock_gate_check
.PHONY: framing_check power_up_check
# An align pass's first beat with tlast set, from idle and inside a burst
framing_check:
	$(CHECK_PIN) scripts/framing_check.sh . $(BUILD)/framing_check
# rst_n released first, four-state from a waiting crossing request and two-state from random power-up states
power_up_check:
	$(CHECK_PIN) scripts/power_up_check.sh . $(BUILD)/power_up_check

# OWN LAYOUT CHECKS
# Scan shift through every chain of the final netlists, SLVT share, floorplan figures, the bump plan that
# sign-off feeds the top's grid from, and static IR at 1.25 times full load from sign-off's drop figures.
TOP_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/qam_tile.lef
.PHONY: scan_shift-qam_tile scan_shift-qam_top vt_share cell_kinds nets_over_tiles floorplan_figures-qam_tile floorplan_figures-qam_top bumps ir_scaled
scan_shift-qam_tile:
	$(PIN) scripts/scan_shift.sh qam_tile $(BUILD)/scan_shift/qam_tile $(R_qam_tile)/6_final.v
scan_shift-qam_top:
	$(PIN) scripts/scan_shift.sh qam_top $(BUILD)/scan_shift/qam_top $(R_TOP)/6_final.v $(R_qam_tile)/6_final.v
vt_share:
	python3 scripts/vt_share.py $(R_qam_tile)/6_final.def $(R_TOP)/6_final.def
# The cells of each routed level by the step that added them (a report, which judges nothing)
cell_kinds:
	python3 scripts/cell_kinds.py $(R_qam_tile)/6_final.def $(R_qam_top)/6_final.def $(R_TOP)/6_final.def
# The top's nets with the longest wire over the tiles, with their worst slew and load at SS (a report, which judges
# nothing, since no crosstalk is analysed)
nets_over_tiles:
	NETS="$$(python3 scripts/nets_over_tiles.py --def $(R_TOP)/6_final.def --lef $(TILE_VIEWS)/qam_tile.lef \
	  --count 20 | tee $(BUILD)/nets_over_tiles.txt | awk 'NR > 2 { print $$1 }' | tr '\n' ' ')" \
	  LIBERTY="$(call corner_libs,SS) $(SRAM_LIBS) $(TILE_VIEWS)/qam_tile_slow.lib" \
	  NETLIST=$(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v SPEF=$(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/SS.spef \
	  SDC=constraints/qam_top_func.sdc $(PIN) $(TIMING_TOOL) -no_init -exit scripts/nets_over_tiles.tcl \
	  | grep -v -e '^\[' -e '^read' -e '^generated-by' | tee -a $(BUILD)/nets_over_tiles.txt
floorplan_figures-qam_tile:
	LEVEL=qam_tile DEF=$(R_qam_tile)/6_final.def TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl
floorplan_figures-qam_top:
	LEVEL=qam_top DEF=$(R_qam_top)/6_final.def TECH_LEF=$(TECH_LEF) CELL_LEFS="$(TOP_LEFS)" \
	  openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl
bumps:
	python3 scripts/bump_plan.py $(R_TOP)/6_final.def signoff/qam_top.bumps.toml
ir_scaled:
	python3 scripts/ir_scaled.py $(SIGNOFF_OUT)/qam_tile/report.json $(SIGNOFF_OUT)/$(TOP_CONFIG)/report.json

# FLAT TIMING
# Both levels' netlists and sign-off's parasitics, each tile copy by its own path, at SS and FF in both
# modes, with the clock insertion and skew over every flop and SRAM of both levels.
SIGNOFF_OUT = $(BUILD)/signoff
flat_timing = CORNER=$(1) MODE=$(2) TOP_NETLIST=$(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v \
	  TILE_NETLIST=$(SIGNOFF_OUT)/qam_tile/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/$(shell echo $(1) | tr a-z A-Z).spef \
	  TILE_SPEF=$(SIGNOFF_OUT)/qam_tile/parasitics/$(shell echo $(1) | tr a-z A-Z).spef \
	  $(PIN) $(TIMING_TOOL) -no_init -exit scripts/flat_timing.tcl > $(BUILD)/flat_timing/$(1)_$(2).log 2>&1; \
	  status=$$?; grep -E "^(FAIL|FLAT TIMING|setup|hold|insertion|skew)" $(BUILD)/flat_timing/$(1)_$(2).log; exit $$status
.PHONY: flat_timing
flat_timing:
	mkdir -p $(BUILD)/flat_timing
	status=0; \
	for run in ss:func ss:shift ff:func ff:shift; do \
	  $(MAKE) --no-print-directory flat_timing-$${run%:*}-$${run#*:} || status=1; \
	done; exit $$status
flat_timing-%:
	mkdir -p $(BUILD)/flat_timing
	$(call flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

TIMING_TOOL ?= sta

# ECO SLACK
# Setup at SS and hold at FF in both modes, at the changed registers and through every net that the ECO made,
# tapped or left, on the base and on the ECO, each with its own sign-off extraction (a report, which judges
# nothing). The base's extraction is the one that the ECO read.
eco_slack_run = NETLIST=$(2)/layout/final.v SPEF=$(2)/parasitics/$$(echo $(3) | tr a-z A-Z).spef \
	  TILE_LIB=$(TILE_VIEWS)/qam_tile_$$(if [ $(3) = ss ]; then echo slow; else echo fast; fi).lib PATCH=$(BUILD)/qam_top_eco/patch.tcl \
	  REPORT=$(BUILD)/qam_top_eco/eco_report.txt CORNER=$(3) MODE=$(4) LABEL=$(1) TIMER_SETTINGS=tools/timer_settings.tcl \
	  FLOW_HOME=$(FLOW_HOME) $(PIN) $(TIMING_TOOL) -no_init -exit scripts/eco_slack.tcl > $(BUILD)/eco_slack/$(1)_$(3)_$(4).log 2>&1; \
	  grep "^ECO SLACK" $(BUILD)/eco_slack/$(1)_$(3)_$(4).log || { tail -5 $(BUILD)/eco_slack/$(1)_$(3)_$(4).log; exit 1; }
.PHONY: eco_slack
eco_slack:
	rm -rf $(BUILD)/eco_slack && mkdir -p $(BUILD)/eco_slack
	for mode in func shift; do for corner in ss ff; do \
	  $(call eco_slack_run,base,$(ECO_SIGNOFF_BASE),$$corner,$$mode) || exit 1; \
	  $(call eco_slack_run,eco,$(SIGNOFF_OUT)/$(ECO_CONFIG),$$corner,$$mode) || exit 1; \
	done; done

# HOLD AND REPAIR BUFFERS
# Every hold buffer of each level traced to the path that it serves, at SS and FF in both modes, the top's
# timing-repair buffers by net class, and the cells of each stage's database by kind, on sign-off's netlists and
# extraction (reports, which judge nothing).
hold_margin = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/$(1)/route.mk)
.PHONY: hold_buffers repair_buffers stage_cells
hold_buffers:
	rm -rf $(BUILD)/hold_buffers && mkdir -p $(BUILD)/hold_buffers
	for level in $(LEVELS); do for corner in SS FF; do for mode in func shift; do \
	  run=$(BUILD)/hold_buffers/$${level}_$${corner}_$$mode; \
	  tile_lib=$$([ $$level = qam_top ] && echo $(TILE_VIEWS)/qam_tile_$$([ $$corner = SS ] && echo slow || echo fast).lib); \
	  LEVEL=$$level NETLIST=$(SIGNOFF_OUT)/$$level/layout/final.v SPEF=$(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef \
	    CORNER=$$corner MODE=$$mode TILE_LIB=$$tile_lib OUT=$$run.tsv TIMER_SETTINGS=tools/timer_settings.tcl \
	    $(PIN) $(TIMING_TOOL) -no_init -exit scripts/hold_buffers.tcl > $$run.log 2>&1; \
	  grep -q "^HOLD BUFFERS DONE" $$run.log || { tail -5 $$run.log; exit 1; }; \
	done; done; done
	python3 scripts/hold_buffers.py qam_tile $(BUILD)/hold_buffers --margin $(call hold_margin,qam_tile) | tee $(BUILD)/hold_buffers/qam_tile.txt
	python3 scripts/hold_buffers.py qam_top $(BUILD)/hold_buffers --margin $(call hold_margin,qam_top) | tee $(BUILD)/hold_buffers/qam_top.txt
repair_buffers:
	rm -rf $(BUILD)/repair_buffers && mkdir -p $(BUILD)/repair_buffers
	NETLIST=$(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v SPEF=$(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/SS.spef \
	  TILE_LIB=$(TILE_VIEWS)/qam_tile_slow.lib TIMER_SETTINGS=tools/timer_settings.tcl FLOW_HOME=$(FLOW_HOME) \
	  REPORT=$(BUILD)/repair_buffers/repair_pins.txt $(PIN) $(TIMING_TOOL) -no_init -exit scripts/repair_buffers.tcl \
	  > $(BUILD)/repair_buffers/timing.log 2>&1 || { tail -5 $(BUILD)/repair_buffers/timing.log; exit 1; }
	python3 scripts/repair_buffers.py --def $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.def \
	  --netlist $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v --pins $(BUILD)/repair_buffers/repair_pins.txt \
	  --out $(BUILD)/repair_buffers $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(TILE_VIEWS)/qam_tile.lef,--lef $(lef))
stage_cells:
	for level in $(LEVELS); do \
	  DATABASES="$$(for stage in 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_2_route 6_final; do \
	    echo $(BUILD)/$$level/results/asap7/$$level/base/$$stage.odb; done)" \
	    $(PIN) $(TIMING_TOOL) -no_init -exit scripts/stage_cells.tcl || exit 1; \
	done

# SCAN HOP WIRE
# Each level's scan hops in its final database: their nets' half-perimeter wire and the buffers on them (a report).
.PHONY: scan_wire
scan_wire:
	for level in $(LEVELS); do \
	  DATABASE=$(BUILD)/$$level/results/asap7/$$level/base/6_final.odb $(PIN) $(TIMING_TOOL) -no_init -exit \
	    scripts/scan_wire.tcl | grep "^SCAN WIRE" || exit 1; \
	done

# SLACK ON THE FLOW'S EXTRACTION
# Each level's final netlist timed on the flow's own extraction of the final layout (6_final.spef), in each mode at
# SS and FF, with the constraints read as sign-off reads them, to set beside sign-off's figures (a report, which
# judges nothing). The steps after routing time on sign-off's extraction instead.
.PHONY: flow_extraction_slack
flow_extraction_slack:
	for level in $(LEVELS); do for mode in func shift; do for corner in SS FF; do \
	  LEVEL=$$level CORNER=$$corner MODE=$$mode NETLIST=$(BUILD)/$$level/results/asap7/$$level/base/6_final.v SPEF=$(BUILD)/$$level/results/asap7/$$level/base/6_final.spef \
	    TILE_LIB=$(TILE_VIEWS)/qam_tile_$$([ $$corner = SS ] && echo slow || echo fast).lib \
	    TIMER_SETTINGS=tools/timer_settings.tcl FLOW_HOME=$(FLOW_HOME) \
	    $(PIN) $(TIMING_TOOL) -no_init -exit scripts/level_slack.tcl | grep "^LEVEL SLACK" || exit 1; \
	done; done; done

# PIN POSITIONS
# The committed pin files hold each level's pins as the routed DEF of a release placed them, and the pin scripts
# place every pin from them. Writing them again from another release moves the pins that the chip is built on:
# make pin_positions PIN_DEF_qam_tile=DEF PIN_DEF_qam_top=DEF PIN_RELEASE="release N (commit X)"
.PHONY: pin_positions
pin_positions:
	@test -n "$(PIN_DEF_qam_tile)" -a -n "$(PIN_DEF_qam_top)" -a -n "$(PIN_RELEASE)" \
	  || { echo "set PIN_DEF_qam_tile, PIN_DEF_qam_top and PIN_RELEASE"; exit 1; }
	python3 scripts/pin_positions.py $(PIN_DEF_qam_tile) "$(PIN_RELEASE)" > flow/qam_tile/pins.tcl
	python3 scripts/pin_positions.py $(PIN_DEF_qam_top) "$(PIN_RELEASE)" > flow/qam_top/pins.tcl

# POWER
# The workload's three windows simulated on both levels' final netlists, every pin's activity read into the timer
# with sign-off's parasitics, at SS and TT, with the SRAMs by the specification's rule.
.PHONY: power
power:
	SIM_BUILD="$(SIM_BUILD)" FLOW_HOME=$(FLOW_HOME) $(PIN) scripts/power_activity.sh $(BUILD)/power/activity \
	  $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v $(SIGNOFF_OUT)/qam_tile/layout/final.v
	FLOW_HOME=$(FLOW_HOME) $(PIN) python3 scripts/power_estimate.py --activity $(BUILD)/power/activity \
	  --scope power_top/u_bench/dut --top-sdc constraints/qam_top_func.sdc \
	  --top-netlist $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v --tile-netlist $(SIGNOFF_OUT)/qam_tile/layout/final.v \
	  --top-spef $(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/TT.spef --tile-spef $(SIGNOFF_OUT)/qam_tile/parasitics/TT.spef \
	  --instances full:u_tile_0:tt full:top:tt merge:top:ss idle:top:ss \
	  --tool "$(TIMING_TOOL)" --out $(BUILD)/power/final

# POWER TRACE
# The release's power estimate, rebuilt from its own activity file, set beside the gate-level estimate and
# sign-off's power of the same layouts, by component, kind of cell, unit and net.
RELEASE_ACTIVITY ?=
POWER_SAIF       ?= $(BUILD)/power/activity/full.saif
.PHONY: power_trace
power_trace:
	@test -n "$(RELEASE_ACTIVITY)" || { echo "POWER TRACE FAIL: set RELEASE_ACTIVITY to the release estimate's full.act"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) $(PIN) python3 scripts/power_trace.py --release-activity $(RELEASE_ACTIVITY) \
	  --saif $(POWER_SAIF) --scope power_top/u_bench/dut --top-sdc constraints/qam_top_func.sdc \
	  --top-netlist $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v --tile-netlist $(SIGNOFF_OUT)/qam_tile/layout/final.v \
	  --top-spef $(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/TT.spef --tile-spef $(SIGNOFF_OUT)/qam_tile/parasitics/TT.spef \
	  --signoff-tile $(SIGNOFF_OUT)/qam_tile/power/instances.tsv --signoff-top $(SIGNOFF_OUT)/$(TOP_CONFIG)/power/instances.tsv \
	  $(if $(POWER_TABLES),--power-tables $(POWER_TABLES)) --tool "$(TIMING_TOOL)" --out $(BUILD)/power/trace

# VIEWS
# Each level's hand-off views, from its routed database into $(BUILD)/views/LEVEL. The tile's LEF and Liberty are
# those that the top is built on. The top's are written the same way, each corner in a session of its own from
# the final constraints without driving cells, with the SRAMs' and the tile's views of that corner. The SPEF files
# and every Liberty view come from the extraction that the level's whole sign-off run timed, so the views need that
# run. ASAP7 has one set of RC rules, so its three corners' files are equal but for their date.
VIEWS = $(BUILD)/views
CONFIG_qam_tile = qam_tile
CONFIG_qam_top  = $(TOP_CONFIG)
signoff_spef    = $(SIGNOFF_OUT)/$(CONFIG_$(1))/parasitics/$(2).spef
view_files = $(1).gds $(1).lef $(1).v $(1)_pg.v \
	     $(foreach corner,ss tt ff,$(1)_$(corner).lib $(1)_shift_$(corner).lib $(1)_$(corner).spef) $(1)_func.sdc $(1)_shift.sdc

# $(call view_session,LEVEL,MODE,MACRO LIBERTY,VARIABLES)
define view_session
	$(4) LEVEL=$(1) MODE=$(2) DATABASE=$(FINAL_$(1))/6_final.odb SPEF=$(call signoff_spef,$(1),SS) \
	  LIBERTY="$(call corner_libs,SS) $(3)" SDC=constraints/$(1)_$(2).sdc OUT=$(VIEWS)/$(1) \
	  $(PIN) $(TIMING_TOOL) -no_init -exit scripts/views.tcl > $(VIEWS)/logs/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/$(1)_$(2).log; exit 1; }
endef

# SHIFT-MODE LIBERTY
# Each level's shift views are written by the flow's abstract step, one corner a session, from the shift constraints
# that the views' session wrote, without driving cells. The step runs in a flow variant of its own, so that its LEF and
# Liberty leave the functional views alone. The top's sessions read the tile's shift view of the same corner.
shift_results = $(BUILD)/$(1)/results/asap7/$(1)/shift
SHIFT_ABSTRACT_VARS_qam_top = ADDITIONAL_LIBS="$(SRAM_LIBS) $(abspath $(VIEWS))/qam_tile/qam_tile_shift_$$2.lib"

# $(call shift_liberty,LEVEL)
define shift_liberty
	rm -rf $(call shift_results,$(1)) && mkdir -p $(call shift_results,$(1))
	grep -v '^set_driving_cell' $(VIEWS)/$(1)/$(1)_shift.sdc > $(call shift_results,$(1))/6_abstract.sdc
	cp $(FINAL_$(1))/6_final.odb $(call shift_results,$(1))/6_abstract.odb
	for corner in WC:ss TC:tt BC:ff; do \
	  set -- $$(echo $$corner | tr : ' '); \
	  cp $(SIGNOFF_OUT)/$(CONFIG_$(1))/parasitics/$$(echo $$2 | tr a-z A-Z).spef $(call shift_results,$(1))/6_abstract.spef && \
	  $(call orfs,$(1),generate_abstract,FLOW_VARIANT=shift ABSTRACT_SOURCE=6_abstract CORNERS= CORNER=$$1 $(SHIFT_ABSTRACT_VARS_$(1))) && \
	  mv $(call shift_results,$(1))/$(1)_typ.lib $(VIEWS)/$(1)/$(1)_shift_$$2.lib && \
	  cp $(BUILD)/$(1)/logs/asap7/$(1)/shift/generate_abstract.log $(VIEWS)/logs/$(1)_shift_abstract_$$2.log || exit 1; \
	done
endef

# $(call level_views,LEVEL,MACRO LIBERTY,SHIFT MACRO LIBERTY)
define level_views
	cp $(FINAL_$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds
	@for corner in SS TT FF; do test -f $(call signoff_spef,$(1),$$corner) \
	  || { echo "no sign-off extraction: $(call signoff_spef,$(1),$$corner) (run the level's sign-off first)"; exit 1; }; done
	for corner in ss tt ff; do \
	  cp $(SIGNOFF_OUT)/$(CONFIG_$(1))/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(VIEWS)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	$(call view_session,$(1),func,$(2),NETLISTS=1)
	$(call view_session,$(1),shift,$(3),)
	$(call shift_liberty,$(1))
	cd $(VIEWS)/$(1) && sha256sum $(call view_files,$(1)) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef

$(VIEWS)/qam_tile/SHA256SUMS: $(R_qam_tile)/6_final.gds $(TILE_VIEWS)/qam_tile.lef $(TILE_VIEWS)/qam_tile_slow.lib \
		scripts/views.tcl constraints/qam_tile_func.sdc constraints/qam_tile_shift.sdc
	rm -rf $(VIEWS)/qam_tile && mkdir -p $(VIEWS)/qam_tile $(VIEWS)/logs
	cp $(TILE_VIEWS)/qam_tile.lef $(VIEWS)/qam_tile/
	for corner in slow:ss typ:tt fast:ff; do \
	  cp $(TILE_VIEWS)/qam_tile_$${corner%:*}.lib $(VIEWS)/qam_tile/qam_tile_$${corner#*:}.lib || exit 1; \
	done
	$(call level_views,qam_tile,,)

# The flow's abstract step reads the SRAMs' and the tile's Liberty from ADDITIONAL_LIBS, which names the tile's
# slow view, so each corner's run is given its own list. The top's shift views are written on the tile's.
$(VIEWS)/qam_top/SHA256SUMS: $(R_TOP)/6_final.gds $(TILE_VIEWS)/qam_tile_slow.lib $(VIEWS)/qam_tile/SHA256SUMS \
		scripts/views.tcl constraints/qam_top_func.sdc constraints/qam_top_shift.sdc
	@test -f $(call signoff_spef,qam_top,SS) || { echo "no sign-off extraction: $(call signoff_spef,qam_top,SS)" \
	  "(run the top's sign-off first)"; exit 1; }
	rm -rf $(VIEWS)/qam_top && mkdir -p $(VIEWS)/qam_top $(VIEWS)/logs
	grep -v '^set_driving_cell' $(R_TOP)/6_final.sdc > $(R_TOP)/6_abstract.sdc
	cp $(R_TOP)/6_final.odb $(R_TOP)/6_abstract.odb
	for corner in WC:ss:slow TC:tt:typ BC:ff:fast; do \
	  set -- $$(echo $$corner | tr : ' '); \
	  cp $(SIGNOFF_OUT)/$(TOP_CONFIG)/parasitics/$$(echo $$2 | tr a-z A-Z).spef $(R_TOP)/6_abstract.spef && \
	  $(call orfs,qam_top,generate_abstract,ABSTRACT_SOURCE=6_abstract CORNERS= CORNER=$$1 \
	    ADDITIONAL_LIBS="$(SRAM_LIBS) $(abspath $(TILE_VIEWS))/qam_tile_$$3.lib") && \
	  mv $(R_TOP)/qam_top_typ.lib $(VIEWS)/qam_top/qam_top_$$2.lib && \
	  cp $(BUILD)/qam_top/logs/asap7/qam_top/base/generate_abstract.log $(VIEWS)/logs/qam_top_abstract_$$2.log || exit 1; \
	done
	mv $(R_TOP)/qam_top.lef $(VIEWS)/qam_top/
	$(call level_views,qam_top,$(SRAM_LIBS) $(TILE_VIEWS)/qam_tile_slow.lib,$(SRAM_LIBS) $(VIEWS)/qam_tile/qam_tile_shift_ss.lib)

.PHONY: views views-qam_tile views-qam_top
views: views-qam_tile views-qam_top
views-qam_tile: $(VIEWS)/qam_tile/SHA256SUMS
views-qam_top: $(VIEWS)/qam_top/SHA256SUMS

# VIEWS CHECK
# Each level's Liberty views of both modes read alone, then checked against its LEF and netlist views. The tile is
# timed from its own views, and the top from its views with the tile by its LEF and its Liberty of the same mode,
# against the flat timing of the same corner and mode. The merged GDS is checked against the tile's. The check reads
# the views that are there and builds none, so that a missing view fails.
FLAT_LOGS ?= $(BUILD)/flat_timing
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT SLVT RVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))))
VIEWS_CHECK_VARS_qam_top = MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(SRAM_LIBS)" BLOCKS=qam_tile

# $(call views_check,LEVEL,CHECK,CORNER,MODE,VARIABLES)
views_check = ( VIEWS=$(VIEWS) LEVEL=$(1) CHECK=$(2) CORNER=$(3) MODE=$(4) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  CELL_LIBS="$(call corner_libs,$(shell echo $(3) | tr a-z A-Z))" $(VIEWS_CHECK_VARS_$(1)) $(5) \
	  $(PIN) $(TIMING_TOOL) -no_init -exit scripts/views_check.tcl > $(VIEWS)/check/$(1)_$(2)_$(3)_$(4).log 2>&1; \
	  status=$$?; grep -E "^(views check|FAIL|VIEWS CHECK|liberty:|lef:|ports without|annotation:|block|check|setup|hold)" \
	    $(VIEWS)/check/$(1)_$(2)_$(3)_$(4).log; exit $$status )

.PHONY: views_check
views_check:
	mkdir -p $(VIEWS)/check
	status=0; \
	for level in $(LEVELS); do for corner in ss tt ff; do for mode in func shift; do \
	  $(MAKE) --no-print-directory views_check-$$level-liberty-$$corner-$$mode || status=1; \
	done; done; done; \
	for run in qam_tile:ss:func qam_tile:ff:func qam_top:ss:func qam_top:ff:func qam_top:ss:shift qam_top:ff:shift; do \
	  set -- $$(echo $$run | tr : ' '); \
	  $(MAKE) --no-print-directory views_check-$$1-timing-$$2-$$3 || status=1; \
	done; \
	$(PIN) python3 scripts/views_gds.py $(VIEWS) qam_top qam_tile || status=1; \
	exit $$status
views_check-qam_top-timing-%:
	mkdir -p $(VIEWS)/check
	@$(call views_check,qam_top,timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),FLAT_LOG=$(FLAT_LOGS)/$(subst -,_,$*).log)
views_check-%:
	mkdir -p $(VIEWS)/check
	@$(call views_check,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(word 4,$(subst -, ,$*)))

# SIGN-OFF
# Every level from this checkout to GDS, a whole sign-off run on each level, tile first, then the hand-off
# views and the project's own checks, the layout check of both routed levels among them. Each step runs even
# when one before it fails, so that one run shows every miss. The scan shift simulations read only the flow's
# netlists, so they run beside the sign-off runs on cores of their own. The views check compares with the flat
# timing, so it comes after it.
LATE_CHECKS = reset_x clock_gate_check fetch_reset_check framing_check power_up_check flat_timing power ir_scaled vt_share floorplan_figures-qam_tile \
	      floorplan_figures-qam_top $(LAYOUT_CHECKS_FINAL) views_check
OWN_CHECKS  = scan_shift-qam_tile scan_shift-qam_top $(LATE_CHECKS)
SCAN_SHIFT_CPUS ?= 12-14
.PHONY: signoff own_checks
# The sign-off runs sit on a line without a recursive make, so that make -n only prints them. After a change
# that moves the recorded figures, SIGNOFF_ARGS=--record writes them to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: final-qam_top
	mkdir -p $(BUILD)/signoff
	( status=0; \
	  $(call pin,$(SCAN_SHIFT_CPUS)) scripts/scan_shift.sh qam_tile $(BUILD)/scan_shift/qam_tile $(R_qam_tile)/6_final.v \
	    || status=1; \
	  $(call pin,$(SCAN_SHIFT_CPUS)) scripts/scan_shift.sh qam_top $(BUILD)/scan_shift/qam_top $(R_TOP)/6_final.v \
	    $(R_qam_tile)/6_final.v || status=1; \
	  echo $$status > $(BUILD)/signoff/scan_shift_status ) > $(BUILD)/signoff/scan_shift.log 2>&1 & \
	status=0; \
	signoff run signoff/qam_tile.toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP_CONFIG).toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	echo $$status > $(BUILD)/signoff/runs_status; \
	wait
	grep -E "^(Chain|SCAN_SHIFT|FAIL)" $(BUILD)/signoff/scan_shift.log || true
	$(MAKE) --no-print-directory -k views $(LATE_CHECKS); checks=$$?; \
	exit $$(( $$(cat $(BUILD)/signoff/runs_status) | $$(cat $(BUILD)/signoff/scan_shift_status) | $$checks ))
own_checks: $(OWN_CHECKS)

# PICTURES
# The committed pictures in doc/images are made by this target from the routed DEFs.
picture = QT_QPA_PLATFORM=offscreen DEF=$(2) OUT=$(3) WIDTH=$(4) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(5)" \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl
# The ECO's cells are drawn in the window around the window fetch, with the wires left out.
eco_picture = QT_QPA_PLATFORM=offscreen DEF=$(1) OUT=$(2) WIDTH=$(3) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(4)" \
	  HIGHLIGHT='eco_*' WIRES=0 AREA="140 60 250 210" openroad -gui -no_init -no_splash -exit scripts/layout_picture.tcl
pictures: $(R_qam_tile)/6_final.gds $(R_TOP)/6_final.gds
	mkdir -p doc/images
	$(call picture,qam_tile,$(R_qam_tile)/6_final.def,doc/images/qam_tile_layout.png,480,)
	$(call picture,qam_top,$(R_TOP)/6_final.def,doc/images/qam_top_layout.png,720,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/qam_tile.lef)
# The ECO stage's picture, which release 1.2's record shows
eco_picture: $(R_qam_top_eco)/6_final.gds
	mkdir -p doc/images
	$(call eco_picture,$(R_qam_top_eco)/6_final.def,doc/images/qam_top_eco_cells.png,600,$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/qam_tile.lef)

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:
