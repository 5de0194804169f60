module tapload (
  input  logic        clk_fir_root,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tap_valid,
  input  logic [17:0] tap_rdata,
  output logic        tap_pop,

  output logic        tw_en,
  output logic [1:0]  tw_ram,
  output logic        tw_half,
  output logic [7:0]  tw_addr,
  output logic [15:0] tw_data,

  output logic        active_bank,
  output logic        init_done,
  input  logic        swap_check,
  input  logic        swap_parity,
  input  logic        swap_expected,
  input  logic        block_parity,
  input  logic        check_due,
  output logic [15:0] overrun_count,
  output logic [15:0] swap_count,
  output logic        busy
);

  logic        clk;
  logic        clearing;
  logic [10:0] clear_index;
  logic        filling;
  logic        complete;
  logic        set_parity;
  logic [9:0]  tap_count;

  logic        taken;
  logic        first;
  logic        set_ends;
  logic        ends_late;
  logic        swap_hit;
  logic        write_tap;
  logic [9:0]  write_index;

  // unit clock; a complete set waiting for its swap needs no clock
  assign busy = clearing | tw_en | tap_pop | swap_check | (tap_valid & ~complete);

  clock_gate u_gate (
    .clk     (clk_fir_root),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (clk)
  );

  // the check ends the set of its own parity: swapped in when complete, abandoned when late.
  // a set of the other parity belongs to the next check and is kept. no word is taken while
  // a complete set waits, so a swap never meets a tap write.
  assign taken = tap_pop & tap_valid;
  assign first = tap_rdata[16];
  assign set_ends = swap_check & (set_parity == swap_parity);

  // A set tagged with the parity of a block whose check has been made, and
  // that is still being received, came from the block two before. Waiting
  // for the next check of its parity would hold the tap FIFO and the core
  // until periods that the core can no longer take, so it is abandoned as it
  // completes.
  assign ends_late = (set_parity == block_parity) & ~check_due;
  assign swap_hit = set_ends & complete;
  assign write_tap = taken & (first | (filling & ~set_ends));
  assign write_index = first ? 10'd0 : tap_count;

  // set state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      complete <= 1'b0;
      set_parity <= 1'b0;
      tap_count <= 10'd0;
    end else begin
      if (set_ends) begin
        filling <= 1'b0;
        complete <= 1'b0;
      end
      if (write_tap) begin
        tap_count <= write_index + 10'd1;
        filling <= write_index != 10'd1023;
        complete <= (write_index == 10'd1023) & ~ends_late;
      end
      if (taken & first) begin
        set_parity <= tap_rdata[17];
      end
    end
  end

  // fifo read, at most every other cycle because the pop is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pop <= 1'b0;
    end else begin
      tap_pop <= init_done & tap_valid & ~tap_pop & ~complete;
    end
  end

  // bank swap and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      overrun_count <= 16'd0;
      swap_count <= 16'd0;
    end else if (swap_check) begin
      if (swap_hit) begin
        active_bank <= ~active_bank;
        swap_count <= swap_count + 16'd1;
      end else if (swap_expected) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  // clear both banks of all four rams, then write taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= 11'd0;
      init_done <= 1'b0;
      tw_en <= 1'b0;
      tw_ram <= 2'd0;
      tw_half <= 1'b0;
      tw_addr <= 8'd0;
      tw_data <= 16'd0;
    end else if (clearing) begin
      tw_en <= 1'b1;
      tw_ram <= clear_index[10:9];
      tw_half <= clear_index[8];
      tw_addr <= clear_index[7:0];
      tw_data <= 16'd0;
      clear_index <= clear_index + 11'd1;
      if (clear_index == 11'd2047) begin
        clearing <= 1'b0;
      end
    end else begin
      init_done <= 1'b1;
      tw_en <= write_tap;
      if (write_tap) begin
        tw_ram <= write_index[9:8];
        tw_half <= write_index[7];
        tw_addr <= {~active_bank, write_index[6:0]};
        tw_data <= tap_rdata[15:0];
      end
    end
  end

endmodule
