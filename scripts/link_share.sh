#!/bin/bash
# Link figures against the router's share of the receive credit loop
# Usage: scripts/link_share.sh SOURCE_ROOT OUT_DIR, from the repository root.
# SOURCE_ROOT is . for rtl/ and tb/, as for bench_period.sh.
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: $0 SOURCE_ROOT OUT_DIR"; exit 2; }
source_root=$1
out=$2

fail() {
    echo "FAIL link_share: $*"
    exit 1
}

[ -f design.json ] || fail "no design.json here, run from the repository root"
mkdir -p "$out" || fail "cannot create $out"

# Sources
mapfile -t names < <(jq -r '.files[], .bench.files[]' design.json)
mapfile -t includes < <(jq -r '.bench.inc[]' design.json)
top=$(jq -r '.bench.top' design.json)
[ ${#names[@]} -gt 0 ] || fail "cannot read the bench from design.json"

files=()
for name in "${names[@]}"; do
    for file in "$source_root"/$name; do
        [ -f "$file" ] || fail "no file $file"
        files+=("$file")
    done
done

# A run passes as in bench_period.sh. A share above 1 must also be echoed by
# the network model, because a bench without the setting ignores the plusarg
# and would pass with the figures of share 1.
failed=0
run_bench() {
    local log=$1 share=$2
    shift 2
    "$obj/bench" "$@" >"$log" 2>&1
    local status=$?
    local last
    last=$(awk '/^- .*Verilog \$finish/ { exit } !/^- / && !/^FIGURE / && NF { line = $0 } END { print line }' "$log")
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        echo "FAIL link_share: $log, status $status, last line: ${last:-none}"
        failed=$((failed + 1))
        return 1
    fi
    if [ "$share" -gt 1 ] && ! grep -q "router share of the receive credit loop: $share fclk cycles" "$log"; then
        echo "FAIL link_share: $log, the bench did not take +router_share=$share"
        failed=$((failed + 1))
        return 1
    fi
}

# sets value to the figure that the log prints first
take_figure() {
    value=$(sed -n "s/^FIGURE $2 \(.*\)$/\1/p" "$1" | head -1)
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] && return 0
    echo "FAIL link_share: $1 has no figure $2"
    failed=$((failed + 1))
    value=-
    return 1
}

# min and max over the seeds, or dashes when a seed has no figure
span() {
    if [ $# -ne ${#seeds[@]} ]; then
        printf ' %10s %10s' - -
        return
    fi
    local sorted
    mapfile -t sorted < <(printf '%s\n' "$@" | sort -g)
    printf ' %10s %10s' "${sorted[0]}" "${sorted[-1]}"
}

periods=(0.937 0.833)
shares=(1 12 14 15 16 17 18 19 20)
seeds=(1 2 3)
table=()
stream=()

for period in "${periods[@]}"; do
    dir=$out/$period
    obj=$dir/obj
    mkdir -p "$dir" || fail "cannot create $dir"

    # Build
    verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
        --top-module "$top" --Mdir "$obj" -o bench "${includes[@]/#/-I$source_root/}" "${files[@]}" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" >"$dir/build.log" 2>&1 \
        || fail "the bench does not build, see $dir/build.log"

    # Workload at each share and seed
    for share in "${shares[@]}"; do
        eject=()
        inject=()
        for seed in "${seeds[@]}"; do
            log=$dir/run.workload.share$share.seed$seed.log
            run_bench "$log" "$share" +test=workload "+period_ns=$period" "+router_share=$share" \
                "+seed=$seed" "+verilator+seed+$seed" || continue
            take_figure "$log" eject_flits_per_kcycle && eject+=("$value")
            take_figure "$log" inject_flits_per_kcycle && inject+=("$value")
        done
        table+=("$(printf '%-8s %5s' "$period" "$share")$(span "${eject[@]}")$(span "${inject[@]}")")
    done

    # One-beat write stream
    log=$dir/run.write_stream.log
    value=-
    run_bench "$log" 1 +test=write_stream "+period_ns=$period" +seed=1 +verilator+seed+1 \
        && take_figure "$log" write_stream_vn0_flits_per_kcycle
    stream+=("$(printf '%-8s %16s' "$period" "$value")")
done

# Table
{
    echo "workload flits per 1000 fclk cycles, min and max over seeds ${seeds[*]}"
    printf '%-8s %5s %10s %10s %10s %10s\n' fclk_ns share eject_min eject_max inject_min inject_max
    printf '%s\n' "${table[@]}"
    echo
    echo "one-beat write stream, VN0 flits per 1000 fclk cycles, seed 1"
    printf '%-8s %16s\n' fclk_ns write_stream_vn0
    printf '%s\n' "${stream[@]}"
    [ $failed -eq 0 ] || echo "FAIL link_share: $failed runs or figures failed, see the logs in $out"
} | tee "$out/link_share.txt"

[ $failed -eq 0 ] || exit 1
