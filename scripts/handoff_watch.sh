#!/bin/sh
# The dequeues of a queue's tail cell that a commit to the queue passed, on each class queue in one bench run, from a
# monitor bound into the design. Such a dequeue takes the next head from the commit's handoff.
# usage: handoff_watch.sh WORK [TB_DIR] [+PLUSARG...]; the run is race unless a plusarg names another (+test=NAME).
# Every queue must meet the case. Status 1 on a miss, 2 when the check cannot run.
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
seconds=${HANDOFF_WATCH_SECONDS:-1800}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "handoff_watch: cannot run: $1" >&2
  exit 2
}

[ -x "$simulate" ] || fail "no simulator hook at $simulate"
[ -f "$rtl" ] || fail "no RTL list at $rtl"
for file in ibuf_model.sv dalkeith_ibuf_tb.sv ibuf_handoff_watch.sv; do
  [ -f "$tb/$file" ] || fail "no $file in $tb"
done
mkdir -p "$work" || fail "cannot make $work"

# the kit cells that the RTL instantiates
python3 scripts/cell_models.py --kit "$kit" --output "$work/cells.v" \
  --cells ICGx1_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x2_ASAP7_75t_L || fail "no cell models"

# a dequeue of the tail cell (event_stale) whose cell is no longer the queue's tail when it arrives
cat > "$work/handoff_watch_bind.sv" <<BIND
bind ibuf_queue ibuf_handoff_watch #(.NUM_CLASSES(NUM_CLASSES)) u_handoff_watch (.core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .passed(event_valid & event_dequeue & event_end & event_stale & (event_cell != tail[event_queue])),
  .from_register(~capture[event_queue]), .queue(event_queue));
BIND

cat > "$work/files.f" <<LIST
$work/cells.v
-f $rtl
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
$tb/ibuf_model.sv
$tb/dalkeith_ibuf_tb.sv
$tb/ibuf_handoff_watch.sv
$work/handoff_watch_bind.sv
LIST

timeout "$seconds" "$simulate" "$work/files.f" dalkeith_ibuf_tb "$@" +test=race +period_ns=0.7092 \
  > "$work/handoff_watch.log" 2>&1
status=$?
grep -E "BENCH|HANDOFF WATCH|ERROR|FATAL" "$work/handoff_watch.log"
[ $status -eq 124 ] && { echo "handoff_watch: the simulation ran out of $seconds s"; exit 2; }
queues=$(grep -c "^HANDOFF WATCH queue [0-9]* port [0-3] class [0-7] passed [0-9]* from_register [0-9]* in_capture_cycle [0-9]*$" \
  "$work/handoff_watch.log")
if [ $status -ne 0 ] || [ "$(grep BENCH "$work/handoff_watch.log" | tail -1)" != "BENCH PASS" ] || [ "$queues" -lt 8 ]; then
  echo "handoff_watch: the run did not pass with a line for each queue, see $work/handoff_watch.log"
  exit 2
fi
if grep -Eq "^HANDOFF WATCH queue [0-9]* port [0-3] class [0-7] passed 0 " "$work/handoff_watch.log"; then
  echo "handoff_watch: a queue never took its next head from a commit's handoff"
  exit 1
fi
echo "handoff_watch: every queue took its next head from a commit's handoff"
