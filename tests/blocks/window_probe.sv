// filterbank pause after the last word of each block
module window_probe;
  int unsigned core_cycle = 0;
  int unsigned last_word_cycle = 0;
  int unsigned valid_cycle = 0;
  bit after_block = 1'b0;
  bit word_seen = 1'b0;

  always @(negedge overload_tb.clk_core) begin
    core_cycle++;
    if (after_block && !word_seen && overload_tb.dut.u_fbank.smp_valid) begin
      valid_cycle = core_cycle;
      word_seen = 1'b1;
    end
    if (after_block && overload_tb.dut.u_fbank.smp_pop) begin
      $display("WINDOW %0d clk_core cycles, the word waiting %0d, DROP_COUNT %0d, at %0.3f us",
               core_cycle - last_word_cycle, core_cycle - valid_cycle, overload_tb.dut.u_fir.drop_count,
               $realtime / 1000.0);
      after_block = 1'b0;
    end
    if (overload_tb.dut.u_fbank.block_end) begin
      last_word_cycle = core_cycle;
      after_block = 1'b1;
      word_seen = 1'b0;
    end
  end

  // clk_fir cycles from the write of a set's last tap to the check that swaps it in
  int unsigned fir_cycle = 0;
  int unsigned set_written_cycle = 0;

  always @(negedge overload_tb.clk_fir) begin
    fir_cycle++;
    if (overload_tb.dut.u_tapload.write_tap && overload_tb.dut.u_tapload.write_index == 10'd1023) begin
      set_written_cycle = fir_cycle;
    end
    if (overload_tb.dut.u_tapload.swap_check) begin
      $display("CHECK %0d clk_fir cycles after the last tap write, %s", fir_cycle - set_written_cycle,
               overload_tb.dut.u_tapload.swap_hit ? "swap" : "no swap");
    end
  end
endmodule

bind overload_tb window_probe u_window_probe ();
