module anc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF_NS = 5.952;
  localparam real FIR_HALF_NS = 6.7815;
  localparam int LATENCY_MAX = 140;
  localparam int MUTED_LATENCY_MAX = 5;
  localparam int CMD_MAX = 8192;
  localparam int OUT_MAX = 4096;
  localparam int AXI_TIMEOUT = 5000;
  localparam int CLEAR_CFG_CYCLES = 256;

  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_AXW = 8'h03;
  localparam logic [7:0] OP_AXR = 8'h04;
  localparam logic [7:0] OP_AXWR = 8'h05;
  localparam logic [7:0] OP_RSTF = 8'h06;
  localparam logic [7:0] OP_RSTC = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_BLKCYC = 8'h09;
  localparam logic [7:0] OP_QUIET = 8'h0A;
  localparam logic [7:0] OP_DRAIN = 8'h0B;
  localparam logic [7:0] OP_IRQ = 8'h0C;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_IDENT = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_DROP = 16'h0014;
  localparam logic [15:0] REG_OVERRUN = 16'h0018;
  localparam logic [15:0] REG_SWAP = 16'h001C;
  localparam logic [15:0] REG_BLOCK_CYCLES = 16'h0020;

  // dut and its port signals
  `include "anc_dut.svh"

  // clocks, asynchronous to each other
  int fir_slowdown = 1;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // vectors may slow clk_fir by a whole factor to try the crossings at
  // another frequency ratio; the usual rate keeps a constant delay, which
  // simulates faster
  initial begin
    #3.1;
    if (fir_slowdown == 1) begin
      forever #(FIR_HALF_NS) clk_fir = ~clk_fir;
    end
    forever begin
      repeat (fir_slowdown) #(FIR_HALF_NS);
      clk_fir = ~clk_fir;
    end
  end

  // vectors
  logic [159:0] cmds [CMD_MAX];
  logic [31:0]  outs [OUT_MAX];
  string        test = "";
  int           out_count = 0;
  int           burst_count = 0;

  // bench state
  int unsigned fir_cycle = 0;
  int unsigned last_accept = 0;
  int unsigned accept_cycle [OUT_MAX];
  int          burst_wr = 0;
  int          burst_rd = 0;
  int          out_rd = 0;
  int          latency_max = 0;
  bit          speaker0_seen = 1'b0;
  bit          monitor_on = 1'b0;
  bit          quiet_on = 1'b0;
  int          ready_window = 0;
  bit          core_in_reset = 1'b0;
  bit          window_open = 1'b0;
  bit          window_closed = 1'b0;
  bit          idle_window = 1'b0;
  bit          failed = 1'b0;
  bit          finished = 1'b0;

  always @(posedge clk_fir) fir_cycle <= fir_cycle + 1;

  task automatic fail(input string why);
    if (!failed && !finished) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", why);
      $finish;
    end
  endtask

  // anti-noise monitor
  always @(negedge clk_fir) begin
    if (monitor_on) begin
      if (speaker0_seen && !(anc_out_valid && anc_out_ch)) begin
        fail($sformatf("period %0d: speaker 1 did not follow speaker 0 in the next cycle", out_rd / 2));
      end
      if (anc_out_valid) begin
        check_output();
      end
    end
  end

  task automatic check_output();
    logic [31:0] expect_word;
    int latency;
    if (quiet_on) begin
      fail("anti-noise sample during the quiet window");
    end
    if (out_rd >= out_count) begin
      fail($sformatf("anti-noise sample %06x on speaker %0d beyond the %0d expected", anc_out_data, anc_out_ch, out_count));
    end
    expect_word = outs[out_rd];
    if (anc_out_ch !== expect_word[24] || anc_out_data !== expect_word[23:0]) begin
      fail($sformatf("period %0d speaker %0d: expected %06x, got %06x on speaker %0d",
                     out_rd / 2, expect_word[24], expect_word[23:0], anc_out_data, anc_out_ch));
    end
    if (!anc_out_ch) begin
      speaker0_seen = 1'b1;
    end else begin
      speaker0_seen = 1'b0;
      if (burst_rd >= burst_wr) begin
        fail($sformatf("period %0d: anti-noise samples before channel 3 was sent", out_rd / 2));
      end
      latency = int'(fir_cycle - accept_cycle[burst_rd]);
      burst_rd++;
      if (latency > LATENCY_MAX) begin
        fail($sformatf("period %0d: latency %0d cycles, over %0d", out_rd / 2, latency, LATENCY_MAX));
      end
      if (expect_word[25] && (latency < 4 || latency > MUTED_LATENCY_MAX)) begin
        fail($sformatf("period %0d: muted samples after %0d cycles", out_rd / 2, latency));
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    out_rd++;
  endtask

  // no AXI ready while the cfg domain is in reset or clears the secondary path
  always @(negedge clk_core) begin
    if (monitor_on && (!rst_core_n || ready_window > 0)) begin
      if (axi_awready || axi_wready || axi_arready) begin
        fail("AXI ready high while the cfg domain is in reset or clearing");
      end
    end
    if (monitor_on && core_in_reset && !rst_core_n && (axi_bvalid || axi_rvalid || irq)) begin
      fail($sformatf("%s high while the cfg domain is in reset", irq ? "irq" : "AXI response"));
    end
    core_in_reset <= !rst_core_n;
  end

  always @(posedge cfg_clk) begin
    if (rst_core_n && ready_window > 0) begin
      ready_window <= ready_window - 1;
    end
  end

  // clk_cfg is clk_core divided by two once the cfg domain runs
  bit      cfg_clk_check = 1'b0;
  realtime core_rise = -1.0;
  realtime core_period = 0.0;
  realtime core_high = 0.0;
  realtime cfg_rise = -1.0;

  always @(posedge clk_core) begin
    if (core_rise >= 0.0) begin
      core_period = $realtime - core_rise;
    end
    core_rise = $realtime;
    if (cfg_clk_check && $realtime - cfg_rise > 2.5 * core_period) begin
      fail($sformatf("cfg_clk has not risen for %0.3f ns", $realtime - cfg_rise));
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_clk_check && ($realtime - cfg_rise - 2.0 * core_period > 0.002 || $realtime - cfg_rise - 2.0 * core_period < -0.002)) begin
      fail($sformatf("cfg_clk period %0.3f ns, not two clk_core periods of %0.3f ns", $realtime - cfg_rise, core_period));
    end
    cfg_rise = $realtime;
  end

  // clk_cfg is a gated clk_core, so its pulse is as wide as a clk_core pulse
  always @(negedge clk_core) begin
    core_high = $realtime - core_rise;
  end

  always @(negedge cfg_clk) begin
    if (cfg_clk_check && ($realtime - cfg_rise - core_high > 0.002 || $realtime - cfg_rise - core_high < -0.002)) begin
      fail($sformatf("cfg_clk high for %0.3f ns, not the %0.3f ns of a clk_core pulse", $realtime - cfg_rise, core_high));
    end
  end

  always @(negedge rst_core_n) begin
    cfg_clk_check = 1'b0;
  end

  // quiet window: nothing moves on the ports
  always @(negedge clk_fir) begin
    if (quiet_on && (axi_bvalid || axi_rvalid || irq)) begin
      fail("port activity during the quiet window");
    end
  end

  // sample port
  bit at_fir_edge = 1'b0;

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

  task automatic drive_word(input logic [2:0] ch, input logic [23:0] data, input bit burst);
    if (idle_window) begin
      fail($sformatf("sample word on channel %0d inside the idle power window", ch));
    end
    smp_in_valid = 1'b1;
    smp_in_ch = ch;
    smp_in_data = data;
    last_accept = fir_cycle + 1;
    if (burst) begin
      accept_cycle[burst_wr] = last_accept;
      burst_wr++;
    end
  endtask

  task automatic send_word(input int gap, input logic [2:0] ch, input logic [23:0] data, input bit burst);
    fir_align();
    while (fir_cycle + 1 < last_accept + gap) begin
      fir_step();
    end
    drive_word(ch, data, burst);
    fir_step();
  endtask

  task automatic wait_fir(input int cycles);
    fir_align();
    repeat (cycles) fir_step();
  endtask

  // the master drives 1 ns after a cfg_clk edge and samples 1 ns later,
  // clear of the gated clock edges inside the block
  task automatic axi_access(input bit do_write, input bit do_read, input logic [15:0] waddr,
                            input logic [31:0] wdata, input logic [3:0] strb, input int aw_delay,
                            input int w_delay, input int b_delay, input logic [15:0] raddr,
                            input int ar_delay, input int r_delay, input bit now,
                            output logic [1:0] bresp, output logic [31:0] rdata, output logic [1:0] rresp,
                            output int edges [6]);
    bit aw_done = !do_write;
    bit w_done = !do_write;
    bit b_done = !do_write;
    bit ar_done = !do_read;
    bit r_done = !do_read;
    bit aw_ready = 1'b0;
    bit w_ready = 1'b0;
    bit ar_ready = 1'b0;
    bit b_valid = 1'b0;
    bit r_valid = 1'b0;
    logic [1:0] b_resp = 2'b00;
    logic [1:0] r_resp = 2'b00;
    logic [31:0] r_data = 32'h0;
    int b_seen = 0;
    int r_seen = 0;
    int cycle = 0;
    bresp = 2'b00;
    rdata = 32'h0;
    rresp = 2'b00;
    for (int i = 0; i < 6; i++) edges[i] = -1;
    if (idle_window) begin
      fail($sformatf("register access to %04x/%04x inside the idle power window", waddr, raddr));
    end
    at_fir_edge = 1'b0;
    if (!now) begin
      @(posedge cfg_clk);
      #1;
    end
    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      if (cycle > 0) begin
        @(posedge cfg_clk);
        #1;
        if (axi_awvalid && aw_ready) begin
          aw_done = 1'b1;
          edges[0] = cycle - 1;
        end
        if (axi_wvalid && w_ready) begin
          w_done = 1'b1;
          edges[1] = cycle - 1;
        end
        if (axi_arvalid && ar_ready) begin
          ar_done = 1'b1;
          edges[4] = cycle - 1;
        end
        if (axi_bready && b_valid && !b_done) begin
          b_done = 1'b1;
          bresp = b_resp;
          edges[3] = cycle - 1;
        end
        if (axi_rready && r_valid && !r_done) begin
          r_done = 1'b1;
          rdata = r_data;
          rresp = r_resp;
          edges[5] = cycle - 1;
        end
      end
      axi_awvalid = !aw_done && cycle >= aw_delay;
      axi_awaddr = waddr;
      axi_wvalid = !w_done && cycle >= w_delay;
      axi_wdata = wdata;
      axi_wstrb = strb;
      axi_arvalid = !ar_done && cycle >= ar_delay;
      axi_araddr = raddr;
      axi_bready = !b_done && b_seen >= b_delay;
      axi_rready = !r_done && r_seen >= r_delay;
      #1;
      aw_ready = axi_awready;
      w_ready = axi_wready;
      ar_ready = axi_arready;
      b_valid = axi_bvalid;
      b_resp = axi_bresp;
      r_valid = axi_rvalid;
      r_resp = axi_rresp;
      r_data = axi_rdata;
      if (b_valid && !b_done) begin
        if (!(aw_done && w_done)) fail("write response before address and data were taken");
        if (b_seen == 0) edges[2] = cycle - 1;
        b_seen++;
      end
      if (b_valid && b_done) fail("write response with no write outstanding");
      if (r_valid && !r_done) begin
        if (!ar_done) fail("read data before the address was taken");
        if (r_seen == 0) edges[2] = cycle - 1;
        r_seen++;
      end
      if (r_valid && r_done) fail("read data with no read outstanding");
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("AXI access to %04x/%04x not finished after %0d cycles", waddr, raddr, AXI_TIMEOUT));
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // handshake edges of an idle slave, counted from the first edge that sees a valid
  task automatic check_edges(input string what, input int edges [6], input logic [31:0] timing);
    int expect_edges [4];
    int seen [4];
    expect_edges[0] = int'(timing[7:0]);
    expect_edges[1] = int'(timing[15:8]);
    expect_edges[2] = int'(timing[23:16]);
    expect_edges[3] = int'(timing[30:24]);
    if (edges[4] >= 0) begin
      seen[0] = edges[4];
      seen[1] = edges[4];
      seen[2] = edges[2];
      seen[3] = edges[5];
    end else begin
      seen[0] = edges[0];
      seen[1] = edges[1];
      seen[2] = edges[2];
      seen[3] = edges[3];
    end
    if (timing[31] && seen != expect_edges) begin
      fail($sformatf("%s: handshake edges %0d %0d, response valid at %0d, response taken at %0d; expected %0d %0d, %0d, %0d",
                     what, seen[0], seen[1], seen[2], seen[3],
                     expect_edges[0], expect_edges[1], expect_edges[2], expect_edges[3]));
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input logic [1:0] expect_resp, input int aw_delay, input int w_delay,
                           input int b_delay, input bit now, input logic [31:0] timing = 0);
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    int edges [6];
    axi_access(1'b1, 1'b0, addr, data, strb, aw_delay, w_delay, b_delay, 16'h0, 0, 0, now, bresp, rdata, rresp, edges);
    check_edges($sformatf("write %04x", addr), edges, timing);
    if (bresp !== expect_resp) begin
      fail($sformatf("write %08x to %04x strobe %h: response %0d, expected %0d", data, addr, strb, bresp, expect_resp));
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, input int ar_delay, input int r_delay, input bit now,
                          output logic [31:0] data, output logic [1:0] resp, input logic [31:0] timing = 0);
    logic [1:0] bresp;
    int edges [6];
    axi_access(1'b0, 1'b1, 16'h0, 32'h0, 4'h0, 0, 0, 0, addr, ar_delay, r_delay, now, bresp, data, resp, edges);
    check_edges($sformatf("read %04x", addr), edges, timing);
    if (addr[15:2] == REG_STATUS[15:2] && resp === 2'b00 && data[0] === 1'b1 && rst_core_n) begin
      cfg_clk_check = 1'b1;
    end
  endtask

  function automatic string reg_name(input logic [15:0] addr);
    case (addr)
      16'h0000: return "ID";
      16'h0004: return "CTRL";
      16'h0008: return "STATUS";
      16'h000C: return "IRQ_STATUS";
      16'h0010: return "IRQ_ENABLE";
      16'h0014: return "DROP_COUNT";
      16'h0018: return "OVERRUN_COUNT";
      16'h001C: return "SWAP_COUNT";
      16'h0020: return "BLOCK_CYCLES";
      default: return $sformatf("%04x", addr);
    endcase
  endfunction

  task automatic axi_check(input logic [15:0] addr, input logic [31:0] expect_value, input logic [31:0] mask,
                           input logic [1:0] expect_resp, input int ar_delay, input int r_delay, input bit now,
                           input logic [31:0] timing = 0);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, ar_delay, r_delay, now, data, resp, timing);
    if (resp !== expect_resp) begin
      fail($sformatf("read %s: response %0d, expected %0d", reg_name(addr), resp, expect_resp));
    end
    if ((data & mask) !== (expect_value & mask)) begin
      fail($sformatf("read %s: got %08x, expected %08x (mask %08x)", reg_name(addr), data, expect_value, mask));
    end
  endtask

  // reset with a sample word and a register access in the first cycle after it ends
  task automatic release_with(input bit fir, input logic [31:0] flags, input logic [31:0] word,
                              input logic [31:0] addr, input logic [31:0] value);
    fork
      begin
        if (fir) begin
          rst_fir_n = 1'b1;
        end else begin
          rst_core_n = 1'b1;
          ready_window = CLEAR_CFG_CYCLES;
        end
        if (flags[0]) begin
          fir_align();
          drive_word(word[26:24], word[23:0], 1'b0);
          fir_step();
        end
      end
      begin
        if (flags[1]) begin
          if (fir) begin
            #0.5;
          end
          release_access(fir, flags[2], addr[15:0], value);
        end
      end
    join
  endtask

  // a request offered from the release of rst_core_n is taken on the 260th
  // clk_cfg edge after it, or the 261st when a synchronizer resolves late
  task automatic release_access(input bit fir, input bit write, input logic [15:0] addr, input logic [31:0] value);
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    int edges [6];
    int taken;
    axi_access(write, !write, addr, value, 4'hF, 0, 0, 0, addr, 0, 0, 1'b1, bresp, rdata, rresp, edges);
    taken = (write ? edges[1] : edges[4]) + 1;
    if (bresp !== 2'b00 || rresp !== 2'b00 || (!write && rdata !== value)) begin
      fail($sformatf("%s %s in the first cycle after the reset: data %08x, responses %0d %0d",
                     write ? "write" : "read", reg_name(addr), rdata, bresp, rresp));
    end
    if (!fir && taken != 260 && taken != 261) begin
      fail($sformatf("request waiting from the release of rst_core_n taken on clk_cfg edge %0d, not 260 or 261", taken));
    end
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
    int edges [6];
    logic [1:0] bresp;
    logic [31:0] rdata;
    logic [1:0] rresp;
    int tries;
    int pushed;
    int checks;
    logic [31:0] drops;
    logic [31:0] overruns;
    logic [31:0] swaps;
    case (op)
      OP_WORD: begin
        send_word(int'(fa), fb[2:0], fc[23:0], fb[8]);
      end
      OP_WAIT: begin
        wait_fir(int'(fa));
      end
      OP_AXW: begin
        axi_write(fb[15:0], fc, fa[3:0], fa[5:4], int'(fa[11:8]), int'(fa[15:12]), int'(fa[19:16]), 1'b0, fe);
      end
      OP_AXR: begin
        axi_check(fb[15:0], fc, fd, fa[1:0], int'(fa[7:4]), int'(fa[11:8]), 1'b0, fe);
      end
      OP_AXWR: begin
        axi_access(1'b1, 1'b1, fb[15:0], fc, fa[3:0], 0, 0, 0, fd[15:0], 0, 0, 1'b0, bresp, rdata, rresp, edges);
        if (bresp !== fa[5:4] || rresp !== fa[7:6]) begin
          fail($sformatf("write %04x with read %04x: responses %0d and %0d, expected %0d and %0d",
                         fb[15:0], fd[15:0], bresp, rresp, fa[5:4], fa[7:6]));
        end
        if (rdata !== fe) begin
          fail($sformatf("read %04x offered with a write to %04x: got %08x, expected %08x (write first)",
                         fd[15:0], fb[15:0], rdata, fe));
        end
      end
      OP_RSTF: begin
        fir_align();
        if (fa == 0) begin
          rst_fir_n = 1'b0;
        end else begin
          release_with(1'b1, fb, fc, fd, fe);
        end
      end
      OP_RSTC: begin
        @(negedge clk_core);
        at_fir_edge = 1'b0;
        if (fa == 0) begin
          rst_core_n = 1'b0;
        end else begin
          release_with(1'b0, fb, fc, fd, fe);
        end
      end
      OP_POLL: begin
        tries = 0;
        forever begin
          axi_read(fb[15:0], 0, 0, 1'b0, rdata, rresp);
          if (rresp === 2'b00 && (rdata & fd) === (fc & fd)) break;
          tries++;
          if (tries > int'(fe)) begin
            fail($sformatf("register %04x did not reach %08x (mask %08x), last %08x", fb[15:0], fc, fd, rdata));
          end
          repeat (8) @(posedge cfg_clk);
        end
      end
      OP_BLKCYC: begin
        axi_read(REG_BLOCK_CYCLES, 0, 0, 1'b0, rdata, rresp);
        if (rresp !== 2'b00 || rdata[31:20] !== 12'h0) begin
          fail($sformatf("BLOCK_CYCLES read %08x with response %0d", rdata, rresp));
        end
        $display("BLOCK_CYCLES %0d", rdata);
        if (fb != 0 && (rdata == 0 || rdata > fb)) begin
          fail($sformatf("BLOCK_CYCLES %0d outside 1 to %0d", rdata, fb));
        end
        if (rdata < fc) begin
          fail($sformatf("BLOCK_CYCLES %0d below %0d, the least work of a block", rdata, fc));
        end
        if (fa[0]) begin
          $display("FIGURE block_cycles %0d", rdata);
        end
      end
      OP_QUIET: begin
        fir_align();
        quiet_on = 1'b1;
        repeat (int'(fa)) fir_step();
        quiet_on = 1'b0;
      end
      OP_DRAIN: begin
        fir_align();
        tries = 0;
        while (out_rd < out_count) begin
          fir_step();
          tries++;
          if (tries > int'(fa)) begin
            fail($sformatf("only %0d of %0d anti-noise samples arrived", out_rd, out_count));
          end
        end
      end
      OP_IRQ: begin
        repeat (4) @(posedge cfg_clk);
        at_fir_edge = 1'b0;
        if (fa[1] && irq !== fa[0]) begin
          fail($sformatf("irq is %b, expected %b", irq, fa[0]));
        end
      end
      // power window, ended under one figure name in every power run
      OP_MARK: begin
        case (fa)
          1: $display("FIGURE workload_from_ns %0d", $time);
          2: $display("FIGURE idle_from_ns %0d", $time);
          3: $display("FIGURE power_to_ns %0d", $time);
          default: fail("unknown mark");
        endcase
        if (fa == 3) begin
          if (!window_open || window_closed) fail("power window ended without a start");
          window_closed = 1'b1;
          idle_window = 1'b0;
        end else if (fa == 1 || fa == 2) begin
          if (window_open) fail("second start of the power window");
          window_open = 1'b1;
          idle_window = fa == 2;
        end
      end
      OP_IDENT: begin
        axi_read(REG_DROP, 0, 0, 1'b0, drops, rresp);
        axi_read(REG_OVERRUN, 0, 0, 1'b0, overruns, rresp);
        axi_read(REG_SWAP, 0, 0, 1'b0, swaps, rresp);
        pushed = int'(fa) - (int'(drops) - int'(fb));
        checks = pushed / 16 - 1;
        if (checks < 0) checks = 0;
        $display("overrun run: %0d periods pushed, DROP_COUNT %0d, SWAP_COUNT %0d, OVERRUN_COUNT %0d",
                 pushed, drops, swaps, overruns);
        if (int'(swaps) + int'(overruns) != checks) begin
          fail($sformatf("SWAP_COUNT %0d plus OVERRUN_COUNT %0d is not the %0d checks of %0d pushed periods",
                         swaps, overruns, checks, pushed));
        end
        if (fc[0] && overruns == 0) begin
          fail("no tap set was late: OVERRUN_COUNT stayed 0");
        end
      end
      default: begin
        fail($sformatf("unknown command %02x", op));
      end
    endcase
  endtask

  int watchdog_us = 0;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
    end
    for (int i = 0; i < CMD_MAX; i++) cmds[i] = '1;
    for (int i = 0; i < OUT_MAX; i++) outs[i] = '0;
    $readmemh({"tests/cases/", test, ".cmd"}, cmds);
    $readmemh({"tests/cases/", test, ".out"}, outs);
    cmd = cmds[0];
    if (cmd[159:152] != OP_HEADER) begin
      fail($sformatf("no vectors for test %s", test));
    end
    watchdog_us = int'(cmd[127:96]);
    out_count = int'(cmd[95:64]);
    burst_count = int'(cmd[63:32]);
    if (cmd[31:0] > 1) begin
      fir_slowdown = int'(cmd[31:0]);
      $display("clk_fir period %0.3f ns", 2.0 * FIR_HALF_NS * fir_slowdown);
    end
    if (out_count > OUT_MAX || burst_count > OUT_MAX) begin
      fail("vectors longer than the bench's tables");
    end
    fork
      begin
        repeat (watchdog_us) #1000;
        fail($sformatf("watchdog after %0d us in test %s", watchdog_us, test));
      end
    join_none
    // both resets fall after time 0, so every asynchronous reset sees an edge
    #0.5;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    #0.5;
    monitor_on = 1'b1;
    for (int pc = 1; pc < CMD_MAX; pc++) begin
      cmd = cmds[pc];
      op = cmd[159:152];
      fa = cmd[151:128];
      fb = cmd[127:96];
      fc = cmd[95:64];
      fd = cmd[63:32];
      fe = cmd[31:0];
      if (op == OP_END) begin
        if (failed) break;
        if (window_open && !window_closed) begin
          fail("power window started and never ended");
        end
        if (out_rd != out_count || burst_rd != burst_count || burst_wr != burst_count) begin
          fail($sformatf("%0d of %0d anti-noise samples and %0d of %0d bursts seen", out_rd, out_count, burst_rd, burst_count));
        end
        if (failed) break;
        if (burst_count > 0) begin
          $display("FIGURE latency_cycles %0d", latency_max);
        end
        finished = 1'b1;
        $display("BENCH PASS");
        $finish;
        break;
      end
      run_command();
    end
    if (!finished) begin
      fail("command list has no end");
    end
  end

endmodule
