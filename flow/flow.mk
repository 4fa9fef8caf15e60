# FLOW
# Each level runs through flow/lib/block.mk. The tile comes first, because
# the top places its views.
FLOW := $(MAKE) --no-print-directory -f flow/lib/block.mk
NUM_CORES ?= 8
export NUM_CORES

.PHONY: tile top flow-ci

tile:
	$(FLOW) BLOCK=rtu_tile gds handoff picture

top: tile
	$(FLOW) BLOCK=doilyn_rtu gds handoff picture

# CI: the tile through global placement with its checks, then the early
# sign-off of the placed tile and of the top's synthesized netlist.
flow-ci:
	$(FLOW) BLOCK=rtu_tile VIEW_STAGE=4_global_place global_place checks views
	$(FLOW) BLOCK=rtu_tile CHECK_STAGE=4_global_place check_floorplan
	signoff run signoff/rtu_tile.toml --early build/flow/rtu_tile/4_global_place.odb --out build/signoff/rtu_tile.early
	$(FLOW) BLOCK=doilyn_rtu synth
	signoff run signoff/doilyn_rtu.toml --early build/flow/doilyn_rtu/1_synth.v --out build/signoff/doilyn_rtu.early
