#!/bin/sh
# The deepest occupancy of each bank's link write buffer in one bench run, from a monitor bound into the design.
# usage: link_depth.sh WORK [TB_DIR] [+PLUSARG...]; the run is race unless a plusarg names another (+test=NAME).
# Every bank must reach its stall. Status 1 on a miss, 2 when the check cannot run.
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
seconds=${LINK_DEPTH_SECONDS:-1800}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "link_depth: cannot run: $1" >&2
  exit 2
}

[ -x "$simulate" ] || fail "no simulator hook at $simulate"
[ -f "$rtl" ] || fail "no RTL list at $rtl"
for file in ibuf_model.sv dalkeith_ibuf_tb.sv ibuf_link_depth.sv; do
  [ -f "$tb/$file" ] || fail "no $file in $tb"
done
mkdir -p "$work" || fail "cannot make $work"

# the kit cells that the RTL instantiates
python3 scripts/cell_models.py --kit "$kit" --output "$work/cells.v" \
  --cells ICGx1_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x2_ASAP7_75t_L || fail "no cell models"

# the slot that each kind of write takes: the append the lowest free, the push the next lowest, the chain the highest
{
  echo "bind ibuf_link ibuf_link_depth u_link_depth (.core_clk(core_clk), .core_rst_n(core_rst_n),"
  for kind in valid append chain push; do
    case $kind in
      valid) port=slot_valid ;;
      *) port=${kind}_slot ;;
    esac
    printf '  .%s({' "$port"
    for bank in 3 2 1 0; do
      case $kind in
        valid) printf 'g_bank[%s].slot_valid' $bank ;;
        append) printf 'g_bank[%s].low_free & {16{g_bank[%s].insert_append}}' $bank $bank ;;
        chain) printf 'g_bank[%s].high_free & {16{g_bank[%s].insert_chain}}' $bank $bank ;;
        push) printf 'g_bank[%s].next_free & {16{g_bank[%s].insert_push}}' $bank $bank ;;
      esac
      [ $bank -gt 0 ] && printf ', '
    done
    echo '}),'
  done
  echo "  .bank_stall(bank_stall));"
} > "$work/link_depth_bind.sv"

cat > "$work/files.f" <<LIST
$work/cells.v
-f $rtl
models/fakeram7_256x256.sv
models/fakeram7_256x32.sv
models/fakeregfile_64x64.sv
$tb/ibuf_model.sv
$tb/dalkeith_ibuf_tb.sv
$tb/ibuf_link_depth.sv
$work/link_depth_bind.sv
LIST

timeout "$seconds" "$simulate" "$work/files.f" dalkeith_ibuf_tb "$@" +test=race +period_ns=0.7092 \
  > "$work/link_depth.log" 2>&1
status=$?
grep -E "BENCH|LINK DEPTH|ERROR|FATAL" "$work/link_depth.log"
[ $status -eq 124 ] && { echo "link_depth: the simulation ran out of $seconds s"; exit 2; }
banks=$(grep -c "^LINK DEPTH bank [0-3] deepest [0-9]* stall_cycles [0-9]* appended " "$work/link_depth.log")
if [ $status -ne 0 ] || [ "$(grep BENCH "$work/link_depth.log" | tail -1)" != "BENCH PASS" ] || [ "$banks" -ne 4 ]; then
  echo "link_depth: the run did not pass with four bank lines, see $work/link_depth.log"
  exit 2
fi
if grep -Eq "^LINK DEPTH bank [0-3] deepest [0-9]* stall_cycles 0 " "$work/link_depth.log"; then
  echo "link_depth: a bank never reached its stall"
  exit 1
fi
echo "link_depth: every bank reached its stall"
