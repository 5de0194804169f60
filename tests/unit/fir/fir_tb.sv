`timescale 1ns/1ps

module fir_tb;

  localparam int DEPTH = 1 << 15;
  localparam realtime HALF_PERIOD = 6.7815ns;
  localparam int LATENCY_LIMIT = 140;

  typedef logic [127:0] record_t;

  record_t words [DEPTH];
  record_t taps [DEPTH];
  record_t controls [DEPTH];
  record_t outputs [DEPTH];
  record_t pushes [DEPTH];
  record_t counts [DEPTH];
  record_t check_records [DEPTH];

  logic        clk_fir = 1'b0;
  logic        clk_fir_root;
  logic        rst_n = 1'b1;
  logic [23:0] smp_in_data = '0;
  logic [2:0]  smp_in_ch = '0;
  logic        smp_in_valid = 1'b0;
  logic        mute = 1'b0;
  logic        smp_space = 1'b1;

  logic [23:0] anc_out_data;
  logic        anc_out_ch;
  logic        anc_out_valid;
  logic        smp_push;
  logic [20:0] smp_wdata;
  logic        tap_valid;
  logic [17:0] tap_rdata;
  logic        tap_pop;
  logic        tw_en;
  logic [1:0]  tw_ram;
  logic        tw_half;
  logic [7:0]  tw_addr;
  logic [15:0] tw_data;
  logic        active_bank;
  logic        tap_init_done;
  logic        swap_check;
  logic        swap_parity;
  logic        swap_expected;
  logic        block_parity;
  logic        check_due;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;
  logic [15:0] swap_count;
  logic        init_done;
  logic        fir_busy;
  logic        tapload_busy;

  int segment = 0;
  int now = 0;
  int tap_index = 0;
  int out_index = 0;
  int push_index = 0;
  int check_index = 0;
  int checks_seen = 0;
  int check_outcome = -1;
  logic [15:0] swaps_before;
  logic [15:0] overruns_before;
  logic bank_before;
  int errors = 0;
  int samples_seen = 0;
  int pushes_seen = 0;
  int worst_latency = 0;
  bit in_traffic = 0;
  string case_dir;
  bit reset_test_enable = 0;
  logic test_enable;

  always #(HALF_PERIOD) clk_fir = ~clk_fir;

  // +reset_test_enable=1 raises the unit's test enable while rst_n is low, as the top level does outside shift
  initial void'($value$plusargs("reset_test_enable=%d", reset_test_enable));

  assign test_enable = reset_test_enable & ~rst_n;

  // root gate as the clock controller builds it
  clock_gate u_root_gate (
    .clk     (clk_fir),
    .en      (fir_busy | tapload_busy),
    .test_en (1'b0),
    .gclk    (clk_fir_root)
  );

  fir u_fir (
    .clk_fir_aon   (clk_fir),
    .clk_fir_root  (clk_fir_root),
    .rst_n         (rst_n),
    .scan_en       (test_enable),
    .smp_in_data   (smp_in_data),
    .smp_in_ch     (smp_in_ch),
    .smp_in_valid  (smp_in_valid),
    .anc_out_data  (anc_out_data),
    .anc_out_ch    (anc_out_ch),
    .anc_out_valid (anc_out_valid),
    .mute          (mute),
    .smp_push      (smp_push),
    .smp_wdata     (smp_wdata),
    .smp_space     (smp_space),
    .tw_en         (tw_en),
    .tw_ram        (tw_ram),
    .tw_half       (tw_half),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .active_bank   (active_bank),
    .tap_init_done (tap_init_done),
    .swap_check    (swap_check),
    .swap_parity   (swap_parity),
    .swap_expected (swap_expected),
    .block_parity  (block_parity),
    .check_due     (check_due),
    .drop_count    (drop_count),
    .init_done     (init_done),
    .busy          (fir_busy)
  );

  tapload u_tapload (
    .clk_fir_root  (clk_fir_root),
    .rst_n         (rst_n),
    .scan_en       (test_enable),
    .tap_valid     (tap_valid),
    .tap_rdata     (tap_rdata),
    .tap_pop       (tap_pop),
    .tw_en         (tw_en),
    .tw_ram        (tw_ram),
    .tw_half       (tw_half),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .active_bank   (active_bank),
    .init_done     (tap_init_done),
    .swap_check    (swap_check),
    .swap_parity   (swap_parity),
    .swap_expected (swap_expected),
    .block_parity  (block_parity),
    .check_due     (check_due),
    .overrun_count (overrun_count),
    .swap_count    (swap_count),
    .busy          (tapload_busy)
  );

  function automatic int field_segment(record_t r);
    return int'(r[127:120]);
  endfunction

  function automatic int field_edge(record_t r);
    return int'(r[119:88]);
  endfunction

  function automatic int field_aux(record_t r);
    return int'(r[87:56]);
  endfunction

  function automatic int field_kind(record_t r);
    return int'(r[55:48]);
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR segment %0d edge %0d: %s", segment, now - 1, text);
    end
  endtask

  // tap fifo source, first-word fall-through; a fir reset empties it
  assign tap_valid = in_traffic && field_segment(taps[tap_index]) == segment && field_edge(taps[tap_index]) <= now;
  assign tap_rdata = taps[tap_index][17:0];

  always @(posedge clk_fir_root) begin
    if (tap_pop && tap_valid) begin
      tap_index <= tap_index + 1;
    end
  end

`ifndef NETLIST
  // ram port gates pass each access edge, the capture edge after a read and
  // every edge with the test enable high, and no other edge
  localparam int PORTS = 10;

  logic [PORTS-1:0] port_clock;
  logic [PORTS-1:0] port_access;
  logic [PORTS-1:0] port_read;
  logic [PORTS-1:0] read_before = '0;
  int port_edges = 0;
  int test_enable_edges = 0;

  assign port_clock = {u_fir.u_tap3.gclk1, u_fir.u_tap3.gclk0, u_fir.u_tap2.gclk1, u_fir.u_tap2.gclk0,
                       u_fir.u_tap1.gclk1, u_fir.u_tap1.gclk0, u_fir.u_tap0.gclk1, u_fir.u_tap0.gclk0,
                       u_fir.u_hist.gclk1, u_fir.u_hist.gclk0};
  assign port_access = {u_fir.u_tap3.en1, u_fir.u_tap3.en0, u_fir.u_tap2.en1, u_fir.u_tap2.en0,
                        u_fir.u_tap1.en1, u_fir.u_tap1.en0, u_fir.u_tap0.en1, u_fir.u_tap0.en0,
                        u_fir.u_hist.en1, u_fir.u_hist.en0};
  assign port_read = {u_fir.u_tap3.en1, u_fir.u_tap3.en0 & ~u_fir.u_tap3.we0, u_fir.u_tap2.en1, u_fir.u_tap2.en0 & ~u_fir.u_tap2.we0,
                      u_fir.u_tap1.en1, u_fir.u_tap1.en0 & ~u_fir.u_tap1.we0, u_fir.u_tap0.en1, u_fir.u_tap0.en0 & ~u_fir.u_tap0.we0,
                      u_fir.u_hist.en1, u_fir.u_hist.en0 & ~u_fir.u_hist.we0};

  function automatic string port_name(int p);
    if (p < 2) return $sformatf("hist RAM port %0d", p);
    return $sformatf("tap%0d RAM port %0d", p / 2 - 1, p % 2);
  endfunction

  // enables are taken as the root edge samples them, the gated clocks just
  // after it. rst_n clears the read flag, so a reset between a read and its
  // capture edge drops that edge.
  always @(posedge clk_fir_root) begin : port_gates
    logic [PORTS-1:0] expected;
    string problem;
    expected = port_access | (read_before & {PORTS{rst_n}}) | {PORTS{test_enable}};
    read_before = port_read & {PORTS{rst_n}};
    if (test_enable) test_enable_edges++;
    #0.1ns;
    for (int p = 0; p < PORTS; p++) begin
      if (port_clock[p] !== expected[p]) begin
        problem = expected[p] ? "missed an access, capture or test enable edge" : "clocked with no access, capture or test enable";
        fail($sformatf("%s %s", port_name(p), problem));
      end
      if (port_clock[p] === 1'b1) port_edges++;
    end
  end
`endif

  // first record of a segment; the end marker has segment 0xff
  function automatic int next_output(int from, int seg);
    int i = from;
    while (field_segment(outputs[i]) < seg) i++;
    return i;
  endfunction

  function automatic int next_push(int from, int seg);
    int i = from;
    while (field_segment(pushes[i]) < seg) i++;
    return i;
  endfunction

  function automatic int next_check(int from, int seg);
    int i = from;
    while (field_segment(check_records[i]) < seg) i++;
    return i;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      0: return "nothing";
      1: return "a swap";
      2: return "an overrun";
      default: return "an inconsistent change";
    endcase
  endfunction

  function automatic int next_tap(int from, int seg);
    int i = from;
    while (field_segment(taps[i]) < seg) i++;
    return i;
  endfunction

  task automatic drive_junk();
    smp_in_valid = 1'($urandom_range(0, 1));
    smp_in_ch = 3'($urandom);
    smp_in_data = 24'($urandom);
  endtask

  // only a four-state simulator can see these
  task automatic check_known();
    if ($isunknown(anc_out_valid) || $isunknown(anc_out_ch) || $isunknown(anc_out_data) || $isunknown(smp_push)
        || $isunknown(smp_wdata) || $isunknown(tap_pop) || $isunknown(tw_en) || $isunknown(tw_ram) || $isunknown(tw_half)
        || $isunknown(tw_addr) || $isunknown(tw_data) || $isunknown(active_bank) || $isunknown(swap_check)
        || $isunknown(drop_count) || $isunknown(overrun_count) || $isunknown(swap_count) || $isunknown(init_done)
        || $isunknown(tap_init_done) || $isunknown(fir_busy) || $isunknown(tapload_busy)) begin
      fail("unknown value on a unit output");
    end
  endtask

  task automatic check_silent();
    check_known();
    if (anc_out_valid) fail("anti-noise sample while in reset or clearing");
    if (smp_push) fail("sample fifo push while in reset or clearing");
    if (swap_check) fail("swap check while in reset or clearing");
  endtask

  // compare what the previous edge drove
  task automatic check_ports();
    check_known();
    if (anc_out_valid) begin
      record_t e = outputs[out_index];
      samples_seen++;
      if (field_segment(e) != segment) begin
        fail($sformatf("unexpected sample speaker %0d data %06x", anc_out_ch, anc_out_data));
      end else begin
        if (field_edge(e) != now - 1) fail($sformatf("sample expected at edge %0d", field_edge(e)));
        if (anc_out_ch != e[24]) fail($sformatf("speaker %0d, expected %0d", anc_out_ch, e[24]));
        if (anc_out_data != e[23:0]) fail($sformatf("speaker %0d data %06x, expected %06x", anc_out_ch, anc_out_data, e[23:0]));
        if (anc_out_ch && now - 1 - field_aux(e) > 4 && now - 1 - field_aux(e) > worst_latency) begin
          worst_latency = now - 1 - field_aux(e);
        end
        out_index++;
      end
    end
    check_swap();
    if (smp_push) begin
      record_t e = pushes[push_index];
      pushes_seen++;
      if (field_segment(e) != segment) begin
        fail($sformatf("unexpected push %06x", smp_wdata));
      end else begin
        if (field_edge(e) != now - 1) fail($sformatf("push expected at edge %0d", field_edge(e)));
        if (smp_wdata != e[20:0]) fail($sformatf("push %06x, expected %06x", smp_wdata, e[20:0]));
        push_index++;
      end
    end
  endtask

  // check edge, parity and outcome
  task automatic check_swap();
    if (check_outcome >= 0) begin
      int outcome;
      outcome = 0;
      if (swap_count != swaps_before || active_bank != bank_before) outcome = 1;
      if (overrun_count != overruns_before) outcome = outcome == 0 ? 2 : 3;
      if (outcome == 1 && (swap_count != swaps_before + 16'd1 || active_bank == bank_before)) outcome = 3;
      if (outcome == 2 && overrun_count != overruns_before + 16'd1) outcome = 3;
      if (outcome != check_outcome) begin
        fail($sformatf("check %0d gave %s (swap count %0d to %0d, overrun count %0d to %0d, bank %0d to %0d), expected %s",
                       checks_seen - 1, outcome_name(outcome), swaps_before, swap_count, overruns_before, overrun_count,
                       bank_before, active_bank, outcome_name(check_outcome)));
      end
      check_outcome = -1;
    end
    if (swap_check) begin
      record_t e = check_records[check_index];
      checks_seen++;
      if (field_segment(e) != segment) begin
        fail($sformatf("unexpected check, parity %0d", swap_parity));
      end else begin
        if (field_edge(e) != now) fail($sformatf("check %0d processed at edge %0d, expected at edge %0d", checks_seen - 1, now, field_edge(e)));
        if (swap_parity != e[0] || swap_expected != e[1]) begin
          fail($sformatf("check %0d with parity %0d and swap_expected %0d, expected %0d and %0d",
                         checks_seen - 1, swap_parity, swap_expected, e[0], e[1]));
        end
        check_outcome = field_kind(e);
        swaps_before = swap_count;
        overruns_before = overrun_count;
        bank_before = active_bank;
        check_index++;
      end
    end
  endtask

  task automatic end_segment();
    record_t c = counts[segment];
    if (field_segment(outputs[out_index]) == segment) fail($sformatf("sample for edge %0d missing", field_edge(outputs[out_index])));
    if (field_segment(pushes[push_index]) == segment) fail($sformatf("push for edge %0d missing", field_edge(pushes[push_index])));
    if (field_segment(check_records[check_index]) == segment) fail($sformatf("check at edge %0d missing", field_edge(check_records[check_index])));
    if (drop_count != c[47:32]) fail($sformatf("drop count %0d, expected %0d", drop_count, c[47:32]));
    if (overrun_count != c[31:16]) fail($sformatf("overrun count %0d, expected %0d", overrun_count, c[31:16]));
    if (swap_count != c[15:0]) fail($sformatf("swap count %0d, expected %0d", swap_count, c[15:0]));
    $display("segment %0d: drop %0d overrun %0d swap %0d, %0d samples, %0d pushes, %0d checks", segment, drop_count, overrun_count, swap_count, samples_seen, pushes_seen, checks_seen);
    out_index = next_output(out_index, segment + 1);
    push_index = next_push(push_index, segment + 1);
    check_index = next_check(check_index, segment + 1);
    check_outcome = -1;
  endtask

  initial begin : watchdog
    #(50ms);
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  initial begin : main
    int word_index = 0;
    int control_index = 0;
    bit done = 0;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=DIR");
      $fatal(1);
    end
    $readmemh({case_dir, "/words.hex"}, words);
    $readmemh({case_dir, "/taps.hex"}, taps);
    $readmemh({case_dir, "/controls.hex"}, controls);
    $readmemh({case_dir, "/outputs.hex"}, outputs);
    $readmemh({case_dir, "/pushes.hex"}, pushes);
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/checks.hex"}, check_records);

    // let every process arm before the first reset edge
    #1ns;
    while (!done) begin
      int cycles;
      bit segment_over;

      segment_over = 0;

      // reset, then junk words while the rams are cleared
      in_traffic = 0;
      rst_n = 0;
      mute = 0;
      smp_space = 1;
      tap_index = next_tap(tap_index, segment);
      repeat (4) begin
        @(negedge clk_fir);
        check_silent();
        drive_junk();
      end
      rst_n = 1;
      cycles = 0;
      if (field_kind(controls[control_index]) == 5) begin
        repeat (field_edge(controls[control_index])) begin
          @(negedge clk_fir);
          check_silent();
          drive_junk();
        end
        control_index++;
        segment++;
        continue;
      end
      // words of the new segment may wait in the fifo while the rams are cleared
      in_traffic = 1;
      now = 0;
      while (!init_done) begin
        @(negedge clk_fir);
        check_silent();
        drive_junk();
        cycles++;
        if (cycles > 10000) begin
          $display("BENCH FAIL init_done never rose");
          $fatal(1);
        end
      end

      // edge 0 is the next one
      now = 0;
      while (!segment_over) begin
        while (field_segment(controls[control_index]) == segment && field_edge(controls[control_index]) == now) begin
          record_t c;
          c = controls[control_index];
          case (field_kind(c))
            1: mute = c[0];
            2: smp_space = c[0];
            3: begin
              if (fir_busy || tapload_busy) fail($sformatf("busy while idle: fir %0d tapload %0d", fir_busy, tapload_busy));
            end
            4: begin
              end_segment();
              segment_over = 1;
              done = !c[0];
            end
            default: fail("bad control record");
          endcase
          control_index++;
        end
        if (segment_over) break;

        if (field_segment(words[word_index]) == segment && field_edge(words[word_index]) == now) begin
          smp_in_valid = 1;
          smp_in_ch = words[word_index][26:24];
          smp_in_data = words[word_index][23:0];
          word_index++;
        end else begin
          smp_in_valid = 0;
          smp_in_data = 24'($urandom);
        end

        @(negedge clk_fir);
        now++;
        check_ports();
      end
      segment++;
    end

    if (worst_latency > LATENCY_LIMIT) fail($sformatf("latency %0d above %0d", worst_latency, LATENCY_LIMIT));
    if (samples_seen == 0) fail("no anti-noise sample seen");
`ifndef NETLIST
    if (port_edges == 0) fail("no ram port edge seen");
    if (reset_test_enable && test_enable_edges == 0) fail("no root edge with the test enable high");
    $display("ram port edges %0d, root edges with the test enable high %0d", port_edges, test_enable_edges);
`endif
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
