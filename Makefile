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
# the project's own layout scripts on the routed databases. Every step runs,
# and the target fails if any of them failed.
TILE_FINAL = 9_eco
TOP_FINAL = 8_detail_route
BLOCK_FLOW = $(MAKE) --no-print-directory -f flow/lib/block.mk

.PHONY: signoff signoff-tile signoff-top flat-timing clone-list final-checks

signoff:
	@failed=""; \
	for target in signoff-tile signoff-top flat-timing clone-list final-checks reset-xcheck; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-tile:
	$(BLOCK_FLOW) BLOCK=rtu_tile gds views
	signoff run signoff/rtu_tile.toml --out build/signoff/rtu_tile

signoff-top: signoff-tile
	$(BLOCK_FLOW) BLOCK=doilyn_rtu gds
	signoff run signoff/doilyn_rtu.toml --out build/signoff/doilyn_rtu

flat-timing:
	bash scripts/flat_timing.sh

clone-list:
	CLONE_INPUT=build/flow/rtu_tile/$(TILE_FINAL).v sta -no_init -exit scripts/clone_list.tcl
	CLONE_INPUT=build/flow/doilyn_rtu/$(TOP_FINAL).v sta -no_init -exit scripts/clone_list.tcl

final-checks:
	@failed=""; \
	$(BLOCK_FLOW) BLOCK=rtu_tile CHECK_STAGE=$(TILE_FINAL) check_floorplan || failed="$$failed check_floorplan:rtu_tile"; \
	$(BLOCK_FLOW) BLOCK=doilyn_rtu CHECK_STAGE=$(TOP_FINAL) check_floorplan || failed="$$failed check_floorplan:doilyn_rtu"; \
	bash scripts/scan_shift.sh rtu_tile $(TILE_FINAL) || failed="$$failed scan_shift:rtu_tile"; \
	bash scripts/scan_shift.sh doilyn_rtu $(TOP_FINAL) || failed="$$failed scan_shift:doilyn_rtu"; \
	$(MAKE) --no-print-directory slvt-share CHECK_STAGE=$(TILE_FINAL) || failed="$$failed slvt-share:rtu_tile"; \
	CHECK_DB=build/flow/doilyn_rtu/$(TOP_FINAL).odb openroad -exit -no_init scripts/slvt_share.tcl || failed="$$failed slvt-share:doilyn_rtu"; \
	$(MAKE) --no-print-directory stage-report CHECK_STAGE=$(TILE_FINAL) || failed="$$failed stage-report"; \
	if [ -n "$$failed" ]; then echo "final-checks: failed:$$failed"; exit 1; fi

-include flow/flow.mk
