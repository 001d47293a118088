// Block whose chain takes four stages, with one stage behind a clock gate
// and one fed through the strap
module pqs (chain_in_credit,
    chain_in_valid,
    chain_out_credit,
    chain_out_valid,
    clk,
    code_last,
    code_ready,
    code_valid,
    result_last,
    result_ready,
    result_valid,
    rst_n,
    scan_en,
    chain_in_data,
    chain_out_data,
    code_data,
    code_keep,
    inst_id,
    result_data,
    scan_in,
    scan_out);
 output chain_in_credit;
 input chain_in_valid;
 input chain_out_credit;
 output chain_out_valid;
 input clk;
 input code_last;
 output code_ready;
 input code_valid;
 output result_last;
 input result_ready;
 output result_valid;
 input rst_n;
 input scan_en;
 input [1:0] chain_in_data;
 output [1:0] chain_out_data;
 input [1:0] code_data;
 input [1:0] code_keep;
 input [3:0] inst_id;
 output [1:0] result_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire data0_1;
 wire data0_2;
 wire data0_3;
 wire data1_1;
 wire data1_2;
 wire data1_3;
 wire valid_1;
 wire valid_2;
 wire valid_3;
 wire credit_1;
 wire data0_kept;
 wire gated_clk;

 DFFHQNx1_ASAP7_75t_R stage1_data0 (.CLK(clk), .D(chain_in_data[0]), .QN(data0_1));
 ICGx1_ASAP7_75t_R stage_gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R stage2_data0 (.CLK(gated_clk), .D(data0_1), .QN(data0_2));
 AND2x2_ASAP7_75t_R strap_data0 (.A(data0_2), .B(inst_id[0]), .Y(data0_kept));
 DFFHQNx1_ASAP7_75t_R stage3_data0 (.CLK(clk), .D(data0_kept), .QN(data0_3));
 DFFHQNx1_ASAP7_75t_R stage4_data0 (.CLK(clk), .D(data0_3), .QN(chain_out_data[0]));
 DFFHQNx1_ASAP7_75t_R stage1_data1 (.CLK(clk), .D(chain_in_data[1]), .QN(data1_1));
 DFFHQNx1_ASAP7_75t_R stage2_data1 (.CLK(clk), .D(data1_1), .QN(data1_2));
 DFFHQNx1_ASAP7_75t_R stage3_data1 (.CLK(clk), .D(data1_2), .QN(data1_3));
 DFFHQNx1_ASAP7_75t_R stage4_data1 (.CLK(clk), .D(data1_3), .QN(chain_out_data[1]));
 DFFHQNx1_ASAP7_75t_R stage1_valid (.CLK(clk), .D(chain_in_valid), .QN(valid_1));
 DFFHQNx1_ASAP7_75t_R stage2_valid (.CLK(clk), .D(valid_1), .QN(valid_2));
 DFFHQNx1_ASAP7_75t_R stage3_valid (.CLK(clk), .D(valid_2), .QN(valid_3));
 DFFHQNx1_ASAP7_75t_R stage4_valid (.CLK(clk), .D(valid_3), .QN(chain_out_valid));
 DFFHQNx1_ASAP7_75t_R credit_south (.CLK(clk), .D(chain_out_credit), .QN(credit_1));
 DFFHQNx1_ASAP7_75t_R credit_north (.CLK(clk), .D(credit_1), .QN(chain_in_credit));
endmodule
