#!/bin/sh
set -u

work=${1:?work folder}
rtl=${2:-${RTL_LIST:-rtl/files.f}}
simulate=${SIMULATE:-tools/simulate.sh}
seconds=${AHB_RESET_SKEW_SECONDS:-300}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/unit/ahb_reset_skew_tb.sv

fail() {
  echo "ahb_reset_skew: cannot run: $1" >&2
  exit 2
}

[ -x "$simulate" ] || fail "no simulator hook at $simulate"
[ -f "$rtl" ] || fail "no RTL list at $rtl"
[ -f "$bench" ] || fail "no bench at $bench"
mkdir -p "$work" || fail "cannot make $work"

# the kit cells that the RTL instantiates
python3 scripts/cell_models.py --kit "$kit" --output "$work/cells.v" \
  --cells ICGx1_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x2_ASAP7_75t_L || fail "no cell models"

cat > "$work/files.f" <<LIST
$work/cells.v
-f $rtl
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
$bench
LIST

timeout "$seconds" "$simulate" "$work/files.f" ahb_reset_skew_tb > "$work/ahb_reset_skew.log" 2>&1
status=$?
grep -E "^sanity|reset first|AHB RESET SKEW|ERROR|FATAL" "$work/ahb_reset_skew.log"
[ $status -eq 124 ] && { echo "ahb_reset_skew: the simulation ran out of $seconds s"; exit 2; }

# a pass is the last line of a clean run, and a miss is a failed check or the bench's own stop
log=$work/ahb_reset_skew.log
if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "AHB RESET SKEW PASS" ] && ! grep -q "AHB RESET SKEW FAIL" "$log"; then
  echo "ahb_reset_skew: every rise of request carried the launched access"
  exit 0
fi
if [ $status -ne 0 ] && grep -q "AHB RESET SKEW FAIL" "$log"; then
  echo "ahb_reset_skew: failed, see $log"
  exit 1
fi
fail "no verdict from the bench (status $status), see $log"
