// ============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv : two-port macro model for fault injection
// ============================================================================
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_address;
  logic [31:0] a_data_in;
  logic [31:0] a_bit_mask;
  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_address;
  logic [31:0] b_data_in;
  logic [31:0] b_bit_mask;

  memory_fault_port #(.WIDTH(32), .ADDRESS_BITS(9)) u_port_a (
    .clock         (A_CLK),
    .enable        (A_MEN),
    .write         (A_WEN),
    .read          (A_REN),
    .address       (A_ADDR),
    .data_in       (A_DIN),
    .bit_mask      (A_BM),
    .bist_clock    (A_BIST_CLK),
    .bist_select   (A_BIST_EN),
    .bist_enable   (A_BIST_MEN),
    .bist_write    (A_BIST_WEN),
    .bist_read     (A_BIST_REN),
    .bist_address  (A_BIST_ADDR),
    .bist_data_in  (A_BIST_DIN),
    .bist_bit_mask (A_BIST_BM),
    .port_clock    (a_clock),
    .port_enable   (a_enable),
    .port_write    (a_write),
    .port_read     (a_read),
    .port_address  (a_address),
    .port_data_in  (a_data_in),
    .port_bit_mask (a_bit_mask)
  );

  memory_fault_port #(.WIDTH(32), .ADDRESS_BITS(9)) u_port_b (
    .clock         (B_CLK),
    .enable        (B_MEN),
    .write         (B_WEN),
    .read          (B_REN),
    .address       (B_ADDR),
    .data_in       (B_DIN),
    .bit_mask      (B_BM),
    .bist_clock    (B_BIST_CLK),
    .bist_select   (B_BIST_EN),
    .bist_enable   (B_BIST_MEN),
    .bist_write    (B_BIST_WEN),
    .bist_read     (B_BIST_REN),
    .bist_address  (B_BIST_ADDR),
    .bist_data_in  (B_BIST_DIN),
    .bist_bit_mask (B_BIST_BM),
    .port_clock    (b_clock),
    .port_enable   (b_enable),
    .port_write    (b_write),
    .port_read     (b_read),
    .port_address  (b_address),
    .port_data_in  (b_data_in),
    .port_bit_mask (b_bit_mask)
  );

  memory_fault_array #(.WORDS(512), .WIDTH(32), .ADDRESS_BITS(9)) u_array (
    .a_clock    (a_clock),
    .a_enable   (a_enable),
    .a_write    (a_write),
    .a_read     (a_read),
    .a_address  (a_address),
    .a_data_in  (a_data_in),
    .a_bit_mask (a_bit_mask),
    .a_data_out (A_DOUT),
    .b_clock    (b_clock),
    .b_enable   (b_enable),
    .b_write    (b_write),
    .b_read     (b_read),
    .b_address  (b_address),
    .b_data_in  (b_data_in),
    .b_bit_mask (b_bit_mask),
    .b_data_out (B_DOUT)
  );

  // The delay settings must be tied to 1
  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && A_DLY !== 1'b1)
      $error("%m: A_DLY is %b, must be tied to 1", A_DLY);
  end

  always @(posedge b_clock) begin
    if (b_enable === 1'b1 && B_DLY !== 1'b1)
      $error("%m: B_DLY is %b, must be tied to 1", B_DLY);
  end

endmodule
