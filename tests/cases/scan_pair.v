// Small two-level scan netlist: two scan_small blocks and a chain of its own

module scan_pair (clk,
    scan_en,
    data_in,
    data_out,
    flag,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output [1:0] data_out;
 output flag;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire flag_0;
 wire flag_1;
 wire flag_next;

 // Blocks, chains 0 to 3
 scan_small u_small_0 (.clk(clk),
    .scan_en(scan_en),
    .data_in(data_in),
    .data_out(data_out[0]),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]));
 scan_small u_small_1 (.clk(clk),
    .scan_en(scan_en),
    .data_in(data_out[0]),
    .data_out(data_out[1]),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]));

 // Flag pair of the top, chain 4
 NOR2x1_ASAP7_75t_R flag_gate (.A(data_out[1]),
    .B(flag_1),
    .Y(flag_next));
 SDFHx1_ASAP7_75t_R \u_spine.flag_q[0]$_DFF_P_  (.CLK(clk),
    .D(flag_next),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(flag_0));
 SDFHx1_ASAP7_75t_R \u_spine.flag_q[1]$_DFF_P_  (.CLK(clk),
    .D(flag_0),
    .SE(scan_en),
    .SI(flag_0),
    .QN(flag_1));
 INVx1_ASAP7_75t_R flag_inverter (.A(flag_1),
    .Y(flag));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(flag_1),
    .Y(scan_out[4]));
endmodule
