#!/usr/bin/env bash
# Own sign-off checks

set -uo pipefail
database=${CHECK_DB:-build/flow/6_final.odb}
spef=${CHECK_SPEF-build/flow/6_final.spef}
out=${CHECK_OUT:-build/flow/checks}
corners=${CHECK_CORNERS:-slow typ fast}
checks=${CHECKS:-clock_tree clock_match hold_buffers utilization clock_slew}
threads=${CHECK_THREADS:-4}
time_limit=${CHECK_TIME_LIMIT:-3600}
script_dir=$(dirname "$0")
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt
echo "Checks on $database, parasitics from ${spef:-a placement estimate}, corners $corners"

selected() {
  [[ " $checks " == *" $1 "* ]]
}

# Run the clock sessions, one per mode and corner
# Each session loads one corner's Liberty and runs every clock check of its mode, because reading the design and its SDC takes most of the time.
declare -A seconds
for mode in func shift; do
  session_checks=""
  for check in clock_tree clock_match clock_slew; do
    if selected $check && { [ $mode = func ] || [ $check != clock_match ]; }; then
      session_checks+="$check "
    fi
  done
  [ -z "$session_checks" ] && continue
  for corner in $corners; do
    log=$out/session_${mode}_${corner}.log
    echo "[checks] $mode $corner: $session_checks"
    start=$(date +%s)
    CHECK_DB=$database CHECK_SPEF=$spef CHECK_MODE=$mode CHECK_CORNER=$corner CLOCK_CHECKS=$session_checks \
      timeout "$time_limit" openroad -exit -no_init -threads "$threads" "$script_dir/clock_session.tcl" > "$log" 2>&1
    status=$?
    echo "[checks] $mode $corner done in $(( $(date +%s) - start )) s, exit $status"
    for check in $session_checks; do
      seconds[$check]=$(( ${seconds[$check]:-0} + $(date +%s) - start ))
    done
  done
done

# Collect each clock check's verdicts
for check in clock_tree clock_match clock_slew; do
  selected $check || continue
  log=$out/$check.log
  verdict=PASS
  for mode in func shift; do
    [ $check = clock_match ] && [ $mode = shift ] && continue
    for corner in $corners; do
      session=$out/session_${mode}_${corner}.log
      grep -E "^(checks|$check) $mode $corner" "$session" >> "$log" 2>/dev/null
      if grep -qE "^$check $mode $corner: PASS$" "$session" 2>/dev/null; then
        continue
      fi
      verdict=FAIL
      if ! grep -qE "^$check $mode $corner: FAIL$" "$session" 2>/dev/null; then
        echo "$check $mode $corner failure: no verdict in $session (crash, time-out or unparsed report), its last lines:" >> "$log"
        tail -n 5 "$session" 2>/dev/null | sed 's/^/    /' >> "$log"
      fi
    done
  done
  echo "$check: $verdict" >> "$log"
done

# Run the database checks
for check in hold_buffers utilization; do
  selected $check || continue
  log=$out/$check.log
  echo "[checks] $check"
  start=$(date +%s)
  timeout "$time_limit" openroad -exit -no_init -python "$script_dir/$check.py" --db "$database" > "$log" 2>&1
  status=$?
  seconds[$check]=$(( $(date +%s) - start ))
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "$check: PASS" ]; then
    grep -qE "^$check: FAIL$" "$log" || echo "$check failure: exit $status without a verdict" >> "$log"
    sed -i "/^$check: \(PASS\|FAIL\)$/d" "$log"
    echo "$check: FAIL" >> "$log"
  fi
done

# Summarize
failed=0
for check in $checks; do
  log=$out/$check.log
  line=$(tail -n 1 "$log" 2>/dev/null)
  if [ "$line" != "$check: PASS" ]; then
    line="$check: FAIL"
    failed=1
  fi
  grep -E "^$check .*failure:" "$log" 2>/dev/null | head -n 5
  echo "$line (${seconds[$check]:-0} s of sessions, $log)" | tee -a "$out/summary.txt"
done
if [ $failed -ne 0 ]; then
  echo "signoff-own: FAIL" | tee -a "$out/summary.txt"
  exit 1
fi
echo "signoff-own: PASS" | tee -a "$out/summary.txt"
