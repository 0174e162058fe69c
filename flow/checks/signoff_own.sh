#!/usr/bin/env bash
# Own sign-off checks

set -uo pipefail
database=${CHECK_DB:-build/flow/6_final.odb}
signoff_out=${CHECK_SIGNOFF:-build/signoff/nahanni_dpd}
out=${CHECK_OUT:-build/flow/checks}
corners=${CHECK_CORNERS:-slow typ fast}
checks=${CHECKS:-clock_tree clock_match hold_buffers utilization clock_slew}
threads=${CHECK_THREADS:-4}
time_limit=${CHECK_TIME_LIMIT:-3600}
hold_corner=${HOLD_CORNER:-fast}
script_dir=$(dirname "$0")
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt "$out"/hold_paths_*.txt "$out"/hold_buffers.rst

# Choose the parasitics
# The sessions read the sign-off command's extraction of their corner, and CHECK_SPEF, when set, replaces it at every corner.
if [ -n "${CHECK_SPEF+set}" ]; then
  parasitics=(CHECK_SPEF="$CHECK_SPEF")
  echo "Checks on $database, parasitics from ${CHECK_SPEF:-a placement estimate} at every corner, corners $corners"
else
  parasitics=(CHECK_SIGNOFF="$signoff_out")
  echo "Checks on $database, parasitics from the sign-off extraction of each corner in $signoff_out/parasitics, corners $corners"
fi

selected() {
  [[ " $checks " == *" $1 "* ]]
}

# Run the timing sessions, one per mode and corner
# Each session loads one corner's Liberty and runs every clock check of its mode, because reading the design and its SDC takes most of the time.
# The hold buffer paths are taken in the session of the hold corner, which is added when the corners leave it out.
declare -A seconds
session_corners=$corners
if selected hold_buffers && [[ " $corners " != *" $hold_corner "* ]]; then
  session_corners+=" $hold_corner"
fi
for mode in func shift; do
  for corner in $session_corners; do
    session_checks=""
    for check in clock_tree clock_match clock_slew; do
      if selected $check && [[ " $corners " == *" $corner "* ]] && { [ $mode = func ] || [ $check != clock_match ]; }; then
        session_checks+="$check "
      fi
    done
    if selected hold_buffers && [ $corner = "$hold_corner" ]; then
      session_checks+="hold_paths "
    fi
    [ -z "$session_checks" ] && continue
    log=$out/session_${mode}_${corner}.log
    echo "[checks] $mode $corner: $session_checks"
    start=$(date +%s)
    env CHECK_DB="$database" "${parasitics[@]}" CHECK_MODE=$mode CHECK_CORNER=$corner "CLOCK_CHECKS=$session_checks" \
      HOLD_PATHS="$out/hold_paths_$mode.txt" \
      timeout "$time_limit" openroad -exit -no_init -threads "$threads" "$script_dir/clock_session.tcl" > "$log" 2>&1
    status=$?
    echo "[checks] $mode $corner done in $(( $(date +%s) - start )) s, exit $status"
    for check in $session_checks; do
      [ $check = hold_paths ] && check=hold_buffers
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
# The hold buffer check reads the paths that the sessions wrote, and their lines go to its log first.
for check in hold_buffers utilization; do
  selected $check || continue
  log=$out/$check.log
  arguments=(--db "$database")
  : > "$log"
  if [ $check = hold_buffers ]; then
    arguments+=(--func-paths "$out/hold_paths_func.txt" --shift-paths "$out/hold_paths_shift.txt" --report "$out/hold_buffers.rst")
    grep -hE "^(checks|hold_paths) (func|shift) $hold_corner" "$out/session_func_$hold_corner.log" "$out/session_shift_$hold_corner.log" >> "$log" 2>/dev/null
  fi
  echo "[checks] $check"
  start=$(date +%s)
  timeout "$time_limit" openroad -exit -no_init -python "$script_dir/$check.py" "${arguments[@]}" >> "$log" 2>&1
  status=$?
  seconds[$check]=$(( ${seconds[$check]:-0} + $(date +%s) - start ))
  if [ $check = hold_buffers ]; then
    for mode in func shift; do
      grep -qE "^hold_paths $mode $hold_corner: PASS$" "$out/session_${mode}_$hold_corner.log" 2>/dev/null \
        || echo "hold_buffers failure: the $mode session at $hold_corner did not finish its hold paths" >> "$log"
    done
  fi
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
