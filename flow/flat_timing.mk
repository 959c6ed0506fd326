# Flat timing across the hierarchy

STA ?= sta
FLAT_TOP_DIR ?= build/signoff/fpc_top
FLAT_BLOCK_DIR ?= build/signoff/fpc_tile
FLAT_OUT ?= build/flat

# Trials on placed netlists only: --no-spef, --ideal-clocks
FLAT_OPTIONS ?=

.PHONY: flat-timing
flat-timing:
	@LIB_SS="$(WC_NLDM_LIB_FILES)" LIB_FF="$(BC_NLDM_LIB_FILES)" STA="$(STA)" OPENROAD="$(OPENROAD)" \
	  BLOCK_LIB_SS=$(TILE_VIEWS)/fpc_tile_SS.lib BLOCK_LIB_FF=$(TILE_VIEWS)/fpc_tile_FF.lib \
	  scripts/flat_timing.sh --top-dir $(FLAT_TOP_DIR) --block-dir $(FLAT_BLOCK_DIR) --out $(FLAT_OUT) $(FLAT_OPTIONS)
