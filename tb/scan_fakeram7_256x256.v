// Stand-in for the 256 x 256 memory in scan simulations, where memories are in no chain and read as 0.
module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  assign rd_out = 256'd0;
endmodule
