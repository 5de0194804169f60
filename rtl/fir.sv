module fir #(
  parameter int LANES = 8
) (
  input  logic        clk_fir_aon,
  input  logic        clk_fir_root,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] smp_in_data,
  input  logic [2:0]  smp_in_ch,
  input  logic        smp_in_valid,

  output logic [23:0] anc_out_data,
  output logic        anc_out_ch,
  output logic        anc_out_valid,
  input  logic        mute,

  output logic        smp_push,
  output logic [20:0] smp_wdata,
  input  logic        smp_space,

  input  logic        tw_en,
  input  logic [1:0]  tw_ram,
  input  logic        tw_half,
  input  logic [7:0]  tw_addr,
  input  logic [15:0] tw_data,
  input  logic        active_bank,
  input  logic        tap_init_done,

  output logic        swap_check,
  output logic        block_parity,
  output logic        check_due,
  output logic        swap_parity,
  output logic        swap_expected,
  output logic [15:0] drop_count,
  output logic        init_done,
  output logic        busy
);

  // the memories feed exactly four samples and eight taps a cycle
  if (LANES != 8) begin : g_lanes_check
    $fatal(1, "fir: LANES must be 8, the lane map needs one lane per reference and speaker");
  end

  logic clk;
  logic capture_clk;

  logic [23:0] capture_data;
  logic [2:0]  capture_ch;
  logic        capture_valid;
  logic [16:0] capture_rounded;
  logic [15:0] capture_sample;

  logic        period_good;
  logic [2:0]  next_ch;
  logic [15:0] period_word [8];
  logic        word_open;
  logic        word_in_order;
  logic        word_store;
  logic        accept_ref;
  logic        period_complete;
  logic        drop_event;

  logic        clearing;
  logic [7:0]  clear_addr;
  logic [6:0]  hist_wp;
  logic [6:0]  hist_slot;
  logic [6:0]  tap_index;
  logic        running;
  logic        mute_q;
  logic        write_high;
  logic        reading;
  logic [5:1]  burst_valid;
  logic        acc_en;
  logic        acc_first;
  logic        sum_en;
  logic        sum_ready;
  logic        mute_wait1;
  logic        mute_wait2;
  logic        send_first;
  logic        send_second;

  logic [3:0]  period_count;
  logic        parity;
  logic [1:0]  blocks_done;
  logic [2:0]  push_ch;

  logic        hist_en0;
  logic        hist_we0;
  logic [7:0]  hist_addr0;
  logic [31:0] hist_din0;
  logic [31:0] hist_dout0;
  logic [31:0] hist_dout1;
  logic [31:0] tap_word [4];
  logic [3:0]  tap_en0;
  logic [3:0]  tap_wmask0;
  logic [7:0]  tap_addr1;

  logic [15:0] sample [4];
  logic [7:0]  booth_neg [4];
  logic [7:0]  booth_one [4];
  logic [7:0]  booth_two [4];
  logic [39:0] lane_acc [8];
  logic [41:0] speaker_lane [4];
  logic [41:0] level1_sum;
  logic [41:0] level1_carry;
  logic [41:0] level2_sum;
  logic [41:0] level2_carry;
  logic [41:0] level3_sum;
  logic [41:0] level3_carry;
  logic [41:0] speaker_total;
  logic [41:7] speaker_sum;
  logic [23:0] out_sample;

  // sample capture, clocked only by a valid word
  clock_gate u_capture_gate (
    .clk     (clk_fir_aon),
    .en      (smp_in_valid),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= smp_in_data;
    capture_ch <= smp_in_ch;
  end

  // The valid sample's clock opens while a word is offered or the sample is
  // still set, so it sees the valid fall, and stays closed in idle, where an
  // always-on clock pin and its balancing cells drew power for nothing (the
  // idle-ratio miss of runs record 14). With the gate closed the sample is 0
  // and would load 0.
  logic valid_next;
  logic valid_clk;

  assign valid_next = smp_in_valid & init_done;

  clock_gate u_valid_gate (
    .clk     (clk_fir_aon),
    .en      (valid_next | capture_valid),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= valid_next;
    end
  end

  // unit clock; a pulse output keeps it for the edge that ends the pulse
  assign busy = capture_valid | ~init_done | running | smp_push | anc_out_valid;

  clock_gate u_gate (
    .clk     (clk_fir_root),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (clk)
  );

  // stored sample format
  assign capture_rounded = 17'(($signed(capture_data) + 25'sd128) >>> 8);
  assign capture_sample = (capture_rounded[16] != capture_rounded[15]) ? {capture_rounded[16], {15{capture_rounded[15]}}}
                                                                       : capture_rounded[15:0];

  // framing
  assign word_open = capture_valid & (capture_ch == 3'd0);
  assign word_in_order = capture_valid & period_good & (capture_ch == next_ch) & (capture_ch != 3'd0);
  assign word_store = word_open | word_in_order;
  assign accept_ref = word_in_order & (capture_ch == 3'd3) & ~running;
  assign period_complete = word_in_order & (capture_ch == 3'd7);

  always_comb begin
    drop_event = 1'b0;
    if (word_open) begin
      drop_event = period_good & (next_ch != 3'd0);
    end else if (capture_valid & period_good) begin
      drop_event = (capture_ch != next_ch) | (capture_ch == 3'd3 & running) | (period_complete & ~smp_space);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_good <= 1'b0;
      next_ch <= 3'd0;
      drop_count <= 16'd0;
    end else begin
      if (word_open) begin
        period_good <= 1'b1;
        next_ch <= 3'd1;
      end else if (word_in_order & ~(capture_ch == 3'd3 & running)) begin
        next_ch <= next_ch + 3'd1;
      end else if (capture_valid) begin
        period_good <= 1'b0;
      end
      if (drop_event) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // period buffer; a slot is rewritten no earlier than the cycle after its push
  always_ff @(posedge clk) begin
    if (word_store) begin
      period_word[capture_ch] <= capture_sample;
    end
  end

  // history clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clearing <= 1'b0;
        end
      end
      if (~clearing & tap_init_done) begin
        init_done <= 1'b1;
      end
    end
  end

  // burst control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_wp <= 7'd0;
      hist_slot <= 7'd0;
      tap_index <= 7'd0;
      running <= 1'b0;
      mute_q <= 1'b0;
      write_high <= 1'b0;
      reading <= 1'b0;
      burst_valid <= '0;
      sum_ready <= 1'b0;
      mute_wait1 <= 1'b0;
      mute_wait2 <= 1'b0;
      send_second <= 1'b0;
    end else begin
      if (accept_ref) begin
        hist_wp <= hist_wp + 7'd1;
        hist_slot <= hist_wp;
        running <= 1'b1;
        mute_q <= mute;
      end
      write_high <= accept_ref;
      mute_wait1 <= accept_ref & mute;
      mute_wait2 <= mute_wait1;

      if (write_high & ~mute_q) begin
        reading <= 1'b1;
      end else if (reading & (tap_index == 7'd127)) begin
        reading <= 1'b0;
      end
      if (reading) begin
        tap_index <= tap_index + 7'd1;
        hist_slot <= hist_slot - 7'd1;
      end

      // 1 read issued, 2 data registered, 3 partial product, 4 product, 5 accumulated
      burst_valid <= {burst_valid[4:1], reading};
      sum_ready <= sum_en;

      if (send_first) begin
        send_second <= 1'b1;
      end else if (send_second) begin
        send_second <= 1'b0;
        running <= 1'b0;
      end
    end
  end

  assign acc_en = burst_valid[4];
  assign acc_first = burst_valid[4] & ~burst_valid[5];
  assign sum_en = burst_valid[5] & ~burst_valid[4];
  assign send_first = sum_ready | mute_wait2;

  // fullband history, refs 0 and 1 low, refs 2 and 3 high. the first write goes out straight
  // from the framing decision so that the reads can start two cycles after channel 3 is taken.
  always_comb begin
    hist_en0 = 1'b1;
    hist_we0 = 1'b1;
    hist_addr0 = {1'b0, hist_slot};
    hist_din0 = {period_word[1], period_word[0]};
    if (clearing) begin
      hist_addr0 = clear_addr;
      hist_din0 = 32'd0;
    end else if (accept_ref) begin
      hist_addr0 = {1'b0, hist_wp};
    end else if (write_high) begin
      hist_addr0 = {1'b1, hist_slot};
      hist_din0 = {period_word[3], period_word[2]};
    end else begin
      hist_we0 = 1'b0;
      hist_en0 = reading;
    end
  end

  sram_256x32 u_hist (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_fir_root),
    .en0     (hist_en0),
    .we0     (hist_we0),
    .wmask0  (4'b1111),
    .addr0   (hist_addr0),
    .din0    (hist_din0),
    .dout0   (hist_dout0),
    .clk1    (clk_fir_root),
    .en1     (reading),
    .addr1   ({1'b1, hist_slot}),
    .dout1   (hist_dout1)
  );

  // tap banks, written by tapload on port 0
  assign tap_wmask0 = tw_half ? 4'b1100 : 4'b0011;
  assign tap_addr1 = {active_bank, tap_index};

  for (genvar r = 0; r < 4; r++) begin : g_tap_en
    assign tap_en0[r] = tw_en & (tw_ram == r);
  end

  sram_256x32 u_tap0 (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_fir_root),
    .en0     (tap_en0[0]),
    .we0     (1'b1),
    .wmask0  (tap_wmask0),
    .addr0   (tw_addr),
    .din0    ({tw_data, tw_data}),
    .dout0   (),
    .clk1    (clk_fir_root),
    .en1     (reading),
    .addr1   (tap_addr1),
    .dout1   (tap_word[0])
  );

  sram_256x32 u_tap1 (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_fir_root),
    .en0     (tap_en0[1]),
    .we0     (1'b1),
    .wmask0  (tap_wmask0),
    .addr0   (tw_addr),
    .din0    ({tw_data, tw_data}),
    .dout0   (),
    .clk1    (clk_fir_root),
    .en1     (reading),
    .addr1   (tap_addr1),
    .dout1   (tap_word[1])
  );

  sram_256x32 u_tap2 (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_fir_root),
    .en0     (tap_en0[2]),
    .we0     (1'b1),
    .wmask0  (tap_wmask0),
    .addr0   (tw_addr),
    .din0    ({tw_data, tw_data}),
    .dout0   (),
    .clk1    (clk_fir_root),
    .en1     (reading),
    .addr1   (tap_addr1),
    .dout1   (tap_word[2])
  );

  sram_256x32 u_tap3 (
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clk0    (clk_fir_root),
    .en0     (tap_en0[3]),
    .we0     (1'b1),
    .wmask0  (tap_wmask0),
    .addr0   (tw_addr),
    .din0    ({tw_data, tw_data}),
    .dout0   (),
    .clk1    (clk_fir_root),
    .en1     (reading),
    .addr1   (tap_addr1),
    .dout1   (tap_word[3])
  );

  // mac lanes, lane 2r+s for reference r and speaker s
  assign sample[0] = hist_dout0[15:0];
  assign sample[1] = hist_dout0[31:16];
  assign sample[2] = hist_dout1[15:0];
  assign sample[3] = hist_dout1[31:16];

  for (genvar r = 0; r < 4; r++) begin : g_ref
    fir_booth u_booth (
      .sample (sample[r]),
      .neg    (booth_neg[r]),
      .one    (booth_one[r]),
      .two    (booth_two[r])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fir_lane u_lane (
      .clk       (clk),
      .booth_neg (booth_neg[lane / 2]),
      .booth_one (booth_one[lane / 2]),
      .booth_two (booth_two[lane / 2]),
      .tap       (tap_word[lane / 2][16 * (lane % 2) +: 16]),
      .acc_en    (acc_en),
      .acc_first (acc_first),
      .acc       (lane_acc[lane])
    );
  end

  // one speaker sum a cycle, speaker 0 first, with the rounding constant of the final shift
  for (genvar r = 0; r < 4; r++) begin : g_speaker_lane
    assign speaker_lane[r] = 42'($signed(sum_ready ? lane_acc[2 * r + 1] : lane_acc[2 * r]));
  end

  assign level1_sum = speaker_lane[0] ^ speaker_lane[1] ^ speaker_lane[2];
  assign level1_carry = ((speaker_lane[0] & speaker_lane[1]) | (speaker_lane[0] & speaker_lane[2])
                       | (speaker_lane[1] & speaker_lane[2])) << 1;
  assign level2_sum = level1_sum ^ level1_carry ^ speaker_lane[3];
  assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & speaker_lane[3])
                       | (level1_carry & speaker_lane[3])) << 1;
  assign level3_sum = level2_sum ^ level2_carry ^ 42'd64;
  assign level3_carry = ((level2_sum & level2_carry) | ((level2_sum | level2_carry) & 42'd64)) << 1;

  assign speaker_total = level3_sum + level3_carry;

  always_ff @(posedge clk) begin
    if (sum_en | sum_ready) begin
      speaker_sum <= speaker_total[41:7];
    end
  end

  assign out_sample = (speaker_sum[41:30] == {12{speaker_sum[41]}}) ? speaker_sum[30:7]
                                                                      : {speaker_sum[41], {23{~speaker_sum[41]}}};

  // anti-noise port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anc_out_valid <= 1'b0;
      anc_out_ch <= 1'b0;
      anc_out_data <= 24'd0;
    end else begin
      anc_out_valid <= send_first | send_second;
      if (send_first | send_second) begin
        anc_out_ch <= send_second;
        anc_out_data <= mute_q ? 24'd0 : out_sample;
      end
    end
  end

  // blocks and the swap check
  assign block_parity = parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= 4'd0;
      parity <= 1'b0;
      blocks_done <= 2'd0;
      check_due <= 1'b0;
      swap_check <= 1'b0;
      swap_parity <= 1'b0;
      swap_expected <= 1'b0;
    end else begin
      swap_check <= accept_ref & check_due;
      if (accept_ref & check_due) begin
        check_due <= 1'b0;
        swap_parity <= parity;
        swap_expected <= blocks_done[1];
      end
      if (period_complete & smp_space) begin
        period_count <= period_count + 4'd1;
        if (period_count == 4'd15) begin
          parity <= ~parity;
          check_due <= 1'b1;
          if (~blocks_done[1]) begin
            blocks_done <= blocks_done + 2'd1;
          end
        end
      end
    end
  end

  // sample fifo push, eight words in consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_push <= 1'b0;
      smp_wdata <= 21'd0;
      push_ch <= 3'd0;
    end else begin
      if (period_complete & smp_space) begin
        smp_push <= 1'b1;
        smp_wdata <= {period_count == 4'd0, parity, 3'd0, period_word[0]};
        push_ch <= 3'd1;
      end else if (push_ch != 3'd0) begin
        smp_push <= 1'b1;
        smp_wdata[20] <= 1'b0;
        smp_wdata[18:0] <= {push_ch, period_word[push_ch]};
        push_ch <= push_ch + 3'd1;
      end else begin
        smp_push <= 1'b0;
      end
    end
  end

endmodule
