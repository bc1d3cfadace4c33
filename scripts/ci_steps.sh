#!/bin/bash
# Continuous integration steps

: "${CI_MAKE:?CI_MAKE names the make command}"
# Pairs STEP:NEEDED. A step is not run, and counts as failed, when the step that it needs did not pass.
needs=" ${CI_NEEDS:-} "
results=$(mktemp -d)
trap 'rm -rf "$results"' EXIT
start=$(date +%s)

# Run the steps of one lane, writing one summary line per step
run_lane() {
    local lane=$1 summary=$2 step needed result step_start seconds
    local -A outcome=()
    IFS=, read -r -a steps <<< "$lane"
    for step in "${steps[@]}"; do
        needed=""
        [[ $needs =~ \ $step:([^ ]+)\  ]] && needed=${BASH_REMATCH[1]}

        # Skip a step whose input could not be built
        if [[ -n $needed && ${outcome[$needed]:-} != passed ]]; then
            echo "== ci: $step not run, because $needed did not pass"
            outcome[$step]="not run"
            printf '%-16s %-8s %6s\n' "$step" "not run" "-" >> "$summary"
            continue
        fi

        echo "== ci: $step"
        step_start=$(date +%s)
        if $CI_MAKE "$step"; then result=passed; else result=FAILED; fi
        seconds=$(($(date +%s) - step_start))
        outcome[$step]=$result
        echo "== ci: $step $result in $seconds s"
        printf '%-16s %-8s %6s\n' "$step" "$result" "$seconds s" >> "$summary"
    done
}

# Start the lanes side by side. Each argument is a lane whose steps, separated by commas, run one after another, and
# each line of its output is tagged with its first step.
lane_number=0
for lane in "$@"; do
    lane_number=$((lane_number + 1))
    tag=${lane%%,*}
    : > "$results/$lane_number"
    run_lane "$lane" "$results/$lane_number" 2>&1 | sed -u "s/^/$tag | /" &
done
wait

# Report every step
echo
echo "== ci: summary"
passed=0
failed=0
for ((number = 1; number <= lane_number; number++)); do
    cat "$results/$number"
    passed=$((passed + $(grep -c ' passed ' "$results/$number")))
    failed=$((failed + $(grep -c -v ' passed ' "$results/$number")))
done
expected=$(printf '%s\n' "$@" | tr ',' '\n' | grep -c .)
if ((passed + failed != expected)); then
    echo "ci: $((expected - passed - failed)) steps left no result"
    failed=$((failed + expected - passed - failed))
fi
echo "total $(($(date +%s) - start)) s"
echo "ci: $passed passed, $failed failed"
[[ $failed == 0 ]]
