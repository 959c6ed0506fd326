# Release 1.1: functional ECO on release 1.0's routed top
#
# The frozen design (rtl/, tb/, model/, tests/cases/) stays as release 1.0 left it. The patches
# in eco/ apply to a copy under build/eco/src, which the ECO's synthesis, bench and sign-off read.

ECO_SRC := build/eco/src
ECO_HASH := build/eco/hash
ECO_PATCHES := $(foreach name,rtl model tb cases,$(wildcard eco/$(name).patch))
ECO_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*))

$(ECO_HASH):
	mkdir -p $@

$(ECO_HASH)/src.sha: FORCE $(ECO_PATCHES) $(ECO_FROZEN) scripts/eco_src.sh | $(ECO_HASH)
	@$(PYTHON) flow/stamp.py $@ $(ECO_PATCHES) $(ECO_FROZEN) scripts/eco_src.sh

$(ECO_SRC)/applied: $(ECO_HASH)/src.sha
	@bash scripts/eco_src.sh $(ECO_SRC) $(ECO_PATCHES)
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL, the reference of the ECO's equivalence check and of its cell count
ECO_DIR := build/fpc_top_eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fpc_top_eco.json"))["files"]))')

$(ECO_LOGS) $(ECO_DIR)/reports:
	mkdir -p $@

$(ECO_HASH)/1_synth.sha: FORCE $(ECO_SRC)/applied designs/fpc_top_eco.json flow/top_synth.tcl flow/synth_map.tcl | $(ECO_HASH)
	@$(PYTHON) flow/stamp.py $@ $(ECO_RTL) designs/fpc_top_eco.json flow/top_synth.tcl flow/synth_map.tcl \
	  --setting "TOP_CLOCK_PS=$(TOP_CLOCK_PS)" --setting "SYNTH_DONT_USE=$(SYNTH_DONT_USE)" --setting "WC_NLDM_LIB_FILES=$(WC_NLDM_LIB_FILES)"

$(ECO_DIR)/1_synth.v: $(ECO_HASH)/1_synth.sha | $(ECO_LOGS)
	@echo "eco: synthesis of the patched RTL"
	@$(TOP_ENV) STAGE_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" CLOCK_PS=$(TOP_CLOCK_PS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" DFF_LIB="$(word 1,$(WC_NLDM_DFF_LIB_FILE))" \
	  ABC_DRIVER="$(ABC_DRIVER_CELL)" ABC_LOAD=$(ABC_LOAD_IN_FF) \
	  TIEHI="$(TIEHI_CELL_AND_PORT)" TIELO="$(TIELO_CELL_AND_PORT)" MIN_BUF="$(MIN_BUF_CELL_AND_PORTS)" \
	  $(YOSYS) -c flow/top_synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 || (tail -30 $(ECO_LOGS)/1_synth.log; exit 1)
	@grep " cells$$\|Chip area" $(ECO_DIR)/1_synth_stat.txt

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/1_synth.v

# The change on release 1.0's routed top: new cells in free sites beside their nets, nothing
# placed moved, the touched nets routed again
ECO_START := $(TOP_DIR)/6_final
$(ECO_HASH)/7_1_func.sha: FORCE $(ECO_START).odb $(ECO_START).spef flow/top_load.tcl flow/load_built.tcl flow/top_func_eco.py $(TOP_SDC) $(TOP_TILE_LIBS) | $(ECO_HASH)
	@$(PYTHON) flow/stamp.py $@ $(ECO_START).odb $(ECO_START).spef flow/top_load.tcl flow/load_built.tcl flow/top_func_eco.py $(TOP_SDC) $(TOP_TILE_LIBS) \
	  --setting "TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS)"

$(ECO_DIR)/7_1_func.odb: $(ECO_HASH)/7_1_func.sha | $(ECO_LOGS) $(ECO_DIR)/reports
	@echo "eco: selective counter clear on the routed top"
	@$(TOP_ENV) $(TOP_BACK) REPORT_DIR=$(ECO_DIR)/reports STAGE_INPUT=$(ECO_START).odb STAGE_OUTPUT=$@ ECO_SPEF=$(ECO_START).spef \
	  FILL_CELLS="$(FILL_CELLS)" $(OPENROAD) -python -exit flow/top_func_eco.py > $(ECO_LOGS)/7_1_func.log 2>&1 \
	  || (tail -30 $(ECO_LOGS)/7_1_func.log; exit 1)
	@grep "^func_eco" $(ECO_LOGS)/7_1_func.log | grep -v "  removed"

# Extraction of the changed top in a session of its own
$(ECO_HASH)/7_1_extract.sha: FORCE $(ECO_DIR)/7_1_func.odb flow/load_built.tcl flow/extract.tcl | $(ECO_HASH)
	@$(PYTHON) flow/stamp.py $@ $(ECO_DIR)/7_1_func.odb flow/load_built.tcl flow/extract.tcl

$(ECO_DIR)/7_1_func.spef: $(ECO_HASH)/7_1_extract.sha | $(ECO_LOGS)
	@echo "eco: extraction"
	@$(TOP_ENV) $(TOP_BACK) STAGE_INPUT=$(ECO_DIR)/7_1_func.odb SPEF_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init flow/extract.tcl > $(ECO_LOGS)/7_1_extract.log 2>&1 || (tail -30 $(ECO_LOGS)/7_1_extract.log; exit 1)

# Final database, netlist, parasitics and GDS of the changed top, and its views
$(ECO_HASH)/6_final.sha: FORCE $(ECO_DIR)/7_1_func.odb flow/top_load.tcl flow/load_built.tcl flow/final.tcl $(TOP_SDC) $(TOP_TILE_LIBS) | $(ECO_HASH)
	@$(PYTHON) flow/stamp.py $@ $(ECO_DIR)/7_1_func.odb flow/top_load.tcl flow/load_built.tcl flow/final.tcl $(TOP_SDC) $(TOP_TILE_LIBS)

$(ECO_DIR)/6_final.odb: $(ECO_HASH)/6_final.sha | $(ECO_LOGS) $(ECO_DIR)/reports
	@echo "eco: final"
	@$(TOP_ENV) $(TOP_BACK) REPORT_DIR=$(ECO_DIR)/reports STAGE_INPUT=$(ECO_DIR)/7_1_func.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init flow/final.tcl > $(ECO_LOGS)/6_final.log 2>&1 || (tail -30 $(ECO_LOGS)/6_final.log; exit 1)
	@grep "^final" $(ECO_LOGS)/6_final.log

$(ECO_HASH)/6_gds.sha: FORCE $(ECO_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/gds.mk | $(ECO_HASH)
	@$(PYTHON) flow/stamp.py $@ $(ECO_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/gds.mk

$(ECO_DIR)/6_final.gds: $(ECO_HASH)/6_gds.sha
	@echo "eco: GDS"
	@$(call stream_gds,fpc_top,$(ECO_DIR),$(ECO_LOGS)/6_gds.log,$(TILE_DIR)/6_final.gds,$(TOP_TILE_LEF))

ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_FILES := $(ECO_VIEWS)/fpc_top.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/fpc_top_$(corner).lib)
$(ECO_VIEW_FILES) &: $(ECO_DIR)/6_final.odb flow/views.tcl $(TOP_TILE_LIBS) | $(ECO_LOGS)
	@for corner in SS TT FF; do \
	  echo "eco views: $$corner"; \
	  case $$corner in SS) libs="$(TILE_VIEW_LIBS_SS)";; TT) libs="$(TILE_VIEW_LIBS_TT)";; FF) libs="$(TILE_VIEW_LIBS_FF)";; esac; \
	  $(TOP_ENV) VIEW_LEVEL=top STAGE_INPUT=$(ECO_DIR)/6_final.odb VIEWS_DIR=$(ECO_VIEWS) VIEW_CORNER=$$corner \
	    VIEW_LIBS="$$libs $(TILE_VIEWS)/fpc_tile_$$corner.lib" VIEW_SPEF=$(ECO_DIR)/6_final.spef \
	    VIEW_LEF=$$(test $$corner = SS && echo 1 || echo 0) \
	    $(OPENROAD) -exit -no_init flow/views.tcl > $(ECO_LOGS)/views_$$corner.log 2>&1 \
	    || (tail -30 $(ECO_LOGS)/views_$$corner.log; exit 1); \
	done

.PHONY: eco-route eco-final eco-gds eco-views
eco-route: $(ECO_DIR)/7_1_func.spef
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_VIEW_FILES)

# The project's own checks on the changed top
.PHONY: eco-check-final eco-fourstate eco-lines
eco-check-final: $(ECO_DIR)/6_final.odb
	$(OPENROAD) -python -exit -threads 2 scripts/check_top_floorplan.py $(ECO_DIR)/6_final.odb flow/top.mk \
	  $(TOP_DIR)/2_floorplan.odb signoff/fpc_top_eco.toml

eco-fourstate: $(ECO_SRC)/applied
	bash scripts/fourstate.sh $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# Picture of the change on the routed top
$(ECO_DIR)/eco.png: $(ECO_DIR)/6_final.odb flow/eco_image.py
	@echo "eco: picture"
	@STAGE_INPUT=$(ECO_DIR)/6_final.odb ECO_START_DB=$(ECO_START).odb IMAGE=$@ \
	  $(OPENROAD) -python -exit flow/eco_image.py > $(ECO_LOGS)/image.log 2>&1 || (tail -20 $(ECO_LOGS)/image.log; exit 1)
	@grep "^eco_image" $(ECO_LOGS)/image.log

.PHONY: eco-image
eco-image: $(ECO_DIR)/eco.png

# Setup, hold and slew of the eight clear lines on the final extraction, one session a corner
eco-lines: $(ECO_DIR)/6_final.odb
	@for corner in SS FF; do \
	  case $$corner in SS) libs="$(WC_NLDM_LIB_FILES)";; FF) libs="$(BC_NLDM_LIB_FILES)";; esac; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) LINES_CORNER=$$corner LINES_LIBS="$$libs $(TILE_VIEWS)/fpc_tile_$$corner.lib" \
	    LINES_DB=$(ECO_DIR)/6_final.odb LINES_SDC=constraints/fpc_top_func.sdc LINES_SPEF=$(ECO_DIR)/6_final.spef \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/eco_lines.tcl > $(ECO_LOGS)/lines_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/lines_$$corner.log; exit 1; }; \
	  grep "^eco_lines" $(ECO_LOGS)/lines_$$corner.log; \
	done
