# TOP BACK END
# From the placed top to the routed database and the GDS with the lanes and SRAMs in it. The top
# is timed against the lane views in TOP_LANE_VIEWS: the routed lane's by default, or the
# placement views (build/ptf_lane/views) while the lane is not yet routed.
TOP_PNR := $(TOP)/pnr
TOP_LANE_VIEWS ?= $(LANE)/pnr/views
TOP_SIGNOFF_OUT ?= build/signoff/ptf_top
KLAYOUT ?= klayout
TOP_LANE_LIBS = $(foreach corner,ss tt ff,$(TOP_LANE_VIEWS)/ptf_lane_$(corner).lib)
# The clock tree, global and detailed routing and the extraction read the timing views of the
# lane's routed database before its ECO, so that they run beside the lane's ECO; the ECO lists,
# the ECO and every later stage read TOP_LANE_VIEWS.
TOP_TREE_LANE_VIEWS ?= $(LANE)/pnr/views_5_2_route
TOP_TREE_LANE_LIBS = $(foreach corner,ss tt ff,$(TOP_TREE_LANE_VIEWS)/ptf_lane_$(corner).lib)
TOP_TREE_ENV = LANE_VIEWS=$(TOP_TREE_LANE_VIEWS)
TOP_BACKEND_COMMON := flow/backend/top_load.tcl flow/backend/top_settings.tcl flow/pnr/load.tcl flow/pnr/settings.tcl \
	$(TOP_SDC) $(TOP_BACKEND_SDC)
# The top's routing runs mostly alone, after the lane's back end, so it may take more threads.
TOP_BACKEND_CORES ?= $(NUM_CORES)
# The top's sign-off run mostly runs alone too, after the lane's.
TOP_SIGNOFF_JOBS ?= $(TOP_BACKEND_CORES)
# TOP_ECO = 0 leaves the threshold swaps, the ECO and its clean-up out, and TOP_ECO = swap keeps
# the swaps alone, as LANE_ECO does in the lane.
TOP_ECO ?= 1
TOP_FILL_INPUT := $(if $(filter 0,$(TOP_ECO)),5_2_route,$(if $(filter swap,$(TOP_ECO)),5_3_swap,5_3_clean))
TOP_BACKEND_ENV = NUM_CORES=$(TOP_BACKEND_CORES) LEVEL=ptf_top BUILD=$(TOP) SDC=$(TOP_BACKEND_SDC) REPORT_SDC=$(TOP_FUNC_SDC) \
	LANE_VIEWS=$(TOP_LANE_VIEWS) FILL_INPUT=$(TOP_FILL_INPUT)

# $(1) stage, $(2) script, $(3) other inputs, $(4) settings that override TOP_BACKEND_ENV
define top_backend_stage
$(TOP_PNR)/$(1).odb: $(TOP_PNR)/stamps/$(1)
	@mkdir -p $(TOP_PNR)/logs
	@echo "ptf_top: $(1)"
	@start=$$$$(date +%s); \
	$$(TOP_BACKEND_ENV) $(4) $$(LOCK_ptf_top) $(OPENROAD) -no_init -exit $(2) > $(TOP_PNR)/logs/$(1).log 2>&1 \
		|| { tail -n 40 $(TOP_PNR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TOP_PNR)/logs/times.log
	@test -f $$@
$(TOP_PNR)/stamps/$(1): $(2) $(TOP_BACKEND_COMMON) $(3) FORCE
	$$(content_stamp)
endef

$(eval $(call top_backend_stage,4_1_cts,flow/backend/top_cts.tcl,$(TOP)/3_4_place.odb $(TOP_SDC) $(TOP_TREE_LANE_LIBS),$(TOP_TREE_ENV)))
$(eval $(call top_backend_stage,5_1_grt,flow/backend/top_global_route.tcl,$(TOP_PNR)/4_1_cts.odb flow/backend/repair.tcl flow/backend/clock_swaps.tcl $(TOP_TREE_LANE_LIBS),$(TOP_TREE_ENV)))
$(eval $(call top_backend_stage,5_2_route,flow/backend/top_detail_route.tcl,$(TOP_PNR)/5_1_grt.odb $(TOP_TREE_LANE_LIBS),$(TOP_TREE_ENV)))
$(eval $(call top_backend_stage,5_3_eco,flow/backend/top_eco.tcl,flow/backend/top_eco_settings.tcl flow/backend/top_net_names.tcl flow/backend/eco_common.tcl \
	$(TOP_PNR)/5_3_swap.odb $(TOP_PNR)/5_3_swap.spef $(TOP_PNR)/reports/eco_lists_5_3_swap.txt $(TOP_LANE_LIBS)))

# ROUTE CLEAN-UP
$(TOP_PNR)/5_3_clean.odb: $(TOP_PNR)/stamps/5_3_clean
	@echo "ptf_top: 5_3_clean"
	@start=$$(date +%s); \
	$(TOP_BACKEND_ENV) CLEAN_INPUT=5_3_eco CLEAN_OUTPUT=5_3_clean CLEAN_LOG=$(TOP_PNR)/logs/5_3_clean.log $(LOCK_ptf_top) $(OPENROAD) -no_init -exit \
		flow/backend/route_clean.tcl > $(TOP_PNR)/logs/5_3_clean.log 2>&1 || { tail -n 40 $(TOP_PNR)/logs/5_3_clean.log; exit 1; }; \
	echo "5_3_clean $$(( $$(date +%s) - start )) s" >> $(TOP_PNR)/logs/times.log
	@test -f $@
$(TOP_PNR)/stamps/5_3_clean: flow/backend/route_clean.tcl flow/backend/eco_common.tcl flow/backend/load.tcl flow/backend/settings.tcl $(TOP_BACKEND_COMMON) \
		$(TOP_PNR)/5_3_eco.odb FORCE
	$(content_stamp)

$(eval $(call top_backend_stage,5_4_fill,flow/backend/top_fill.tcl,$(TOP_PNR)/$(TOP_FILL_INPUT).odb))
$(eval $(call top_backend_stage,6_final,flow/backend/top_final.tcl,flow/backend/top_net_names.tcl $(TOP_PNR)/5_4_fill.odb))

# EXTRACTION
# $(1) stage. The routed database is extracted on the views that it was routed on.
define top_extraction
$(TOP_PNR)/$(1).spef: $(TOP_PNR)/stamps/extract_$(1)
	@echo "ptf_top: extraction of $(1)"
	@$$(TOP_BACKEND_ENV) $$(TOP_TREE_ENV) EXTRACT_INPUT=$(1) $(OPENROAD) -no_init -exit flow/backend/top_extract.tcl \
		> $(TOP_PNR)/logs/extract_$(1).log 2>&1 || { tail -n 40 $(TOP_PNR)/logs/extract_$(1).log; exit 1; }
	@test -f $$@
$(TOP_PNR)/stamps/extract_$(1): flow/backend/top_extract.tcl flow/backend/top_net_names.tcl $(TOP_BACKEND_COMMON) \
		$(TOP_PNR)/$(1).odb FORCE
	$$(content_stamp)
endef
$(eval $(call top_extraction,5_2_route))
$(eval $(call top_extraction,5_3_swap))

# THRESHOLD SWAPS
# As in the lane (vt_swap.tcl): the routed database's last hold and slew misses are mended by
# threshold twins, which leave the wiring as it is, ahead of the ECO, on the lane's final views.
# TOP_CLOCK_BALANCE = 1 balances the core clock once more on the routes by threshold twins of its
# buffers (clock_balance.tcl), as the global-route stage does. It is left out by default: on the
# build of records 014 and 015, balanced there alone, it met the core_clk skew but cost hold at FF
# on SRAM inputs that the swaps could not mend (record 015).
TOP_CLOCK_BALANCE ?= 0
$(TOP_PNR)/5_3_swap.odb: $(TOP_PNR)/stamps/5_3_swap
	@echo "ptf_top: 5_3_swap"
	@start=$$(date +%s); \
	$(TOP_BACKEND_ENV) SHIFT_SDC=$(TOP_SHIFT_SDC) CLOCK_BALANCE=$(TOP_CLOCK_BALANCE) OPENROAD=$(OPENROAD) \
		$(LOCK_ptf_top) bash flow/backend/vt_swap.sh \
		> $(TOP_PNR)/logs/5_3_swap.log 2>&1 || { tail -n 40 $(TOP_PNR)/logs/5_3_swap.log; exit 1; }; \
	echo "5_3_swap $$(( $$(date +%s) - start )) s" >> $(TOP_PNR)/logs/times.log
	@test -f $@
$(TOP_PNR)/stamps/5_3_swap: flow/backend/vt_swap.sh flow/backend/vt_swap.tcl flow/backend/clock_balance.tcl flow/backend/clock_swaps.tcl \
		flow/backend/top_eco_settings.tcl \
		flow/backend/top_net_names.tcl $(TOP_BACKEND_COMMON) $(TOP_PNR)/5_2_route.odb $(TOP_PNR)/5_2_route.spef \
		$(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_LANE_LIBS) FORCE
	@mkdir -p $(dir $@)
	@{ echo "clock balance $(TOP_CLOCK_BALANCE)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO LISTS
# Sessions of one sign-off mode and one corner each, two threads apiece and run side by side, list
# the hold endpoints that the ECO pads.
TOP_ECO_LIST_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
$(TOP_PNR)/reports/eco_lists_5_3_swap.txt: $(TOP_PNR)/stamps/eco_lists
	@echo "ptf_top: hold lists of 5_3_swap, one session a mode and corner"
	@pids=; for session in $(TOP_ECO_LIST_SESSIONS); do \
		mode=$${session%_*}; corner=$${session#*_}; \
		sdc=$$(if [ $$mode = func ]; then echo $(TOP_FUNC_SDC); else echo $(TOP_SHIFT_SDC); fi); \
		$(TOP_BACKEND_ENV) NUM_CORES=2 LIST_MODE=$$mode LIST_CORNER=$$corner LIST_SDC=$$sdc \
			$(OPENROAD) -no_init -exit flow/backend/top_eco_list.tcl > $(TOP_PNR)/logs/eco_list_$$session.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed = 1 ]; then tail -n 20 $(TOP_PNR)/logs/eco_list_*.log; exit 1; fi
	@cat $(foreach session,$(TOP_ECO_LIST_SESSIONS),$(TOP_PNR)/reports/eco_list_5_3_swap_$(session).txt) > $@
$(TOP_PNR)/stamps/eco_lists: flow/backend/top_eco_list.tcl flow/backend/top_eco_settings.tcl flow/backend/top_net_names.tcl flow/backend/eco_common.tcl \
		$(TOP_BACKEND_COMMON) $(TOP_PNR)/5_3_swap.odb $(TOP_PNR)/5_3_swap.spef $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
		$(TOP_LANE_LIBS) FORCE
	$(content_stamp)

# GDS
# The lane's GDS comes from the chosen views, or from the lane's routed database beside them.
TOP_LANE_GDS ?= $(firstword $(wildcard $(TOP_LANE_VIEWS)/ptf_lane.gds) $(LANE)/pnr/6_final.gds)

$(TOP_PNR)/6_final.gds: $(TOP_PNR)/stamps/gds
	@echo "ptf_top: GDS"
	@start=$$(date +%s); \
	$(LOCK_ptf_top) $(KLAYOUT) -zz -r flow/backend/top_merge_gds.py -rd def_file=$(TOP_PNR)/6_final.def \
		-rd gds_file=$@ -rd lane_lef=$(TOP_LANE_VIEWS)/ptf_lane.lef -rd lane_gds=$(TOP_LANE_GDS) \
		> $(TOP_PNR)/logs/6_gds.log 2>&1 || { tail -n 40 $(TOP_PNR)/logs/6_gds.log; exit 1; }; \
	echo "6_gds $$(( $$(date +%s) - start )) s" >> $(TOP_PNR)/logs/times.log
	@test -f $@
$(TOP_PNR)/stamps/gds: flow/backend/top_merge_gds.py $(TOP_PNR)/6_final.odb $(TOP_LANE_GDS) FORCE
	$(content_stamp)

# REPORT
$(TOP_PNR)/reports/final.json: $(TOP_PNR)/stamps/report
	@echo "ptf_top: final report"
	@$(TOP_BACKEND_ENV) flock $(TOP)/.report.lock $(OPENROAD) -no_init -exit flow/backend/top_report.tcl \
		> $(TOP_PNR)/logs/report_final.log 2>&1 || { tail -n 40 $(TOP_PNR)/logs/report_final.log; exit 1; }
	@test -f $@
$(TOP_PNR)/stamps/report: flow/backend/top_report.tcl $(TOP_BACKEND_COMMON) $(TOP_PNR)/6_final.odb \
		$(TOP_FUNC_SDC) $(TOP_LANE_LIBS) FORCE
	$(content_stamp)

# TARGETS
.PHONY: top-cts top-route top-final top-signoff
top-cts: $(TOP_PNR)/4_1_cts.odb
top-route: $(TOP_PNR)/5_2_route.odb
top-final: $(TOP_PNR)/6_final.odb $(TOP_PNR)/6_final.gds $(TOP_PNR)/reports/final.json

top-signoff: top-final
	$(SIGNOFF) run signoff/ptf_top.toml -D lane_views=$(TOP_LANE_VIEWS) --out $(TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_RECORD)
