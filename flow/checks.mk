# Floorplan and scan checks

CHECKS_DIR ?= build/checks

.PHONY: tile-check-final top-check-final tile-clock-report top-clock-report checks-test

# Checks of the routed databases
tile-check-final: $(TILE_DIR)/6_final.odb
	$(OPENROAD) -python -exit -threads 2 scripts/check_floorplan.py $(TILE_DIR)/6_final.odb flow/fpc_tile_settings.mk --routed

top-check-final: $(TOP_DIR)/6_final.odb
	$(OPENROAD) -python -exit -threads 2 scripts/check_top_floorplan.py $(TOP_DIR)/6_final.odb flow/top.mk \
	  $(TOP_DIR)/2_floorplan.odb

# Clock insertion delay and skew of the routed tile, one session a corner
tile-clock-report: $(TILE_DIR)/6_final.odb
	@for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(WC_NLDM_LIB_FILES)"; else libs="$(BC_NLDM_LIB_FILES)"; fi; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_DB=$(TILE_DIR)/6_final.odb \
	    CLOCK_SDC=constraints/fpc_tile_func.sdc CLOCK_SPEF=$(TILE_DIR)/6_final.spef \
	    $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(TILE_LOGS)/clock_$$corner.log 2>&1 \
	    || { tail -5 $(TILE_LOGS)/clock_$$corner.log; exit 1; }; \
	  grep "^clock_report" $(TILE_LOGS)/clock_$$corner.log; \
	done

# Port-register skew and clock slew of the routed top, one session a corner
# TOP_CLOCK_STAGE names another routed stage with its SPEF, such as 5_route before the timing ECO.
TOP_CLOCK_STAGE ?= 6_final
top-clock-report: $(TOP_DIR)/$(TOP_CLOCK_STAGE).odb
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(WC_NLDM_LIB_FILES)";; TT) libs="$(TC_NLDM_LIB_FILES)";; FF) libs="$(BC_NLDM_LIB_FILES)";; esac; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs $(TILE_VIEWS)/fpc_tile_$$corner.lib" \
	    CLOCK_DB=$(TOP_DIR)/$(TOP_CLOCK_STAGE).odb CLOCK_SDC=constraints/fpc_top_func.sdc \
	    CLOCK_SPEF=$(TOP_DIR)/$(TOP_CLOCK_STAGE).spef \
	    $(OPENROAD) -exit -no_init scripts/top_clock_report.tcl > $(TOP_LOGS)/clock_$(TOP_CLOCK_STAGE)_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_LOGS)/clock_$(TOP_CLOCK_STAGE)_$$corner.log; exit 1; }; \
	  grep "^cts \|^top_clock_report" $(TOP_LOGS)/clock_$(TOP_CLOCK_STAGE)_$$corner.log; \
	done

# Every check on bad copies of the placed databases
# The databases are no prerequisites, so that the test never starts the flow.
checks-test:
	OPENROAD=$(OPENROAD) WORK=$(CHECKS_DIR) TILE_DB=$(TILE_DIR)/3_place.odb TOP_DB=$(TOP_DIR)/3_place.odb \
	  TOP_FLOORPLAN=$(TOP_DIR)/2_floorplan.odb bash tests/checks/test_checks.sh
