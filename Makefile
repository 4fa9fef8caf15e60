PYTHON ?= python3

.PHONY: test model-test grant-check fp-units tile-unit grant-unit fill-unit collect-unit axi-unit bench coverage mutants cases

# CI builds the tile through global placement, so the placed-design
# targets read that stage.
test:
	@passed=0; failed=0; \
	for target in model-test grant-check fp-units tile-unit grant-unit fill-unit collect-unit axi-unit reset-xcheck bench coverage mutants flow-ci scan-shift slvt-share; do \
	  if $(MAKE) --no-print-directory SCAN_STAGE=4_global_place CHECK_STAGE=4_global_place $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$target: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	$(PYTHON) model/test_model.py

grant-check:
	$(PYTHON) model/grant_check.py

fp-units:
	bash tests/unit/run_fp_units.sh

tile-unit:
	bash tests/unit/run_tile.sh

grant-unit:
	bash tests/unit/run_grant.sh

fill-unit:
	bash tests/unit/run_fill.sh

collect-unit:
	bash tests/unit/run_collect.sh

axi-unit:
	bash tests/unit/run_axi.sh

# Scan shift through a placed netlist, and X after reset in the top RTL.
SCAN_BLOCK ?= rtu_tile
SCAN_STAGE ?= 5_detail_place

.PHONY: scan-shift reset-xcheck

scan-shift:
	bash scripts/scan_shift.sh $(SCAN_BLOCK) $(SCAN_STAGE)

reset-xcheck:
	bash scripts/reset_xcheck.sh

# Placed-design targets of the tile, read from a stage of the tile's flow.
CHECK_STAGE ?= 5_detail_place
TILE_CHECK_ENV = BLOCK=rtu_tile OUT_DIR=build/flow/rtu_tile PLATFORM_DIR=$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7 \
  FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) NUM_CORES=4 SDC_FILE=constraints/rtu_tile.func.sdc MACRO_LIBS= CORNERS=slow

.PHONY: slvt-share stage-report

slvt-share:
	CHECK_DB=build/flow/rtu_tile/$(CHECK_STAGE).odb openroad -exit -no_init scripts/slvt_share.tcl

stage-report:
	$(TILE_CHECK_ENV) STAGE=$(CHECK_STAGE) openroad -exit -no_init scripts/stage_report.tcl

# SIGN-OFF OF THE SOURCES
# Each level gets its own output folder, since a run empties it.
bench:
	signoff run signoff/rtu_tile.toml --only lock,design,bench --out build/signoff/rtu_tile.bench
	signoff run signoff/doilyn_rtu.toml --only lock,design,bench --out build/signoff/doilyn_rtu.bench

# Line and branch coverage of the bench, on both levels. Since the RTL
# freeze it runs in CI too.
coverage:
	signoff run signoff/rtu_tile.toml --only coverage --out build/signoff/rtu_tile.coverage
	signoff run signoff/doilyn_rtu.toml --only coverage --out build/signoff/doilyn_rtu.coverage

# The tile is simulated inside the top's bench, so the top's mutant draw covers
# the tile's modules too.
mutants:
	signoff run signoff/doilyn_rtu.toml --only mutants -j 8 --out build/signoff/doilyn_rtu.mutants

cases:
	$(PYTHON) model/gen_cases.py

# FULL SIGN-OFF
# Both levels from their sources to GDS, the sign-off command on each, and
# the project's own layout scripts on the routed databases. The steps run side
# by side where their inputs allow (make -j), every step runs whatever another
# step gave, and the target fails if any of them failed or could not run. Each
# step leaves its exit code in build/signoff_steps, and a step without one
# counts as failed.
TILE_FINAL = 9_eco
TOP_FINAL = 13_eco
BLOCK_FLOW = $(MAKE) --no-print-directory -f flow/lib/block.mk
STEPS_DIR = build/signoff_steps
SIGNOFF_JOBS ?= 6
# Threads: the top's flow and its sign-off take 12, the tile's sign-off the
# three left while the top's flow runs.
TOP_CORES ?= 12
TILE_SIGNOFF_CORES ?= 3
TOP_SIGNOFF_CORES ?= 12
TOP_SCAN_TIMEOUT ?= 10800

SIGNOFF_STEPS = tile-layout top-layout signoff-tile signoff-top flat-timing \
  clone-list-tile clone-list-top floorplan-tile floorplan-top scan-shift-tile \
  scan-shift-top slvt-share-tile slvt-share-top stage-report-tile reset-xcheck reset-fall-top

# $(call step,NAME,COMMAND) runs COMMAND and keeps its exit code. A layout
# step that fails stops the steps that read its layout; any other step lets
# the rest go on.
step = mkdir -p $(STEPS_DIR); ( $(2) ); code=$$?; echo $$code > $(STEPS_DIR)/$(1); \
  if [ $$code -ne 0 ]; then echo "$(1): FAIL (exit code $$code)"; else echo "$(1): PASS"; fi

.PHONY: signoff signoff-steps $(addprefix step-,$(SIGNOFF_STEPS)) signoff-tile signoff-top flat-timing clone-list

signoff:
	@rm -rf $(STEPS_DIR)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps || true
	@failed=""; \
	for s in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(STEPS_DIR)/$$s 2>/dev/null)" = 0 || failed="$$failed $$s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

step-tile-layout:
	@$(call step,tile-layout,$(BLOCK_FLOW) BLOCK=rtu_tile gds handoff); exit $$code

step-top-layout: step-tile-layout
	@$(call step,top-layout,$(BLOCK_FLOW) BLOCK=doilyn_rtu NUM_CORES=$(TOP_CORES) gds handoff); exit $$code

step-signoff-tile: step-tile-layout
	@$(call step,signoff-tile,signoff run signoff/rtu_tile.toml -j $(TILE_SIGNOFF_CORES) --out build/signoff/rtu_tile)

step-signoff-top: step-top-layout
	@$(call step,signoff-top,signoff run signoff/doilyn_rtu.toml -j $(TOP_SIGNOFF_CORES) --out build/signoff/doilyn_rtu)

# Flat timing reads both sign-off runs' netlists and parasitics.
step-flat-timing: step-signoff-tile step-signoff-top
	@$(call step,flat-timing,bash scripts/flat_timing.sh)

step-clone-list-tile: step-tile-layout
	@$(call step,clone-list-tile,CLONE_INPUT=build/flow/rtu_tile/$(TILE_FINAL).v sta -no_init -exit scripts/clone_list.tcl)

step-clone-list-top: step-top-layout
	@$(call step,clone-list-top,CLONE_INPUT=build/flow/doilyn_rtu/$(TOP_FINAL).v sta -no_init -exit scripts/clone_list.tcl)

step-floorplan-tile: step-tile-layout
	@$(call step,floorplan-tile,$(BLOCK_FLOW) BLOCK=rtu_tile CHECK_STAGE=$(TILE_FINAL) check_floorplan)

step-floorplan-top: step-top-layout
	@$(call step,floorplan-top,$(BLOCK_FLOW) BLOCK=doilyn_rtu CHECK_STAGE=$(TOP_FINAL) check_floorplan)

step-scan-shift-tile: step-tile-layout
	@$(call step,scan-shift-tile,bash scripts/scan_shift.sh rtu_tile $(TILE_FINAL))

# The top's shift simulation takes close to two hours.
step-scan-shift-top: step-top-layout
	@$(call step,scan-shift-top,SCAN_TIMEOUT=$(TOP_SCAN_TIMEOUT) bash scripts/scan_shift.sh doilyn_rtu $(TOP_FINAL))

step-slvt-share-tile: step-tile-layout
	@$(call step,slvt-share-tile,$(MAKE) --no-print-directory slvt-share CHECK_STAGE=$(TILE_FINAL))

step-slvt-share-top: step-top-layout
	@$(call step,slvt-share-top,CHECK_DB=build/flow/doilyn_rtu/$(TOP_FINAL).odb openroad -exit -no_init scripts/slvt_share.tcl)

step-stage-report-tile: step-tile-layout
	@$(call step,stage-report-tile,$(MAKE) --no-print-directory stage-report CHECK_STAGE=$(TILE_FINAL))

step-reset-fall-top: step-top-layout
	@$(call step,reset-fall-top,$(BLOCK_FLOW) BLOCK=doilyn_rtu CHECK_STAGE=$(TOP_FINAL) reset_fall)

step-reset-xcheck:
	@$(call step,reset-xcheck,bash scripts/reset_xcheck.sh)

# Single steps, one after the other, for use by hand.
signoff-tile:
	$(BLOCK_FLOW) BLOCK=rtu_tile gds handoff
	signoff run signoff/rtu_tile.toml --out build/signoff/rtu_tile

signoff-top: signoff-tile
	$(BLOCK_FLOW) BLOCK=doilyn_rtu gds handoff
	signoff run signoff/doilyn_rtu.toml --out build/signoff/doilyn_rtu

flat-timing:
	bash scripts/flat_timing.sh

clone-list:
	CLONE_INPUT=build/flow/rtu_tile/$(TILE_FINAL).v sta -no_init -exit scripts/clone_list.tcl
	CLONE_INPUT=build/flow/doilyn_rtu/$(TOP_FINAL).v sta -no_init -exit scripts/clone_list.tcl

-include flow/flow.mk
