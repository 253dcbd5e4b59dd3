# FLAT TIMING
# Both levels' final netlists and parasitics in one sta session for each mode and corner. Every
# session also writes the clock arrivals that clock-report judges, and the func sessions write the
# Gray pointer arrivals for gray-skew.
STA ?= sta
FLAT := $(TOP)/flat
FLAT_LEVEL ?= ptf_top
FLAT_TOP_NETLIST ?= $(TOP)/pnr/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/pnr/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE)/pnr/6_final.v
FLAT_LANE_SPEF ?= $(LANE)/pnr/6_final.spef

# FLAT_DEVELOPMENT = 1 lets the sessions run without the top's parasitics, for a top written from an
# earlier stage. Every check then ends PARTIAL and fails.
FLAT_DEVELOPMENT ?= 0
FLAT_TOP_PARASITICS = $(if $(filter 1,$(FLAT_DEVELOPMENT)),$(wildcard $(FLAT_TOP_SPEF)),$(FLAT_TOP_SPEF))

FLAT_SLACK_PS ?= 0
CORE_CLK_INSERTION_PS ?= 595
CORE_CLK_SKEW_PS ?= 100
LANE_RCLK_INSERTION_PS ?= 350
LANE_RCLK_SKEW_PS ?= 80
GRAY_SKEW_PS ?= 150
GRAY_DATA_PATH_PS ?= 700

# The lane's shift port budgets count their minimum from the lane's own mean test_clk arrival, and
# they hold in flat timing only while each lane's mean stays this close to the top's own registers'.
TEST_CLK_OFFSET_PS ?= 20

# PARASITICS
# The lane's SPEF is joined to the top's at the lane pins, once for all sessions.
FLAT_SPEF = $(if $(and $(filter ptf_top,$(FLAT_LEVEL)),$(FLAT_TOP_PARASITICS)),$(FLAT)/flat.spef)
FLAT_PARASITICS = $(or $(FLAT_SPEF),$(FLAT_LANE_SPEF))

$(FLAT)/flat.spef: $(FLAT)/stamps/spef
	@echo "flat timing: joined parasitics"
	@start=$$(date +%s); \
	$(PYTHON) scripts/flat_spef.py $(FLAT_TOP_SPEF) $(FLAT_LANE_SPEF) $@ > $(FLAT)/flat_spef.log 2>&1 \
		|| { cat $(FLAT)/flat_spef.log; rm -f $@; exit 1; }; \
	echo "flat.spef $$(( $$(date +%s) - start )) s" >> $(FLAT)/times.log
	@test -f $@

$(FLAT)/stamps/spef: scripts/flat_spef.py $(FLAT_TOP_PARASITICS) $(FLAT_LANE_SPEF) FORCE
	$(content_stamp)

# SESSIONS
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_FUNC_SESSIONS := func_ss func_ff
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/clock_report.tcl scripts/gray_skew.tcl

$(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/timing.tsv): $(FLAT)/%/timing.tsv: $(FLAT)/stamps/%
	@mkdir -p $(dir $@)
	@rm -f $(dir $@)*.tsv
	@echo "flat timing: $*"
	@start=$$(date +%s); \
	FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$(firstword $(subst _, ,$*)) \
		FLAT_CORNER=$(shell echo $(lastword $(subst _, ,$*)) | tr a-z A-Z) FLAT_OUT=$(dir $@) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_SPEF=$(FLAT_SPEF) \
		FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) \
		$(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(dir $@)session.log 2>&1 \
		|| { grep -v '^Warning' $(dir $@)session.log | tail -n 20; rm -f $(dir $@)*.tsv; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" >> $(FLAT)/times.log
	@test -f $@

# The stamp holds the level and the development switch beside the hashes of the inputs, so a
# change of either reruns every session.
$(addprefix $(FLAT)/stamps/,$(FLAT_SESSIONS)): $(FLAT)/stamps/%: $(FLAT_SCRIPTS) \
		constraints/ptf_top.func.sdc constraints/ptf_top.shift.sdc \
		constraints/ptf_lane.func.sdc constraints/ptf_lane.shift.sdc \
		$(FLAT_LANE_NETLIST) $(FLAT_PARASITICS) $(if $(filter ptf_top,$(FLAT_LEVEL)),$(FLAT_TOP_NETLIST)) FORCE
	@mkdir -p $(dir $@)
	@{ echo "level $(FLAT_LEVEL) development $(FLAT_DEVELOPMENT)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: flat-timing clock-report gray-skew
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/timing.tsv)
	$(PYTHON) scripts/flat_check.py $(FLAT) timing --slack-ps $(FLAT_SLACK_PS)

clock-report: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/timing.tsv)
	$(PYTHON) scripts/flat_check.py $(FLAT) clock --core-insertion-ps $(CORE_CLK_INSERTION_PS) \
		--core-skew-ps $(CORE_CLK_SKEW_PS) --lane-insertion-ps $(LANE_RCLK_INSERTION_PS) \
		--lane-skew-ps $(LANE_RCLK_SKEW_PS) --test-offset-ps $(TEST_CLK_OFFSET_PS)

gray-skew: $(foreach session,$(FLAT_FUNC_SESSIONS),$(FLAT)/$(session)/timing.tsv)
	$(PYTHON) scripts/flat_check.py $(FLAT) gray --skew-ps $(GRAY_SKEW_PS) --delay-ps $(GRAY_DATA_PATH_PS)
