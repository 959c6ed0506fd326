# Scan shift simulation
PYTHON ?= python3
SCAN_SIM_DIR ?= build/scansim

# Netlists: the signed-off ones when they exist, else the latest database
SCAN_SIM_TILE ?= $(firstword $(wildcard build/signoff/fpc_tile/layout/final.v build/fpc_tile/6_final.odb \
  build/fpc_tile/5_route.odb build/fpc_tile/4_cts.odb build/fpc_tile/3_place.odb))
SCAN_SIM_TOP ?= $(firstword $(wildcard build/signoff/fpc_top/layout/final.v build/fpc_top/6_final.odb \
  build/fpc_top/5_route.odb build/fpc_top/4_cts.odb build/fpc_top/3_place.odb build/fpc_top/1_synth.v))
SCAN_SIM_SEED ?= 1

# Chains from the hand-off scan definitions, which the simulation checks against the netlists
HANDOFF_DIR ?= build/handoff
SCAN_SIM_TILE_DEF ?= $(HANDOFF_DIR)/scan/fpc_tile.scan.def
SCAN_SIM_TOP_DEF ?= $(HANDOFF_DIR)/scan/fpc_top.scan.def

# Shift activity for the IR analysis
SCAN_VCD_SHIFTS ?= 100

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-vcd
scan-sim: scan-sim-tile scan-sim-top

scan-sim-tile: $(SCAN_SIM_TILE_DEF)
	$(PYTHON) scripts/scan_sim.py --tile "$(SCAN_SIM_TILE)" --tile-def $(SCAN_SIM_TILE_DEF) --seed $(SCAN_SIM_SEED) \
	  --out $(SCAN_SIM_DIR)/tile

scan-sim-top: $(SCAN_SIM_TILE_DEF) $(SCAN_SIM_TOP_DEF)
	$(PYTHON) scripts/scan_sim.py --tile "$(SCAN_SIM_TILE)" --top "$(SCAN_SIM_TOP)" --tile-def $(SCAN_SIM_TILE_DEF) \
	  --top-def $(SCAN_SIM_TOP_DEF) --seed $(SCAN_SIM_SEED) --out $(SCAN_SIM_DIR)/top

scan-vcd: $(SCAN_SIM_TILE_DEF)
	$(PYTHON) scripts/scan_sim.py --tile "$(SCAN_SIM_TILE)" --tile-def $(SCAN_SIM_TILE_DEF) --seed $(SCAN_SIM_SEED) \
	  --out $(SCAN_SIM_DIR)/vcd \
	  --vcd $(SCAN_VCD_SHIFTS)
