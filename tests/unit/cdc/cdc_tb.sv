`timescale 1ps / 1ps

module cdc_tb;

  localparam int CORE_HALF = 5952;
  localparam int FIR_HALF = 6782;
  localparam int LAG = 4096;

  `include "unit_checks.svh"

  int drops;

  // free-running clocks with some jitter, the root clocks stop whenever their domain is idle
  logic clk_core_aon;
  logic clk_fir_aon;
  logic clk_cfg;
  logic clk_core_root;
  logic clk_fir_root;
  logic cfg_divider;
  bit   jittery;
  int   fir_edges;
  int   cfg_edges;
  int   changed_fir;
  int   changed_cfg;

  function automatic int jitter();
    return jittery ? $urandom_range(600, 0) - 300 : 0;
  endfunction

  initial begin
    clk_core_aon = 1'b0;
    #($urandom_range(CORE_HALF, 1));
    forever begin
      #(CORE_HALF + jitter()) clk_core_aon = 1'b1;
      #(CORE_HALF + jitter()) clk_core_aon = 1'b0;
    end
  end

  initial begin
    clk_fir_aon = 1'b0;
    #($urandom_range(FIR_HALF, 1));
    forever begin
      #(FIR_HALF + jitter()) clk_fir_aon = 1'b1;
      #(FIR_HALF - 1 + jitter()) clk_fir_aon = 1'b0;
    end
  end

  // clock and reset block as the design has it
  logic rst_core_n;
  logic rst_fir_n;
  logic core_rst_n;
  logic cfg_rst_n;
  logic fir_rst_n;
  logic fir_rst_in_core_n;
  logic core_rst_in_fir_n;
  logic core_wake;
  logic fir_wake;
  logic core_run;
  logic fir_run;

  always @(posedge clk_core_aon or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= ~cfg_divider;
    end
  end

  clock_gate u_cfg_gate (.clk(clk_core_aon), .en(cfg_divider), .test_en(1'b0), .gclk(clk_cfg));

  sync_cell u_core_rst (.clk(clk_core_aon), .rst_n(rst_core_n), .d(1'b1), .q(core_rst_n));
  sync_cell u_cfg_rst (.clk(clk_cfg), .rst_n(rst_core_n), .d(1'b1), .q(cfg_rst_n));
  sync_cell u_fir_rst (.clk(clk_fir_aon), .rst_n(rst_fir_n), .d(1'b1), .q(fir_rst_n));
  sync_cell u_fir_in_core (.clk(clk_core_aon), .rst_n(fir_rst_n), .d(1'b1), .q(fir_rst_in_core_n));
  sync_cell u_core_in_fir (.clk(clk_fir_aon), .rst_n(core_rst_n), .d(1'b1), .q(core_rst_in_fir_n));

  logic wake_to_core;
  logic wake_to_fir;

  sync_cell #(.RESET_VALUE(1'b1)) u_core_wake (.clk(clk_core_aon), .rst_n(core_rst_n), .d(wake_to_core), .q(core_wake));
  sync_cell #(.RESET_VALUE(1'b1)) u_fir_wake (.clk(clk_fir_aon), .rst_n(fir_rst_n), .d(wake_to_fir), .q(fir_wake));

  clock_gate u_core_root (.clk(clk_core_aon), .en(core_run | core_wake), .test_en(1'b0), .gclk(clk_core_root));
  clock_gate u_fir_root (.clk(clk_fir_aon), .en(fir_run | fir_wake), .test_en(1'b0), .gclk(clk_fir_root));

  // dut
  logic        cfg_active;
  logic        smp_push;
  logic [20:0] smp_wdata;
  logic        smp_space;
  logic        smp_valid;
  logic [20:0] smp_rdata;
  logic        smp_pop;
  logic        tap_push;
  logic [17:0] tap_wdata;
  logic        tap_full;
  logic        tap_valid;
  logic [17:0] tap_rdata;
  logic        tap_pop;
  logic        cfg_mute;
  logic        fir_mute;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;
  logic [15:0] swap_count;
  logic        active_bank;
  logic        fir_init_done;
  logic [15:0] drop_count_cfg;
  logic [15:0] overrun_count_cfg;
  logic [15:0] swap_count_cfg;
  logic        active_bank_cfg;
  logic        fir_init_done_cfg;
  logic        cdc_core_busy;
  logic        cdc_fir_busy;

  cdc dut (
    .clk_core_root     (clk_core_root),
    .clk_fir_root      (clk_fir_root),
    .clk_cfg           (clk_cfg),
    .scan_en           (1'b0),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .fir_rst_n         (fir_rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .core_rst_in_fir_n (core_rst_in_fir_n),
    .core_wake         (core_wake),
    .fir_wake          (fir_wake),
    .cfg_active        (cfg_active),
    .smp_push          (smp_push),
    .smp_wdata         (smp_wdata),
    .smp_space         (smp_space),
    .smp_valid         (smp_valid),
    .smp_rdata         (smp_rdata),
    .smp_pop           (smp_pop),
    .tap_push          (tap_push),
    .tap_wdata         (tap_wdata),
    .tap_full          (tap_full),
    .tap_valid         (tap_valid),
    .tap_rdata         (tap_rdata),
    .tap_pop           (tap_pop),
    .wake_to_core      (wake_to_core),
    .wake_to_fir       (wake_to_fir),
    .cfg_mute          (cfg_mute),
    .fir_mute          (fir_mute),
    .drop_count        (drop_count),
    .overrun_count     (overrun_count),
    .swap_count        (swap_count),
    .active_bank       (active_bank),
    .fir_init_done     (fir_init_done),
    .drop_count_cfg    (drop_count_cfg),
    .overrun_count_cfg (overrun_count_cfg),
    .swap_count_cfg    (swap_count_cfg),
    .active_bank_cfg   (active_bank_cfg),
    .fir_init_done_cfg (fir_init_done_cfg),
    .core_busy         (cdc_core_busy),
    .fir_busy          (cdc_fir_busy)
  );

  function automatic string error_context();
    return "";
  endfunction

  // stimulus knobs
  bit        quiet;
  bit        tap_stall;
  bit        smp_stall;
  bit        smp_slow;
  bit        rogue_smp;
  bit        rogue_tap;
  bit        tap_fill;
  int        period_rate;
  int        tap_rate;
  int        count_rate;
  int        burst_left;

  // knobs are taken into each domain on its clock, so that a change never races an edge
  logic smp_stall_core;
  logic smp_slow_core;
  logic tap_stall_fir;

  always @(posedge clk_core_aon) begin
    smp_stall_core <= smp_stall;
    smp_slow_core <= smp_slow;
  end

  always @(posedge clk_fir_aon) begin
    tap_stall_fir <= tap_stall;
  end

  // requests raised in the always-on domains, taken by the units below
  logic period_req;
  logic tap_req;
  logic count_req;
  logic period_taken;
  logic tap_taken;
  logic count_taken;

  always @(posedge clk_fir_aon or negedge fir_rst_n) begin
    if (!fir_rst_n) begin
      period_req <= 1'b0;
      count_req <= 1'b0;
    end else begin
      if (period_taken) begin
        period_req <= 1'b0;
      end else if (!quiet && period_rate != 0 && $urandom_range(period_rate - 1, 0) == 0) begin
        period_req <= 1'b1;
      end
      if (count_taken) begin
        count_req <= 1'b0;
      end else if (!quiet && count_rate != 0 && $urandom_range(count_rate - 1, 0) == 0) begin
        count_req <= 1'b1;
      end
    end
  end

  always @(posedge clk_core_aon or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_req <= 1'b0;
    end else if (tap_taken) begin
      tap_req <= 1'b0;
    end else if (!quiet && tap_rate != 0 && $urandom_range(tap_rate - 1, 0) == 0) begin
      tap_req <= 1'b1;
    end
  end

  // fir side units: period writer, counters, tap reader
  logic       fir_side_rst_n;
  logic       core_side_rst_n;
  logic [3:0] period_word;
  logic       period_on;
  logic [5:0] init_left;
  logic       pop_enable_fir;
  logic       fir_units_busy;
  int         burst_fir;
  int         period_gen;
  int         fir_side_resets;

  assign fir_side_rst_n = fir_rst_n & core_rst_in_fir_n;
  assign core_side_rst_n = core_rst_n & fir_rst_in_core_n;

  always @(posedge clk_fir_root or negedge fir_rst_n) begin
    if (!fir_rst_n) begin
      period_word <= '0;
      period_on <= 1'b0;
      period_taken <= 1'b0;
      count_taken <= 1'b0;
      drop_count <= '0;
      overrun_count <= '0;
      swap_count <= '0;
      active_bank <= 1'b0;
      fir_init_done <= 1'b0;
      init_left <= 6'd40;
      pop_enable_fir <= 1'b0;
      smp_wdata <= '0;
      burst_fir <= 0;
    end else begin
      period_taken <= 1'b0;
      count_taken <= 1'b0;
      pop_enable_fir <= $urandom_range(3, 0) != 0;

      if (init_left != 6'd0) begin
        init_left <= init_left - 6'd1;
        fir_init_done <= init_left == 6'd1;
      end

      // one period of eight words, or a drop when the fifo has no room
      if (!period_on && period_req && !period_taken && fir_init_done) begin
        period_taken <= 1'b1;
        if (smp_space) begin
          period_on <= 1'b1;
          period_gen <= fir_side_resets;
          period_word <= 4'd0;
          smp_wdata <= 21'($urandom);
        end else begin
          drop_count <= drop_count + 16'd1;
          drops++;
        end
      end else if (period_on) begin
        smp_wdata <= 21'($urandom);
        if (period_word == 4'd7) begin
          period_on <= 1'b0;
        end else begin
          period_word <= period_word + 4'd1;
        end
      end

      // event counters, sometimes changing in consecutive cycles
      if (burst_fir != 0) begin
        burst_fir <= burst_fir - 1;
        swap_count <= swap_count + 16'd1;
        active_bank <= ~active_bank;
      end else if (count_req && !count_taken) begin
        count_taken <= 1'b1;
        case ($urandom_range(3, 0))
          0: overrun_count <= overrun_count + 16'd1;
          1: begin
            swap_count <= swap_count + 16'd1;
            active_bank <= ~active_bank;
          end
          2: burst_fir <= $urandom_range(6, 2);
          default: drop_count <= drop_count + 16'd1;
        endcase
      end else if (burst_left != 0) begin
        burst_left <= burst_left - 1;
        swap_count <= swap_count + 16'd1;
      end
    end
  end

  assign smp_push = rogue_smp ? 1'b1 : period_on & (period_gen == fir_side_resets);
  assign tap_pop = tap_valid & pop_enable_fir & ~tap_stall_fir;
  assign fir_units_busy = period_on | period_req | count_req | (burst_fir != 0) | (burst_left != 0)
                        | (init_left != 6'd0) | (tap_valid & ~tap_stall_fir);
  assign fir_run = fir_units_busy | cdc_fir_busy;

  // core side units: sample reader, tap writer
  logic       pop_enable_core;
  logic       push_enable_core;
  int         taps_left;
  logic       tap_push_own;
  logic       core_units_busy;

  always @(posedge clk_core_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pop_enable_core <= 1'b0;
      push_enable_core <= 1'b0;
      taps_left <= 0;
      tap_taken <= 1'b0;
      tap_wdata <= '0;
    end else begin
      tap_taken <= 1'b0;
      pop_enable_core <= smp_slow_core ? $urandom_range(39, 0) == 0 : $urandom_range(3, 0) != 0;
      push_enable_core <= $urandom_range(3, 0) != 0;
      if (tap_req && !tap_taken && taps_left < 64) begin
        tap_taken <= 1'b1;
        taps_left <= taps_left + (tap_fill ? 40 : $urandom_range(40, 1)) - (tap_push_own ? 1 : 0);
      end else if (tap_push_own) begin
        taps_left <= taps_left - 1;
      end
      if (tap_push_own) begin
        tap_wdata <= 18'($urandom);
      end
    end
  end

  assign smp_pop = smp_valid & pop_enable_core & ~smp_stall_core;
  assign tap_push_own = (taps_left != 0) & ~tap_full & push_enable_core;
  assign tap_push = rogue_tap | tap_push_own;
  assign core_units_busy = smp_valid | (tap_req & (taps_left < 64)) | ((taps_left != 0) & ~tap_full);
  assign core_run = core_units_busy | cdc_core_busy;

  // scoreboards
  logic [20:0] smp_queue [$];
  logic [17:0] tap_queue [$];
  int smp_words;
  int tap_words;

  // the writer drops the rest of a period when the fifo is reset under it
  always @(negedge fir_side_rst_n or negedge core_side_rst_n) begin
    smp_queue.delete();
    tap_queue.delete();
    if (!fir_side_rst_n) begin
      fir_side_resets++;
    end
  end

  always @(posedge clk_fir_root) begin
    if (smp_push && !rogue_smp && fir_side_rst_n) begin
      smp_queue.push_back(smp_wdata);
    end
    if (tap_pop) begin
      if (tap_queue.size() == 0) begin
        fail($sformatf("tap word %05x read that was never written or was cleared", tap_rdata));
      end else begin
        if (tap_rdata !== tap_queue[0]) begin
          fail($sformatf("tap word %05x read, %05x expected", tap_rdata, tap_queue[0]));
        end
        void'(tap_queue.pop_front());
        tap_words++;
      end
    end
  end

  always @(posedge clk_core_root) begin
    if (tap_push && !rogue_tap && core_side_rst_n) begin
      tap_queue.push_back(tap_wdata);
    end
    if (smp_pop) begin
      if (smp_queue.size() == 0) begin
        fail($sformatf("sample word %06x read that was never written or was cleared", smp_rdata));
      end else begin
        if (smp_rdata !== smp_queue[0]) begin
          fail($sformatf("sample word %06x read, %06x expected", smp_rdata, smp_queue[0]));
        end
        void'(smp_queue.pop_front());
        smp_words++;
      end
    end
  end

  // ports closed while the logic behind them is in reset
  always @(posedge clk_fir_aon) begin
    if (!fir_side_rst_n) begin
      checks++;
      if (smp_space !== 1'b0 || tap_valid !== 1'b0) begin
        fail("fir side offers space or a tap word while in reset");
      end
    end
  end

  always @(posedge clk_core_aon) begin
    if (!core_side_rst_n) begin
      checks++;
      if (tap_full !== 1'b1 || smp_valid !== 1'b0) begin
        fail("core side offers room or a sample word while in reset");
      end
    end
  end

  // register block on the cfg side: its cfg_active opens the synchronizers, and
  // a master reads the status through it, toggles CTRL.MUTE and clears interrupts
  localparam int CFG_PERIOD = 4 * CORE_HALF;
  localparam int FIR_PERIOD = 2 * FIR_HALF - 1;
  localparam int SEEN_PS = 4 * CFG_PERIOD + 3 * FIR_PERIOD;
  localparam int IRQ_PS = 6 * CFG_PERIOD + 3 * FIR_PERIOD;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq;
  logic        cfg_adapt;
  logic [3:0]  cfg_mu;
  logic        sp_en;
  logic        sp_we;
  logic [3:0]  sp_wmask;
  logic [7:0]  sp_addr;
  logic [31:0] sp_wdata;

  regs u_regs (
    .clk_cfg        (clk_cfg),
    .rst_n          (cfg_rst_n),
    .scan_en        (1'b0),
    .core_wake      (core_wake),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (4'b0011),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .irq            (irq),
    .cfg_adapt      (cfg_adapt),
    .cfg_mute       (cfg_mute),
    .cfg_mu         (cfg_mu),
    .cfg_active     (cfg_active),
    .sp_en          (sp_en),
    .sp_we          (sp_we),
    .sp_wmask       (sp_wmask),
    .sp_addr        (sp_addr),
    .sp_wdata       (sp_wdata),
    .sp_rdata       (32'd0),
    .core_init_done (1'b1),
    .block_cycles   (20'd0),
    .drop_count     (drop_count_cfg),
    .overrun_count  (overrun_count_cfg),
    .swap_count     (swap_count_cfg),
    .active_bank    (active_bank_cfg),
    .fir_init_done  (fir_init_done_cfg)
  );

  // when each status value last changed in the fir domain
  time count_changed [3];
  time bits_changed;
  time enable_time;
  time clear_time;
  bit  clear_on;
  int  status_reads;
  int  irq_checks;

  initial begin
    count_changed[0] = 0;
    count_changed[1] = 0;
    count_changed[2] = 0;
    bits_changed = 0;
    enable_time = '1;
    clear_time = 0;
    clear_on = 1'b0;
  end

  always @(drop_count) count_changed[0] = $time;
  always @(overrun_count) count_changed[1] = $time;
  always @(swap_count) count_changed[2] = $time;
  always @(active_bank, fir_init_done) bits_changed = $time;

  always @(negedge cfg_rst_n) begin
    enable_time = '1;
  end

  // a transaction cut by a cfg reset is dropped by the master too
  int cfg_resets;

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
  end

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output bit ok);
    int resets;
    resets = cfg_resets;
    @(posedge clk_cfg);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_bready = 1'b1;
    while ((axi_awvalid || axi_wvalid) && resets == cfg_resets) begin
      bit aw_taken;
      bit w_taken;
      @(posedge clk_cfg);
      aw_taken = axi_awready;
      w_taken = axi_wready;
      #1;
      if (aw_taken) begin
        axi_awvalid = 1'b0;
      end
      if (w_taken) begin
        axi_wvalid = 1'b0;
      end
    end
    while (resets == cfg_resets) begin
      @(posedge clk_cfg);
      if (axi_bvalid) begin
        break;
      end
    end
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    ok = resets == cfg_resets;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output bit ok);
    int resets;
    resets = cfg_resets;
    @(posedge clk_cfg);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    axi_rready = 1'b1;
    while (resets == cfg_resets) begin
      @(posedge clk_cfg);
      if (axi_arready) begin
        break;
      end
    end
    #1;
    axi_arvalid = 1'b0;
    while (resets == cfg_resets) begin
      @(posedge clk_cfg);
      if (axi_rvalid) begin
        break;
      end
    end
    data = axi_rdata;
    #1;
    ok = resets == cfg_resets;
  endtask

  // a read that starts long enough after the last change returns the current value
  task automatic check_read(input int which);
    logic [31:0] data;
    bit ok;
    logic [15:0] old_fir;
    logic [15:0] now_fir;
    time start;
    time last;
    start = $time + 1;
    old_fir = which == 0 ? drop_count : which == 1 ? overrun_count : swap_count;
    axi_read(16'h0014 + 16'(4 * which), data, ok);
    if (!ok) begin
      return;
    end
    now_fir = which == 0 ? drop_count : which == 1 ? overrun_count : swap_count;
    last = count_changed[which];
    checks++;
    status_reads++;
    if (last + SEEN_PS <= start && data[15:0] !== now_fir) begin
      fail($sformatf("read of counter %0d gives %04x, %04x changed %0t ps before the read", which, data[15:0],
                     now_fir, start - last));
    end
    if (16'(now_fir - data[15:0]) > LAG && 16'(data[15:0] - old_fir) > LAG) begin
      fail($sformatf("read of counter %0d gives %04x, a value it never held near %04x", which, data[15:0], now_fir));
    end
  endtask

  initial begin : master
    logic [31:0] data;
    bit ok;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    forever begin
      wait (cfg_rst_n);
      if (enable_time == '1) begin
        axi_write(16'h0010, 32'h7, ok);
        if (ok) begin
          enable_time = $time;
        end
      end
      repeat ($urandom_range(60, 0)) @(posedge clk_cfg);
      case ($urandom_range(9, 0))
        0: axi_write(16'h0004, {30'd0, 1'($urandom), 1'b0}, ok);
        1, 2: begin
          if (irq) begin
            clear_on = 1'b1;
            axi_write(16'h000C, 32'h7, ok);
            clear_time = $time;
            clear_on = 1'b0;
          end
        end
        3: begin
          time start;
          start = $time + 1;
          axi_read(16'h0008, data, ok);
          checks++;
          if (ok && bits_changed + SEEN_PS <= start && data[2:1] !== {active_bank, fir_init_done}) begin
            fail($sformatf("STATUS read as %b, fir domain has %b", data[2:1], {active_bank, fir_init_done}));
          end
        end
        default: check_read($urandom_range(2, 0));
      endcase
    end
  end

  // an enabled counter change raises irq in time unless a clear came after it
  always @(posedge clk_cfg) begin
    for (int i = 0; i < 3; i++) begin
      if (cfg_rst_n && !clear_on && enable_time < count_changed[i] && clear_time < count_changed[i]
          && count_changed[i] + IRQ_PS <= $time) begin
        irq_checks++;
        if (irq !== 1'b1) begin
          fail($sformatf("irq low %0t ps after counter %0d changed", $time - count_changed[i], i));
        end
      end
    end
  end

  // status through the gray synchronizers: never a value the counter did not
  // pass through, and exact once 3 clk_fir and 4 clk_cfg cycles have passed
  logic [15:0] cfg_seen [3];
  logic [15:0] fir_last [3];
  bit after_cfg_reset;

  always @(posedge clk_fir_aon) begin
    fir_edges++;
  end

  always @(drop_count, overrun_count, swap_count, active_bank, fir_init_done) begin
    changed_fir = fir_edges;
    changed_cfg = cfg_edges;
  end

  always @(negedge cfg_rst_n or negedge fir_rst_in_core_n) begin
    after_cfg_reset = 1'b1;
  end

  always @(posedge clk_cfg) begin
    logic [15:0] now_cfg [3];
    logic [15:0] now_fir [3];
    now_cfg[0] = drop_count_cfg;
    now_cfg[1] = overrun_count_cfg;
    now_cfg[2] = swap_count_cfg;
    now_fir[0] = drop_count;
    now_fir[1] = overrun_count;
    now_fir[2] = swap_count;
    if (cfg_rst_n && fir_rst_in_core_n) begin
      for (int i = 0; i < 3; i++) begin
        checks++;
        if (16'(now_fir[i] - now_cfg[i]) > LAG) begin
          fail($sformatf("counter %0d reads %04x in clk_cfg, ahead of %04x", i, now_cfg[i], now_fir[i]));
        end
        if (!after_cfg_reset && 16'(now_cfg[i] - cfg_seen[i]) > LAG) begin
          fail($sformatf("counter %0d went back from %04x to %04x in clk_cfg", i, cfg_seen[i], now_cfg[i]));
        end
        if (fir_edges - changed_fir >= 3 && cfg_edges - changed_cfg >= 4 && now_cfg[i] !== now_fir[i]) begin
          fail($sformatf("counter %0d reads %04x in clk_cfg, %04x expected", i, now_cfg[i], now_fir[i]));
        end
      end
      if (fir_edges - changed_fir >= 3 && cfg_edges - changed_cfg >= 4
          && {active_bank_cfg, fir_init_done_cfg} !== {active_bank, fir_init_done}) begin
        fail("active bank or init done stale in clk_cfg");
      end
      after_cfg_reset = 1'b0;
    end else begin
      changed_cfg = cfg_edges;
      changed_fir = fir_edges;
    end
    for (int i = 0; i < 3; i++) begin
      cfg_seen[i] = now_cfg[i];
    end
    cfg_edges++;
  end

  // mute follows within three fir root edges and is set in reset
  int mute_edges;
  logic mute_last;

  always @(posedge clk_fir_root or negedge fir_rst_n) begin
    if (!fir_rst_n) begin
      mute_edges = 0;
    end else if (cfg_mute !== mute_last) begin
      mute_last = cfg_mute;
      mute_edges = 0;
    end else begin
      mute_edges++;
      if (mute_edges >= 3 && fir_mute !== cfg_mute) begin
        fail("fir_mute does not follow cfg_mute");
      end
    end
  end

  always @(posedge clk_fir_aon) begin
    if (!fir_rst_n && fir_mute !== 1'b1) begin
      fail("fir_mute is not set while the fir domain is in reset");
    end
  end

  // root clock activity
  int core_root_edges;
  int fir_root_edges;

  always @(posedge clk_core_root) begin
    core_root_edges++;
  end

  always @(posedge clk_fir_root) begin
    fir_root_edges++;
  end

  // sequences
  task automatic wait_core(input int n);
    repeat (n) @(posedge clk_core_aon);
  endtask

  task automatic traffic(input int cycles);
    quiet = 1'b0;
    period_rate = $urandom_range(40, 2);
    tap_rate = $urandom_range(60, 2);
    count_rate = $urandom_range(80, 4);
    repeat (4) begin
      smp_stall = $urandom_range(3, 0) == 0;
      smp_slow = $urandom_range(2, 0) == 0;
      wait_core(cycles / 4);
    end
    smp_stall = 1'b0;
    smp_slow = 1'b0;
  endtask

  task automatic settle(input string where);
    int core_before;
    int fir_before;
    int left;
    quiet = 1'b1;
    tap_stall = 1'b0;
    smp_stall = 1'b0;
    smp_slow = 1'b0;
    tap_fill = 1'b0;
    left = 20000;
    while (left > 0 && (smp_queue.size() != 0 || tap_queue.size() != 0 || period_on || taps_left != 0 || tap_req)) begin
      @(posedge clk_core_aon);
      left--;
    end
    checks++;
    if (left == 0) begin
      fail($sformatf("%s: fifos not drained (%0d sample, %0d tap words left, %0d taps unsent)", where,
                     smp_queue.size(), tap_queue.size(), taps_left));
    end
    wait_core(200);
    checks++;
    if (cdc_core_busy || cdc_fir_busy || wake_to_core || wake_to_fir) begin
      fail($sformatf("%s: still busy or waking when idle (core %0b fir %0b wake %0b %0b)", where,
                     cdc_core_busy, cdc_fir_busy, wake_to_core, wake_to_fir));
    end
    core_before = core_root_edges;
    fir_before = fir_root_edges;
    wait_core(100);
    checks++;
    if (core_root_edges != core_before || fir_root_edges != fir_before) begin
      fail($sformatf("%s: root clocks still run when idle", where));
    end
  endtask

  // a full tap fifo behind a stalled reader leaves both sides idle
  task automatic stalled_reader();
    int core_before;
    quiet = 1'b0;
    period_rate = 0;
    count_rate = 0;
    tap_rate = 20;
    tap_stall = 1'b1;
    tap_fill = 1'b1;
    wait_core(300);
    quiet = 1'b1;
    wait_core(400);
    checks++;
    if (!tap_full || taps_left == 0) begin
      fail("stall: tap fifo did not fill");
    end
    if (tap_queue.size() != 17) begin
      fail($sformatf("stall: %0d tap words held, 17 expected", tap_queue.size()));
    end
    if (cdc_core_busy || cdc_fir_busy) begin
      fail("stall: a side stays busy only waiting on the other");
    end
    core_before = core_root_edges;
    wait_core(100);
    if (core_root_edges != core_before) begin
      fail("stall: core root clock runs while only waiting");
    end
    tap_stall = 1'b0;
  endtask

  // pushes in every cycle while a side is in reset and in the first cycle after it
  task automatic rogue_reset(input bit fir_side);
    quiet = 1'b1;
    smp_stall = 1'b1;
    tap_stall = 1'b1;
    wait_core(20);
    rogue_smp = 1'b1;
    rogue_tap = 1'b1;
    if (fir_side) begin
      rst_fir_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
    end
    wait_core(30);
    if (fir_side) begin
      rst_fir_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
    end
    fork
      begin
        wait (fir_side_rst_n);
        @(posedge clk_fir_root);
        #1;
        rogue_smp = 1'b0;
      end
      begin
        wait (core_side_rst_n);
        @(posedge clk_core_root);
        #1;
        rogue_tap = 1'b0;
      end
    join
    wait_core(300);
    checks++;
    if (smp_valid || tap_valid) begin
      fail("a word pushed during reset or in the first cycle after it came through");
    end
    smp_stall = 1'b0;
    tap_stall = 1'b0;
  endtask

  task automatic reset_side(input bit fir_side, input int hold_ps);
    #($urandom_range(20000, 1));
    if (fir_side) begin
      rst_fir_n = 1'b0;
      #(hold_ps);
      rst_fir_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      #(hold_ps);
      rst_core_n = 1'b1;
    end
  endtask

  initial begin
    start_test("random");
    quiet = 1'b1;
    tap_stall = 1'b0;
    smp_stall = 1'b0;
    smp_slow = 1'b0;
    rogue_smp = 1'b0;
    rogue_tap = 1'b0;
    tap_fill = 1'b0;
    burst_left = 0;
    jittery = 1'b0;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    #100000;
    rst_core_n = 1'b1;
    #($urandom_range(30000, 0));
    rst_fir_n = 1'b1;
    wait_core(100);

    if (test == "random") begin
      jittery = 1'b1;
      traffic(20000);
      settle("traffic");
      stalled_reader();
      settle("stall");
      for (int i = 0; i < 6; i++) begin
        fork
          traffic(12000);
          begin
            wait_core($urandom_range(8000, 1000));
            reset_side(i % 2 == 0, $urandom_range(200000, 500));
          end
        join
        settle(i % 2 == 0 ? "fir reset" : "core reset");
      end
      rogue_reset(1'b1);
      rogue_reset(1'b0);
      traffic(10000);
      settle("end");
    end else if (test == "wrap") begin
      // swap counter through 0xffff with one step in every fir cycle
      quiet = 1'b1;
      burst_left = 66000;
      wait (burst_left == 0);
      wait_core(100);
      // the value in clk_cfg is checked on every edge above, this only shows that the count wrapped
      checks++;
      if (swap_count != 16'(66000)) begin
        fail($sformatf("wrap: the swap counter reached %04x, not through 0xffff", swap_count));
      end
      traffic(4000);
      settle("wrap");
    end else begin
      fail({"unknown test ", test});
    end

    $display("cdc_tb %s seed %0d: %0d sample words, %0d periods dropped, %0d tap words, %0d status reads, %0d irq checks, %0d checks",
             test, seed, smp_words, drops, tap_words, status_reads, irq_checks, checks);
    finish_test("cdc", smp_words > 0 && tap_words > 0);
  end

  initial watchdog("cdc", 64'd20_000_000_000);

endmodule
