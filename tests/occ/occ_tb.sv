`timescale 1ns / 1ps

module occ_tb;

  localparam real CORE_PERIOD = 11.904;
  localparam real FIR_PERIOD = 13.563;
  localparam real SCAN_HALF = 20.0;
  localparam int CORE_MIN_PS = 5357;
  localparam int FIR_MIN_PS = 6103;
  localparam int PHASES = 8;

  logic clk_core = 1'b0;
  logic clk_fir = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic test_occ_sel = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fir_n = 1'b1;
  logic core_run = 1'b0;
  logic fir_run = 1'b0;
  logic wake_to_core = 1'b0;
  logic wake_to_fir = 1'b0;

  logic clk_core_aon;
  logic clk_core_root;
  logic clk_cfg;
  logic clk_fir_aon;
  logic clk_fir_root;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic fir_rst_n;
  logic fir_rst_in_core_n;
  logic core_rst_in_fir_n;
  logic core_wake;
  logic fir_wake;

  logic core_leaf_clk;
  logic cfg_leaf_clk;
  logic fir_leaf_clk;

  logic restart = 1'b0;
  logic check_unknown = 1'b0;

  // results
  `include "bench_results.svh"

  // free-running functional clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(FIR_PERIOD / 2.0);
      clk_fir = ~clk_fir;
    end
  end

  clkrst dut (
    .clk_core          (clk_core),
    .clk_fir           (clk_fir),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .test_occ_sel      (test_occ_sel),
    .rst_core_n        (rst_core_n),
    .rst_fir_n         (rst_fir_n),
    .core_run          (core_run),
    .fir_run           (fir_run),
    .wake_to_core      (wake_to_core),
    .wake_to_fir       (wake_to_fir),
    .clk_core_aon      (clk_core_aon),
    .clk_core_root     (clk_core_root),
    .clk_cfg           (clk_cfg),
    .clk_fir_aon       (clk_fir_aon),
    .clk_fir_root      (clk_fir_root),
    .cfg_clk           (cfg_clk),
    .core_rst_n        (core_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .fir_rst_n         (fir_rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .core_rst_in_fir_n (core_rst_in_fir_n),
    .core_wake         (core_wake),
    .fir_wake          (fir_wake)
  );

  // unit gates as the units use them, held open
  clock_gate u_core_unit_gate (
    .clk     (clk_core_root),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (core_leaf_clk)
  );

  clock_gate u_cfg_unit_gate (
    .clk     (clk_cfg),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (cfg_leaf_clk)
  );

  clock_gate u_fir_unit_gate (
    .clk     (clk_fir_root),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (fir_leaf_clk)
  );

  // leaf registers
  logic [15:0] core_aon_leaf = '0;
  logic [15:0] core_root_leaf = '0;
  logic [15:0] cfg_leaf = '0;
  logic [15:0] fir_aon_leaf = '0;
  logic [15:0] fir_root_leaf = '0;
  logic [15:0] core_edges = '0;
  logic [15:0] fir_edges = '0;
  logic [15:0] scan_edges = '0;

  always @(posedge clk_core_aon) core_aon_leaf <= core_aon_leaf + 16'd1;
  always @(posedge core_leaf_clk) core_root_leaf <= core_root_leaf + 16'd1;
  always @(posedge cfg_leaf_clk) cfg_leaf <= cfg_leaf + 16'd1;
  always @(posedge clk_fir_aon) fir_aon_leaf <= fir_aon_leaf + 16'd1;
  always @(posedge fir_leaf_clk) fir_root_leaf <= fir_root_leaf + 16'd1;
  always @(posedge clk_core) core_edges <= core_edges + 16'd1;
  always @(posedge clk_fir) fir_edges <= fir_edges + 16'd1;
  always @(posedge scan_clk) scan_edges <= scan_edges + 16'd1;

  // pulse width monitors
  int core_aon_count;
  int core_aon_short;
  int core_aon_unknown;
  int core_aon_high;
  int core_aon_low;
  int core_root_count;
  int core_root_short;
  int core_root_unknown;
  int core_root_high;
  int core_root_low;
  int core_leaf_count;
  int core_leaf_short;
  int core_leaf_unknown;
  int core_leaf_high;
  int core_leaf_low;
  int cfg_count;
  int cfg_short;
  int cfg_unknown;
  int cfg_high;
  int cfg_low;
  int cfg_leaf_count;
  int cfg_leaf_short;
  int cfg_leaf_unknown;
  int cfg_leaf_high;
  int cfg_leaf_low;
  int cfg_port_count;
  int cfg_port_short;
  int cfg_port_unknown;
  int cfg_port_high;
  int cfg_port_low;
  int fir_aon_count;
  int fir_aon_short;
  int fir_aon_unknown;
  int fir_aon_high;
  int fir_aon_low;
  int fir_root_count;
  int fir_root_short;
  int fir_root_unknown;
  int fir_root_high;
  int fir_root_low;
  int fir_leaf_count;
  int fir_leaf_short;
  int fir_leaf_unknown;
  int fir_leaf_high;
  int fir_leaf_low;

  clock_monitor mon_core_aon (
    .clk (clk_core_aon), .min_width_ps (CORE_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (core_aon_count), .short_count (core_aon_short), .unknown_count (core_aon_unknown),
    .min_high_ps (core_aon_high), .min_low_ps (core_aon_low)
  );

  clock_monitor mon_core_root (
    .clk (clk_core_root), .min_width_ps (CORE_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (core_root_count), .short_count (core_root_short), .unknown_count (core_root_unknown),
    .min_high_ps (core_root_high), .min_low_ps (core_root_low)
  );

  clock_monitor mon_core_leaf (
    .clk (core_leaf_clk), .min_width_ps (CORE_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (core_leaf_count), .short_count (core_leaf_short), .unknown_count (core_leaf_unknown),
    .min_high_ps (core_leaf_high), .min_low_ps (core_leaf_low)
  );

  clock_monitor mon_cfg (
    .clk (clk_cfg), .min_width_ps (CORE_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (cfg_count), .short_count (cfg_short), .unknown_count (cfg_unknown),
    .min_high_ps (cfg_high), .min_low_ps (cfg_low)
  );

  clock_monitor mon_cfg_leaf (
    .clk (cfg_leaf_clk), .min_width_ps (CORE_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (cfg_leaf_count), .short_count (cfg_leaf_short), .unknown_count (cfg_leaf_unknown),
    .min_high_ps (cfg_leaf_high), .min_low_ps (cfg_leaf_low)
  );

  clock_monitor mon_cfg_port (
    .clk (cfg_clk), .min_width_ps (CORE_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (cfg_port_count), .short_count (cfg_port_short), .unknown_count (cfg_port_unknown),
    .min_high_ps (cfg_port_high), .min_low_ps (cfg_port_low)
  );

  clock_monitor mon_fir_aon (
    .clk (clk_fir_aon), .min_width_ps (FIR_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (fir_aon_count), .short_count (fir_aon_short), .unknown_count (fir_aon_unknown),
    .min_high_ps (fir_aon_high), .min_low_ps (fir_aon_low)
  );

  clock_monitor mon_fir_root (
    .clk (clk_fir_root), .min_width_ps (FIR_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (fir_root_count), .short_count (fir_root_short), .unknown_count (fir_root_unknown),
    .min_high_ps (fir_root_high), .min_low_ps (fir_root_low)
  );

  clock_monitor mon_fir_leaf (
    .clk (fir_leaf_clk), .min_width_ps (FIR_MIN_PS), .restart (restart), .check_unknown (check_unknown),
    .count (fir_leaf_count), .short_count (fir_leaf_short), .unknown_count (fir_leaf_unknown),
    .min_high_ps (fir_leaf_high), .min_low_ps (fir_leaf_low)
  );

  function automatic int short_total();
    return core_aon_short + core_root_short + core_leaf_short + cfg_short + cfg_leaf_short
         + cfg_port_short + fir_aon_short + fir_root_short + fir_leaf_short;
  endfunction

  function automatic int unknown_total();
    return core_aon_unknown + core_root_unknown + core_leaf_unknown + cfg_unknown + cfg_leaf_unknown
         + cfg_port_unknown + fir_aon_unknown + fir_root_unknown + fir_leaf_unknown;
  endfunction

  // resets, wakes and cfg_clk stay known once both resets have been applied
  int unknown_levels = 0;

  always #0.5 begin
    if (check_unknown && (^{core_rst_n, cfg_rst_n, fir_rst_n, fir_rst_in_core_n,
                            core_rst_in_fir_n, core_wake, fir_wake, cfg_clk}) === 1'bx) begin
      unknown_levels = unknown_levels + 1;
      $display("FAIL unknown reset or wake output at %0.3f ns: %b", $realtime,
               {core_rst_n, cfg_rst_n, fir_rst_n, fir_rst_in_core_n, core_rst_in_fir_n, core_wake, fir_wake, cfg_clk});
    end
  end

  always @(cfg_clk or clk_cfg) begin
    #0;
    if (cfg_clk !== clk_cfg) begin
      unknown_levels = unknown_levels + 1;
      $display("FAIL cfg_clk differs from clk_cfg at %0.3f ns", $realtime);
    end
  end

  realtime scan_en_rose = 0.0;

  always @(posedge scan_en) scan_en_rose = $realtime;

  task automatic expect_pulses(inout bit ok, input string name, input string what, input int got,
                               input int want);
    if (got != want) begin
      ok = 1'b0;
      $display("FAIL %s: %s had %0d pulses, expected %0d", name, what, got, want);
    end
  endtask

  task automatic expect_level(inout bit ok, input string name, input string what, input logic got,
                              input logic want);
    if (got !== want) begin
      ok = 1'b0;
      $display("FAIL %s: %s is %b, expected %b", name, what, got, want);
    end
  endtask

  // stimulus helpers
  task automatic scan_pulses(input int n);
    repeat (n) begin
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      #(SCAN_HALF);
    end
  endtask

  task automatic run_core(input int cycles);
    @(posedge clk_core_aon);
    core_run <= 1'b1;
    repeat (cycles) @(posedge clk_core_aon);
    core_run <= 1'b0;
  endtask

  task automatic wake_core(input int cycles);
    @(posedge clk_core_aon);
    wake_to_core <= 1'b1;
    repeat (cycles) @(posedge clk_core_aon);
    wake_to_core <= 1'b0;
  endtask

  task automatic run_fir(input int cycles);
    @(posedge clk_fir_aon);
    fir_run <= 1'b1;
    repeat (cycles) @(posedge clk_fir_aon);
    fir_run <= 1'b0;
  endtask

  task automatic wake_fir(input int cycles);
    @(posedge clk_fir_aon);
    wake_to_fir <= 1'b1;
    repeat (cycles) @(posedge clk_fir_aon);
    wake_to_fir <= 1'b0;
  endtask

  // reset release: a domain's own reset rises on the second edge of its
  // clock. The copy of the other domain's reset rises on the fourth edge
  // after that reset rises, and not before the second edge after its own
  // domain's reset rises, which holds it low too.
  task automatic release_core;
    bit ok;
    int aon_start;
    int cfg_start;
    int fir_start;
    ok = 1'b1;
    aon_start = core_aon_leaf;
    cfg_start = cfg_leaf;
    rst_core_n = 1'b1;
    fork
      begin
        @(posedge core_rst_n);
        #0.01;
        expect_pulses(ok, "reset_core_release", "clk_core_aon before core_rst_n", core_aon_leaf - aon_start, 2);
        fir_start = fir_aon_leaf;
        @(posedge core_rst_in_fir_n);
        #0.01;
        expect_pulses(ok, "reset_core_release", "clk_fir_aon before core_rst_in_fir_n", fir_aon_leaf - fir_start, 3);
      end
      begin
        @(posedge core_rst_n);
        #0.01;
        aon_start = core_aon_leaf;
        if (fir_rst_n) begin
          @(posedge fir_rst_in_core_n);
          #0.01;
          expect_pulses(ok, "reset_core_release", "clk_core_aon before fir_rst_in_core_n", core_aon_leaf - aon_start, 2);
        end
      end
      begin
        @(posedge cfg_rst_n);
        #0.01;
        expect_pulses(ok, "reset_core_release", "clk_cfg before cfg_rst_n", cfg_leaf - cfg_start, 2);
      end
    join
    report("reset_core_release", ok, "");
  endtask

  task automatic release_fir;
    bit ok;
    int fir_start;
    int core_start;
    ok = 1'b1;
    fir_start = fir_aon_leaf;
    rst_fir_n = 1'b1;
    @(posedge fir_rst_n);
    #0.01;
    expect_pulses(ok, "reset_fir_release", "clk_fir_aon before fir_rst_n", fir_aon_leaf - fir_start, 2);
    fork
      begin
        fir_start = fir_aon_leaf;
        if (core_rst_n) begin
          @(posedge core_rst_in_fir_n);
          #0.01;
          expect_pulses(ok, "reset_fir_release", "clk_fir_aon before core_rst_in_fir_n", fir_aon_leaf - fir_start, 2);
        end
      end
      begin
        core_start = core_aon_leaf;
        if (core_rst_n) begin
          @(posedge fir_rst_in_core_n);
          #0.01;
          expect_pulses(ok, "reset_fir_release", "clk_core_aon before fir_rst_in_core_n", core_aon_leaf - core_start, 3);
        end else begin
          repeat (6) @(posedge clk_core_aon);
          #0.01;
          expect_level(ok, "reset_fir_release", "fir_rst_in_core_n in a core reset", fir_rst_in_core_n, 1'b0);
        end
      end
    join
    report("reset_fir_release", ok, "");
  endtask

  // func mode
  task automatic func_mode_checks;
    bit ok;
    int core_start;
    int fir_start;
    int aon_start;
    int cfg_start;
    int fir_aon_start;
    int root_start;
    int leaf_start;

    ok = 1'b1;
    core_start = core_edges;
    fir_start = fir_edges;
    aon_start = core_aon_leaf;
    cfg_start = cfg_leaf;
    fir_aon_start = fir_aon_leaf;
    #2000.3;
    expect_pulses(ok, "func_clocks", "clk_core_aon", core_aon_leaf - aon_start, core_edges - core_start);
    expect_pulses(ok, "func_clocks", "clk_fir_aon", fir_aon_leaf - fir_aon_start, fir_edges - fir_start);
    if ((cfg_leaf - cfg_start) * 2 < (core_aon_leaf - aon_start) - 1
        || (cfg_leaf - cfg_start) * 2 > (core_aon_leaf - aon_start) + 1) begin
      ok = 1'b0;
      $display("FAIL func_clocks: clk_cfg had %0d pulses against %0d on clk_core_aon",
               cfg_leaf - cfg_start, core_aon_leaf - aon_start);
    end
    report("func_clocks", ok, "");

    // root gates close when idle and open for run and wake
    ok = 1'b1;
    repeat (4) @(posedge clk_core_aon);
    root_start = core_root_leaf;
    repeat (20) @(posedge clk_core_aon);
    expect_pulses(ok, "func_core_root", "idle clk_core_root", core_root_leaf - root_start, 0);
    root_start = core_root_leaf;
    run_core(5);
    repeat (10) @(posedge clk_core_aon);
    expect_pulses(ok, "func_core_root", "clk_core_root for 5 run cycles", core_root_leaf - root_start, 5);
    root_start = core_root_leaf;
    wake_core(3);
    repeat (10) @(posedge clk_core_aon);
    expect_pulses(ok, "func_core_root", "clk_core_root for 3 wake cycles", core_root_leaf - root_start, 3);
    root_start = core_root_leaf;
    run_core(4);
    repeat (10) @(posedge clk_core_aon);
    expect_pulses(ok, "func_core_root", "clk_core_root for 4 run cycles", core_root_leaf - root_start, 4);
    root_start = core_root_leaf;
    fork
      run_core(6);
      wake_core(2);
    join
    repeat (10) @(posedge clk_core_aon);
    expect_pulses(ok, "func_core_root", "clk_core_root for run 6 and wake 2", core_root_leaf - root_start, 6);
    report("func_core_root", ok, "");

    ok = 1'b1;
    repeat (4) @(posedge clk_fir_aon);
    root_start = fir_root_leaf;
    repeat (20) @(posedge clk_fir_aon);
    expect_pulses(ok, "func_fir_root", "idle clk_fir_root", fir_root_leaf - root_start, 0);
    root_start = fir_root_leaf;
    run_fir(7);
    repeat (10) @(posedge clk_fir_aon);
    expect_pulses(ok, "func_fir_root", "clk_fir_root for 7 run cycles", fir_root_leaf - root_start, 7);
    root_start = fir_root_leaf;
    wake_fir(1);
    repeat (10) @(posedge clk_fir_aon);
    expect_pulses(ok, "func_fir_root", "clk_fir_root for 1 wake cycle", fir_root_leaf - root_start, 1);
    root_start = fir_root_leaf;
    run_fir(3);
    repeat (10) @(posedge clk_fir_aon);
    expect_pulses(ok, "func_fir_root", "clk_fir_root for 3 run cycles", fir_root_leaf - root_start, 3);
    report("func_fir_root", ok, "");

    // one reset alone, asserted at once and released in order
    ok = 1'b1;
    @(posedge clk_core_aon);
    #1.1;
    rst_core_n = 1'b0;
    #3;
    expect_level(ok, "reset_core_alone", "core_rst_n", core_rst_n, 1'b0);
    expect_level(ok, "reset_core_alone", "cfg_rst_n", cfg_rst_n, 1'b0);
    expect_level(ok, "reset_core_alone", "core_rst_in_fir_n before a clk_fir edge", core_rst_in_fir_n, 1'b1);
    expect_level(ok, "reset_core_alone", "fir_rst_n", fir_rst_n, 1'b1);
    expect_level(ok, "reset_core_alone", "fir_rst_in_core_n, held by the core reset", fir_rst_in_core_n, 1'b0);
    expect_level(ok, "reset_core_alone", "core_wake", core_wake, 1'b1);
    repeat (3) @(posedge clk_fir_aon);
    #0.01;
    expect_level(ok, "reset_core_alone", "core_rst_in_fir_n after three clk_fir edges", core_rst_in_fir_n, 1'b0);
    #100;
    root_start = core_root_leaf;
    leaf_start = core_aon_leaf;
    cfg_start = cfg_leaf;
    #100;
    expect_pulses(ok, "reset_core_alone", "clk_core_root in reset", core_root_leaf - root_start,
                  core_aon_leaf - leaf_start);
    // clk_cfg runs at the clk_core rate during a core reset
    expect_pulses(ok, "reset_core_alone", "clk_cfg in reset", cfg_leaf - cfg_start,
                  core_aon_leaf - leaf_start);
    report("reset_core_alone", ok, "");
    release_core();

    ok = 1'b1;
    @(posedge clk_fir_aon);
    #1.3;
    rst_fir_n = 1'b0;
    #3;
    expect_level(ok, "reset_fir_alone", "fir_rst_n", fir_rst_n, 1'b0);
    expect_level(ok, "reset_fir_alone", "fir_rst_in_core_n before a clk_core edge", fir_rst_in_core_n, 1'b1);
    expect_level(ok, "reset_fir_alone", "core_rst_n", core_rst_n, 1'b1);
    expect_level(ok, "reset_fir_alone", "cfg_rst_n", cfg_rst_n, 1'b1);
    expect_level(ok, "reset_fir_alone", "core_rst_in_fir_n, held by the fir reset", core_rst_in_fir_n, 1'b0);
    expect_level(ok, "reset_fir_alone", "fir_wake", fir_wake, 1'b1);
    repeat (3) @(posedge clk_core_aon);
    #0.01;
    expect_level(ok, "reset_fir_alone", "fir_rst_in_core_n after three clk_core edges", fir_rst_in_core_n, 1'b0);
    #100;
    report("reset_fir_alone", ok, "");
    release_fir();
  endtask

  // test mode entry, reset bypass and plain shift
  task automatic test_mode_entry;
    bit ok;
    int core_start;
    int fir_start;
    int cfg_start;
    int root_start;
    int scan_start;

    ok = 1'b1;
    scan_en = 1'b1;
    #SCAN_HALF;
    test_mode = 1'b1;
    #200;

    // bypass: with every clock stopped the reset pins reach the outputs
    core_start = core_aon_leaf;
    fir_start = fir_aon_leaf;
    rst_core_n = 1'b0;
    #3;
    expect_level(ok, "test_reset_bypass", "core_rst_n", core_rst_n, 1'b0);
    expect_level(ok, "test_reset_bypass", "cfg_rst_n", cfg_rst_n, 1'b0);
    expect_level(ok, "test_reset_bypass", "core_rst_in_fir_n", core_rst_in_fir_n, 1'b0);
    #30;
    rst_core_n = 1'b1;
    #3;
    expect_level(ok, "test_reset_bypass", "core_rst_n", core_rst_n, 1'b1);
    expect_level(ok, "test_reset_bypass", "cfg_rst_n", cfg_rst_n, 1'b1);
    expect_level(ok, "test_reset_bypass", "core_rst_in_fir_n", core_rst_in_fir_n, 1'b1);
    rst_fir_n = 1'b0;
    #3;
    expect_level(ok, "test_reset_bypass", "fir_rst_n", fir_rst_n, 1'b0);
    expect_level(ok, "test_reset_bypass", "fir_rst_in_core_n", fir_rst_in_core_n, 1'b0);
    #30;
    rst_fir_n = 1'b1;
    #3;
    expect_level(ok, "test_reset_bypass", "fir_rst_n", fir_rst_n, 1'b1);
    expect_level(ok, "test_reset_bypass", "fir_rst_in_core_n", fir_rst_in_core_n, 1'b1);
    expect_pulses(ok, "test_reset_bypass", "clk_core_aon", core_aon_leaf - core_start, 0);
    expect_pulses(ok, "test_reset_bypass", "clk_fir_aon", fir_aon_leaf - fir_start, 0);
    report("test_reset_bypass", ok, "");

    ok = 1'b1;
    #SCAN_HALF;
    core_start = core_aon_leaf;
    fir_start = fir_aon_leaf;
    cfg_start = cfg_leaf;
    root_start = core_root_leaf;
    scan_start = scan_edges;
    scan_pulses(8);
    expect_pulses(ok, "shift", "clk_core_aon", core_aon_leaf - core_start, 8);
    expect_pulses(ok, "shift", "clk_fir_aon", fir_aon_leaf - fir_start, 8);
    expect_pulses(ok, "shift", "clk_cfg leaf", cfg_leaf - cfg_start, 8);
    expect_pulses(ok, "shift", "clk_core_root leaf", core_root_leaf - root_start, 8);
    expect_pulses(ok, "shift", "scan_clk", scan_edges - scan_start, 8);
    report("shift", ok, "");
  endtask

  task automatic snapshot(output logic [9:0][31:0] counts);
    counts[0] = core_aon_count;
    counts[1] = core_aon_leaf;
    counts[2] = core_root_count;
    counts[3] = core_root_leaf;
    counts[4] = cfg_count;
    counts[5] = cfg_leaf;
    counts[6] = cfg_port_count;
    counts[7] = fir_aon_count;
    counts[8] = fir_aon_leaf;
    counts[9] = fir_root_leaf;
  endtask

  function automatic string domain_name(input int domain);
    if (domain != 0) begin
      return "fir";
    end
    return "core";
  endfunction

  // one capture pattern
  task automatic capture_pattern(input int domain, input int running, input int phase, input int window_ns,
                                 input int load_pulses, input int return_pulses);
    bit ok;
    string name;
    int short_start;
    int min_ps;
    int high_ps;
    int low_ps;
    int scan_n;
    int captured;
    real high_ns;
    real period;
    logic [9:0][31:0] start;
    logic [9:0][31:0] delta;

    ok = 1'b1;
    name = $sformatf("capture_%0s_%0s_phase%0d_window%0d", domain_name(domain),
                     running ? "running" : "held", phase, window_ns);
    period = domain ? FIR_PERIOD : CORE_PERIOD;
    min_ps = domain ? FIR_MIN_PS : CORE_MIN_PS;
    short_start = short_total();

    // load
    test_occ_sel = domain[0];
    if (load_pulses > 0) begin
      #(SCAN_HALF);
      scan_pulses(load_pulses);
    end

    // scan_en falls at the chosen phase of the captured clock
    if (domain != 0) begin
      @(posedge clk_fir);
    end else begin
      @(posedge clk_core);
    end
    #(period * phase / PHASES);
    snapshot(start);
    high_ns = $realtime - scan_en_rose;
    restart = 1'b1;
    scan_en = 1'b0;
    #0.001;
    restart = 1'b0;

    // capture window, scan_clk low around every scan_en change
    if (running != 0) begin
      #(SCAN_HALF);
      scan_pulses((window_ns - 40) / 40);
      #(window_ns - 20 - 40 * ((window_ns - 40) / 40));
    end else begin
      #(window_ns);
    end
    snapshot(delta);
    for (int i = 0; i < 10; i++) begin
      delta[i] = delta[i] - start[i];
    end
    captured = domain ? delta[7] : delta[0];
    high_ps = domain ? fir_aon_high : core_aon_high;
    low_ps = domain ? fir_aon_low : core_aon_low;

    expect_pulses(ok, name, "clk_core_aon", delta[0], domain ? 0 : 2);
    expect_pulses(ok, name, "always-on core leaf", delta[1], domain ? 0 : 2);
    expect_pulses(ok, name, "clk_core_root", delta[2], domain ? 0 : 2);
    expect_pulses(ok, name, "core leaf behind root and unit gate", delta[3], domain ? 0 : 2);
    expect_pulses(ok, name, "clk_cfg", delta[4], domain ? 0 : 1);
    expect_pulses(ok, name, "cfg leaf behind unit gate", delta[5], domain ? 0 : 1);
    expect_pulses(ok, name, "cfg_clk", delta[6], domain ? 0 : 1);
    expect_pulses(ok, name, "clk_fir_aon", delta[7], domain ? 2 : 0);
    expect_pulses(ok, name, "always-on fir leaf", delta[8], domain ? 2 : 0);
    expect_pulses(ok, name, "fir leaf behind root and unit gate", delta[9], domain ? 2 : 0);
    if (high_ps < min_ps || low_ps < min_ps) begin
      ok = 1'b0;
      $display("FAIL %s: narrowest capture phases %0d ps high and %0d ps low, limit %0d ps",
               name, high_ps, low_ps, min_ps);
    end

    // return to shift
    scan_en = 1'b1;
    #(SCAN_HALF);
    snapshot(start);
    scan_n = scan_edges;
    scan_pulses(return_pulses);
    scan_n = scan_edges - scan_n;
    snapshot(delta);
    expect_pulses(ok, name, "clk_core_aon after capture", delta[0] - start[0], scan_n);
    expect_pulses(ok, name, "always-on core leaf after capture", delta[1] - start[1], scan_n);
    expect_pulses(ok, name, "core leaf after capture", delta[3] - start[3], scan_n);
    expect_pulses(ok, name, "cfg leaf after capture", delta[5] - start[5], scan_n);
    expect_pulses(ok, name, "clk_fir_aon after capture", delta[7] - start[7], scan_n);
    expect_pulses(ok, name, "fir leaf after capture", delta[9] - start[9], scan_n);
    if (short_total() != short_start) begin
      ok = 1'b0;
      $display("FAIL %s: %0d short clock phases", name, short_total() - short_start);
    end
    report(name, ok, $sformatf("(scan_en high %0.1f ns before; %0d pulses, narrowest high %0d ps, low %0d ps; %0d shift pulses after)",
                               high_ns, captured, high_ps, low_ps, scan_n));
  endtask

  // watchdog
  initial begin
    #200000;
    $display("FAIL watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2;
    rst_core_n = 1'b0;
    rst_fir_n = 1'b0;
    #5;
    begin
      bit ok;
      ok = 1'b1;
      expect_level(ok, "reset_assert", "core_rst_n", core_rst_n, 1'b0);
      expect_level(ok, "reset_assert", "cfg_rst_n", cfg_rst_n, 1'b0);
      expect_level(ok, "reset_assert", "fir_rst_n", fir_rst_n, 1'b0);
      expect_level(ok, "reset_assert", "fir_rst_in_core_n", fir_rst_in_core_n, 1'b0);
      expect_level(ok, "reset_assert", "core_rst_in_fir_n", core_rst_in_fir_n, 1'b0);
      expect_level(ok, "reset_assert", "core_wake", core_wake, 1'b1);
      expect_level(ok, "reset_assert", "fir_wake", fir_wake, 1'b1);
      report("reset_assert", ok, "");
    end
    check_unknown = 1'b1;
    #193.3;
    release_fir();
    #113.9;
    release_core();
    #50;

    func_mode_checks();
    test_mode_entry();

    for (int domain = 0; domain < 2; domain++) begin
      for (int running = 0; running < 2; running++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          capture_pattern(domain, running, phase, 240, 6, 5);
        end
      end
    end

    // long windows, then the shortest that the tester rule allows
    capture_pattern(0, 1, 3, 2000, 6, 5);
    capture_pattern(1, 0, 5, 2000, 6, 1);
    capture_pattern(0, 0, 4, 120, 0, 1);
    capture_pattern(1, 1, 2, 120, 0, 1);
    capture_pattern(0, 1, 7, 120, 0, 5);

    begin
      bit ok;
      ok = 1'b1;
      if (unknown_total() != 0 || unknown_levels != 0) begin
        ok = 1'b0;
      end
      report("no_unknown", ok, $sformatf("(%0d unknown clocks, %0d unknown levels)", unknown_total(),
                                         unknown_levels));
    end

    finish();
  end

endmodule
