#!/bin/bash
# tools/prove.sh TOP NETLIST STAGES OUT RTL.. : proves a scan-stitched netlist equal to its RTL.
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4
shift 4
threads=${THREADS:-8}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# output folder with its inputs one folder below.
mkdir -p "$out/in"
work=$(realpath "$out")
# FLAVORS names the threshold flavours whose libraries are read (default LVT and RVT).
libs=()
for flavor in ${FLAVORS:-L R}; do
    for file in INVBUF_${flavor}VT_SS_nldm_220122.lib.gz SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
                AO_${flavor}VT_SS_nldm_211120.lib.gz OA_${flavor}VT_SS_nldm_211120.lib.gz \
                SEQ_${flavor}VT_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$file")
    done
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# REFERENCE
# The scan outputs are tied low in the RTL and stitched in the layout, so both sides lose them.
# The reference reads the clock gate wrapper as the ICG instance that synthesis read, because
# eqcheck pairs no latch of the RTL with the ICG cell. The sign-off RTL check still proves the
# wrapper's latch and gate against the cell.
sources=()
for source in "$@"; do
    if [ "$(basename "$source")" = clock_gate.sv ]; then
        sources+=("$(dirname "$stages")/clock_gate_cell.v")
    else
        sources+=("$source")
    fi
done
gatesyn ref --top "$top" "${lib_flags[@]}" --remove-port scan_out --threads "$threads" \
    -o "$work/in/reference.v" --findings "$work/in/findings.txt" "${sources[@]}"
python3 - "$netlist" "$work/in/netlist.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
ports = [port.strip() for port in head[head.index("(") + 1:head.rindex(")")].split(",")]
ports = [port for port in ports if port != "scan_out"]
head = head[:head.index("(") + 1] + ",\n    ".join(ports) + ")"
body = re.sub(r"^(\s*)output(\s+\[\d+:0\]\s+scan_out;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
EDIT
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# JOB
# The engine's window read can pass the end of the buffer, where the RTL gives x (the findings
# list it), so an x of the reference lets any value pass.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['lane_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
eqcheck --config job.yaml
