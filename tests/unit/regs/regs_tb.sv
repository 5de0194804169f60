`timescale 1ps / 1ps

module regs_tb;

  localparam int CORE_HALF = 5952;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  `include "unit_checks.svh"

  int cycle;

  function automatic string error_context();
    return $sformatf(" (cfg cycle %0d)", cycle);
  endfunction

  // clk_core, and clk_cfg as every other clk_core edge through a gate
  logic clk_core;
  logic clk_cfg;
  logic cfg_divider;
  logic rst_core_n;
  logic core_rst_n;
  logic cfg_rst_n;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_HALF) clk_core = 1'b1;
      #(CORE_HALF) clk_core = 1'b0;
    end
  end

  sync_cell u_core_rst (.clk(clk_core), .rst_n(rst_core_n), .d(1'b1), .q(core_rst_n));

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= ~cfg_divider;
    end
  end

  clock_gate u_cfg_gate (.clk(clk_core), .en(cfg_divider), .test_en(1'b0), .gclk(clk_cfg));

  sync_cell u_cfg_rst (.clk(clk_cfg), .rst_n(rst_core_n), .d(1'b1), .q(cfg_rst_n));

  // counted on the falling edge so that it is stable at every rising one
  always @(negedge clk_cfg) begin
    cycle <= cycle + 1;
  end

  // dut and the secondary-path ram behind it
  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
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
  logic        cfg_mute;
  logic [3:0]  cfg_mu;
  logic        cfg_active;
  logic        sp_en;
  logic        sp_we;
  logic [3:0]  sp_wmask;
  logic [7:0]  sp_addr;
  logic [31:0] sp_wdata;
  logic [31:0] sp_rdata;
  logic        core_wake;
  logic        core_init_done;
  logic [19:0] block_cycles;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;
  logic [15:0] swap_count;
  logic        active_bank;
  logic        fir_init_done;
  logic        nlms_en;
  logic [7:0]  nlms_addr;
  logic [31:0] nlms_data;

  regs dut (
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
    .axi_wstrb      (axi_wstrb),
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
    .sp_rdata       (sp_rdata),
    .core_init_done (core_init_done),
    .block_cycles   (block_cycles),
    .drop_count     (drop_count),
    .overrun_count  (overrun_count),
    .swap_count     (swap_count),
    .active_bank    (active_bank),
    .fir_init_done  (fir_init_done)
  );

  sram_256x32 u_spath (
    .rst_n   (core_rst_n),
    .scan_en (1'b0),
    .clk0    (clk_cfg),
    .en0     (sp_en),
    .we0     (sp_we),
    .wmask0  (sp_wmask),
    .addr0   (sp_addr),
    .din0    (sp_wdata),
    .dout0   (sp_rdata),
    .clk1    (clk_core),
    .en1     (nlms_en),
    .addr1   (nlms_addr),
    .dout1   (nlms_data)
  );

  // status inputs: clk_cfg-side copies that move only on edges that cfg_active opens,
  // and core-domain values that move on clk_core
  logic [15:0] src_count [3];
  logic [1:0]  src_bits;
  logic        direct_status;

  always @(posedge clk_cfg) begin
    if (cfg_active && !direct_status) begin
      drop_count <= src_count[0];
      overrun_count <= src_count[1];
      swap_count <= src_count[2];
      {active_bank, fir_init_done} <= src_bits;
    end
  end

  // a fir event raises core_wake for nine clk_core cycles, two cycles later
  int  wake_left;
  bit  wake_force;
  bit  random_status;

  always @(posedge clk_core) begin
    if (random_status && $urandom_range(299, 0) == 0) begin
      case ($urandom_range(4, 0))
        0: src_count[0] <= src_count[0] + 16'd1;
        1: src_count[1] <= src_count[1] + 16'd1;
        2: src_count[2] <= src_count[2] + 16'd1;
        3: src_bits <= 2'($urandom);
        default: src_count[$urandom_range(2, 0)] <= 16'($urandom);
      endcase
      wake_left <= 11;
    end else if (wake_left != 0) begin
      wake_left <= wake_left - 1;
    end
    core_wake <= wake_force | (wake_left != 0 && wake_left <= 9);
    if (random_status && $urandom_range(499, 0) == 0) begin
      block_cycles <= 20'($urandom);
      core_init_done <= $urandom_range(1, 0);
    end
  end

  // cycle model of the slave, from the interface specification
  logic        m_aw_seen;
  logic        m_w_seen;
  logic        m_ar_seen;
  logic        m_init;
  logic [8:0]  m_cleared;
  logic        m_aw_have;
  logic        m_w_have;
  logic [15:0] m_awaddr;
  logic [31:0] m_wdata;
  logic [3:0]  m_wstrb;
  logic        m_bvalid;
  logic [1:0]  m_bresp;
  logic        m_rvalid;
  logic [31:0] m_rdata;
  logic [1:0]  m_rresp;
  int          m_sp_wait;
  logic [7:0]  m_sp_raddr;
  logic        m_adapt;
  logic        m_mute;
  logic [3:0]  m_mu;
  logic [2:0]  m_irq_status;
  logic [2:0]  m_irq_enable;
  logic        m_irq;
  logic [15:0] m_prev [3];
  int          m_hold;
  logic [31:0] m_spath [256];

  logic        m_idle;
  logic        m_take_read;
  logic        m_awready;
  logic        m_wready;
  logic        m_arready;
  logic [2:0]  m_changed;
  logic        m_activity;
  logic        m_active;

  function automatic logic is_reg(input logic [15:0] addr);
    return addr[15:6] == 10'd0 && addr[5:2] <= 4'd8;
  endfunction

  function automatic logic is_spath(input logic [15:0] addr);
    return addr[15:10] == 6'b000100;
  endfunction

  function automatic logic [31:0] reg_value(input logic [15:0] addr);
    case (addr[5:2])
      4'd0: return 32'h414E_4301;
      4'd1: return {20'd0, m_mu, 6'd0, m_mute, m_adapt};
      4'd2: return {29'd0, active_bank, fir_init_done, core_init_done};
      4'd3: return {29'd0, m_irq_status};
      4'd4: return {29'd0, m_irq_enable};
      4'd5: return {16'd0, drop_count};
      4'd6: return {16'd0, overrun_count};
      4'd7: return {16'd0, swap_count};
      default: return {12'd0, block_cycles};
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) begin
      result[8*i +: 8] = strb[i] ? data[8*i +: 8] : old[8*i +: 8];
    end
    return result;
  endfunction

  always_comb begin
    m_idle = !m_init && !m_bvalid && !m_rvalid && m_sp_wait == 0 && !(m_aw_have && m_w_have);
    m_take_read = m_idle && m_ar_seen && !m_aw_have && !m_w_have && !(m_aw_seen && m_w_seen);
    m_arready = m_take_read;
    m_awready = m_idle && m_aw_seen && !m_aw_have && !m_take_read;
    m_wready = m_idle && m_w_seen && !m_w_have && !m_take_read;
    m_changed = {drop_count != m_prev[0], overrun_count != m_prev[1], swap_count != m_prev[2]};
    m_activity = m_aw_seen || m_w_seen || m_ar_seen || core_wake || m_init || m_aw_have || m_w_have
               || m_bvalid || m_rvalid || m_sp_wait != 0 || m_changed != 3'd0;
    m_active = m_activity || m_hold != 0;
  end

  always @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      m_aw_seen <= 1'b0;
      m_w_seen <= 1'b0;
      m_ar_seen <= 1'b0;
      m_init <= 1'b1;
      m_cleared <= '0;
      m_aw_have <= 1'b0;
      m_w_have <= 1'b0;
      m_bvalid <= 1'b0;
      m_bresp <= OKAY;
      m_rvalid <= 1'b0;
      m_rdata <= '0;
      m_rresp <= OKAY;
      m_sp_wait <= 0;
      m_adapt <= 1'b0;
      m_mute <= 1'b1;
      m_mu <= 4'd8;
      m_irq_status <= '0;
      m_irq_enable <= '0;
      m_irq <= 1'b0;
      m_prev[0] <= '0;
      m_prev[1] <= '0;
      m_prev[2] <= '0;
      m_hold <= 0;
    end else begin
      m_aw_seen <= axi_awvalid;
      m_w_seen <= axi_wvalid;
      m_ar_seen <= axi_arvalid;
      if (m_active) begin
        logic [2:0] clear;
        clear = '0;
        m_hold <= m_activity ? 3 : (m_hold > 0 ? m_hold - 1 : 0);
        m_prev[0] <= drop_count;
        m_prev[1] <= overrun_count;
        m_prev[2] <= swap_count;

        // clear of the secondary-path ram, one word a cycle
        if (m_init) begin
          if (m_cleared == 9'd256) begin
            m_init <= 1'b0;
          end else begin
            m_spath[m_cleared[7:0]] <= '0;
            m_cleared <= m_cleared + 9'd1;
          end
        end

        // write: both halves taken, then performed on the next edge
        if (m_aw_have && m_w_have) begin
          m_aw_have <= 1'b0;
          m_w_have <= 1'b0;
          m_bvalid <= 1'b1;
          if (is_spath(m_awaddr)) begin
            m_bresp <= m_adapt ? SLVERR : OKAY;
            if (!m_adapt) begin
              m_spath[m_awaddr[9:2]] <= merge(m_spath[m_awaddr[9:2]], m_wdata, m_wstrb);
            end
          end else if (is_reg(m_awaddr)) begin
            m_bresp <= OKAY;
            if (m_awaddr[5:2] == 4'd1 && m_wstrb[0]) begin
              m_adapt <= m_wdata[0];
              m_mute <= m_wdata[1];
            end
            if (m_awaddr[5:2] == 4'd1 && m_wstrb[1]) begin
              m_mu <= m_wdata[11:8];
            end
            if (m_awaddr[5:2] == 4'd3 && m_wstrb[0]) begin
              clear = m_wdata[2:0];
            end
            if (m_awaddr[5:2] == 4'd4 && m_wstrb[0]) begin
              m_irq_enable <= m_wdata[2:0];
            end
          end else begin
            m_bresp <= DECERR;
          end
        end else if (m_bvalid && axi_bready) begin
          m_bvalid <= 1'b0;
        end
        if (axi_awvalid && m_awready) begin
          m_aw_have <= 1'b1;
          m_awaddr <= axi_awaddr;
        end
        if (axi_wvalid && m_wready) begin
          m_w_have <= 1'b1;
          m_wdata <= axi_wdata;
          m_wstrb <= axi_wstrb;
        end

        // read: registers answer on the next edge, the ram three edges later
        if (axi_arvalid && m_arready) begin
          if (is_spath(axi_araddr)) begin
            m_sp_wait <= 1;
            m_sp_raddr <= axi_araddr[9:2];
          end else begin
            m_rvalid <= 1'b1;
            m_rdata <= is_reg(axi_araddr) ? reg_value(axi_araddr) : 32'd0;
            m_rresp <= is_reg(axi_araddr) ? OKAY : DECERR;
          end
        end else if (m_sp_wait == 3) begin
          m_sp_wait <= 0;
          m_rvalid <= 1'b1;
          m_rdata <= m_spath[m_sp_raddr];
          m_rresp <= OKAY;
        end else if (m_sp_wait != 0) begin
          m_sp_wait <= m_sp_wait + 1;
        end else if (m_rvalid && axi_rready) begin
          m_rvalid <= 1'b0;
        end

        // interrupt: a set beats a clear in the same cycle
        m_irq_status <= (m_irq_status & ~clear) | (m_init ? 3'd0 : m_changed);
        m_irq <= (m_irq_status & m_irq_enable) != 3'd0;
      end
    end
  end

  // every output against the model in every cycle
  always @(posedge clk_cfg) begin
    if (cfg_rst_n === 1'b1 || cfg_rst_n === 1'b0) begin
      checks++;
      if ({axi_awready, axi_wready, axi_arready} !== {m_awready, m_wready, m_arready}) begin
        fail($sformatf("ready aw/w/ar %b%b%b, model %b%b%b", axi_awready, axi_wready, axi_arready,
                       m_awready, m_wready, m_arready));
      end
      if (axi_bvalid !== m_bvalid || (m_bvalid && axi_bresp !== m_bresp)) begin
        fail($sformatf("bvalid %b bresp %b, model %b %b", axi_bvalid, axi_bresp, m_bvalid, m_bresp));
      end
      if (axi_rvalid !== m_rvalid || (m_rvalid && (axi_rdata !== m_rdata || axi_rresp !== m_rresp))) begin
        fail($sformatf("rvalid %b rdata %08x rresp %b, model %b %08x %b", axi_rvalid, axi_rdata, axi_rresp,
                       m_rvalid, m_rdata, m_rresp));
      end
      if ({cfg_adapt, cfg_mute, cfg_mu} !== {m_adapt, m_mute, m_mu}) begin
        fail("CTRL outputs differ from the model");
      end
      if (irq !== m_irq) begin
        fail($sformatf("irq %b, model %b", irq, m_irq));
      end
      if (cfg_active !== m_active) begin
        fail($sformatf("cfg_active %b, model %b", cfg_active, m_active));
      end
      if (!cfg_rst_n && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("a ready or valid output is high in reset");
      end
    end
  end

  // master: three request channels and two response channels, each driven on its own
  logic [15:0] aw_addr_q [$];
  int          aw_delay_q [$];
  logic [31:0] w_data_q [$];
  logic [3:0]  w_strb_q [$];
  int          w_delay_q [$];
  logic [15:0] ar_addr_q [$];
  int          ar_delay_q [$];
  int aw_wait;
  int w_wait;
  int ar_wait;
  int bready_rate;
  int rready_rate;
  int writes_done;
  int reads_done;
  int resp_count [4];
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  logic [1:0]  last_bresp;
  int aw_hs_cycle;
  int w_hs_cycle;
  int ar_hs_cycle;
  int b_hs_cycle;
  int r_hs_cycle;

  // a request valid rises after the request's own delay and is held until taken
  always @(posedge clk_cfg or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      aw_addr_q.delete();
      aw_delay_q.delete();
      w_data_q.delete();
      w_strb_q.delete();
      w_delay_q.delete();
      ar_addr_q.delete();
      ar_delay_q.delete();
      aw_wait = 0;
      w_wait = 0;
      ar_wait = 0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_hs_cycle = cycle;
        void'(aw_addr_q.pop_front());
        void'(aw_delay_q.pop_front());
      end
      if (axi_wvalid && axi_wready) begin
        w_hs_cycle = cycle;
        void'(w_data_q.pop_front());
        void'(w_strb_q.pop_front());
        void'(w_delay_q.pop_front());
      end
      if (axi_arvalid && axi_arready) begin
        ar_hs_cycle = cycle;
        void'(ar_addr_q.pop_front());
        void'(ar_delay_q.pop_front());
      end
      if (axi_bvalid && axi_bready) begin
        b_hs_cycle = cycle;
        writes_done++;
        last_bresp = axi_bresp;
        resp_count[axi_bresp]++;
      end
      if (axi_rvalid && axi_rready) begin
        r_hs_cycle = cycle;
        reads_done++;
        last_rdata = axi_rdata;
        last_rresp = axi_rresp;
        resp_count[axi_rresp]++;
      end

      if ((axi_awvalid && axi_awready) || !axi_awvalid) begin
        if (aw_addr_q.size() != 0 && aw_wait >= aw_delay_q[0]) begin
          axi_awvalid <= 1'b1;
          axi_awaddr <= aw_addr_q[0];
          aw_wait = 0;
        end else begin
          axi_awvalid <= 1'b0;
          aw_wait = aw_addr_q.size() != 0 ? aw_wait + 1 : 0;
        end
      end
      if ((axi_wvalid && axi_wready) || !axi_wvalid) begin
        if (w_data_q.size() != 0 && w_wait >= w_delay_q[0]) begin
          axi_wvalid <= 1'b1;
          axi_wdata <= w_data_q[0];
          axi_wstrb <= w_strb_q[0];
          w_wait = 0;
        end else begin
          axi_wvalid <= 1'b0;
          w_wait = w_data_q.size() != 0 ? w_wait + 1 : 0;
        end
      end
      if ((axi_arvalid && axi_arready) || !axi_arvalid) begin
        if (ar_addr_q.size() != 0 && ar_wait >= ar_delay_q[0]) begin
          axi_arvalid <= 1'b1;
          axi_araddr <= ar_addr_q[0];
          ar_wait = 0;
        end else begin
          axi_arvalid <= 1'b0;
          ar_wait = ar_addr_q.size() != 0 ? ar_wait + 1 : 0;
        end
      end
      axi_bready <= bready_rate == 0 ? 1'b1 : $urandom_range(bready_rate, 0) == 0;
      axi_rready <= rready_rate == 0 ? 1'b1 : $urandom_range(rready_rate, 0) == 0;
    end
  end

  // valid outputs hold their payload until taken
  logic [1:0]  held_bresp;
  logic [33:0] held_r;
  logic        held_b_on;
  logic        held_r_on;

  always @(posedge clk_cfg) begin
    if (held_b_on && axi_bvalid && axi_bresp !== held_bresp) begin
      fail("bresp changed while bvalid waited");
    end
    if (held_r_on && axi_rvalid && {axi_rdata, axi_rresp} !== held_r) begin
      fail("rdata or rresp changed while rvalid waited");
    end
    held_b_on <= axi_bvalid && !axi_bready;
    held_bresp <= axi_bresp;
    held_r_on <= axi_rvalid && !axi_rready;
    held_r <= {axi_rdata, axi_rresp};
  end

  // stimulus helpers
  task automatic cfg_cycles(input int n);
    repeat (n) @(posedge clk_cfg);
  endtask

  task automatic put_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay);
    aw_addr_q.push_back(addr);
    aw_delay_q.push_back(aw_delay);
    w_data_q.push_back(data);
    w_strb_q.push_back(strb);
    w_delay_q.push_back(w_delay);
  endtask

  task automatic put_read(input logic [15:0] addr, input int delay);
    ar_addr_q.push_back(addr);
    ar_delay_q.push_back(delay);
  endtask

  task automatic drain();
    int left;
    left = 20000;
    while (left > 0 && (aw_addr_q.size() != 0 || w_data_q.size() != 0 || ar_addr_q.size() != 0
                        || axi_bvalid || axi_rvalid || !m_idle)) begin
      @(negedge clk_cfg);
      left--;
    end
    if (left == 0) begin
      fail("transactions did not finish");
    end
    cfg_cycles(2);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input logic [1:0] resp);
    put_write(addr, data, strb, 0, 0);
    drain();
    checks++;
    if (last_bresp !== resp) begin
      fail($sformatf("write %04x: response %b, %b expected", addr, last_bresp, resp));
    end
  endtask

  task automatic read(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] resp);
    put_read(addr, 0);
    drain();
    checks++;
    if (last_rdata !== data || last_rresp !== resp) begin
      fail($sformatf("read %04x: %08x %b, %08x %b expected", addr, last_rdata, last_rresp, data, resp));
    end
  endtask

  task automatic reset_block(input int hold_cycles);
    rst_core_n = 1'b0;
    #(hold_cycles * 2 * CORE_HALF + 1234);
    rst_core_n = 1'b1;
  endtask

  // directed tests; expected values come from the register map, not from the model
  task automatic test_reset_values();
    read(16'h0000, 32'h414E_4301, OKAY);
    read(16'h0004, 32'h0000_0802, OKAY);
    read(16'h000C, 32'h0, OKAY);
    read(16'h0010, 32'h0, OKAY);
    for (int i = 0; i < 256; i++) begin
      read(16'h1000 + 16'(4 * i), 32'h0, OKAY);
    end
  endtask

  task automatic test_registers();
    write(16'h0004, 32'hFFFF_FFFF, 4'b0001, OKAY);
    read(16'h0004, 32'h0000_0803, OKAY);
    write(16'h0004, 32'h0000_0500, 4'b0010, OKAY);
    read(16'h0004, 32'h0000_0503, OKAY);
    write(16'h0004, 32'hFFFF_F0FC, 4'b1100, OKAY);
    read(16'h0004, 32'h0000_0503, OKAY);
    write(16'h0004, 32'h0000_0A02, 4'b1111, OKAY);
    read(16'h0004, 32'h0000_0A02, OKAY);
    write(16'h0010, 32'hFFFF_FFFF, 4'b1110, OKAY);
    read(16'h0010, 32'h0, OKAY);
    write(16'h0010, 32'h0000_0005, 4'b0001, OKAY);
    read(16'h0010, 32'h0000_0005, OKAY);
    write(16'h0010, 32'h0, 4'b0001, OKAY);

    // read-only registers take a write and keep their value
    direct_status = 1'b1;
    #1;
    drop_count = 16'h1234;
    overrun_count = 16'h5678;
    swap_count = 16'h9ABC;
    active_bank = 1'b1;
    fir_init_done = 1'b0;
    core_init_done = 1'b1;
    block_cycles = 20'hABCDE;
    for (int i = 0; i < 9; i++) begin
      if (i != 1 && i != 3 && i != 4) begin
        write(16'(4 * i), 32'hFFFF_FFFF, 4'b1111, OKAY);
      end
    end
    read(16'h0000, 32'h414E_4301, OKAY);
    read(16'h0008, 32'h0000_0005, OKAY);
    read(16'h0014, 32'h0000_1234, OKAY);
    read(16'h0018, 32'h0000_5678, OKAY);
    read(16'h001C, 32'h0000_9ABC, OKAY);
    read(16'h0020, 32'h000A_BCDE, OKAY);
    read(16'h0022, 32'h000A_BCDE, OKAY);
    active_bank = 1'b0;
    fir_init_done = 1'b1;
    core_init_done = 1'b0;
    read(16'h0008, 32'h0000_0002, OKAY);

    // unmapped addresses
    read(16'h0024, 32'h0, DECERR);
    read(16'h0040, 32'h0, DECERR);
    read(16'h0FFC, 32'h0, DECERR);
    read(16'h1400, 32'h0, DECERR);
    read(16'hFFFC, 32'h0, DECERR);
    write(16'h0024, 32'hFFFF_FFFF, 4'b1111, DECERR);
    write(16'h9004, 32'hFFFF_FFFF, 4'b1111, DECERR);
    read(16'h0004, 32'h0000_0A02, OKAY);
    read(16'h1004, 32'h0, OKAY);
  endtask

  task automatic test_spath();
    write(16'h1000, 32'h1111_1111, 4'b1111, OKAY);
    write(16'h13FC, 32'hFFFF_FFFF, 4'b1111, OKAY);
    write(16'h1200, 32'hA5A5_A5A5, 4'b0101, OKAY);
    write(16'h1202, 32'h0F0F_0F0F, 4'b1000, OKAY);
    read(16'h1000, 32'h1111_1111, OKAY);
    read(16'h13FC, 32'hFFFF_FFFF, OKAY);
    read(16'h1200, 32'h0F00_00A5 | 32'h00A5_0000, OKAY);

    // refused while ADAPT is set, and nlms sees no change
    write(16'h0004, 32'h0000_0801, 4'b0001, OKAY);
    nlms_addr = 8'h80;
    write(16'h1200, 32'h5555_5555, 4'b1111, SLVERR);
    write(16'h1200, 32'h5555_5555, 4'b0000, SLVERR);
    read(16'h1200, 32'h0FA5_00A5, OKAY);
    checks++;
    if (nlms_data !== 32'h0FA5_00A5) begin
      fail("nlms port reads a refused write");
    end
    write(16'h0004, 32'h0000_0800, 4'b0001, OKAY);
    write(16'h1200, 32'h5555_5555, 4'b1111, OKAY);
    cfg_cycles(4);
    checks++;
    if (nlms_data !== 32'h5555_5555) begin
      fail("nlms port does not read an accepted write");
    end
  endtask

  // one write or read alone, with its handshake cycles checked
  task automatic timed_write(input string label, input logic [31:0] data, input int aw_delay, input int w_delay,
                             input int aw, input int w, input int b);
    int start;
    @(negedge clk_cfg);
    start = cycle + 1;
    put_write(16'h0010, data, 4'b1111, aw_delay, w_delay);
    drain();
    checks++;
    if (aw_hs_cycle - start != aw || w_hs_cycle - start != w || b_hs_cycle - start != b) begin
      fail($sformatf("%s: aw %0d w %0d b %0d cycles, %0d %0d %0d expected", label,
                     aw_hs_cycle - start, w_hs_cycle - start, b_hs_cycle - start, aw, w, b));
    end
  endtask

  task automatic timed_read(input string label, input logic [15:0] addr, input int ar, input int r,
                            input logic [31:0] data);
    int start;
    @(negedge clk_cfg);
    start = cycle + 1;
    put_read(addr, 0);
    drain();
    checks++;
    if (ar_hs_cycle - start != ar || r_hs_cycle - start != r || last_rdata !== data) begin
      fail($sformatf("%s: ar %0d r %0d cycles, %0d %0d expected", label, ar_hs_cycle - start, r_hs_cycle - start,
                     ar, r));
    end
  endtask

  // exact cycle of each handshake, counted from the edge after which the valids rise
  task automatic test_timing();
    int start;
    drain();
    timed_write("register write", 32'h0000_0001, 0, 0, 2, 2, 4);
    timed_write("address first", 32'h0000_0002, 0, 3, 2, 5, 7);
    timed_write("data first", 32'h0000_0003, 4, 0, 6, 2, 8);
    timed_read("register read", 16'h0010, 2, 3, 32'h3);
    timed_read("ram read", 16'h1000, 2, 6, 32'h1111_1111);

    // a complete write beats a read offered in the same cycle, and the read sees the write
    @(negedge clk_cfg);
    start = cycle + 1;
    put_read(16'h0010, 0);
    put_write(16'h0010, 32'h0000_0004, 4'b1111, 0, 0);
    drain();
    checks++;
    if (aw_hs_cycle - start != 2 || b_hs_cycle - start != 4 || ar_hs_cycle - start != 5
        || r_hs_cycle - start != 6 || last_rdata !== 32'h4) begin
      fail($sformatf("write and read together: aw %0d b %0d ar %0d r %0d, 2 4 5 6 expected",
                     aw_hs_cycle - start, b_hs_cycle - start, ar_hs_cycle - start, r_hs_cycle - start));
    end

    // an address without its data does not hold a read back
    @(negedge clk_cfg);
    start = cycle + 1;
    put_read(16'h0010, 0);
    put_write(16'h0010, 32'h0000_0005, 4'b1111, 0, 6);
    drain();
    checks++;
    if (ar_hs_cycle - start != 2 || r_hs_cycle - start != 3 || aw_hs_cycle - start != 4
        || w_hs_cycle - start != 8 || b_hs_cycle - start != 10 || last_rdata !== 32'h4) begin
      fail($sformatf("read beside a lone address: ar %0d r %0d aw %0d w %0d b %0d, 2 3 4 8 10 expected",
                     ar_hs_cycle - start, r_hs_cycle - start, aw_hs_cycle - start, w_hs_cycle - start,
                     b_hs_cycle - start));
    end

    // a read waits for a write whose address was taken
    @(negedge clk_cfg);
    start = cycle + 1;
    put_write(16'h0010, 32'h0000_0006, 4'b1111, 0, 5);
    put_read(16'h0010, 1);
    drain();
    checks++;
    if (aw_hs_cycle - start != 2 || w_hs_cycle - start != 7 || b_hs_cycle - start != 9
        || ar_hs_cycle - start != 10 || last_rdata !== 32'h6) begin
      fail($sformatf("read behind a started write: aw %0d w %0d b %0d ar %0d, 2 7 9 10 expected",
                     aw_hs_cycle - start, w_hs_cycle - start, b_hs_cycle - start, ar_hs_cycle - start));
    end

    // responses held back by the master
    bready_rate = 1000000;
    rready_rate = 1000000;
    put_write(16'h0010, 32'h0000_0007, 4'b1111, 0, 0);
    put_read(16'h0010, 0);
    cfg_cycles(40);
    checks++;
    if (!axi_bvalid || axi_arready || axi_rvalid) begin
      fail("write response not held, or a read taken behind it");
    end
    bready_rate = 0;
    cfg_cycles(10);
    checks++;
    if (!axi_rvalid || axi_rdata !== 32'h7) begin
      fail("read response not held");
    end
    rready_rate = 0;
    drain();
    write(16'h0010, 32'h0, 4'b1111, OKAY);
  endtask

  // interrupt timing around a clear
  task automatic test_irq();
    int start;
    drain();
    direct_status = 1'b1;
    wake_force = 1'b1;
    cfg_cycles(2);
    write(16'h000C, 32'h7, 4'b0001, OKAY);
    write(16'h0010, 32'h7, 4'b0001, OKAY);

    // a change sets its bit on the next edge and irq one edge later
    @(posedge clk_cfg);
    #1;
    swap_count = swap_count + 16'd1;
    @(posedge clk_cfg);
    #1;
    checks++;
    if (irq) begin
      fail("irq rose in the cycle of the status change");
    end
    @(posedge clk_cfg);
    #1;
    if (!irq) begin
      fail("irq not raised one cycle after the status bit");
    end
    read(16'h000C, 32'h1, OKAY);
    write(16'h000C, 32'h1, 4'b0001, OKAY);
    read(16'h000C, 32'h0, OKAY);
    checks++;
    if (irq) begin
      fail("irq still high after the clear");
    end

    // a change in the clear's own cycle wins
    put_write(16'h000C, 32'h2, 4'b1111, 0, 0);
    wait (axi_awvalid && axi_awready);
    @(posedge clk_cfg);
    #1;
    overrun_count = overrun_count + 16'd1;
    drain();
    read(16'h000C, 32'h2, OKAY);

    // a change one cycle before the clear is cleared
    write(16'h000C, 32'h2, 4'b0001, OKAY);
    put_write(16'h000C, 32'h4, 4'b1111, 0, 0);
    wait (axi_awvalid && axi_awready);
    #1;
    drop_count = drop_count + 16'd1;
    drain();
    read(16'h000C, 32'h0, OKAY);

    // a masked bit is set but does not raise irq
    write(16'h0010, 32'h3, 4'b0001, OKAY);
    #1;
    drop_count = drop_count + 16'd1;
    cfg_cycles(4);
    checks++;
    if (irq) begin
      fail("irq raised by a disabled bit");
    end
    read(16'h000C, 32'h4, OKAY);
    write(16'h0010, 32'h4, 4'b0001, OKAY);
    cfg_cycles(2);
    if (!irq) begin
      fail("irq not raised when the bit is enabled");
    end
    write(16'h000C, 32'h7, 4'b0001, OKAY);
    write(16'h0010, 32'h0, 4'b0001, OKAY);
    wake_force = 1'b0;
    direct_status = 1'b0;
    src_count[0] = drop_count;
    src_count[1] = overrun_count;
    src_count[2] = swap_count;
    src_bits = {active_bank, fir_init_done};
  endtask

  // an idle slave stops its clock and the cdc synchronizers three cycles after the last activity
  task automatic test_idle();
    drain();
    cfg_cycles(6);
    checks++;
    if (cfg_active) begin
      fail("cfg_active high when idle");
    end
    wake_force = 1'b1;
    cfg_cycles(3);
    wake_force = 1'b0;
    cfg_cycles(1);
    if (!cfg_active) begin
      fail("cfg_active low right after core_wake");
    end
    cfg_cycles(6);
    if (cfg_active) begin
      fail("cfg_active high long after core_wake");
    end
  endtask

  // requests waiting across a reset are answered in the first cycle the slave can
  task automatic test_first_cycle();
    int start;
    int release_edges;
    reset_block(3);
    release_edges = 0;
    fork
      begin
        while (!cfg_rst_n) begin
          @(posedge clk_cfg);
          #1;
          release_edges++;
        end
      end
    join_none
    put_read(16'h0004, 0);
    put_write(16'h0004, 32'h0000_0301, 4'b0011, 0, 0);
    wait (cfg_rst_n);
    start = cycle;
    drain();
    checks++;
    if (release_edges != 2 || aw_hs_cycle - start != 258 || w_hs_cycle - start != 258 || ar_hs_cycle - start != 261
        || last_rdata !== 32'h0000_0301) begin
      fail($sformatf("first access after reset: release at edge %0d, aw %0d w %0d ar %0d after it, 2 258 258 261 expected",
                     release_edges, aw_hs_cycle - start, w_hs_cycle - start, ar_hs_cycle - start));
    end
  endtask

  // random traffic with resets
  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      logic [15:0] addr;
      case ($urandom_range(9, 0))
        0, 1, 2: addr = 16'h1000 + 16'($urandom_range(255, 0) * 4);
        3: addr = 16'($urandom);
        4: addr = 16'h0004;
        5: addr = 16'h000C;
        6: addr = 16'h0010;
        default: addr = 16'($urandom_range(9, 0) * 4 + $urandom_range(3, 0));
      endcase
      if ($urandom_range(1, 0)) begin
        put_write(addr, $urandom, 4'($urandom), $urandom_range(3, 0), $urandom_range(3, 0));
      end else begin
        put_read(addr, $urandom_range(3, 0));
      end
      if ($urandom_range(7, 0) == 0) begin
        cfg_cycles($urandom_range(20, 0));
      end
    end
  endtask

  initial begin
    start_test("directed");
    cycle = 0;
    direct_status = 1'b0;
    wake_force = 1'b0;
    random_status = 1'b0;
    wake_left = 0;
    bready_rate = 0;
    rready_rate = 0;
    src_count[0] = 16'h0;
    src_count[1] = 16'h0;
    src_count[2] = 16'h0;
    src_bits = 2'b00;
    drop_count = 16'h0;
    overrun_count = 16'h0;
    swap_count = 16'h0;
    active_bank = 1'b0;
    fir_init_done = 1'b0;
    core_init_done = 1'b0;
    block_cycles = '0;
    nlms_en = 1'b1;
    nlms_addr = 8'h00;
    core_wake = 1'b0;

    // the ram holds garbage before the first clear
    for (int i = 0; i < 256; i++) begin
      u_spath.u_ram.mem[i] = $urandom;
    end
    rst_core_n = 1'b0;
    #200000;
    rst_core_n = 1'b1;

    if (test == "directed") begin
      test_reset_values();
      test_registers();
      test_spath();
      test_timing();
      test_irq();
      test_idle();
      test_first_cycle();
      read(16'h0004, 32'h0000_0301, OKAY);
      read(16'h1000, 32'h0, OKAY);
    end else if (test == "random") begin
      random_status = 1'b1;
      for (int round = 0; round < 4; round++) begin
        bready_rate = $urandom_range(3, 0);
        rready_rate = $urandom_range(3, 0);
        random_traffic(300);
        if (round == 1) begin
          cfg_cycles($urandom_range(200, 20));
          reset_block($urandom_range(5, 1));
          for (int i = 0; i < 256; i++) begin
            m_spath[i] = 'x;
          end
        end else begin
          drain();
        end
      end
      drain();
      bready_rate = 0;
      rready_rate = 0;
      for (int i = 0; i < 4; i++) begin
        checks++;
        if (resp_count[i] == 0 && i != 1) begin
          fail($sformatf("no response %b seen", i[1:0]));
        end
      end
    end else begin
      fail({"unknown test ", test});
    end

    $display("regs_tb %s seed %0d: %0d writes, %0d reads, %0d checks", test, seed, writes_done, reads_done, checks);
    finish_test("regs", writes_done > 0 && reads_done > 0);
  end

  initial watchdog("regs", 64'd2_000_000_000);

endmodule
