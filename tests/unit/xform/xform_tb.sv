`timescale 1ns/1ps

module xform_tb;

  localparam real CORE_PERIOD = 11.904;
  localparam real FIR_PERIOD = 13.563;
  localparam int MAX_SETS = 16;
  localparam int TAPS = 1024;
  localparam int DEPTH = 16;

  // run options
  string vectors;
  int    sets;
  int    seed;
  int    stall_pct;
  int    hold_pct;
  int    gating;
  string scenario;

  logic clk = 1'b0;
  logic clk_fir = 1'b0;
  logic root_en;
  logic clk_core_root;
  logic rst_n = 1'b0;
  logic fir_rst_in_core_n = 1'b1;

  logic        wts_ready = 1'b0;
  logic        wts_parity = 1'b0;
  logic        wts_rd_req;
  logic [8:0]  wts_rd_addr;
  logic        wts_rd_valid = 1'b0;
  logic [31:0] wts_rd_re = '0;
  logic [31:0] wts_rd_im = '0;
  logic        xform_done;
  logic        tap_push;
  logic [17:0] tap_wdata;
  logic        tap_full = 1'b0;
  logic        blk_last_pop = 1'b0;
  logic [19:0] block_cycles;
  logic        busy;

  logic [31:0] weight_file [MAX_SETS * 1024];
  logic [15:0] expect_file [MAX_SETS * TAPS];
  logic [31:0] ram_re [512];
  logic [31:0] ram_im [512];

  int errors = 0;
  int checked = 0;
  int pushes = 0;
  int pops = 0;
  int wake = 0;
  int stimulus_busy = 0;
  int hold = 0;
  bit force_hold = 1'b0;
  bit flush = 1'b0;
  int free_sink;

  // expected sets in push order
  int queue_set [64];
  int queue_head = 0;
  int queue_tail = 0;
  int tap_index = 0;
  int outstanding = 0;
  int done_count = 0;
  int ready_count = 0;
  int finished_sets = 0;
  int ready_set = 0;

  // bench copy of the block_cycles rule
  bit measuring = 1'b0;
  bit measure_wait = 1'b0;
  int measure_count = 0;
  bit measured_tag [MAX_SETS];
  int measured_blocks = 0;
  bit check_block_cycles = 1'b0;
  int expected_block_cycles = 0;
  int core_cycle = 0;
  int ready_cycle [MAX_SETS];
  int first_span = 0;

  int clk_cycles = 0;

  always #(CORE_PERIOD / 2) clk = !clk;
  always @(posedge clk) clk_cycles++;
  always #(FIR_PERIOD / 2) clk_fir = !clk_fir;

  // the core root gate opens for the unit, the rest of the core and wake requests
  assign root_en = !gating || busy || stimulus_busy != 0 || wake != 0 || !rst_n;

  clock_gate u_root (
    .clk     (clk),
    .en      (root_en),
    .test_en (1'b0),
    .gclk    (clk_core_root)
  );

  xform dut (
    .clk_core_root     (clk_core_root),
    .rst_n             (rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .scan_en           (1'b0),
    .wts_ready         (wts_ready),
    .wts_parity        (wts_parity),
    .wts_rd_req        (wts_rd_req),
    .wts_rd_addr       (wts_rd_addr),
    .wts_rd_valid      (wts_rd_valid),
    .wts_rd_re         (wts_rd_re),
    .wts_rd_im         (wts_rd_im),
    .xform_done        (xform_done),
    .tap_push          (tap_push),
    .tap_wdata         (tap_wdata),
    .tap_full          (tap_full),
    .blk_last_pop      (blk_last_pop),
    .block_cycles      (block_cycles),
    .busy              (busy)
  );

  // bench inputs change 1 ns after a root edge; dut outputs are sampled at the
  // falling edge, which gives the values that the next root edge will take
  logic       req_sample = 1'b0;
  logic [8:0] addr_sample = '0;
  logic       req_pipe = 1'b0;
  logic [8:0] addr_pipe = '0;

  // weight ram behind nlms: data exactly two cycles after the request
  always @(negedge clk_core_root) begin
    req_sample = wts_rd_req;
    addr_sample = wts_rd_addr;
  end

  always @(posedge clk_core_root) begin
    #1;
    core_cycle++;
    wts_rd_valid = req_pipe;
    if (req_pipe && outstanding != 0) begin
      wts_rd_re = ram_re[addr_pipe];
      wts_rd_im = ram_im[addr_pipe];
    end else begin
      wts_rd_re = $urandom;
      wts_rd_im = $urandom;
    end
    req_pipe = req_sample;
    addr_pipe = addr_sample;
    tap_full = !free_sink && pushes - pops >= DEPTH;
  end

  // unit clock while a tap waits on a full tap fifo. The terms are read as
  // the root edge samples them, and the falling edge after it tells whether
  // the unit clock had an edge.
  bit waiting = 1'b0;
  bit unit_edge = 1'b0;
  int waiting_edges = 0;

  always @(posedge clk_core_root) begin
    bit tap_waits;
    bit excepted;
    tap_waits = dut.tap_valid && tap_full && !busy;

    // a second expected set is a held block, and the edge that samples
    // blk_last_pop is let through because it starts the block_cycles count
    excepted = measuring || queue_tail - queue_head > 1 || wts_ready || blk_last_pop || !fir_rst_in_core_n;
    waiting = tap_waits && !excepted;
  end

  always @(posedge dut.clk) unit_edge = 1'b1;

  always @(negedge clk_core_root) begin
    if (waiting) begin
      waiting_edges++;
      if (unit_edge) begin
        if (errors < 10) begin
          $display("ERROR unit clocked at %0t while a tap waits on a full tap fifo", $time);
        end
        errors++;
      end
    end
    unit_edge = 1'b0;
  end

  // everything the core side takes at the next root edge
  bit tag;

  always @(negedge clk_core_root) begin

    if (!rst_n) begin
      queue_head = queue_tail;
      tap_index = 0;
      outstanding = 0;
      measuring = 1'b0;
      measure_wait = 1'b0;
    end else begin
      // a reduction gives x for any unknown bit
      if ((^{tap_push, wts_rd_req, xform_done, busy, block_cycles}) === 1'bx
          || (tap_push === 1'b1 && (^tap_wdata) === 1'bx)) begin
        $display("ERROR unknown value on a control output");
        errors++;
      end

      if (check_block_cycles) begin
        check_block_cycles = 1'b0;
        if (block_cycles !== 20'(expected_block_cycles)) begin
          $display("ERROR block_cycles %0d, expected %0d", block_cycles, expected_block_cycles);
          errors++;
        end
      end

      if (wts_rd_req && outstanding == 0) begin
        $display("ERROR weight read at %0d with no block outstanding", wts_rd_addr);
        errors++;
      end

      if (tap_push && !fir_rst_in_core_n) begin
        $display("ERROR tap pushed during a fir reset");
        errors++;
      end

      if (tap_push) begin
        check_tap(tap_wdata);
        pushes++;
      end

      if (xform_done) begin
        done_count++;
        if (outstanding == 0) begin
          $display("ERROR xform_done with no block outstanding");
          errors++;
        end else begin
          outstanding--;
        end
      end

      tag = measure_wait;
      if (!fir_rst_in_core_n) begin
        measuring = 1'b0;
        measure_wait = 1'b0;
        queue_head = queue_tail;
        tap_index = 0;
      end else if (blk_last_pop && !measuring) begin
        measuring = 1'b1;
        measure_wait = 1'b1;
        measure_count = 0;
      end else if (measuring) begin
        if (measure_count < 20'hfffff) begin
          measure_count++;
        end
        if (wts_ready) begin
          measure_wait = 1'b0;
        end
      end
      if (wts_ready && fir_rst_in_core_n) begin
        measured_tag[ready_set] = tag;
        ready_cycle[ready_set] = core_cycle + 1;
      end
    end
  end

  // tap fifo, fir side, with random stalls and long holds
  always @(posedge clk_fir) begin
    if (wake > 0) begin
      wake <= wake - 1;
    end
    if (flush || free_sink) begin
      pops <= pushes;
    end else if (hold > 0) begin
      hold <= hold - 1;
    end else if (force_hold) begin
      hold <= 0;
    end else if (pushes - pops > 0 && $urandom_range(99) >= stall_pct) begin
      pops <= pops + 1;
      wake <= 10;
    end else if (pushes - pops >= DEPTH && $urandom_range(999) < hold_pct) begin
      hold <= 200 + $urandom_range(1800);
    end
  end

  task automatic check_tap(input logic [17:0] word);
    int set;
    logic [15:0] expected;
    if (queue_head == queue_tail) begin
      $display("ERROR tap pushed with no set expected: %05h", word);
      errors++;
      return;
    end
    set = queue_set[queue_head];
    expected = expect_file[set * TAPS + tap_index];
    if (word[15:0] !== expected || word[17] !== set[0] || word[16] !== (tap_index == 0)) begin
      if (errors < 10) begin
        $display("ERROR set %0d tap %0d: got parity %0d first %0d value %04h, expected parity %0d first %0d value %04h",
                 set, tap_index, word[17], word[16], word[15:0], set[0], tap_index == 0, expected);
      end
      errors++;
    end
    checked++;
    tap_index++;
    if (tap_index == TAPS) begin
      tap_index = 0;
      queue_head++;
      finished_sets++;
      if (first_span == 0) begin
        first_span = core_cycle + 1 - ready_cycle[set];
      end
      if (measured_tag[set] && measuring) begin
        measuring = 1'b0;
        measured_blocks++;
        expected_block_cycles = measure_count < 20'hfffff ? measure_count + 1 : measure_count;
        check_block_cycles = 1'b1;
      end
    end
  endtask

  // stimulus; stimulus_busy keeps the root running
  task automatic tick();
    @(posedge clk_core_root);
    #1;
  endtask

  task automatic core_cycles(input int count);
    stimulus_busy++;
    repeat (count) tick();
    stimulus_busy--;
  endtask

  task automatic load_set(input int set);
    if (set >= sets) begin
      $display("ERROR the scenario needs more than %0d weight sets", sets);
      errors++;
    end
    for (int i = 0; i < 512; i++) begin
      ram_re[i] = weight_file[set * 1024 + i];
      ram_im[i] = weight_file[set * 1024 + 512 + i];
    end
  endtask

  task automatic pop_pulse();
    stimulus_busy++;
    tick();
    blk_last_pop = 1'b1;
    tick();
    blk_last_pop = 1'b0;
    stimulus_busy--;
  endtask

  task automatic ready_pulse(input int set, input bit expect_taps);
    stimulus_busy++;
    tick();
    ready_set = set;
    wts_ready = 1'b1;
    wts_parity = set[0];
    if (expect_taps) begin
      queue_set[queue_tail] = set;
      queue_tail++;
    end
    outstanding++;
    ready_count++;
    tick();
    wts_ready = 1'b0;
    wts_parity = 1'($urandom);
    stimulus_busy--;
  endtask

  // weights offered in the cycle in which a reset ends
  task automatic ready_at_release(input int set, input bit core_reset);
    ready_set = set;
    wts_ready = 1'b1;
    wts_parity = set[0];
    if (core_reset) begin
      rst_n = 1'b1;
    end else begin
      fir_rst_in_core_n = 1'b1;
    end
    queue_set[queue_tail] = set;
    queue_tail++;
    outstanding++;
    ready_count++;
    tick();
    wts_ready = 1'b0;
    wts_parity = 1'($urandom);
  endtask

  task automatic wait_released();
    stimulus_busy++;
    while (outstanding != 0) tick();
    stimulus_busy--;
  endtask

  task automatic wait_taps();
    while (queue_head != queue_tail) @(posedge clk);
  endtask

  // a block as the filterbank and nlms hand it over
  task automatic block(input int set);
    pop_pulse();
    core_cycles(5 + $urandom_range(300));
    load_set(set);
    ready_pulse(set, 1'b1);
  endtask

  task automatic fir_reset(input int length);
    // the fifo is cleared as the reset ends, so a held unit must see the reset on its own
    stimulus_busy++;
    tick();
    fir_rst_in_core_n = 1'b0;
    repeat (length) tick();
    flush = 1'b1;
    fir_rst_in_core_n = 1'b1;
    repeat (2) @(posedge clk_fir);
    flush = 1'b0;
    stimulus_busy--;
  endtask

  task automatic expect_idle_when_held();
    // the sink holds the fifo full long enough for the unit to reach its taps
    force_hold = 1'b1;
    repeat (2500) @(posedge clk);
    if (busy !== 1'b0) begin
      $display("ERROR busy high while only a full tap fifo is pending");
      errors++;
    end
    force_hold = 1'b0;
  endtask

  task automatic run_plain();
    for (int set = 0; set < sets; set++) begin
      block(set);
      wait_taps();
      core_cycles(20);
    end

    // block_cycles saturates when the weights come more than 2**20 cycles after the pop
    pop_pulse();
    core_cycles(1050000);
    load_set(1);
    ready_pulse(1, 1'b1);
    wait_taps();
    core_cycles(5);
    if (block_cycles !== 20'hfffff) begin
      $display("ERROR block_cycles %0d after a long block, expected saturation", block_cycles);
      errors++;
    end
  endtask

  task automatic run_stalls();
    for (int set = 0; set < sets; set++) begin
      if (set % 9 == 1 || set % 9 == 7) begin
        load_set(set);
        ready_pulse(set, 1'b1);
      end else begin
        block(set);
      end
      if (set % 3 == 1 && set + 1 < sets) begin
        // the next block's weights become final while this one still pushes;
        // the pop of the block after them comes while the first block runs,
        // while the held-over block runs, or not at all
        wait_released();
        set++;
        core_cycles(50);
        load_set(set);
        ready_pulse(set, 1'b1);
        if (set % 9 == 8) begin
          pop_pulse();
        end else if (set % 9 == 5) begin
          while (finished_sets < set) @(posedge clk);
          pop_pulse();
        end
      end
      if (set % 4 == 2) begin
        wait_released();
        expect_idle_when_held();
      end
      wait_taps();
      core_cycles(10);
    end
  endtask

  task automatic run_resets();
    int set = 0;

    // fir reset while the weights are read: xform_done releases them and no more taps follow
    block(set);
    core_cycles(2300);
    fir_reset(4);
    wait_released();
    set++;

    // a block right after it, then a reset during a held output
    block(set);
    wait_released();
    wait_taps();
    set++;
    load_set(set);
    ready_pulse(set, 1'b1);
    wait_released();
    force_hold = 1'b1;
    repeat (1500) @(posedge clk);
    fir_reset(3);
    force_hold = 1'b0;
    set++;

    // a one-cycle fir reset while the weights are read, and the block again in
    // the first cycle after it; the reads still in flight must not be taken
    load_set(set);
    ready_pulse(set, 1'b1);
    while (!wts_rd_req) @(posedge clk);
    core_cycles(5);
    stimulus_busy++;
    fir_rst_in_core_n = 1'b0;
    flush = 1'b1;
    tick();
    flush = 1'b0;
    ready_at_release(set, 1'b0);
    stimulus_busy--;
    wait_taps();
    set++;

    // a reset while taps stream into a fifo with room
    free_sink = 1;
    block(set);
    while (tap_index < 40) @(posedge clk);
    fir_reset(2);
    free_sink = 0;
    wait_released();
    set++;

    // a fir reset with one block pushing and the next one held over
    block(set);
    wait_released();
    force_hold = 1'b1;
    core_cycles(20);
    load_set(set + 1);
    ready_pulse(set + 1, 1'b1);
    repeat (1500) @(posedge clk);
    fir_reset(3);
    force_hold = 1'b0;
    wait_released();
    set += 2;

    // weights handed over during the fir reset are released at once
    stimulus_busy++;
    tick();
    fir_rst_in_core_n = 1'b0;
    core_cycles(2);
    load_set(set);
    ready_pulse(set, 1'b0);
    core_cycles(3);
    if (outstanding != 0) begin
      $display("ERROR weights handed over during a fir reset were not released");
      errors++;
    end

    // and a block in the first cycle after the fir reset ends
    load_set(set);
    ready_at_release(set, 1'b0);
    stimulus_busy--;
    wait_taps();
    set++;

    // core reset in the middle of the taps, then a block in the first cycle after it
    block(set);
    wait_released();
    core_cycles(200);
    stimulus_busy++;
    tick();
    rst_n = 1'b0;
    flush = 1'b1;
    repeat (3) tick();
    flush = 1'b0;
    set++;
    load_set(set);
    ready_at_release(set, 1'b1);
    stimulus_busy--;
    wait_taps();
    set++;

    while (set < sets) begin
      block(set);
      wait_taps();
      set++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unit/xform";
    if (!$value$plusargs("sets=%d", sets)) sets = 8;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall_pct=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("hold_pct=%d", hold_pct)) hold_pct = 0;
    if (!$value$plusargs("gating=%d", gating)) gating = 0;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "plain";
    if (!$value$plusargs("free_sink=%d", free_sink)) free_sink = 0;
    void'($urandom(seed));
    $readmemh({vectors, "/weights.hex"}, weight_file);
    $readmemh({vectors, "/expect.hex"}, expect_file);
    for (int i = 0; i < MAX_SETS; i++) begin
      measured_tag[i] = 1'b0;
      ready_cycle[i] = 0;
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    core_cycles(4);

    if (scenario == "plain") begin
      run_plain();
    end else if (scenario == "stalls") begin
      run_stalls();
    end else if (scenario == "resets") begin
      run_resets();
    end else begin
      $display("ERROR unknown scenario %s", scenario);
      errors++;
    end

    core_cycles(20);
    if (outstanding != 0) begin
      $display("ERROR %0d wts_ready pulses, %0d xform_done pulses", ready_count, done_count);
      errors++;
    end
    if (finished_sets == 0) begin
      $display("ERROR no set was completed");
      errors++;
    end
    if (free_sink) begin
      $display("FIGURE xform_cycles %0d", first_span);
    end
    $display("checked %0d taps of %0d sets, %0d block_cycles checks, root clock on %0d of %0d cycles, %0d root edges with a tap waiting, %0d errors",
             checked, finished_sets, measured_blocks, core_cycle, clk_cycles, waiting_edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(30ms);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
