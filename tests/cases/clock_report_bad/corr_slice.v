// A slice stand-in whose clock passes twelve delay cells before its only register.
module corr_slice (clk_core, rst_core_n, scan_en, sample_valid, status_epoch_done);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input sample_valid;
 output status_epoch_done;

 wire [12:0] clock;

 sg13g2_buf_1 clock_in (.A(clk_core), .X(clock[0]));
 sg13g2_dlygate4sd3_1 delay1 (.A(clock[0]), .X(clock[1]));
 sg13g2_dlygate4sd3_1 delay2 (.A(clock[1]), .X(clock[2]));
 sg13g2_dlygate4sd3_1 delay3 (.A(clock[2]), .X(clock[3]));
 sg13g2_dlygate4sd3_1 delay4 (.A(clock[3]), .X(clock[4]));
 sg13g2_dlygate4sd3_1 delay5 (.A(clock[4]), .X(clock[5]));
 sg13g2_dlygate4sd3_1 delay6 (.A(clock[5]), .X(clock[6]));
 sg13g2_dlygate4sd3_1 delay7 (.A(clock[6]), .X(clock[7]));
 sg13g2_dlygate4sd3_1 delay8 (.A(clock[7]), .X(clock[8]));
 sg13g2_dlygate4sd3_1 delay9 (.A(clock[8]), .X(clock[9]));
 sg13g2_dlygate4sd3_1 delay10 (.A(clock[9]), .X(clock[10]));
 sg13g2_dlygate4sd3_1 delay11 (.A(clock[10]), .X(clock[11]));
 sg13g2_dlygate4sd3_1 delay12 (.A(clock[11]), .X(clock[12]));
 sg13g2_sdfrbpq_1 state (.CLK(clock[12]), .D(sample_valid), .RESET_B(rst_core_n), .SCD(sample_valid), .SCE(scan_en), .Q(status_epoch_done));
endmodule
