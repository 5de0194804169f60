#!/bin/bash
# usage: tests/unit/run.sh [--all]
set -u
cd "$(dirname "$0")/../.."
export UNIT_BUILD=${UNIT_BUILD:-$PWD/build/unit}
mkdir -p "$UNIT_BUILD"

# two benches run at a time and each builds on two threads, so the whole
# run stays on four
parallel=2
limit=900
all=0
case "${1:-}" in
  --all) all=1 ;;
  "") ;;
  *) echo "usage: tests/unit/run.sh [--all]"; exit 2 ;;
esac

# a corrupted expectation must fail every run of its bench, whose results
# are the lines "PASS name:" and "FAIL name:"
must_fail() {
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output"
  if [ $status -eq 0 ] || echo "$output" | grep -qE "^PASS [A-Za-z0-9_]+:" || ! echo "$output" | grep -qE "^FAIL [A-Za-z0-9_]+:"; then
    echo "FAIL: a run passed with a corrupted expectation"
    return 1
  fi
  echo "PASS: every run failed with a corrupted expectation"
}

bench_xform() {
  python3 tests/unit/xform/run.py || return 1
  [ $all = 0 ] || must_fail python3 tests/unit/xform/run.py --corrupt
}

bench_cdc() {
  bash tests/unit/cdc/run.sh || return 1
  [ $all = 0 ] || bash tests/unit/cdc/run.sh --mutants
}

bench_fir() {
  if [ $all = 0 ]; then
    bash tests/unit/fir/run.sh --break
  else
    bash tests/unit/fir/run.sh --break --icarus --netlist
  fi
}

bench_fbank() {
  python3 tests/unit/fbank/run.py || return 1
  [ $all = 0 ] || must_fail python3 tests/unit/fbank/run.py --corrupt
}

bench_nlms() {
  bash tests/unit/nlms/run.sh verilator || return 1
  [ $all = 0 ] || bash tests/unit/nlms/run.sh icarus
}

bench_clkrst() {
  bash tests/unit/clkrst/run.sh
}

bench_regs() {
  bash tests/unit/regs/run.sh || return 1
  [ $all = 0 ] || bash tests/unit/regs/run.sh --mutants
}

# longest first
benches="xform cdc fir fbank nlms regs clkrst"

run_one() {
  local name=$1
  local start=$SECONDS
  timeout $limit bash -c "$(declare -f must_fail bench_$name); all=$all; bench_$name" >"$UNIT_BUILD/$name.log" 2>&1
  local status=$?
  local verdict=PASS
  [ $status -eq 0 ] || verdict=FAIL
  [ $status -ne 124 ] || echo "timed out after $limit s" >>"$UNIT_BUILD/$name.log"
  echo "$verdict $((SECONDS - start))" >"$UNIT_BUILD/$name.result"
}

start=$SECONDS
running=0
for name in $benches; do
  rm -f "$UNIT_BUILD/$name.result"
  run_one $name &
  running=$((running + 1))
  if [ $running -ge $parallel ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

failed=0
for name in $benches; do
  if [ -f "$UNIT_BUILD/$name.result" ]; then
    read -r verdict seconds <"$UNIT_BUILD/$name.result"
  else
    verdict=FAIL
    seconds=0
  fi
  printf "%s  %-6s %4d s  %s\n" "$verdict" "$name" "$seconds" "$UNIT_BUILD/$name.log"
  if [ "$verdict" != PASS ]; then
    failed=$((failed + 1))
    tail -15 "$UNIT_BUILD/$name.log" | sed 's/^/    /'
  fi
done

total=$((SECONDS - start))
if [ $failed -eq 0 ]; then
  echo "PASS unit benches, $total s"
else
  echo "FAIL unit benches: $failed failed, $total s"
  exit 1
fi
