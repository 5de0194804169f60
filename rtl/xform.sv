module xform (
  input  logic        clk_core_root,
  input  logic        rst_n,
  input  logic        fir_rst_in_core_n,
  input  logic        scan_en,

  input  logic        wts_ready,
  input  logic        wts_parity,
  output logic        wts_rd_req,
  output logic [8:0]  wts_rd_addr,
  input  logic        wts_rd_valid,
  input  logic [31:0] wts_rd_re,
  input  logic [31:0] wts_rd_im,
  output logic        xform_done,

  output logic        tap_push,
  output logic [17:0] tap_wdata,
  input  logic        tap_full,

  input  logic        blk_last_pop,
  output logic [19:0] block_cycles,
  output logic        busy
);

  localparam logic [3:0] LOAD   = 4'd0;
  localparam logic [3:0] STAGE2 = 4'd1;
  localparam logic [3:0] STAGE3 = 4'd2;
  localparam logic [3:0] PACK   = 4'd3;
  localparam logic [3:0] IFFT1  = 4'd4;
  localparam logic [3:0] IFFT2  = 4'd5;
  localparam logic [3:0] IFFT3  = 4'd6;
  localparam logic [3:0] IFFT4  = 4'd7;
  localparam logic [3:0] IFFT5  = 4'd8;
  localparam logic [3:0] IFFT6  = 4'd9;
  localparam logic [3:0] OUTPUT = 4'd10;
  localparam logic [3:0] FLUSH  = 4'd11;

  function automatic logic [5:0] reverse(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // store address of point 0..7 of a band's 8-point transform; points 0, 1,
  // 6 and 7 land on the bit-reversed address of their stacked bin, so the
  // pack step works in place, and the unused points fill bins 30 to 63
  function automatic logic [5:0] position(input logic [2:0] band, input logic [2:0] point);
    logic [5:0] base;
    logic [5:0] index;
    base = {1'b0, band, 2'b00};
    if (point < 3'd2) begin
      index = base + 6'(point);
    end else if (band == 3'd0) begin
      index = 6'd56 + 6'(point);
    end else if (point >= 3'd6) begin
      index = base + 6'(point) - 6'd8;
    end else begin
      index = base + 6'(point) + 6'd24;
    end
    return reverse(index);
  endfunction

  // second selects the b operand and the second result of butterfly op
  function automatic logic [5:0] address(input logic [3:0] phase, input logic [5:0] op, input logic second);
    case (phase)
      LOAD:    return position(op[4:2], {op[1:0], second});
      STAGE2:  return position(op[4:2], {op[1], second, op[0]});
      STAGE3:  return position(op[4:2], {second, op[1:0]});
      PACK:    return second ? reverse(6'd0 - op) : reverse(op);
      IFFT1:   return {op[4:0], second};
      IFFT2:   return {op[4:1], second, op[0]};
      IFFT3:   return {op[4:2], second, op[1:0]};
      IFFT4:   return {op[4:3], second, op[2:0]};
      IFFT5:   return {op[4], second, op[3:0]};
      default: return {second, op[4:0]};
    endcase
  endfunction

  // twiddle exp(2j pi index / 128) of each butterfly
  function automatic logic [6:0] twiddle_index(input logic [3:0] phase, input logic [5:0] op);
    case (phase)
      STAGE2:  return {op[0], op[0], 5'd0};
      STAGE3:  return {3'd0 - {1'b0, op[1:0]}, 4'd0};
      PACK:    return 7'(op) + 7'd32;
      IFFT2:   return {1'b0, op[0], 5'd0};
      IFFT3:   return {1'b0, op[1:0], 4'd0};
      IFFT4:   return {1'b0, op[2:0], 3'd0};
      IFFT5:   return {1'b0, op[3:0], 2'd0};
      IFFT6:   return {1'b0, op[4:0], 1'd0};
      default: return 7'd0;
    endcase
  endfunction

  // A negated slice inverts the word before the rounding add, since
  // (~v + 256) >> 9 is exactly -rnd(v, 9). Its lower clip is -(2**19 - 1),
  // the saturated negation of a slice clipped at -2**19.
  function automatic logic [19:0] weight_slice(input logic [31:0] value, input logic negate);
    logic signed [32:0] sum;
    logic signed [23:0] rounded;
    sum = $signed({value[31], value} ^ {33{negate}}) + 33'sd256;
    rounded = $signed(sum[32:9]);
    if (rounded > 24'sd524287) begin
      return 20'h7ffff;
    end else if (negate && rounded < -24'sd524287) begin
      return 20'h80001;
    end else if (rounded < -24'sd524288) begin
      return 20'h80000;
    end
    return rounded[19:0];
  endfunction

  function automatic logic [15:0] tap_value(input logic [19:0] value);
    logic signed [20:0] sum;
    logic signed [16:0] rounded;
    sum = $signed({value[19], value}) + 21'sd8;
    rounded = $signed(sum[20:4]);
    if (rounded > 17'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // rne(sum, shift) saturated to 20 bits
  function automatic logic [19:0] butterfly_result(input logic signed [21:0] sum, input logic shift);
    logic signed [21:0] rounded;
    rounded = sum;
    if (shift) begin
      rounded = sum >>> 1;
      if (sum[0] && sum[1]) begin
        rounded = rounded + 22'sd1;
      end
    end
    if (rounded > 22'sd524287) begin
      return 20'h7ffff;
    end else if (rounded < -22'sd524288) begin
      return 20'h80000;
    end
    return rounded[19:0];
  endfunction

  logic        clk;
  logic        gate_en;

  logic        active;
  logic [3:0]  phase;
  logic [2:0]  pair;
  logic [7:0]  count;
  logic [5:0]  received;
  logic [5:0]  written;
  logic        parity;
  logic        done_given;
  logic        pending;
  logic        pending_parity;
  logic        pending_tag;
  logic        active_tag;

  logic        measuring;
  logic        measure_wait;
  logic [19:0] measure_count;

  logic        slot_b_q;
  logic [9:1]  bslot_q;
  logic        bslot0;
  logic        out_primed;
  logic        half;
  logic        tap_valid;
  logic        tap_last;
  logic        wr_en_q;

  logic        abandon;
  logic [1:0]  owed;
  logic [1:0]  owed_next;
  logic [1:0]  skipped;
  logic        skip;
  logic        accept;
  logic        start;
  logic        load_take;
  logic [5:0]  ops;
  logic [6:0]  requested;
  logic        issuing;
  logic        phase_end;
  logic        tap_ready;
  logic        take_even;
  logic        take_odd;
  logic        block_end;
  logic        measure_full;

  logic [5:0]  rd_addr_q;
  logic        mask_re_q;
  logic        mask_im_q;
  logic [39:0] read_data;
  logic [39:0] rd_q;
  logic [39:0] b_q;
  logic [39:0] a_q;
  logic [39:0] a_d;
  logic [6:0]  tw_index_q;
  logic [15:0] mag_cos;
  logic [15:0] mag_sin;
  logic [15:0] mag_cos_q;
  logic [15:0] mag_sin_q;
  logic [1:0]  quadrant_q;
  logic signed [16:0] cos_q;
  logic signed [16:0] sin_q;
  logic signed [19:0] multiplicand;
  logic signed [16:0] factor;
  logic signed [36:0] product;
  logic signed [36:0] partial_q;
  logic signed [37:0] combined;
  logic signed [20:0] t_q;
  logic signed [19:0] operand;
  logic        halve_q;
  logic        pack_q;
  logic signed [21:0] sum_first;
  logic signed [21:0] sum_second;
  logic [19:0] result_first;
  logic [19:0] result_second;
  logic [19:0] first_re_q;
  logic [19:0] second_re_q;
  logic [19:0] second_im_q;
  logic [5:0]  wr_addr_q;
  logic [39:0] wr_data_q;
  logic [15:0] odd_q;

  // unit clock
  assign abandon = !fir_rst_in_core_n;
  assign measure_full = &measure_count;
  assign gate_en = busy | wts_ready | pending | blk_last_pop | xform_done
                 | (measuring & !measure_full) | (abandon & (active | measuring | owed != 2'd0));

  clock_gate u_gate (
    .clk     (clk_core_root),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (clk)
  );

  // a block that only waits on a full tap fifo lets the core clock stop
  assign busy = active & !((phase == OUTPUT || phase == FLUSH) && tap_valid && tap_full);

  // Blocks that the filterbank had completed when the fir side was reset still
  // update the weights, but their taps would reach tapload tagged for a block
  // count that has restarted. Their wts_ready is answered without a transform.
  always_comb begin
    owed_next = owed;
    if (blk_last_pop && !wts_ready && owed != 2'd3) begin
      owed_next = owed + 2'd1;
    end else if (wts_ready && !blk_last_pop && owed != 2'd0) begin
      owed_next = owed - 2'd1;
    end
  end
  assign skip = skipped != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 2'd0;
      skipped <= 2'd0;
    end else begin
      owed <= owed_next;
      if (abandon) begin
        skipped <= owed_next;
      end else if (wts_ready && skip) begin
        skipped <= skipped - 2'd1;
      end
    end
  end

  // block start and weight reads; words still in flight from an abandoned
  // block are not taken, because fewer words have been requested
  assign accept = wts_ready & !abandon & !skip;
  assign start = !active & !abandon & (pending | accept);
  assign requested = {count[7:2], 1'b0} + (count[1] ? 7'd2 : {6'd0, count[0]});
  assign load_take = active & wts_rd_valid & (phase == LOAD) & ({1'b0, received} < requested);
  assign ops = (phase == PACK) ? 6'd33 : 6'd32;
  assign issuing = active & (phase >= STAGE2) & (phase <= IFFT6) & (count < {ops, 2'b00});
  assign phase_end = active & (phase <= IFFT6) & (written == ops);

  // output side
  assign tap_ready = !tap_valid | !tap_full;
  assign take_odd = active & tap_ready & half;
  assign take_even = active & tap_ready & !half & (phase == OUTPUT) & out_primed;
  assign tap_push = tap_valid & !tap_full & !abandon;
  assign block_end = tap_push & tap_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= LOAD;
      pair <= 3'd0;
      count <= 8'd0;
      received <= 6'd0;
      parity <= 1'b0;
      done_given <= 1'b0;
      active_tag <= 1'b0;
      pending <= 1'b0;
      pending_parity <= 1'b0;
      pending_tag <= 1'b0;
      out_primed <= 1'b0;
      xform_done <= 1'b0;
      wts_rd_req <= 1'b0;
      wts_rd_addr <= 9'd0;
    end else begin
      xform_done <= 1'b0;
      wts_rd_req <= 1'b0;
      out_primed <= active & (phase == OUTPUT);

      if (abandon) begin
        active <= 1'b0;
        pending <= 1'b0;
        xform_done <= (active & !done_given) | pending | wts_ready;
      end else if (start) begin
        active <= 1'b1;
        phase <= LOAD;
        pair <= 3'd0;
        count <= 8'd0;
        received <= 6'd0;
        done_given <= 1'b0;
        parity <= pending ? pending_parity : wts_parity;
        active_tag <= pending ? pending_tag : measure_wait;
        pending <= pending & accept;
        pending_parity <= wts_parity;
        pending_tag <= measure_wait;
      end else begin
        if (wts_ready && skip) begin
          xform_done <= 1'b1;
        end

        if (accept) begin
          pending <= 1'b1;
          pending_parity <= wts_parity;
          pending_tag <= measure_wait;
        end

        if (active && phase == LOAD && count < 8'd128) begin
          wts_rd_req <= !count[1];
          wts_rd_addr <= {pair, count[6:4], !count[0], count[2], count[3]};
          count <= count + 8'd1;
        end

        if (load_take) begin
          received <= received + 6'd1;
          if (received == 6'd63 && pair == 3'd7) begin
            xform_done <= 1'b1;
            done_given <= 1'b1;
          end
        end

        if (issuing) begin
          count <= count + 8'd1;
        end

        if (phase_end) begin
          phase <= phase + 4'd1;
          count <= 8'd0;
        end

        if (take_even) begin
          count <= count + 8'd1;
          if (count == 8'd63) begin
            count <= 8'd0;
            received <= 6'd0;
            pair <= pair + 3'd1;
            phase <= (pair == 3'd7) ? FLUSH : LOAD;
          end
        end

        if (block_end) begin
          active <= 1'b0;
        end
      end
    end
  end

  // weights and store reads
  always_ff @(posedge clk) begin
    if (load_take) begin
      // conj(w) * (-1)**(band * i), with the band in received[5:3] and i[0] in received[2]
      rd_q <= {weight_slice(wts_rd_re, received[3] & received[2]), weight_slice(wts_rd_im, !(received[3] & received[2]))};
    end else begin
      rd_q[39:20] <= mask_re_q ? 20'd0 : read_data[39:20];
      rd_q[19:0] <= mask_im_q ? 20'd0 : read_data[19:0];
    end

    if (issuing && !count[1]) begin
      rd_addr_q <= address(phase, count[7:2], (phase != PACK) & !count[0]);
    end else if (phase_end) begin
      rd_addr_q <= 6'd0;
    end else if (take_even) begin
      rd_addr_q <= count[5:0] + 6'd1;
    end

    mask_re_q <= issuing & (phase == PACK) & (count[7:2] >= 6'd30);
    mask_im_q <= issuing & (phase == PACK) & (count[7:2] >= 6'd30 || count[7:2] == 6'd0);
    tw_index_q <= twiddle_index(phase, count[7:2]);
  end

  xform_store u_store (
    .clk_core_root (clk_core_root),
    .scan_en       (scan_en),
    .write         (wr_en_q),
    .write_address (wr_addr_q),
    .write_data    (wr_data_q),
    .read_address  (rd_addr_q),
    .read_data     (read_data)
  );

  // slot markers: bslot_q[n] is high n cycles after a b operand was read
  assign bslot0 = (phase == LOAD) ? load_take & !received[0] : slot_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_b_q <= 1'b0;
      bslot_q <= '0;
      wr_en_q <= 1'b0;
      written <= 6'd0;
    end else if (abandon) begin
      slot_b_q <= 1'b0;
      bslot_q <= '0;
      wr_en_q <= 1'b0;
      written <= 6'd0;
    end else begin
      slot_b_q <= issuing & (count[1:0] == 2'd0);
      bslot_q <= {bslot_q[8:1], bslot0};
      wr_en_q <= bslot_q[8] | bslot_q[9];
      if (phase_end) begin
        written <= 6'd0;
      end else if (bslot_q[9]) begin
        written <= written + 6'd1;
      end
    end
  end

  // twiddle lookup and quadrant
  xform_twiddle u_cos (
    .index     ({1'b0, tw_index_q[4:0]}),
    .magnitude (mag_cos)
  );

  xform_twiddle u_sin (
    .index     (6'd32 - {1'b0, tw_index_q[4:0]}),
    .magnitude (mag_sin)
  );

  always_ff @(posedge clk) begin
    mag_cos_q <= mag_cos;
    mag_sin_q <= mag_sin;
    quadrant_q <= tw_index_q[6:5];

    case (quadrant_q)
      2'd0: begin
        cos_q <= $signed({1'b0, mag_cos_q});
        sin_q <= $signed({1'b0, mag_sin_q});
      end
      2'd1: begin
        cos_q <= -$signed({1'b0, mag_sin_q});
        sin_q <= $signed({1'b0, mag_cos_q});
      end
      2'd2: begin
        cos_q <= -$signed({1'b0, mag_cos_q});
        sin_q <= -$signed({1'b0, mag_sin_q});
      end
      default: begin
        cos_q <= $signed({1'b0, mag_sin_q});
        sin_q <= -$signed({1'b0, mag_cos_q});
      end
    endcase
  end

  // operands
  always_ff @(posedge clk) begin
    if (bslot_q[1]) begin
      b_q <= rd_q;
    end
    if (bslot_q[2]) begin
      a_q <= rd_q;
    end
    if (bslot_q[4]) begin
      a_d <= a_q;
    end
  end

  // one multiplier, four products per butterfly:
  // b.re * cos, b.im * sin, b.re * sin, b.im * cos
  assign multiplicand = (bslot_q[2] | bslot_q[4]) ? $signed(b_q[39:20]) : $signed(b_q[19:0]);
  assign factor = (bslot_q[2] | bslot_q[5]) ? cos_q : sin_q;

  xform_mul u_mul (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (factor),
    .product      (product)
  );

  assign combined = bslot_q[5] ? 38'(partial_q) - 38'(product) : 38'(partial_q) + 38'(product);

  always_ff @(posedge clk) begin
    if (bslot_q[4] | bslot_q[6]) begin
      partial_q <= product;
    end
    if (bslot_q[5] | bslot_q[7]) begin
      t_q <= 21'((combined + 38'sd16384) >>> 15);
    end
  end

  // butterfly sums, real part then imaginary part; the phase flags lag the
  // phase by a cycle, which is well before the first sum of a phase
  assign operand = bslot_q[6] ? $signed(a_d[39:20]) : $signed(a_d[19:0]);
  assign sum_first = 22'(operand) + 22'(t_q);
  assign sum_second = (pack_q && bslot_q[8]) ? 22'(t_q) - 22'(operand) : 22'(operand) - 22'(t_q);
  assign result_first = butterfly_result(sum_first, halve_q);
  assign result_second = butterfly_result(sum_second, halve_q);

  always_ff @(posedge clk) begin
    halve_q <= phase == LOAD || phase == STAGE2 || phase == PACK;
    pack_q <= phase == PACK;

    if (bslot_q[6]) begin
      first_re_q <= result_first;
      second_re_q <= result_second;
    end
    if (bslot_q[8]) begin
      second_im_q <= result_second;
      wr_data_q <= {first_re_q, result_first};
    end else if (bslot_q[9]) begin
      wr_data_q <= {second_re_q, second_im_q};
    end
    if (bslot_q[8] | bslot_q[9]) begin
      wr_addr_q <= address(phase, written, bslot_q[9]);
    end
  end

  // taps out, two per store word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      tap_wdata <= 18'd0;
    end else if (abandon) begin
      half <= 1'b0;
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
    end else if (take_even) begin
      half <= 1'b1;
      tap_valid <= 1'b1;
      tap_last <= 1'b0;
      tap_wdata <= {parity, pair == 3'd0 && count == 8'd0, tap_value(rd_q[39:20])};
    end else if (take_odd) begin
      half <= 1'b0;
      tap_valid <= 1'b1;
      tap_last <= phase == FLUSH;
      tap_wdata <= {parity, 1'b0, odd_q};
    end else if (tap_ready) begin
      tap_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_even) begin
      odd_q <= tap_value(rd_q[19:0]);
    end
  end

  // block_cycles: blk_last_pop to the last tap push of the block whose weights follow it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      measure_wait <= 1'b0;
      measure_count <= 20'd0;
      block_cycles <= 20'd0;
    end else if (abandon) begin
      measuring <= 1'b0;
      measure_wait <= 1'b0;
    end else if (blk_last_pop && !measuring) begin
      measuring <= 1'b1;
      measure_wait <= 1'b1;
      measure_count <= 20'd0;
    end else if (measuring) begin
      if (!measure_full) begin
        measure_count <= measure_count + 20'd1;
      end
      if (accept) begin
        measure_wait <= 1'b0;
      end
      if (block_end && active_tag) begin
        measuring <= 1'b0;
        block_cycles <= measure_full ? measure_count : measure_count + 20'd1;
      end
    end
  end

endmodule
