// faulty copies of the occ for the negative runs of run_occ.py
`timescale 1ns / 1ps

module occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic capture_sel,
  input  logic root_en,
  output logic clk_out,
  output logic clk_root
);

  logic occ_clk;
  logic scan_en_sync;
  logic scan_en_last;
  logic pulse_first;
  logic pulse_second;
  logic pulse_third;
  logic window;
  logic func_open;
  logic func_clock;
  logic shift_open;
  logic shift_clock;
  logic root_open;
  logic root_clock;

  clock_gate_plain u_occ_gate (
    .clk  (clk_func),
    .en   (test_mode),
    .gclk (occ_clk)
  );

  sync_cell u_scan_en_sync (
    .clk   (occ_clk),
    .rst_n (test_mode),
    .d     (scan_en),
    .q     (scan_en_sync)
  );

  always_ff @(posedge occ_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_last <= 1'b0;
      pulse_first <= 1'b0;
      pulse_second <= 1'b0;
      pulse_third <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
`ifdef FAULT_BOTH_DOMAINS
      // fault: test_occ_sel ignored
      pulse_first <= scan_en_last & ~scan_en_sync;
`else
      pulse_first <= scan_en_last & ~scan_en_sync & capture_sel;
`endif
      pulse_second <= pulse_first;
      pulse_third <= pulse_second;
    end
  end

`ifdef FAULT_THREE_PULSES
  // fault: the window stays open for a third cycle
  assign window = pulse_first | pulse_second | pulse_third;
`else
  assign window = pulse_first | pulse_second;
`endif

  assign func_open = ~test_mode | (window & ~scan_en);

  assign root_open = func_open & (test_mode | root_en);

`ifdef FAULT_GATE_IN_HIGH
  // fault: plain and gates whose enables settle 2 ns into the high phase
  logic late_open;
  logic late_root_open;

  assign #2 late_open = func_open;
  assign #2 late_root_open = root_open;
  assign func_clock = clk_func & late_open;
  assign root_clock = clk_func & late_root_open;
`else
  clock_gate_plain u_func_gate (
    .clk  (clk_func),
    .en   (func_open),
    .gclk (func_clock)
  );

  clock_gate_plain u_root_gate (
    .clk  (clk_func),
    .en   (root_open),
    .gclk (root_clock)
  );
`endif

  assign shift_open = test_mode & scan_en;

  clock_gate_plain u_shift_gate (
    .clk  (scan_clk),
    .en   (shift_open),
    .gclk (shift_clock)
  );

  clock_or u_clock_or (
    .a (func_clock),
    .b (shift_clock),
    .y (clk_out)
  );

  clock_or u_root_or (
    .a (root_clock),
    .b (shift_clock),
    .y (clk_root)
  );

endmodule
