// Collapsing case: a fan-out-free chain, a fan-out stem and a tie
module collapse_case (a, b, c, y, y2, scan_in, scan_out);
 input a;
 input b;
 input c;
 output y;
 output y2;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n1;
 wire n2;

 sg13g2_nand2_1 u1 (.A(a),
    .B(b),
    .Y(n1));
 sg13g2_inv_1 u2 (.A(n1),
    .Y(n2));
 sg13g2_nor2_1 u3 (.A(n2),
    .B(c),
    .Y(y));
 sg13g2_buf_1 u4 (.A(n2),
    .X(y2));
 sg13g2_tielo t0 (.L_LO(scan_out[0]));
endmodule
