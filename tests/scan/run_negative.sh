#!/usr/bin/env bash
# Negative scan shift test on a netlist with broken chains

set -uo pipefail
cd "$(dirname "$0")/../.."

source_file=${1:?netlist or database}
report=${2:-}
build=${3:-build/scan/negative}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "scan negative: FAIL ($1)"
  exit 1
}

mkdir -p "$build"
[[ -f $source_file ]] || fail "$source_file not found"

# Write the netlist when given the layout database
netlist=$source_file
if [[ $source_file == *.odb ]]; then
  netlist=$build/netlist.v
  SCAN_DB=$source_file SCAN_NETLIST=$netlist openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
    > "$build/netlist.log" 2>&1 || fail "netlist not written"
fi

# Trace the intact chains to find the flops to break
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
python3 tests/scan/trace_chains.py --netlist "$netlist" --liberty "${libraries[@]}" \
  --lengths "$build/intact_lengths.hex" --listing "$build/intact_chains.txt" > "$build/intact_trace.log" \
  || { tail -n 20 "$build/intact_trace.log"; fail "the intact netlist does not trace"; }

# Break six chains
python3 tests/scan/break_chains.py --netlist "$netlist" --listing "$build/intact_chains.txt" \
  --output "$build/broken.v" || fail "netlist not broken"
broken=" $(python3 tests/scan/break_chains.py --list) "

# Run the test on the broken netlist, which must fail
bash tests/scan/run_scan_shift.sh "$build/broken.v" "$report" "$build/run" 2>&1 | tee "$build/run.log" \
  | grep --line-buffered -vE "^scan trace: chain .* PASS$|^scan shift: chain .* PASS$"
[[ ${PIPESTATUS[0]} -ne 0 ]] || fail "the broken netlist passed"
grep -q "^scan shift: chain" "$build/run.log" || fail "the shift did not run"

# Require the trace and the simulation each to fail exactly the broken chains
errors=0
for chain in $(seq 0 15); do
  expected=PASS
  [[ $broken == *" $chain "* ]] && expected=FAIL
  for check in trace shift; do
    result=$(grep -E "^scan $check: chain +$chain " "$build/run.log" | awk '{print $NF}')
    if [[ $result != "$expected" ]]; then
      echo "scan negative: chain $chain $check result ${result:-missing}, expected $expected"
      errors=$((errors + 1))
    fi
  done
done
[[ $errors -eq 0 ]] || fail "$errors wrong chain results"
echo "scan negative: PASS (chains${broken% } fail in the trace and the shift, the others pass)"
