// An SRAM output behind a read bypass on test_mode, into a scan flip-flop
module bypass_core (clk_dsp, clk_fabric, scan_en, test_mode, rst_dsp_n, rst_fabric_n, a, scan_in, scan_out);
 input clk_dsp;
 input clk_fabric;
 input scan_en;
 input test_mode;
 input rst_dsp_n;
 input rst_fabric_n;
 input a;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire w0;
 wire din0;
 wire din1;
 wire dout0;
 wire dout1;
 wire read0;
 wire r0;
 wire r1;

 sg13g2_sdfrbpq_1 \u_core.w0_q  (.Q(w0),
    .CLK(clk_dsp),
    .D(a),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .RESET_B(rst_dsp_n));
 sg13g2_buf_1 u_mem_din (.A(w0),
    .X(din0));
 sg13g2_tielo u_mem_tie (.L_LO(din1));
 RM_IHPSG13_1P_2x2_stand_in \u_mem.u_macro  (.A_CLK(clk_dsp),
    .A_ADDR(r1),
    .A_DIN({din1,
    din0}),
    .A_DOUT({dout1,
    dout0}));
 sg13g2_mux2_1 u_mem_bypass (.A0(dout0),
    .A1(din0),
    .S(test_mode),
    .X(read0));
 sg13g2_sdfrbpq_1 \u_core.r0_q  (.Q(r0),
    .CLK(clk_dsp),
    .D(read0),
    .SCD(w0),
    .SCE(scan_en),
    .RESET_B(rst_dsp_n));
 sg13g2_sdfrbpq_1 \u_core.r1_q  (.Q(r1),
    .CLK(clk_dsp),
    .D(r0),
    .SCD(r0),
    .SCE(scan_en),
    .RESET_B(rst_dsp_n));
 sg13g2_buf_1 output0 (.A(r1),
    .X(scan_out[0]));
endmodule
