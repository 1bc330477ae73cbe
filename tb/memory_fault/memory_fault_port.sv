// ============================================================================
// memory_fault_port.sv : functional or BIST pin selection of one port
// ============================================================================
module memory_fault_port #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clock,
  input  logic                    enable,
  input  logic                    write,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        data_in,
  input  logic [WIDTH-1:0]        bit_mask,
  input  logic                    bist_clock,
  input  logic                    bist_select,
  input  logic                    bist_enable,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [WIDTH-1:0]        bist_data_in,
  input  logic [WIDTH-1:0]        bist_bit_mask,
  output logic                    port_clock,
  output logic                    port_enable,
  output logic                    port_write,
  output logic                    port_read,
  output logic [ADDRESS_BITS-1:0] port_address,
  output logic [WIDTH-1:0]        port_data_in,
  output logic [WIDTH-1:0]        port_bit_mask
);

  // Every pin, the clock included, is chosen by the BIST enable
  assign port_clock    = bist_select ? bist_clock    : clock;
  assign port_enable   = bist_select ? bist_enable   : enable;
  assign port_write    = bist_select ? bist_write    : write;
  assign port_read     = bist_select ? bist_read     : read;
  assign port_address  = bist_select ? bist_address  : address;
  assign port_data_in  = bist_select ? bist_data_in  : data_in;
  assign port_bit_mask = bist_select ? bist_bit_mask : bit_mask;

  // --------------------------------------------------------------------------
  // Rules of the datasheet for the BIST port
  // --------------------------------------------------------------------------
  // No operation at the edge before a change of the BIST enable is seen, at
  // that edge and at the next: both memory enables must be 0. A BIST
  // operation never has the write and the read enable together, which
  // would be a write-through. Checked on the functional clock, which the
  // design ties to the BIST clock.
  //
  // The checks run only where +bist_rules asks for them, because the
  // design's registers start at random values in some simulations and a
  // clk_dsp reset in a test breaks the enable rule, as the specification
  // says. They start after ARM_EDGES edges in a row with the BIST enable
  // at 0 and no operation, which the first reset gives, and a run that
  // asks for them and never starts them fails at its end.
  localparam int ARM_EDGES = 4;

  bit   rules           = 1'b0;
  bit   armed           = 1'b0;
  int   idle_edges      = 0;
  logic previous_select = 1'b0;
  logic previous_access = 1'b0;
  logic check_next      = 1'b0;

  initial
    rules = $test$plusargs("bist_rules");

  always @(posedge clock) begin : select_rule
    logic access;
    access = enable === 1'b1 || bist_enable === 1'b1;
    if (rules && armed) begin
      if ($isunknown(bist_select)) begin
        $error("%m: BIST enable unknown");
      end else if (bist_select != previous_select) begin
        if (previous_access || access)
          $error("%m: memory enabled next to a change of the BIST enable to %b", bist_select);
        check_next = 1'b1;
      end else begin
        if (check_next && access)
          $error("%m: memory enabled one cycle after a change of the BIST enable");
        check_next = 1'b0;
      end
      if (bist_select === 1'b1 && bist_enable === 1'b1 && bist_write === 1'b1 && bist_read === 1'b1)
        $error("%m: BIST operation with both the write and the read enable (write-through)");
    end
    idle_edges      = (bist_select === 1'b0 && !access) ? idle_edges + 1 : 0;
    armed           = armed || idle_edges >= ARM_EDGES;
    previous_select = bist_select;
    previous_access = access;
  end

  final begin
    if (rules && !armed)
      $error("%m: the BIST rules were asked for and never started");
  end

endmodule
