#!/bin/bash
# Four-state runs of the NIU in Icarus Verilog: idle, and power-on with the ring at a fast
# and a slow aclk and with a late fclk, each on the RTL and on a netlist of the RTL that
# Yosys elaborates into flip-flops and multiplexers. Icarus takes an unknown if-condition in the RTL as false; in
# the netlist the condition selects a multiplexer, whose output is then unknown.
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
command -v yosys >/dev/null || fail "yosys not found"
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

# Netlist of the RTL: elaborated, processes turned into flip-flops and multiplexers, and
# flattened, with the macro left as a black box for the simulation model. The package
# stays beside it for the bench.
package=rtl/niu_pkg.sv
[ -f "$package" ] || fail "no file $package"
rm -f "$build/niu_rtl_netlist.v"
if ! yosys -q -l "$build/yosys.log" -p "read_verilog -sv -lib $model; read_slang --top niu ${rtl[*]}; \
        hierarchy -top niu; proc; flatten; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr $build/niu_rtl_netlist.v" \
        >/dev/null 2>&1; then
    fail "Yosys cannot elaborate the RTL into a netlist: $(grep -m1 -iE 'error' "$build/yosys.log" || echo "see $build/yosys.log")"
fi
[ -s "$build/niu_rtl_netlist.v" ] || fail "Yosys wrote no netlist"
grep -q '^module niu(' "$build/niu_rtl_netlist.v" || fail "the netlist has no module niu"

# Compile
# Icarus warns with "sorry" about constant selects in always_comb and goes on,
# so only a failed compile counts, and its messages name the files and lines.
compile() {
    local view=$1
    shift
    if ! iverilog -g2012 -o "$build/niu_xprop.$view.vvp" -s niu_xprop_tb "$@" "$model" "$bench" \
            >"$build/iverilog.$view.log" 2>&1; then
        problems=$(grep -v 'constant selects in always_\* processes' "$build/iverilog.$view.log" \
            | grep -E '^[^ :]+:[0-9]+: ' | sed -E 's/^([^ :]+:[0-9]+): (.*)$/\1 (\2)/' | head -8 | awk 'NR > 1 { printf "; " } { printf "%s", $0 }')
        fail "$(iverilog -V 2>&1 | head -1 | cut -d" " -f1-4) cannot read the $view: ${problems:-see $build/iverilog.$view.log}"
    fi
}
compile rtl "${rtl[@]}"
compile netlist "$package" "$build/niu_rtl_netlist.v"

# Simulate
# The idle case starts from unknown inputs and waits long after a late reset.
# The power_on cases take the earliest legal power-on, with aclk at 1 GHz and at
# 250 MHz, and with fclk starting 20 ns after the resets fall, and configure the
# tile over the ring. Every case must pass on both views.
failed=()
for run in rtl:idle rtl:power_on rtl:power_on_slow_aclk rtl:power_on_late_fclk \
        netlist:idle netlist:power_on netlist:power_on_slow_aclk netlist:power_on_late_fclk; do
    view=${run%%:*}
    name=${run#*:}
    log="$build/vvp.$view.$name.log"
    timeout 1800 vvp -n "$build/niu_xprop.$view.vvp" +case=$name >"$log" 2>&1
    status=$?
    grep -E '^(FIGURE|NOTE) ' "$log" | sed -E "s/^(FIGURE|NOTE) /\1 $view $name: /"
    verdict=$(grep -E '^(PASS|FAIL) xprop' "$log" | tail -1)
    if [ $status -eq 124 ]; then
        verdict="FAIL xprop: the simulation timed out after 30 minutes"
    elif [ "$verdict" = "PASS xprop" ] && [ $status -ne 0 ]; then
        verdict="FAIL xprop: vvp ended with status $status after its PASS line"
    elif [ -z "$verdict" ]; then
        verdict="FAIL xprop: the simulation ended without a verdict (status $status), see $log"
    fi
    echo "case $name on the $view: $verdict"
    [ "$verdict" = "PASS xprop" ] || failed+=("$run")
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "FAIL xprop: case ${failed[*]} failed"
    exit 1
fi
echo "PASS xprop"
