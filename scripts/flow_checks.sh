#!/bin/bash
# Judges a report of the flow's checks (flow/check.tcl, make check-partition and check-top).
# Usage: scripts/flow_checks.sh REPORT STATUS, where STATUS is the exit status of the router session
# that wrote REPORT. The report is printed whole, and the check passes only when the session exited
# with 0, the report ends in its "end" line, which check.tcl writes after its last verdict, and no
# verdict is FAIL. A session that stopped early leaves no end line, so its missing verdicts fail.
set -u
report=${1:?report}
status=${2:?status}

if [ ! -f "$report" ]; then
  echo "flow checks: FAIL, $report was not written (session status $status)"
  exit 1
fi
cat "$report"
failed=0
if [ "$(tail -n 1 "$report")" != "end" ]; then
  echo "flow checks: FAIL, $report did not run to its end: no end line after its $(grep -c '^[a-z]' "$report") verdicts"
  failed=1
fi
verdicts=$(grep -c ' FAIL ' "$report")
if [ "$verdicts" -gt 0 ]; then
  echo "flow checks: FAIL, $verdicts verdict$([ "$verdicts" -gt 1 ] && echo s) FAIL in $report"
  failed=1
fi
if [ "$status" != 0 ]; then
  echo "flow checks: FAIL, the session that wrote $report exited with status $status"
  failed=1
fi
[ "$failed" -eq 0 ] && echo "flow checks: pass, $report"
exit $failed
