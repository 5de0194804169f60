module gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real INIT_SETTLE_NS = 100000.0;
  localparam real IDLE_WINDOW_NS = 40000.0;
  localparam real SETTLE_NS = 400000.0;
  localparam real AFTER_READ_NS = 20000.0;
  localparam int  PERIOD_GAP = 1000;
  localparam int  BLOCK_GAP = 8000;

  // dut and its port signals
  `include "anc_dut.svh"
  `include "anc_bench.svh"

  // every clock gate in the design gets an edge counter
  bind clock_gate gate_monitor u_monitor (.gclk (gclk));
  bind clock_gate_plain gate_monitor u_monitor (.gclk (gclk));

  // root and always-on trees
  int unsigned core_aon_edges = 0;
  int unsigned cfg_edges = 0;
  int unsigned fir_aon_edges = 0;
  int unsigned core_root_edges = 0;
  int unsigned fir_root_edges = 0;
  realtime     core_root_last = 0.0;
  realtime     fir_root_last = 0.0;

  always @(posedge dut.clk_core_aon) core_aon_edges++;
  always @(posedge dut.clk_cfg) cfg_edges++;
  always @(posedge dut.clk_fir_aon) fir_aon_edges++;

  always @(posedge dut.u_clkrst.clk_core_root) begin
    core_root_edges++;
    core_root_last = $realtime;
  end

  always @(posedge dut.u_clkrst.clk_fir_root) begin
    fir_root_edges++;
    fir_root_last = $realtime;
  end

  // gate snapshots
  int unsigned snap_edges [string];
  realtime     snap_last [string];
  int unsigned window_edges [string];
  realtime     window_last [string];
  string       gate_names [$];

  function automatic string short_name(input string path);
    int first = 0;
    int last = path.len();
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    end
    if (path.len() > 10 && path.substr(path.len() - 10, path.len() - 1) == ".u_monitor") begin
      last = path.len() - 10;
    end
    return path.substr(first, last - 1);
  endfunction

  task automatic snapshot(input bit window_end);
    string name;
    gating_pkg::snapshot_name.delete();
    gating_pkg::snapshot_edges.delete();
    gating_pkg::snapshot_last.delete();
    gating_pkg::snapshot_request++;
    #0.001;
    if (gating_pkg::snapshot_name.size() == 0) begin
      report("gate_monitors", 1'b0, "(no clock gate answered the snapshot)");
      finish();
    end
    if (!window_end) begin
      gate_names.delete();
    end
    foreach (gating_pkg::snapshot_name[i]) begin
      name = short_name(gating_pkg::snapshot_name[i]);
      if (window_end) begin
        window_edges[name] = gating_pkg::snapshot_edges[i] - snap_edges[name];
        window_last[name] = gating_pkg::snapshot_last[i];
      end else begin
        snap_edges[name] = gating_pkg::snapshot_edges[i];
        snap_last[name] = gating_pkg::snapshot_last[i];
        gate_names.push_back(name);
      end
    end
  endtask

  function automatic bit free_running(input string name);
    return name == "u_clkrst.u_core_occ.u_func_gate" || name == "u_clkrst.u_fir_occ.u_func_gate"
           || name == "u_clkrst.u_cfg_gate";
  endfunction

  task automatic print_window(input string label);
    foreach (gate_names[i]) begin
      $display("EDGES %s %s %0d %0.3f", label, gate_names[i], window_edges[gate_names[i]],
               window_last[gate_names[i]] / 1000.0);
    end
  endtask

  // a window in idle: only the OCC outputs and the clk_cfg gate may pulse
  task automatic idle_window(input string label, input real length_ns);
    int unsigned core_aon0 = core_aon_edges;
    int unsigned cfg0 = cfg_edges;
    int unsigned fir_aon0 = fir_aon_edges;
    int unsigned core_root0 = core_root_edges;
    int unsigned fir_root0 = fir_root_edges;
    int unsigned core_aon_count;
    int unsigned cfg_count;
    int unsigned fir_aon_count;
    int unsigned core_root_count;
    int unsigned fir_root_count;
    int          core_expect;
    int          fir_expect;
    realtime     start;
    int          silent = 0;
    int          pulsing = 0;
    int          wrong = 0;
    string       name;

    start = $realtime;
    snapshot(1'b0);
    #(length_ns);
    snapshot(1'b1);
    core_aon_count = core_aon_edges - core_aon0;
    cfg_count = cfg_edges - cfg0;
    fir_aon_count = fir_aon_edges - fir_aon0;
    core_root_count = core_root_edges - core_root0;
    fir_root_count = fir_root_edges - fir_root0;
    print_window(label);
    $display("WINDOW %s from %0.3f us for %0.1f us: clk_core_aon %0d clk_cfg %0d clk_fir_aon %0d clk_core_root %0d clk_fir_root %0d",
             label, start / 1000.0, length_ns / 1000.0, core_aon_count, cfg_count, fir_aon_count,
             core_root_count, fir_root_count);

    report({label, "_core_root_closed"}, core_root_count == 0,
           $sformatf("(clk_core_root %0d edges, last edge at %0.3f us)", core_root_count, core_root_last / 1000.0));
    report({label, "_fir_root_closed"}, fir_root_count == 0,
           $sformatf("(clk_fir_root %0d edges, last edge at %0.3f us)", fir_root_count, fir_root_last / 1000.0));

    core_expect = int'(length_ns / (2.0 * CORE_HALF_NS));
    fir_expect = int'(length_ns / (2.0 * FIR_HALF_NS));
    report({label, "_always_on_clocks_run"},
           int'(core_aon_count) >= core_expect - 2 && int'(core_aon_count) <= core_expect + 2
           && int'(cfg_count) >= core_expect / 2 - 2 && int'(cfg_count) <= core_expect / 2 + 2
           && int'(fir_aon_count) >= fir_expect - 2 && int'(fir_aon_count) <= fir_expect + 2,
           $sformatf("(clk_core_aon %0d, clk_cfg %0d, clk_fir_aon %0d; about %0d, %0d, %0d expected)",
                     core_aon_count, cfg_count, fir_aon_count, core_expect, core_expect / 2, fir_expect));

    foreach (gate_names[i]) begin
      name = gate_names[i];
      if (free_running(name)) begin
        if (window_edges[name] == 0) begin
          wrong++;
          $display("FAIL %s_gate %s did not pulse", label, name);
        end else begin
          pulsing++;
        end
      end else if (window_edges[name] != 0) begin
        wrong++;
        $display("FAIL %s_gate %s pulsed %0d times, last at %0.3f ns", label, name, window_edges[name],
                 window_last[name]);
      end else begin
        silent++;
      end
    end
    // the three free-running gates must all have answered, or the bind missed some
    report({label, "_unit_gates_closed"}, wrong == 0 && pulsing == 3,
           $sformatf("(%0d gates silent, %0d free-running gates pulsing, %0d wrong)", silent, pulsing, wrong));
  endtask

  // register access with every byte written and an OKAY write response expected
  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != 2'b00) begin
      report("axi_write", 1'b0, $sformatf("(write to %04x got response %0d)", addr, resp));
    end
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  task automatic wait_ready();
    logic [31:0] status = 32'h0;
    int tries = 0;
    while (status[1:0] != 2'b11) begin
      read_register(16'h0008, status);
      tries++;
      if (tries > 2000) begin
        report("init", 1'b0, $sformatf("(STATUS stayed %08x)", status));
        finish();
      end
    end
  endtask

  // sample port
  logic [31:0] noise = 32'h1234_5678;
  realtime     last_word = 0.0;

  function automatic logic [23:0] next_noise();
    noise = noise * 32'd1664525 + 32'd1013904223;
    return {{4{noise[31]}}, noise[30:11]};
  endfunction

  task automatic wait_fir(input int cycles);
    repeat (cycles) @(negedge clk_fir);
  endtask

  task automatic send_period(input int channels);
    logic [23:0] refs [4];
    logic [23:0] value;
    for (int ch = 0; ch < channels; ch++) begin
      if (ch < 4) begin
        refs[ch] = next_noise();
        value = refs[ch];
      end else begin
        value = (refs[ch - 4] >>> 1) + (refs[(ch - 3) % 4] >>> 2);
      end
      @(negedge clk_fir);
      smp_in_valid = 1'b1;
      smp_in_ch = ch[2:0];
      smp_in_data = value;
    end
    @(negedge clk_fir);
    smp_in_valid = 1'b0;
    last_word = $realtime;
  endtask

  // the core takes no sample word while it folds a block, so the third
  // period after a block end waits for the fold
  task automatic send_periods(input int count);
    for (int p = 0; p < count; p++) begin
      wait_fir((p % 16 == 1 && p > 16) ? BLOCK_GAP : PERIOD_GAP);
      send_period(8);
    end
  endtask

  task automatic start_adapting();
    logic [31:0] word;
    for (int i = 0; i < 256; i++) begin
      word = {16'(3000 - 11 * i), 16'(6000 - 23 * i)};
      write_register(16'h1000 + 16'(4 * i), word);
    end
    write_register(16'h0004, 32'h0000_0101);
  endtask

  // counters and internal state that show the intended case was reached
  task automatic check_case(input string label, input int swaps, input bit fifo_full);
    logic [31:0] drops;
    logic [31:0] overruns;
    logic [31:0] swap_count;
    read_register(16'h0014, drops);
    read_register(16'h0018, overruns);
    read_register(16'h001C, swap_count);
    report({label, "_counters"}, drops == 0 && overruns == 0 && swap_count == swaps,
           $sformatf("(DROP_COUNT %0d, OVERRUN_COUNT %0d, SWAP_COUNT %0d, %0d swaps expected)", drops, overruns,
                     swap_count, swaps));
    report({label, "_set_waits_for_swap"}, dut.u_tapload.complete === 1'b1 && dut.tap_full === fifo_full,
           $sformatf("(tapload complete %b, tap FIFO full %b, tap FIFO valid %b)", dut.u_tapload.complete,
                     dut.tap_full, dut.tap_valid));
  endtask

  // stop after some periods: whole blocks, mid-block, or inside a period
  task automatic stop_case(input string label, input int periods, input int swaps, input bit fifo_full,
                           input bit cut_period);
    int unsigned core_root0;
    int unsigned fir_root0;
    string       sent;
    wait_ready();
    start_adapting();
    core_root0 = core_root_edges;
    fir_root0 = fir_root_edges;
    snapshot(1'b0);
    send_periods(periods);
    if (cut_period) begin
      wait_fir(PERIOD_GAP);
      send_period(4);
    end
    sent = $sformatf("%0d periods", periods);
    if (cut_period) begin
      sent = {sent, " and channels 0 to 3 of the next"};
    end
    $display("INFO %s: %s, last word at %0.3f us", label, sent, last_word / 1000.0);
    #(SETTLE_NS);
    snapshot(1'b1);
    print_window({label, "_active"});
    report({label, "_roots_ran"}, core_root_edges != core_root0 && fir_root_edges != fir_root0,
           $sformatf("(clk_core_root %0d and clk_fir_root %0d edges while active)", core_root_edges - core_root0,
                     fir_root_edges - fir_root0));
    $display("INFO %s: clk_core_root last edge %0.3f us, clk_fir_root last edge %0.3f us after the last word",
             label, (core_root_last - last_word) / 1000.0, (fir_root_last - last_word) / 1000.0);
    idle_window({label, "_idle"}, IDLE_WINDOW_NS);
    check_case(label, swaps, fifo_full);
  endtask

  // case a with d: idle after init, then one register read
  task automatic idle_case();
    logic [31:0] status;
    #(INIT_SETTLE_NS);
    idle_window("a_idle", IDLE_WINDOW_NS);

    snapshot(1'b0);
    read_register(16'h0008, status);
    repeat (4) @(posedge cfg_clk);
    snapshot(1'b1);
    print_window("d_read");
    report("d_status_read", status[1:0] == 2'b11, $sformatf("(STATUS %08x)", status));
    report("d_regs_gate_opened", window_edges["u_regs.u_gate"] != 0,
           $sformatf("(u_regs.u_gate %0d edges, clk_core_root %0d, clk_fir_root %0d during the read)",
                     window_edges["u_regs.u_gate"], window_edges["u_clkrst.u_core_occ.u_root_gate"],
                     window_edges["u_clkrst.u_fir_occ.u_root_gate"]));
    idle_window("d_after", AFTER_READ_NS);
  endtask

  // a known bad design for the negative run: tapload stays busy while a
  // complete set waits for its swap. Verilator does not follow a forced
  // expression of signals inside the design reliably, so the force is renewed
  // on every change of the expression.
  bit fault_tapload_busy = 1'b0;
  logic faulty_busy;

  assign faulty_busy = dut.u_tapload.clearing | dut.u_tapload.tw_en | dut.u_tapload.tap_pop
                       | dut.u_tapload.swap_check | dut.u_tapload.tap_valid;

  always @(faulty_busy or fault_tapload_busy) begin
    if (fault_tapload_busy) begin
      force dut.u_tapload.busy = faulty_busy;
    end
  end

  string test_case = "a";
  string fault = "";

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("fault=%s", fault));

    if (fault == "tapload_busy") begin
      fault_tapload_busy = 1'b1;
      $display("INFO fault tapload_busy injected");
    end else if (fault != "") begin
      report("fault", 1'b0, {"(unknown fault ", fault, ")"});
      finish();
    end

    #0.5;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    #300;
    rst_fir_n = 1'b1;
    #97.1;
    rst_core_n = 1'b1;

    case (test_case)
      "a": idle_case();
      "b": stop_case("b", 32, 0, 1'b1, 1'b0);
      "c": stop_case("c", 40, 1, 1'b0, 1'b0);
      "e": stop_case("e", 40, 1, 1'b0, 1'b1);
      default: report("case", 1'b0, {"(unknown case ", test_case, ")"});
    endcase
    finish();
  end

  initial begin
    #5ms;
    report("watchdog", 1'b0, "(the bench did not finish)");
    finish();
  end

endmodule
