#!/usr/bin/env bash
# Scan shift test of the layout netlist

set -uo pipefail
cd "$(dirname "$0")/../.."

source_file=${1:?netlist or database}
report=${2:-}
build=${3:-build/scan/shift}
simulator=${SCAN_SIMULATOR:-icarus}
time_limit=${SCAN_TIME_LIMIT:-900}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
started=$(date +%s)

fail() {
  echo "scan: FAIL ($1)"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - $1 ))
}

mkdir -p "$build"
rm -f "$build"/{lengths.hex,chains.txt,trace.log,shift.log,streams.txt}
[[ -f $source_file ]] || fail "$source_file not found"

# Write the netlist when given the layout database
netlist=$source_file
if [[ $source_file == *.odb ]]; then
  netlist=$build/netlist.v
  step=$(date +%s)
  SCAN_DB=$source_file SCAN_NETLIST=$netlist openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
    > "$build/netlist.log" 2>&1 || { tail -n 20 "$build/netlist.log"; fail "netlist not written"; }
  echo "scan: netlist written in $(elapsed "$step") s"
fi

# Find the Liberty of the standard cells and of every memory the netlist uses
cell_library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memory_libraries=()
for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  memory_libraries+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for library in "$cell_library" "${memory_libraries[@]}"; do
  [[ -f $library ]] || fail "$library not found"
done
echo "scan: $netlist, ${#memory_libraries[@]} memory macro types, $simulator"

# Generate the cell models, with primitive tables for the four-state simulator
# The memories get outputs that are always unknown, because shift never reads them and an unknown that reached a chain must fail the test.
model_option=()
[[ $simulator == icarus ]] && model_option=(--tables)
python3 tests/scan/make_cell_models.py "${model_option[@]}" --liberty "$cell_library" --black-box "${memory_libraries[@]}" \
  --output "$build/cells.v" > "$build/models.log" 2>&1 || { cat "$build/models.log"; fail "cell models"; }

# Trace the chains through the netlist
step=$(date +%s)
report_option=()
if [[ -n $report ]]; then
  report_option=(--report "$report")
fi
python3 tests/scan/trace_chains.py --netlist "$netlist" --liberty "$cell_library" "${memory_libraries[@]}" \
  "${report_option[@]}" --lengths "$build/lengths.hex" --listing "$build/chains.txt" | tee "$build/trace.log"
trace_status=${PIPESTATUS[0]}
[[ -n $report ]] || { echo "scan: FAIL, no chain report given"; trace_status=1; }
[[ -s $build/lengths.hex ]] || fail "chain trace"
echo "scan: chains traced in $(elapsed "$step") s"

# Build the simulation
step=$(date +%s)
case $simulator in
  icarus)
    iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
      "$build/cells.v" "$netlist" tests/scan/scan_shift_tb.sv > "$build/compile.log" 2>&1 \
      || { tail -n 20 "$build/compile.log"; fail "compile"; }
    command=(vvp -n "$build/scan_shift.vvp")
    ;;
  verilator)
    # Two-state simulation, so an unknown shows only as a wrong bit
    verilator --binary --timing -j 4 --Mdir "$build/verilator" -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module scan_shift_tb -o scan_shift \
      "$build/cells.v" "$netlist" tests/scan/scan_shift_tb.sv > "$build/compile.log" 2>&1 \
      || { tail -n 20 "$build/compile.log"; fail "compile"; }
    command=("$build/verilator/scan_shift" +verilator+rand+reset+2)
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
echo "scan: simulation built in $(elapsed "$step") s"

# Shift every chain
step=$(date +%s)
timeout "$time_limit" "${command[@]}" +lengths="$build/lengths.hex" +streams="$build/streams.txt" \
  | tee "$build/shift.log"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "simulation ended early or ran over $time_limit s"
echo "scan: shifted in $(elapsed "$step") s"
shift_status=0
grep -q "^scan shift: PASS" "$build/shift.log" || shift_status=1
if [[ $shift_status -ne 0 && -s $build/streams.txt ]]; then
  python3 tests/scan/explain_streams.py --streams "$build/streams.txt" --lengths "$build/lengths.hex"
fi

echo "scan: total $(elapsed "$started") s"
if [[ $trace_status -ne 0 || $shift_status -ne 0 ]]; then
  echo "scan: FAIL (trace $([[ $trace_status -eq 0 ]] && echo PASS || echo FAIL), shift $([[ $shift_status -eq 0 ]] && echo PASS || echo FAIL))"
  exit 1
fi
echo "scan: PASS"
