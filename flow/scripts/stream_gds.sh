#!/usr/bin/env bash
# ============================================================================
# stream_gds.sh  Merge a level's final DEF with its cells into GDS
# ============================================================================
# Usage: stream_gds.sh BUILD_DIR DESIGN [EXTRA_GDS...] [-- EXTRA_LEF...]
set -euo pipefail

build_dir=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

extra_gds=()
extra_lef=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  extra_gds+=("$1")
  shift
done
[ $# -gt 0 ] && shift
extra_lef=("$@")

# The technology file names its LEFs relative to the DEF's folder, so it is
# written into the same folder.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build_dir/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
              "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
              "$platform/lef/fakeram_256x64.lef" "${extra_lef[@]}" \
  --reference-dir "$build_dir"

# The SRAM has an abstract only, so its cell stays empty in the stream
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$build_dir/6_final.def" \
  -rd in_files="$(echo "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds "${extra_gds[@]}")" \
  -rd seal_file="" \
  -rd out_file="$build_dir/6_final.gds" \
  -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
