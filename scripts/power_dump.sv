// Value dump of the design's and the first slice's ports for the power estimate.
module power_dump;

  string file_name;

  initial begin
    if (!$value$plusargs("dump=%s", file_name)) begin
      $fatal(1, "power_dump: no +dump=FILE given");
    end
    $dumpfile(file_name);
    $dumpvars(1, cedrela_tb.dut);
    $dumpvars(1, cedrela_tb.dut.u_slice0);
  end

endmodule
