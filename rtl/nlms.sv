module nlms (
  input  logic        clk_core_root,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        adapt,
  input  logic [3:0]  mu,

  input  logic        sb_valid,
  output logic        sb_ready,
  input  logic [2:0]  sb_ch,
  input  logic [2:0]  sb_band,
  input  logic [15:0] sb_re,
  input  logic [15:0] sb_im,
  input  logic        sb_block_done,
  input  logic        sb_parity,

  output logic        wts_ready,
  output logic        wts_parity,
  input  logic        wts_rd_req,
  input  logic [8:0]  wts_rd_addr,
  output logic        wts_rd_valid,
  output logic [31:0] wts_rd_re,
  output logic [31:0] wts_rd_im,
  input  logic        xform_done,

  input  logic        sp_en,
  input  logic        sp_we,
  input  logic [3:0]  sp_wmask,
  input  logic [7:0]  sp_addr,
  input  logic [31:0] sp_wdata,
  output logic [31:0] sp_rdata,

  output logic        init_done,
  output logic        busy
);

  typedef enum logic [2:0] {
    CLEAR,
    STREAM,
    DRAIN,
    RUN,
    FLUSH,
    SERVE
  } state_t;

  localparam logic signed [36:0] ROUND_HALF = 37'sd16384;

  logic   gclk;
  logic   unit_en;
  state_t state;
  state_t state_next;
  logic   clearing;
  logic   serving;
  logic   work_now;
  logic   work_next;
  logic   done_next;

  // block settings
  logic       adapt_q;
  logic [3:0] mu_q;
  logic       parity_q;
  logic [3:0] slot_q;

  // subband input register, one cycle per product phase of the power
  logic        take;
  logic        in_valid;
  logic        in_second;
  logic [2:0]  in_ch;
  logic [2:0]  in_band;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic        pwr_issue;

  // sequencer
  logic       seq_up;
  logic [2:0] seq_band;
  logic [5:0] seq_step;
  logic [1:0] seq_q;
  logic       seq_run;
  logic       seq_done;
  logic       rotate_event;
  logic       shift_event;
  logic [4:0] rotations;
  logic       rotating;
  logic [2:0] band_late;
  logic [4:0] shift_amount [0:3];

  // control pipeline, stage 1 after the sequencer to stage 7 at the weight result
  logic [7:1] fe_pipe;
  logic [7:1] up_pipe;
  logic [7:3] pwr_pipe;
  logic [1:0] q_pipe [1:7];
  logic [5:0] step_pipe [1:7];
  logic [1:0] q_operand;

  // ram ports
  logic [31:0] spath_dout;
  logic [31:0] hist_dout;
  logic [31:0] wre_dout;
  logic [31:0] wim_dout;
  logic        spath_read;
  logic [7:0]  spath_addr;
  logic        hist_read;
  logic        hist_write;
  logic [8:0]  hist_waddr;
  logic [8:0]  hist_raddr;
  logic [3:0]  hist_slot;
  logic        wre_read;
  logic        wim_read;
  logic [8:0]  weight_raddr;
  logic [8:0]  w_raddr;

  // operands
  logic [31:0]        e_taps [0:15];
  logic [31:0]        e_tap;
  logic signed [15:0] f_re [0:1];
  logic signed [15:0] f_im [0:1];
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] op_a;
  logic signed [15:0] op_b;
  logic signed [31:0] product;
  logic signed [31:0] held;
  logic signed [32:0] addend;
  logic [33:0]        g_sum;
  logic signed [32:0] g_q;

  // filtered error, update and power datapath
  logic               fe_done_6;
  logic               fe_done_7;
  logic               up_done_7;
  logic signed [36:0] acc_re;
  logic signed [36:0] acc_im;
  logic signed [36:0] acc_sum;
  logic               first_term;
  logic               last_term;
  logic signed [33:0] shifted_q;
  logic signed [32:0] diff;
  logic signed [28:0] diff_q;
  logic signed [31:0] w_old;
  logic [34:0]        w_sum;
  logic signed [33:0] wb_sum;
  logic [31:0]        wb_data;
  logic [8:0]         wb_addr;
  logic               wb_we_re;
  logic               wb_we_im;
  logic               p_shift;
  logic [30:0]        p_head;
  logic [32:0]        p_new;
  logic [2:0]         p_code;

  // error, power and shift-code rings
  logic [1023:0] e_entries [0:3];
  logic [3:0]    e_shift;
  logic [31:0]   e_din [0:3];
  logic [991:0]  p_entries;
  logic [95:0]   l_entries;
  logic          l_shift;
  logic [2:0]    l_din;

  // transform reads
  logic rd_q1;
  logic rd_q2;

  assign clearing = state == CLEAR;
  assign serving = state == SERVE;
  assign take = sb_valid & sb_ready;

  clock_gate u_gate (
    .clk     (clk_core_root),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign unit_en = work_now | take | sb_block_done | wts_rd_req | rd_q1 | rd_q2 | xform_done | wts_ready;

  // state machine
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (wb_addr == 9'd511) begin
          state_next = STREAM;
        end
      end
      STREAM: begin
        if (sb_block_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!in_valid && !in_second && pwr_pipe == '0 && adapt_q) begin
          state_next = RUN;
        end else if (!in_valid && !in_second && pwr_pipe == '0) begin
          state_next = SERVE;
        end
      end
      RUN: begin
        if (seq_done) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (fe_pipe == '0 && up_pipe == '0 && !wb_we_re && !wb_we_im && !rotating) begin
          state_next = SERVE;
        end
      end
      SERVE: begin
        if (xform_done) begin
          state_next = STREAM;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  assign work_now = (state != STREAM && state != SERVE) | in_valid | in_second | (pwr_pipe != '0);
  assign work_next = (state_next != STREAM && state_next != SERVE) | take | in_valid | in_second | (pwr_pipe != '0);
  assign done_next = state != SERVE && state_next == SERVE;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      busy <= 1'b1;
      init_done <= 1'b0;
      sb_ready <= 1'b0;
      wts_ready <= 1'b0;
      slot_q <= '0;
    end else begin
      state <= state_next;
      busy <= work_next;
      sb_ready <= state_next == STREAM && !take;
      wts_ready <= done_next;
      if (clearing && state_next == STREAM) begin
        init_done <= 1'b1;
      end
      if (done_next) begin
        slot_q <= slot_q + 4'd1;
      end
    end
  end

  // settings of the block, taken with its done pulse
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_q <= 1'b0;
      mu_q <= '0;
      parity_q <= 1'b0;
    end else if (state == STREAM && sb_block_done) begin
      adapt_q <= adapt;
      mu_q <= mu;
      parity_q <= sb_parity;
    end
  end

  assign wts_parity = parity_q;

  // subband input; in_re and in_im stay zero through the clear, which writes them to the history
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_second <= 1'b0;
      in_ch <= '0;
      in_band <= '0;
      in_re <= '0;
      in_im <= '0;
    end else begin
      in_valid <= take;
      in_second <= in_valid;
      if (take) begin
        in_ch <= sb_ch;
        in_band <= sb_band;
        in_re <= sb_re;
        in_im <= sb_im;
      end
    end
  end

  assign pwr_issue = (in_valid | in_second) & ~in_ch[2];

  // sequencer: per band 32 filtered-error terms, then 64 weight updates, four product phases each
  assign seq_run = state == RUN;
  assign seq_done = seq_run && seq_up && seq_step == 6'd63 && seq_q == 2'd3 && seq_band == 3'd7;
  assign rotate_event = seq_run && seq_up && seq_q == 2'd0 && seq_step == 6'd4;
  assign shift_event = seq_run && !seq_up && seq_q == 2'd0 && seq_step == 6'd8;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      seq_up <= 1'b0;
      seq_band <= '0;
      seq_step <= '0;
      seq_q <= '0;
    end else if (seq_run) begin
      seq_q <= seq_q + 2'd1;
      if (seq_q == 2'd3) begin
        if (!seq_up && seq_step == 6'd31) begin
          seq_up <= 1'b1;
          seq_step <= '0;
        end else if (seq_up && seq_step == 6'd63) begin
          seq_up <= 1'b0;
          seq_step <= '0;
          seq_band <= seq_band + 3'd1;
        end else begin
          seq_step <= seq_step + 6'd1;
        end
      end
    end
  end

  // error rings turn once after the filtered error of bands 0 to 6 and 25 times after band 7, 32 in all
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rotations <= '0;
    end else if (rotate_event) begin
      rotations <= seq_band == 3'd7 ? 5'd25 : 5'd1;
    end else if (rotating) begin
      rotations <= rotations - 5'd1;
    end
  end

  assign rotating = rotations != '0;

  // shifts of the band, loaded after the previous band's updates have drained
  always_ff @(posedge gclk) begin
    if (shift_event) begin
      band_late <= seq_band;
      for (int r = 0; r < 4; r++) begin
        shift_amount[r] <= {2'b00, l_entries[(31 - 8 * r) * 3 +: 3]} + {1'b0, mu_q};
      end
    end
  end

  // control pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fe_pipe <= '0;
      up_pipe <= '0;
      pwr_pipe <= '0;
      for (int i = 1; i <= 7; i++) begin
        q_pipe[i] <= '0;
      end
    end else begin
      fe_pipe <= {fe_pipe[6:1], seq_run && !seq_up};
      up_pipe <= {up_pipe[6:1], seq_run && seq_up};
      pwr_pipe <= {pwr_pipe[6:3], pwr_issue};
      q_pipe[1] <= seq_run ? seq_q : 2'd0;
      q_pipe[2] <= q_pipe[1];
      q_pipe[3] <= q_operand;
      for (int i = 4; i <= 7; i++) begin
        q_pipe[i] <= q_pipe[i - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    step_pipe[1] <= seq_step;
    for (int i = 2; i <= 7; i++) begin
      step_pipe[i] <= step_pipe[i - 1];
    end
  end

  assign fe_done_6 = fe_pipe[6] & q_pipe[6][0];
  assign fe_done_7 = fe_pipe[7] & q_pipe[7][0];
  assign up_done_7 = up_pipe[7] & q_pipe[7][0];
  assign p_shift = pwr_pipe[7] & q_pipe[7][0];

  // secondary path read for the filtered error
  assign spath_read = seq_run && !seq_up && seq_q == 2'd0;
  assign spath_addr = {seq_step[4:2], seq_band, seq_step[1:0]};

  // subband history: reference writes, the clear, and reads of x[m-3-i]
  assign hist_write = in_valid & ~in_ch[2];
  assign hist_waddr = clearing ? wb_addr : {in_ch[1:0], in_band, slot_q};
  assign hist_read = seq_run && seq_up && seq_q == 2'd0;
  assign hist_slot = slot_q - 4'd3 - {1'b0, seq_step[2:0]};
  assign hist_raddr = {seq_step[5:4], seq_band, hist_slot};

  // weight reads: the update in stage 5, the transform while served
  assign weight_raddr = weight_word(step_pipe[5]);
  assign wre_read = serving ? wts_rd_req : up_pipe[5] & q_pipe[5] == 2'd1;
  assign wim_read = serving ? wts_rd_req : up_pipe[5] & q_pipe[5] == 2'd3;
  assign w_raddr = serving ? wts_rd_addr : weight_raddr;

  sram_256x32 u_spath (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_cfg),
    .en0     (sp_en),
    .we0     (sp_we),
    .wmask0  (sp_wmask),
    .addr0   (sp_addr),
    .din0    (sp_wdata),
    .dout0   (sp_rdata),
    .clk1    (clk_core_root),
    .en1     (spath_read),
    .addr1   (spath_addr),
    .dout1   (spath_dout)
  );

  sram_512x32 u_sbhist (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_core_root),
    .en0     (clearing | hist_write),
    .we0     (1'b1),
    .wmask0  (4'hF),
    .addr0   (hist_waddr),
    .din0    ({in_im, in_re}),
    .dout0   (),
    .clk1    (clk_core_root),
    .en1     (hist_read),
    .addr1   (hist_raddr),
    .dout1   (hist_dout)
  );

  sram_512x32 u_wre (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_core_root),
    .en0     (clearing | wb_we_re),
    .we0     (1'b1),
    .wmask0  (4'hF),
    .addr0   (wb_addr),
    .din0    (wb_data),
    .dout0   (),
    .clk1    (clk_core_root),
    .en1     (wre_read),
    .addr1   (w_raddr),
    .dout1   (wre_dout)
  );

  sram_512x32 u_wim (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_core_root),
    .en0     (clearing | wb_we_im),
    .we0     (1'b1),
    .wmask0  (4'hF),
    .addr0   (wb_addr),
    .din0    (wb_data),
    .dout0   (),
    .clk1    (clk_core_root),
    .en1     (wim_read),
    .addr1   (w_raddr),
    .dout1   (wim_dout)
  );

  // stage 2: operands; the power takes the input register, the others the ram data
  for (genvar c = 0; c < 4; c++) begin : g_tap_c
    for (genvar j = 0; j < 4; j++) begin : g_tap_j
      assign e_taps[4 * c + j] = e_entries[c][(31 - 8 * j) * 32 +: 32];
    end
  end

  assign e_tap = e_taps[step_pipe[2][3:0]];

  always_comb begin
    a_re = in_re;
    a_im = in_im;
    b_re = in_re;
    b_im = in_im;
    if (fe_pipe[2]) begin
      a_re = e_tap[15:0];
      a_im = e_tap[31:16];
      b_re = spath_dout[15:0];
      b_im = spath_dout[31:16];
    end else if (up_pipe[2]) begin
      a_re = f_re[step_pipe[2][3]];
      a_im = f_im[step_pipe[2][3]];
      b_re = hist_dout[15:0];
      b_im = hist_dout[31:16];
    end
  end

  // phases 0 to 3 multiply ar*br, ai*bi, ai*br, ar*bi; the power uses phases 0 and 1
  assign q_operand = q_pipe[2] | {1'b0, in_second};

  always_ff @(posedge gclk) begin
    op_a <= q_operand[0] ^ q_operand[1] ? a_im : a_re;
    op_b <= q_operand[0] ? b_im : b_re;
  end

  // stages 3 and 4: multiplier
  nlms_mult u_mult (
    .clk     (gclk),
    .a       (op_a),
    .b       (op_b),
    .product (product)
  );

  // stage 5: phase 1 gives re(a * conj(b)) and phase 3 im(a * conj(b)); the extra low bit
  // carries the +1 of the subtraction into one adder
  assign addend = q_pipe[5][1] ? ~33'(product) : 33'(product);
  assign g_sum = {33'(held), 1'b1} + {addend, q_pipe[5][1]};

  always_ff @(posedge gclk) begin
    held <= product;
    g_q <= g_sum[33:1];
  end

  // stage 6: accumulate, shift for the update, power difference
  assign first_term = step_pipe[6][3:0] == 4'd0;
  assign acc_sum = (first_term ? ROUND_HALF : (q_pipe[6][1] ? acc_im : acc_re)) + 37'(g_q);
  assign diff = $signed({1'b0, g_q[31:0]}) - $signed({2'b00, p_head});

  always_ff @(posedge gclk) begin
    if (fe_done_6 && !q_pipe[6][1]) begin
      acc_re <= acc_sum;
    end
    if (fe_done_6 && q_pipe[6][1]) begin
      acc_im <= acc_sum;
    end
    shifted_q <= $signed({g_q, 1'b0}) >>> shift_amount[step_pipe[6][5:4]];
    diff_q <= diff[32:4];
  end

  // stage 7: filtered error, weight result, new power
  assign last_term = step_pipe[7][3:0] == 4'd15;

  always_ff @(posedge gclk) begin
    if (fe_done_7 && last_term && !q_pipe[7][1]) begin
      f_re[step_pipe[7][4]] <= sat16(acc_re);
    end
    if (fe_done_7 && last_term && q_pipe[7][1]) begin
      f_im[step_pipe[7][4]] <= sat16(acc_im);
    end
  end

  // w - rnd(g, d) = w + ~(g >>> d) + !g[d-1], the carry-in entering through the extra low bit
  assign w_old = q_pipe[7][1] ? wim_dout : wre_dout;
  assign w_sum = {34'(w_old), 1'b1} + {~34'($signed(shifted_q[33:1])), ~shifted_q[0]};

  // the sum is saturated on its way into port 0, which takes it at the third edge after the read
  always_comb begin
    wb_data = wb_sum[31:0];
    if (wb_sum[33:31] != 3'b000 && wb_sum[33:31] != 3'b111) begin
      wb_data = wb_sum[33] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  // the clear walks wb_addr over every word with wb_sum still at zero
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wb_sum <= '0;
      wb_addr <= '0;
      wb_we_re <= 1'b0;
      wb_we_im <= 1'b0;
    end else begin
      if (up_done_7) begin
        wb_sum <= w_sum[34:1];
      end
      wb_addr <= clearing ? wb_addr + 9'd1 : weight_word(step_pipe[7]);
      wb_we_re <= up_done_7 && !q_pipe[7][1];
      wb_we_im <= up_done_7 && q_pipe[7][1];
    end
  end

  // power P[r][k] below 2**31, since each step closes at most the floor of 1/16 of the gap to
  // a square sum of at most 2**31; the shift code max(bitlen(P), 24) - 24 is therefore 0 to 7
  assign p_head = p_entries[991:961];
  assign p_new = {2'b00, p_head} + 33'(diff_q);

  always_comb begin
    p_code = 3'd0;
    for (int bit_index = 24; bit_index < 31; bit_index++) begin
      if (p_new[bit_index]) begin
        p_code = 3'(bit_index - 23);
      end
    end
  end

  nlms_ring #(
    .WIDTH (31),
    .DEPTH (32)
  ) u_power (
    .clk     (clk_core_root),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (p_shift),
    .din     (p_new[30:0]),
    .entries (p_entries)
  );

  assign l_shift = p_shift | rotate_event;
  assign l_din = rotate_event ? l_entries[95:93] : p_code;

  nlms_ring #(
    .WIDTH (3),
    .DEPTH (32)
  ) u_code (
    .clk     (clk_core_root),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (l_shift),
    .din     (l_din),
    .entries (l_entries)
  );

  // error history: e[c][k][m-d] sits in entry 8d+7-k between blocks
  for (genvar c = 0; c < 4; c++) begin : g_error
    assign e_shift[c] = rotating | (in_valid & in_ch == 3'(4 + c));
    assign e_din[c] = rotating ? e_entries[c][1023:992] : {in_im, in_re};

    nlms_ring #(
      .WIDTH (32),
      .DEPTH (32)
    ) u_ring (
      .clk     (clk_core_root),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .shift   (e_shift[c]),
      .din     (e_din[c]),
      .entries (e_entries[c])
    );
  end

  // transform reads
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_q1 <= 1'b0;
      rd_q2 <= 1'b0;
    end else begin
      rd_q1 <= serving & wts_rd_req;
      rd_q2 <= rd_q1;
    end
  end

  assign wts_rd_valid = rd_q2;
  assign wts_rd_re = wre_dout;
  assign wts_rd_im = wim_dout;

  function automatic logic signed [15:0] sat16(input logic signed [36:0] value);
    if (value[36:30] == 7'h00 || value[36:30] == 7'h7F) begin
      return value[30:15];
    end
    return value[36] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  function automatic logic [8:0] weight_word(input logic [5:0] step);
    return {step[5:3], band_late, step[2:0]};
  endfunction

  // the schedule reads each weight once a block and never inside the window of its own write
  always @(posedge gclk) begin
    if (rst_n && wre_read && !serving) begin
      assert (!(up_pipe[6] && q_pipe[6] == 2'd1 && weight_word(step_pipe[6]) == weight_raddr));
      assert (!(up_pipe[7] && q_pipe[7] == 2'd1 && weight_word(step_pipe[7]) == weight_raddr));
      assert (!(wb_we_re && wb_addr == weight_raddr));
    end
    if (rst_n && wim_read && !serving) begin
      assert (!(up_pipe[6] && q_pipe[6] == 2'd3 && weight_word(step_pipe[6]) == weight_raddr));
      assert (!(up_pipe[7] && q_pipe[7] == 2'd3 && weight_word(step_pipe[7]) == weight_raddr));
      assert (!(wb_we_im && wb_addr == weight_raddr));
    end
    if (rst_n && serving) begin
      assert (!(wb_we_re || wb_we_im));
    end
  end

endmodule
