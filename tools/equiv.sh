#!/usr/bin/env bash
# Equivalence of a placed level and its RTL with eqcheck
#
# tools/equiv.sh OUT TOP FILELIST ODB STAGES
# Environment: PNR_EXE, FLOW_HOME, EQUIV_HELD (port=value ...), EQUIV_REMOVED_PORTS,
# EQUIV_CLOCKS, EQUIV_MACRO_LIBS, EQUIV_WALL_S, EQUIV_THREADS
set -euo pipefail

out=$1
top=$2
file_list=$3
odb=$4
stages=$5

for input in "$file_list" "$odb" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "equivalence of $top: missing $input"
        exit 1
    fi
done

# eqcheck refuses paths through symbolic links and inputs in its own folder, so
# it runs in the real output folder with every input one folder below.
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/inputs" "$out/report.json" "$out/eqcheck.log" "$out/job.yaml" "$out/run.log"
mkdir -p "$out/inputs"

# Libraries of synthesis, SS corner
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $EQUIV_MACRO_LIBS; do
    libraries+=("$lib_dir/$macro.lib")
done

# Reference from the RTL, without the removed outputs
reference_options=(--top "$top")
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
for port in $EQUIV_REMOVED_PORTS; do
    reference_options+=(--remove-port "${port%\*}")
done
sources=$(sed -e 's/#.*//' "$file_list")
gatesyn ref "${reference_options[@]}" -o "$out/inputs/reference.v" \
    --findings "$out/inputs/findings.txt" $sources > "$out/reference.log" 2>&1 || {
    tail -n 20 "$out/reference.log"
    echo "equivalence of $top: the reference was not written"
    exit 1
}

# Netlist copy of the placed database, without the removed outputs
ODB_FILE=$odb VERILOG_FILE=$out/inputs/placed.v EQUIV_REMOVED_PORTS="$EQUIV_REMOVED_PORTS" \
    "$PNR_EXE" -no_init -exit -threads "$EQUIV_THREADS" "$(dirname "$0")/equiv_netlist.tcl" \
    > "$out/netlist.log" 2>&1 || {
    tail -n 20 "$out/netlist.log"
    echo "equivalence of $top: the netlist was not written"
    exit 1
}
cp -r "$stages" "$out/inputs/stages"

# Job
held=$(for pair in $EQUIV_HELD; do printf '%s: %s, ' "${pair%%=*}" "${pair#*=}"; done)
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/placed.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed -e 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock_gates: as_cells"
    printf "clock: [%s]\n" "$(printf "'%s', " $EQUIV_CLOCKS | sed -e 's/, $//')"
    echo "constants: {${held%, }}"
    echo "hints: ['inputs/stages']"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "threads: $EQUIV_THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -a 'Verdict:' run.log | sed -e 's/^.*\] //' || tail -n 20 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $top failed (eqcheck exit $status), see $out/run.log"
    exit 1
fi
echo "equivalence of $top proved"
