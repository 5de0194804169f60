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
  logic func_open;
  logic func_clock;
  logic shift_open;
  logic shift_clock;
  logic root_open;
  logic root_clock;

  // pulse control runs in test mode only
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

  // two pulses from the synchronized fall of scan_en
  always_ff @(posedge occ_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_last <= 1'b0;
      pulse_first <= 1'b0;
      pulse_second <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
      pulse_first <= scan_en_last & ~scan_en_sync & capture_sel;
      pulse_second <= pulse_first;
    end
  end

  // functional branch
  // the gate latches its enable while clk_func is low, and an edge passes
  // whole or not at all. scan_en closes it at once if the tester returns to
  // shift before the window has ended.
  assign func_open = ~test_mode | ((pulse_first | pulse_second) & ~scan_en);

  clock_gate_plain u_func_gate (
    .clk  (clk_func),
    .en   (func_open),
    .gclk (func_clock)
  );

  // shift branch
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

  // root branch
  // The domain's root clock has a gate of its own at the pin, so that the
  // trees hang one gate below it rather than two. It opens with the
  // domain's run or wake in functional mode and with the functional branch
  // in test mode.
  assign root_open = func_open & (test_mode | root_en);

  clock_gate_plain u_root_gate (
    .clk  (clk_func),
    .en   (root_open),
    .gclk (root_clock)
  );

  clock_or u_root_or (
    .a (root_clock),
    .b (shift_clock),
    .y (clk_root)
  );

endmodule
