// Pin list of a two-word SRAM stand-in for the pattern generator's tests
module RM_IHPSG13_1P_2x2_stand_in (A_CLK, A_ADDR, A_DIN, A_DOUT);
    input A_CLK;
    input A_ADDR;
    input [1:0] A_DIN;
    output [1:0] A_DOUT;
endmodule
