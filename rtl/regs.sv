module regs (
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_wake,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        cfg_adapt,
  output logic        cfg_mute,
  output logic [3:0]  cfg_mu,
  output logic        cfg_active,

  output logic        sp_en,
  output logic        sp_we,
  output logic [3:0]  sp_wmask,
  output logic [7:0]  sp_addr,
  output logic [31:0] sp_wdata,
  input  logic [31:0] sp_rdata,

  input  logic        core_init_done,
  input  logic [19:0] block_cycles,
  input  logic [15:0] drop_count,
  input  logic [15:0] overrun_count,
  input  logic [15:0] swap_count,
  input  logic        active_bank,
  input  logic        fir_init_done
);

  localparam logic [31:0] ID_VALUE = 32'h414E_4301;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic aw_seen;
  logic w_seen;
  logic ar_seen;
  logic clk_regs;
  logic activity;
  logic [1:0] hold;

  logic init;
  logic idle;
  logic take_read;
  logic aw_hs;
  logic w_hs;
  logic ar_hs;
  logic aw_have;
  logic w_have;
  logic execute;
  logic [13:0] aw_word;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [1:0]  sp_wait;

  logic        wr_reg;
  logic        wr_spath;
  logic [3:0]  wr_index;
  logic        rd_reg;
  logic        rd_spath;
  logic [3:0]  rd_index;
  logic [31:0] rd_value;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [15:0] drop_prev;
  logic [15:0] overrun_prev;
  logic [15:0] swap_prev;
  logic [2:0]  changed;

  // request samples
  // Their clock opens while a valid is high or a sample is still set, so
  // each sample still sees its valid fall, and stays closed in idle, where
  // an always-on clock pin and its balancing cells drew power for nothing
  // (the idle-ratio miss of runs record 14). With the gate closed every
  // input and every sample is 0, the value the sample would load anyway.
  logic seen_clk;

  clock_gate u_seen_gate (
    .clk     (clk_cfg),
    .en      (axi_awvalid | axi_wvalid | axi_arvalid | aw_seen | w_seen | ar_seen),
    .test_en (scan_en),
    .gclk    (seen_clk)
  );

  always_ff @(posedge seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_seen <= 1'b0;
      w_seen <= 1'b0;
      ar_seen <= 1'b0;
    end else begin
      aw_seen <= axi_awvalid;
      w_seen <= axi_wvalid;
      ar_seen <= axi_arvalid;
    end
  end

  // clock gate, also opens the cfg-side synchronizers in cdc
  // It is open in reset as well, so that a simulation that starts with the
  // reset already low still clocks every register into its reset state.
  assign activity = ~rst_n | aw_seen | w_seen | ar_seen | core_wake | init | aw_have | w_have
                  | axi_bvalid | axi_rvalid | (sp_wait != 2'd0) | (changed != 3'd0);
  assign cfg_active = activity | (hold != 2'd0);

  clock_gate u_gate (
    .clk     (clk_cfg),
    .en      (cfg_active),
    .test_en (scan_en),
    .gclk    (clk_regs)
  );

  // the synchronizers in cdc keep running for three cycles after the last activity
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else if (activity) begin
      hold <= 2'd3;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  // handshakes
  assign idle = ~init & ~axi_bvalid & ~axi_rvalid & (sp_wait == 2'd0) & ~execute;
  assign take_read = idle & ar_seen & ~aw_have & ~w_have & ~(aw_seen & w_seen);
  assign axi_arready = take_read;
  assign axi_awready = idle & aw_seen & ~aw_have & ~take_read;
  assign axi_wready = idle & w_seen & ~w_have & ~take_read;

  assign aw_hs = axi_awvalid & axi_awready;
  assign w_hs = axi_wvalid & axi_wready;
  assign ar_hs = axi_arvalid & axi_arready;
  assign execute = aw_have & w_have;

  // write decode
  assign wr_index = aw_word[3:0];
  assign wr_reg = (aw_word[13:4] == 10'd0) & (wr_index <= 4'd8);
  assign wr_spath = aw_word[13:8] == 6'b000100;

  assign irq_clear = (execute & wr_reg & (wr_index == 4'd3) & wstrb_q[0]) ? wdata_q[2:0] : 3'd0;

  // read decode
  assign rd_index = axi_araddr[5:2];
  assign rd_reg = (axi_araddr[15:6] == 10'd0) & (rd_index <= 4'd8);
  assign rd_spath = axi_araddr[15:10] == 6'b000100;

  always_comb begin
    case (rd_index)
      4'd0: rd_value = ID_VALUE;
      4'd1: rd_value = {20'd0, cfg_mu, 6'd0, cfg_mute, cfg_adapt};
      4'd2: rd_value = {29'd0, active_bank, fir_init_done, core_init_done};
      4'd3: rd_value = {29'd0, irq_status};
      4'd4: rd_value = {29'd0, irq_enable};
      4'd5: rd_value = {16'd0, drop_count};
      4'd6: rd_value = {16'd0, overrun_count};
      4'd7: rd_value = {16'd0, swap_count};
      4'd8: rd_value = {12'd0, block_cycles};
      default: rd_value = 32'd0;
    endcase
  end

  // write channel
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      aw_have <= 1'b0;
      w_have <= 1'b0;
      aw_word <= '0;
      wdata_q <= '0;
      wstrb_q <= 4'hF;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      if (aw_hs) begin
        aw_have <= 1'b1;
        aw_word <= axi_awaddr[15:2];
      end

      if (w_hs) begin
        w_have <= 1'b1;
        wdata_q <= axi_wdata;
        wstrb_q <= axi_wstrb;
      end

      if (execute) begin
        aw_have <= 1'b0;
        w_have <= 1'b0;
        axi_bvalid <= 1'b1;
        if (wr_spath) begin
          axi_bresp <= cfg_adapt ? RESP_SLVERR : RESP_OKAY;
        end else if (wr_reg) begin
          axi_bresp <= RESP_OKAY;
        end else begin
          axi_bresp <= RESP_DECERR;
        end
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // control registers
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      cfg_adapt <= 1'b0;
      cfg_mute <= 1'b1;
      cfg_mu <= 4'd8;
      irq_enable <= '0;
    end else if (execute & wr_reg) begin
      if (wr_index == 4'd1 && wstrb_q[0]) begin
        cfg_adapt <= wdata_q[0];
        cfg_mute <= wdata_q[1];
      end
      if (wr_index == 4'd1 && wstrb_q[1]) begin
        cfg_mu <= wdata_q[11:8];
      end
      if (wr_index == 4'd4 && wstrb_q[0]) begin
        irq_enable <= wdata_q[2:0];
      end
    end
  end

  // read channel
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
      sp_wait <= '0;
    end else begin
      if (ar_hs && rd_spath) begin
        sp_wait <= 2'd1;
      end else if (sp_wait == 2'd3) begin
        sp_wait <= 2'd0;
      end else if (sp_wait != 2'd0) begin
        sp_wait <= sp_wait + 2'd1;
      end

      if (ar_hs && !rd_spath) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= rd_reg ? rd_value : 32'd0;
        axi_rresp <= rd_reg ? RESP_OKAY : RESP_DECERR;
      end else if (sp_wait == 2'd3) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= sp_rdata;
        axi_rresp <= RESP_OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // secondary-path ram port, cleared to zero after reset
  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      init <= 1'b1;
      sp_en <= 1'b0;
      sp_we <= 1'b0;
      sp_addr <= '0;
    end else if (init) begin
      sp_en <= 1'b1;
      sp_we <= 1'b1;
      if (sp_en) begin
        sp_addr <= sp_addr + 8'd1;
        if (sp_addr == 8'hFF) begin
          init <= 1'b0;
          sp_en <= 1'b0;
          sp_we <= 1'b0;
        end
      end
    end else if (ar_hs && rd_spath) begin
      sp_en <= 1'b1;
      sp_we <= 1'b0;
      sp_addr <= axi_araddr[9:2];
    end else if (execute && wr_spath && !cfg_adapt) begin
      sp_en <= 1'b1;
      sp_we <= 1'b1;
      sp_addr <= aw_word[7:0];
    end else begin
      sp_en <= 1'b0;
    end
  end

  assign sp_wmask = wstrb_q;
  assign sp_wdata = wdata_q;

  // interrupt status, a set beats a clear in the same cycle
  assign changed[0] = swap_count != swap_prev;
  assign changed[1] = overrun_count != overrun_prev;
  assign changed[2] = drop_count != drop_prev;
  assign irq_set = init ? 3'd0 : changed;

  always_ff @(posedge clk_regs or negedge rst_n) begin
    if (!rst_n) begin
      drop_prev <= '0;
      overrun_prev <= '0;
      swap_prev <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      drop_prev <= drop_count;
      overrun_prev <= overrun_count;
      swap_prev <= swap_count;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= (irq_status & irq_enable) != 3'd0;
    end
  end

endmodule
