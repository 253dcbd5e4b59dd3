export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 4
# Simulation jobs of the sign-off command; the flow's thread count stays pinned by NUM_CORES.
SIGNOFF_JOBS ?= $(NUM_CORES)
OPENROAD ?= openroad
SIGNOFF ?= signoff
# A whole run with SIGNOFF_RECORD=--record renews the figures in runs/signoff.csv.
SIGNOFF_RECORD ?=
PYTHON ?= python3

LANE := build/ptf_lane
TOP := build/ptf_top
LANE_NETLIST ?= $(LANE)/synth/1_2_yosys.v
TOP_NETLIST ?= $(TOP)/synth/1_2_yosys.v
LANE_SDC ?= constraints/ptf_lane.flow.sdc
TOP_SDC ?= constraints/ptf_top.flow.sdc
# From the clock tree on, the flow constraints with the func hold cuts narrowed to the functional
# clocks, so that the hold repair sees the shift-mode paths under them.
LANE_BACKEND_SDC ?= constraints/ptf_lane.backend.sdc
TOP_BACKEND_SDC ?= constraints/ptf_top.backend.sdc
LANE_FUNC_SDC ?= constraints/ptf_lane.func.sdc
LANE_SHIFT_SDC ?= constraints/ptf_lane.shift.sdc
TOP_FUNC_SDC ?= constraints/ptf_top.func.sdc
TOP_SHIFT_SDC ?= constraints/ptf_top.shift.sdc
LANE_LEF := $(LANE)/views/ptf_lane.lef
LANE_LIBS := $(foreach corner,ss tt ff,$(LANE)/views/ptf_lane_$(corner).lib)

.PHONY: all ci synth lane-place top-floorplan top-place views check-floorplan bench early \
	signoff model-check xcheck images routed-images clean-pnr FORCE
all: lane-place top-place check-floorplan

include $(wildcard flow/*.mk)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs. The stamp is rewritten only
# when a hash changes, so a stage reruns on a change of content, never on a touched file.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/pnr/load.tcl flow/pnr/settings.tcl
# The stages read the flow constraints alone; the mode constraints reach only reports and views,
# whose stamps name them.
CONSTRAINTS_ptf_lane := $(LANE_SDC)
CONSTRAINTS_ptf_top := $(TOP_SDC)

# Runs of one level wait for each other, so that two makes in one checkout never write the
# same database at once. Reports and views only read the placed database and take locks of
# their own.
LOCK_ptf_lane = flock $(LANE)/.lock
LOCK_ptf_top = flock $(TOP)/.lock

RUN_ptf_lane = LEVEL=ptf_lane BUILD=$(LANE) NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC) REPORT_SDC=$(LANE_FUNC_SDC)
RUN_ptf_top = LEVEL=ptf_top BUILD=$(TOP) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) REPORT_SDC=$(TOP_FUNC_SDC) \
	LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE)/views/ptf_lane_ss.lib

# $(1) level, $(2) stage, $(3) script, $(4) other inputs
define stage
build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@$$(RUN_$(1)) $$(LOCK_$(1)) $$(if $$(filter %.py,$(3)),$(OPENROAD) -python -exit,$(OPENROAD) -no_init -exit) \
		$(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -n 40 build/$(1)/logs/$(2).log; exit 1; }
	@test -f $$@
build/$(1)/stamps/$(2): $(3) $(FLOW_COMMON) $$(CONSTRAINTS_$(1)) $(4) FORCE
	$$(content_stamp)
endef

# PARTITION
$(eval $(call stage,ptf_lane,2_1_floorplan,flow/pnr/lane_floorplan.tcl,$(LANE_NETLIST)))
$(eval $(call stage,ptf_lane,2_3_pins,flow/pnr/lane_pins.tcl,$(LANE)/2_1_floorplan.odb))
$(eval $(call stage,ptf_lane,2_4_pdn,flow/pnr/lane_pdn.tcl,$(LANE)/2_3_pins.odb))
$(eval $(call stage,ptf_lane,3_1_scan,flow/pnr/scan_swap.tcl,$(LANE)/2_4_pdn.odb))
$(eval $(call stage,ptf_lane,3_2_global,flow/pnr/global_place.tcl,$(LANE)/3_1_scan.odb))
$(eval $(call stage,ptf_lane,3_3_chains,flow/pnr/scan_stitch.py,$(LANE)/3_2_global.odb))
$(eval $(call stage,ptf_lane,3_4_place,flow/pnr/detail_place.tcl,$(LANE)/3_3_chains.odb))

# TOP
$(eval $(call stage,ptf_top,2_1_floorplan,flow/pnr/top_floorplan.tcl,$(TOP_NETLIST) $(LANE_LEF)))
$(eval $(call stage,ptf_top,2_2_macros,flow/pnr/top_macros.tcl,$(TOP)/2_1_floorplan.odb))
$(eval $(call stage,ptf_top,2_3_pins,flow/pnr/top_pins.tcl,$(TOP)/2_2_macros.odb))
$(eval $(call stage,ptf_top,2_4_pdn,flow/pnr/top_pdn.tcl,$(TOP)/2_3_pins.odb))
$(eval $(call stage,ptf_top,3_1_scan,flow/pnr/scan_swap.tcl,$(TOP)/2_4_pdn.odb))
$(eval $(call stage,ptf_top,3_2_global,flow/pnr/global_place.tcl,$(TOP)/3_1_scan.odb $(LANE_LIBS)))
$(eval $(call stage,ptf_top,3_3_chains,flow/pnr/scan_stitch.py,$(TOP)/3_2_global.odb))
$(eval $(call stage,ptf_top,3_4_place,flow/pnr/detail_place.tcl,$(TOP)/3_3_chains.odb $(LANE_LIBS)))

# REPORTS AND VIEWS
REPORT_INPUTS_ptf_lane := $(LANE_FUNC_SDC)
REPORT_INPUTS_ptf_top := $(TOP_FUNC_SDC) $(LANE_LIBS)
# $(1) level
define reports
build/$(1)/reports/place.json: build/$(1)/stamps/report_place
	@echo "$(1): placement report"
	@$$(RUN_$(1)) flock build/$(1)/.report.lock $(OPENROAD) -no_init -exit flow/pnr/report_place.tcl \
		> build/$(1)/logs/report_place.log 2>&1 || { tail -n 40 build/$(1)/logs/report_place.log; exit 1; }
	@test -f $$@
build/$(1)/stamps/report_place: flow/pnr/report_place.tcl $(FLOW_COMMON) build/$(1)/3_4_place.odb $$(REPORT_INPUTS_$(1)) FORCE
	$$(content_stamp)
endef
$(eval $(call reports,ptf_lane))
$(eval $(call reports,ptf_top))

$(LANE_LEF): $(LANE)/stamps/views
	@echo "ptf_lane: abstract"
	@$(RUN_ptf_lane) VIEW=lef flock $(LANE)/.views.lock $(OPENROAD) -no_init -exit flow/pnr/write_views.tcl \
		> $(LANE)/logs/views_lef.log 2>&1 || { tail -n 40 $(LANE)/logs/views_lef.log; exit 1; }
	@test -f $@

# Each timing view is written in a session of its own.
$(LANE)/views/ptf_lane_%.lib: $(LANE)/stamps/views
	@echo "ptf_lane: timing view $*"
	@$(RUN_ptf_lane) VIEW=$* CORNER=$(shell echo $* | tr a-z A-Z) VIEW_SDC=$(LANE_FUNC_SDC) \
		flock $(LANE)/.views.lock $(OPENROAD) -no_init -exit flow/pnr/write_views.tcl > $(LANE)/logs/views_$*.log 2>&1 \
		|| { tail -n 40 $(LANE)/logs/views_$*.log; exit 1; }
	@test -f $@

$(LANE)/stamps/views: flow/pnr/write_views.tcl flow/pnr/abstract.tcl $(FLOW_COMMON) $(LANE)/3_4_place.odb $(LANE_FUNC_SDC) FORCE
	$(content_stamp)

# LEVELS
synth: $(LANE_NETLIST) $(TOP_NETLIST)
lane-place: $(LANE)/3_4_place.odb $(LANE)/reports/place.json views
views: $(LANE_LEF) $(LANE_LIBS)
top-floorplan: $(TOP)/2_4_pdn.odb
top-place: $(TOP)/3_4_place.odb $(TOP)/reports/place.json

images: lane-place top-place
	klayout -zz -r flow/pnr/layout_image.py -rd level=ptf_lane \
		-rd def_file=$(LANE)/3_4_place.def -rd png=runs/ptf_lane_placed.png
	LANE_LEF=$(LANE_LEF) klayout -zz -r flow/pnr/layout_image.py -rd level=ptf_top \
		-rd def_file=$(TOP)/3_4_place.def -rd png=runs/ptf_top_placed.png

routed-images: lane-final top-final
	klayout -zz -r flow/backend/routed_image.py -rd gds_file=$(LANE)/pnr/6_final.gds \
		-rd png=runs/ptf_lane_routed.png -rd width=1600
	klayout -zz -r flow/backend/routed_image.py -rd gds_file=$(TOP)/pnr/6_final.gds \
		-rd png=runs/ptf_top_routed.png -rd width=1000

# CHECKS
# The top is checked at its placement when that is newer than its floorplan, else at the
# floorplan, so that CI can hold the top floorplan without placing it.
check-floorplan: lane-place top-floorplan
	$(OPENROAD) -python -exit scripts/check_floorplan.py ptf_lane $(LANE)/3_4_place.odb \
		--chains $(LANE)/scan_chains.json
	if [ $(TOP)/3_4_place.odb -nt $(TOP)/2_4_pdn.odb ]; then \
		$(OPENROAD) -python -exit scripts/check_floorplan.py ptf_top $(TOP)/3_4_place.odb \
			--chains $(TOP)/scan_chains.json --lane-chains $(LANE)/scan_chains.json; \
	else \
		$(OPENROAD) -python -exit scripts/check_floorplan.py ptf_top $(TOP)/2_4_pdn.odb; \
	fi

# Each level's bench is a target of its own, so that with -j they run beside each other and beside
# synthesis and placement.
BENCH_TARGETS := bench-ptf_top bench-ptf_lane
.PHONY: $(BENCH_TARGETS)
bench: $(BENCH_TARGETS)
$(BENCH_TARGETS): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench/$* -j $(SIGNOFF_JOBS)

early: lane-place $(TOP_NETLIST)
	$(SIGNOFF) run signoff/ptf_lane.toml --early $(LANE)/3_4_place.odb -j $(NUM_CORES)
	$(SIGNOFF) run signoff/ptf_top.toml --early $(TOP_NETLIST) -D lane_views=$(LANE)/views -j $(NUM_CORES)

model-check:
	$(PYTHON) scripts/check_bench_model.py

xcheck:
	bash scripts/xcheck.sh

ci: bench unit model-check synth lane-place top-floorplan early check-floorplan

# Every level to GDS with its sign-off run, then the project's own checks. The levels are built
# and signed off in one make, so that with -j2 the top's synthesis and placement run beside the
# lane's back end, and the lane's sign-off run beside the top's; -k lets the other level go on
# when one fails. Each check then runs even when an earlier one fails, and the list of failures
# ends the run.
SIGNOFF_LEVELS := lane-signoff top-signoff
SIGNOFF_TARGETS := scan-shift-lane scan-shift-top xcheck check-floorplan \
	floorplan-final flat-timing clock-report gray-skew vt-share ir-split
signoff:
	@failed=""; \
	$(MAKE) -k $(SIGNOFF_LEVELS) || failed=" levels (see the SIGNOFF lines above)"; \
	for target in $(SIGNOFF_TARGETS); do \
		$(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

clean-pnr:
	rm -rf $(foreach level,$(LANE) $(TOP),$(addprefix $(level)/,*.odb *.def stamps logs reports scan_chains.json views))
