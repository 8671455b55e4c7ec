#!/bin/sh
set -u

work=${1:?work folder}
shift
simulate=${SIMULATE:-tools/simulate.sh}
seconds=${XCHECK_SECONDS:-900}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "xcheck: cannot run: $1" >&2
  exit 2
}

[ -x "$simulate" ] || fail "no simulator hook at $simulate"
mkdir -p "$work" || fail "cannot make $work"

# the kit cells that the RTL instantiates
python3 scripts/cell_models.py --kit "$kit" --output "$work/cells.v" \
  --cells ICGx1_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x2_ASAP7_75t_L || fail "no cell models"

cat > "$work/files.f" <<LIST
$work/cells.v
-f ${RTL_LIST:-rtl/files.f}
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
tests/unit/pcs_model.sv
tests/xcheck/xcheck_tb.sv
LIST

timeout "$seconds" "$simulate" "$work/files.f" xcheck_tb "$@" > "$work/xcheck.log" 2>&1
status=$?
grep -E "XCHECK|xcheck:|ERROR|FATAL" "$work/xcheck.log"
[ $status -eq 124 ] && { echo "xcheck: the simulation ran out of $seconds s"; exit 2; }
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log" || grep -q "XCHECK FAIL" "$work/xcheck.log"; then
  echo "xcheck: failed, see $work/xcheck.log"
  exit 1
fi
