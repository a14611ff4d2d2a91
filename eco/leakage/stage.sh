#!/bin/bash
# Leakage recovery on release 1.1's final database by Vt swaps alone.
# RUN_SESSION runs one layout script; START_DB, START_SPEF, RESULTS_DIR and
# LIB_DIR come from make. A grade runs the stage on its own routed database,
# and names the layouts before and after it in START_LABEL and FINAL_LABEL.
set -u
: "${RUN_SESSION:?}" "${START_DB:?}" "${START_SPEF:?}" "${RESULTS_DIR:?}" "${LIB_DIR:?}"
start_label=${START_LABEL:-release 1.1}
final_label=${FINAL_LABEL:-release 1.2}
source=eco/leakage
work=$RESULTS_DIR/work
logs=$RESULTS_DIR/logs
rounds=6
views="ss_func ff_func ss_shift ff_shift"
mkdir -p "$work" "$logs"
rm -f "$work"/*

session() {
    local script=$1 view=$2 log=$3
    shift 3
    env STAGE_CORNER="${view%_*}" STAGE_MODE="${view#*_}" STAGE_SPEF="$START_SPEF" "$@" \
        $RUN_SESSION "$source/$script" > "$log" 2>&1 || { tail -30 "$log"; echo "leakage stage: $script at $view failed, see $log"; exit 1; }
}

python3 $source/tt_leakage.py --lib-dir "$LIB_DIR" --output "$work/tt_leakage.tsv" || exit 1

# release 1.1 in the stage's own timing
for view in $views; do
    session baseline.tcl $view "$logs/6_leakage_baseline_$view.log" STAGE_DB="$START_DB" STAGE_OUT="$work/baseline_$view.tsv" \
        STAGE_LABEL="$start_label"
done

# swaps at SS, then each corner and mode until a round takes nothing back
session swap.tcl ss_func "$logs/6_leakage_swap.log" STAGE_DB="$START_DB" STAGE_BASELINE="$work/baseline_ss_func.tsv" \
    STAGE_LEAKAGE="$work/tt_leakage.tsv" STAGE_TABLE="$work/candidates.tsv" STAGE_OUT="$work/swapped.odb"
grep -h '^[0-9]* \(LVT and SLVT cells\|cells swapped\|swaps taken back\)' "$logs/6_leakage_swap.log"
converged=0
for round in $(seq 1 $rounds); do
    taken=0
    for view in ff_func ss_shift ff_shift ss_func; do
        log="$logs/6_leakage_check_${round}_$view.log"
        session check.tcl $view "$log" STAGE_DB="$work/swapped.odb" STAGE_BASELINE="$work/baseline_$view.tsv" \
            STAGE_TABLE="$work/candidates.tsv" STAGE_OUT="$work/swapped.odb"
        count=$(sed -n 's/^check: \([0-9]*\) swaps taken back$/\1/p' "$log")
        [ -n "$count" ] || { echo "leakage stage: no count in $log"; exit 1; }
        echo "round $round, $view: $count swaps taken back"
        taken=$((taken + count))
    done
    if [ "$taken" -eq 0 ]; then
        converged=$round
        break
    fi
done
[ "$converged" -gt 0 ] || { echo "leakage stage: swaps still taken back after $rounds rounds"; exit 1; }

# the final layout, timed again at each corner and mode
session final.tcl ss_func "$logs/6_leakage_final.log" STAGE_DB="$work/swapped.odb" STAGE_TABLE="$work/candidates.tsv"
for view in $views; do
    session baseline.tcl $view "$logs/6_leakage_after_$view.log" STAGE_DB="$RESULTS_DIR/6_final.odb" \
        STAGE_OUT="$work/after_$view.tsv" STAGE_LABEL="$final_label"
done
cp "$work/candidates.tsv" "$RESULTS_DIR/6_leakage_candidates.tsv"
cp "$work/swapped.odb.rows" "$work/ff_rows_stage.tsv"
echo "leakage stage: converged in round $converged"

# the stage's summary
{
    echo "Leakage recovery summary"
    echo
    echo "$start_label and $final_label in the stage's own timing, one corner's views a session (ps)"
    for view in $views; do
        cat "$work/baseline_$view.tsv.line" "$work/after_$view.tsv.line"
    done
    echo
    grep -h '^[0-9]* \(LVT and SLVT cells\|cells swapped\|swaps taken back\)' "$logs/6_leakage_swap.log"
    for round in $(seq 1 "$converged"); do
        for view in ff_func ss_shift ff_shift ss_func; do
            echo "round $round, $view: $(sed -n 's/^check: \([0-9]*\) swaps taken back$/\1/p' "$logs/6_leakage_check_${round}_$view.log") swaps taken back"
        done
    done
    echo
    cat "$RESULTS_DIR/6_3_leakage_classes.txt"
} > "$RESULTS_DIR/6_leakage_report.txt"
