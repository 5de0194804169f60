module overload_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_DROP = 16'h0014;
  localparam logic [15:0] REG_OVERRUN = 16'h0018;
  localparam logic [15:0] REG_SWAP = 16'h001C;
  localparam logic [15:0] REG_BLOCK_CYCLES = 16'h0020;
  localparam logic [15:0] REG_SPATH = 16'h1000;
  localparam logic [31:0] CTRL_ADAPT_MU3 = 32'h0000_0301;
  localparam int BLOCK_PERIODS = 16;
  localparam int SETTLE_CYCLES = 16;

  // dut and its port signals
  `include "anc_dut.svh"
  `include "anc_bench.svh"

  // run shape, in clk_fir cycles between the starts of periods
  int fast_periods = 246;
  int fast_spacing = 234;
  int spacing = 4000;
  int settle_blocks = 2;
  int checked_blocks = 2;

  task automatic abort(input string name, input string detail);
    report(name, 1'b0, detail);
    finish();
  endtask

  // sample words and secondary path, from a fixed noise sequence
  logic [31:0] noise = 32'h1F2E_3D4C;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // sample port; a period is eight words on consecutive clk_fir cycles
  int unsigned fir_cycle = 0;
  int unsigned next_start = 0;
  int periods_sent = 0;

  always @(posedge clk_fir) fir_cycle <= fir_cycle + 1;

  task automatic send_period(input int gap);
    logic [31:0] value;
    @(negedge clk_fir);
    if (fir_cycle > next_start) begin
      abort("spacing", $sformatf("(period %0d due at clk_fir cycle %0d, sent at %0d)", periods_sent, next_start, fir_cycle));
    end
    while (fir_cycle < next_start) @(negedge clk_fir);
    for (int ch = 0; ch < 8; ch++) begin
      value = next_noise();
      smp_in_valid = 1'b1;
      smp_in_ch = 3'(ch);
      smp_in_data = {{3{value[20]}}, value[20:0]};
      @(negedge clk_fir);
    end
    smp_in_valid = 1'b0;
    periods_sent++;
    next_start += gap;
  endtask

  // anti-noise pairs, counted but not compared
  int samples_out = 0;

  always @(negedge clk_fir) begin
    if (anc_out_valid === 1'b1) samples_out++;
  end

  // registers
  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== 2'b00) abort("write", $sformatf("(%04x answered %0d)", addr, resp));
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00) abort("read", $sformatf("(%04x answered %0d)", addr, resp));
  endtask

  task automatic wait_clears();
    logic [31:0] status = 32'h0;
    int tries = 0;
    while (status[1:0] !== 2'b11) begin
      read_register(REG_STATUS, status);
      tries++;
      if (tries > 2000) abort("clears", $sformatf("(STATUS stayed %08x)", status));
    end
  endtask

  // counter steps over a block of periods
  logic [15:0] counts [3];

  task automatic block_steps(input string name, input bit checked);
    logic [31:0] drops;
    logic [31:0] overruns;
    logic [31:0] swaps;
    logic [31:0] cycles;
    logic [15:0] steps [3];
    repeat (SETTLE_CYCLES) @(negedge clk_fir);
    read_register(REG_DROP, drops);
    read_register(REG_OVERRUN, overruns);
    read_register(REG_SWAP, swaps);
    read_register(REG_BLOCK_CYCLES, cycles);
    steps[0] = drops[15:0] - counts[0];
    steps[1] = overruns[15:0] - counts[1];
    steps[2] = swaps[15:0] - counts[2];
    counts = '{drops[15:0], overruns[15:0], swaps[15:0]};
    $display("%s: DROP_COUNT +%0d, OVERRUN_COUNT +%0d, SWAP_COUNT +%0d, BLOCK_CYCLES %0d", name, steps[0], steps[1],
             steps[2], cycles);
    if (checked) begin
      report(name, steps[0] == 0 && steps[1] == 0 && steps[2] == 1,
             $sformatf("(%0d drops, %0d overruns and %0d swaps in %0d periods %0d clk_fir cycles apart; expected 0, 0 and 1)",
                       steps[0], steps[1], steps[2], BLOCK_PERIODS, spacing));
    end
  endtask

  task automatic blocks(input string name, input int count, input bit checked);
    for (int b = 0; b < count; b++) begin
      repeat (BLOCK_PERIODS) send_period(spacing);
      block_steps($sformatf("%s%0d", name, b), checked);
    end
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("fast_periods=%d", fast_periods));
    void'($value$plusargs("fast_spacing=%d", fast_spacing));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("settle_blocks=%d", settle_blocks));
    void'($value$plusargs("checked_blocks=%d", checked_blocks));
    if (fast_spacing < 9 || spacing < 64) abort("plusargs", "(periods closer than the bench can time)");

    // both resets fall after time 0, so every asynchronous reset sees an edge
    #0.5;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    repeat (20) @(negedge clk_fir);
    rst_core_n = 1'b1;
    rst_fir_n = 1'b1;
    wait_clears();

    // secondary path, then adaptation at MU 3
    for (int i = 0; i < 256; i++) begin
      value = next_noise();
      write_register(REG_SPATH + 16'(4 * i), {{4{value[27]}}, value[27:16], {4{value[11]}}, value[11:0]});
    end
    write_register(REG_CTRL, CTRL_ADAPT_MU3);
    counts = '{16'd0, 16'd0, 16'd0};

    // fast periods, then the usual rate
    next_start = fir_cycle + 64;
    repeat (fast_periods) send_period(fast_spacing);
    next_start += spacing - fast_spacing;
    if (fast_periods > 0) block_steps("fast", 1'b0);
    blocks("settle", settle_blocks, 1'b0);
    blocks("block", checked_blocks, 1'b1);

    repeat (200) @(negedge clk_fir);
    report("anti_noise", samples_out == 2 * periods_sent,
           $sformatf("(%0d samples for %0d periods)", samples_out, periods_sent));
    finish();
  end

  // watchdog, at twice the run's length plus the setup
  initial begin
    realtime length;
    #1;
    length = (fast_periods * fast_spacing + (settle_blocks + checked_blocks) * BLOCK_PERIODS * spacing) * 4.0 * FIR_HALF_NS;
    #(length + 1.0e6);
    abort("watchdog", "(the bench did not finish)");
  end

endmodule
