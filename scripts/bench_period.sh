#!/bin/bash
# Bench runs at another fclk period
# Usage: scripts/bench_period.sh SOURCE_ROOT PERIOD_NS OUT_DIR, from the repository root.
# SOURCE_ROOT is . for rtl/ and tb/, or build/eco/src for the patched copies.
set -uo pipefail

[ $# -eq 3 ] || { echo "usage: $0 SOURCE_ROOT PERIOD_NS OUT_DIR"; exit 2; }
source_root=$1
period=$2
out=$3

fail() {
    echo "FAIL bench_period: $*"
    exit 1
}

[[ $period =~ ^[0-9]*\.?[0-9]+$ ]] || fail "period $period is not a number of ns"
[ -f design.json ] || fail "no design.json here, run from the repository root"
mkdir -p "$out" || fail "cannot create $out"

# Sources
mapfile -t names < <(jq -r '.files[], .bench.files[]' design.json)
mapfile -t includes < <(jq -r '.bench.inc[]' design.json)
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)
top=$(jq -r '.bench.top' design.json)
[ ${#names[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || fail "cannot read the bench from design.json"

# A pattern that matches nothing stays as written and fails the test below.
files=()
for name in "${names[@]}"; do
    for file in "$source_root"/$name; do
        [ -f "$file" ] || fail "no file $file"
        files+=("$file")
    done
done

# Build
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$out/obj" -o bench "${includes[@]/#/-I$source_root/}" "${files[@]}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" >"$out/build.log" 2>&1 \
    || fail "the bench does not build, see $out/build.log"

# Runs
# A run passes when it exits with 0, prints no BENCH FAIL or %Error, and its
# last line before the first $finish is BENCH PASS. Verilator finishes the time
# step after $finish, so a run that stops early can still print a verdict.
failed=0
total=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    # shellcheck disable=SC2086
    "$out/obj/bench" +verilator+seed+1 $args "+period_ns=$period" >"$log" 2>&1
    status=$?
    last=$(awk '/^- .*Verilog \$finish/ { exit } !/^- / && !/^FIGURE / && NF { line = $0 } END { print line }' "$log")
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    verdict=PASS
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    total=$(awk -v a="$total" -v b="${seconds:-0}" 'BEGIN { print a + b }')
    printf '%-20s %s %6s s%s\n' "$name" "$verdict" "${seconds:-?}" \
        "$([ $verdict = FAIL ] && echo ", status $status, last line: ${last:-none}")"
    case "$name" in *workload*) grep '^FIGURE ' "$log" ;; esac
done

echo "fclk $period ns, sources $source_root: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed, $total s of simulation"

# Figures against the limits' bench goals
# Each figure is taken from the first run that prints it, as sign-off does. A
# goal whose figure no run printed fails.
python3 - signoff/niu.limits.toml "$out" <<'CHECK' || failed=$((failed + 1))
import glob, re, sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
figures = {}
for log in sorted(glob.glob(sys.argv[2] + "/run.*.log"), key=lambda path: "workload" not in path):
    for line in open(log, errors="replace"):
        match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures.setdefault("bench_" + match.group(1), float(match.group(2)))
misses = 0
for goal in limits.get("goal", []):
    name = goal["figure"]
    if not name.startswith("bench_"):
        continue
    if name not in figures:
        print(f"FAIL bench_period: no run printed {name[6:]}")
        misses += 1
        continue
    value = figures[name]
    if "min" in goal and value < goal["min"]:
        print(f"FAIL bench_period: {name[6:]} {value:g} is below {goal['min']:g}")
        misses += 1
    elif "max" in goal and value > goal["max"]:
        print(f"FAIL bench_period: {name[6:]} {value:g} is above {goal['max']:g}")
        misses += 1
sys.exit(1 if misses else 0)
CHECK
[ $failed -eq 0 ] || exit 1
