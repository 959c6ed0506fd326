# Stream out with KLayout

KLAYOUT ?= klayout
GDS_TECH_LEF := $(TECH_LEF)

# Stream a level: $(1) design, $(2) stage folder, $(3) log, $(4) extra GDS files
# The technology file names its LEFs by absolute path, so the DEF's vias are found from any folder.
define stream_gds
$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
  --output $(2)/klayout.lyt --lef-files $(GDS_TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(5) \
  --reference-dir $(2) > $(3) 2>&1 || (cat $(3); exit 1); \
$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def -rd in_files="$(GDS_FILES) $(4)" \
  -rd seal_file="" -rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py >> $(3) 2>&1 || (tail -30 $(3); exit 1); \
grep -i "error" $(3) | head -5; ls -l $(2)/6_final.gds
endef
