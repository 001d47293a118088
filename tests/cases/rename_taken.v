// Netlist that already holds a module of the grade's name beside the block
module pqs (clk, chain_in_valid, chain_out_valid);
 input clk;
 input chain_in_valid;
 output chain_out_valid;

 DFFHQNx1_ASAP7_75t_L stage (.CLK(clk), .D(chain_in_valid), .QN(chain_out_valid));
endmodule

module pqs_1600 (clk);
 input clk;
endmodule
