#!/bin/bash
# the sign-off command on each level, lane first, then the project's own checks
set -u
cd "$(dirname "$0")/.."

failed=()
for level in sar_lane sicuani_sar; do
  signoff run signoff/$level.toml > build/signoff_$level.log 2>&1
  status=$?
  verdict=$(tail -1 build/signoff_$level.log)
  echo "$level: $verdict"
  if [ $status -ne 0 ] || ! grep -q "^SIGNOFF PASS" <<< "$verdict"; then
    failed+=("$level")
  fi
done

for check in flat-timing clock-targets cell-targets scan-shift-lane scan-shift-top four-state-rtl four-state-netlist rate-switch-netlist scan-enable-proof; do
  if make --no-print-directory $check > build/check_$check.log 2>&1; then
    echo "$check: pass"
  else
    echo "$check: FAIL, see build/check_$check.log"
    failed+=("$check")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "not signed off: ${failed[*]}"
  exit 1
fi
echo "signed off"
