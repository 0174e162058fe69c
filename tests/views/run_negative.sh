#!/usr/bin/env bash
# Views checks on broken inputs

set -uo pipefail
cd "$(dirname "$0")/../.."

views=${VIEWS_DIR:-build/views}
work=$views/work
build=$views/negative
openroad_cmd=(openroad -exit -no_init -threads 4)
failures=0

fail() {
  echo "views negative: FAIL ($1)"
  exit 1
}

# Run a check that must fail and print the expected words
expect_fail() {
  local name=$1 words=$2
  shift 2
  if "$@" > "$build/$name.log" 2>&1; then
    echo "views negative: $name passed on a broken input: FAIL"
    failures=$((failures + 1))
  elif ! grep -q -- "$words" "$build/$name.log"; then
    echo "views negative: $name failed without '$words': FAIL"
    tail -n 5 "$build/$name.log"
    failures=$((failures + 1))
  else
    echo "views negative: $name failed as expected: $(grep -m1 -- "$words" "$build/$name.log")"
  fi
}

for name in VIEWS_DB VIEWS_WORK TECH_LEF SLOW_LIB_FILES KEEPOUT_SIDE_FRACTION KEEPOUT_HALO; do
  [[ -n ${!name:-} ]] || fail "$name is not set, run make views-test"
done
for file in nahanni_dpd.lef nahanni_dpd_func.sdc nahanni_dpd_func_slow.lib; do
  [[ -f $views/$file ]] || fail "$views/$file not found, run make views first"
done
for file in nahanni_dpd_abstract.lef straps.txt written_func.sdc figures_func.txt nahanni_dpd_func_slow_raw.lib port_slacks_slow.txt budgets_slow.sdc; do
  [[ -f $work/$file ]] || fail "$work/$file not found, run make views first"
done
rm -rf "$build"
mkdir -p "$build"

# Abstracts without the pin act_frame, without a VDD strap, and without the Metal3 obstruction
echo "views negative: abstract checks"
awk '/^  PIN act_frame$/{skip=1} !skip{print} /^  END act_frame$/{skip=0}' "$views/nahanni_dpd.lef" > "$build/no_pin.lef"
awk '/^  PIN VDD$/{vdd=1} vdd && /^ +RECT / && !done{done=1; next} {print}' "$views/nahanni_dpd.lef" > "$build/no_strap.lef"
awk '/^  OBS$/{obs=1} obs && /LAYER Metal3 ;/{skip=1; next} skip && /LAYER/{skip=0} !skip{print}' "$views/nahanni_dpd.lef" > "$build/no_metal3.lef"
for case in no_pin:"port act_frame has no pin" no_strap:"VDD has 31 TopMetal1 shapes for 32 straps" no_metal3:"Metal3 is not obstructed in full"; do
  expect_fail "lef_${case%%:*}" "${case#*:}" \
    env VIEWS_CHECK_LEF="$build/${case%%:*}.lef" "${openroad_cmd[@]}" flow/scripts/views_lef_check.tcl
done

# Put a strap that the abstract left out back into the VDD pin
awk '/^  PIN VDD$/{vdd=1} vdd && /^ +RECT / && !done{done=1; next} {print}' "$work/nahanni_dpd_abstract.lef" > "$build/short_vdd.lef"
if python3 flow/scripts/views_lef.py --abstract "$build/short_vdd.lef" --straps "$work/straps.txt" --output "$build/restored.lef" \
    > "$build/lef_restore.log" 2>&1 && grep -q "VDD has 32 TopMetal1 straps, 31 already pins, 1 added" "$build/lef_restore.log"; then
  echo "views negative: lef_restore put the missing VDD strap back"
else
  echo "views negative: lef_restore did not put the missing VDD strap back: FAIL"
  failures=$((failures + 1))
fi

# Written constraints with an exception that no constraint file gives a reason for
echo "views negative: constraint checks"
{ cat "$work/written_func.sdc"; echo "set_false_path -from [get_ports {act_frame}]"; } > "$build/unreasoned.sdc"
expect_fail sdc_unreasoned "no written reason matches" \
  python3 flow/scripts/views_sdc_reasons.py --mode func --written "$build/unreasoned.sdc" --output "$build/unreasoned_out.sdc" \
  constraints/func.sdc constraints/boundary.sdc

# Slack comparison against original figures with one moved by 10 ps, at the slow corner only
awk '$2 == "slow" {if (!moved && $3 == "setup") {$NF = sprintf("%.4f", $NF + 0.010); moved = 1} print}' \
  "$work/figures_func.txt" > "$build/moved_figures.txt"
expect_fail sdc_moved_slack "FAIL, 1 of" \
  env VIEWS_MODE=func VIEWS_SDC="$views/nahanni_dpd_func.sdc" VIEWS_SDC_CORNERS=slow VIEWS_FIGURES="$build/moved_check.txt" \
  VIEWS_REFERENCE="$build/moved_figures.txt" "${openroad_cmd[@]}" flow/scripts/views_sdc.tcl

# Models without the setup arc of act_i[0], and without the insertion delay of clk_tx
echo "views negative: model checks"
python3 - "$work/nahanni_dpd_func_slow_raw.lib" "$build" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
pin = re.search(r'    pin\("act_i\[0\]"\) \{.*?\n    \}\n', text, re.S)
arc = re.search(r'      timing\(\) \{\n        related_pin : "clk_tx";\n        timing_type : setup_rising;.*?\n      \}\n', pin.group(0), re.S)
open(f"{sys.argv[2]}/no_setup_arc.lib", "w").write(text.replace(pin.group(0), pin.group(0).replace(arc.group(0), "")))
clock = re.search(r'    pin\("clk_tx"\) \{.*?\n    \}\n', text, re.S)
stripped = re.sub(r'      timing\(\) \{\n        timing_sense : positive_unate;\n        timing_type : (min|max)_clock_tree_path;.*?\n      \}\n', "", clock.group(0), flags=re.S)
open(f"{sys.argv[2]}/no_insertion.lib", "w").write(text.replace(clock.group(0), stripped))
EOF
for case in no_setup_arc:"act_i\[0\] is timed for setup" no_insertion:"clock clk_tx has no insertion delay"; do
  expect_fail "model_${case%%:*}" "${case#*:}" \
    python3 flow/scripts/views_liberty.py --raw "$build/${case%%:*}.lib" --port-slacks "$work/port_slacks_slow.txt" \
    --budgets "$work/budgets_slow.sdc" --output "$build/${case%%:*}_out.lib"
done

# Read-back with a model that lacks the pin act_frame, and with a file that is no Liberty
echo "views negative: read-back checks"
awk '/^    pin\("act_frame"\) \{$/{skip=1} !skip{print} skip && /^    \}$/{skip=0}' "$views/nahanni_dpd_func_slow.lib" > "$build/no_pin.lib"
expect_fail readback_no_pin "act_frame (model)" \
  env VIEWS_CORNER=slow VIEWS_MODEL="$build/no_pin.lib" "${openroad_cmd[@]}" flow/scripts/views_readback.tcl
head -c 2000 "$views/nahanni_dpd_func_slow.lib" > "$build/truncated.lib"
expect_fail readback_unreadable "FAIL" \
  env VIEWS_CORNER=slow VIEWS_MODEL="$build/truncated.lib" "${openroad_cmd[@]}" flow/scripts/views_readback.tcl

if [[ $failures -ne 0 ]]; then
  echo "views negative: FAIL, $failures checks passed a broken input"
  exit 1
fi
echo "views negative: PASS, every check failed its broken input"
