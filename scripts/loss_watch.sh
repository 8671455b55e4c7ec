#!/bin/sh
set -u

work=${1:?work folder}
shift
tb=${TB_DIR:-tb}
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  tb=$1
  shift
fi
rtl=${RTL_LIST:-rtl/files.f}
simulate=${SIMULATE:-tools/simulate.sh}
seconds=${LOSS_WATCH_SECONDS:-900}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "loss_watch: cannot run: $1" >&2
  exit 2
}

[ -x "$simulate" ] || fail "no simulator hook at $simulate"
[ -f "$rtl" ] || fail "no RTL list at $rtl"
for file in ibuf_model.sv dalkeith_ibuf_tb.sv ibuf_loss_watch.sv; do
  [ -f "$tb/$file" ] || fail "no $file in $tb"
done
mkdir -p "$work" || fail "cannot make $work"

# the kit cells that the RTL instantiates
python3 scripts/cell_models.py --kit "$kit" --output "$work/cells.v" \
  --cells ICGx1_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x2_ASAP7_75t_L || fail "no cell models"

# the monitor goes into the admission stage, where the packer losses and the counter events meet
cat > "$work/loss_bind.sv" <<BIND
bind ibuf_admit ibuf_loss_watch u_loss_watch (.core_clk(core_clk), .core_rst_n(core_rst_n),
  .frame_lost(frame_lost), .drop_port(drop_port), .clear_port(clear_port));
BIND

cat > "$work/files.f" <<LIST
$work/cells.v
-f $rtl
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
$tb/ibuf_model.sv
$tb/dalkeith_ibuf_tb.sv
$tb/ibuf_loss_watch.sv
$work/loss_bind.sv
LIST

timeout "$seconds" "$simulate" "$work/files.f" dalkeith_ibuf_tb +test=admission +period_ns=0.7092 "$@" \
  > "$work/loss_watch.log" 2>&1
status=$?
grep -E "BENCH|LOSS WATCH|ERROR|FATAL" "$work/loss_watch.log"
[ $status -eq 124 ] && { echo "loss_watch: the simulation ran out of $seconds s"; exit 2; }
ports=$(grep -c "^LOSS WATCH port [0-9]* refusal [0-9]* clear [0-9]*$" "$work/loss_watch.log")
if [ $status -ne 0 ] || [ "$(grep BENCH "$work/loss_watch.log" | tail -1)" != "BENCH PASS" ] || [ "$ports" -ne 4 ] \
    || grep -Eq "^LOSS WATCH port [0-9]* (refusal 0 |.* clear 0$)" "$work/loss_watch.log"; then
  echo "loss_watch: failed, see $work/loss_watch.log"
  exit 1
fi
echo "loss_watch: every port met both coincidences"
