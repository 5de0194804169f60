int seed;
int rng;
string test;
int errors;
int checks;

// the first ten errors are shown, and after them the first of each kind;
// the bench gives error_context, which may add its own count to each line
string kinds [$];

task automatic fail(input string what);
  string kind;
  bit known;
  errors++;
  kind = what;
  for (int i = 0; i < what.len(); i++) begin
    if (what[i] >= "0" && what[i] <= "9") begin
      kind = what.substr(0, i - 1);
      break;
    end
  end
  known = 1'b0;
  foreach (kinds[i]) begin
    if (kinds[i] == kind) begin
      known = 1'b1;
    end
  end
  if (!known) begin
    kinds.push_back(kind);
  end
  if (errors <= 10 || !known) begin
    $display("ERROR %0t ps%s: %s", $time, error_context(), what);
  end
endtask

// test and seed
task automatic start_test(input string default_test);
  if (!$value$plusargs("seed=%d", seed)) begin
    seed = 1;
  end
  if (!$value$plusargs("test=%s", test)) begin
    test = default_test;
  end
  rng = seed;
  void'($urandom(rng));
  errors = 0;
  checks = 0;
endtask

// verdict
task automatic finish_test(input string unit, input bit exercised);
  if (errors == 0 && exercised) begin
    $display("PASS %s %s seed %0d", unit, test, seed);
  end else begin
    $display("FAIL %s %s seed %0d: %0d errors", unit, test, seed, errors);
  end
  $finish;
endtask

task automatic watchdog(input string unit, input longint limit_ps);
  #(limit_ps);
  $display("FAIL %s %s seed %0d: watchdog", unit, test, seed);
  $finish;
endtask
