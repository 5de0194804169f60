module test_mode_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_DROP = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h414E_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0802;
  localparam logic [31:0] CTRL_UNMUTED = 32'h0000_0800;
  localparam real SCAN_HALF_NS = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int SPACING = 400;
  localparam int BURST_EDGES = 137;
  localparam int MUTED_EDGES = 4;

  // with the synchronizers bypassed, the secondary-path clear takes clk_cfg
  // edges 1 to 257 after the release, and a waiting request goes on the next
  localparam int TAKEN_EDGE = 258;

  // dut and its port signals
  `include "anc_dut.svh"
  `include "anc_bench.svh"

  int unmuted_periods = 4;

  task automatic abort(input string name, input string detail);
    report(name, 1'b0, detail);
    finish();
  endtask

  // scan clock, held low until test mode is set
  bit scan_run = 1'b0;

  initial begin
    wait (scan_run);
    forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
  end

  int unsigned scan_cycle = 0;
  realtime scan_rise = -1.0;

  always @(posedge scan_clk) begin
    scan_rise = $realtime;
    scan_cycle <= scan_cycle + 1;
  end

  // in shift cfg_clk is scan_clk, and no clk_core pulse passes
  bit shift_on = 1'b0;
  int clock_faults = 0;

  always @(cfg_clk or scan_clk) begin
    #0.01;
    if (shift_on && cfg_clk !== scan_clk) begin
      clock_faults++;
      if (clock_faults == 1) $display("cfg_clk %b against scan_clk %b at %0.3f ns", cfg_clk, scan_clk, $realtime);
    end
  end

  // fir outputs move only on scan_clk edges
  always @(anc_out_valid or anc_out_ch or anc_out_data) begin
    if (shift_on && scan_rise != $realtime) begin
      clock_faults++;
      if (clock_faults == 1) $display("anti-noise output changed at %0.3f ns, off a scan_clk edge", $realtime);
    end
  end

  // clk_cfg edges from the release of rst_core_n to the first read handshake
  bit counting = 1'b0;
  int cfg_edges = 0;
  int taken_edge = 0;
  int early_ready = 0;

  always @(posedge cfg_clk) begin
    if (counting) begin
      cfg_edges++;
      if (axi_awready || axi_wready || (axi_arready && cfg_edges < TAKEN_EDGE)) early_ready++;
      if (axi_arvalid && axi_arready) begin
        taken_edge = cfg_edges;
        counting = 1'b0;
      end
    end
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

  task automatic wait_clears(input string name);
    logic [31:0] status = 32'h0;
    int tries = 0;
    while (status[1:0] !== 2'b11) begin
      read_register(REG_STATUS, status);
      tries++;
      if (tries > 1000) abort(name, $sformatf("(STATUS stayed %08x)", status));
    end
    report(name, 1'b1, $sformatf("(RAMs cleared by scan_clk cycle %0d)", scan_cycle));
  endtask

  // release of rst_core_n with a read of ID waiting
  task automatic release_core(input string name, input bit both);
    logic [31:0] value;
    @(negedge scan_clk);
    cfg_edges = 0;
    taken_edge = 0;
    early_ready = 0;
    counting = 1'b1;
    rst_core_n = 1'b1;
    if (both) rst_fir_n = 1'b1;
    read_register(REG_ID, value);
    report(name, value === ID_VALUE && taken_edge == TAKEN_EDGE && early_ready == 0,
           $sformatf("(ID %08x taken on clk_cfg edge %0d after the release, expected %08x on edge %0d; %0d early readies)",
                     value, taken_edge, ID_VALUE, TAKEN_EDGE, early_ready));
  endtask

  // sample port, eight words a period on consecutive scan_clk cycles
  logic [31:0] noise = 32'h5A17_C3E9;
  int unsigned channel3_cycle = 0;

  function automatic logic [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  task automatic send_period();
    logic [31:0] value;
    @(negedge scan_clk);
    for (int ch = 0; ch < 8; ch++) begin
      value = next_noise();
      smp_in_valid = 1'b1;
      smp_in_ch = 3'(ch);
      smp_in_data = {{3{value[20]}}, value[20:0]};
      @(negedge scan_clk);
      if (ch == 3) channel3_cycle = scan_cycle;
    end
    smp_in_valid = 1'b0;
  endtask

  // anti-noise pairs, all 0 since the tap banks are cleared
  int samples_out = 0;
  int latency_min = 0;
  int latency_max = 0;
  int output_faults = 0;
  bit speaker0_seen = 1'b0;

  always @(negedge scan_clk) begin
    int latency;
    if (anc_out_valid === 1'b1) begin
      samples_out++;
      if (anc_out_data !== 24'h0 || anc_out_ch !== speaker0_seen) output_faults++;
      speaker0_seen = !anc_out_ch;
      if (anc_out_ch === 1'b1) begin
        latency = int'(scan_cycle - channel3_cycle);
        if (latency_min == 0 || latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
  end

  task automatic periods(input string name, input int count, input int low, input int high);
    logic [31:0] drops;
    int samples_before = samples_out;
    latency_min = 0;
    latency_max = 0;
    repeat (count) begin
      send_period();
      repeat (SPACING - 8) @(negedge scan_clk);
    end
    read_register(REG_DROP, drops);
    report(name, drops == 0 && samples_out - samples_before == 2 * count && output_faults == 0 &&
                 latency_min >= low && latency_max <= high,
           $sformatf("(DROP_COUNT %0d, %0d anti-noise samples for %0d periods, %0d faulty, latency %0d to %0d scan_clk cycles, expected %0d to %0d)",
                     drops, samples_out - samples_before, count, output_faults, latency_min, latency_max, low, high));
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("periods=%d", unmuted_periods));
    if (unmuted_periods < 1 || unmuted_periods > 15) abort("plusargs", "(periods must stay within one block)");

    // shift, with both resets applied through the bypass before any clock edge
    #0.5;
    scan_en = 1'b1;
    #0.5;
    test_mode = 1'b1;
    #0.5;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    #100;
    shift_on = 1'b1;
    scan_run = 1'b1;
    repeat (RESET_CYCLES) @(negedge scan_clk);
    release_core("release", 1'b1);
    wait_clears("clears");

    // unmuted periods on scan_clk
    write_register(REG_CTRL, CTRL_UNMUTED);
    periods("periods", unmuted_periods, BURST_EDGES, BURST_EDGES);

    // rst_core_n alone, in mid-run
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge scan_clk);
    release_core("core_release", 1'b0);
    read_register(REG_CTRL, value);
    report("core_ctrl", value === CTRL_RESET, $sformatf("(CTRL %08x after rst_core_n, expected %08x)", value, CTRL_RESET));
    wait_clears("core_clears");
    periods("core_periods", 2, MUTED_EDGES, MUTED_EDGES);

    report("shift_clock", clock_faults == 0,
           $sformatf("(%0d times cfg_clk differed from scan_clk or the anti-noise port moved off a scan_clk edge)", clock_faults));
    finish();
  end

  // watchdog, well past the longest run
  initial begin
    #2.0e6;
    abort("watchdog", "(the bench did not finish)");
  end

endmodule
