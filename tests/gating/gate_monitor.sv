module gate_monitor (
  input logic gclk
);

  int unsigned edges = 0;
  realtime     last_edge = 0.0;

  always @(posedge gclk) begin
    edges = edges + 1;
    last_edge = $realtime;
  end

  always @(gating_pkg::snapshot_request) begin
    gating_pkg::record($sformatf("%m"), edges, last_edge);
  end

endmodule
