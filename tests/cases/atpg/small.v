// Two chains on two clocks, a clock gate, ties, a reset bypass and an SRAM stand-in
module small_core (clk_dsp, clk_fabric, scan_en, test_mode, rst_dsp_n, rst_fabric_n, a, b, c, d, y, z, scan_in,
    scan_out);
 input clk_dsp;
 input clk_fabric;
 input scan_en;
 input test_mode;
 input rst_dsp_n;
 input rst_fabric_n;
 input a;
 input b;
 input c;
 input d;
 output y;
 output z;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire one;
 wire sync_q;
 wire rst_dsp;
 wire f0;
 wire f1;
 wire f2;
 wire n1;
 wire x1;
 wire gclk;
 wire bd;
 wire g0d;
 wire g0;
 wire g0n;
 wire g1d;
 wire g1;
 wire din0;
 wire din1;
 wire dout0;
 wire dout1;

 sg13g2_tiehi tie_sync (.L_HI(one));
 sg13g2_sdfrbpq_1 \u_sync.stage_q  (.Q(sync_q),
    .CLK(clk_dsp),
    .D(one),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .RESET_B(rst_dsp_n));
 sg13g2_mux2_1 reset_mux (.A0(sync_q),
    .A1(rst_dsp_n),
    .S(test_mode),
    .X(rst_dsp));
 sg13g2_sdfrbpq_1 \u_core.f0_q  (.Q(f0),
    .CLK(clk_dsp),
    .D(a),
    .SCD(sync_q),
    .SCE(scan_en),
    .RESET_B(rst_dsp));
 sg13g2_nand2_1 u_core_nand (.A(a),
    .B(f0),
    .Y(n1));
 sg13g2_xor2_1 u_core_xor (.A(n1),
    .B(b),
    .X(x1));
 sg13g2_sdfrbpq_1 \u_core.f1_q  (.Q(f1),
    .CLK(clk_dsp),
    .D(x1),
    .SCD(f0),
    .SCE(scan_en),
    .RESET_B(rst_dsp));
 sg13g2_slgcp_1 \u_core.clock_gate  (.GATE(f0),
    .SCE(scan_en),
    .CLK(clk_dsp),
    .GCLK(gclk));
 sg13g2_sdfrbpq_1 \u_core.f2_q  (.Q(f2),
    .CLK(gclk),
    .D(n1),
    .SCD(f1),
    .SCE(scan_en),
    .RESET_B(rst_dsp));
 sg13g2_buf_1 output0 (.A(f2),
    .X(scan_out[0]));
 sg13g2_o21ai_1 u_core_out (.A1(f1),
    .A2(f2),
    .B1(g0),
    .Y(y));
 sg13g2_or2_1 u_pad_or (.A(b),
    .B(d),
    .X(bd));
 sg13g2_and2_1 u_pad_and (.A(b),
    .B(bd),
    .X(z));
 sg13g2_nor2_1 u_host_nor (.A(b),
    .B(f2),
    .Y(g0d));
 sg13g2_sdfrbpq_1 \u_host.g0_q  (.Q(g0),
    .CLK(clk_fabric),
    .D(g0d),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .RESET_B(rst_fabric_n));
 sg13g2_inv_1 u_host_inv (.A(g0),
    .Y(g0n));
 sg13g2_xor2_1 u_host_xor (.A(dout0),
    .B(g0),
    .X(g1d));
 sg13g2_sdfrbpq_1 \u_host.g1_q  (.Q(g1),
    .CLK(clk_fabric),
    .D(g1d),
    .SCD(g0n),
    .SCE(scan_en),
    .RESET_B(rst_fabric_n));
 sg13g2_buf_1 output1 (.A(g1),
    .X(scan_out[1]));
 sg13g2_and2_1 u_mem_and (.A(f1),
    .B(c),
    .X(din0));
 sg13g2_tielo u_mem_tie (.L_LO(din1));
 RM_IHPSG13_1P_2x2_stand_in \u_mem.u_macro  (.A_CLK(clk_dsp),
    .A_ADDR(g0),
    .A_DIN({din1,
    din0}),
    .A_DOUT({dout1,
    dout0}));
 sg13g2_antennanp ANTENNA_1 (.A(a));
endmodule
