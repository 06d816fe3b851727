#!/bin/bash
# Miter proof of mutant 103 in niu_ott, with a planted difference that must fail
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(dirname "$here")
out=${1:-$repo/build/proof}
tasks=${PROOF_TASKS:-mutant planted mutant_cover planted_outputs free_outputs same_anyinit}
limit=${PROOF_LIMIT:-600}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "proof-ott: FAIL: $*"
  exit 1
}

# tools
for tool in yosys sby yices-smt2 python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
src=$out/src
rm -rf "$src" "$out"/ott_103_*
mkdir -p "$src"

# sources, with the mutated tables made from rtl/niu_ott.sv
cp "$repo"/rtl/niu_pkg.sv "$repo"/rtl/niu_ott.sv "$repo"/rtl/niu_axi_sub.sv \
  "$here"/ott_unit.sv "$here"/ott_miter.sv "$src"/ || fail "sources missing"
patch -s -o "$src/niu_ott_mutant_103.sv" "$repo/rtl/niu_ott.sv" "$here/ott_mutant_103.patch" \
  || fail "ott_mutant_103.patch does not apply to rtl/niu_ott.sv"
patch -s -o "$src/niu_ott_planted.sv" "$repo/rtl/niu_ott.sv" "$here/ott_planted.patch" \
  || fail "ott_planted.patch does not apply to rtl/niu_ott.sv"
sed 's/^module niu_ott$/module niu_ott_mutant/' "$repo/rtl/niu_ott.sv" > "$src/niu_ott_same.sv"
grep -q '^module niu_ott_mutant$' "$src/niu_ott_same.sv" || fail "no module niu_ott in rtl/niu_ott.sv"
cp "$here/ott_103.sby" "$out/"

# flattened miter of one task
# Registers stay plain flip-flops (memory_map, dffunmap) so that share_state.py
# can pair them by name.
front() {
  local task=$1 ott_file defines tie
  case $task in
    mutant)          ott_file=niu_ott_mutant_103.sv; defines="-D HELPERS"; tie=merged ;;
    planted)         ott_file=niu_ott_planted.sv;    defines="-D HELPERS"; tie=merged ;;
    mutant_cover)    ott_file=niu_ott_mutant_103.sv; defines="-D HELPERS -D COVERS"; tie=merged ;;
    planted_outputs) ott_file=niu_ott_planted.sv;    defines="";           tie=start ;;
    free_outputs)    ott_file=niu_ott_mutant_103.sv; defines="-D FREE_INPUTS"; tie=start ;;
    same_anyinit)    ott_file=niu_ott_same.sv;       defines="";           tie=none ;;
    *) fail "unknown task $task" ;;
  esac
  (cd "$src" && yosys -q -l "front_$task.log" -p "read_slang $defines niu_pkg.sv niu_ott.sv \
    $ott_file niu_axi_sub.sv ott_unit.sv ott_miter.sv --top ott_miter; prep -top ott_miter; \
    flatten; memory_map; opt -keepdc -fast; dffunmap; opt_clean; write_json ${task}_flat.json") \
    > /dev/null || fail "yosys front end of $task, see $src/front_$task.log"
  if [ "$tie" = merged ]; then
    python3 "$here/share_state.py" "$src/${task}_flat.json" "$src/$task.json" \
      --keep 'test\.g_table\.u_ott\.entry_len\[4\]' --keep 'test\.u_sub\.landing_last' \
      || fail "share_state.py on $task"
  elif [ "$tie" = start ]; then
    python3 "$here/share_state.py" "$src/${task}_flat.json" "$src/$task.json" \
      --start-only started || fail "share_state.py on $task"
  else
    cp "$src/${task}_flat.json" "$src/$task.json"
  fi
}

expect() {
  case $1 in
    mutant|mutant_cover) echo PASS ;;
    *) echo FAIL ;;
  esac
}

# runs
verdict=PASS
rows=""
for task in $tasks; do
  front "$task"
  start=$SECONDS
  (cd "$out" && timeout "$limit" sby -f ott_103.sby "$task") > "$out/ott_103_$task.log" 2>&1
  code=$?
  seconds=$((SECONDS - start))
  work=$out/ott_103_$task
  status=$(awk '{print $1}' "$work/status" 2> /dev/null)
  detail=""
  if [ "$code" = 124 ]; then
    result=UNDECIDED
    detail="timed out after $limit s"
  elif [ "$status" = PASS ]; then
    result=PASS
    grep -q "successful proof by k-induction" "$out/ott_103_$task.log" && detail="k-induction"
    grep -q "mode cover" "$work/config.sby" && detail="every cover reached"
  elif [ "$status" = FAIL ] && [ -s "$work/engine_0/trace.vcd" ]; then
    result=FAIL
    where=$(grep -m1 "failed assertion" "$out/ott_103_$task.log" | sed 's/.* at //')
    lines=$(echo "$where" | sed -n 's/^ott_miter\.sv:\([0-9]*\)\.[0-9]*-\([0-9]*\)\..*/\1,\2/p')
    detail="$where"
    [ -n "$lines" ] && detail="$(echo "$where" | sed 's/.* step/step/'), $(sed -n "${lines}p" \
      "$src/ott_miter.sv" | tr -s ' \n' ' ' | sed 's/^ //; s/ $//')"
  else
    result=UNDECIDED
    detail="sby ended with ${status:-no status} (exit $code)"
  fi
  wanted=$(expect "$task")
  [ "$result" = "$wanted" ] || verdict=FAIL
  rows+=$(printf "%-16s %-9s %-9s %5s s  %s" "$task" "$wanted" "$result" "$seconds" "$detail")$'\n'
done

case " $tasks " in
  *" mutant "*) ;;
  *) verdict=FAIL ;;
esac
case " $tasks " in
  *" planted "*) ;;
  *) verdict=FAIL ;;
esac

# summary
printf "%-16s %-9s %-9s %7s  %s\n" task expected result time detail
printf "%s" "$rows"
echo "proof-ott: $verdict (work in $out)"
[ "$verdict" = PASS ]
