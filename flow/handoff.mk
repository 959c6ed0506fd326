# Hand-off views

# Final layouts and sign-off runs of both levels
TILE_DIR ?= build/fpc_tile
HANDOFF_TOP_DIR ?= build/fpc_top
TILE_SIGNOFF_DIR ?= build/signoff/fpc_tile
TOP_SIGNOFF_DIR ?= build/signoff/fpc_top
TILE_SHIFT_SIGNOFF_DIR ?= build/signoff/fpc_tile_shift
TOP_SHIFT_SIGNOFF_DIR ?= build/signoff/fpc_top_shift
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

# The release whose layout the pin map shows, which names its picture
HANDOFF_RUN ?= repair-2

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func capture shift
HANDOFF_LEVELS := fpc_tile fpc_top
HANDOFF_LIBS_SS = $(WC_NLDM_LIB_FILES)
HANDOFF_LIBS_TT = $(TC_NLDM_LIB_FILES)
HANDOFF_LIBS_FF = $(BC_NLDM_LIB_FILES)

# Inputs from the flow and sign-off, by level
handoff_build_fpc_tile = $(TILE_DIR)
handoff_build_fpc_top = $(HANDOFF_TOP_DIR)
handoff_signoff_fpc_tile = $(TILE_SIGNOFF_DIR)
handoff_signoff_fpc_top = $(TOP_SIGNOFF_DIR)

# Name every input with /./ in its path, so that make never matches it to the flow's own rule for
# that file. The hand-off reads finished files and must never start a flow stage.
handoff_input = $(handoff_build_$(1))/./$(2)
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS), \
  $(foreach file,6_final.gds 6_final.odb 6_final.v views/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),views/$(level)_$(corner).lib), \
  $(call handoff_input,$(level),$(file)))) \
  $(foreach folder,$(TILE_SIGNOFF_DIR) $(TOP_SIGNOFF_DIR) $(TILE_SHIFT_SIGNOFF_DIR) $(TOP_SHIFT_SIGNOFF_DIR), \
  $(folder)/./report.json $(folder)/./ir/VDD.voltage.csv $(folder)/./ir/VSS.voltage.csv)

HANDOFF_FILES = \
  $(foreach level,$(HANDOFF_LEVELS), \
    $(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/lef/$(level).lef $(HANDOFF_DIR)/netlist/$(level).v \
    $(HANDOFF_DIR)/scan/$(level).scan.def \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef \
      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level)_$(mode)_$(corner).sdc))) \
  $(HANDOFF_DIR)/ir/summary.txt $(HANDOFF_DIR)/pins/$(HANDOFF_RUN)-pins.png

HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/check/$(level)_$(mode)_$(corner).slack)))

.PHONY: handoff handoff-inputs handoff-check
handoff: handoff-inputs $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: views of both levels in $(HANDOFF_DIR)"

# Name every missing input before anything is built
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s "$$file" ]; then echo "handoff: missing $${file/\/.\//\/}"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then \
	  echo "handoff: FAIL $$missing inputs missing; build the levels, their views and sign-off first, or point TILE_DIR, HANDOFF_TOP_DIR and the *_SIGNOFF_DIR variables at finished runs"; \
	  exit 1; \
	fi; \
	echo "handoff: all $(words $(HANDOFF_INPUTS)) inputs present"

$(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc \
$(HANDOFF_DIR)/scan $(HANDOFF_DIR)/ir $(HANDOFF_DIR)/pins $(HANDOFF_DIR)/check $(HANDOFF_DIR)/logs:
	mkdir -p $@

# Copy the files that the flow wrote, as sign-off read them
define handoff_copies
$(HANDOFF_DIR)/gds/$(1).gds: $(call handoff_input,$(1),6_final.gds) | $(HANDOFF_DIR)/gds
	cp $$< $$@
$(HANDOFF_DIR)/lef/$(1).lef: $(call handoff_input,$(1),views/$(1).lef) | $(HANDOFF_DIR)/lef
	cp $$< $$@
$(HANDOFF_DIR)/netlist/$(1).v: $(call handoff_input,$(1),6_final.v) | $(HANDOFF_DIR)/netlist
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# Copy the Liberty views, and extract the parasitics, one session for each corner
define handoff_corner
$(HANDOFF_DIR)/lib/$(1)_$(2).lib: $(call handoff_input,$(1),views/$(1)_$(2).lib) | $(HANDOFF_DIR)/lib
	cp $$< $$@
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(call handoff_input,$(1),6_final.odb) flow/handoff_spef.tcl | $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/logs
	@echo "handoff: $(1) parasitics at $(2)"
	@HANDOFF_DB=$$< HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/handoff_spef.tcl > $(HANDOFF_DIR)/logs/spef_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/spef_$(1)_$(2).log; rm -f $$@; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# Stand-alone constraints from a session of each mode and corner, and their read-back in a fresh one
# The top's sessions read the tile's view of the same corner.
handoff_block_lib = $(if $(filter fpc_top,$(1)),$(HANDOFF_DIR)/lib/fpc_tile_$(2).lib)
define handoff_mode
$(HANDOFF_DIR)/sdc/$(1)_$(3)_$(2).sdc: $(call handoff_input,$(1),6_final.odb) $(HANDOFF_DIR)/spef/$(1)_$(2).spef \
    $(call handoff_block_lib,$(1),$(2)) $(wildcard constraints/$(1)_*.sdc) flow/handoff_sdc.tcl flow/handoff_slack.tcl | $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/check $(HANDOFF_DIR)/logs
	@echo "handoff: $(1) constraints in $(3) at $(2)"
	@HANDOFF_DB=$$< HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(2).spef HANDOFF_MODE=$(3) HANDOFF_CORNER=$(2) \
	  HANDOFF_MODE_SDC=constraints/$(1)_$(3).sdc HANDOFF_OUTPUT=$$@ HANDOFF_FIGURES=$(HANDOFF_DIR)/check/$(1)_$(3)_$(2).committed \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(2)) $(call handoff_block_lib,$(1),$(2))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$(1)_$(3)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/sdc_$(1)_$(3)_$(2).log; rm -f $$@; exit 1)
	@grep "^handoff: wrote" $(HANDOFF_DIR)/logs/sdc_$(1)_$(3)_$(2).log
$(HANDOFF_DIR)/check/$(1)_$(3)_$(2).slack: $(HANDOFF_DIR)/sdc/$(1)_$(3)_$(2).sdc $(HANDOFF_DIR)/netlist/$(1).v \
    $(HANDOFF_DIR)/spef/$(1)_$(2).spef flow/handoff_readback.tcl flow/handoff_slack.tcl | $(HANDOFF_DIR)/check $(HANDOFF_DIR)/logs
	@echo "handoff: read back $(1) constraints in $(3) at $(2)"
	@HANDOFF_NETLISTS=$(HANDOFF_DIR)/netlist/$(1).v HANDOFF_TOP=$(1) HANDOFF_SDC=$$< HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(1)_$(2).spef \
	  HANDOFF_OUTPUT=$$@ HANDOFF_LIBS="$(HANDOFF_LIBS_$(2)) $(call handoff_block_lib,$(1),$(2))" \
	  $(STA) -no_init -exit flow/handoff_readback.tcl > $(HANDOFF_DIR)/logs/readback_$(1)_$(3)_$(2).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/readback_$(1)_$(3)_$(2).log; rm -f $$@; exit 1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
  $(eval $(call handoff_mode,$(level),$(corner),$(mode))))))

# Scan definitions from the final databases, the top's with the tile's chain lengths
$(HANDOFF_DIR)/scan/fpc_tile.scan.def: $(call handoff_input,fpc_tile,6_final.odb) flow/scan_def.py | $(HANDOFF_DIR)/scan $(HANDOFF_DIR)/logs
	@echo "handoff: fpc_tile scan definitions"
	@STAGE_INPUT=$< SCAN_DEF=$@ SCAN_ENABLE_PORT=scan_en \
	  $(OPENROAD) -python -exit -threads 1 flow/scan_def.py > $(HANDOFF_DIR)/logs/scan_fpc_tile.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/scan_fpc_tile.log; rm -f $@; exit 1)
	@grep "^scan_def: wrote" $(HANDOFF_DIR)/logs/scan_fpc_tile.log

$(HANDOFF_DIR)/scan/fpc_top.scan.def: $(call handoff_input,fpc_top,6_final.odb) $(HANDOFF_DIR)/scan/fpc_tile.scan.def \
    constraints/fpc_top_shift.sdc flow/scan_def.py | $(HANDOFF_DIR)/scan $(HANDOFF_DIR)/logs
	@echo "handoff: fpc_top scan definitions"
	@STAGE_INPUT=$< SCAN_DEF=$@ SCAN_ENABLE_PORT=scan_en BLOCK_SCAN_DEF=$(HANDOFF_DIR)/scan/fpc_tile.scan.def \
	  SHIFT_SDC=constraints/fpc_top_shift.sdc TEST_MODE=test_mode TEST_CLOCK=scan_clk \
	  $(OPENROAD) -python -exit -threads 1 flow/scan_def.py > $(HANDOFF_DIR)/logs/scan_fpc_top.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/scan_fpc_top.log; rm -f $@; exit 1)
	@grep "^scan_def: wrote" $(HANDOFF_DIR)/logs/scan_fpc_top.log

# Interpreter of the pictures: the pinned packages that scripts/python_packages.sh installs, when present
HANDOFF_PYTHON ?= $(firstword $(wildcard build/python/bin/python3) $(PYTHON))

# IR results of both workloads at both levels, with a drop map of each
# The drop maps are targets beside the tables, so that a run which wrote the tables but no
# pictures is run again.
HANDOFF_IR_RUNS = fail_storm:fpc_tile:$(TILE_SIGNOFF_DIR) fail_storm:fpc_top:$(TOP_SIGNOFF_DIR) \
  scan_shift:fpc_tile:$(TILE_SHIFT_SIGNOFF_DIR) scan_shift:fpc_top:$(TOP_SHIFT_SIGNOFF_DIR)
HANDOFF_IR_MAPS = $(foreach run,$(HANDOFF_IR_RUNS),$(HANDOFF_DIR)/ir/$(word 2,$(subst :, ,$(run)))_$(firstword $(subst :, ,$(run)))_drop.png)
$(HANDOFF_DIR)/ir/summary.txt $(HANDOFF_IR_MAPS) &: $(foreach run,$(HANDOFF_IR_RUNS),$(lastword $(subst :, ,$(run)))/./report.json) \
    scripts/handoff_ir.py | $(HANDOFF_DIR)/ir
	$(HANDOFF_PYTHON) scripts/handoff_ir.py --out $(HANDOFF_DIR)/ir $(HANDOFF_IR_RUNS)

# Pin map of the top's abstract
$(HANDOFF_DIR)/pins/$(HANDOFF_RUN)-pins.png: $(HANDOFF_DIR)/lef/fpc_top.lef scripts/handoff_pins.py | $(HANDOFF_DIR)/pins
	$(HANDOFF_PYTHON) scripts/handoff_pins.py --lef $< --picture $@ --table $(HANDOFF_DIR)/pins/fpc_top_pins.txt \
	  --title "fpc_top pins, run $(HANDOFF_RUN)"

# List every file with its source, and hold the GDS to what sign-off read
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --out $@ \
	  --level fpc_tile=$(TILE_DIR):$(TILE_SIGNOFF_DIR) --level fpc_top=$(HANDOFF_TOP_DIR):$(TOP_SIGNOFF_DIR)

# Read every stand-alone file back and compare with sign-off's slack
handoff-check: $(HANDOFF_CHECKS) scripts/handoff_sdc_check.py
	$(PYTHON) scripts/handoff_sdc_check.py --handoff $(HANDOFF_DIR) \
	  --signoff fpc_tile=$(TILE_SIGNOFF_DIR) --signoff fpc_top=$(TOP_SIGNOFF_DIR)
