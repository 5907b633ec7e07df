// The core reset held off the write-out stage, so dw_valid is never reset
module xcheck_write_out_unreset;
  initial force xcheck_tb.dut.u_write_out.rst = 1'b0;
endmodule
