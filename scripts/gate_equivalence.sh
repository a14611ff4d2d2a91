#!/bin/bash
# usage: gate_equivalence.sh GOLDEN_DESCRIPTION CANDIDATE_DESCRIPTION WORK
# Exit 0 when both proofs pass, 1 when one fails with a counterexample and
# none is undecided, 2 when a proof is undecided, times out or cannot run.
set -uo pipefail
scripts=$(cd "$(dirname "$0")" && pwd)
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$(realpath -m "$3")
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
sequential=$(ls $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)
simple=$(ls $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib*)
proof_seconds=${GATE_EQUIV_SECONDS:-600}
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 2
start=$SECONDS

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$golden")

# one design flat, the kit's clock gate and macros as boxes and its tie cells as constants
read_design() {
    local side=$1 description=$2
    local sources
    sources=$(python3 - "$description" <<'PYTHON'
import json, os, sys
description = json.load(open(sys.argv[1]))
root = os.path.dirname(sys.argv[1])
print(" ".join(["-I " + os.path.join(root, name) for name in description.get("inc", [])]
               + [os.path.join(root, name) for name in description["files"]]))
PYTHON
)
    yosys -q -l $side.read.log -p "
        read_liberty -lib $sequential $libs/fakeram_256x64.lib $libs/fakeram_256x128.lib
        read_liberty -ignore_miss_func $simple
        read_slang $sources --top $top
        hierarchy -top $top
        proc
        flatten
        opt_clean
        write_json $side.json" > /dev/null || return 1
    python3 "$scripts/gate_enables.py" $side.json --top $top --gate-cell 'ICGx1_ASAP7_75t_R' \
        --box-cell 'fakeram_256x(64|128)' --clock core_clk --tick cfg_clk=cfg_tick --constant scan_en=0 \
        --reset core_rst_n=4 --reset cfg_rst_n=8 --equivalence $side.boxes.json --property $side.property.json \
        --wrapper $side.property.sv --gates $side.gates.txt > $side.gates.log 2>&1 || return 1
    yosys -q -l $side.map.log -p "
        read_json $side.boxes.json
        memory_collect
        write_json $side.memories.json
        memory_map
        opt_clean
        dffunmap
        opt_clean
        write_json $side.mapped.json" > /dev/null
}

# the cut netlist in gates, an x of the RTL (a read past the end of a word) taken as 0 on both sides
write_cut() {
    yosys -q -l $1.cut.log -p "
        read_json $1.cut.json
        techmap
        opt_clean
        setundef -zero -undriven
        setundef -zero
        write_blif -impltf $1.blif" > /dev/null
}

read_design golden "$golden" &
golden_job=$!
read_design candidate "$candidate" &
candidate_job=$!
wait $golden_job || { cat golden.*.log | tail -20; echo "gate equivalence: UNDECIDED, the golden design was not read"; exit 2; }
wait $candidate_job || { cat candidate.*.log | tail -20; echo "gate equivalence: UNDECIDED, the candidate was not read"; exit 2; }
cat golden.gates.log candidate.gates.log
if ! grep -q "of which 0 gated" golden.gates.log; then
    echo "gate equivalence: UNDECIDED, the golden design has gated macros, which this run does not prove"
    exit 2
fi

python3 "$scripts/cut_registers.py" --top $top --clock core_clk \
    --golden golden.memories.json golden.mapped.json --candidate candidate.memories.json candidate.mapped.json \
    --out golden.cut.json candidate.cut.json --pairs pairs.txt || { echo "gate equivalence: UNDECIDED, registers unpaired"; exit 2; }
write_cut golden &
golden_job=$!
write_cut candidate &
candidate_job=$!
wait $golden_job && wait $candidate_job || { echo "gate equivalence: UNDECIDED, the cut netlists were not written"; exit 2; }
echo "front end: $((SECONDS - start)) s"

# paired registers, outputs and box pins: one combinational check
equivalence() {
    local begin=$SECONDS
    timeout $proof_seconds yosys-abc -c "cec -T $((proof_seconds - 60)) -C 1000000 golden.blif candidate.blif" > cec.log 2>&1
    echo "combinational check: $((SECONDS - begin)) s" >> cec.log
}

# each gated macro sees its edge whenever its ce_in is high
macro_gates() {
    local begin=$SECONDS
    cat > macro_gates.sby <<SBY
[options]
mode prove
timeout $proof_seconds

[engines]
abc pdr

[script]
read_json candidate.property.json
read -formal candidate.property.sv
prep -top gate_property
flatten
memory_map
techmap
opt -fast
setundef -anyseq

[files]
candidate.property.json
candidate.property.sv
SBY
    sby -f macro_gates.sby > macro_gates.log 2>&1
    echo "macro gate proof: $((SECONDS - begin)) s" >> macro_gates.log
}

equivalence &
equivalence_job=$!
macro_gates &
macro_job=$!
wait $equivalence_job
wait $macro_job
tail -n 1 cec.log
tail -n 1 macro_gates.log

undecided=0
failed=0
if grep -q "^Networks are equivalent" cec.log; then
    echo "equivalence: EQUIVALENT, $(grep -c . pairs.txt) register bits paired, outputs and box pins equal"
elif grep -q "^Networks are NOT EQUIVALENT" cec.log; then
    failed=1
    echo "equivalence: NOT EQUIVALENT"
    grep -o "failed for at least .*" cec.log | head -1
    for point in $(grep -o "failed for at least [0-9]* outputs: .*" cec.log | head -1 | cut -d: -f2 | tr ' ' '\n' | grep '@next$' | head -8); do
        key=$(echo "$point" | sed -E 's/@([0-9]+)@next$/[\1]/')
        grep -F "$key"$'\t' pairs.txt | awk -F'\t' '{print "  next state differs: " $2 " (golden), " $3 " (candidate)"}'
    done
    grep "^Output " cec.log | head -4
else
    undecided=1
    echo "equivalence: UNDECIDED"
    tail -n 5 cec.log
fi

if grep -q "DONE (PASS" macro_gates.log; then
    echo "macro gates: PROVED, each gated macro's enable is high wherever its ce_in is high"
elif grep -q "DONE (FAIL" macro_gates.log; then
    failed=1
    echo "macro gates: FAILED"
    grep "failed assertion" macro_gates.log | sed 's/.*summary: */  /'
    grep "counterexample trace" macro_gates.log | sed 's/.*summary: */  /'
else
    undecided=1
    echo "macro gates: UNDECIDED"
    grep "summary\|DONE\|ERROR" macro_gates.log | tail -n 5
fi

echo "total: $((SECONDS - start)) s"
if [ $undecided -ne 0 ]; then
    echo "gate equivalence: UNDECIDED"
    exit 2
elif [ $failed -ne 0 ]; then
    echo "gate equivalence: FAIL"
    exit 1
fi
echo "gate equivalence: PASS"
