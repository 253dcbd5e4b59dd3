# POWER AND CELL CHECKS
# These targets have no prerequisites, so they judge whatever databases are built and never
# start the back end.
CHECKS_OUT ?= build/power-work
FINAL_LANE_ODB ?= $(LANE)/pnr/6_final.odb
FINAL_LANE_SPEF ?= $(LANE)/pnr/6_final.spef
FINAL_LANE_LIB ?= $(LANE)/pnr/views/ptf_lane_tt.lib
FINAL_TOP_ODB ?= $(TOP)/pnr/6_final.odb
# Empty for a placed top, whose wires are then estimated.
FINAL_TOP_SPEF ?= $(TOP)/pnr/6_final.spef
# Pin activity of each level's sign-off workload. Empty for an input activity of 0.1.
LANE_ACTIVITY ?= $(LANE_SIGNOFF_OUT)/activity/activity.tcl
TOP_ACTIVITY ?= $(TOP_SIGNOFF_OUT)/activity/activity.tcl
# Extra options, such as a tighter limit (--total-limit 1.0 or --limit 20).
IR_SPLIT_ARGS ?=
VT_SHARE_ARGS ?=

.PHONY: ir-split vt-share floorplan-final

ir-split:
	NUM_CORES=$(NUM_CORES) $(PYTHON) scripts/ir_split.py --openroad $(OPENROAD) \
		--lane-odb $(FINAL_LANE_ODB) --lane-spef $(FINAL_LANE_SPEF) --lane-sdc $(LANE_FUNC_SDC) \
		--top-odb $(FINAL_TOP_ODB) --top-spef "$(FINAL_TOP_SPEF)" --top-sdc $(TOP_FUNC_SDC) \
		--lane-lib $(FINAL_LANE_LIB) --lane-activity "$(LANE_ACTIVITY)" --top-activity "$(TOP_ACTIVITY)" \
		--out $(CHECKS_OUT)/ir_split $(IR_SPLIT_ARGS)

vt-share:
	$(OPENROAD) -python -exit scripts/vt_share.py $(FINAL_LANE_ODB) $(FINAL_TOP_ODB) \
		--out $(CHECKS_OUT)/vt_share $(VT_SHARE_ARGS)

# Both levels are checked even when the first fails.
floorplan-final:
	@failed=""; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py ptf_lane $(FINAL_LANE_ODB) --final \
		--chains $(LANE)/scan_chains.json || failed="$$failed ptf_lane"; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py ptf_top $(FINAL_TOP_ODB) --final \
		--chains $(TOP)/scan_chains.json --lane-chains $(LANE)/scan_chains.json \
		|| failed="$$failed ptf_top"; \
	test -z "$$failed" || { echo "floorplan-final: failed:$$failed"; exit 1; }
