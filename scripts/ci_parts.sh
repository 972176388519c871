#!/usr/bin/env bash
# CI parts side by side

set -u -o pipefail
cd "$(dirname "$0")/.."

# Parts: name, cores, make arguments
# Each part is one make call, and no two parts may write the same build
# folder. A part starts once its cores are free, in the order below: the
# longest first, so that the short parts fill the gaps at the end. A part's
# cores are about what it keeps busy over its run, which the busy column of
# the report gives. The bench parts kept 2.2 to 2.5 cores busy, and the
# layout parts run their checks, equivalence and early sign-off side by
# side with make -j. The layout parts keep the flow's own thread count of
# 8, because a layout repeats only at a fixed count and CI then places
# exactly what the release run places, so during a placement a part
# briefly runs more threads than it holds. The sign-off command gets the
# part's cores.
parts=(
    "lanes4-bench     3  lanes4-ci-bench SIGNOFF_CORES=3"
    "eco-bench        3  ci-eco-bench SIGNOFF_CORES=3"
    "bench            3  ci-bench SIGNOFF_CORES=3"
    "compact          3  -j 3 compact-ci SIGNOFF_CORES=3"
    "spare            3  -j 3 spare-ci SIGNOFF_CORES=3"
    "mem64            3  -j 3 mem64-ci SIGNOFF_CORES=3"
    "lanes4           3  -j 3 lanes4-ci-layout SIGNOFF_CORES=3"
    "fast             3  -j 3 fast-ci SIGNOFF_CORES=3"
    "eco              3  -j 3 eco-ci SIGNOFF_CORES=3"
    "metal            3  -j 3 metal-ci SIGNOFF_CORES=3"
    "flow             3  -j 3 ci-flow ci-equivalence ci-early SIGNOFF_CORES=3"
    "formal           3  formal"
    "formal-selftest  1  formal-selftest"
    "lanes            1  ci-lanes stall-selftest"
    "eco-scales       1  eco-scales eco-scales-selftest"
    "view-select      1  view-select-ci"
    "mem64-bench      1  mem64-figures mem64-figures-selftest mem64-wrapper-mutants mem64-link-selftest"
    "compact-bench    1  compact-figures compact-figures-selftest"
)

# Shared inputs, made first and alone
# Two make calls that found the kit or a patched tree missing would both
# build it, and each build empties its folder first.
shared=(build/kit/config.mk build/bench/tb/viu_tb.sv eco-tree view-select-tree mem64-kit)

cores=${CI_CORES:-$(nproc)}
limit=${CI_PART_LIMIT:-3600}
logs=build/ci/logs

duration() {
    printf '%dm%02ds' $(($1 / 60)) $(($1 % 60))
}

# Show the end of a failed part's log
show_tail() {
    echo "ci: last 40 lines of $1:"
    tail -n 40 "$1" | sed 's/^/    /'
}

rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS

# Free space in the build folder, in whole GB
free_gb() {
    df -Pk build/ | awk 'NR == 2 {print int($4 / 1048576)}'
}

# Check the free space before anything is built
# A clean CI run leaves about 6.8 GB in build/. A disk that fills up half
# way fails the parts at random places, with a patch, a copy or a database
# write that fails, so a disk too small fails here, first and plainly.
need=${CI_DISK_GB:-9}
have=$(free_gb)
if ! [[ "$have" =~ ^[0-9]+$ ]]; then
    echo "ci: FAIL the free space of build/ could not be read"
    exit 1
fi
if ((have < need)); then
    echo "ci: FAIL build/ has $have GB free and CI needs $need GB (a clean run leaves about 6.8 GB)"
    exit 1
fi
echo "ci: build/ has $have GB free, CI needs $need GB"

# Make the shared inputs
echo "ci: shared inputs: make ${shared[*]}"
if ! make --no-print-directory "${shared[@]}" < /dev/null > "$logs/shared.log" 2>&1; then
    echo "ci: FAIL the shared inputs, so no part was started"
    show_tail "$logs/shared.log"
    exit 1
fi
echo "ci: shared inputs made in $(duration $((SECONDS - begin)))"

# Read the parts
declare -A part_cores part_args part_start part_time part_result pid_part
pending=()
for line in "${parts[@]}"; do
    read -r name count arguments <<< "$line"
    part_cores[$name]=$count
    part_args[$name]=$arguments
    pending+=("$name")
done
free=$cores
running=0

# Stop every part on an interrupt
# Each part runs under timeout in a process group of its own, and timeout
# passes the signal on to that group.
stop() {
    echo "ci: interrupted, stopping the running parts"
    for pid in "${!pid_part[@]}"; do
        kill -TERM "$pid" 2> /dev/null
    done
    wait
    exit 130
}
trap stop INT TERM

# Start a part in the background
start() {
    local name=$1 log=$logs/$1.log
    echo "make --no-print-directory ${part_args[$name]}" > "$log"
    # The part's shell reports the processor time of its children last, so
    # that the report can give how many cores the part kept busy.
    (
        timeout --kill-after=60 "$limit" make --no-print-directory ${part_args[$name]} < /dev/null >> "$log" 2>&1
        status=$?
        times > "$log.times"
        awk 'NR == 2 {print "ci-cpu", $1, $2}' "$log.times" >> "$log"
        rm -f "$log.times"
        exit $status
    ) &
    pid_part[$!]=$name
    part_start[$name]=$SECONDS
    free=$((free - part_cores[$name]))
    running=$((running + 1))
    echo "ci: start $name at $(duration $((SECONDS - begin))) on ${part_cores[$name]} of $cores cores: make ${part_args[$name]}"
}

# Start every waiting part that fits
# A part wider than the whole budget starts alone.
start_fitting() {
    local name waiting=()
    for name in "${pending[@]}"; do
        if ((part_cores[$name] <= free || running == 0)); then
            start "$name"
        else
            waiting+=("$name")
        fi
    done
    pending=("${waiting[@]}")
}

# Record a finished part
# A time-out, a crash or a missing log fails the part.
finish() {
    local pid=$1 status=$2 name=${pid_part[$1]} log=$logs/${pid_part[$1]}.log result
    unset "pid_part[$pid]"
    part_time[$name]=$((SECONDS - part_start[$name]))
    free=$((free + part_cores[$name]))
    running=$((running - 1))
    if [ ! -f "$log" ]; then
        result=FAIL
        status="$status, no log"
    elif ((status == 124 || status == 137)); then
        result=TIMEOUT
    elif ((status != 0)); then
        result=FAIL
    else
        result=PASS
    fi
    part_result[$name]=$result
    echo "ci: end   $name $result after $(duration "${part_time[$name]}") (exit $status)"
    echo "ci: $name ended with exit $status after $(duration "${part_time[$name]}")" >> "$log"
    if [ "$result" != PASS ]; then
        if [ "$result" = TIMEOUT ]; then
            echo "ci: $name was stopped after the limit of $limit s"
        fi
        show_tail "$log"
    fi
}

# Run the parts
echo "ci: ${#parts[@]} parts on $cores cores, logs in $logs"
while ((${#pending[@]} > 0 || running > 0)); do
    start_fitting
    wait -n -p finished
    status=$?
    if [ -n "${finished:-}" ]; then
        finish "$finished" "$status"
    fi
done

# Report
passed=0
failed=0
echo
# Cores kept busy: the processor time of the part's processes over its time
busy() {
    awk -v time="$2" '$1 == "ci-cpu" {
        total = 0
        for (field = 2; field <= 3; field++) {split($field, part, "m"); total += part[1] * 60 + part[2]}
        found = 1
    } END {if (found && time > 0) printf "%.1f", total / time; else printf "n/a"}' "$1" 2> /dev/null || printf 'n/a'
}

printf 'ci: %-16s %5s %8s %8s %5s  %s\n' part cores start time busy result
for line in "${parts[@]}"; do
    read -r name _ <<< "$line"
    printf 'ci: %-16s %5d %8s %8s %5s  %s\n' "$name" "${part_cores[$name]}" \
        "$(duration $((part_start[$name] - begin)))" "$(duration "${part_time[$name]}")" \
        "$(busy "$logs/$name.log" "${part_time[$name]}")" "${part_result[$name]}"
    if [ "${part_result[$name]}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: whole run $(duration $((SECONDS - begin)))"
echo "ci: build/ holds $(du -sm build/ | awk '{printf "%.1f", $1 / 1024}') GB and has $(free_gb) GB free"
echo "ci: $passed passed, $failed failed"
((failed == 0))
