// Three of five flops clocked straight from the port: 40% behind the gate
module ungated_flops (clk, enable, scan_en, d, q);
 input clk;
 input enable;
 input scan_en;
 input d;
 output [4:0] q;

 wire gated_clk;
 wire clk_buffered;
 wire [4:0] qn;

 BUFx4_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clk_buffered));
 ICGx1_ASAP7_75t_L gate (.CLK(clk_buffered),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L gated_0 (.CLK(gated_clk),
    .D(d),
    .SE(scan_en),
    .SI(d),
    .QN(qn[0]));
 SDFHx1_ASAP7_75t_L gated_1 (.CLK(gated_clk),
    .D(d),
    .SE(scan_en),
    .SI(qn[0]),
    .QN(qn[1]));
 SDFHx1_ASAP7_75t_R free_0 (.CLK(clk_buffered),
    .D(d),
    .SE(scan_en),
    .SI(qn[1]),
    .QN(qn[2]));
 SDFHx1_ASAP7_75t_R free_1 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(qn[2]),
    .QN(qn[3]));
 DFFHQNx1_ASAP7_75t_SL free_2 (.CLK(clk_buffered),
    .D(d),
    .QN(qn[4]));
 INVx1_ASAP7_75t_SL out_0 (.A(qn[0]),
    .Y(q[0]));
 INVx1_ASAP7_75t_SL out_1 (.A(qn[1]),
    .Y(q[1]));
 INVx1_ASAP7_75t_SL out_2 (.A(qn[2]),
    .Y(q[2]));
 INVx1_ASAP7_75t_SL out_3 (.A(qn[3]),
    .Y(q[3]));
 INVx1_ASAP7_75t_SL out_4 (.A(qn[4]),
    .Y(q[4]));
endmodule
