#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

name=$1
script=$2
work=${CHECKS_WORK:-build/checks}
mkdir -p "$work"
report=$work/$name.rpt
log=$work/$name.log
rm -f "$report"

command -v openroad >/dev/null || { echo "CHECK $name: FAIL openroad not found"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "CHECK $name: FAIL FLOW_HOME not set"; exit 1; }

# The functional SDC holds scan_en low only when the flow's variable is absent.
unset SCAN_ENABLE_FREE
CHECK_NAME=$name REPORT=$report timeout ${CHECK_SECONDS:-1800} \
  openroad -no_init -no_splash -threads ${CHECK_THREADS:-4} -exit "$script" >"$log" 2>&1
status=$?

last=$(tail -n1 "$report" 2>/dev/null)
case "$last" in
  "CHECK $name: PASS "*)
    cat "$report"
    [ $status -eq 0 ] && exit 0
    echo "CHECK $name: FAIL openroad exit $status after a pass, see $log"
    ;;
  "CHECK $name: FAIL "*)
    cat "$report"
    ;;
  *)
    [ -f "$report" ] && cat "$report"
    if [ $status -eq 124 ]; then
      echo "CHECK $name: FAIL time-out, see $log"
    else
      echo "CHECK $name: FAIL no result (openroad exit $status), see $log"
    fi
    ;;
esac
exit 1
