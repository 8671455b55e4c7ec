#!/bin/sh
set -u

netlist=${1:?netlist}
work=${2:?work folder}
chain_list=${3:-}
plusarg_file=${4:-}
simulate=${SIMULATE:-tools/simulate.sh}
seconds=${SCAN_SECONDS:-1200}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan shift: cannot run: $1" >&2
  exit 2
}

[ -r "$netlist" ] || fail "no netlist at $netlist"
[ -x "$simulate" ] || fail "no simulator hook at $simulate"
[ -z "$chain_list" ] || [ -r "$chain_list" ] || fail "no chain list at $chain_list"
mkdir -p "$work" || fail "cannot make $work"

# kit cells renamed for their thresholds, and the macros from the project's own models
python3 scripts/cell_models.py --kit "$kit" --netlist "$netlist" --output "$work/cells.v" \
  --skip dalkeith_ibuf fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 || fail "no cell models"

# chains traced through the netlist, checked against the flow's list
list_option=""
[ -z "$chain_list" ] || list_option="--chain-list $chain_list"
python3 scripts/scan_chains.py "$netlist" --chains 32 $list_option --plusargs "$work/chains.args" \
  > "$work/chains.txt"
traced=$?
cat "$work/chains.txt"
[ $traced -eq 2 ] && exit 2
[ $traced -eq 0 ] || { echo "scan shift: the chains in the netlist are not as planned"; exit 1; }

{
  echo "$work/cells.v"
  ls models/fakeram7_256x256.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv
  echo "$netlist"
  echo tests/scan/scan_tb.sv
} > "$work/files.f"

# a plusarg file of a test case goes first, since the first match of a plusarg counts
arguments=$(cat "$work/chains.args")
[ -z "$plusarg_file" ] || arguments="$(cat "$plusarg_file") $arguments"
timeout "$seconds" "$simulate" "$work/files.f" scan_tb $arguments > "$work/scan.log" 2>&1
status=$?
grep -E "^chain [0-9]+:.* [1-9][0-9]* mismatches|SCAN" "$work/scan.log"
[ $status -eq 124 ] && { echo "scan shift: the simulation ran out of $seconds s"; exit 2; }
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/scan.log" || grep -q "SCAN FAIL" "$work/scan.log"; then
  tail -n 5 "$work/scan.log"
  echo "scan shift: failed, see $work/scan.log"
  exit 1
fi
echo "scan shift: every chain shifts as predicted"
