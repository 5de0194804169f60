#!/bin/bash
# Builds the regs unit bench with Icarus and runs it. With --mutants, each
# edit listed in mutants.txt is applied to a copy of the RTL and must fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/regs
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$root/tests/unit/regs
mkdir -p "$build"
source "$root/tests/unit/mutants.sh"

compile() {
  local rtl=$1 out=$2
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I "$root/tests/unit" -o "$out" -s regs_tb \
    "$bench/regs_tb.sv" "$root/tests/unit/cdc/sync_cell_meta.sv" \
    "$rtl/regs.sv" "$rtl/clock_gate.sv" "$rtl/sram_256x32.sv" \
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v"
}

runs=("+test=directed +seed=1" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3")
failed=0

# every run is tried on each mutant, and the first that does not pass names the catch
try_mutant() {
  local image=$1 dir=$2 args log caught=""
  for args in "${runs[@]}"; do
    log="$dir/run_$(echo "$args" | tr -c 'a-z0-9\n' _).log"
    vvp -n "$image" $args > "$log" 2>&1
    if [ -z "$caught" ] && ! grep -q '^PASS ' "$log"; then
      caught=$(grep -m1 -E '^ERROR|^FAIL' "$log")
    fi
  done
  echo "$caught"
}

if [ "${1:-}" != "--mutants" ]; then
  compile "$root/rtl" "$build/regs_tb.vvp" || { echo "FAIL regs: build"; exit 1; }
  for args in "${runs[@]}"; do
    log="$build/run_$(echo "$args" | tr -c 'a-z0-9\n' _).log"
    vvp -n "$build/regs_tb.vvp" $args > "$log" 2>&1
    line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
    echo "${line:-FAIL regs $args: no result}"
    case "$line" in PASS*) ;; *) failed=$((failed + 1));; esac
  done
  exit $((failed != 0))
fi

run_mutants regs_tb.vvp
