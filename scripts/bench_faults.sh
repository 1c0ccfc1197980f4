#!/usr/bin/env bash
# ============================================================================
# bench_faults.sh : deliberate RTL faults that the testbench must catch
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# A fault patch begins with a line "deliberate test bug", and names each run
# that must catch it on a line "Check: RUN | PATTERN", where RUN holds the
# testbench's plusargs without "+" and PATTERN is an extended regular
# expression that the failing run's log must match.

# FAULT_SOURCE names another tree of rtl/, tb/ and tests/, such as a
# patched copy, and FAULT_WORK its own work folder
source=${FAULT_SOURCE:-.}
work=${FAULT_WORK:-build/faults}
time_limit=${FAULT_TIMEOUT:-600}

# Two simulation threads keep a run within three cores, because the
# simulator's main thread and its compile threads come on top of them.
export SIM_THREADS=${SIM_THREADS:-2}

if [ -z "${SIMULATOR_BENCH:-}" ] || [ ! -x "${SIMULATOR_BENCH}" ]; then
  echo "FAIL no simulator bench script (SIMULATOR_BENCH='${SIMULATOR_BENCH:-}'), which make bench-faults sets"
  exit 2
fi

if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(tests/faults/*.patch)
fi
if [ ! -f "${patches[0]}" ]; then
  echo "FAIL no fault patch found"
  exit 2
fi

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Copies and runs
# ----------------------------------------------------------------------------

make_copy() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$source"/rtl "$source"/tb "$source"/tests "$1"/
  cp -r tools "$1"/
}

# Runs one bench run in a copy and leaves its log in $run_log. The outcome
# is pass, fail, or norun when the run did not start, timed out or left no
# single log.
run_copy() {
  local copy=$1
  local run=$2
  local logs
  local status
  rm -rf "$copy/build"
  run_log=""
  run_seconds=0
  local start
  start=$(date +%s.%N)
  timeout "$time_limit" "$copy/$SIMULATOR_BENCH" "$run" > "$copy/bench.out" 2>&1
  status=$?
  run_seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")
  if [ $status -eq 124 ]; then
    run_outcome="norun"
    run_note="timed out after $time_limit s"
    return
  fi
  mapfile -t logs < <(find "$copy/build" -name '*.log' -type f 2>/dev/null)
  if [ ${#logs[@]} -ne 1 ]; then
    run_outcome="norun"
    run_note="${#logs[@]} logs instead of one"
    return
  fi
  run_log=${logs[0]}
  if ! grep -q "^NOTE test=" "$run_log"; then
    run_outcome="norun"
    run_note="the testbench did not start: $(grep -m 1 -i "error" "$run_log" || tail -n 1 "$run_log")"
    return
  fi
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$run_log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$run_log"; then
    run_outcome="pass"
    run_note="BENCH PASS"
  elif [ $status -ne 0 ] && grep -q "^BENCH FAIL" "$run_log"; then
    run_outcome="fail"
    run_note=$(grep -m 1 "^BENCH FAIL" "$run_log")
  else
    run_outcome="norun"
    run_note="exit $status without a verdict line"
  fi
}

# ----------------------------------------------------------------------------
# Reference runs on the unchanged RTL
# ----------------------------------------------------------------------------

declare -A reference_outcome
declare -A reference_log
declare -A reference_note
reference=$work/reference
make_copy "$reference"
reference_count=0

check_reference() {
  local run=$1
  local pattern=$2
  if [ -z "${reference_outcome[$run]:-}" ]; then
    run_copy "$reference" "$run"
    reference_count=$((reference_count + 1))
    mkdir -p "$work/logs"
    local saved="$work/logs/reference_${reference_count}.log"
    [ -n "$run_log" ] && cp "$run_log" "$saved"
    reference_outcome[$run]=$run_outcome
    reference_log[$run]=$saved
    reference_note[$run]=$run_note
    printf "  reference %-52s %6s s  %s\n" "$run" "$run_seconds" "$run_note"
  fi
  if [ "${reference_outcome[$run]}" != "pass" ]; then
    check_note="the unchanged RTL does not pass $run (${reference_note[$run]})"
    return 1
  fi
  if grep -Eq -- "$pattern" "${reference_log[$run]}"; then
    check_note="the unchanged RTL's log already matches '$pattern'"
    return 1
  fi
  return 0
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

caught=0
missed=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  copy=$work/$name
  verdict="PASS"
  reason=""
  echo "$name"

  mapfile -t checks < <(sed -n '/^--- /q; s/^Check: //p' "$patch")
  if ! head -n 1 "$patch" | grep -q "^deliberate test bug"; then
    verdict="FAIL"
    reason="first line does not say 'deliberate test bug'"
  elif [ ${#checks[@]} -eq 0 ]; then
    verdict="FAIL"
    reason="no Check line"
  elif grep '^+++ ' "$patch" | grep -vq '^+++ b/rtl/'; then
    verdict="FAIL"
    reason="the patch changes files outside rtl/"
  else
    make_copy "$copy"
    if ! patch -p1 -d "$copy" --batch --forward --quiet < "$patch" > "$copy/patch.out" 2>&1; then
      verdict="FAIL"
      reason="the patch does not apply: $(head -n 1 "$copy/patch.out")"
    fi
  fi

  if [ "$verdict" = "PASS" ]; then
    index=0
    for check in "${checks[@]}"; do
      index=$((index + 1))
      run=$(echo "${check%%|*}" | sed 's/ *$//')
      pattern=$(echo "${check#*|}" | sed 's/^ *//')
      if [ "$run" = "$check" ] || [ -z "$pattern" ]; then
        verdict="FAIL"
        reason="check '$check' has no ' | PATTERN'"
        break
      fi
      if ! check_reference "$run" "$pattern"; then
        verdict="FAIL"
        reason=$check_note
        break
      fi
      run_copy "$copy" "$run"
      mkdir -p "$work/logs"
      [ -n "$run_log" ] && cp "$run_log" "$work/logs/${name}_${index}.log"
      case $run_outcome in
        pass)  result="not caught"; verdict="FAIL"; reason="$run passes" ;;
        norun) result="could not run"; verdict="FAIL"; reason="$run: $run_note" ;;
        fail)
          if grep -Eq -- "$pattern" "$run_log"; then
            result="caught"
          else
            result="wrong message"
            verdict="FAIL"
            reason="$run failed without '$pattern' ($run_note)"
          fi
          ;;
      esac
      shown=$run_note
      [ "$result" = "caught" ] && shown=$(grep -E -m 1 -- "$pattern" "$run_log" | sed 's/^ERROR at [0-9.]* ns: //')
      printf "  fault     %-52s %6s s  %s: %s\n" "$run" "$run_seconds" "$result" "$shown"
    done
  fi

  if [ "$verdict" = "PASS" ]; then
    caught=$((caught + 1))
    echo "PASS $name"
  else
    missed=$((missed + 1))
    echo "FAIL $name: $reason"
  fi
done

echo "$caught caught, $missed not caught"
[ $missed -eq 0 ]
