// Small scan netlist with a register spliced into chain 0

module scan_small (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire load;
 wire scan_head;
 wire stage_0;
 wire stage_1;
 wire drained;
 wire stage_2;
 wire stage_3;
 wire next_1;
 wire next_2;
 wire next_3;
 wire count_0;
 wire count_1;
 wire count_2;
 wire count_next_0;

 // Shift register behind a clock gate, chain 0
 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_head));
 ICGx1_ASAP7_75t_R \u_pipe.u_gate.u_icg  (.ENA(load),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_pipe.stage_q[0]$_DFF_P_  (.CLK(gated_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_head),
    .QN(stage_0));
 INVx1_ASAP7_75t_R next_inverter_1 (.A(stage_0),
    .Y(next_1));
 SDFHx1_ASAP7_75t_R \u_pipe.stage_q[1]$_DFF_P_  (.CLK(gated_clk),
    .D(next_1),
    .SE(scan_en),
    .SI(stage_0),
    .QN(stage_1));
 SDFHx1_ASAP7_75t_R \u_drain.drained_q$_DFF_P_  (.CLK(gated_clk),
    .D(next_2),
    .SE(scan_en),
    .SI(stage_1),
    .QN(drained));
 INVx1_ASAP7_75t_R next_inverter_2 (.A(stage_1),
    .Y(next_2));
 SDFHx2_ASAP7_75t_L \u_pipe.stage_q[2]$_DFF_P_  (.CLK(gated_clk),
    .D(next_2),
    .SE(scan_en),
    .SI(drained),
    .QN(stage_2));
 INVx1_ASAP7_75t_R next_inverter_3 (.A(stage_2),
    .Y(next_3));
 SDFHx1_ASAP7_75t_R \u_pipe.stage_q[3]$_DFF_P_  (.CLK(gated_clk),
    .D(next_3),
    .SE(scan_en),
    .SI(stage_2),
    .QN(stage_3));
 INVx1_ASAP7_75t_R data_out_inverter (.A(stage_3),
    .Y(data_out));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(stage_3),
    .Y(scan_out[0]));

 // Load counter on the ungated clock, chain 1
 INVx1_ASAP7_75t_R count_inverter (.A(count_0),
    .Y(count_next_0));
 SDFHx1_ASAP7_75t_R \u_count.value_q[0]$_DFF_P_  (.CLK(clk),
    .D(count_next_0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(count_0));
 SDFHx1_ASAP7_75t_R \u_count.value_q[1]$_DFF_P_  (.CLK(clk),
    .D(count_0),
    .SE(scan_en),
    .SI(count_0),
    .QN(count_1));
 SDFHx1_ASAP7_75t_R \u_count.value_q[2]$_DFF_P_  (.CLK(clk),
    .D(count_1),
    .SE(scan_en),
    .SI(count_1),
    .QN(count_2));
 NOR2x1_ASAP7_75t_R load_gate (.A(count_1),
    .B(count_2),
    .Y(load));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(count_2),
    .Y(scan_out[1]));
endmodule
