# Tile flow
include flow/fpc_tile_settings.mk
TILE_SETTINGS := $(shell sed -n 's/^\(TILE_[A-Z_]*\) *=.*/\1/p' flow/fpc_tile_settings.mk)
export $(TILE_SETTINGS)

TILE_DIR ?= build/fpc_tile
TILE_HASH := $(TILE_DIR)/hash
TILE_LOGS := $(TILE_DIR)/logs
TILE_SDC ?= constraints/fpc_tile_flow.sdc

# Take the sources from the design description when it exists
ifneq ($(wildcard designs/fpc_tile.json),)
TILE_RTL ?= $(wildcard $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fpc_tile.json"))["files"]))'))
else
TILE_RTL ?= rtl/fpc_pkg.sv rtl/fpc_clk_gate.sv $(wildcard rtl/fpc_tile*.sv)
endif

TILE_ENV := $(FLOW_ENV) \
  DESIGN=fpc_tile \
  FLOW_SDC=$(TILE_SDC) \
  SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) \
  SCAN_ENABLE=scan_en \
  MAX_FANOUT=$(TILE_MAX_FANOUT)

$(TILE_HASH) $(TILE_LOGS) $(TILE_DIR)/reports:
	mkdir -p $@

# Stage hash: $(1) stage, $(2) input files, $(3) settings
define tile_hash
$(TILE_HASH)/$(1).sha: FORCE $(2) | $(TILE_HASH)
	@$(PYTHON) flow/stamp.py $$@ $(2) $(foreach setting,$(3),--setting "$(setting)=$($(setting))")
endef

# Synthesis
$(eval $(call tile_hash,1_synth,$(sort $(TILE_RTL)) flow/synth.tcl flow/synth_map.tcl,TILE_CLOCK_PS SYNTH_DONT_USE WC_NLDM_LIB_FILES))
$(TILE_DIR)/1_synth.v: $(TILE_HASH)/1_synth.sha | $(TILE_LOGS)
	@echo "tile: synthesis"
	@$(TILE_ENV) STAGE_DIR=$(TILE_DIR) RTL_FILES="$(TILE_RTL)" CLOCK_PS=$(TILE_CLOCK_PS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" DFF_LIB="$(word 1,$(WC_NLDM_DFF_LIB_FILE))" \
	  ABC_DRIVER="$(ABC_DRIVER_CELL)" ABC_LOAD=$(ABC_LOAD_IN_FF) \
	  TIEHI="$(TIEHI_CELL_AND_PORT)" TIELO="$(TIELO_CELL_AND_PORT)" MIN_BUF="$(MIN_BUF_CELL_AND_PORTS)" \
	  $(YOSYS) -c flow/synth.tcl > $(TILE_LOGS)/1_synth.log 2>&1 || (tail -30 $(TILE_LOGS)/1_synth.log; exit 1)
	@grep " cells$$\|Chip area" $(TILE_DIR)/1_synth_stat.txt

# Netlist import and scan swap
$(eval $(call tile_hash,2_1_netlist,$(TILE_DIR)/1_synth.v flow/read_netlist.tcl,FLOW_LEFS))
$(TILE_DIR)/2_1_netlist.odb: $(TILE_HASH)/2_1_netlist.sha
	@echo "tile: netlist"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/1_synth.v STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/read_netlist.tcl > $(TILE_LOGS)/2_1_netlist.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/2_1_netlist.log; exit 1)

$(eval $(call tile_hash,2_2_scan,$(TILE_DIR)/2_1_netlist.odb flow/scan_swap.py,))
$(TILE_DIR)/2_2_scan.odb: $(TILE_HASH)/2_2_scan.sha
	@echo "tile: scan swap"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/2_1_netlist.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -python -exit -threads $(FLOW_THREADS) flow/scan_swap.py > $(TILE_LOGS)/2_2_scan.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/2_2_scan.log; exit 1)
	@grep "^scan_swap" $(TILE_LOGS)/2_2_scan.log

# Outline, rows, tracks and taps
$(eval $(call tile_hash,2_3_floorplan,$(TILE_DIR)/2_2_scan.odb flow/tile_floorplan.tcl,TILE_UTILIZATION TILE_GROWTH TILE_ASPECT))
$(TILE_DIR)/2_3_floorplan.odb: $(TILE_HASH)/2_3_floorplan.sha
	@echo "tile: floorplan"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/2_2_scan.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/tile_floorplan.tcl > $(TILE_LOGS)/2_3_floorplan.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/2_3_floorplan.log; exit 1)
	@grep "^floorplan" $(TILE_LOGS)/2_3_floorplan.log

# Power grid
$(eval $(call tile_hash,2_4_pdn,$(TILE_DIR)/2_3_floorplan.odb flow/tile_pdn.tcl,))
$(TILE_DIR)/2_4_pdn.odb: $(TILE_HASH)/2_4_pdn.sha
	@echo "tile: power grid"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/2_3_floorplan.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/tile_pdn.tcl > $(TILE_LOGS)/2_4_pdn.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/2_4_pdn.log; exit 1)

# Pins, bus region and strip density
$(eval $(call tile_hash,2_floorplan,$(TILE_DIR)/2_4_pdn.odb flow/tile_pins.py,TILE_XBUS_WINDOW TILE_REGION_DENSITY TILE_CHAINS))
$(TILE_DIR)/2_floorplan.odb: $(TILE_HASH)/2_floorplan.sha
	@echo "tile: pins"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/2_4_pdn.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -python -exit -threads $(FLOW_THREADS) flow/tile_pins.py > $(TILE_LOGS)/2_5_pins.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/2_5_pins.log; exit 1)
	@grep "^pins" $(TILE_LOGS)/2_5_pins.log

# Global placement
$(eval $(call tile_hash,3_1_gplace,$(TILE_DIR)/2_floorplan.odb flow/load.tcl flow/global_place.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),TILE_PLACE_DENSITY TILE_MAX_FANOUT TILE_SIGNAL_LAYERS TILE_CLOCK_LAYERS FLOW_DONT_USE))
$(TILE_DIR)/3_1_gplace.odb: $(TILE_HASH)/3_1_gplace.sha
	@echo "tile: global placement"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/2_floorplan.odb STAGE_OUTPUT=$@ PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/global_place.tcl > $(TILE_LOGS)/3_1_gplace.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/3_1_gplace.log; exit 1)

# Clock gate copies, one for each cluster of a gate's registers
$(eval $(call tile_hash,3_2_gates,$(TILE_DIR)/3_1_gplace.odb flow/clock_gate_split.py,TILE_GATE_LOADS TILE_GATE_SPAN))
$(TILE_DIR)/3_2_gates.odb: $(TILE_HASH)/3_2_gates.sha
	@echo "tile: clock gate split"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/3_1_gplace.odb STAGE_OUTPUT=$@ \
	  GATE_LOADS=$(TILE_GATE_LOADS) GATE_SPAN=$(TILE_GATE_SPAN) \
	  $(OPENROAD) -python -exit -threads $(FLOW_THREADS) flow/clock_gate_split.py > $(TILE_LOGS)/3_2_gates.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/3_2_gates.log; exit 1)
	@grep "^clock_gate_split" $(TILE_LOGS)/3_2_gates.log

# Scan stitching
$(eval $(call tile_hash,3_2_stitch,$(TILE_DIR)/3_2_gates.odb flow/scan_stitch.py flow/scan_chains.py,TILE_CHAINS TILE_FREE_SQUARE))
$(TILE_DIR)/3_2_stitch.odb: $(TILE_HASH)/3_2_stitch.sha
	@echo "tile: scan stitching"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/3_2_gates.odb STAGE_OUTPUT=$@ CHAINS=$(TILE_CHAINS) FREE_SQUARE=$(TILE_FREE_SQUARE) \
	  CHAIN_FILE=$(TILE_DIR)/scan_chains.txt \
	  $(OPENROAD) -python -exit -threads $(FLOW_THREADS) flow/scan_stitch.py > $(TILE_LOGS)/3_2_stitch.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/3_2_stitch.log; exit 1)
	@grep "^scan_stitch" $(TILE_LOGS)/3_2_stitch.log

# Port buffers and repair
$(eval $(call tile_hash,3_3_resize,$(TILE_DIR)/3_2_stitch.odb flow/load.tcl flow/resize.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),FLOW_DONT_USE TILE_MAX_FANOUT TILE_CAP_MARGIN))
$(TILE_DIR)/3_3_resize.odb: $(TILE_HASH)/3_3_resize.sha
	@echo "tile: repair"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/3_2_stitch.odb STAGE_OUTPUT=$@ CAP_MARGIN=$(TILE_CAP_MARGIN) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/resize.tcl > $(TILE_LOGS)/3_3_resize.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/3_3_resize.log; exit 1)

# Detailed placement
$(eval $(call tile_hash,3_place,$(TILE_DIR)/3_3_resize.odb flow/load.tcl flow/detail_place.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),TILE_MAX_FANOUT))
$(TILE_DIR)/3_place.odb: $(TILE_HASH)/3_place.sha
	@echo "tile: detailed placement"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/3_3_resize.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/detail_place.tcl > $(TILE_LOGS)/3_4_detail.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/3_4_detail.log; exit 1)

# Clock tree, setup and hold repair
TILE_BACK_ENV = $(TILE_ENV) REPORT_DIR=$(TILE_DIR)/reports HOLD_MARGIN=$(TILE_HOLD_MARGIN) SETUP_MARGIN=$(TILE_SETUP_MARGIN) \
  SETUP_ITERATIONS=$(TILE_SETUP_ITERATIONS) CAP_MARGIN=$(TILE_CAP_MARGIN)
$(eval $(call tile_hash,4_cts,$(TILE_DIR)/3_place.odb flow/load.tcl flow/cts.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),TILE_CTS_ROOT_BUF TILE_CTS_BUFS TILE_CTS_BALANCE_PS TILE_HOLD_MARGIN TILE_SETUP_MARGIN TILE_SETUP_ITERATIONS FLOW_DONT_USE))
$(TILE_DIR)/4_cts.odb: $(TILE_HASH)/4_cts.sha | $(TILE_DIR)/reports
	@echo "tile: clock tree"
	@$(TILE_BACK_ENV) STAGE_INPUT=$(TILE_DIR)/3_place.odb STAGE_OUTPUT=$@ \
	  CTS_ROOT_BUF=$(TILE_CTS_ROOT_BUF) CTS_BUFS="$(TILE_CTS_BUFS)" CTS_BALANCE_PS=$(TILE_CTS_BALANCE_PS) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/cts.tcl > $(TILE_LOGS)/4_cts.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/4_cts.log; exit 1)
	@grep "^worst slack\|^tns" $(TILE_LOGS)/4_cts.log | tail -3

# Global routing
$(eval $(call tile_hash,5_1_grt,$(TILE_DIR)/4_cts.odb flow/load.tcl flow/load_built.tcl flow/global_route.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),TILE_GRT_ADJUSTMENT TILE_HOLD_MARGIN TILE_SETUP_MARGIN TILE_CAP_MARGIN TILE_SETUP_ITERATIONS TILE_SIGNAL_LAYERS))
$(TILE_DIR)/5_1_grt.odb: $(TILE_HASH)/5_1_grt.sha | $(TILE_DIR)/reports
	@echo "tile: global routing"
	@$(TILE_BACK_ENV) STAGE_INPUT=$(TILE_DIR)/4_cts.odb STAGE_OUTPUT=$@ \
	  GRT_LAYERS=$(TILE_SIGNAL_LAYERS) GRT_ADJUSTMENT=$(TILE_GRT_ADJUSTMENT) GRT_ITERATIONS=50 GRT_ALLOW_CONGESTION=0 \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/global_route.tcl > $(TILE_LOGS)/5_1_grt.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/5_1_grt.log; exit 1)
	@grep "^worst slack\|^tns\|Total overflow\|GRT-0096" $(TILE_LOGS)/5_1_grt.log | tail -5

# Detailed routing and fill
$(eval $(call tile_hash,5_route,$(TILE_DIR)/5_1_grt.odb flow/load.tcl flow/load_built.tcl flow/detail_route.tcl,TILE_SIGNAL_LAYERS))
$(TILE_DIR)/5_route.odb: $(TILE_HASH)/5_route.sha | $(TILE_DIR)/reports
	@echo "tile: detailed routing"
	@$(TILE_BACK_ENV) STAGE_INPUT=$(TILE_DIR)/5_1_grt.odb STAGE_OUTPUT=$@ FILL_CELLS="$(FILL_CELLS)" \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/detail_route.tcl > $(TILE_LOGS)/5_route.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/5_route.log; exit 1)
	@grep "DRT-0199\|violations\|ANT-0002" $(TILE_LOGS)/5_route.log | tail -4

# Timing ECO: extraction in a session of its own, then threshold swaps on the failing paths
$(eval $(call tile_hash,5_2_extract,$(TILE_DIR)/5_route.odb flow/load.tcl flow/load_built.tcl flow/extract.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),))
$(TILE_DIR)/5_route.spef: $(TILE_HASH)/5_2_extract.sha
	@echo "tile: extraction for the ECO"
	@$(TILE_BACK_ENV) STAGE_INPUT=$(TILE_DIR)/5_route.odb SPEF_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/extract.tcl > $(TILE_LOGS)/5_2_extract.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/5_2_extract.log; exit 1)

$(eval $(call tile_hash,5_2_eco,$(TILE_DIR)/5_route.odb $(TILE_DIR)/5_route.spef flow/load.tcl flow/load_built.tcl flow/tile_eco.tcl flow/eco_route.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),TILE_ECO_SETUP_MARGIN TILE_ECO_HOLD_MARGIN TILE_ECO_HOLD_REPAIR_MARGIN TILE_ECO_SLEW_MARGIN TILE_CAP_MARGIN TILE_ECO_ROUNDS TILE_ECO_ROUTE_ALL))
$(TILE_DIR)/5_2_eco.odb: $(TILE_HASH)/5_2_eco.sha | $(TILE_DIR)/reports
	@echo "tile: timing ECO"
	@$(TILE_BACK_ENV) STAGE_INPUT=$(TILE_DIR)/5_route.odb STAGE_OUTPUT=$@ ECO_SPEF=$(TILE_DIR)/5_route.spef \
	  ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) ECO_HOLD_REPAIR_MARGIN=$(TILE_ECO_HOLD_REPAIR_MARGIN) ECO_ROUNDS=$(TILE_ECO_ROUNDS) ECO_ROUTE_ALL=$(TILE_ECO_ROUTE_ALL) \
	  ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) FILL_CELLS="$(FILL_CELLS)" \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/tile_eco.tcl > $(TILE_LOGS)/5_2_eco.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/5_2_eco.log; exit 1)
	@grep "^eco" $(TILE_LOGS)/5_2_eco.log

# Extraction, hand-off netlist and parasitics
$(eval $(call tile_hash,6_final,$(TILE_DIR)/5_2_eco.odb flow/load.tcl flow/load_built.tcl flow/final.tcl $(TILE_SDC),))
$(TILE_DIR)/6_final.odb: $(TILE_HASH)/6_final.sha | $(TILE_DIR)/reports
	@echo "tile: final"
	@$(TILE_BACK_ENV) STAGE_INPUT=$(TILE_DIR)/5_2_eco.odb STAGE_OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/final.tcl > $(TILE_LOGS)/6_final.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/6_final.log; exit 1)
	@grep "^final" $(TILE_LOGS)/6_final.log

# Stream out
$(eval $(call tile_hash,6_gds,$(TILE_DIR)/6_final.odb flow/gds.mk,))
$(TILE_DIR)/6_final.gds: $(TILE_HASH)/6_gds.sha
	@echo "tile: GDS"
	@$(call stream_gds,fpc_tile,$(TILE_DIR),$(TILE_LOGS)/6_gds.log)

# Placed timing and congestion
$(eval $(call tile_hash,3_report,$(TILE_DIR)/3_place.odb flow/load.tcl flow/report.tcl $(TILE_SDC) $(wildcard constraints/fpc_tile_*.sdc),TILE_MAX_FANOUT))
$(TILE_DIR)/reports/3_place_timing.txt: $(TILE_HASH)/3_report.sha | $(TILE_DIR)/reports
	@echo "tile: placed report"
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/3_place.odb REPORT_DIR=$(TILE_DIR)/reports STAGE=3_place \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/report.tcl > $(TILE_LOGS)/3_report.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/3_report.log; exit 1)
	@grep "^report" $(TILE_LOGS)/3_report.log
	@grep -A11 "Final congestion report" $(TILE_LOGS)/3_report.log

# Layout picture
$(eval $(call tile_hash,3_image,$(TILE_DIR)/3_place.odb flow/save_image.py,))
$(TILE_DIR)/3_place.png: $(TILE_HASH)/3_image.sha
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/3_place.odb IMAGE=$@ \
	  $(OPENROAD) -python -exit flow/save_image.py > $(TILE_LOGS)/3_image.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/3_image.log; exit 1)
	@grep "^save_image" $(TILE_LOGS)/3_image.log

$(eval $(call tile_hash,6_image,$(TILE_DIR)/6_final.odb flow/save_image.py,))
$(TILE_DIR)/6_final.png: $(TILE_HASH)/6_image.sha
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/6_final.odb IMAGE=$@ \
	  $(OPENROAD) -python -exit flow/save_image.py > $(TILE_LOGS)/6_image.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/6_image.log; exit 1)
	@grep "^save_image" $(TILE_LOGS)/6_image.log

# Clock gate picture: every copy of one data gate of each table, with its registers
TILE_IMAGE_GATES = u_row_table.g_entry[5].u_data_gate u_column_table.g_entry[5].u_data_gate \
  u_single_list.g_entry[5].u_data_gate u_histogram.g_bin[20].u_count_gate
$(eval $(call tile_hash,6_gates_image,$(TILE_DIR)/6_final.odb flow/save_image.py,TILE_IMAGE_GATES))
$(TILE_DIR)/6_gates.png: $(TILE_HASH)/6_gates_image.sha
	@$(TILE_ENV) STAGE_INPUT=$(TILE_DIR)/6_final.odb IMAGE=$@ IMAGE_GATES="$(TILE_IMAGE_GATES)" \
	  $(OPENROAD) -python -exit flow/save_image.py > $(TILE_LOGS)/6_gates_image.log 2>&1 \
	  || (tail -30 $(TILE_LOGS)/6_gates_image.log; exit 1)
	@grep "^save_image" $(TILE_LOGS)/6_gates_image.log

.PHONY: tile-gates-image tile-synth tile-floorplan tile-gplace tile-place tile-report tile-image tile-check tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-final-image
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-gplace: $(TILE_DIR)/3_1_gplace.odb
tile-place: $(TILE_DIR)/3_place.odb
tile-report: $(TILE_DIR)/reports/3_place_timing.txt
tile-image: $(TILE_DIR)/3_place.png
tile-cts: $(TILE_DIR)/4_cts.odb
tile-grt: $(TILE_DIR)/5_1_grt.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-eco: $(TILE_DIR)/5_2_eco.odb
tile-final: $(TILE_DIR)/6_final.odb
tile-gds: $(TILE_DIR)/6_final.gds
tile-final-image: $(TILE_DIR)/6_final.png
tile-gates-image: $(TILE_DIR)/6_gates.png

# Floorplan and scan check of the placed tile
tile-check: $(TILE_DIR)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(TILE_DIR)/3_place.odb flow/fpc_tile_settings.mk
