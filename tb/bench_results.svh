int passed = 0;
int failed = 0;

task automatic report(input string name, input bit ok, input string detail);
  if (ok) begin
    passed++;
    $display("PASS %s %s", name, detail);
  end else begin
    failed++;
    $display("FAIL %s %s", name, detail);
  end
endtask

bit finished = 1'b0;

// the caller stops here, since $finish ends the run only after this time step
task automatic finish();
  if (finished) begin
    forever #1000;
  end
  finished = 1'b1;
  $display("%0d passed, %0d failed", passed, failed);
  if (failed == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL");
  end
  $finish;
  forever #1000;
endtask
