module mini_top (clk,
    data_out,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 output [3:0] data_out;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire se_buffered;
 wire si0;
 wire so0;
 wire so1;
 wire q2_a;
 wire q2_b;
 wire q2_c;
 wire read_data_0;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(si0));
 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se_buffered));
 mini_part u_part (.clk(clk),
    .scan_en(se_buffered),
    .data({data_out[3],
    data_out[2],
    data_out[1],
    read_data_0}),
    .scan_in({si0,
    scan_in[1]}),
    .scan_out({so1,
    so0}));
 BUFx2_ASAP7_75t_R output1 (.A(so0),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \f2_a$_DFF_P_  (.CLK(clk),
    .D(read_data_0),
    .SE(se_buffered),
    .SI(scan_in[2]),
    .QN(q2_a));
 SDFHx1_ASAP7_75t_R \f2_b$_DFF_P_  (.CLK(clk),
    .D(q2_a),
    .SE(se_buffered),
    .SI(q2_a),
    .QN(q2_b));
 SDFHx1_ASAP7_75t_R \f2_c$_DFF_P_  (.CLK(clk),
    .D(q2_b),
    .SE(se_buffered),
    .SI(q2_b),
    .QN(q2_c));
 BUFx2_ASAP7_75t_R output2 (.A(q2_c),
    .Y(data_out[0]));
 assign scan_out[1] = so1;
 assign scan_out[2] = q2_c;
endmodule
