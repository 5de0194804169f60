`timescale 1ns/1ps

module fbank_tb;

  localparam int StimMax = 8192;
  localparam int ExpectMax = 4096;

  // stimulus entry flags above the 21-bit sample word
  localparam int FirResetBit = 21;
  localparam int CoreResetBit = 22;
  localparam int BlockEndBit = 23;
  localparam int QuietBit = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fir_rst_in_core_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [20:0] smp_rdata = '0;
  logic        smp_pop;
  logic        sb_valid;
  logic        sb_ready = 1'b0;
  logic [2:0]  sb_ch;
  logic [2:0]  sb_band;
  logic [15:0] sb_re;
  logic [15:0] sb_im;
  logic        sb_block_done;
  logic        sb_parity;
  logic        blk_last_pop;
  logic        busy;

  real period_ns = 11.904;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  fbank dut (
    .clk_core_root     (clk),
    .rst_n             (rst_n),
    .fir_rst_in_core_n (fir_rst_in_core_n),
    .scan_en           (1'b0),
    .smp_valid         (smp_valid),
    .smp_rdata         (smp_rdata),
    .smp_pop           (smp_pop),
    .sb_valid          (sb_valid),
    .sb_ready          (sb_ready),
    .sb_ch             (sb_ch),
    .sb_band           (sb_band),
    .sb_re             (sb_re),
    .sb_im             (sb_im),
    .sb_block_done     (sb_block_done),
    .sb_parity         (sb_parity),
    .blk_last_pop      (blk_last_pop),
    .busy              (busy)
  );

  logic [24:0] stim [StimMax];
  logic [38:0] expected [ExpectMax];
  string       stim_file;
  string       expect_file;
  int          words;
  int          samples;
  int          ready_pct = 100;
  int          seed = 1;
  int          errors = 0;
  int          received = 0;
  int          blocks_done = 0;
  int          last_pops = 0;
  int          block_pulses = 0;
  int          block_cycles = 0;
  int          fewest_cycles = 0;
  int          most_cycles = 0;
  bit          in_block = 1'b0;
  bit          source_done = 1'b0;
  logic        last_parity = 1'b0;

  task automatic fail(string text);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
  endtask

  // core reset: waits for the unit to go idle, offers the next word during the reset
  task automatic core_reset(logic [20:0] next_word);
    do begin
      @(negedge clk);
    end while (busy);
    rst_n = 1'b0;
    smp_valid = 1'b1;
    smp_rdata = next_word;
    repeat (3) begin
      #1;
      if (smp_pop) begin
        fail("word popped during rst_n");
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // fir reset: unless quiet, the next word is already offered and must wait for the release
  task automatic fir_reset(logic [20:0] next_word, logic quiet);
    int length;
    length = 1 + $urandom_range(6);
    if (quiet) begin
      smp_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
    fir_rst_in_core_n = 1'b0;
    smp_valid = ~quiet;
    smp_rdata = next_word;
    repeat (length) begin
      #1;
      if (smp_pop) begin
        fail("word popped during fir reset");
      end
      @(negedge clk);
    end
    fir_rst_in_core_n = 1'b1;
  endtask

  // offers one word at a negedge and returns at the negedge after its pop
  task automatic offer(logic [20:0] word, logic block_end);
    smp_valid = 1'b1;
    smp_rdata = word;
    #1;
    while (!smp_pop) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    if (blk_last_pop !== block_end) begin
      fail($sformatf("blk_last_pop is %b after word %06h", blk_last_pop, word));
    end
  endtask

  initial begin : source
    logic [24:0] entry;
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)
        || !$value$plusargs("words=%d", words) || !$value$plusargs("samples=%d", samples)) begin
      $display("BENCH FAIL: needs +stim, +expect, +words and +samples");
      $fatal(1);
    end
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh(stim_file, stim, 0, words - 1);
    if (samples > 0) begin
      $readmemh(expect_file, expected, 0, samples - 1);
    end

    // the reset falls after time 0, so that every flip-flop sees its edge
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int i = 0; i < words; i++) begin
      entry = stim[i];
      if (entry[CoreResetBit]) begin
        core_reset(entry[20:0]);
      end
      if (entry[FirResetBit]) begin
        fir_reset(entry[20:0], entry[QuietBit]);
      end
      if ($urandom_range(3) == 0) begin
        smp_valid = 1'b0;
        repeat ($urandom_range(4)) @(negedge clk);
      end
      offer(entry[20:0], entry[BlockEndBit]);
    end
    source_done = 1'b1;
  end

  // subband sink with random back-pressure
  logic        held_valid = 1'b0;
  logic [37:0] held_word;

  always @(negedge clk) begin
    sb_ready = ($urandom_range(99) < ready_pct);
    if (ready_pct < 50 && $urandom_range(199) == 0) begin
      sb_ready = 1'b0;
      repeat (60) @(negedge clk);
    end
    #1;
    if (held_valid && (!sb_valid || held_word !== {sb_ch, sb_band, sb_re, sb_im})) begin
      fail("subband sample changed before it was taken");
    end
    held_valid = sb_valid & ~sb_ready;
    held_word = {sb_ch, sb_band, sb_re, sb_im};
    if (sb_valid && sb_ready) begin
      if (received >= samples) begin
        fail("more subband samples than expected");
      end else if ({sb_ch, sb_band, sb_re, sb_im} !== expected[received][37:0]) begin
        fail($sformatf("sample %0d: ch %0d band %0d (%0d, %0d), expected ch %0d band %0d (%0d, %0d)",
                       received, sb_ch, sb_band, $signed(sb_re), $signed(sb_im),
                       expected[received][37:35], expected[received][34:32],
                       $signed(expected[received][31:16]), $signed(expected[received][15:0])));
      end
      if (received < samples) begin
        last_parity = expected[received][38];
      end
      received++;
    end
  end

  // block pulses, and no pop while a block is computed
  always @(negedge clk) begin
    #2;
    if (rst_n) begin
      if (in_block) begin
        block_cycles++;
      end
      if (blk_last_pop) begin
        last_pops++;
        in_block = 1'b1;
        block_cycles = 0;
      end
      if (sb_block_done) begin
        block_pulses++;
        if (!in_block) begin
          fail("sb_block_done without blk_last_pop");
        end
        if (received != 64 * block_pulses) begin
          fail($sformatf("sb_block_done after %0d samples", received));
        end
        if (sb_parity !== last_parity) begin
          fail($sformatf("sb_parity %b, expected %b", sb_parity, last_parity));
        end
        if (fewest_cycles == 0 || block_cycles < fewest_cycles) begin
          fewest_cycles = block_cycles;
        end
        if (block_cycles > most_cycles) begin
          most_cycles = block_cycles;
        end
        in_block = 1'b0;
      end
      if (in_block && smp_pop) begin
        fail("word popped while a block is computed");
      end
    end
  end

  // line taps while rst_n is low. The first check comes 1 ns after rst_n
  // falls, ahead of any clock edge, because the reset is asynchronous.
  int reset_checks = 0;

  for (genvar c = 0; c < 8; c++) begin : g_line_reset
    always @(negedge clk or negedge rst_n) begin
      #1;
      if (!rst_n) begin
        reset_checks++;
        // kept rolled, since unrolled it makes the build half as long again
        /*verilator unroll_disable*/
        for (int i = 0; i < 64; i++) begin
          if (dut.g_line[c].u_line.taps[i] !== 16'd0) begin
            fail($sformatf("line %0d tap %0d is %04h while rst_n is low", c, i, dut.g_line[c].u_line.taps[i]));
          end
        end
      end
    end
  end

  initial begin : finish
    wait (source_done);
    while (received < samples || busy) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (busy) begin
      fail("busy stays high with no work");
    end
    if (received != samples) begin
      fail($sformatf("%0d subband samples, expected %0d", received, samples));
    end
    if (reset_checks == 0) begin
      fail("no line tap was checked while rst_n was low");
    end
    if (block_pulses != samples / 64 || last_pops != samples / 64) begin
      fail($sformatf("%0d sb_block_done and %0d blk_last_pop pulses for %0d blocks",
                     block_pulses, last_pops, samples / 64));
    end
    $display("line tap checks while rst_n was low: %0d", reset_checks);
    $display("FIGURE fbank_blocks %0d", block_pulses);
    $display("FIGURE fbank_block_cycles_min %0d", fewest_cycles);
    $display("FIGURE fbank_block_cycles_max %0d", most_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin : watchdog
    #20ms;
    $display("BENCH FAIL: watchdog, %0d of %0d samples", received, samples);
    $fatal(1);
  end

endmodule
