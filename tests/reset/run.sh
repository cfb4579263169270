#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset simulation of vpa_array in Icarus
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

# A case file (--case tests/cases/reset_NAME.args) holds plusargs that break
# the reset. The run then passes only when the check fails and names an output.
case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file="${2:?--case needs a file}"
fi

work=build/scan/reset
rm -rf "$work/src"
mkdir -p "$work/src"

# ============================================================================
# Sources
# ============================================================================

# The file list of the design description, copied and patched for Icarus
mapfile -t files < <(jq -r '.files[]' designs/vpa_array.json)
if [ "${#files[@]}" -eq 0 ]; then
  echo "reset_x: FAIL  no RTL files listed in designs/vpa_array.json"
  exit 1
fi
for file in "${files[@]}"; do
  mkdir -p "$work/src/$(dirname "$file")"
  cp "$file" "$work/src/$file" || exit 1
done
if ! patch -d "$work/src" -p1 --batch --forward --no-backup-if-mismatch \
     < tests/reset/icarus.patch > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "reset_x: FAIL  tests/reset/icarus.patch does not apply to the RTL"
  exit 1
fi

sources=()
for file in "${files[@]}"; do
  sources+=("$work/src/$file")
done

# ============================================================================
# Build and run
# ============================================================================

if ! iverilog -g2012 -o "$work/reset.vvp" -s vpa_array_reset_tb \
     "${sources[@]}" tb/models/*.sv tests/reset/vpa_array_reset_tb.sv > "$work/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/build.log" | head -n 20
  echo "reset_x: FAIL  Icarus did not compile the design"
  exit 1
fi

plusargs=()
log="$work/run.log"
if [ -n "$case_file" ]; then
  read -r -a plusargs < <(grep -v '^#' "$case_file" | tr '\n' ' ')
  log="$work/run_$(basename "$case_file" .args).log"
fi

vvp -n "$work/reset.vvp" "${plusargs[@]}" > "$log" 2>&1
grep -E '^(FAIL|reset_x:|RESULT)' "$log"

if [ -z "$case_file" ]; then
  grep -q '^RESULT PASS$' "$log"
  exit $?
fi

if grep -q '^RESULT FAIL$' "$log" && grep -q '^FAIL  ' "$log"; then
  echo "reset_x: the check failed on $(basename "$case_file") as it must"
  exit 0
fi
echo "reset_x: FAIL  the check did not fail on $(basename "$case_file")"
exit 1
