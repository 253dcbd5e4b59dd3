# HAND-OFF
# The views that chip integration takes, in build/handoff, from the final databases of both
# levels. Every view is read back by the tool that consumes it, each level's timing views are timed
# at its ports against the level's own timing, and MANIFEST.txt lists each file with its hash.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
LANE_HANDOFF := $(HANDOFF)/ptf_lane
TOP_HANDOFF := $(HANDOFF)/ptf_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# The at_mean_arrival budgets of the mode SDCs are resolved at this corner.
HANDOFF_SDC_CORNER ?= SS
# A level's timing views may read at most this much more slack at a port than its own timing.
HANDOFF_PORT_TOLERANCE_PS ?= 5
HANDOFF_PORT_CORNERS := ss ff
HANDOFF_LEVELS := ptf_lane ptf_top
# Sessions of the full top wait for each other, so that a -j run holds one at a time.
HANDOFF_TOP_LOCK = flock $(TOP)/.handoff.lock
HANDOFF_ENV = NUM_CORES=$(NUM_CORES) HANDOFF=$(HANDOFF) WORK=$(HANDOFF_WORK)

LANE_HANDOFF_VIEWS := $(addprefix $(LANE_HANDOFF)/ptf_lane,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS), \
	_$(corner).lib _$(corner)_early.lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_HANDOFF)/ptf_top,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS), \
	_$(corner).lib _$(corner)_early.lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# Runs a session into a log, which is kept only when the session passes. A warning that names a
# view of either level fails it as an error does. The tools name a file without its folder.
# $(1) log, $(2) command
define handoff_session
	@mkdir -p $(dir $(1))
	@$(2) > $(1).tmp 2>&1 || { grep -v '^Warning' $(1).tmp | tail -n 20; exit 1; }
	@if grep -i -E '^\[?warning.*\b(ptf_lane|ptf_top)[_a-z]*\.(sdc|lib|spef|sdf|lef|v|gds)\b' $(1).tmp; then exit 1; fi
	@mv $(1).tmp $(1)
endef

# PARTITION VIEWS
# The lane's abstract is that of its final views (views.tcl), which the top was signed off with.
# The database's one extraction stands for every corner, because the platform has one set of RC
# rules (rcx_patterns.rules).
$(LANE_HANDOFF)/ptf_lane.gds: $(LANE_PNR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(LANE_HANDOFF)/ptf_lane.lef: $(LANE_PNR)/views/ptf_lane.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(LANE_HANDOFF)/ptf_lane.v: $(LANE_PNR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(LANE_PNR)/6_final.v $@
$(LANE_HANDOFF)/ptf_lane_%.spef: $(LANE_PNR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(LANE_PNR)/6_final.spef $@

# TOP VIEWS
$(TOP_HANDOFF)/ptf_top.gds: $(TOP_PNR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(TOP_HANDOFF)/ptf_top.v: $(TOP_PNR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP_PNR)/6_final.v $@
$(TOP_HANDOFF)/ptf_top_%.spef: $(TOP_PNR)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP_PNR)/6_final.spef $@

$(TOP_HANDOFF)/ptf_top.lef: flow/handoff/top_views.tcl flow/pnr/settings.tcl $(TOP_PNR)/6_final.odb
	@echo "ptf_top: hand-off abstract"
	$(call handoff_session,$(HANDOFF_WORK)/top_views_lef.log,$(HANDOFF_ENV) LEVEL=ptf_top BUILD=$(TOP) \
		LANE_VIEWS=$(TOP_LANE_VIEWS) VIEW_DIR=$(TOP_HANDOFF) $(HANDOFF_TOP_LOCK) $(OPENROAD) -no_init -exit flow/handoff/top_views.tcl)

# TIMING VIEWS
# A late and an early view for each corner, each corner in a session of its own. The chip reads
# the early view with read_liberty -min for its hold paths.
# $(1) level, $(2) other inputs, $(3) settings
define timing_views
$(HANDOFF)/$(1)/$(1)_%_early.lib $(HANDOFF)/$(1)/$(1)_%.lib: flow/handoff/timing_views.tcl flow/handoff/sdf_derate.py \
		flow/handoff/view_outputs.py flow/pnr/load.tcl build/$(1)/pnr/6_final.odb $(HANDOFF)/$(1)/$(1)_func.sdc $(2)
	@echo "$(1): hand-off timing views $$*"
	$$(call handoff_session,$(HANDOFF_WORK)/timing_views_$(1)_$$*.log,$$(HANDOFF_ENV) LEVEL=$(1) BUILD=build/$(1) \
		CORNER=$$(shell echo $$* | tr a-z A-Z) VIEW_DIR=$(HANDOFF)/$(1) $(strip $(3) $(OPENROAD)) -no_init -exit flow/handoff/timing_views.tcl)
endef
$(eval $(call timing_views,ptf_lane,flow/backend/load.tcl))
$(eval $(call timing_views,ptf_top,flow/backend/top_load.tcl $(TOP_LANE_VIEWS)/ptf_lane_%.lib,LANE_VIEWS=$(TOP_LANE_VIEWS) $(HANDOFF_TOP_LOCK)))

# MODE CONSTRAINTS
HANDOFF_SDC_LANE_LIB := $(TOP_LANE_VIEWS)/ptf_lane_$(shell echo $(HANDOFF_SDC_CORNER) | tr A-Z a-z).lib
# $(1) level, $(2) mode, $(3) mode SDC, $(4) other inputs, $(5) settings
define mode_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: flow/handoff/mode_sdc.tcl $(3) build/$(1)/pnr/6_final.odb $(4)
	@echo "$(1): hand-off $(2) constraints"
	$$(call handoff_session,$(HANDOFF_WORK)/mode_sdc_$(1)_$(2).log,$$(HANDOFF_ENV) LEVEL=$(1) BUILD=build/$(1) \
		CORNER=$(HANDOFF_SDC_CORNER) MODE=$(2) MODE_SDC=$(3) OUT=$$@ $(strip $(5) $(OPENROAD)) -no_init -exit flow/handoff/mode_sdc.tcl)
endef
$(eval $(call mode_sdc,ptf_lane,func,$(LANE_FUNC_SDC)))
$(eval $(call mode_sdc,ptf_lane,shift,$(LANE_SHIFT_SDC)))
$(eval $(call mode_sdc,ptf_top,func,$(TOP_FUNC_SDC),$(HANDOFF_SDC_LANE_LIB),LANE_VIEWS=$(TOP_LANE_VIEWS) $(HANDOFF_TOP_LOCK)))
$(eval $(call mode_sdc,ptf_top,shift,$(TOP_SHIFT_SDC),$(HANDOFF_SDC_LANE_LIB),LANE_VIEWS=$(TOP_LANE_VIEWS) $(HANDOFF_TOP_LOCK)))

# READ-BACK
# The abstract and netlist by OpenROAD, the timing views, parasitics and mode SDCs by sta and the
# GDS by KLayout, each level in sessions of its own.
# $(1) level, $(2) views of the level, $(3) views of other levels that it reads
define readback
$(HANDOFF_WORK)/readback_$(1).log: flow/handoff/readback.tcl $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(3)
	$$(call handoff_session,$$@,$$(HANDOFF_ENV) LEVEL=$(1) $$(if $$(filter ptf_top,$(1)),$$(HANDOFF_TOP_LOCK)) \
		$(OPENROAD) -no_init -exit flow/handoff/readback.tcl)
$(HANDOFF_WORK)/readback_timing_$(1).log: flow/handoff/readback_timing.tcl $(HANDOFF)/$(1)/$(1).v \
		$(filter %.lib %.spef,$(2)) $(filter %.lib,$(3))
	$$(call handoff_session,$$@,$$(HANDOFF_ENV) LEVEL=$(1) $$(if $$(filter ptf_top,$(1)),$$(HANDOFF_TOP_LOCK)) \
		$(STA) -no_init -no_splash -exit flow/handoff/readback_timing.tcl)
$(HANDOFF_WORK)/readback_sdc_$(1)_%.log: flow/handoff/readback_sdc.tcl $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v \
		$(filter %.lib %.spef,$(2)) $(filter %.lib,$(3))
	$$(call handoff_session,$$@,$$(HANDOFF_ENV) LEVEL=$(1) MODE=$$* $$(if $$(filter ptf_top,$(1)),$$(HANDOFF_TOP_LOCK)) \
		$(STA) -no_init -no_splash -exit flow/handoff/readback_sdc.tcl)
$(HANDOFF_WORK)/readback_gds_$(1).log: flow/handoff/gds_check.py $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef
	$$(call handoff_session,$$@,$(KLAYOUT) -zz -r flow/handoff/gds_check.py -rd gds_file=$(HANDOFF)/$(1)/$(1).gds \
		-rd lef_file=$(HANDOFF)/$(1)/$(1).lef -rd top=$(1))
endef
$(eval $(call readback,ptf_lane,$(LANE_HANDOFF_VIEWS)))
$(eval $(call readback,ptf_top,$(TOP_HANDOFF_VIEWS),$(LANE_HANDOFF)/ptf_lane.lef $(filter %.lib,$(LANE_HANDOFF_VIEWS))))

HANDOFF_READBACKS := $(foreach level,ptf_lane ptf_top,$(addprefix $(HANDOFF_WORK)/readback_, \
	$(level).log timing_$(level).log gds_$(level).log $(foreach mode,$(HANDOFF_MODES),sdc_$(level)_$(mode).log)))

# PORT TIMING
# The own side is the level's routed database with its parasitics (and the lanes' views in the
# top), the view side the level's timing views alone.
HANDOFF_PORTS := $(HANDOFF_WORK)/ports
HANDOFF_PORT_TABLES := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_PORT_CORNERS), \
	$(foreach side,own view,$(HANDOFF_PORTS)/$(level)_$(side)_$(corner).tsv)))
# $(1) level, $(2) other inputs of the own side, $(3) settings
define port_timing
$(HANDOFF_PORTS)/$(1)_own_%.tsv: flow/handoff/port_timing.tcl $(HANDOFF)/$(1)/$(1)_func.sdc build/$(1)/pnr/6_final.odb $(2)
	$$(call handoff_session,$(HANDOFF_PORTS)/$(1)_own_$$*.log,$$(HANDOFF_ENV) LEVEL=$(1) SIDE=own \
		CORNER=$$(shell echo $$* | tr a-z A-Z) BUILD=build/$(1) OUT=$$@ $(strip $(3) $(STA)) -no_init -no_splash -exit flow/handoff/port_timing.tcl)
$(HANDOFF_PORTS)/$(1)_view_%.tsv: flow/handoff/port_timing.tcl $(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_%.lib \
		$(HANDOFF)/$(1)/$(1)_%_early.lib
	$$(call handoff_session,$(HANDOFF_PORTS)/$(1)_view_$$*.log,$$(HANDOFF_ENV) LEVEL=$(1) SIDE=view \
		CORNER=$$(shell echo $$* | tr a-z A-Z) OUT=$$@ $(STA) -no_init -no_splash -exit flow/handoff/port_timing.tcl)
endef
$(eval $(call port_timing,ptf_lane))
$(eval $(call port_timing,ptf_top,$(TOP_LANE_VIEWS)/ptf_lane_%.lib,LANE_VIEWS=$(TOP_LANE_VIEWS) $(HANDOFF_TOP_LOCK)))

# LINE PIN ORDER
$(TOP_HANDOFF)/line_pin_order.rst: flow/handoff/pin_order.py $(TOP_PNR)/6_final.odb doc/interface.rst doc/integration.rst
	$(HANDOFF_TOP_LOCK) $(OPENROAD) -python -exit flow/handoff/pin_order.py $(TOP_PNR)/6_final.odb $@

# GRAY-BUS SKEW
$(HANDOFF)/gray_skew_report.txt: gray-skew
	@mkdir -p $(dir $@)
	{ echo "Generated by make gray-skew (scripts/flat_timing.tcl, scripts/gray_skew.tcl, scripts/flat_check.py) from" \
		"$(FLAT_TOP_NETLIST), $(FLAT_TOP_SPEF), $(FLAT_LANE_NETLIST) and $(FLAT_LANE_SPEF), copied by make handoff" \
		"at commit $$(git rev-parse --short HEAD); limits $(GRAY_SKEW_PS) ps between bits, $(GRAY_DATA_PATH_PS) ps data path."; \
		echo; cat $(FLAT)/gray.rpt; } > $@

# TARGETS
# The manifest is written even when the port comparison fails, which then fails the target.
.PHONY: handoff line-pin-order
handoff: $(LANE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS) $(TOP_HANDOFF)/line_pin_order.rst $(HANDOFF_READBACKS) \
		$(HANDOFF_PORT_TABLES) $(HANDOFF)/gray_skew_report.txt
	@grep -h '^PASS' $(HANDOFF_READBACKS) > $(HANDOFF)/readback.txt
	@status=0; \
	$(PYTHON) flow/handoff/port_check.py $(HANDOFF_PORTS) $(HANDOFF)/port_check.txt --levels $(HANDOFF_LEVELS) \
		--corners $(shell echo $(HANDOFF_PORT_CORNERS) | tr a-z A-Z) --tolerance-ps $(HANDOFF_PORT_TOLERANCE_PS) \
		--label " (build/{level}/pnr/6_final.odb)" || status=1; \
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF) || status=1; \
	exit $$status

line-pin-order: $(TOP_PNR)/6_final.odb
	$(HANDOFF_TOP_LOCK) $(OPENROAD) -python -exit flow/handoff/pin_order.py $(TOP_PNR)/6_final.odb doc/line_pin_order.rst
