{
  "top": "anc",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_cross.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_plain.sv",
    "rtl/clock_or.sv",
    "rtl/occ.sv",
    "rtl/clkrst.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/cdc_count.sv",
    "rtl/cdc.sv",
    "rtl/fir_booth.sv",
    "rtl/fir_lane.sv",
    "rtl/fir.sv",
    "rtl/tapload.sv",
    "rtl/fbank_coeffs.sv",
    "rtl/fbank_mult.sv",
    "rtl/fbank_line.sv",
    "rtl/fbank.sv",
    "rtl/nlms_mult.sv",
    "rtl/nlms_ring.sv",
    "rtl/nlms.sv",
    "rtl/xform_mul.sv",
    "rtl/xform_twiddle.sv",
    "rtl/xform_store.sv",
    "rtl/xform.sv",
    "rtl/regs.sv",
    "rtl/anc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 11.904, "target_ns": 11.904},
    {"port": "clk_fir", "period_ns": 13.563, "target_ns": 13.563},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fir_n", "active": "low", "sync": false}],
  "bench": {
    "top": "anc_tb",
    "files": ["tb/anc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=idle_block",
      "+test=regs",
      "+test=adapt",
      "+test=burst",
      "+test=framing",
      "+test=reset_fir",
      "+test=reset_fir_adapt",
      "+test=reset_core",
      "+test=overrun",
      "+test=fir_slow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/anc.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
