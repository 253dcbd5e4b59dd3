# SCAN SHIFT
# The routed database is used once it exists, else the placed one. Both share the chains
# recorded at stitching.
SCAN_WORK := build/scan-work
SCAN_LANE_DB = $(firstword $(wildcard $(LANE)/pnr/6_final.odb) $(LANE)/3_4_place.odb)
SCAN_TOP_DB = $(firstword $(wildcard $(TOP)/pnr/6_final.odb) $(TOP)/3_4_place.odb)

.PHONY: scan-shift-lane scan-shift-top
scan-shift-lane: $(LANE)/3_4_place.odb
	$(PYTHON) scripts/scan_shift.py ptf_lane --db $(SCAN_LANE_DB) --chains $(LANE)/scan_chains.json \
		--lock $(LANE)/.lock --work $(SCAN_WORK)/ptf_lane --jobs $(NUM_CORES)

# The top database is not built from here: without its stitched chains the check fails on the
# missing file.
scan-shift-top: $(LANE)/3_4_place.odb
	$(PYTHON) scripts/scan_shift.py ptf_top --db $(SCAN_TOP_DB) --chains $(TOP)/scan_chains.json \
		--lane-db $(SCAN_LANE_DB) --lane-chains $(LANE)/scan_chains.json \
		--lock $(TOP)/.lock --lock $(LANE)/.lock --work $(SCAN_WORK)/ptf_top --jobs $(NUM_CORES)
