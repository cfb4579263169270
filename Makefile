# ============================================================================
# Makefile  Gondar-VPA build targets
# ============================================================================

SHELL        := /bin/bash
PROJECT_ROOT := $(abspath .)
FLOW_HOME    ?= /opt/orfs/flow
BUILD        ?= $(PROJECT_ROOT)/build/flow
NUM_CORES    := 4

# Global placement is timing driven. Without it (PLACE_TIMING_DRIVEN=0, as
# in CI) it takes a fifth of the time, but repair then starts twice as far
# from closure and did not finish its first pass on either level.
PLACE_TIMING_DRIVEN ?= 1

# ORFS runs synthesis only. The platform sets DONT_USE_CELLS itself, so the
# flop without a scan twin is barred on the command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_MAKE  = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) \
             "DONT_USE_CELLS=$(DONT_USE)"
OPENROAD   = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD_FLOW = openroad -no_init -no_splash -threads 8 -exit

# A stage reruns only when the checksum of its inputs, or a setting given
# as the second argument, changes. The sum file keeps its old time stamp
# while the content is the same.
define input_sum
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

COMMON_TCL := $(addprefix flow/tcl/,stage_setup.tcl read_views.tcl stage_reports.tcl)

# ============================================================================
# Tile (vpa_tile)
# ============================================================================

TILE       := $(BUILD)/vpa_tile
TILE_ORFS  := $(BUILD)/orfs/results/asap7/vpa_tile/base
TILE_RTL   := $(sort $(wildcard rtl/tile/*.sv)) rtl/common/vpa_clock_gate.sv rtl/common/vpa_sram_256x64.sv
TILE_ENV   := PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=vpa_tile BUILD_DIR=$(TILE) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)

.PHONY: tile-synth tile-floorplan tile-global tile-place tile-abstract

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-global: $(TILE)/3_1_global.odb
tile-place: $(TILE)/3_place.odb
tile-abstract: $(TILE)/vpa_tile.lef

$(TILE)/synth.sum: FORCE
	$(call input_sum,$(TILE_RTL) flow/vpa_tile.mk constraints/vpa_tile.sdc)

$(TILE)/1_synth.v: $(TILE)/synth.sum
	$(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpa_tile.mk clean_synth
	$(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpa_tile.mk $(TILE_ORFS)/1_2_yosys.v
	cp $(TILE_ORFS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/vpa_tile/base/synth_stat.txt $(TILE)/synth_stat.txt

$(TILE)/floorplan.sum: $(TILE)/1_synth.v FORCE
	$(call input_sum,$(TILE)/1_synth.v flow/vpa_tile.tcl constraints/vpa_tile.sdc $(COMMON_TCL) \
	  flow/tcl/tile_floorplan.tcl flow/tcl/scan_swap.tcl flow/tcl/tile_pdn.tcl)

$(TILE)/2_floorplan.odb: $(TILE)/floorplan.sum
	$(TILE_ENV) $(OPENROAD) flow/tcl/tile_floorplan.tcl 2>&1 | tee $(TILE)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(TILE)/global.sum: $(TILE)/2_floorplan.odb FORCE
	$(call input_sum,$(TILE)/2_floorplan.odb flow/vpa_tile.tcl constraints/vpa_tile.sdc $(COMMON_TCL) \
	  flow/tcl/place_global.tcl flow/tcl/scan_stitch.tcl,PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN))

$(TILE)/3_1_global.odb: $(TILE)/global.sum
	$(TILE_ENV) $(OPENROAD) flow/tcl/place_global.tcl 2>&1 | tee $(TILE)/3_1_global.log; test $${PIPESTATUS[0]} -eq 0

$(TILE)/place.sum: $(TILE)/3_1_global.odb FORCE
	$(call input_sum,$(TILE)/3_1_global.odb flow/vpa_tile.tcl constraints/vpa_tile.sdc $(COMMON_TCL) flow/tcl/place_detail.tcl)

$(TILE)/3_place.odb: $(TILE)/place.sum
	$(TILE_ENV) $(OPENROAD) flow/tcl/place_detail.tcl 2>&1 | tee $(TILE)/3_place.log; test $${PIPESTATUS[0]} -eq 0

$(TILE)/abstract.sum: $(TILE)/6_final.odb FORCE
	$(call input_sum,$(TILE)/6_final.odb $(TILE)/6_final.spef flow/vpa_tile.tcl constraints/vpa_tile.sdc $(COMMON_TCL) flow/tcl/abstract.tcl)

$(TILE)/vpa_tile.lef $(TILE)/vpa_tile_slow.lib &: $(TILE)/abstract.sum
	$(TILE_ENV) VIEW_CORNER=slow $(OPENROAD) flow/tcl/abstract.tcl > $(TILE)/7_view_slow.log 2>&1

$(TILE)/vpa_tile_typical.lib: $(TILE)/abstract.sum
	$(TILE_ENV) VIEW_CORNER=typical $(OPENROAD) flow/tcl/abstract.tcl > $(TILE)/7_view_typical.log 2>&1

$(TILE)/vpa_tile_fast.lib: $(TILE)/abstract.sum
	$(TILE_ENV) VIEW_CORNER=fast $(OPENROAD) flow/tcl/abstract.tcl > $(TILE)/7_view_fast.log 2>&1

tile-abstract: $(TILE)/vpa_tile_slow.lib $(TILE)/vpa_tile_typical.lib $(TILE)/vpa_tile_fast.lib

# Early views from a tile stage before routing, such as another build's
# 4_cts.odb, with parasitics from placement. The database is copied in first
# and only the copy is opened. Run the top's stages with make -o on each of
# the four views, or make rebuilds them from the tile's own routed stages.
EARLY_TILE_DB ?=

.PHONY: tile-early-abstract
tile-early-abstract:
	@test -f "$(EARLY_TILE_DB)" || { echo "tile-early-abstract: EARLY_TILE_DB names no database"; exit 1; }
	@mkdir -p $(TILE)
	cp $(EARLY_TILE_DB) $(TILE)/early_$(notdir $(EARLY_TILE_DB))
	@for corner in slow typical fast; do \
	  $(TILE_ENV) VIEW_CORNER=$$corner ABSTRACT_DB=early_$(notdir $(EARLY_TILE_DB)) \
	    $(OPENROAD) flow/tcl/abstract.tcl > $(TILE)/7_view_$$corner.log 2>&1 \
	    || { tail -n 20 $(TILE)/7_view_$$corner.log; exit 1; }; \
	  echo "tile-early-abstract: $$corner view from $(notdir $(EARLY_TILE_DB))"; \
	done

.PHONY: tile-cts tile-global-route tile-route tile-eco tile-final tile-gds
tile-cts: $(TILE)/4_cts.odb
tile-global-route: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_route.odb
tile-eco: $(TILE)/5_eco.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final_func.sdc $(TILE)/6_final_shift.sdc
tile-gds: $(TILE)/6_final.gds $(TILE)/6_final_func.sdc $(TILE)/6_final_shift.sdc

TILE_LAYOUT_TCL := flow/vpa_tile.tcl flow/vpa_tile_layout.tcl constraints/vpa_tile.sdc $(COMMON_TCL) flow/tcl/supplies.tcl

$(TILE)/cts.sum: $(TILE)/3_place.odb FORCE
	$(call input_sum,$(TILE)/3_place.odb $(TILE_LAYOUT_TCL) flow/tcl/clock_tree.tcl flow/tcl/scan_restitch.tcl)

$(TILE)/4_cts.odb: $(TILE)/cts.sum
	$(TILE_ENV) $(OPENROAD_FLOW) flow/tcl/clock_tree.tcl 2>&1 | tee $(TILE)/4_cts.log; test $${PIPESTATUS[0]} -eq 0

$(TILE)/grt.sum: $(TILE)/4_cts.odb FORCE
	$(call input_sum,$(TILE)/4_cts.odb $(TILE_LAYOUT_TCL) flow/tcl/global_route.tcl flow/tcl/route_outlines.tcl)

$(TILE)/5_1_grt.odb: $(TILE)/grt.sum
	$(TILE_ENV) $(OPENROAD_FLOW) flow/tcl/global_route.tcl 2>&1 | tee $(TILE)/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

$(TILE)/route.sum: $(TILE)/5_1_grt.odb FORCE
	$(call input_sum,$(TILE)/5_1_grt.odb $(TILE_LAYOUT_TCL) flow/tcl/detail_route.tcl flow/tcl/fill_rows.tcl)

$(TILE)/5_route.odb: $(TILE)/route.sum
	$(TILE_ENV) $(OPENROAD_FLOW) flow/tcl/detail_route.tcl 2>&1 | tee $(TILE)/5_route.log; test $${PIPESTATUS[0]} -eq 0

# One round of repair on the routed parasitics, routed again incrementally
$(TILE)/eco.sum: $(TILE)/5_route.odb FORCE
	$(call input_sum,$(TILE)/5_route.odb $(TILE_LAYOUT_TCL) flow/vpa_tile_eco.tcl flow/tcl/eco_extract.tcl flow/tcl/eco_repair.tcl flow/tcl/eco_markers.tcl flow/tcl/eco_route.tcl flow/tcl/eco_vt_swap.tcl flow/tcl/fill_rows.tcl flow/tcl/extract.tcl)

$(TILE)/5_eco.odb: $(TILE)/eco.sum
	$(TILE_ENV) $(OPENROAD_FLOW) flow/tcl/eco_extract.tcl 2>&1 | tee $(TILE)/5_eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	$(TILE_ENV) $(OPENROAD_FLOW) flow/tcl/eco_repair.tcl 2>&1 | tee $(TILE)/5_eco.log; test $${PIPESTATUS[0]} -eq 0

$(TILE)/final.sum: $(TILE)/5_eco.odb FORCE
	$(call input_sum,$(TILE)/5_eco.odb $(TILE_LAYOUT_TCL) flow/tcl/final.tcl flow/tcl/extract.tcl)

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/final.sum
	$(TILE_ENV) ROUTE_DB=5_eco.odb $(OPENROAD_FLOW) flow/tcl/final.tcl 2>&1 | tee $(TILE)/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(TILE)/6_final.gds: $(TILE)/6_final.def flow/scripts/stream_gds.sh
	flow/scripts/stream_gds.sh $(TILE) vpa_tile > $(TILE)/6_gds.log 2>&1 || { tail -n 20 $(TILE)/6_gds.log; exit 1; }

# Hand-off constraints, one file a sign-off mode
$(TILE)/6_final_func.sdc $(TILE)/6_final_shift.sdc &: $(TILE)/6_final.odb flow/tcl/hand_off_sdc.tcl constraints/vpa_tile.sdc
	@for mode in func shift; do \
	  $(TILE_ENV) HAND_OFF_MODE=$$mode $(OPENROAD) flow/tcl/hand_off_sdc.tcl > $(TILE)/6_sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(TILE)/6_sdc_$$mode.log; exit 1; }; \
	done

# Cell counts at other link FIFO depths. The RTL default decides; these
# runs only inform that choice.
LINK_DEPTHS := 2 4 8

.PHONY: tile-link-depths
tile-link-depths:
	@for depth in $(LINK_DEPTHS); do \
	  $(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpa_tile.mk LINK_DEPTH=$$depth FLOW_VARIANT=link$$depth \
	    $(BUILD)/orfs/results/asap7/vpa_tile/link$$depth/1_2_yosys.v > $(BUILD)/synth_link$$depth.log 2>&1 || exit 1; \
	done
	@for depth in $(LINK_DEPTHS); do \
	  printf "LINK_DEPTH %s: " $$depth; \
	  grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(BUILD)/orfs/reports/asap7/vpa_tile/link$$depth/synth_stat.txt; \
	done

# ============================================================================
# Array top level (vpa_array)
# ============================================================================

ARRAY      := $(BUILD)/vpa_array
ARRAY_ORFS := $(BUILD)/orfs/results/asap7/vpa_array/base
ARRAY_RTL  := $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv rtl/tile/*.sv))
ARRAY_ENV  := PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=vpa_array BUILD_DIR=$(ARRAY) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)
TILE_VIEWS := $(TILE)/vpa_tile.lef $(TILE)/vpa_tile_slow.lib $(TILE)/vpa_tile_typical.lib $(TILE)/vpa_tile_fast.lib

.PHONY: array-synth array-floorplan array-global array-place

array-synth: $(ARRAY)/1_synth.v
array-floorplan: $(ARRAY)/2_floorplan.odb
array-global: $(ARRAY)/3_1_global.odb
array-place: $(ARRAY)/3_place.odb

$(ARRAY)/synth.sum: FORCE
	$(call input_sum,$(ARRAY_RTL) flow/vpa_array.mk constraints/vpa_array.sdc)

$(ARRAY)/1_synth.v: $(ARRAY)/synth.sum
	$(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpa_array.mk clean_synth
	$(ORFS_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpa_array.mk $(ARRAY_ORFS)/1_2_yosys.v
	@# OpenSTA cannot read a parameter on an instance. The tiles are hardened
	@# with the RTL default, so LINK_DEPTH and the local parameters that
	@# synthesis writes out are dropped from their instances.
	perl -0pe 's/vpa_tile\s*#\((\s*\.\w+\([^)]*\),?)+\s*\)/vpa_tile/g' $(ARRAY_ORFS)/1_2_yosys.v > $@
	cp $(BUILD)/orfs/reports/asap7/vpa_array/base/synth_stat.txt $(ARRAY)/synth_stat.txt

$(ARRAY)/floorplan.sum: $(ARRAY)/1_synth.v $(TILE_VIEWS) FORCE
	$(call input_sum,$(ARRAY)/1_synth.v $(TILE_VIEWS) flow/vpa_array.tcl constraints/vpa_array.sdc $(COMMON_TCL) \
	  flow/tcl/array_floorplan.tcl flow/tcl/scan_swap.tcl flow/tcl/array_pdn.tcl flow/tcl/bump_sources.tcl)

$(ARRAY)/2_floorplan.odb: $(ARRAY)/floorplan.sum
	$(ARRAY_ENV) $(OPENROAD) flow/tcl/array_floorplan.tcl 2>&1 | tee $(ARRAY)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(ARRAY)/global.sum: $(ARRAY)/2_floorplan.odb $(TILE_VIEWS) FORCE
	$(call input_sum,$(ARRAY)/2_floorplan.odb $(TILE_VIEWS) flow/vpa_array.tcl constraints/vpa_array.sdc $(COMMON_TCL) \
	  flow/tcl/place_global.tcl flow/tcl/scan_stitch.tcl,PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN))

$(ARRAY)/3_1_global.odb: $(ARRAY)/global.sum
	$(ARRAY_ENV) $(OPENROAD) flow/tcl/place_global.tcl 2>&1 | tee $(ARRAY)/3_1_global.log; test $${PIPESTATUS[0]} -eq 0

$(ARRAY)/place.sum: $(ARRAY)/3_1_global.odb $(TILE_VIEWS) FORCE
	$(call input_sum,$(ARRAY)/3_1_global.odb $(TILE_VIEWS) flow/vpa_array.tcl constraints/vpa_array.sdc $(COMMON_TCL) flow/tcl/place_detail.tcl)

$(ARRAY)/3_place.odb: $(ARRAY)/place.sum
	$(ARRAY_ENV) $(OPENROAD) flow/tcl/place_detail.tcl 2>&1 | tee $(ARRAY)/3_place.log; test $${PIPESTATUS[0]} -eq 0

# A trial global route of a placed stage, as the global-route stage would
# run it, for judging floorplan changes (flow/tcl/route_probe.tcl)
PROBE_DB ?= 3_place.odb

.PHONY: array-route-probe
array-route-probe:
	$(ARRAY_ENV) STAGE_DB=$(PROBE_DB) $(OPENROAD_FLOW) flow/tcl/route_probe.tcl > $(ARRAY)/route_probe.log 2>&1 \
	  || { tail -n 20 $(ARRAY)/route_probe.log; exit 1; }
	@grep '^route_probe:' $(ARRAY)/route_probe.log

# The clock trunk alone on a placed stage, read at the tiles' clock pins on
# the wire estimate and after a global route of its nets
# (flow/tcl/trunk_probe.tcl). The PROBE_ variables that the script names
# override the layout settings.
PROBE_LOG ?= trunk_probe.log

.PHONY: array-trunk-probe
array-trunk-probe:
	$(ARRAY_ENV) STAGE_DB=$(PROBE_DB) $(OPENROAD) flow/tcl/trunk_probe.tcl > $(ARRAY)/$(PROBE_LOG) 2>&1 \
	  || { tail -n 20 $(ARRAY)/$(PROBE_LOG); exit 1; }
	@grep '^trunk_probe:.*tile clock pins\|^trunk_probe:.*every' $(ARRAY)/$(PROBE_LOG)

.PHONY: array-cts array-global-route array-route array-eco array-final array-gds
array-cts: $(ARRAY)/4_cts.odb
array-global-route: $(ARRAY)/5_1_grt.odb
array-route: $(ARRAY)/5_route.odb
array-eco: $(ARRAY)/5_eco.odb
array-final: $(ARRAY)/6_final.odb $(ARRAY)/6_final_func.sdc $(ARRAY)/6_final_shift.sdc
array-gds: $(ARRAY)/6_final.gds $(ARRAY)/6_final_func.sdc $(ARRAY)/6_final_shift.sdc

ARRAY_LAYOUT_TCL := flow/vpa_array.tcl flow/vpa_array_layout.tcl constraints/vpa_array.sdc $(COMMON_TCL) flow/tcl/supplies.tcl $(TILE_VIEWS)

$(ARRAY)/cts.sum: $(ARRAY)/3_place.odb FORCE
	$(call input_sum,$(ARRAY)/3_place.odb $(ARRAY_LAYOUT_TCL) flow/tcl/clock_tree.tcl flow/tcl/scan_restitch.tcl flow/tcl/array_clock_trunk.tcl \
	  flow/tcl/tap_insertion.tcl flow/tcl/tap_retime.tcl flow/tcl/timing_classes.tcl)

$(ARRAY)/4_cts.odb: $(ARRAY)/cts.sum
	$(ARRAY_ENV) $(OPENROAD_FLOW) flow/tcl/clock_tree.tcl 2>&1 | tee $(ARRAY)/4_cts.log; test $${PIPESTATUS[0]} -eq 0

$(ARRAY)/grt.sum: $(ARRAY)/4_cts.odb FORCE
	$(call input_sum,$(ARRAY)/4_cts.odb $(ARRAY_LAYOUT_TCL) flow/tcl/global_route.tcl flow/tcl/route_outlines.tcl flow/tcl/timing_classes.tcl)

$(ARRAY)/5_1_grt.odb: $(ARRAY)/grt.sum
	$(ARRAY_ENV) $(OPENROAD_FLOW) flow/tcl/global_route.tcl 2>&1 | tee $(ARRAY)/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

$(ARRAY)/route.sum: $(ARRAY)/5_1_grt.odb FORCE
	$(call input_sum,$(ARRAY)/5_1_grt.odb $(ARRAY_LAYOUT_TCL) flow/tcl/detail_route.tcl flow/tcl/fill_rows.tcl)

$(ARRAY)/5_route.odb: $(ARRAY)/route.sum
	$(ARRAY_ENV) $(OPENROAD_FLOW) flow/tcl/detail_route.tcl 2>&1 | tee $(ARRAY)/5_route.log; test $${PIPESTATUS[0]} -eq 0

# One round of repair on the routed parasitics, routed again incrementally
$(ARRAY)/eco.sum: $(ARRAY)/5_route.odb FORCE
	$(call input_sum,$(ARRAY)/5_route.odb $(ARRAY_LAYOUT_TCL) flow/vpa_array_eco.tcl flow/tcl/eco_extract.tcl flow/tcl/eco_repair.tcl flow/tcl/eco_markers.tcl flow/tcl/eco_route.tcl flow/tcl/eco_vt_swap.tcl flow/tcl/fill_rows.tcl flow/tcl/extract.tcl)

$(ARRAY)/5_eco.odb: $(ARRAY)/eco.sum
	$(ARRAY_ENV) $(OPENROAD_FLOW) flow/tcl/eco_extract.tcl 2>&1 | tee $(ARRAY)/5_eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	$(ARRAY_ENV) $(OPENROAD_FLOW) flow/tcl/eco_repair.tcl 2>&1 | tee $(ARRAY)/5_eco.log; test $${PIPESTATUS[0]} -eq 0

$(ARRAY)/final.sum: $(ARRAY)/5_eco.odb FORCE
	$(call input_sum,$(ARRAY)/5_eco.odb $(ARRAY_LAYOUT_TCL) flow/tcl/final.tcl flow/tcl/extract.tcl)

$(ARRAY)/6_final.odb $(ARRAY)/6_final.def $(ARRAY)/6_final.v $(ARRAY)/6_final.spef &: $(ARRAY)/final.sum
	$(ARRAY_ENV) ROUTE_DB=5_eco.odb $(OPENROAD_FLOW) flow/tcl/final.tcl 2>&1 | tee $(ARRAY)/6_final.log; test $${PIPESTATUS[0]} -eq 0

# The tiles' own layout is merged in from the tile's stream
$(ARRAY)/6_final.gds: $(ARRAY)/6_final.def $(TILE)/6_final.gds flow/scripts/stream_gds.sh
	flow/scripts/stream_gds.sh $(ARRAY) vpa_array $(TILE)/6_final.gds -- $(TILE)/vpa_tile.lef > $(ARRAY)/6_gds.log 2>&1 \
	  || { tail -n 20 $(ARRAY)/6_gds.log; exit 1; }

$(ARRAY)/6_final_func.sdc $(ARRAY)/6_final_shift.sdc &: $(ARRAY)/6_final.odb flow/tcl/hand_off_sdc.tcl constraints/vpa_array.sdc
	@for mode in func shift; do \
	  $(ARRAY_ENV) HAND_OFF_MODE=$$mode $(OPENROAD) flow/tcl/hand_off_sdc.tcl > $(ARRAY)/6_sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(ARRAY)/6_sdc_$$mode.log; exit 1; }; \
	done

# ============================================================================
# Checks
# ============================================================================

.PHONY: ci-flow check-floorplan check-floorplan-bad

# CI places the tile in a build of its own, without timing-driven global
# placement. The checks read that build unless CHECK_BUILD names another,
# such as $(BUILD).
CI_BUILD    := $(PROJECT_ROOT)/build/flow-ci
CI_MAKE     := $(MAKE) --no-print-directory BUILD=$(CI_BUILD) PLACE_TIMING_DRIVEN=0
CHECK_BUILD ?= $(CI_BUILD)
CHECK_MAKE  := $(if $(filter $(CI_BUILD),$(CHECK_BUILD)),$(CI_MAKE),$(MAKE) --no-print-directory BUILD=$(CHECK_BUILD))

# The tile through global placement, held to its constraints and floorplan
ci-flow:
	$(CI_MAKE) tile-global
	tclsh flow/tcl/ci_reports.tcl $(CI_BUILD)/vpa_tile global
	$(MAKE) --no-print-directory check-floorplan LEVELS=vpa_tile CHECK_BUILD=$(CI_BUILD)

# Floorplan and scan targets on each level's global placement. The top is
# checked once it has been placed.
LEVELS ?= vpa_tile $(if $(wildcard $(CHECK_BUILD)/vpa_array/3_1_global.odb),vpa_array)

check-floorplan:
	$(CHECK_MAKE) tile-global
	@for level in $(LEVELS); do \
	  PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=$$level BUILD_DIR=$(CHECK_BUILD)/$$level STAGE_DB=3_1_global.odb \
	    $(OPENROAD) flow/checks/check_floorplan.tcl || exit 1; \
	done
	@$(if $(filter vpa_array,$(LEVELS)),,echo "check-floorplan: vpa_array not placed in $(CHECK_BUILD), not checked")

# The check must fail on a tile with a turned SRAM, a misplaced link pin
# and a broken chain, and name all three.
check-floorplan-bad:
	$(CHECK_MAKE) tile-global
	@PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=vpa_tile BUILD_DIR=$(CHECK_BUILD)/vpa_tile STAGE_DB=3_1_global.odb \
	  CHECK_CASE=$(PROJECT_ROOT)/tests/cases/floorplan_bad_tile.tcl \
	  $(OPENROAD) flow/checks/check_floorplan.tcl > $(CHECK_BUILD)/vpa_tile/check_floorplan_bad.log 2>&1; \
	status=$$?; grep '^FAIL' $(CHECK_BUILD)/vpa_tile/check_floorplan_bad.log; \
	test $$status -ne 0 \
	  && grep -q '^FAIL  SRAM .* mirrored' $(CHECK_BUILD)/vpa_tile/check_floorplan_bad.log \
	  && grep -q '^FAIL  link pins on the edge' $(CHECK_BUILD)/vpa_tile/check_floorplan_bad.log \
	  && grep -q '^FAIL  chain 2 runs' $(CHECK_BUILD)/vpa_tile/check_floorplan_bad.log \
	  && echo "check-floorplan-bad: the check failed as it must"

include tests/tests.mk

# ============================================================================
# Sign-off
# ============================================================================

# Hours long, so outside CI. Run with -k to see every miss in one pass; the
# whole runs of signoff write to build/signoff/<level>.
.PHONY: signoff signoff-tile signoff-array own-checks layout-figures flat-timing ir-maps ir-maps-bad check-clock-tree check-clock-tree-bad check-scan check-scan-bad

signoff: signoff-tile signoff-array own-checks

signoff-tile: tile-gds tile-abstract
	signoff run signoff/vpa_tile.toml -j 8 2>&1 | tee $(BUILD)/signoff_vpa_tile.log; test $${PIPESTATUS[0]} -eq 0

# The top counts each tile with its whole run's power, and its levels
# check reads that run's verdict, from the tile's report: the top's run is
# not started without it (flow/scripts/whole_run_verdict.sh)
signoff-array: array-gds
	flow/scripts/whole_run_verdict.sh $(PROJECT_ROOT)/build/signoff/vpa_tile/report.json
	signoff run signoff/vpa_array.toml -j 8 2>&1 | tee $(BUILD)/signoff_vpa_array.log; test $${PIPESTATUS[0]} -eq 0

own-checks: layout-figures flat-timing ir-maps check-clock-tree check-scan test-reset

layout-figures: tile-final array-final
	DB=$(TILE)/6_final.odb $(OPENROAD) flow/checks/layout_figures.tcl
	DB=$(ARRAY)/6_final.odb $(OPENROAD) flow/checks/layout_figures.tcl

# Flat timing at each corner and mode, with each copy's parasitics
FLAT_RUNS := slow-func fast-func slow-shift fast-shift

flat-timing: tile-final array-final
	@mkdir -p $(BUILD)/flat_timing
	@status=0; for run in $(FLAT_RUNS); do \
	  CORNER=$${run%-*} MODE=$${run#*-} TOP_NETLIST=$(ARRAY)/6_final.v TILE_NETLIST=$(TILE)/6_final.v \
	    sta -no_init -no_splash -threads 4 -exit flow/checks/flat_timing.tcl > $(BUILD)/flat_timing/$$run.log 2>&1 \
	    || status=1; \
	  echo "flat timing $$run: $$(tail -n 1 $(BUILD)/flat_timing/$$run.log)"; \
	done; exit $$status

# IR maps at the virus load from the workload run's activity; the top's run
# also sums both levels at every clock-tree cell
IR_BUILD := $(PROJECT_ROOT)/build/ir

ir-maps: tile-final array-final
	$(PYTHON_EXE) flow/checks/ir_activity.py $(IR_BUILD)/activity
	PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=vpa_tile BUILD_DIR=$(TILE) STAGE_DB=6_final.odb \
	  $(OPENROAD) flow/checks/ir_map.tcl
	QT_QPA_PLATFORM=offscreen PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=vpa_array BUILD_DIR=$(ARRAY) STAGE_DB=6_final.odb \
	  openroad -gui -no_init -no_splash -threads 4 -exit flow/checks/ir_map.tcl

# The top's map must stop when a tile draws nothing. It stops before it
# reads the top's final database, which must exist.
ir-maps-bad:
	@mkdir -p $(IR_BUILD)/bad
	@QT_QPA_PLATFORM=offscreen PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=vpa_array BUILD_DIR=$(ARRAY) STAGE_DB=6_final.odb \
	  IR_DIR=$(IR_BUILD)/bad TILE_REPORT=$(PROJECT_ROOT)/tests/cases/ir_tile_zero_power.json \
	  openroad -gui -no_init -no_splash -threads 4 -exit flow/checks/ir_map.tcl > $(IR_BUILD)/bad/tile_zero_power.log 2>&1; \
	status=$$?; grep 'ir_map' $(IR_BUILD)/bad/tile_zero_power.log | tail -n 1; \
	test $$status -ne 0 && grep -q 'the tile draws nothing' $(IR_BUILD)/bad/tile_zero_power.log \
	  && echo "ir-maps-bad: the map failed as it must"

# Insertion from the clk port, skew across the tiles and between linked
# tiles, flat through both netlists with each copy's parasitics
CLOCK_CHECK_ENV := PROJECT_ROOT=$(PROJECT_ROOT) TOP_NETLIST=$(ARRAY)/6_final.v TILE_NETLIST=$(TILE)/6_final.v \
                   TOP_SPEF=$(ARRAY)/6_final.spef TILE_SPEF=$(TILE)/6_final.spef

check-clock-tree: tile-final array-final
	$(CLOCK_CHECK_ENV) sta -no_init -no_splash -threads 4 -exit flow/checks/clock_tree_check.tcl

# One tile clocked late must fail exactly its five links
check-clock-tree-bad: tile-final array-final
	@mkdir -p $(BUILD)/clock_check
	@$(CLOCK_CHECK_ENV) CHECK_CASE=$(PROJECT_ROOT)/tests/cases/clock_late_tile.tcl \
	  sta -no_init -no_splash -threads 4 -exit flow/checks/clock_tree_check.tcl > $(BUILD)/clock_check/bad.log 2>&1; \
	status=$$?; grep '^FAIL' $(BUILD)/clock_check/bad.log; \
	test $$status -ne 0 && test $$(grep -c '^FAIL  link.*u_tile_5' $(BUILD)/clock_check/bad.log) -eq 5 \
	  && echo "check-clock-tree-bad: the check failed as it must"

# A pattern shifted through every chain of each final netlist; the top's
# chains run through all eight tiles
check-scan: tile-final array-final
	$(PYTHON_EXE) flow/checks/scan_shift.py vpa_tile $(TILE)/6_final.v
	$(PYTHON_EXE) flow/checks/scan_shift.py vpa_array $(ARRAY)/6_final.v --tile $(TILE)/6_final.v

# A cut chain must be found and named (the script passes only then)
check-scan-bad: tile-final
	$(PYTHON_EXE) flow/checks/scan_shift.py vpa_tile $(TILE)/6_final.v --case tests/cases/scan_tile_cut_chain2.toml
