// ============================================================================
// memory_fault_1p.sv : single-port BIST macro model with an injectable fault
// ============================================================================
module memory_fault_1p #(
  parameter int WORDS        = 512,
  parameter int WIDTH        = 16,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0]        A_DIN,
  input  logic                    A_DLY,
  output logic [WIDTH-1:0]        A_DOUT,
  input  logic [WIDTH-1:0]        A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]        A_BIST_DIN,
  input  logic [WIDTH-1:0]        A_BIST_BM
);

  logic                    clock;
  logic                    enable;
  logic                    write;
  logic                    read;
  logic [ADDRESS_BITS-1:0] address;
  logic [WIDTH-1:0]        data_in;
  logic [WIDTH-1:0]        bit_mask;

  memory_fault_port #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) u_port_a (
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
    .port_clock    (clock),
    .port_enable   (enable),
    .port_write    (write),
    .port_read     (read),
    .port_address  (address),
    .port_data_in  (data_in),
    .port_bit_mask (bit_mask)
  );

  memory_fault_array #(.WORDS(WORDS), .WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) u_array (
    .a_clock    (clock),
    .a_enable   (enable),
    .a_write    (write),
    .a_read     (read),
    .a_address  (address),
    .a_data_in  (data_in),
    .a_bit_mask (bit_mask),
    .a_data_out (A_DOUT),
    .b_clock    (1'b0),
    .b_enable   (1'b0),
    .b_write    (1'b0),
    .b_read     (1'b0),
    .b_address  ('0),
    .b_data_in  ('0),
    .b_bit_mask ('0),
    .b_data_out ()
  );

  // The delay setting must be tied to 1
  always @(posedge clock) begin
    if (enable === 1'b1 && A_DLY !== 1'b1)
      $error("%m: A_DLY is %b, must be tied to 1", A_DLY);
  end

endmodule
