module xform_store (
  input  logic        clk_core_root,
  input  logic        scan_en,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [39:0] write_data,
  input  logic [5:0]  read_address,
  output logic [39:0] read_data
);

  logic [39:0] words [64];

  // each word has its own gate on the root clock, so a write clocks 40 flops
  // and the store needs no enable multiplexers
  for (genvar i = 0; i < 64; i++) begin : g_word
    logic        word_clk;
    logic [39:0] value;

    clock_gate u_gate (
      .clk     (clk_core_root),
      .en      (write && write_address == 6'(i)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= write_data;
    end

    assign words[i] = value;
  end

  assign read_data = words[read_address];

endmodule
