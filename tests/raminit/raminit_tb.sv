module raminit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CMD_MAX = 8192;
  localparam int OUT_MAX = 4096;
  localparam int MISMATCH_SHOWN = 8;

  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_AXW = 8'h03;
  localparam logic [7:0] OP_AXR = 8'h04;
  localparam logic [7:0] OP_RSTF = 8'h06;
  localparam logic [7:0] OP_RSTC = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_RAMCHECK = 8'h10;
  localparam logic [7:0] OP_HALFSET = 8'h11;

  localparam logic [23:0] RAM_TAPS = 24'd1;
  localparam logic [23:0] RAM_HISTORY = 24'd2;
  localparam logic [23:0] RAM_WEIGHTS = 24'd4;
  localparam logic [23:0] RAM_SUBBAND = 24'd8;
  localparam logic [23:0] RAM_SPATH = 24'd16;

  // dut and its port signals
  `include "anc_dut.svh"
  `include "anc_bench.svh"

  task automatic abort(input string name, input string detail);
    report(name, 1'b0, detail);
    finish();
  endtask

  // random ram contents before the reset
  logic [31:0] noise = 32'h2545_F491;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  task automatic preload();
    for (int i = 0; i < 256; i++) begin
      dut.u_fir.u_tap0.u_ram.mem[i] = next_noise();
      dut.u_fir.u_tap1.u_ram.mem[i] = next_noise();
      dut.u_fir.u_tap2.u_ram.mem[i] = next_noise();
      dut.u_fir.u_tap3.u_ram.mem[i] = next_noise();
      dut.u_fir.u_hist.u_ram.mem[i] = next_noise();
      dut.u_nlms.u_spath.u_ram.mem[i] = next_noise();
    end
    for (int i = 0; i < 512; i++) begin
      dut.u_nlms.u_wre.u_ram.mem[i] = next_noise();
      dut.u_nlms.u_wim.u_ram.mem[i] = next_noise();
      dut.u_nlms.u_sbhist.u_ram.mem[i] = next_noise();
    end
  endtask

  // every word of a ram must read zero
  int ram_checks = 0;

  `define CHECK_RAM(PATH, WORDS) \
    begin \
      int nonzero = 0; \
      int first = -1; \
      logic [31:0] value = 32'h0; \
      for (int i = 0; i < WORDS; i++) begin \
        if (PATH[i] !== 32'h0) begin \
          nonzero++; \
          if (first < 0) begin \
            first = i; \
            value = PATH[i]; \
          end \
        end \
      end \
      report($sformatf("ramcheck%0d %s", ram_checks, `"PATH`"), nonzero == 0, \
             nonzero == 0 ? $sformatf("(%0d words zero at %0.3f us)", WORDS, $realtime / 1000.0) \
                          : $sformatf("(%0d of %0d words nonzero at %0.3f us, first word %0d = %08x)", nonzero, \
                                      WORDS, $realtime / 1000.0, first, value)); \
    end

  task automatic check_rams(input logic [23:0] groups);
    ram_checks++;
    if (groups & RAM_TAPS) begin
      `CHECK_RAM(dut.u_fir.u_tap0.u_ram.mem, 256)
      `CHECK_RAM(dut.u_fir.u_tap1.u_ram.mem, 256)
      `CHECK_RAM(dut.u_fir.u_tap2.u_ram.mem, 256)
      `CHECK_RAM(dut.u_fir.u_tap3.u_ram.mem, 256)
    end
    if (groups & RAM_HISTORY) begin
      `CHECK_RAM(dut.u_fir.u_hist.u_ram.mem, 256)
    end
    if (groups & RAM_WEIGHTS) begin
      `CHECK_RAM(dut.u_nlms.u_wre.u_ram.mem, 512)
      `CHECK_RAM(dut.u_nlms.u_wim.u_ram.mem, 512)
    end
    if (groups & RAM_SUBBAND) begin
      `CHECK_RAM(dut.u_nlms.u_sbhist.u_ram.mem, 512)
    end
    if (groups & RAM_SPATH) begin
      `CHECK_RAM(dut.u_nlms.u_spath.u_ram.mem, 256)
    end
  endtask

  // words of the idle bank (0) already rewritten by the set in flight
  function automatic int bank0_nonzero(input int ram);
    int count = 0;
    for (int i = 0; i < 128; i++) begin
      case (ram)
        0: count += int'(dut.u_fir.u_tap0.u_ram.mem[i] != 32'h0);
        1: count += int'(dut.u_fir.u_tap1.u_ram.mem[i] != 32'h0);
        2: count += int'(dut.u_fir.u_tap2.u_ram.mem[i] != 32'h0);
        default: count += int'(dut.u_fir.u_tap3.u_ram.mem[i] != 32'h0);
      endcase
    end
    return count;
  endfunction

  // vectors
  logic [159:0] cmds [CMD_MAX];
  logic [31:0]  outs [OUT_MAX];
  int           out_count = 0;

  // fir cycle count and the sample port
  int unsigned fir_cycle = 0;
  int unsigned last_accept = 0;
  bit          at_fir_edge = 1'b0;

  always @(posedge clk_fir) fir_cycle <= fir_cycle + 1;

  task automatic fir_align();
    if (!at_fir_edge) begin
      @(negedge clk_fir);
      at_fir_edge = 1'b1;
    end
  endtask

  task automatic fir_step();
    @(negedge clk_fir);
    smp_in_valid = 1'b0;
    at_fir_edge = 1'b1;
  endtask

  task automatic send_word(input int gap, input logic [2:0] ch, input logic [23:0] data);
    fir_align();
    while (fir_cycle + 1 < last_accept + gap) begin
      fir_step();
    end
    smp_in_valid = 1'b1;
    smp_in_ch = ch;
    smp_in_data = data;
    last_accept = fir_cycle + 1;
    fir_step();
  endtask

  // anti-noise samples against the model
  int    out_rd = 0;
  int    mismatches = 0;
  string first_mismatch = "";

  always @(negedge clk_fir) begin
    if (anc_out_valid === 1'b1) begin
      check_output();
    end
  end

  task automatic check_output();
    logic [31:0] expect_word;
    if (out_rd >= out_count) begin
      mismatches++;
      if (first_mismatch == "") begin
        first_mismatch = $sformatf(", first: sample %06x at %0.3f us beyond the last", anc_out_data,
                                   $realtime / 1000.0);
      end
      if (mismatches <= MISMATCH_SHOWN) begin
        $display("MISMATCH sample %06x on speaker %0d at %0.3f us beyond the %0d expected", anc_out_data,
                 anc_out_ch, $realtime / 1000.0, out_count);
      end
    end else begin
      expect_word = outs[out_rd];
      if (anc_out_ch !== expect_word[24] || anc_out_data !== expect_word[23:0]) begin
        mismatches++;
        if (first_mismatch == "") begin
          first_mismatch = $sformatf(", first: period %0d speaker %0d at %0.3f us, expected %06x, got %06x",
                                     out_rd / 2, expect_word[24], $realtime / 1000.0, expect_word[23:0],
                                     anc_out_data);
        end
        if (mismatches <= MISMATCH_SHOWN) begin
          $display("MISMATCH period %0d speaker %0d at %0.3f us: expected %06x, got %06x on speaker %0d",
                   out_rd / 2, expect_word[24], $realtime / 1000.0, expect_word[23:0], anc_out_data, anc_out_ch);
        end
      end
    end
    out_rd++;
  endtask

  // wait for tapload to be half way through a set for bank 0 while bank 1 is active
  task automatic wait_half_set(input int limit);
    int cycles = 0;
    @(posedge clk_fir);
    while (!(dut.u_tapload.active_bank === 1'b1 && dut.u_tapload.filling === 1'b1
             && dut.u_tapload.tap_count >= 10'd512)) begin
      if (dut.u_tapload.complete === 1'b1 && dut.u_tapload.active_bank === 1'b1) begin
        abort("half_set", $sformatf("(the set for bank 0 was complete before the reset at %0.3f us)",
                                     $realtime / 1000.0));
      end
      cycles++;
      if (cycles > limit) begin
        abort("half_set", $sformatf("(tapload reached no half-written set within %0d cycles)", limit));
      end
      @(posedge clk_fir);
    end
    report("half_set", 1'b1,
           $sformatf("(bank 1 active, tap %0d of the set for bank 0 at %0.3f us; nonzero bank 0 words in tap RAMs 0 to 3: %0d %0d %0d %0d)",
                     dut.u_tapload.tap_count, $realtime / 1000.0, bank0_nonzero(0), bank0_nonzero(1),
                     bank0_nonzero(2), bank0_nonzero(3)));
    at_fir_edge = 1'b0;
  endtask

  // sequencer
  logic [159:0] cmd;
  logic [7:0]   op;
  logic [23:0]  fa;
  logic [31:0]  fb;
  logic [31:0]  fc;
  logic [31:0]  fd;
  logic [31:0]  fe;

  task automatic run_command();
    logic [31:0] data;
    logic [1:0]  resp;
    int          tries;
    case (op)
      OP_WORD: begin
        send_word(int'(fa), fb[2:0], fc[23:0]);
      end
      OP_WAIT: begin
        fir_align();
        repeat (int'(fa)) fir_step();
      end
      OP_AXW: begin
        at_fir_edge = 1'b0;
        axi_write(fb[15:0], fc, fa[3:0], resp);
        if (resp !== fa[5:4]) begin
          report("axi_write", 1'b0, $sformatf("(write to %04x: response %0d, expected %0d)", fb[15:0], resp, fa[5:4]));
        end
      end
      OP_AXR: begin
        at_fir_edge = 1'b0;
        axi_read(fb[15:0], data, resp);
        if (resp !== fa[1:0] || (data & fd) !== (fc & fd)) begin
          report("axi_read", 1'b0, $sformatf("(read %04x: got %08x response %0d, expected %08x mask %08x response %0d)",
                                             fb[15:0], data, resp, fc, fd, fa[1:0]));
        end
      end
      OP_RSTF: begin
        fir_align();
        if (fa == 0) begin
          rst_fir_n = 1'b0;
        end else begin
          if (fb != 0) abort("vectors", "(fir release with an access in the first cycle is not supported)");
          rst_fir_n = 1'b1;
        end
      end
      OP_RSTC: begin
        @(negedge clk_core);
        at_fir_edge = 1'b0;
        if (fa == 0) begin
          rst_core_n = 1'b0;
        end else begin
          if (fb != 0) abort("vectors", "(core release with an access in the first cycle is not supported)");
          rst_core_n = 1'b1;
        end
      end
      OP_POLL: begin
        tries = 0;
        at_fir_edge = 1'b0;
        forever begin
          axi_read(fb[15:0], data, resp);
          if (resp === 2'b00 && (data & fd) === (fc & fd)) break;
          tries++;
          if (tries > int'(fe)) begin
            abort("poll", $sformatf("(register %04x did not reach %08x mask %08x, last %08x)", fb[15:0], fc, fd, data));
          end
          repeat (8) @(posedge cfg_clk);
        end
      end
      OP_DRAIN: begin
        fir_align();
        tries = 0;
        while (out_rd < out_count && tries <= int'(fa)) begin
          fir_step();
          tries++;
        end
      end
      OP_RAMCHECK: begin
        check_rams(fa);
      end
      OP_HALFSET: begin
        wait_half_set(int'(fb));
      end
      default: begin
        abort("vectors", $sformatf("(unknown command %02x)", op));
      end
    endcase
  endtask

  // bad designs for the negative runs: a ram skips its clear
  string fault = "";

  task automatic inject_fault();
    if (fault == "hist_clear") begin
      force dut.u_fir.u_hist.u_ram.csb0 = 1'b1;
      @(posedge dut.fir_init_done);
      release dut.u_fir.u_hist.u_ram.csb0;
    end else if (fault == "tap_clear") begin
      force dut.u_fir.u_tap0.u_ram.csb0 = 1'b1;
      @(posedge dut.fir_init_done);
      release dut.u_fir.u_tap0.u_ram.csb0;
    end else if (fault == "weight_clear") begin
      force dut.u_nlms.u_wre.u_ram.csb0 = 1'b1;
      @(posedge dut.core_init_done);
      release dut.u_nlms.u_wre.u_ram.csb0;
    end else if (fault == "subband_clear") begin
      force dut.u_nlms.u_sbhist.u_ram.csb0 = 1'b1;
      @(posedge dut.core_init_done);
      release dut.u_nlms.u_sbhist.u_ram.csb0;
    end else if (fault == "warm_tap_clear") begin
      @(posedge dut.fir_init_done);
      @(negedge dut.fir_init_done);
      force dut.u_fir.u_tap0.u_ram.csb0 = 1'b1;
      force dut.u_fir.u_tap1.u_ram.csb0 = 1'b1;
      force dut.u_fir.u_tap2.u_ram.csb0 = 1'b1;
      force dut.u_fir.u_tap3.u_ram.csb0 = 1'b1;
      @(posedge dut.fir_init_done);
      release dut.u_fir.u_tap0.u_ram.csb0;
      release dut.u_fir.u_tap1.u_ram.csb0;
      release dut.u_fir.u_tap2.u_ram.csb0;
      release dut.u_fir.u_tap3.u_ram.csb0;
    end else if (fault != "") begin
      abort("fault", {"(unknown fault ", fault, ")"});
    end
  endtask

  string vectors = "";
  int    seed = 1;
  int    watchdog_us = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      abort("vectors", "(no +vectors=PREFIX given)");
    end
    void'($value$plusargs("preload_seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    noise = noise ^ seed;
    #0.1;
    $display("INFO flip-flops before the reset: tapload tap_count %0d, fir hist_wp %0d, nlms wb_addr %0d, sample FIFO wr_ptr %0d",
             dut.u_tapload.tap_count, dut.u_fir.hist_wp, dut.u_nlms.wb_addr, dut.u_cdc.u_smp_fifo.wr_ptr);
    preload();
    if (fault != "") begin
      $display("INFO fault %s injected", fault);
    end
    fork
      inject_fault();
    join_none

    for (int i = 0; i < CMD_MAX; i++) cmds[i] = '1;
    for (int i = 0; i < OUT_MAX; i++) outs[i] = '0;
    $readmemh({vectors, ".cmd"}, cmds);
    $readmemh({vectors, ".out"}, outs);
    cmd = cmds[0];
    if (cmd[159:152] != OP_HEADER) begin
      abort("vectors", {"(no vectors in ", vectors, ".cmd)"});
    end
    watchdog_us = int'(cmd[127:96]);
    out_count = int'(cmd[95:64]);
    fork
      begin
        repeat (watchdog_us) #1000;
        abort("watchdog", $sformatf("(the bench ran past %0d us)", watchdog_us));
      end
    join_none

    // both resets fall after time 0, so every asynchronous reset sees an edge
    #0.5;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    #0.5;
    for (int pc = 1; pc < CMD_MAX; pc++) begin
      cmd = cmds[pc];
      op = cmd[159:152];
      fa = cmd[151:128];
      fb = cmd[127:96];
      fc = cmd[95:64];
      fd = cmd[63:32];
      fe = cmd[31:0];
      if (op == OP_END) begin
        report("anti_noise", mismatches == 0 && out_rd == out_count,
               $sformatf("(%0d of %0d samples seen, %0d wrong%s)", out_rd, out_count, mismatches, first_mismatch));
        finish();
      end
      run_command();
    end
    abort("vectors", "(command list has no end)");
  end

endmodule
