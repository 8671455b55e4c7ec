#!/bin/sh
set -u

work=${1:?work folder}
rtl=${2:-${RTL_LIST:-rtl/files.f}}
simulate=${SIMULATE:-tools/simulate.sh}
seconds=${DROP_SATURATION_SECONDS:-300}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
bench=tests/unit/drop_saturation_tb.sv

fail() {
  echo "drop_saturation: cannot run: $1" >&2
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

timeout "$seconds" "$simulate" "$work/files.f" drop_saturation_tb > "$work/drop_saturation.log" 2>&1
status=$?
grep -E "^port|DROP SATURATION|ERROR|FATAL" "$work/drop_saturation.log"
[ $status -eq 124 ] && { echo "drop_saturation: the simulation ran out of $seconds s"; exit 2; }

# a pass is the last line of a clean run, and a miss is a failed case or the bench's own stop
log=$work/drop_saturation.log
if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "DROP SATURATION PASS" ] && ! grep -q "DROP SATURATION FAIL" "$log"; then
  echo "drop_saturation: every case saturated as specified"
  exit 0
fi
if [ $status -ne 0 ] && grep -q "DROP SATURATION FAIL" "$log"; then
  echo "drop_saturation: failed, see $log"
  exit 1
fi
fail "no verdict from the bench (status $status), see $log"
