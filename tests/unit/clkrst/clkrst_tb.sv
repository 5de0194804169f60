`timescale 1ps / 1ps

module clkrst_tb;

  localparam int CORE_PERIOD = 11905;
  localparam int FIR_PERIOD = 13563;
  localparam int PULSES = 300;

  // a copy falls on the second or third edge after the other domain's reset
  // falls; one more edge is allowed for a late synchronizer
  localparam int SEEN_EDGES = 4;

  `include "unit_checks.svh"

  // clocks at the design's ratio, each with its own random phase
  logic clk_core = 1'b0;
  logic clk_fir = 1'b0;

  initial begin
    #($urandom_range(CORE_PERIOD, 1));
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin
    #($urandom_range(FIR_PERIOD, 1));
    forever begin
      #(FIR_PERIOD / 2) clk_fir = 1'b1;
      #(FIR_PERIOD - FIR_PERIOD / 2) clk_fir = 1'b0;
    end
  end

  // dut, functional mode
  logic rst_core_n = 1'b1;
  logic rst_fir_n = 1'b1;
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

  clkrst dut (
    .clk_core          (clk_core),
    .clk_fir           (clk_fir),
    .scan_clk          (1'b0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .test_occ_sel      (1'b0),
    .rst_core_n        (rst_core_n),
    .rst_fir_n         (rst_fir_n),
    .core_run          (1'b1),
    .fir_run           (1'b1),
    .wake_to_core      (1'b0),
    .wake_to_fir       (1'b0),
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

  function automatic string error_context();
    return "";
  endfunction

  bit  checking = 1'b0;
  int  fir_pulses = 0;
  int  core_pulses = 0;
  int  fir_seen = 0;
  int  core_seen = 0;
  time core_edge = -1;
  time fir_edge = -1;
  time core_pin_fall = -1;
  time fir_pin_fall = -1;

  // falls of the synchronized source resets
  time fir_src_fall = -1;
  time core_src_fall = -1;

  always @(posedge clk_core_aon) begin
    core_edge = $time;
  end

  always @(posedge clk_fir_aon) begin
    fir_edge = $time;
  end

  always @(negedge fir_rst_n) begin
    fir_src_fall = $time;
  end

  always @(negedge core_rst_n) begin
    core_src_fall = $time;
  end

  always @(negedge rst_core_n) begin
    core_pin_fall = $time;
  end

  always @(negedge rst_fir_n) begin
    fir_pin_fall = $time;
  end

  // A copy changes only on a rising edge of its receiving clock. The
  // receiving domain's own reset may clear it at once, as it clears every
  // register of that domain. A copy lags its source by a few edges, so it
  // may rise just after the source has fallen again, but never once the
  // source has been low for SEEN_EDGES receiving cycles.
  always @(fir_rst_in_core_n) begin
    if (checking) begin
      checks++;
      if (fir_rst_in_core_n !== 1'b0 && fir_rst_in_core_n !== 1'b1) begin
        fail($sformatf("fir_rst_in_core_n is %b", fir_rst_in_core_n));
      end else if ($time != core_edge && !(fir_rst_in_core_n === 1'b0 && $time == core_pin_fall)) begin
        fail($sformatf("fir_rst_in_core_n %s between edges of clk_core_aon, %0d ps after the last, %0d ps after rst_fir_n fell",
                       fir_rst_in_core_n ? "rose" : "fell", $time - core_edge, $time - fir_pin_fall));
      end else if (fir_rst_in_core_n === 1'b1 && fir_rst_n !== 1'b1 && $time - fir_src_fall >= SEEN_EDGES * CORE_PERIOD) begin
        fail($sformatf("fir_rst_in_core_n rose although fir_rst_n has been low for %0d ps", $time - fir_src_fall));
      end
    end
  end

  always @(core_rst_in_fir_n) begin
    if (checking) begin
      checks++;
      if (core_rst_in_fir_n !== 1'b0 && core_rst_in_fir_n !== 1'b1) begin
        fail($sformatf("core_rst_in_fir_n is %b", core_rst_in_fir_n));
      end else if ($time != fir_edge && !(core_rst_in_fir_n === 1'b0 && $time == fir_pin_fall)) begin
        fail($sformatf("core_rst_in_fir_n %s between edges of clk_fir_aon, %0d ps after the last, %0d ps after rst_core_n fell",
                       core_rst_in_fir_n ? "rose" : "fell", $time - fir_edge, $time - core_pin_fall));
      end else if (core_rst_in_fir_n === 1'b1 && core_rst_n !== 1'b1 && $time - core_src_fall >= SEEN_EDGES * FIR_PERIOD) begin
        fail($sformatf("core_rst_in_fir_n rose although core_rst_n has been low for %0d ps", $time - core_src_fall));
      end
    end
  end

  // Every pulse of a pin is seen: the copy reads low in a receiving cycle
  // that starts within SEEN_EDGES edges after the pin fell. The copy is
  // read between edges, as the receiving registers take it at the next one.
  int fir_wait = -1;
  int core_wait = -1;

  always @(negedge rst_fir_n) begin
    if (checking && fir_wait < 0) begin
      fir_wait = 0;
    end
  end

  always @(negedge rst_core_n) begin
    if (checking && core_wait < 0) begin
      core_wait = 0;
    end
  end

  always @(posedge clk_core_aon) begin
    if (fir_wait >= 0) begin
      fir_wait++;
    end
  end

  always @(posedge clk_fir_aon) begin
    if (core_wait >= 0) begin
      core_wait++;
    end
  end

  always @(negedge clk_core_aon) begin
    if (fir_wait > 0 && fir_rst_in_core_n === 1'b0) begin
      fir_seen++;
      fir_wait = -1;
    end else if (fir_wait > SEEN_EDGES) begin
      fail($sformatf("a pulse of rst_fir_n from %0d ps did not show on fir_rst_in_core_n within %0d clk_core_aon edges",
                     fir_pin_fall, SEEN_EDGES));
      fir_wait = -1;
    end
  end

  always @(negedge clk_fir_aon) begin
    if (core_wait > 0 && core_rst_in_fir_n === 1'b0) begin
      core_seen++;
      core_wait = -1;
    end else if (core_wait > SEEN_EDGES) begin
      fail($sformatf("a pulse of rst_core_n from %0d ps did not show on core_rst_in_fir_n within %0d clk_fir_aon edges",
                     core_pin_fall, SEEN_EDGES));
      core_wait = -1;
    end
  end

  // pulses from 1 ps to 300 ns, gaps from 1 ns to 400 ns
  function automatic int pulse_width();
    case ($urandom_range(2, 0))
      0: return $urandom_range(2000, 1);
      1: return $urandom_range(30000, 2000);
      default: return $urandom_range(300000, 30000);
    endcase
  endfunction

  task automatic pulse_train(input bit fir, input int count);
    for (int i = 0; i < count; i++) begin
      #($urandom_range(400000, 1000));
      if (fir) begin
        rst_fir_n = 1'b0;
        fir_pulses++;
        #(pulse_width());
        rst_fir_n = 1'b1;
      end else begin
        rst_core_n = 1'b0;
        core_pulses++;
        #(pulse_width());
        rst_core_n = 1'b1;
      end
    end
  endtask

  // both domains must be out of reset after a quiet time
  task automatic settled();
    #2000000;
    checks++;
    if (fir_rst_in_core_n !== 1'b1 || core_rst_in_fir_n !== 1'b1 || fir_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      fail($sformatf("after a quiet time fir_rst_in_core_n is %b and core_rst_in_fir_n %b", fir_rst_in_core_n,
                     core_rst_in_fir_n));
    end
  endtask

  initial begin
    start_test("fir");
    fork
      watchdog("clkrst", 64'd1_000_000_000);
    join_none

    #1000;
    rst_core_n = 1'b0;
    #($urandom_range(5000, 1));
    rst_fir_n = 1'b0;
    #100000;
    rst_core_n = 1'b1;
    #($urandom_range(20000, 1));
    rst_fir_n = 1'b1;
    settled();
    checking = 1'b1;

    // pins fall at random times, never in the same picosecond
    if (test == "fir") begin
      pulse_train(1'b1, PULSES);
    end else if (test == "core") begin
      pulse_train(1'b0, PULSES);
    end else if (test == "both") begin
      fork
        pulse_train(1'b1, PULSES);
        begin
          #1;
          pulse_train(1'b0, PULSES);
        end
      join
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    settled();

    $display("INFO %0d rst_fir_n pulses, %0d seen; %0d rst_core_n pulses, %0d seen; %0d changes checked",
             fir_pulses, fir_seen, core_pulses, core_seen, checks);
    finish_test("clkrst", fir_pulses + core_pulses > 0);
  end

endmodule
