// Prints the first round of each epoch and each packing pass of the switch case, in core cycles.
module pack_probe;

  longint     cycle = 0;
  logic [2:0] last_state = 3'd0;

  always @(posedge switch_tb.u_bench.dut.u_result_packer.clk_core) begin
    cycle++;
    if (switch_tb.u_bench.dut.u_epoch_control.epoch_started === 1'b1)
      $display("PROBE epoch_start %0d bank %0d mode %0d", cycle, switch_tb.u_bench.dut.u_epoch_control.epoch_started_bank,
               switch_tb.u_bench.dut.u_epoch_control.mode);
    if (switch_tb.u_bench.dut.u_result_packer.state !== last_state) begin
      if (last_state == 3'd0 && switch_tb.u_bench.dut.u_result_packer.state === 3'd1)
        $display("PROBE pack_start %0d bank %0d mode %0d", cycle, switch_tb.u_bench.dut.u_result_packer.done_bank,
                 switch_tb.u_bench.dut.u_result_packer.bank_mode[switch_tb.u_bench.dut.u_result_packer.done_bank]);
      if (switch_tb.u_bench.dut.u_result_packer.state === 3'd0)
        $display("PROBE pack_end %0d", cycle);
      last_state = switch_tb.u_bench.dut.u_result_packer.state;
    end
  end

endmodule
