#!/bin/bash
# usage: lint_lanes.sh LANES accept|refuse LOG
set -u
cd "$(dirname "$0")/.."
lanes=$1
expect=$2
log=$3
mkdir -p "$(dirname "$log")"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    -GLANES="$lanes" --top-module attn_engine scripts/lint.vlt $rtl \
    tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$log" 2>&1
status=$?

# a refused width must fail on the elaboration check itself, not on some other error
if [ "$expect" = accept ]; then
    [ "$status" -eq 0 ] || { grep -E "^%(Error|Warning)" "$log" | head -20; echo "LANES=$lanes: elaboration failed"; exit 1; }
    echo "LANES=$lanes: elaborates with no lint warning"
else
    if [ "$status" -ne 0 ] && grep -q "LANES must be 8 or 16" "$log"; then
        echo "LANES=$lanes: refused as expected"
    else
        grep -E "^%(Error|Warning)" "$log" | head -20
        echo "LANES=$lanes: not refused by the elaboration check"
        exit 1
    fi
fi
