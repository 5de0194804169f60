module async_fifo #(
  parameter int WIDTH = 18
) (
  input  logic             scan_en,

  input  logic             wr_root_clk,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_space,
  output logic             wr_pending,
  output logic             wr_take,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_pending,
  output logic             rd_take
);

  logic [15:0][WIDTH-1:0] mem;

  logic [4:0] wr_ptr;
  logic [4:0] wr_ptr_next;
  logic [4:0] wr_gray;
  logic [4:0] wr_rd_gray;
  logic [4:0] wr_rd_ptr;
  logic [4:0] wr_used_next;

  logic [4:0] rd_ptr;
  logic [4:0] rd_ptr_next;
  logic [4:0] rd_gray;
  logic [4:0] rd_wr_gray;

  // write side
  assign wr_take = wr_push & ~wr_full;
  assign wr_ptr_next = wr_ptr + {4'd0, wr_take};

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    sync_cell u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (wr_rd_gray[i])
    );
  end

  assign wr_rd_ptr[4] = wr_rd_gray[4];
  for (genvar i = 3; i >= 0; i--) begin : g_rd_bin
    assign wr_rd_ptr[i] = wr_rd_ptr[i+1] ^ wr_rd_gray[i];
  end

  assign wr_used_next = wr_ptr_next - wr_rd_ptr;
  assign wr_pending = wr_gray != wr_rd_gray;

  // full and space are held in reset so that nothing is pushed then
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      wr_full <= 1'b1;
      wr_space <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      wr_full <= wr_used_next[4];
      wr_space <= wr_used_next <= 5'd8;
    end
  end

  // each word has its own gate on the root clock, so only the word written is clocked
  for (genvar i = 0; i < 16; i++) begin : g_word
    logic             word_en;
    logic             word_clk;
    logic [WIDTH-1:0] word;

    assign word_en = wr_take & (wr_ptr[3:0] == i);

    clock_gate u_gate (
      .clk     (wr_root_clk),
      .en      (word_en),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign mem[i] = word;
  end

  // read side
  for (genvar i = 0; i < 5; i++) begin : g_wr_sync
    sync_cell u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (rd_wr_gray[i])
    );
  end

  assign rd_pending = rd_gray != rd_wr_gray;
  assign rd_take = rd_pending & (~rd_valid | rd_pop);
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else if (rd_take) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  // the word was written at least two read clocks before its pointer arrives
  always_ff @(posedge rd_clk) begin
    if (rd_take) begin
      rd_data <= mem[rd_ptr[3:0]];
    end
  end

endmodule
