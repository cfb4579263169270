#!/usr/bin/env bash
# ============================================================================
# whole_run_verdict.sh  Refuses a level's report that is not a whole run
# ============================================================================

# whole_run_verdict.sh REPORT: exits 0 when REPORT (a signoff report.json)
# holds the verdict of a whole run (PASS, OPEN or FAIL), else 1. The top's
# power counts each tile with its whole run's power, and its levels check
# reads that run's verdict; a top run beside a partial or missing tile
# report leaves the tiles out.
set -uo pipefail

report="${1:?usage: whole_run_verdict.sh REPORT}"
if [ ! -s "$report" ]; then
  echo "whole_run_verdict: no report at $report (make signoff-tile first)"
  exit 1
fi
if ! verdict=$(jq -er .verdict "$report" 2>/dev/null); then
  echo "whole_run_verdict: no verdict in $report"
  exit 1
fi
case "$verdict" in
  PASS|OPEN|FAIL)
    echo "whole_run_verdict: $report reads $verdict"
    ;;
  *)
    echo "whole_run_verdict: $report reads $verdict, not a whole run (make signoff-tile first)"
    exit 1
    ;;
esac
