#!/bin/bash
# Builds the clkrst unit bench with Icarus and runs it on resets of the fir
# domain alone, of the core domain alone, and of both.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/clkrst
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$root/tests/unit/clkrst
mkdir -p "$build"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I "$root/tests/unit" -o "$build/clkrst_tb.vvp" -s clkrst_tb \
  "$bench/clkrst_tb.sv" "$root/tests/unit/cdc/sync_cell_meta.sv" \
  "$root"/rtl/reset_*.sv "$root/rtl/clock_gate.sv" "$root/rtl/clock_gate_plain.sv" "$root/rtl/clock_or.sv" \
  "$root/rtl/occ.sv" "$root/rtl/clkrst.sv" \
  -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" || { echo "FAIL clkrst: build"; exit 1; }

runs=("+test=fir +seed=1" "+test=fir +seed=2" "+test=core +seed=3" "+test=core +seed=4"
      "+test=both +seed=5" "+test=both +seed=6")
failed=0

for args in "${runs[@]}"; do
  echo "$args"
done | xargs -P 2 -I{} sh -c 'log="$1/run_$(echo "$2" | tr -c "a-z0-9\n" _).log"; vvp -n "$1/clkrst_tb.vvp" $2 > "$log" 2>&1' _ "$build" {}

for args in "${runs[@]}"; do
  log="$build/run_$(echo "$args" | tr -c 'a-z0-9\n' _).log"
  line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  echo "${line:-FAIL clkrst $args: no result}"
  case "$line" in
    PASS*) ;;
    *)
      failed=$((failed + 1))
      grep -m3 '^ERROR' "$log" | sed 's/^/    /'
      ;;
  esac
done
exit $((failed != 0))
