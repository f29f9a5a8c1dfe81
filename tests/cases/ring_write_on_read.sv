// Mutant 24 of the top's sign-off draw: u_port1's completion ring writes on every access.
module ring_write_on_read;
  initial force tsu_tb.dut.u_port1.u_cmpl.u_ring.u_macro.we_in = 1'b1;
endmodule
