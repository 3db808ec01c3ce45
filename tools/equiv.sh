#!/bin/bash
# usage: equiv.sh NETLIST WORK_DIR
# env: DESIGN_TOP RTL_FILES SYNTH_DIR PLATFORM_DIR THREADS WRITE_QUEUE_DEPTH EQUIV_BUDGET
set -euo pipefail
netlist=$(realpath "$1")
work=$(realpath -m "$2")
stages=$(realpath "$SYNTH_DIR/stages")
rtl=()
for file in $RTL_FILES; do rtl+=($(realpath "$file")); done
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=($lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)
    for group in INVBUF SIMPLE AO OA; do libs+=($lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz); done
done
libs+=($lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib)
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# the reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" -G WRITE_QUEUE_DEPTH=$WRITE_QUEUE_DEPTH --remove-port scan_out \
    --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# the layout's netlist without them too
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*assign scan_out\[\d+\] = [^;]*;\n', '', text, flags=re.M)
text = re.sub(r'^\s*output \[15:0\] scan_out;\n', '', text, flags=re.M)
text = re.sub(r'\n\s*scan_out,', '', text, count=1)
text = re.sub(r',\n\s*scan_out\)', ')', text, count=1)
text = re.sub(r'\(\s*scan_out\[\d+\]\s*\)', '()', text)
if re.search(r'\bscan_out\b', text):
    sys.exit('scan_out is still named in the netlist')
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" in/stages

cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: ${EQUIV_BUDGET:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 20 run.log
echo "equivalence: exit $status"
exit $status
