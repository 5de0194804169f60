#!/bin/sh
# usage: tests/unit/nlms/run.sh [verilator|icarus] [make_vectors.py options]
set -e
cd "$(dirname "$0")/../../.."

simulator=${1:-verilator}
[ $# -gt 0 ] && shift
build=${UNIT_BUILD:-build/unit}/nlms
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

python3 model/nlms.py
python3 tests/unit/nlms/make_vectors.py --out $build/vectors "$@"

sources="tests/unit/nlms/nlms_tb.sv rtl/nlms.sv rtl/nlms_mult.sv rtl/nlms_ring.sv rtl/clock_gate.sv
  rtl/sram_512x32.sv rtl/sram_256x32.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

case $simulator in
  verilator)
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module nlms_tb --Mdir $build/obj_dir -o nlms_tb \
      $sources -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v >$build/verilator.log 2>&1 ||
      { tail -20 $build/verilator.log; exit 1; }
    status=0
    $build/obj_dir/nlms_tb +vectors=$build/vectors >$build/sim.log 2>&1 || status=$?
    ;;
  icarus)
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s nlms_tb -o $build/nlms_tb.vvp \
      $sources -l $cells/primitives.v -l $cells/sky130_fd_sc_hd.v
    status=0
    vvp -n $build/nlms_tb.vvp +vectors=$build/vectors >$build/sim.log 2>&1 || status=$?
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 1
    ;;
esac
cat $build/sim.log
[ $status -eq 0 ] && grep -qx "BENCH PASS" $build/sim.log && ! grep -q "BENCH FAIL" $build/sim.log
