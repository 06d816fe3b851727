#!/bin/bash
# Four-state runs of the NIU RTL in Icarus Verilog: idle, and power-on with the ring
# Usage: scripts/xprop_sim.sh [BUILD_DIR]. XPROP_RTL replaces design.json's files for a trial run.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/xprop}")
bench=tests/xprop/niu_xprop_tb.sv
model=tb/models/fakeregfile_128x64.sv

fail() {
    echo "FAIL xprop: $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
mkdir -p "$build" || fail "cannot create $build"
cd "$root"

if [ -n "${XPROP_RTL:-}" ]; then
    read -r -a rtl <<<"$XPROP_RTL"
    echo "NOTE RTL from XPROP_RTL, not design.json"
else
    mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
        || fail "cannot read the file list of design.json"
fi
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files"
for file in "${rtl[@]}" "$model" "$bench"; do
    [ -f "$file" ] || fail "no file $file"
done

# Compile
# Icarus warns with "sorry" about constant selects in always_comb and goes on,
# so only a failed compile counts, and its messages name the files and lines.
if ! iverilog -g2012 -o "$build/niu_xprop.vvp" -s niu_xprop_tb "${rtl[@]}" "$model" "$bench" \
        >"$build/iverilog.log" 2>&1; then
    problems=$(grep -v 'constant selects in always_\* processes' "$build/iverilog.log" \
        | grep -E '^[^ :]+:[0-9]+: ' | sed -E 's/^([^ :]+:[0-9]+): (.*)$/\1 (\2)/' | head -8 | awk 'NR > 1 { printf "; " } { printf "%s", $0 }')
    fail "$(iverilog -V 2>&1 | head -1 | cut -d" " -f1-4) cannot read the RTL: ${problems:-see $build/iverilog.log}"
fi

# Simulate
# The idle case starts from unknown inputs and waits long after a late reset.
# The power_on case takes the earliest legal power-on and configures the tile
# over the ring. Both must pass.
failed=()
for name in idle power_on; do
    log="$build/vvp.$name.log"
    timeout 1800 vvp -n "$build/niu_xprop.vvp" +case=$name >"$log" 2>&1
    status=$?
    grep -E '^(FIGURE|NOTE) ' "$log"
    verdict=$(grep -E '^(PASS|FAIL) xprop' "$log" | tail -1)
    if [ $status -eq 124 ]; then
        verdict="FAIL xprop: the simulation timed out after 30 minutes"
    elif [ "$verdict" = "PASS xprop" ] && [ $status -ne 0 ]; then
        verdict="FAIL xprop: vvp ended with status $status after its PASS line"
    elif [ -z "$verdict" ]; then
        verdict="FAIL xprop: the simulation ended without a verdict (status $status), see $log"
    fi
    echo "case $name: $verdict"
    [ "$verdict" = "PASS xprop" ] || failed+=("$name")
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "FAIL xprop: case ${failed[*]} failed"
    exit 1
fi
echo "PASS xprop"
