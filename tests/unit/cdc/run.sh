#!/bin/bash
# Builds the cdc unit bench with Icarus and runs it. With --mutants, each
# edit listed in mutants.txt is applied to a copy of the RTL and must fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/cdc
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$root/tests/unit/cdc
mkdir -p "$build"
source "$root/tests/unit/mutants.sh"

compile() {
  local rtl=$1 out=$2
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I "$root/tests/unit" -o "$out" -s cdc_tb \
    "$bench/cdc_tb.sv" "$bench/sync_cell_meta.sv" \
    "$rtl/cdc.sv" "$rtl/async_fifo.sv" "$rtl/cdc_count.sv" "$rtl/regs.sv" "$rtl/clock_gate.sv" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v"
}

runs=("+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3" "+test=wrap +seed=4")
failed=0

# a mutant is caught by the first run that does not pass
try_mutant() {
  local image=$1 dir=$2 args
  for args in "${runs[@]}"; do
    vvp -n "$image" $args > "$dir/run.log" 2>&1
    if ! grep -q '^PASS ' "$dir/run.log"; then
      grep -m1 -E '^ERROR|^FAIL' "$dir/run.log"
      return
    fi
  done
}

if [ "${1:-}" != "--mutants" ]; then
  compile "$root/rtl" "$build/cdc_tb.vvp" || { echo "FAIL cdc: build"; exit 1; }
  for args in "${runs[@]}"; do
    echo "$args"
  done | xargs -P 2 -I{} sh -c 'log="$1/run_$(echo "$2" | tr -c "a-z0-9\n" _).log"; vvp -n "$1/cdc_tb.vvp" $2 > "$log" 2>&1' _ "$build" {}
  for args in "${runs[@]}"; do
    log="$build/run_$(echo "$args" | tr -c 'a-z0-9\n' _).log"
    line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
    echo "${line:-FAIL cdc $args: no result}"
    case "$line" in PASS*) ;; *) failed=$((failed + 1));; esac
  done
  exit $((failed != 0))
fi

run_mutants cdc_tb.vvp
