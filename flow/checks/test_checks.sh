#!/usr/bin/env bash
# Cases of the own checks

set -uo pipefail
out=${TEST_OUT:-build/checks/tests}
cases=tests/cases/clock_checks
script_dir=$(dirname "$0")
rm -rf "$out"
mkdir -p "$out"
all="clock_tree clock_match hold_buffers utilization clock_slew"

# Build the small case
echo "[test-checks] building the case databases"
if ! CASE_DIR=$out/cases openroad -exit -no_init "$cases/build_case.tcl" > "$out/build_case.log" 2>&1 \
   || [ ! -f "$out/cases/good.odb" ]; then
  tail -n 20 "$out/build_case.log"
  echo "test-checks: FAIL (case databases not built)"
  exit 1
fi
export FUNC_SDC=$cases/func.sdc SHIFT_SDC=$cases/shift.sdc
unset CHECK_SPEF CHECK_SIGNOFF
printf 'not a database\n' > "$out/cases/broken.odb"

# Lay out sign-off parasitics folders
# Each corner's file takes the kit corner of its standard-cell Liberty, as the sign-off command names it, and the partial folder lacks the fast corner.
mkdir -p "$out/cases/signoff/parasitics" "$out/cases/signoff_partial/parasitics"
for corner in slow typ fast; do
  variable=${corner^^}_LIB_FILES
  library=$(basename "${!variable%% *}")
  kit_corner=${library#sg13g2_stdcell_}
  cp "$out/cases/good.spef" "$out/cases/signoff/parasitics/${kit_corner%.lib}.spef"
  [ $corner = fast ] || cp "$out/cases/good.spef" "$out/cases/signoff_partial/parasitics/${kit_corner%.lib}.spef"
done

# Run one case and compare every check's verdict
# A case passes only when the run's exit and each selected check's last line agree with the expected verdict.
wrong=0
run_case() {
  local name=$1 expect=$2 selection=$3
  shift 3
  local log=$out/$name.log
  env CHECKS="$selection" CHECK_OUT="$out/$name" "$@" bash "$script_dir/signoff_own.sh" > "$log" 2>&1
  local status=$?
  local agreed=1
  if { [ $expect = PASS ] && [ $status -ne 0 ]; } || { [ $expect = FAIL ] && [ $status -eq 0 ]; }; then
    agreed=0
  fi
  for check in $selection; do
    [ "$(tail -n 1 "$out/$name/$check.log" 2>/dev/null)" = "$check: $expect" ] || agreed=0
  done
  if [ $agreed -eq 1 ]; then
    echo "[test-checks] $name: expected $expect, got it"
  else
    echo "[test-checks] $name: expected $expect, got exit $status"
    tail -n 8 "$log" | sed 's/^/    /'
    wrong=$((wrong + 1))
  fi
  for check in $selection; do
    grep -hE "failure:" "$out/$name/$check.log" 2>/dev/null | head -n 1 | sed 's/^/    /'
  done
}

# Require a failing case to name its cause
expect_reason() {
  local name=$1 pattern=$2
  if grep -hqE "$pattern" "$out/$name"/*.log 2>/dev/null; then
    echo "[test-checks] $name: failed for the expected reason"
  else
    echo "[test-checks] $name: no line matches \"$pattern\""
    wrong=$((wrong + 1))
  fi
}

good=$out/cases/good.odb

# Cases that must pass
run_case good_estimate PASS "$all" CHECK_DB=$good CHECK_SPEF=
run_case good_spef PASS "clock_tree clock_match" CHECK_DB=$good CHECK_SPEF=$out/cases/good.spef CHECK_CORNERS=slow
run_case slew_within_limit PASS clock_slew CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=fast CASE_CLOCK_TRANSITION=1.0
run_case slew_limit_by_name PASS clock_slew CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=slow CASE_NO_BOUNDARY=1 "CASE_LIMIT_CLOCKS=clk_*"
run_case signoff_parasitics PASS "clock_tree clock_match clock_slew" CHECK_DB=$good CHECK_SIGNOFF=$out/cases/signoff

# Cases that must fail
run_case skew_limit FAIL clock_tree CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=slow CLOCK_SKEW_LIMIT=0.01
run_case insertion_limit FAIL clock_tree CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=slow CLOCK_INSERTION_LIMIT=0.1
run_case cut_clock FAIL "clock_tree clock_match clock_slew" CHECK_DB=$out/cases/cut.odb CHECK_SPEF= CHECK_CORNERS=slow
run_case match_limit FAIL clock_match CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=typ CLOCK_MATCH_LIMIT=0.05
run_case late_crossing FAIL clock_match CHECK_DB=$out/cases/late_crossing.odb CHECK_SPEF= CHECK_CORNERS=slow
run_case hold_limit FAIL hold_buffers CHECK_DB=$good CHECK_SPEF= HOLD_AREA_LIMIT=1
run_case hold_no_session FAIL hold_buffers CHECK_DB=$good CHECK_SPEF=$out/cases/none.spef
run_case no_keepout FAIL utilization CHECK_DB=$out/cases/no_keepout.odb
run_case utilization_limit FAIL utilization CHECK_DB=$good UTILIZATION_LIMIT=20
run_case slew_over_limit FAIL clock_slew CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=slow CASE_CLOCK_TRANSITION=0.05
expect_reason slew_over_limit "clk_core has [0-9]+ pin edges over its limit 0.05 ns"
run_case slew_no_limit FAIL clock_slew CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=slow CASE_NO_BOUNDARY=1
expect_reason slew_no_limit "clk_test has no clock-path rise transition limit"
run_case slew_data_path_limit FAIL clock_slew CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=slow CASE_NO_BOUNDARY=1 CASE_DATA_TRANSITION=0.3
expect_reason slew_data_path_limit "clk_core has no clock-path rise transition limit"
run_case slew_one_clock_limit FAIL clock_slew CHECK_DB=$good CHECK_SPEF= CHECK_CORNERS=slow CASE_NO_BOUNDARY=1 CASE_LIMIT_CLOCKS=clk_core
expect_reason slew_one_clock_limit "clk_tx has no clock-path rise transition limit"
run_case missing_database FAIL "$all" CHECK_DB=$out/cases/none.odb CHECK_SPEF= CHECK_CORNERS=slow
run_case missing_spef FAIL clock_tree CHECK_DB=$good CHECK_SPEF=$out/cases/none.spef CHECK_CORNERS=slow
run_case missing_signoff_spef FAIL "clock_tree clock_slew" CHECK_DB=$good CHECK_SIGNOFF=$out/cases/signoff_partial
expect_reason missing_signoff_spef "no SPEF at .*signoff_partial/parasitics/fast_1p32V_m40C.spef"
run_case broken_database FAIL "$all" CHECK_DB=$out/cases/broken.odb CHECK_SPEF= CHECK_CORNERS=slow

if [ $wrong -ne 0 ]; then
  echo "test-checks: FAIL ($wrong cases wrong)"
  exit 1
fi
echo "test-checks: PASS"
