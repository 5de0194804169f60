module fbank (
  input  logic        clk_core_root,
  input  logic        rst_n,
  input  logic        fir_rst_in_core_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [20:0] smp_rdata,
  output logic        smp_pop,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic [2:0]  sb_ch,
  output logic [2:0]  sb_band,
  output logic [15:0] sb_re,
  output logic [15:0] sb_im,
  output logic        sb_block_done,
  output logic        sb_parity,
  output logic        blk_last_pop,

  output logic        busy
);

  function automatic logic [15:0] saturate(logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // sample word fields
  logic        word_block_start;
  logic        word_parity;
  logic [2:0]  word_ch;
  logic [15:0] word_data;

  assign word_block_start = smp_rdata[20];
  assign word_parity = smp_rdata[19];
  assign word_ch = smp_rdata[18:16];
  assign word_data = smp_rdata[15:0];

  // unit clock
  logic unit_clk;
  logic work;
  logic computing;
  logic commit;
  logic discard;

  assign work = smp_valid | computing | commit | sb_block_done | discard;
  assign busy = work;

  clock_gate u_unit_gate (
    .clk     (clk_core_root),
    .en      (work),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // framing
  logic       ready;
  logic [2:0] next_ch;
  logic       block_open;
  logic       block_parity;
  logic [3:0] period_count;
  logic       in_order;
  logic       period_end;
  logic       block_end;

  assign smp_pop = smp_valid & ready & ~computing & fir_rst_in_core_n;
  assign in_order = (word_ch == next_ch);
  assign period_end = smp_pop & in_order & (word_ch == 3'd7);
  assign block_end = period_end & block_open & (period_count == 4'd15);
  assign discard = ~fir_rst_in_core_n & ((next_ch != 3'd0) | block_open);
  assign sb_parity = block_parity;

  // next_ch is 0 while no period is open, and a channel 7 in order wraps it back to 0
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      next_ch <= 3'd0;
      block_open <= 1'b0;
      block_parity <= 1'b0;
      period_count <= 4'd0;
      commit <= 1'b0;
      blk_last_pop <= 1'b0;
    end else begin
      ready <= 1'b1;
      commit <= period_end;
      blk_last_pop <= block_end;
      if (!fir_rst_in_core_n) begin
        next_ch <= 3'd0;
        block_open <= 1'b0;
      end else if (smp_pop) begin
        if (word_ch == 3'd0) begin
          next_ch <= 3'd1;
          if (word_block_start) begin
            block_open <= 1'b1;
            block_parity <= word_parity;
            period_count <= 4'd0;
          end
        end else if (in_order) begin
          next_ch <= next_ch + 3'd1;
          if (period_end && block_open) begin
            period_count <= period_count + 4'd1;
            if (period_count == 4'd15) begin
              block_open <= 1'b0;
            end
          end
        end else begin
          next_ch <= 3'd0;
        end
      end
    end
  end

  // period buffer, one gate per word
  logic [7:0][15:0] period_word;

  genvar c;

  for (c = 0; c < 8; c++) begin : g_period
    logic        word_clk;
    logic [15:0] held;

    clock_gate u_gate (
      .clk     (clk_core_root),
      .en      (smp_pop & (word_ch == c)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= word_data;
    end

    assign period_word[c] = held;
  end

  // compute control
  logic       dft;
  logic       issuing;
  logic       issue_done;
  logic [4:0] step;
  logic [2:0] band;
  logic [2:0] ch;
  logic [4:0] twiddle;
  logic [1:0] outstanding;
  logic       rotate_tail;
  logic [4:0] rotate_count;
  logic [5:0] out_index;
  logic       acc_done;
  logic       issue;
  logic       issue_fold;
  logic       step_first;
  logic       step_last;
  logic       band_start;
  logic       rotate;
  logic       handshake;
  logic       transfer;
  logic       last_sample;

  // pipeline tags: r operands, m1 carry-save pairs, m2 products
  logic r_valid;
  logic m1_valid;
  logic m2_valid;
  logic acc_fold;
  logic r_fold;
  logic r_first;
  logic r_last;
  logic m1_fold;
  logic m1_first;
  logic m1_last;
  logic m2_fold;
  logic m2_first;
  logic m2_last;

  // a pass starts only with at most one band result unaccepted, so a finished band never waits in the accumulator;
  // band 0 waits for the fold store, whose writes run without a gap from 4 cycles after the fold pass starts
  assign issue = issuing | (computing & ~commit & ~issue_done & (outstanding != 2'd2) & ~(dft & acc_fold));
  assign issue_fold = issue & ~dft;
  assign step_first = (step == 5'd0);
  assign step_last = (step == 5'd31);
  assign band_start = issue & dft & step_first;
  assign rotate = issue_fold | rotate_tail;
  assign handshake = sb_valid & sb_ready;
  assign transfer = acc_done & (~sb_valid | sb_ready);
  assign last_sample = handshake & (out_index == 6'd63);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
      dft <= 1'b0;
      issuing <= 1'b0;
      issue_done <= 1'b0;
      step <= 5'd0;
      band <= 3'd0;
      ch <= 3'd0;
      twiddle <= 5'd0;
      outstanding <= 2'd0;
      rotate_tail <= 1'b0;
      rotate_count <= 5'd0;
      out_index <= 6'd0;
      acc_done <= 1'b0;
      sb_valid <= 1'b0;
      sb_block_done <= 1'b0;
      r_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      acc_fold <= 1'b0;
    end else begin
      if (block_end) begin
        computing <= 1'b1;
      end else if (last_sample) begin
        computing <= 1'b0;
        issue_done <= 1'b0;
      end

      // passes: a fold, then bands 0 to 7, for each channel
      if (issue) begin
        step <= step + 5'd1;
        issuing <= ~step_last;
        if (step_last) begin
          if (!dft) begin
            dft <= 1'b1;
          end else begin
            band <= band + 3'd1;
            if (band == 3'd7) begin
              dft <= 1'b0;
              ch <= ch + 3'd1;
              if (ch == 3'd7) begin
                issue_done <= 1'b1;
              end
            end
          end
        end
      end

      // twiddle index band * q mod 32, with q running down from 31
      if (issue_fold) begin
        twiddle <= 5'd0;
      end else if (issue) begin
        twiddle <= twiddle - {2'b00, band} - {4'b0000, step_last};
      end

      // the line turns 32 more times after the fold to come back into place
      if (issue_fold && step_last) begin
        rotate_tail <= 1'b1;
      end else if (rotate_tail) begin
        rotate_count <= rotate_count + 5'd1;
        if (rotate_count == 5'd31) begin
          rotate_tail <= 1'b0;
        end
      end

      outstanding <= outstanding + {1'b0, band_start} - {1'b0, handshake};

      r_valid <= issue;
      m1_valid <= r_valid;
      m2_valid <= m1_valid;
      acc_fold <= m2_valid & m2_fold;

      if (m2_valid && !m2_fold && m2_last) begin
        acc_done <= 1'b1;
      end else if (transfer) begin
        acc_done <= 1'b0;
      end

      sb_valid <= transfer | (sb_valid & ~sb_ready);
      sb_block_done <= last_sample;
      if (handshake) begin
        out_index <= out_index + 6'd1;
      end
    end
  end

  assign sb_ch = out_index[5:3];
  assign sb_band = out_index[2:0];

  // delay lines
  logic [7:0][15:0] line_near;
  logic [7:0][15:0] line_far;

  for (c = 0; c < 8; c++) begin : g_line
    fbank_line u_line (
      .clk      (clk_core_root),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .shift    (commit),
      .rotate   (rotate & (ch == c)),
      .sample   (period_word[c]),
      .tap_near (line_near[c]),
      .tap_far  (line_far[c])
    );
  end

  // coefficients
  logic [10:0] near_tap;
  logic [10:0] far_tap;
  logic [15:0] twiddle_cos;
  logic [15:0] twiddle_sin;

  fbank_coeffs u_coeffs (
    .fold_index    (~step),
    .near_tap      (near_tap),
    .far_tap       (far_tap),
    .twiddle_index (twiddle),
    .twiddle_cos   (twiddle_cos),
    .twiddle_sin   (twiddle_sin)
  );

  // fold store
  logic        fold_clk;
  logic [13:0] fold_word [32];
  logic [33:0] acc_re;
  logic [33:0] acc_im;

  clock_gate u_fold_gate (
    .clk     (clk_core_root),
    .en      (acc_fold | (issue & dft)),
    .test_en (scan_en),
    .gclk    (fold_clk)
  );

  // a fold value fits in 14 bits, so the saturation to 18 bits never acts
  always_ff @(posedge fold_clk) begin
    fold_word[0] <= acc_fold ? acc_re[26:13] : fold_word[31];
    for (int i = 1; i < 32; i++) begin
      fold_word[i] <= fold_word[i-1];
    end
  end

  // operands
  logic [15:0] mul0_a;
  logic [13:0] mul0_b;
  logic [15:0] mul1_a;
  logic [13:0] mul1_b;

  always_ff @(posedge unit_clk) begin
    r_fold <= ~dft;
    r_first <= step_first;
    r_last <= step_last;
    m1_fold <= r_fold;
    m1_first <= r_first;
    m1_last <= r_last;
    m2_fold <= m1_fold;
    m2_first <= m1_first;
    m2_last <= m1_last;
    if (dft) begin
      mul0_a <= twiddle_cos;
      mul0_b <= fold_word[31];
      mul1_a <= twiddle_sin;
      mul1_b <= fold_word[31];
    end else begin
      mul0_a <= line_near[ch];
      mul0_b <= {3'b000, near_tap};
      mul1_a <= line_far[ch];
      mul1_b <= {3'b000, far_tap};
    end
  end

  // multipliers
  logic [29:0] product0;
  logic [29:0] product1;

  fbank_mult u_mult0 (
    .clk          (unit_clk),
    .multiplicand (mul0_a),
    .multiplier   (mul0_b),
    .product      (product0)
  );

  fbank_mult u_mult1 (
    .clk          (unit_clk),
    .multiplicand (mul1_a),
    .multiplier   (mul1_b),
    .product      (product1)
  );

  // accumulators; a fold sums both products, a band pass accumulates one each
  logic [33:0] wide0;
  logic [33:0] wide1;
  logic [33:0] re_base;
  logic [33:0] re_round;
  logic [33:0] im_base;

  assign wide0 = {{4{product0[29]}}, product0};
  assign wide1 = {{4{product1[29]}}, product1};
  assign re_base = m2_fold ? wide1 : (m2_first ? 34'd0 : acc_re);
  assign re_round = m2_fold ? 34'd4096 : (m2_first ? 34'd65536 : 34'd0);
  assign im_base = m2_first ? 34'd65536 : acc_im;

  always_ff @(posedge unit_clk) begin
    if (m2_valid) begin
      acc_re <= wide0 + re_base + re_round;
    end
    if (m2_valid && !m2_fold) begin
      acc_im <= wide1 + im_base;
    end
    if (transfer) begin
      sb_re <= saturate(acc_re[33:17]);
      sb_im <= saturate(acc_im[33:17]);
    end
  end

endmodule
