#!/usr/bin/env bash
# ============================================================================
# run_model.sh : model-check the op protocol and slice pipeline
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"

# Wall-clock limit of each run in seconds: a run past it fails, so a hung
# search never passes.
limit=${MODEL_LIMIT:-300}
threads=${MODEL_THREADS:-4}
failed=0

# run_check NAME SOURCE DEADLOCK EXPECT [CONSTANT]
# EXPECT is pass or fail. CONSTANT names a boolean that is set to true in a
# copy of the model, to show that the model catches that defect.
run_check() {
    local name=$1 source=$2 deadlock=$3 expect=$4 constant=${5:-}
    local model=$out/$name.m log=$out/$name.log status=0 result

    if [[ -n $constant ]]; then
        sed "s/^\( *$constant: *\)false;/\1true;/" "$source" > "$model"
        grep -q "^ *$constant: *true;" "$model" || { echo "$name: no constant $constant"; return 1; }
    else
        cp "$source" "$model"
    fi

    rumur --threads "$threads" --deadlock-detection "$deadlock" \
        --output "$out/$name.c" "$model"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    local start=$SECONDS
    timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)

    if [[ $status -eq 124 ]]; then
        result="TIMEOUT after ${limit} s"
    elif [[ $status -eq 0 ]] && grep -q 'No error found' "$log"; then
        result=pass
    elif [[ $status -eq 1 ]] && grep -q 'error trace' "$log"; then
        result="fail: $(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
    else
        result="CRASH (exit $status)"
    fi

    printf '%-34s %-8s %-40s %4d s  %s\n' "$name" "$expect" "${states:-no count}" "$seconds" "$result"

    case $expect:$result in
        pass:pass) ;;
        fail:fail:*) ;;
        *) failed=1 ;;
    esac
}

printf '%-34s %-8s %-40s %6s  %s\n' model expect states time result

# models as written
run_check op_protocol    "$root/model/op_protocol.m"    stuck pass
run_check slice_pipeline "$root/model/slice_pipeline.m" off   pass

# known defects, each must give a counterexample
run_check op_protocol_stale_ready      "$root/model/op_protocol.m"    stuck fail STALE_READY
run_check op_protocol_late_classify    "$root/model/op_protocol.m"    stuck fail LATE_CLASSIFY
run_check slice_pipeline_early_free    "$root/model/slice_pipeline.m" off   fail EARLY_FREE

# further defects, as MODEL:CONSTANT pairs
for defect in ${MODEL_DEFECTS:-}; do
    model=${defect%%:*}
    constant=${defect#*:}
    case $model in
        op_protocol)    deadlock=stuck ;;
        slice_pipeline) deadlock=off ;;
        *) echo "unknown model in $defect"; failed=1; continue ;;
    esac
    name=${model}_$(echo "$constant" | tr '[:upper:]' '[:lower:]')
    run_check "$name" "$root/model/$model.m" "$deadlock" fail "$constant" || failed=1
done

exit $failed
