module clock_monitor (
  input  logic clk,
  input  int   min_width_ps,
  input  logic restart,
  input  logic check_unknown,
  output int   count,
  output int   short_count,
  output int   unknown_count,
  output int   min_high_ps,
  output int   min_low_ps
);

  realtime rose_at = -1.0;
  realtime fell_at = -1.0;
  int      width_ps;

  initial begin
    count = 0;
    short_count = 0;
    unknown_count = 0;
    min_high_ps = 32'h7fffffff;
    min_low_ps = 32'h7fffffff;
  end

  always @(posedge restart) begin
    min_high_ps = 32'h7fffffff;
    min_low_ps = 32'h7fffffff;
  end

  always @(posedge clk) begin
    count = count + 1;
    if (fell_at >= 0.0) begin
      width_ps = int'(($realtime - fell_at) * 1000.0);
      if (width_ps < min_low_ps) begin
        min_low_ps = width_ps;
      end
      if (width_ps < min_width_ps) begin
        short_count = short_count + 1;
        $display("FAIL %m: short low phase of %0d ps before %0.3f ns", width_ps, $realtime);
      end
    end
    rose_at = $realtime;
  end

  always @(negedge clk) begin
    if (rose_at >= 0.0) begin
      width_ps = int'(($realtime - rose_at) * 1000.0);
      if (width_ps < min_high_ps) begin
        min_high_ps = width_ps;
      end
      if (width_ps < min_width_ps) begin
        short_count = short_count + 1;
        $display("FAIL %m: short high phase of %0d ps before %0.3f ns", width_ps, $realtime);
      end
    end
    fell_at = $realtime;
  end

  always @(clk) begin
    if (check_unknown && clk !== 1'b0 && clk !== 1'b1) begin
      unknown_count = unknown_count + 1;
      $display("FAIL %m: clock is %b at %0.3f ns", clk, $realtime);
    end
  end

endmodule
