# SYNTHESIS
# Yosys maps every flop to DFFHQx4, which has no scan twin, so it joins the platform's own list here.
# The list goes on ORFS's command line because the platform overwrites the design's setting.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_CORES    = 4

# ORFS keeps its own results when only a hook or a setting has changed, so each run starts from an empty folder.
build/%/synth/1_2_yosys.v: flow/synth/%.mk $(wildcard rtl/*.sv)
	rm -rf build/$*/synth
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/synth/$*.mk \
	  RESULTS_DIR=$(CURDIR)/build/$*/synth \
	  LOG_DIR=$(CURDIR)/build/$*/synth/logs \
	  REPORTS_DIR=$(CURDIR)/build/$*/synth/reports \
	  OBJECTS_DIR=$(CURDIR)/build/$*/synth/objects \
	  NUM_CORES=$(SYNTH_CORES) \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(CURDIR)/build/$*/synth/1_2_yosys.v

build/ptf_top/synth/1_2_yosys.v: flow/synth/ptf_top_canonicalize.tcl

.PHONY: synth synth-ptf_lane synth-ptf_top
synth: synth-ptf_lane synth-ptf_top

synth-ptf_lane: build/ptf_lane/synth/1_2_yosys.v

synth-ptf_top: build/ptf_top/synth/1_2_yosys.v
