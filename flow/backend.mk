# PARTITION BACK END
# From the placed partition to the routed database, its GDS and its hand-off views. The stages
# are stamped on content like the placement stages, and each logs its run time.
LANE_PNR := $(LANE)/pnr
LANE_SIGNOFF_OUT ?= build/signoff/ptf_lane
KLAYOUT ?= klayout
BACKEND_COMMON := flow/backend/load.tcl flow/backend/settings.tcl flow/pnr/load.tcl flow/pnr/settings.tcl \
	$(LANE_SDC) $(LANE_BACKEND_SDC)
# LANE_ECO = 0 leaves the threshold swaps and the ECO stage out: fill then reads the routed
# database, for a pass through every later stage and both sign-off runs when the ECO's route of
# every net doesn't fit the time. Its hold and slew misses are those of the routed database.
# LANE_ECO = swap keeps the swaps and leaves the ECO out: fill reads the swapped database.
# LANE_ECO = slew adds the slew ECO after the ECO round (eco_slew.tcl): fill reads its database.
LANE_ECO ?= 1
LANE_FILL_INPUT := $(if $(filter 0,$(LANE_ECO)),5_2_route,$(if $(filter swap,$(LANE_ECO)),5_3_swap,$(if \
	$(filter slew,$(LANE_ECO)),5_3_slew,5_3_eco)))
BACKEND_ENV = LEVEL=ptf_lane BUILD=$(LANE) SDC=$(LANE_BACKEND_SDC) REPORT_SDC=$(LANE_FUNC_SDC) FILL_INPUT=$(LANE_FILL_INPUT)

# $(1) stage, $(2) script, $(3) other inputs
define backend_stage
$(LANE_PNR)/$(1).odb: $(LANE_PNR)/stamps/$(1)
	@mkdir -p $(LANE_PNR)/logs
	@echo "ptf_lane: $(1)"
	@start=$$$$(date +%s); \
	$$(BACKEND_ENV) $$(LOCK_ptf_lane) $(OPENROAD) -no_init -exit $(2) > $(LANE_PNR)/logs/$(1).log 2>&1 \
		|| { tail -n 40 $(LANE_PNR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LANE_PNR)/logs/times.log
	@test -f $$@
$(LANE_PNR)/stamps/$(1): $(2) $(BACKEND_COMMON) $(3) FORCE
	$$(content_stamp)
endef

# EXTRACTION
# $(1) stage.
define extraction
$(LANE_PNR)/$(1).spef: $(LANE_PNR)/stamps/extract_$(1)
	@echo "ptf_lane: extraction of $(1)"
	@$$(BACKEND_ENV) EXTRACT_INPUT=$(1) $(OPENROAD) -no_init -exit flow/backend/extract.tcl \
		> $(LANE_PNR)/logs/extract_$(1).log 2>&1 || { tail -n 40 $(LANE_PNR)/logs/extract_$(1).log; exit 1; }
	@test -f $$@
$(LANE_PNR)/stamps/extract_$(1): flow/backend/extract.tcl flow/backend/top_net_names.tcl $(BACKEND_COMMON) $(LANE_PNR)/$(1).odb FORCE
	$$(content_stamp)
endef
$(eval $(call extraction,5_2_route))
$(eval $(call extraction,5_3_swap))

# THRESHOLD SWAPS
# Hold misses of a few ps and slew on the routed database are first mended by swapping cells to
# their twins of another threshold, which leaves the wiring as it is (vt_swap.tcl). The ECO below
# then works on the swapped database, and passes it on unchanged when nothing is left.
$(LANE_PNR)/5_3_swap.odb: $(LANE_PNR)/stamps/5_3_swap
	@echo "ptf_lane: 5_3_swap"
	@start=$$(date +%s); \
	$(BACKEND_ENV) SHIFT_SDC=$(LANE_SHIFT_SDC) OPENROAD=$(OPENROAD) $(LOCK_ptf_lane) bash flow/backend/vt_swap.sh \
		> $(LANE_PNR)/logs/5_3_swap.log 2>&1 || { tail -n 40 $(LANE_PNR)/logs/5_3_swap.log; exit 1; }; \
	echo "5_3_swap $$(( $$(date +%s) - start )) s" >> $(LANE_PNR)/logs/times.log
	@test -f $@
$(LANE_PNR)/stamps/5_3_swap: flow/backend/vt_swap.sh flow/backend/vt_swap.tcl flow/backend/top_net_names.tcl flow/backend/eco_settings.tcl \
		$(BACKEND_COMMON) $(LANE_PNR)/5_2_route.odb $(LANE_PNR)/5_2_route.spef $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) FORCE
	$(content_stamp)

# ECO ROUNDS
# Each round extracts the database before it, lists the hold endpoints of each sign-off mode and
# corner in sessions of their own, and repairs on the extracted parasitics.
# $(1) round, $(2) input, $(3) output.
# The ECO's route of every net runs alone while the top waits for the lane's views, so it may take
# more threads than the other stages.
LANE_ECO_CORES ?= $(NUM_CORES)
LANE_ECO_LIST_SESSIONS := func_SS func_TT func_FF shift_SS shift_TT shift_FF
# A second round (20% slew and 10 ps hold margin, 784 hold cells) rerouted 17,352 nets and was
# still at 10 violations after 36 router iterations, so the flow keeps one.
define eco_round
$(LANE_PNR)/reports/eco_lists_$(2).txt: $(LANE_PNR)/stamps/eco_lists_$(2)
	@echo "ptf_lane: hold lists of $(2), one session a mode and corner"
	@pids=; for session in $(LANE_ECO_LIST_SESSIONS); do \
		mode=$$$${session%_*}; corner=$$$${session#*_}; \
		sdc=$$$$(if [ $$$$mode = func ]; then echo $(LANE_FUNC_SDC); else echo $(LANE_SHIFT_SDC); fi); \
		$$(BACKEND_ENV) ECO_ROUND=$(1) NUM_CORES=2 LIST_MODE=$$$$mode LIST_CORNER=$$$$corner LIST_SDC=$$$$sdc \
			$(OPENROAD) -no_init -exit flow/backend/eco_list.tcl > $(LANE_PNR)/logs/eco_list_$(2)_$$$$session.log 2>&1 & \
		pids="$$$$pids $$$$!"; \
	done; \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	if [ $$$$failed = 1 ]; then tail -n 20 $(LANE_PNR)/logs/eco_list_$(2)_*.log; exit 1; fi
	@cat $(foreach session,$(LANE_ECO_LIST_SESSIONS),$(LANE_PNR)/reports/eco_list_$(2)_$(session).txt) > $$@
$(LANE_PNR)/stamps/eco_lists_$(2): flow/backend/eco_list.tcl flow/backend/eco_common.tcl flow/backend/eco_settings.tcl \
		$(BACKEND_COMMON) $(LANE_PNR)/$(2).odb $(LANE_PNR)/$(2).spef $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) FORCE
	$$(content_stamp)

$(LANE_PNR)/$(3).odb: $(LANE_PNR)/stamps/$(3)
	@echo "ptf_lane: $(3)"
	@start=$$$$(date +%s); \
	$$(BACKEND_ENV) NUM_CORES=$(LANE_ECO_CORES) ECO_ROUND=$(1) $$(LOCK_ptf_lane) $(OPENROAD) -no_init -exit flow/backend/eco.tcl \
		> $(LANE_PNR)/logs/$(3).log 2>&1 || { tail -n 40 $(LANE_PNR)/logs/$(3).log; exit 1; }; \
	echo "$(3) $$$$(( $$$$(date +%s) - start )) s" >> $(LANE_PNR)/logs/times.log
	@test -f $$@
$(LANE_PNR)/stamps/$(3): flow/backend/eco.tcl flow/backend/eco_common.tcl flow/backend/eco_settings.tcl \
		$(BACKEND_COMMON) $(LANE_PNR)/$(2).odb $(LANE_PNR)/$(2).spef $(LANE_PNR)/reports/eco_lists_$(2).txt \
		$(LANE_FUNC_SDC) FORCE
	$$(content_stamp)
endef

$(eval $(call backend_stage,4_1_cts,flow/backend/cts.tcl,$(LANE)/3_4_place.odb $(LANE_SDC)))
$(eval $(call backend_stage,5_1_grt,flow/backend/global_route.tcl,$(LANE_PNR)/4_1_cts.odb flow/backend/repair.tcl))
$(eval $(call backend_stage,5_2_route,flow/backend/detail_route.tcl,$(LANE_PNR)/5_1_grt.odb))
$(eval $(call eco_round,1,5_3_swap,5_3_eco))
$(eval $(call extraction,5_3_eco))

# SLEW ECO
# Repair passes on the ECO round's database, each on the extraction of the route before it
# (eco_slew.sh); SLEW_PASSES bounds them and is not in the stamp.
SLEW_PASSES ?= 3
$(LANE_PNR)/5_3_slew.odb: $(LANE_PNR)/stamps/5_3_slew
	@echo "ptf_lane: 5_3_slew"
	@start=$$(date +%s); \
	$(BACKEND_ENV) SLEW_PASSES=$(SLEW_PASSES) OPENROAD=$(OPENROAD) $(LOCK_ptf_lane) bash flow/backend/eco_slew.sh \
		> $(LANE_PNR)/logs/5_3_slew.log 2>&1 || { tail -n 40 $(LANE_PNR)/logs/5_3_slew.log; exit 1; }; \
	echo "5_3_slew $$(( $$(date +%s) - start )) s" >> $(LANE_PNR)/logs/times.log
	@test -f $@
$(LANE_PNR)/stamps/5_3_slew: flow/backend/eco_slew.sh flow/backend/eco_slew.tcl flow/backend/eco_common.tcl flow/backend/eco_settings.tcl \
		flow/backend/extract.tcl flow/backend/top_net_names.tcl $(BACKEND_COMMON) $(LANE_PNR)/5_3_eco.odb $(LANE_PNR)/5_3_eco.spef \
		$(LANE_FUNC_SDC) FORCE
	$(content_stamp)
$(eval $(call backend_stage,5_4_fill,flow/backend/fill.tcl,$(LANE_PNR)/$(LANE_FILL_INPUT).odb))
$(eval $(call backend_stage,6_final,flow/backend/final.tcl,flow/backend/top_net_names.tcl $(LANE_PNR)/5_4_fill.odb))

# GDS
$(LANE_PNR)/6_final.gds: $(LANE_PNR)/stamps/gds
	@echo "ptf_lane: GDS"
	@start=$$(date +%s); \
	$(LOCK_ptf_lane) $(KLAYOUT) -zz -r flow/backend/merge_gds.py -rd def_file=$(LANE_PNR)/6_final.def \
		-rd gds_file=$@ -rd top=ptf_lane > $(LANE_PNR)/logs/6_gds.log 2>&1 \
		|| { tail -n 40 $(LANE_PNR)/logs/6_gds.log; exit 1; }; \
	echo "6_gds $$(( $$(date +%s) - start )) s" >> $(LANE_PNR)/logs/times.log
	@test -f $@
$(LANE_PNR)/stamps/gds: flow/backend/merge_gds.py $(LANE_PNR)/6_final.odb FORCE
	$(content_stamp)

# REPORT
$(LANE_PNR)/reports/final.json: $(LANE_PNR)/stamps/report
	@echo "ptf_lane: final report"
	@$(BACKEND_ENV) $(LOCK_ptf_lane) $(OPENROAD) -no_init -exit flow/backend/report_final.tcl \
		> $(LANE_PNR)/logs/report_final.log 2>&1 || { tail -n 40 $(LANE_PNR)/logs/report_final.log; exit 1; }
	@test -f $@
$(LANE_PNR)/stamps/report: flow/backend/report_final.tcl $(BACKEND_COMMON) $(LANE_PNR)/6_final.odb \
		$(LANE_FUNC_SDC) FORCE
	$(content_stamp)

# VIEWS
# Each timing view is written in a session of its own.
LANE_FINAL_VIEWS := $(LANE_PNR)/views/ptf_lane.lef $(LANE_PNR)/views/ptf_lane.gds \
	$(foreach corner,ss tt ff,$(LANE_PNR)/views/ptf_lane_$(corner).lib)

$(LANE_PNR)/views/ptf_lane.lef: $(LANE_PNR)/stamps/views
	@echo "ptf_lane: final abstract"
	@$(BACKEND_ENV) VIEW=lef $(LOCK_ptf_lane) $(OPENROAD) -no_init -exit flow/backend/views.tcl \
		> $(LANE_PNR)/logs/views_lef.log 2>&1 || { tail -n 40 $(LANE_PNR)/logs/views_lef.log; exit 1; }
	@test -f $@

$(LANE_PNR)/views/ptf_lane_%.lib: $(LANE_PNR)/stamps/views
	@echo "ptf_lane: final timing view $*"
	@$(BACKEND_ENV) VIEW=$* CORNER=$(shell echo $* | tr a-z A-Z) VIEW_SDC=$(LANE_FUNC_SDC) \
		$(LOCK_ptf_lane) $(OPENROAD) -no_init -exit flow/backend/views.tcl > $(LANE_PNR)/logs/views_$*.log 2>&1 \
		|| { tail -n 40 $(LANE_PNR)/logs/views_$*.log; exit 1; }
	@test -f $@

$(LANE_PNR)/views/ptf_lane.gds: $(LANE_PNR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(LANE_PNR)/stamps/views: flow/backend/views.tcl flow/backend/top_net_names.tcl flow/pnr/abstract.tcl $(BACKEND_COMMON) $(LANE_PNR)/6_final.odb $(LANE_FUNC_SDC) FORCE
	$(content_stamp)

# TIMING VIEWS OF THE ROUTED DATABASE
# Written from 5_2_route and its extraction, one corner a session like the final views, for the
# top's clock tree, global and detailed routing, which then run beside the lane's ECO. They only
# read the lane's routed database, so they take no lock and run beside the ECO too. The top's
# ECO lists, its ECO and everything after read the final views.
LANE_ROUTED_VIEWS := $(LANE_PNR)/views_5_2_route
LANE_ROUTED_LIBS := $(foreach corner,ss tt ff,$(LANE_ROUTED_VIEWS)/ptf_lane_$(corner).lib)

$(LANE_ROUTED_VIEWS)/ptf_lane_%.lib: $(LANE_PNR)/stamps/views_5_2_route
	@echo "ptf_lane: timing view $* of 5_2_route"
	@$(BACKEND_ENV) VIEW=$* CORNER=$(shell echo $* | tr a-z A-Z) VIEW_SDC=$(LANE_FUNC_SDC) VIEW_STAGE=5_2_route \
		VIEW_DIR=$(LANE_ROUTED_VIEWS) $(OPENROAD) -no_init -exit flow/backend/views.tcl \
		> $(LANE_PNR)/logs/views_5_2_route_$*.log 2>&1 || { tail -n 40 $(LANE_PNR)/logs/views_5_2_route_$*.log; exit 1; }
	@test -f $@

$(LANE_PNR)/stamps/views_5_2_route: flow/backend/views.tcl flow/backend/top_net_names.tcl $(BACKEND_COMMON) $(LANE_PNR)/5_2_route.odb \
		$(LANE_PNR)/5_2_route.spef $(LANE_FUNC_SDC) FORCE
	$(content_stamp)

# TARGETS
.PHONY: lane-route lane-final lane-views-final lane-signoff
lane-route: $(LANE_PNR)/5_2_route.odb
lane-final: $(LANE_PNR)/6_final.odb $(LANE_PNR)/6_final.gds $(LANE_PNR)/reports/final.json
lane-views-final: $(LANE_FINAL_VIEWS)

# The top reads these views with 'signoff run signoff/ptf_top.toml -D lane_views=build/ptf_lane/pnr/views'.
lane-signoff: lane-final lane-views-final
	$(SIGNOFF) run signoff/ptf_lane.toml --out $(LANE_SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_RECORD)
