module mini (aux_clk,
    clk,
    d_in,
    en,
    q_out,
    scan_en,
    scan_in,
    scan_out);
 input aux_clk;
 input clk;
 input d_in;
 input en;
 output q_out;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gclk;
 wire se_buffered;
 wire si0;
 wire q0_a;
 wire q0_b;
 wire q0_c;
 wire q1_a;
 wire q1_a_n;
 wire q1_a_p;
 wire q1_b;
 wire q1_c;
 wire q1_d;
 wire q2_a;
 wire q2_b;
 wire d0_b;
 wire d1_c;
 wire d2_b;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(si0));
 BUFx2_ASAP7_75t_L se_buffer (.A(scan_en),
    .Y(se_buffered));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(en),
    .SE(se_buffered),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \f0_a$_DFF_P_  (.CLK(clk),
    .D(d_in),
    .SE(se_buffered),
    .SI(si0),
    .QN(q0_a));
 NAND2xp5_ASAP7_75t_R _10_ (.A(q0_a),
    .B(d_in),
    .Y(d0_b));
 SDFHx1_ASAP7_75t_SL \f0_b[1]$_DFF_P_  (.CLK(clk),
    .D(d0_b),
    .SE(se_buffered),
    .SI(q0_a),
    .QN(q0_b));
 SDFHx2_ASAP7_75t_R \f0_c$_DFF_P_  (.CLK(clk),
    .D(q0_b),
    .SE(se_buffered),
    .SI(1'b0),
    .QN(q0_c));
 BUFx2_ASAP7_75t_R output1 (.A(q0_c),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \f1_a$_DFF_P_  (.CLK(gclk),
    .D(q0_c),
    .SE(se_buffered),
    .SI(scan_in[1]),
    .QN(q1_a));
 INVx1_ASAP7_75t_R _11_ (.A(q1_a),
    .Y(q1_a_n));
 INVx1_ASAP7_75t_R _12_ (.A(q1_a_n),
    .Y(q1_a_p));
 SDFHx1_ASAP7_75t_L \f1_b$_DFF_P_  (.CLK(gclk),
    .D(q1_a),
    .SE(se_buffered),
    .SI(q1_a_p),
    .QN(q1_b));
 XOR2xp5_ASAP7_75t_R _13_ (.A(q1_b),
    .B(q0_b),
    .Y(d1_c));
 SDFHx1_ASAP7_75t_R \f1_c$_DFF_P_  (.CLK(gclk),
    .D(d1_c),
    .SE(se_buffered),
    .SI(q1_b),
    .QN(q1_c));
 SDFHx1_ASAP7_75t_R \f1_d$_DFF_P_  (.CLK(gclk),
    .D(q1_c),
    .SE(se_buffered),
    .SI(q1_c),
    .QN(q1_d));
 SDFHx1_ASAP7_75t_R \f2_a$_DFF_P_  (.CLK(aux_clk),
    .D(d_in),
    .SE(se_buffered),
    .SI(scan_in[2]),
    .QN(q2_a));
 AND2x2_ASAP7_75t_R _14_ (.A(q2_a),
    .B(q1_d),
    .Y(d2_b));
 SDFHx1_ASAP7_75t_R \f2_b$_DFF_P_  (.CLK(aux_clk),
    .D(d2_b),
    .SE(se_buffered),
    .SI(q2_a),
    .QN(q2_b));
 AND2x2_ASAP7_75t_R _15_ (.A(q2_b),
    .B(q1_d),
    .Y(q_out));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 assign scan_out[1] = q1_d;
 assign scan_out[2] = q2_b;
endmodule
