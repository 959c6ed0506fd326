# Implementation flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# LVT first, so flops, taps, ties and clock buffers are LVT
ASAP7_USE_VT := LVT SLVT
include $(PLATFORM_DIR)/config.mk

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
FLOW_THREADS := 8

# Cells that no stage may pick
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF* ICG*

# Views for the tools
FLOW_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
FLOW_ENV := env \
  PLATFORM_DIR="$(PLATFORM_DIR)" \
  LEF_FILES="$(FLOW_LEFS)" \
  LIB_SS="$(WC_NLDM_LIB_FILES)" \
  LIB_FF="$(BC_NLDM_LIB_FILES)" \
  DONT_USE="$(FLOW_DONT_USE)" \
  TAP_CELL="$(TAP_CELL_NAME)" \
  THREADS="$(FLOW_THREADS)"

.PHONY: FORCE
FORCE:

include flow/gds.mk
include flow/fpc_tile.mk
