# ============================================================================
# tests.mk  Own tests and the landing checks
# ============================================================================

TEST_BUILD := $(PROJECT_ROOT)/build/tests
VERILATOR  := verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique -Wno-fatal
TILE_SIM   := rtl/common/vpa_clock_gate.sv rtl/common/vpa_sram_256x64.sv $(sort $(wildcard rtl/tile/*.sv)) \
              tb/models/fakeram_256x64.sv tb/models/icg_cell.sv

.PHONY: ci test-link-depth test-units test-reset test-flow-scripts early-tile early-array

ci:
	tests/ci.sh

# Link protocol between two tiles at the smallest and largest FIFO depth
test-link-depth:
	@for depth in 2 8; do \
	  mkdir -p $(TEST_BUILD)/link_depth_$$depth; \
	  $(VERILATOR) --top-module vpa_tile_shell_tb -GLINK_DEPTH=$$depth -Mdir $(TEST_BUILD)/link_depth_$$depth \
	    $(TILE_SIM) tests/unit/vpa_tile_shell_tb.sv > $(TEST_BUILD)/link_depth_$$depth/build.log 2>&1 || exit 1; \
	  $(TEST_BUILD)/link_depth_$$depth/Vvpa_tile_shell_tb +verilator+rand+reset+2 > $(TEST_BUILD)/link_depth_$$depth/run.log 2>&1 \
	    || { tail -n 20 $(TEST_BUILD)/link_depth_$$depth/run.log; exit 1; }; \
	  echo "LINK_DEPTH $$depth: $$(grep -E '^[0-9]+ passed, [0-9]+ failed' $(TEST_BUILD)/link_depth_$$depth/run.log)"; \
	  grep -qE '^[0-9]+ passed, 0 failed' $(TEST_BUILD)/link_depth_$$depth/run.log || exit 1; \
	done

# Unit benches of the PE, the tile shell and the top
test-units:
	@mkdir -p $(TEST_BUILD)/pe $(TEST_BUILD)/smoke
	$(VERILATOR) --top-module vpa_tile_pe_tb -Mdir $(TEST_BUILD)/pe $(TILE_SIM) tests/unit/vpa_tile_pe_tb.sv > $(TEST_BUILD)/pe/build.log 2>&1
	$(TEST_BUILD)/pe/Vvpa_tile_pe_tb > $(TEST_BUILD)/pe/run.log 2>&1
	grep -E '^[0-9]+ passed, 0 failed' $(TEST_BUILD)/pe/run.log
	$(VERILATOR) --top-module vpa_array_smoke_tb -Mdir $(TEST_BUILD)/smoke $(TILE_SIM) rtl/common/vpa_reset_sync.sv \
	  $(sort $(wildcard rtl/top/*.sv)) tests/unit/vpa_array_smoke_tb.sv > $(TEST_BUILD)/smoke/build.log 2>&1
	$(TEST_BUILD)/smoke/Vvpa_array_smoke_tb > $(TEST_BUILD)/smoke/run.log 2>&1
	grep -E '^[0-9]+ passed, 0 failed' $(TEST_BUILD)/smoke/run.log

# Four-state reset of the top in Icarus, and its case that must fail
test-reset:
	tests/reset/run.sh
	tests/reset/run.sh --case tests/cases/reset_skip_control.args

# The ECO stage's reading of the router's marker report
# (flow/tcl/eco_markers.tcl) and the guard before the top's whole run
# (flow/scripts/whole_run_verdict.sh), each also on a case it must refuse
test-flow-scripts:
	tclsh tests/markers/run.tcl tests/cases/route_markers_four.rpt 4 "2 Short M6, 1 Short M5, 1 Metal Spacing M4"
	tclsh tests/markers/run.tcl tests/cases/route_markers_none.rpt 0 ""
	tclsh tests/markers/run.tcl tests/cases/route_markers_unread.rpt unread
	flow/scripts/whole_run_verdict.sh tests/cases/tile_report_open.json
	! flow/scripts/whole_run_verdict.sh tests/cases/tile_report_partial.json

# Constraints and taps before routing, on what CI builds
early-tile:
	signoff run signoff/vpa_tile.toml -j 4 --early build/flow-ci/vpa_tile/3_1_global.odb

early-array: $(ARRAY)/1_synth.v
	signoff run signoff/vpa_array.toml -j 4 --early $(ARRAY)/1_synth.v
