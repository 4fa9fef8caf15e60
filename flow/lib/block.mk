FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
VT_FLAVOURS ?= LVT RVT SLVT
BUILD_DIR ?= build/flow

include flow/$(BLOCK)/config.mk

OUT_DIR := $(BUILD_DIR)/$(BLOCK)
CHECK_STAGE ?= 5_detail_place
FINAL_STAGE ?= 9_eco
VIEW_STAGE ?= $(FINAL_STAGE)
PICTURE ?= placed.png
LOG_DIR := $(OUT_DIR)/logs
export BLOCK OUT_DIR PLATFORM_DIR FLOW_HOME NUM_CORES
export VERILOG_FILES SDC_FILE CLOCK_PERIOD_PS SYNTH_VT SYNTH_DONT_USE SYNTH_BLACKBOXES SYNTH_KEEP_REGISTERS
export MACRO_LEFS MACRO_LIBS BLOCK_LIBS_SLOW BLOCK_LIBS_FAST BLOCK_LIBS_TYPICAL PDN_EXTRA

SHELL := /bin/bash
space := $(subst ,, )
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
LIB := flow/lib
SETUP := $(LIB)/load.tcl $(LIB)/procs.tcl flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/config.mk \
  $(SDC_FILE) $(MACRO_LEFS) $(MACRO_LIBS) $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST)

.PHONY: synth floorplan pdn global_place detail_place cts global_route detail_route eco gds views handoff checks check_floorplan reset_fall picture
synth: $(OUT_DIR)/1_synth.v
floorplan: $(OUT_DIR)/2_floorplan.odb
pdn: $(OUT_DIR)/3_pdn.odb
global_place: $(OUT_DIR)/4_global_place.odb
detail_place: $(OUT_DIR)/5_detail_place.odb
cts: $(OUT_DIR)/6_cts.odb
global_route: $(OUT_DIR)/7_global_route.odb
detail_route: $(OUT_DIR)/8_detail_route.odb
eco: $(OUT_DIR)/9_eco.odb
gds: $(OUT_DIR)/final.gds
picture: $(OUT_DIR)/reports/$(PICTURE)
views: $(OUT_DIR)/views/$(BLOCK).lef $(OUT_DIR)/views/$(BLOCK)_slow.lib $(OUT_DIR)/views/$(BLOCK)_typical.lib $(OUT_DIR)/views/$(BLOCK)_fast.lib
# The views with the routed netlist, its parasitics and each mode's constraints, for hand-off.
MODES := $(foreach sdc,$(MODE_SDC_FILES),$(lastword $(subst ., ,$(basename $(sdc)))))
handoff: views $(OUT_DIR)/views/$(BLOCK).v $(OUT_DIR)/views/$(BLOCK).spef $(foreach mode,$(MODES),$(OUT_DIR)/views/$(BLOCK).$(mode).sdc)

# SYNTHESIS
# Yosys writes a black box's parameters onto each of its instances, which
# OpenROAD's Verilog reader rejects (STA-0171), so they are removed.
BLACKBOXES := $(subst $(space),|,$(strip $(SYNTH_BLACKBOXES)))
$(OUT_DIR)/1_synth.v: $(VERILOG_FILES) $(LIB)/synth.tcl flow/$(BLOCK)/config.mk $(MACRO_LIBS)
	mkdir -p $(LOG_DIR)
	yosys -c $(LIB)/synth.tcl 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null
	test -z "$(SYNTH_BLACKBOXES)" || perl -0pi -e 's/^(\s*(?:$(BLACKBOXES))) #\((?:\s*\.\w+\([^()]*\),?)*\s*\)/$$1/mg' $@
	test -z "$(SYNTH_BLACKBOXES)" || ! grep -qE '^\s*($(BLACKBOXES)) #\(' $@
	tail -n 40 $(OUT_DIR)/reports/synth_stat.txt

# FLOORPLAN
$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/1_synth.v $(SETUP) $(LIB)/floorplan.tcl $(LIB)/scan.tcl flow/$(BLOCK)/floorplan.tcl
	mkdir -p $(LOG_DIR)
	$(OPENROAD) $(LIB)/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(OUT_DIR)/3_pdn.odb: $(OUT_DIR)/2_floorplan.odb $(SETUP) $(LIB)/pdn.tcl flow/$(BLOCK)/pdn.tcl $(PDN_EXTRA)
	$(OPENROAD) $(LIB)/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

# PLACEMENT
$(OUT_DIR)/4_global_place.odb: $(OUT_DIR)/3_pdn.odb $(SETUP) $(LIB)/global_place.tcl $(LIB)/scan.tcl flow/$(BLOCK)/scan.tcl
	$(OPENROAD) $(LIB)/global_place.tcl 2>&1 | tee $(LOG_DIR)/4_global_place.log

$(OUT_DIR)/5_detail_place.odb: $(OUT_DIR)/4_global_place.odb $(SETUP) $(LIB)/detail_place.tcl
	$(OPENROAD) $(LIB)/detail_place.tcl 2>&1 | tee $(LOG_DIR)/5_detail_place.log

# CLOCK TREE AND ROUTING
# A second session, with the fast corner alone, repairs hold to the clocks
# that the block lists in generated_clocks (none in a block without them),
# and a third, where the block names another mode's constraints in
# MODE_HOLD_SDC, repairs hold from the ports in its mode_hold_ports there.
$(OUT_DIR)/6_cts.odb: $(OUT_DIR)/5_detail_place.odb $(SETUP) $(LIB)/cts.tcl flow/$(BLOCK)/clock.tcl $(LIB)/generated_hold.tcl $(LIB)/mode_hold.tcl $(MODE_HOLD_SDC)
	$(OPENROAD) $(LIB)/cts.tcl 2>&1 | tee $(LOG_DIR)/6_cts.log
	CORNERS=fast $(OPENROAD) $(LIB)/generated_hold.tcl 2>&1 | tee $(LOG_DIR)/6_cts_generated_hold.log
	$(if $(MODE_HOLD_SDC),CORNERS=fast MODE_HOLD_SDC=$(MODE_HOLD_SDC) $(OPENROAD) $(LIB)/mode_hold.tcl 2>&1 | tee $(LOG_DIR)/6_cts_mode_hold.log)

$(OUT_DIR)/7_global_route.odb: $(OUT_DIR)/6_cts.odb $(SETUP) $(LIB)/global_route.tcl $(GUIDE_SCRIPT)
	$(OPENROAD) $(LIB)/global_route.tcl 2>&1 | tee $(LOG_DIR)/7_global_route.log

$(OUT_DIR)/8_detail_route.odb: $(OUT_DIR)/7_global_route.odb $(SETUP) $(LIB)/detail_route.tcl $(LIB)/finish.tcl
	$(OPENROAD) $(LIB)/detail_route.tcl 2>&1 | tee $(LOG_DIR)/8_detail_route.log

# TRUNK ROUTE
# A block with a GUIDE_SCRIPT gives the clock nets that strayed from where
# it wants them new guides and a new route on the routed database
# (flow/lib/trunk_route.tcl), and its ECO starts from that stage. The
# global route stage applies the same guides ahead of the first route.
ifdef GUIDE_SCRIPT
export GUIDE_SCRIPT
ECO_SOURCE := 8_trunk
$(OUT_DIR)/8_trunk.odb: $(OUT_DIR)/8_detail_route.odb $(SETUP) $(LIB)/trunk_route.tcl $(GUIDE_SCRIPT)
	$(OPENROAD) $(LIB)/trunk_route.tcl 2>&1 | tee $(LOG_DIR)/8_trunk.log
else
ECO_SOURCE := 8_detail_route
endif
export ECO_SOURCE

# ECO
# Misses on the extracted layout are repaired on the routed database: by
# threshold swaps alone (eco.tcl), or by slew repair, swaps and hold buffers
# with a new route of the changed nets (hold_eco.tcl, then the session of
# ECO_ROUTE_SCRIPT, and eco_reroute.tcl where that route left violations),
# as the block's ECO_SCRIPT says.
ECO_SCRIPT ?= $(LIB)/eco.tcl
# eco_reroute.tcl exits with 2 when it has moved cells whose pins had no
# access point, and then runs again, up to four sessions in all.
reroute = for attempt in 1 2 3 4; do $(1) $(OPENROAD) $(LIB)/eco_reroute.tcl 2>&1 | tee $(LOG_DIR)/$(2)_reroute_$$attempt.log; \
  code=$$?; test $$code -eq 2 || break; done; test $$code -eq 0
$(OUT_DIR)/9_eco.odb: $(OUT_DIR)/$(ECO_SOURCE).odb $(SETUP) $(ECO_SCRIPT) $(ECO_ROUTE_SCRIPT) $(LIB)/vt_swap.tcl \
  $(if $(ECO_ROUTE_SCRIPT),$(LIB)/eco_reroute.tcl)
	$(OPENROAD) $(ECO_SCRIPT) 2>&1 | tee $(LOG_DIR)/9_eco.log
	$(if $(ECO_ROUTE_SCRIPT),$(OPENROAD) $(ECO_ROUTE_SCRIPT) 2>&1 | tee $(LOG_DIR)/9_eco_route.log)
	$(if $(ECO_ROUTE_SCRIPT),$(call reroute,,9_eco))

# SECOND ECO
# A block with ECO2 set repairs its first ECO's database once more: the
# cells of short setup paths are swapped and upsized with the slow corner
# alone loaded (eco_sizing.tcl); clock delay stages ahead of registers early
# for the skew window or short of setup are planned with the fast corner
# alone (skew_plan.tcl, skew_eco.tcl); the ECO session (hold_eco.tcl)
# applies both, adds the block's supply stripes where they are missing
# (PDN_EXTRA), repairs slew with ECO2_SLEW_MARGIN and hold; and the
# changed nets are routed.
ifdef ECO2
ECO2_ENV := ECO_SOURCE=9_eco ECO_STAGE=10_eco ECO_MASTERS=$(OUT_DIR)/reports/10_eco_masters.txt \
  ECO_SKEW_INPUTS=$(OUT_DIR)/reports/10_eco_skew_inputs.txt ECO_SKEW_COMMANDS=$(OUT_DIR)/reports/10_eco_skew.tcl
$(OUT_DIR)/10_eco.odb: $(OUT_DIR)/9_eco.odb $(SETUP) $(LIB)/eco_sizing.tcl $(LIB)/skew_plan.tcl $(LIB)/hold_eco.tcl \
  $(LIB)/skew_eco.tcl $(LIB)/vt_swap.tcl $(LIB)/eco_route.tcl $(LIB)/eco_reroute.tcl $(PDN_EXTRA)
	$(ECO2_ENV) CORNERS=slow ECO_SETUP_MARGIN=$(ECO2_SIZING_MARGIN) $(OPENROAD) $(LIB)/eco_sizing.tcl 2>&1 | tee $(LOG_DIR)/10_eco_sizing.log
	$(ECO2_ENV) CORNERS=fast $(OPENROAD) $(LIB)/skew_plan.tcl 2>&1 | tee $(LOG_DIR)/10_eco_skew_plan.log
	$(ECO2_ENV) ECO_SIZE_PASSES=0 ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) $(OPENROAD) $(LIB)/hold_eco.tcl 2>&1 \
	  | tee $(LOG_DIR)/10_eco.log
	$(ECO2_ENV) $(OPENROAD) $(LIB)/eco_route.tcl 2>&1 | tee $(LOG_DIR)/10_eco_route.log
	$(call reroute,$(ECO2_ENV),10_eco)
endif

# THIRD ECO
# A block with ECO3 set repairs its second ECO's database once more. At the
# slow corner alone, the second ECO's clock delay stages nearest to
# registers later than trim_max_slow go, and the hold buffers on paths that
# then miss setup (trim_eco.tcl), and clock stages go ahead of the
# generated clocks' gates for the outputs that they capture, before the
# sizing (eco_sizing.tcl); at the fast corner alone, a hold buffer stays
# out only where hold can spare it, and hold between a generated clock and
# the others gets buffers (trim_check.tcl); on the flat netlist of both levels at slow, the top's
# cells on paths into and out of the tiles are sized against the flat
# timing, which the tile's model misreads (flat_sizing.tcl, sourced by
# scripts/flat_timing.tcl); the ECO session applies all of it, repairs slew
# and hold, and the changed nets are routed.
ifdef ECO3
ECO3_MASTERS := $(OUT_DIR)/reports/11_eco_masters.txt
ECO3_FLAT_MASTERS := $(OUT_DIR)/reports/11_eco_flat_masters.txt
ECO3_ENV := ECO_SOURCE=10_eco ECO_STAGE=11_eco ECO_MASTERS=$(ECO3_MASTERS) \
  ECO_TRIM=$(OUT_DIR)/reports/11_eco_trim.txt ECO_TRIM_KEPT=$(OUT_DIR)/reports/11_eco_trim_kept.txt \
  ECO_GATE_COMMANDS=$(OUT_DIR)/reports/11_eco_gate.tcl
$(OUT_DIR)/11_eco.odb: $(OUT_DIR)/10_eco.odb $(SETUP) $(LIB)/eco_sizing.tcl $(LIB)/trim_eco.tcl $(LIB)/trim_check.tcl \
  $(LIB)/flat_sizing.tcl $(LIB)/greedy_sizing.tcl scripts/flat_timing.tcl $(LIB)/hold_eco.tcl $(LIB)/skew_eco.tcl $(LIB)/vt_swap.tcl \
  $(LIB)/eco_route.tcl $(LIB)/eco_reroute.tcl $(ECO3_TILE_NETLIST) $(ECO3_TILE_SPEF)
	$(ECO3_ENV) CORNERS=slow ECO_SETUP_MARGIN=$(ECO3_SIZING_MARGIN) $(OPENROAD) $(LIB)/eco_sizing.tcl 2>&1 \
	  | tee $(LOG_DIR)/11_eco_sizing.log
	$(ECO3_ENV) CORNERS=fast $(OPENROAD) $(LIB)/trim_check.tcl 2>&1 | tee $(LOG_DIR)/11_eco_trim_check.log
	CORNER=slow FLAT_SCRIPT=$(LIB)/flat_sizing.tcl FLAT_MASTERS_IN=$(ECO3_MASTERS) FLAT_MASTERS_OUT=$(ECO3_FLAT_MASTERS) \
	  FLAT_SIZING_MARGIN=$(ECO3_FLAT_MARGIN) TOP_NETLIST=$(OUT_DIR)/10_eco.v TOP_SPEF=$(OUT_DIR)/10_eco.spef \
	  TILE_NETLIST=$(ECO3_TILE_NETLIST) TILE_SPEF=$(ECO3_TILE_SPEF) \
	  sta -no_init -exit -threads $(NUM_CORES) scripts/flat_timing.tcl 2>&1 | tee $(LOG_DIR)/11_eco_flat_sizing.log
	$(ECO3_ENV) ECO_MASTERS="$(ECO3_MASTERS) $(ECO3_FLAT_MASTERS)" ECO_ROW_ENDS=1 ECO_SIZE_PASSES=0 ECO_SLEW_MARGIN=$(ECO3_SLEW_MARGIN) \
	  $(OPENROAD) $(LIB)/hold_eco.tcl 2>&1 | tee $(LOG_DIR)/11_eco.log
	$(ECO3_ENV) $(OPENROAD) $(LIB)/eco_route.tcl 2>&1 | tee $(LOG_DIR)/11_eco_route.log
	$(call reroute,$(ECO3_ENV),11_eco)
endif

# FOURTH ECO
# A block with ECO4 set repairs its third ECO's database once more: at the
# slow corner alone, registers that launch outputs short of setup move
# their clock pins up their delay chains, and at the typical corner alone,
# clock buffers whose registers read too much slew move towards them
# (clock_plan.tcl, clock_eco.tcl); the ECO session replays both, repairs
# slew and hold, and the changed nets are routed.
ifdef ECO4
ECO4_ENV := ECO_SOURCE=11_eco ECO_STAGE=12_eco ECO_CLOCK_COMMANDS=$(OUT_DIR)/reports/12_eco_clock.tcl
$(OUT_DIR)/12_eco.odb: $(OUT_DIR)/11_eco.odb $(SETUP) $(BLOCK_LIBS_TYPICAL) $(LIB)/clock_plan.tcl $(LIB)/clock_eco.tcl \
  $(LIB)/hold_eco.tcl $(LIB)/skew_eco.tcl $(LIB)/trim_eco.tcl $(LIB)/vt_swap.tcl $(LIB)/eco_route.tcl $(LIB)/eco_reroute.tcl
	$(ECO4_ENV) CORNERS=slow $(OPENROAD) $(LIB)/clock_plan.tcl 2>&1 | tee $(LOG_DIR)/12_eco_plan_slow.log
	$(ECO4_ENV) CORNERS=typical $(OPENROAD) $(LIB)/clock_plan.tcl 2>&1 | tee $(LOG_DIR)/12_eco_plan_typical.log
	$(ECO4_ENV) ECO_SIZE_PASSES=0 ECO_SLEW_MARGIN=$(ECO4_SLEW_MARGIN) $(OPENROAD) $(LIB)/hold_eco.tcl 2>&1 \
	  | tee $(LOG_DIR)/12_eco.log
	$(ECO4_ENV) $(OPENROAD) $(LIB)/eco_route.tcl 2>&1 | tee $(LOG_DIR)/12_eco_route.log
	$(call reroute,$(ECO4_ENV),12_eco)
endif

# FIFTH ECO
# A block with ECO5 set mends the gate ahead of fill_ready on its fourth
# ECO's database (fill_ready_eco.tcl), and the changed nets are routed. A
# database already mended is copied, and nothing is routed.
ifdef ECO5
ECO5_ENV := ECO_SOURCE=12_eco ECO_STAGE=13_eco
$(OUT_DIR)/13_eco.odb: $(OUT_DIR)/12_eco.odb $(SETUP) $(LIB)/fill_ready_eco.tcl $(LIB)/eco_route.tcl $(LIB)/eco_reroute.tcl
	rm -f $(OUT_DIR)/13_eco_placed.odb
	$(ECO5_ENV) $(OPENROAD) $(LIB)/fill_ready_eco.tcl 2>&1 | tee $(LOG_DIR)/13_eco.log
	if test -f $(OUT_DIR)/13_eco_placed.odb; then \
	  $(ECO5_ENV) $(OPENROAD) $(LIB)/eco_route.tcl 2>&1 | tee $(LOG_DIR)/13_eco_route.log && \
	  { $(call reroute,$(ECO5_ENV),13_eco); }; \
	fi
endif

# GDS
# KLayout streams the routed DEF and merges the cells' and macros' layouts.
# Macros matched by GDS_ALLOW_EMPTY have an abstract only and stay empty.
CELL_TAGS := $(foreach vt,$(VT_FLAVOURS),$(if $(filter LVT,$(vt)),L,$(if $(filter RVT,$(vt)),R,SL)))
CELL_LEFS := $(foreach tag,$(CELL_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,$(CELL_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(OUT_DIR)/final.gds: $(OUT_DIR)/$(FINAL_STAGE).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT_DIR)/klayout.lyt --reference-dir $(OUT_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(OUT_DIR)/$(FINAL_STAGE).def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(OUT_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/9_gds.log

# VIEWS
# One session for each corner, since a model written with both corners
# loaded takes the slow clock-to-output.
$(OUT_DIR)/views/$(BLOCK).lef: $(OUT_DIR)/$(VIEW_STAGE).odb $(SETUP) $(LIB)/views.tcl
	mkdir -p $(@D)
	VIEW=lef VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) $(LIB)/views.tcl 2>&1 | tee $(LOG_DIR)/views_lef.log

$(OUT_DIR)/views/$(BLOCK)_%.lib: $(OUT_DIR)/$(VIEW_STAGE).odb $(SETUP) $(LIB)/views.tcl
	mkdir -p $(@D)
	VIEW=$* VIEW_STAGE=$(VIEW_STAGE) CORNERS=$* $(OPENROAD) $(LIB)/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log

# The final stage's netlist and parasitics, as the ECO stages wrote them.
$(OUT_DIR)/views/$(BLOCK).v: $(OUT_DIR)/$(VIEW_STAGE).odb
	mkdir -p $(@D)
	cp $(OUT_DIR)/$(VIEW_STAGE).v $@

$(OUT_DIR)/views/$(BLOCK).spef: $(OUT_DIR)/$(VIEW_STAGE).odb
	mkdir -p $(@D)
	cp $(OUT_DIR)/$(VIEW_STAGE).spef $@

# Each mode's constraints as OpenSTA reads them on the final database, with
# the port budgets resolved to their reference pins, so that the file needs
# no script of the sign-off installation.
$(OUT_DIR)/views/$(BLOCK).%.sdc: $(OUT_DIR)/$(VIEW_STAGE).odb $(SETUP) $(MODE_SDC_FILES) $(LIB)/views.tcl
	mkdir -p $(@D)
	VIEW=sdc MODE=$* VIEW_SDC=$(filter %.$*.sdc,$(MODE_SDC_FILES)) VIEW_STAGE=$(VIEW_STAGE) CORNERS=slow \
	  $(OPENROAD) $(LIB)/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*_sdc.log
	! grep -nE '^[[:space:]]*(source|proc)[[:space:]]|/opt/' $@

# PICTURE
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# PICTURE_STAGE picks the stage, such as the routed one for a run record.
PICTURE_STAGE ?= 5_detail_place
$(OUT_DIR)/reports/$(PICTURE): $(OUT_DIR)/$(PICTURE_STAGE).odb $(LIB)/picture.py
	klayout -zz -rd placed_def=$(OUT_DIR)/$(PICTURE_STAGE).def -rd lefs="$(KIT_LEFS) $(MACRO_LEFS)" \
	  -rd image=$@ -rd width=600 -r $(LIB)/picture.py

# CHECKS
checks: $(OUT_DIR)/4_global_place.odb
	for sdc in $(MODE_SDC_FILES); do \
	  mode=$$(basename $$sdc .sdc); mode=$${mode##*.}; \
	  STAGE=4_global_place SDC_FILE=$$sdc MODE=$$mode $(OPENROAD) $(LIB)/checks.tcl 2>&1 | tee $(LOG_DIR)/checks_$$(basename $$sdc .sdc).log || exit 1; \
	done

reset_fall: $(OUT_DIR)/$(CHECK_STAGE).odb
	STAGE=$(CHECK_STAGE) CORNERS=slow $(OPENROAD) scripts/reset_fall.tcl 2>&1 | tee $(LOG_DIR)/reset_fall.log

check_floorplan: $(OUT_DIR)/$(CHECK_STAGE).odb
	CHECK_DB=$(OUT_DIR)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log
