localparam real CORE_HALF_NS = 5.952;
localparam real FIR_HALF_NS = 6.7815;
localparam int  AXI_TIMEOUT = 5000;

// clocks, asynchronous to each other
always #(CORE_HALF_NS) clk_core = ~clk_core;

initial begin
  #3.1;
  forever #(FIR_HALF_NS) clk_fir = ~clk_fir;
end

// results
`include "bench_results.svh"

// axi4-lite master, driving 1 ns after a cfg_clk edge
task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                         output logic [1:0] resp);
  int cycles = 0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  @(posedge cfg_clk);
  #1;
  axi_awaddr = addr;
  axi_awvalid = 1'b1;
  axi_wdata = data;
  axi_wstrb = strb;
  axi_wvalid = 1'b1;
  axi_bready = 1'b1;
  forever begin
    @(posedge cfg_clk);
    if (axi_awvalid && axi_awready) aw_done = 1'b1;
    if (axi_wvalid && axi_wready) w_done = 1'b1;
    if (axi_bvalid && axi_bready) break;
    #1;
    axi_awvalid = !aw_done;
    axi_wvalid = !w_done;
    cycles++;
    if (cycles > AXI_TIMEOUT) begin
      report("axi_write", 1'b0, $sformatf("(write to %04x not finished)", addr));
      finish();
    end
  end
  resp = axi_bresp;
  #1;
  axi_awvalid = 1'b0;
  axi_wvalid = 1'b0;
  axi_bready = 1'b0;
endtask

task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
  int cycles = 0;
  bit ar_done = 1'b0;
  @(posedge cfg_clk);
  #1;
  axi_araddr = addr;
  axi_arvalid = 1'b1;
  axi_rready = 1'b1;
  forever begin
    @(posedge cfg_clk);
    if (axi_arvalid && axi_arready) ar_done = 1'b1;
    if (axi_rvalid && axi_rready) break;
    #1;
    axi_arvalid = !ar_done;
    cycles++;
    if (cycles > AXI_TIMEOUT) begin
      report("axi_read", 1'b0, $sformatf("(read of %04x not finished)", addr));
      finish();
    end
  end
  data = axi_rdata;
  resp = axi_rresp;
  #1;
  axi_arvalid = 1'b0;
  axi_rready = 1'b0;
endtask
