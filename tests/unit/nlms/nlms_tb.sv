`timescale 1ns/1ps

module nlms_tb;

  localparam real CORE_PERIOD = 11.904;
  localparam int MAX_BLOCKS = 64;
  localparam int CLEAR_LIMIT = 600;
  localparam int UPDATE_LIMIT = 6000;

  logic        clk_core;
  logic        clk_cfg;
  logic        cfg_div;
  logic        rst_n;
  logic        scan_en;
  logic        adapt;
  logic [3:0]  mu;
  logic        sb_valid;
  logic        sb_ready;
  logic [2:0]  sb_ch;
  logic [2:0]  sb_band;
  logic [15:0] sb_re;
  logic [15:0] sb_im;
  logic        sb_block_done;
  logic        sb_parity;
  logic        wts_ready;
  logic        wts_parity;
  logic        wts_rd_req;
  logic [8:0]  wts_rd_addr;
  logic        wts_rd_valid;
  logic [31:0] wts_rd_re;
  logic [31:0] wts_rd_im;
  logic        xform_done;
  logic        sp_en;
  logic        sp_we;
  logic [3:0]  sp_wmask;
  logic [7:0]  sp_addr;
  logic [31:0] sp_wdata;
  logic [31:0] sp_rdata;
  logic        init_done;
  logic        busy;

  logic [31:0] control [0:MAX_BLOCKS];
  logic [31:0] samples [0:MAX_BLOCKS * 64 - 1];
  logic [31:0] spath_images [0:8 * 256 - 1];
  logic [31:0] expect_re [0:MAX_BLOCKS * 512 - 1];
  logic [31:0] expect_im [0:MAX_BLOCKS * 512 - 1];

  int   errors;
  int   checked_words;
  int   checked_blocks;
  int   current_block;
  int   cycle = 0;
  int   max_update_cycles;
  int   min_update_cycles;
  int   hold_cycles;
  int   clear_cycles;
  int   ready_pulses;
  logic [1:0] request_history;
  logic [8:0] address_history [0:1];

  // clocks: clk_cfg passes every other clk_core pulse, as in the block
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    cfg_div = 1'b0;
  end

  always @(posedge clk_core) begin
    cfg_div <= ~cfg_div;
    cycle <= cycle + 1;
  end

  clock_gate u_cfg_gate (
    .clk     (clk_core),
    .en      (cfg_div),
    .test_en (1'b0),
    .gclk    (clk_cfg)
  );

  nlms dut (
    .clk_core_root (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .adapt         (adapt),
    .mu            (mu),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_ch         (sb_ch),
    .sb_band       (sb_band),
    .sb_re         (sb_re),
    .sb_im         (sb_im),
    .sb_block_done (sb_block_done),
    .sb_parity     (sb_parity),
    .wts_ready     (wts_ready),
    .wts_parity    (wts_parity),
    .wts_rd_req    (wts_rd_req),
    .wts_rd_addr   (wts_rd_addr),
    .wts_rd_valid  (wts_rd_valid),
    .wts_rd_re     (wts_rd_re),
    .wts_rd_im     (wts_rd_im),
    .xform_done    (xform_done),
    .sp_en         (sp_en),
    .sp_we         (sp_we),
    .sp_wmask      (sp_wmask),
    .sp_addr       (sp_addr),
    .sp_wdata      (sp_wdata),
    .sp_rdata      (sp_rdata),
    .init_done     (init_done),
    .busy          (busy)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d, block %0d: %s", cycle, current_block, message);
    end
  endtask

  // every action happens just after a rising clk_core edge
  task automatic tick();
    @(posedge clk_core);
    #1;
  endtask

  // read data must follow each request by exactly two cycles
  always @(posedge clk_core) begin
    request_history <= {request_history[0], wts_rd_req};
    address_history[0] <= wts_rd_addr;
    address_history[1] <= address_history[0];
  end

  always @(negedge clk_core) begin
    if (rst_n === 1'b1 && init_done === 1'b1) begin
      if (wts_rd_valid !== request_history[1]) begin
        fail($sformatf("wts_rd_valid %b, request two cycles earlier %b", wts_rd_valid, request_history[1]));
      end else if (wts_rd_valid) begin
        checked_words++;
        if (wts_rd_re !== expect_re[current_block * 512 + address_history[1]]) begin
          fail($sformatf("wre[%0d] %h, model %h", address_history[1], wts_rd_re,
                         expect_re[current_block * 512 + address_history[1]]));
        end
        if (wts_rd_im !== expect_im[current_block * 512 + address_history[1]]) begin
          fail($sformatf("wim[%0d] %h, model %h", address_history[1], wts_rd_im,
                         expect_im[current_block * 512 + address_history[1]]));
        end
      end
    end
    if (init_done !== 1'b1 && sb_ready !== 1'b0) begin
      fail("sb_ready high before the clear has finished");
    end
    if (wts_ready === 1'b1) begin
      ready_pulses++;
    end
  end

  // reset, then wait for the clear while a sample is already offered
  task automatic reset_and_clear(input int block);
    int count;
    rst_n = 1'b0;
    repeat (3) tick();
    if (init_done !== 1'b0 || sb_ready !== 1'b0 || wts_ready !== 1'b0 || wts_rd_valid !== 1'b0) begin
      fail("outputs not idle in reset");
    end
    rst_n = 1'b1;
    sb_valid = 1'b1;
    sb_ch = 3'd0;
    sb_band = 3'd0;
    sb_re = samples[block * 64][15:0];
    sb_im = samples[block * 64][31:16];
    count = 0;
    while (init_done !== 1'b1) begin
      tick();
      count++;
      if (count > CLEAR_LIMIT) begin
        fail("clear did not finish");
        $fatal(1, "BENCH FAIL");
      end
    end
    sb_valid = 1'b0;
    clear_cycles = count;
  endtask

  // secondary path through port 0 on clk_cfg, with a read back of a few words
  task automatic load_spath(input int image);
    @(posedge clk_cfg);
    #1;
    for (int word = 0; word < 256; word++) begin
      sp_en = 1'b1;
      sp_we = 1'b1;
      sp_wmask = 4'hF;
      sp_addr = 8'(word);
      sp_wdata = spath_images[image * 256 + word];
      @(posedge clk_cfg);
      #1;
    end
    sp_en = 1'b0;
    sp_we = 1'b0;
    for (int word = 0; word < 256; word += 37) begin
      sp_en = 1'b1;
      sp_addr = 8'(word);
      @(posedge clk_cfg);
      #1;
      sp_en = 1'b0;
      @(posedge clk_cfg);
      #1;
      if (sp_rdata !== spath_images[image * 256 + word]) begin
        fail($sformatf("spath[%0d] read %h, written %h", word, sp_rdata, spath_images[image * 256 + word]));
      end
    end
  endtask

  // one word on the subband stream, held until sb_ready takes it
  task automatic send_sample(input int block, input int index);
    int gap;
    gap = $urandom % 4;
    if (gap == 3) begin
      sb_valid = 1'b0;
      repeat (1 + $urandom % 3) tick();
    end
    sb_valid = 1'b1;
    sb_ch = 3'(index / 8);
    sb_band = 3'(index % 8);
    sb_re = samples[block * 64 + index][15:0];
    sb_im = samples[block * 64 + index][31:16];
    forever begin
      @(negedge clk_core);
      if (sb_ready === 1'b1) begin
        break;
      end
    end
    tick();
    sb_valid = 1'b0;
  endtask

  // the transform's reads, with gaps, then its done pulse is sent before the next block
  task automatic read_back();
    for (int address = 0; address < 512; address++) begin
      wts_rd_req = 1'b1;
      wts_rd_addr = 9'(address);
      tick();
      wts_rd_req = 1'b0;
      if ($urandom % 5 == 0) begin
        repeat (1 + $urandom % 2) tick();
      end
    end
    repeat (3) tick();
  endtask

  task automatic send_xform_done();
    xform_done = 1'b1;
    tick();
    xform_done = 1'b0;
  endtask

  initial begin
    string directory;
    int blocks;
    int count;
    logic [31:0] word;
    logic pending;

    errors = 0;
    checked_words = 0;
    checked_blocks = 0;
    current_block = 0;
    max_update_cycles = 0;
    min_update_cycles = 1 << 30;
    hold_cycles = 0;
    ready_pulses = 0;
    request_history = '0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    adapt = 1'b0;
    mu = '0;
    sb_valid = 1'b0;
    sb_ch = '0;
    sb_band = '0;
    sb_re = '0;
    sb_im = '0;
    sb_block_done = 1'b0;
    sb_parity = 1'b0;
    wts_rd_req = 1'b0;
    wts_rd_addr = '0;
    xform_done = 1'b0;
    sp_en = 1'b0;
    sp_we = 1'b0;
    sp_wmask = '0;
    sp_addr = '0;
    sp_wdata = '0;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit/nlms/vectors";
    end
    $readmemh({directory, "/control.hex"}, control);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/spath.hex"}, spath_images);
    $readmemh({directory, "/expect_re.hex"}, expect_re);
    $readmemh({directory, "/expect_im.hex"}, expect_im);
    blocks = int'(control[0]);
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      $display("cannot read the vectors in %s", directory);
      $fatal(1, "BENCH FAIL");
    end

    repeat (4) tick();
    reset_and_clear(0);
    $display("FIGURE nlms_clear_cycles %0d", clear_cycles);
    pending = 1'b0;

    for (int block = 0; block < blocks; block++) begin
      word = control[block + 1];
      current_block = block;

      if (word[8]) begin
        load_spath(int'(word[11:9]));
      end

      // a block that arrives before xform_done must wait for it
      if (pending && word[6]) begin
        sb_valid = 1'b1;
        sb_ch = 3'd0;
        sb_band = 3'd0;
        sb_re = samples[block * 64][15:0];
        sb_im = samples[block * 64][31:16];
        repeat (20) begin
          tick();
          if (sb_ready !== 1'b0) begin
            fail("sb_ready high before xform_done");
          end
        end
        xform_done = 1'b1;
        tick();
        xform_done = 1'b0;
        pending = 1'b0;
      end else if (pending) begin
        send_xform_done();
        pending = 1'b0;
      end

      for (int index = 0; index < 64; index++) begin
        send_sample(block, index);
      end
      adapt = word[0];
      mu = word[4:1];
      sb_parity = word[5];
      repeat ($urandom % 3) tick();
      sb_block_done = 1'b1;
      tick();
      sb_block_done = 1'b0;
      adapt = 1'b0;
      mu = 4'hF;

      if (word[7]) begin
        // reset in mid-update; the next block starts from a cleared unit
        repeat (300) tick();
        if (busy !== 1'b1) begin
          fail("busy low during the update");
        end
        reset_and_clear(block + 1);
        continue;
      end

      count = 0;
      ready_pulses = 0;
      while (wts_ready !== 1'b1) begin
        tick();
        count++;
        if (count > UPDATE_LIMIT) begin
          fail("no wts_ready");
          $fatal(1, "BENCH FAIL");
        end
      end
      if (wts_parity !== word[5]) begin
        fail($sformatf("wts_parity %b, block parity %b", wts_parity, word[5]));
      end
      if (word[0]) begin
        max_update_cycles = count > max_update_cycles ? count : max_update_cycles;
        min_update_cycles = count < min_update_cycles ? count : min_update_cycles;
      end else begin
        hold_cycles = count > hold_cycles ? count : hold_cycles;
      end
      tick();
      read_back();
      if (ready_pulses != 1) begin
        fail($sformatf("%0d cycles of wts_ready for one block", ready_pulses));
      end
      if (busy !== 1'b0) begin
        fail("busy high while only waiting for xform_done");
      end
      checked_blocks++;
      pending = 1'b1;
    end
    send_xform_done();
    repeat (5) tick();

    $display("FIGURE nlms_update_cycles_max %0d", max_update_cycles);
    $display("FIGURE nlms_update_cycles_min %0d", min_update_cycles);
    $display("FIGURE nlms_hold_cycles_max %0d", hold_cycles);
    $display("checked %0d blocks, %0d words, %0d errors", checked_blocks, checked_words, errors);
    if (errors != 0 || checked_words != checked_blocks * 512) begin
      $display("BENCH FAIL");
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(CORE_PERIOD * 400000);
    $display("watchdog expired");
    $fatal(1, "BENCH FAIL");
  end

endmodule
