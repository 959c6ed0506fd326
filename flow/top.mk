# Top flow

TOP_DIR ?= build/fpc_top
TOP_HASH := $(TOP_DIR)/hash
TOP_LOGS := $(TOP_DIR)/logs
TOP_THREADS := $(FLOW_THREADS)
TOP_CLOCK_PS := 1111
TOP_PLACE_DENSITY ?= 0.35
TOP_CHAINS := 6
TOP_CTS_ROOT_BUF := BUFx12_ASAP7_75t_L
TOP_CTS_BUFS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_HOLD_MARGIN := 10
TOP_HOLD_BUFFER_PERCENT := 60
TOP_SETUP_ITERATIONS := 100
TOP_GRT_ADJUSTMENT := 0.10

# Rip-up rounds of global routing
# Two long test nets at the west edge, between repeaters in two channels, stayed on M3 over
# tile w1 with 10 rounds (526 overflows), while M7 above the tile was 6% used.
TOP_GRT_ITERATIONS := 50
TOP_GRT_SLEW_MARGIN := 20

# Layers: M8 and M9 carry only the power grid
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

# Constraints: the flow file when it exists, else the functional mode
TOP_SDC ?= $(firstword $(wildcard constraints/fpc_top_flow.sdc) constraints/fpc_top_func.sdc)

# Sources from the design description, globs expanded
TOP_RTL ?= $(shell $(PYTHON) -c 'import glob, json; print(" ".join(f for p in json.load(open("designs/fpc_top.json"))["files"] for f in sorted(glob.glob(p))))')

# Tile views, written from the tile's latest database
TILE_DIR ?= build/fpc_tile
TILE_VIEWS ?= $(TILE_DIR)/views
TILE_VIEW_SOURCE ?= $(firstword $(wildcard $(TILE_DIR)/6_final.odb $(TILE_DIR)/5_route.odb $(TILE_DIR)/4_cts.odb $(TILE_DIR)/3_place.odb))
TILE_VIEW_SPEF ?= $(if $(findstring 6_final,$(TILE_VIEW_SOURCE)),$(wildcard $(TILE_DIR)/6_final.spef))
TILE_VIEW_PROPAGATED := $(if $(findstring 3_place,$(TILE_VIEW_SOURCE)),0,1)
TOP_TILE_LEF := $(TILE_VIEWS)/fpc_tile.lef
TOP_TILE_LIBS := $(foreach corner,SS TT FF,$(TILE_VIEWS)/fpc_tile_$(corner).lib)

TOP_ENV := $(FLOW_ENV) \
  THREADS=$(TOP_THREADS) \
  FLOW_SDC=$(TOP_SDC) \
  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  TILE_LEF=$(TOP_TILE_LEF) \
  TILE_LIB_SS=$(TILE_VIEWS)/fpc_tile_SS.lib \
  TILE_LIB_FF=$(TILE_VIEWS)/fpc_tile_FF.lib

$(TOP_HASH) $(TOP_LOGS) $(TOP_DIR)/reports:
	mkdir -p $@

# Stage hash: $(1) stage, $(2) input files, $(3) settings
define top_hash
$(TOP_HASH)/$(1).sha: FORCE $(2) | $(TOP_HASH)
	@$(PYTHON) flow/stamp.py $$@ $(2) $(foreach setting,$(3),--setting "$(setting)=$($(setting))")
endef

# Run one stage: $(1) log name, $(2) command
define top_run
$(TOP_ENV) $(2) > $(TOP_LOGS)/$(1).log 2>&1 || (tail -30 $(TOP_LOGS)/$(1).log; exit 1)
endef


# Tile views, one openroad session for each corner
TILE_VIEW_LIBS_SS := $(WC_NLDM_LIB_FILES)
TILE_VIEW_LIBS_TT := $(TC_NLDM_LIB_FILES)
TILE_VIEW_LIBS_FF := $(BC_NLDM_LIB_FILES)
# The tile database is hashed but is no prerequisite, so that asking for the
# views never starts the tile flow.
$(TOP_HASH)/tile_views.sha: FORCE | $(TOP_HASH)
	@test -n "$(TILE_VIEW_SOURCE)" || (echo "views: no tile database in $(TILE_DIR)"; exit 1)
	@$(PYTHON) flow/stamp.py $@ $(TILE_VIEW_SOURCE) $(TILE_VIEW_SPEF) flow/views.tcl \
	  --setting "TILE_VIEW_PROPAGATED=$(TILE_VIEW_PROPAGATED)"
$(TOP_TILE_LEF) $(TOP_TILE_LIBS) &: $(TOP_HASH)/tile_views.sha | $(TOP_LOGS)
	@for corner in SS TT FF; do \
	  echo "views: $$corner from $(TILE_VIEW_SOURCE)"; \
	  case $$corner in SS) libs="$(TILE_VIEW_LIBS_SS)";; TT) libs="$(TILE_VIEW_LIBS_TT)";; FF) libs="$(TILE_VIEW_LIBS_FF)";; esac; \
	  $(TOP_ENV) VIEW_LEVEL=tile STAGE_INPUT=$(TILE_VIEW_SOURCE) VIEWS_DIR=$(TILE_VIEWS) VIEW_CORNER=$$corner \
	    VIEW_LIBS="$$libs" VIEW_SPEF="$(TILE_VIEW_SPEF)" VIEW_PROPAGATED=$(TILE_VIEW_PROPAGATED) \
	    VIEW_LEF=$$(test $$corner = SS && echo 1 || echo 0) \
	    $(OPENROAD) -exit -no_init flow/views.tcl > $(TOP_LOGS)/tile_views_$$corner.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/tile_views_$$corner.log; exit 1); \
	done


# Synthesis of the top's own logic, the tiles as black boxes
$(eval $(call top_hash,1_synth,$(TOP_RTL) flow/top_synth.tcl flow/synth_map.tcl,TOP_CLOCK_PS SYNTH_DONT_USE WC_NLDM_LIB_FILES))
$(TOP_DIR)/1_synth.v: $(TOP_HASH)/1_synth.sha | $(TOP_LOGS)
	@echo "top: synthesis"
	@$(call top_run,1_synth,STAGE_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" CLOCK_PS=$(TOP_CLOCK_PS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" DFF_LIB="$(word 1,$(WC_NLDM_DFF_LIB_FILE))" \
	  ABC_DRIVER="$(ABC_DRIVER_CELL)" ABC_LOAD=$(ABC_LOAD_IN_FF) \
	  TIEHI="$(TIEHI_CELL_AND_PORT)" TIELO="$(TIELO_CELL_AND_PORT)" MIN_BUF="$(MIN_BUF_CELL_AND_PORTS)" \
	  $(YOSYS) -c flow/top_synth.tcl)
	@grep " cells$$\|Chip area" $(TOP_DIR)/1_synth_stat.txt

# Die, tiles and rows
$(eval $(call top_hash,2_1_floorplan,$(TOP_DIR)/1_synth.v $(TOP_TILE_LEF) flow/top_floorplan.tcl,FLOW_LEFS))
$(TOP_DIR)/2_1_floorplan.odb: $(TOP_HASH)/2_1_floorplan.sha
	@echo "top: floorplan"
	@$(call top_run,2_1_floorplan,STAGE_INPUT=$(TOP_DIR)/1_synth.v STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init flow/top_floorplan.tcl)
	@grep "^floorplan" $(TOP_LOGS)/2_1_floorplan.log

# Scan flop swap, the test clock controller and the reset synchronizer left out
TOP_SCAN_EXCLUDE := u_test_clock_ctrl. u_reset_ctrl.u_sync.
$(eval $(call top_hash,2_1_scan,$(TOP_DIR)/2_1_floorplan.odb flow/top_scan_swap.py,TOP_SCAN_EXCLUDE))
$(TOP_DIR)/2_1_scan.odb: $(TOP_HASH)/2_1_scan.sha
	@echo "top: scan swap"
	@$(call top_run,2_1_scan,STAGE_INPUT=$(TOP_DIR)/2_1_floorplan.odb STAGE_OUTPUT=$@ \
	  SCAN_ENABLE_NET=shift_enable SCAN_EXCLUDE="$(TOP_SCAN_EXCLUDE)" \
	  $(OPENROAD) -python -exit flow/top_scan_swap.py)
	@grep "^scan_swap" $(TOP_LOGS)/2_1_scan.log

# Pins
$(eval $(call top_hash,2_2_pins,$(TOP_DIR)/2_1_scan.odb flow/top_pins.py,))
$(TOP_DIR)/2_2_pins.odb: $(TOP_HASH)/2_2_pins.sha
	@echo "top: pins"
	@$(call top_run,2_2_pins,STAGE_INPUT=$(TOP_DIR)/2_1_scan.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -python -exit flow/top_pins.py)
	@grep "^pins" $(TOP_LOGS)/2_2_pins.log

# Taps and power grid
$(eval $(call top_hash,2_3_pdn,$(TOP_DIR)/2_2_pins.odb flow/top_pdn.tcl,))
$(TOP_DIR)/2_3_pdn.odb: $(TOP_HASH)/2_3_pdn.sha
	@echo "top: power grid"
	@$(call top_run,2_3_pdn,STAGE_INPUT=$(TOP_DIR)/2_2_pins.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init flow/top_pdn.tcl)
	@grep "^pdn\|PSM-0040\|PSM-0069" $(TOP_LOGS)/2_3_pdn.log

# Spine regions
$(eval $(call top_hash,2_floorplan,$(TOP_DIR)/2_3_pdn.odb flow/top_spine.py,))
$(TOP_DIR)/2_floorplan.odb: $(TOP_HASH)/2_floorplan.sha
	@echo "top: spine regions"
	@$(call top_run,2_4_spine,STAGE_INPUT=$(TOP_DIR)/2_3_pdn.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -python -exit flow/top_spine.py)
	@grep "^spine" $(TOP_LOGS)/2_4_spine.log

# Global placement
$(eval $(call top_hash,3_1_gplace,$(TOP_DIR)/2_floorplan.odb flow/top_load.tcl flow/top_gplace.tcl $(TOP_SDC) $(TOP_TILE_LIBS),TOP_PLACE_DENSITY TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS FLOW_DONT_USE))
$(TOP_DIR)/3_1_gplace.odb: $(TOP_HASH)/3_1_gplace.sha
	@echo "top: global placement"
	@$(call top_run,3_1_gplace,STAGE_INPUT=$(TOP_DIR)/2_floorplan.odb STAGE_OUTPUT=$@ PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  $(OPENROAD) -exit -no_init flow/top_gplace.tcl)

# Scan stitching
TOP_STITCH_SCRIPT ?= flow/top_scan_stitch.py
$(eval $(call top_hash,3_1_stitch,$(TOP_DIR)/3_1_gplace.odb $(TOP_STITCH_SCRIPT) flow/scan_chains.py,TOP_CHAINS))
$(TOP_DIR)/3_1_stitch.odb: $(TOP_HASH)/3_1_stitch.sha
	@echo "top: scan stitching"
	@$(call top_run,3_1_stitch,STAGE_INPUT=$(TOP_DIR)/3_1_gplace.odb STAGE_OUTPUT=$@ \
	  CHAINS=$(TOP_CHAINS) FIRST_CHAIN=64 ASYNC_PORTS=rst_n CLOCK_TAP=u_tap_top.u_combine CHAIN_FILE=$(TOP_DIR)/scan_chains.txt \
	  $(OPENROAD) -python -exit $(TOP_STITCH_SCRIPT))
	@grep "^scan_stitch" $(TOP_LOGS)/3_1_stitch.log

# Port buffers and repair
$(eval $(call top_hash,3_2_resize,$(TOP_DIR)/3_1_stitch.odb flow/top_load.tcl flow/top_resize.tcl $(TOP_SDC) $(TOP_TILE_LIBS),FLOW_DONT_USE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT))
$(TOP_DIR)/3_2_resize.odb: $(TOP_HASH)/3_2_resize.sha
	@echo "top: repair"
	@$(call top_run,3_2_resize,STAGE_INPUT=$(TOP_DIR)/3_1_stitch.odb STAGE_OUTPUT=$@ \
	  TIEHI="$(TIEHI_CELL_AND_PORT)" TIELO="$(TIELO_CELL_AND_PORT)" \
	  $(OPENROAD) -exit -no_init flow/top_resize.tcl)

# Detailed placement
$(eval $(call top_hash,3_place,$(TOP_DIR)/3_2_resize.odb flow/top_load.tcl flow/top_dplace.tcl,))
$(TOP_DIR)/3_place.odb: $(TOP_HASH)/3_place.sha
	@echo "top: detailed placement"
	@$(call top_run,3_3_detail,STAGE_INPUT=$(TOP_DIR)/3_2_resize.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init flow/top_dplace.tcl)

# Placed timing, worst paths and cell counts
$(eval $(call top_hash,3_report,$(TOP_DIR)/3_place.odb flow/top_load.tcl flow/top_report.tcl $(TOP_SDC) $(TOP_TILE_LIBS),))
$(TOP_DIR)/reports/3_place_timing.txt: $(TOP_HASH)/3_report.sha | $(TOP_DIR)/reports
	@echo "top: placed report"
	@$(call top_run,3_report,STAGE_INPUT=$(TOP_DIR)/3_place.odb REPORT_DIR=$(TOP_DIR)/reports STAGE=3_place \
	  $(OPENROAD) -exit -no_init flow/top_report.tcl)
	@grep "^report" $(TOP_LOGS)/3_report.log

# Layout picture
$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb flow/top_image.tcl
	@echo "top: picture"
	@$(call top_run,3_image,STAGE_INPUT=$(TOP_DIR)/3_place.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/top_image.tcl)

$(TOP_DIR)/4_cts.png: $(TOP_DIR)/4_cts.odb flow/top_image.tcl
	@echo "top: picture"
	@$(call top_run,4_image,STAGE_INPUT=$(TOP_DIR)/4_cts.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/top_image.tcl)

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/top_image.tcl
	@echo "top: picture"
	@$(call top_run,6_image,STAGE_INPUT=$(TOP_DIR)/6_final.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/top_image.tcl)

# Bump feed points for the IR analysis
$(TOP_DIR)/bump_sources.toml: $(TOP_DIR)/2_floorplan.odb flow/top_bump_sources.py
	@echo "top: bump sources"
	@$(call top_run,bump_sources,STAGE_INPUT=$(TOP_DIR)/2_floorplan.odb SOURCES=$@ \
	  $(OPENROAD) -python -exit flow/top_bump_sources.py)
	@grep "^bumps" $(TOP_LOGS)/bump_sources.log

# Back end: clock tree, routing, extraction and stream-out
TOP_BACK := REPORT_DIR=$(TOP_DIR)/reports HOLD_MARGIN=$(TOP_HOLD_MARGIN) SETUP_ITERATIONS=$(TOP_SETUP_ITERATIONS) HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) LOAD_SCRIPT=flow/top_load.tcl
$(eval $(call top_hash,4_cts,$(TOP_DIR)/3_place.odb flow/top_load.tcl flow/top_cts.tcl flow/top_clock_report.tcl $(TOP_SDC) $(TOP_TILE_LIBS),TOP_CTS_ROOT_BUF TOP_CTS_BUFS TOP_HOLD_MARGIN TOP_SETUP_ITERATIONS TOP_HOLD_BUFFER_PERCENT))
$(TOP_DIR)/4_cts.odb: $(TOP_HASH)/4_cts.sha | $(TOP_DIR)/reports
	@echo "top: clock tree"
	@$(call top_run,4_cts,$(TOP_BACK) STAGE_INPUT=$(TOP_DIR)/3_place.odb STAGE_OUTPUT=$@ \
	  CTS_ROOT_BUF=$(TOP_CTS_ROOT_BUF) CTS_BUFS="$(TOP_CTS_BUFS)" \
	  $(OPENROAD) -exit -no_init flow/top_cts.tcl)
	@grep "^worst slack\|^tns" $(TOP_LOGS)/4_cts.log | tail -3

$(eval $(call top_hash,5_1_grt,$(TOP_DIR)/4_cts.odb flow/top_load.tcl flow/load_built.tcl flow/top_global_route.tcl flow/top_clock_report.tcl $(TOP_SDC) $(TOP_TILE_LIBS),TOP_GRT_ADJUSTMENT TOP_GRT_ITERATIONS TOP_GRT_SLEW_MARGIN TOP_HOLD_MARGIN TOP_SETUP_ITERATIONS TOP_SIGNAL_LAYERS))
$(TOP_DIR)/5_1_grt.odb: $(TOP_HASH)/5_1_grt.sha | $(TOP_DIR)/reports
	@echo "top: global routing"
	@$(call top_run,5_1_grt,$(TOP_BACK) STAGE_INPUT=$(TOP_DIR)/4_cts.odb STAGE_OUTPUT=$@ \
	  GRT_LAYERS=$(TOP_SIGNAL_LAYERS) GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) GRT_SLEW_MARGIN=$(TOP_GRT_SLEW_MARGIN) \
	  $(OPENROAD) -exit -no_init flow/top_global_route.tcl)
	@grep "^worst slack\|^tns\|Total overflow\|GRT-0096" $(TOP_LOGS)/5_1_grt.log | tail -5

$(eval $(call top_hash,5_route,$(TOP_DIR)/5_1_grt.odb flow/top_load.tcl flow/load_built.tcl flow/detail_route.tcl,TOP_SIGNAL_LAYERS))
$(TOP_DIR)/5_route.odb: $(TOP_HASH)/5_route.sha | $(TOP_DIR)/reports
	@echo "top: detailed routing"
	@$(call top_run,5_route,$(TOP_BACK) STAGE_INPUT=$(TOP_DIR)/5_1_grt.odb STAGE_OUTPUT=$@ FILL_CELLS="$(FILL_CELLS)" \
	  $(OPENROAD) -exit -no_init flow/detail_route.tcl)
	@grep "DRT-0199\|violations\|ANT-0002" $(TOP_LOGS)/5_route.log | tail -4

# Timing ECO: extraction in a session of its own, then slew repair, hold buffers and threshold swaps, routed again
# A second round, on the extraction of the first, steps up the drivers of over-limit nets alone.
# The hold margin covers the 7 ps by which flat timing read hold from a tile's result outputs
# into the spine worse than sign-off did on the tile's view, the 4 to 5 ps by which sign-off
# read the final top's hold below this stage's routed figure, and the 5 ps that routing the
# round's buffers took: at a margin of 12 the flat top missed hold by 4.2 ps at FF.
TOP_ECO_HOLD_MARGIN := 22
TOP_ECO_SETUP_MARGIN := 6
TOP_ECO_SLEW_MARGIN := 10
TOP_ECO_CAP_MARGIN := 10
# The first round routes every net again in detail (flow/top_eco.tcl). Routing only the round's
# nets, with 2,325 new or resized cells, stopped on DRT-1231 at a pin of a net that the round had
# not touched (u_spine_row3.g_side[0].record[28]$_DFF_P_/SE), as the tile's ECO had. The second
# round changes a few drivers and routes only their nets.
TOP_ECO_ROUTE_ALL := 1
TOP_ECO_SETTINGS := TOP_ECO_HOLD_MARGIN TOP_ECO_SETUP_MARGIN TOP_ECO_SLEW_MARGIN TOP_ECO_CAP_MARGIN TOP_SIGNAL_LAYERS TOP_ECO_ROUTE_ALL
TOP_ECO_ENV = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) FILL_CELLS="$(FILL_CELLS)"

# $(1) round's stage, $(2) its input stage, $(3) 1 to repair timing and slew, 0 to step up the drivers of over-limit nets
# and swap thresholds on setup misses alone, $(4) 1 to route every net again in detail
define top_eco_round
$$(eval $$(call top_hash,$(1)_extract,$(TOP_DIR)/$(2).odb flow/top_load.tcl flow/load_built.tcl flow/extract.tcl $(TOP_SDC) $(TOP_TILE_LIBS),))
$(TOP_DIR)/$(2).spef: $(TOP_HASH)/$(1)_extract.sha
	@echo "top: extraction of $(2)"
	@$$(call top_run,$(1)_extract,$(TOP_BACK) STAGE_INPUT=$(TOP_DIR)/$(2).odb SPEF_OUTPUT=$$@ \
	  $(OPENROAD) -exit -no_init flow/extract.tcl)

$$(eval $$(call top_hash,$(1),$(TOP_DIR)/$(2).odb $(TOP_DIR)/$(2).spef flow/top_load.tcl flow/load_built.tcl flow/top_eco.tcl flow/eco_route.tcl flow/upsize_slew.tcl $(TOP_SDC) $(TOP_TILE_LIBS),$(TOP_ECO_SETTINGS)))
$(TOP_DIR)/$(1).odb: $(TOP_HASH)/$(1).sha | $(TOP_DIR)/reports
	@echo "top: ECO round $(1)"
	@$$(call top_run,$(1),$(TOP_BACK) STAGE_INPUT=$(TOP_DIR)/$(2).odb STAGE_OUTPUT=$$@ ECO_SPEF=$(TOP_DIR)/$(2).spef \
	  ECO_NAME=$(1) ECO_TIMING=$(3) TOP_ECO_ROUTE_ALL=$(4) $(TOP_ECO_ENV) $(OPENROAD) -exit -no_init flow/top_eco.tcl)
	@grep "^eco" $(TOP_LOGS)/$(1).log
endef
$(eval $(call top_eco_round,5_2_eco,5_route,1,$(TOP_ECO_ROUTE_ALL)))
$(eval $(call top_eco_round,5_3_eco,5_2_eco,0,0))

$(eval $(call top_hash,6_final,$(TOP_DIR)/5_3_eco.odb flow/top_load.tcl flow/load_built.tcl flow/final.tcl $(TOP_SDC) $(TOP_TILE_LIBS),))
$(TOP_DIR)/6_final.odb: $(TOP_HASH)/6_final.sha | $(TOP_DIR)/reports
	@echo "top: final"
	@$(call top_run,6_final,$(TOP_BACK) STAGE_INPUT=$(TOP_DIR)/5_3_eco.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init flow/final.tcl)
	@grep "^final" $(TOP_LOGS)/6_final.log

$(eval $(call top_hash,6_gds,$(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds flow/gds.mk,))
$(TOP_DIR)/6_final.gds: $(TOP_HASH)/6_gds.sha
	@echo "top: GDS"
	@$(call stream_gds,fpc_top,$(TOP_DIR),$(TOP_LOGS)/6_gds.log,$(TILE_DIR)/6_final.gds,$(TOP_TILE_LEF))


# Top views, one openroad session for each corner, with the tile's view of that corner
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/fpc_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/fpc_top_$(corner).lib)
$(TOP_VIEW_FILES) &: $(TOP_DIR)/6_final.odb flow/views.tcl $(TOP_TILE_LIBS) | $(TOP_LOGS)
	@for corner in SS TT FF; do \
	  echo "top views: $$corner"; \
	  case $$corner in SS) libs="$(TILE_VIEW_LIBS_SS)";; TT) libs="$(TILE_VIEW_LIBS_TT)";; FF) libs="$(TILE_VIEW_LIBS_FF)";; esac; \
	  $(TOP_ENV) VIEW_LEVEL=top STAGE_INPUT=$(TOP_DIR)/6_final.odb VIEWS_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner \
	    VIEW_LIBS="$$libs $(TILE_VIEWS)/fpc_tile_$$corner.lib" VIEW_SPEF=$(TOP_DIR)/6_final.spef \
	    VIEW_LEF=$$(test $$corner = SS && echo 1 || echo 0) \
	    $(OPENROAD) -exit -no_init flow/views.tcl > $(TOP_LOGS)/top_views_$$corner.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/top_views_$$corner.log; exit 1); \
	done

.PHONY: top-eco tile-views top-synth top-floorplan top-place top-report top-image top-sources top-check top-cts-image top-cts top-grt top-route top-final top-gds top-final-image top-views
tile-views: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-report: $(TOP_DIR)/reports/3_place_timing.txt
top-image: $(TOP_DIR)/3_place.png
top-cts-image: $(TOP_DIR)/4_cts.png
top-final-image: $(TOP_DIR)/6_final.png
top-views: $(TOP_VIEW_FILES)
top-sources: $(TOP_DIR)/bump_sources.toml
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# Floorplan check of the placed top
top-check: $(TOP_DIR)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_top_floorplan.py $(TOP_DIR)/3_place.odb
