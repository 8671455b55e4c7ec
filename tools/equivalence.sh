#!/bin/sh
# usage: equivalence.sh NETLIST FOLDER STAGES [FILE_LIST]
set -eu
netlist=$(realpath "$1")
mkdir -p "$2/in"
folder=$(realpath "$2")
stages=$3
file_list=${4:-rtl/files.f}
root=$(pwd)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
top=dalkeith_ibuf
macros="fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64"

# slow libraries of the three thresholds, macros last
libraries=""
for vt in LVT SLVT RVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libraries="$libraries $(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*)"
    done
done
for macro in $macros; do
    libraries="$libraries $platform/lib/NLDM/$macro.lib"
done

# reference from the RTL, macros as boxes and without the scan outputs, which the RTL ties low
sources=$(sed -e 's@//.*@@' -e 's@#.*@@' "$file_list" | grep -v -e '^[[:space:]]*[-+]' -e '^[[:space:]]*$' | sed "s@^@$root/@")
lib_options=""
for library in $libraries; do
    lib_options="$lib_options --lib $library"
done
box_options=""
for macro in $macros; do
    box_options="$box_options --blackbox $macro"
done
gatesyn ref --top $top $lib_options $box_options --remove-port scan_out \
    -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" $sources

# the layout's netlist without the scan outputs
python3 - "$netlist" "$folder/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(');', 1)
head = re.sub(r'\s*scan_out\s*,', '', head)
head = re.sub(r',\s*scan_out\s*$', '', head)
rest = re.sub(r'\boutput\s+\[31:0\]\s+scan_out\s*;', 'wire [31:0] scan_out;', rest, count=1)
open(sys.argv[2], 'w').write(head + ');' + rest)
EOF

# job: every clock listed, the scan enable held low, glitches and crossings left to the timing checks
lib_list=$(echo $libraries | sed -e 's/ /, /g')
clocks="core_clk, hclk, scan_clk"
for lane in $(seq 0 15); do
    clocks="$clocks, 'rxclk[$lane]'"
done
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
control_rule: off
hints: ['$(realpath "$stages")']
budget_wall_s: 2400
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
EOF

cd "$folder"
eqcheck --config job.yaml
