#!/bin/sh
# usage: tests/unit/fir/run.sh [--break] [--icarus] [--netlist]
set -e
cd "$(dirname "$0")/../../.."
build=${UNIT_BUILD:-build/unit}/fir
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="rtl/clock_gate.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $kit/primitives.v $kit/sky130_fd_sc_hd.v"
units="rtl/fir.sv rtl/fir_lane.sv rtl/fir_booth.sv rtl/tapload.sv rtl/sram_256x32.sv"
cases="basic framing swap mute reset"
failed=0

mkdir -p $build
python3 -B tests/unit/fir/fir_cases.py $build/cases >$build/cases.log || { tail -5 $build/cases.log; exit 1; }

verilate() {
  verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -j 2 ${3:-} \
    --top-module fir_tb -Mdir $1 -o fir_tb tests/unit/fir/fir_tb.sv $2 $models >$1.log 2>&1 || { tail -20 $1.log; exit 1; }
}

judge() {
  result=$(grep "^BENCH" $2 | tail -1)
  echo "$1: $result"
  case "$result" in
    "$3"*) ;;
    *) failed=1; grep "^ERROR" $2 | head -5 ;;
  esac
}

verilate $build/obj "$units"
for name in $cases; do
  $build/obj/fir_tb +verilator+rand+reset+2 +case=$build/cases/$name >$build/$name.log 2>&1 || true
  judge $name $build/$name.log "BENCH PASS"
done

# the unit's test enable as the top level forms it, high while rst_n is low
$build/obj/fir_tb +verilator+rand+reset+2 +case=$build/cases/reset +reset_test_enable=1 >$build/reset_test_enable.log 2>&1 || true
judge "reset, test enable in reset" $build/reset_test_enable.log "BENCH PASS"

for option in "$@"; do
  case $option in
    # a wrong expected sample and a wrong check outcome must each fail
    --break)
      python3 -B tests/unit/fir/fir_cases.py $build/broken --break >/dev/null
      for name in basic swap; do
        $build/obj/fir_tb +verilator+rand+reset+2 +case=$build/broken/$name >$build/broken_$name.log 2>&1 || true
      done
      judge "basic with one wrong expected sample" $build/broken_basic.log "BENCH FAIL"
      grep -m1 "^ERROR" $build/broken_basic.log || true
      judge "swap with one wrong check outcome" $build/broken_swap.log "BENCH FAIL"
      grep -m1 "^ERROR" $build/broken_swap.log || true
      ;;
    # four-state, so that an unknown unit output fails
    --icarus)
      iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $build/fir_tb.vvp -s fir_tb tests/unit/fir/fir_tb.sv $units $models \
        >$build/icarus.log 2>&1 || { tail -20 $build/icarus.log; exit 1; }
      for name in $cases; do
        vvp -n $build/fir_tb.vvp +case=$build/cases/$name >$build/icarus_$name.log 2>&1 || true
        judge "$name, icarus" $build/icarus_$name.log "BENCH PASS"
      done
      ;;
    # the yosys netlist of both units, with its own register models
    --netlist)
      for top in fir tapload; do
        yosys -q -p "read_liberty -lib $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib;
          read_liberty -lib $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib;
          read_slang --top $top $units rtl/clock_gate.sv; synth -flatten -top $top; opt_clean -purge;
          write_verilog -noattr $build/netlist_$top.v" >$build/netlist_$top.log 2>&1 || { tail -20 $build/netlist_$top.log; exit 1; }
      done
      # the ram port gate check reads wrapper nets, which the flat netlist does not keep
      verilate $build/netlist_obj "$build/netlist_fir.v $build/netlist_tapload.v" -DNETLIST
      for name in $cases; do
        $build/netlist_obj/fir_tb +verilator+rand+reset+2 +case=$build/cases/$name >$build/netlist_$name.log 2>&1 || true
        judge "$name, netlist" $build/netlist_$name.log "BENCH PASS"
      done
      ;;
    *) echo "unknown option $option"; exit 2 ;;
  esac
done

if [ $failed = 0 ]; then echo "PASS fir unit bench"; else echo "FAIL fir unit bench"; exit 1; fi
