module sram_512x32 (
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  input  logic        clk1,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic        gclk0;
  logic        gclk1;
  logic        read0_q;
  logic        read1_q;
  logic [31:0] ram_dout0;
  logic [31:0] ram_dout1;

  // port clocks run for the access edge and the capture edge after it
  clock_gate u_gate0 (
    .clk     (clk0),
    .en      (en0 | read0_q),
    .test_en (scan_en),
    .gclk    (gclk0)
  );

  clock_gate u_gate1 (
    .clk     (clk1),
    .en      (en1 | read1_q),
    .test_en (scan_en),
    .gclk    (gclk1)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_ram (
    .clk0   (gclk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (ram_dout0),
    .clk1   (gclk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (ram_dout1)
  );

  // read data leaves the macro after the falling edge
  always_ff @(posedge gclk0 or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
    end else begin
      read0_q <= en0 & ~we0;
    end
  end

  always_ff @(posedge gclk0) begin
    if (read0_q) begin
      dout0 <= ram_dout0;
    end
  end

  always_ff @(posedge gclk1 or negedge rst_n) begin
    if (!rst_n) begin
      read1_q <= 1'b0;
    end else begin
      read1_q <= en1;
    end
  end

  always_ff @(posedge gclk1) begin
    if (read1_q) begin
      dout1 <= ram_dout1;
    end
  end

endmodule
