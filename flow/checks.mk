# Floorplan and scan checks

CHECKS_DIR ?= build/checks

.PHONY: tile-check-final top-check-final checks-test

# Checks of the routed databases
tile-check-final: $(TILE_DIR)/6_final.odb
	$(OPENROAD) -python -exit -threads 2 scripts/check_floorplan.py $(TILE_DIR)/6_final.odb flow/fpc_tile_settings.mk

top-check-final: $(TOP_DIR)/6_final.odb
	$(OPENROAD) -python -exit -threads 2 scripts/check_top_floorplan.py $(TOP_DIR)/6_final.odb flow/top.mk \
	  $(TOP_DIR)/2_floorplan.odb

# Every check on bad copies of the placed databases
# The databases are no prerequisites, so that the test never starts the flow.
checks-test:
	OPENROAD=$(OPENROAD) WORK=$(CHECKS_DIR) TILE_DB=$(TILE_DIR)/3_place.odb TOP_DB=$(TOP_DIR)/3_place.odb \
	  TOP_FLOORPLAN=$(TOP_DIR)/2_floorplan.odb bash tests/checks/test_checks.sh
