# UNIT BENCHES
# The configuration handshake on its own, with hresetn swept through an APPLY. UNIT_RTL can point
# at another copy of the RTL, built in a UNIT_BUILD of its own. Verilator ends the run's log with
# its own lines, which begin with a dash, after the bench's last line.
VERILATOR ?= verilator
UNIT_BUILD ?= build/tb/unit
UNIT_RTL ?= rtl/ptf_sync.sv rtl/ptf_reset_sync.sv rtl/ptf_config_sync.sv

.PHONY: unit
unit:
	@command -v $(VERILATOR) > /dev/null || { echo "unit: $(VERILATOR) is not installed"; exit 1; }
	@mkdir -p $(UNIT_BUILD)
	@echo "unit: ptf_config_sync_tb"
	@$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --build-jobs 3 \
		--top-module ptf_config_sync_tb -Mdir $(UNIT_BUILD)/obj -o ptf_config_sync_tb \
		$(UNIT_RTL) tb/ptf_config_sync_tb.sv > $(UNIT_BUILD)/build.log 2>&1 \
		|| { tail -n 40 $(UNIT_BUILD)/build.log; exit 1; }
	@$(UNIT_BUILD)/obj/ptf_config_sync_tb +verilator+quiet > $(UNIT_BUILD)/run.log 2>&1 \
		|| { tail -n 30 $(UNIT_BUILD)/run.log; exit 1; }
	@grep -v '^- ' $(UNIT_BUILD)/run.log | tail -n 1 | grep -qx "UNIT PASS" \
		|| { tail -n 30 $(UNIT_BUILD)/run.log; exit 1; }
	@grep -v '^- ' $(UNIT_BUILD)/run.log | tail -n 2
