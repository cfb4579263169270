#!/usr/bin/env bash
# ============================================================================
# frame_rows.sh  Logic ECO of the frame's row limit on the routed top
# ============================================================================
# Usage: flow/eco/frame_rows.sh SOURCE_BUILD TARGET_BUILD
#   SOURCE_BUILD  top build of run array-stale-results (make array-gds at
#                 commit 95695ea's RTL, flow of commit c54494c)
#   TARGET_BUILD  top build that holds the new RTL's 1_synth.v; receives
#                 5_eco.odb and the final stage's files
set -euo pipefail

source_build=$(realpath "$1")
target_build=$(realpath "$2")
project_root=$(realpath "$(dirname "$0")/../..")
work=$target_build/eco_frame_rows
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"

test -f "$source_build/5_route_unfilled.odb" || { echo "frame_rows: no routed database in $source_build"; exit 1; }
test -f "$project_root/build/flow/vpa_tile/6_final.gds" || { echo "frame_rows: no tile GDS"; exit 1; }

# Patch mapped onto SLVT cells at SS, with the flow's excluded sizes
libs=()
for file in AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 OA_SLVT_SS_nldm_211120 SIMPLE_SLVT_SS_nldm_211120; do
  libs+=(-liberty "$platform/lib/NLDM/asap7sc7p5t_$file.lib.gz")
done
yosys -q -l "$work/map.log" -p "read_verilog -sv $project_root/flow/eco/frame_rows_patch.sv; \
  synth -top frame_rows_patch -flatten; \
  abc ${libs[*]} -D 100 -dont_use *x1p* -dont_use *xp*; \
  opt_clean -purge; \
  write_json $work/patch.json"

# Cells of the patch as a Tcl list: name, master, then pin and net pairs
"$PYTHON_EXE" - "$work/patch.json" "$work/patch_cells.tcl" <<'PY'
import json, sys
module = json.load(open(sys.argv[1]))["modules"]["frame_rows_patch"]
names = {}
for port, entry in module["ports"].items():
    for index, bit in enumerate(entry["bits"]):
        names[bit] = port if len(entry["bits"]) == 1 else f"{port}[{index}]"
lines = []
for index, (name, cell) in enumerate(sorted(module["cells"].items())):
    if not cell["type"].endswith("_ASAP7_75t_SL"):
        sys.exit(f"frame_rows: unmapped cell {name} ({cell['type']})")
    pins = []
    for pin, bits in sorted(cell["connections"].items()):
        bit = bits[0]
        if isinstance(bit, str):
            sys.exit(f"frame_rows: constant on {name}/{pin}")
        pins.append(f"{pin} {{{names.get(bit, f'n{bit}')}}}")
    lines.append(f"  _{index} {cell['type']} {{{' '.join(pins)}}}")
open(sys.argv[2], "w").write("set patch_cells {\n" + "\n".join(lines) + "\n}\n")
print(f"frame_rows: {len(lines)} patch cells")
PY

export PROJECT_ROOT=$project_root LEVEL=vpa_array BUILD_DIR=$target_build
export ECO_SOURCE_DB=$source_build/5_route_unfilled.odb ECO_PATCH=$work/patch_cells.tcl
openroad -no_init -no_splash -threads 8 -exit "$project_root/flow/eco/frame_rows.tcl" 2>&1 | tee "$target_build/5_eco.log"
test "${PIPESTATUS[0]}" -eq 0

# Final stage, stream and hand-off constraints as make array-gds runs them
ROUTE_DB=5_eco.odb openroad -no_init -no_splash -threads 8 -exit "$project_root/flow/tcl/final.tcl" 2>&1 \
  | tee "$target_build/6_final.log"
test "${PIPESTATUS[0]}" -eq 0
"$project_root/flow/scripts/stream_gds.sh" "$target_build" vpa_array "$project_root/build/flow/vpa_tile/6_final.gds" \
  -- "$project_root/build/flow/vpa_tile/vpa_tile.lef" > "$target_build/6_gds.log" 2>&1
for mode in func shift; do
  HAND_OFF_MODE=$mode openroad -no_init -no_splash -threads 8 -exit "$project_root/flow/tcl/hand_off_sdc.tcl" \
    > "$target_build/6_sdc_$mode.log" 2>&1
done
echo "frame_rows: done"
