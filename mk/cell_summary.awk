# cells by kind
$3 ~ /_ASAP7_75t_|^fake/ {
  count = $1
  area = $2
  cell = $3
  if (cell ~ /^fake/) {
    macros += count
    macro_area += area
    next
  }
  cells += count
  cell_area += area
  if (cell ~ /^(BUF|HB)/) buffers += count
  else if (cell ~ /^INV/) inverters += count
  else if (cell ~ /^TIE/) ties += count
  if (cell ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL)/) flops += count
  if (cell ~ /_SL$/) slvt += count
}
END {
  printf "cells            %d\n", cells
  printf "without buffers  %d (buffers %d, inverters %d, ties %d)\n", cells - buffers, buffers, inverters, ties
  printf "flops            %d\n", flops
  printf "cell area        %.1f um2\n", cell_area
  printf "macros           %d, %.1f um2\n", macros, macro_area
  printf "slvt share       %.1f%%\n", cells ? 100.0 * slvt / cells : 0
}
