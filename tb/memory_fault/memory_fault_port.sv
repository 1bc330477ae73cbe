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
  // Rule of the datasheet around a change of the BIST enable
  // --------------------------------------------------------------------------
  // No operation at the edge before the change is seen, at that edge and at
  // the next: both memory enables must be 0. Checked on the functional
  // clock, which the design ties to the BIST clock.
  logic previous_select = 1'b0;
  logic previous_access = 1'b0;
  logic check_next      = 1'b0;
  bit   started         = 1'b0;

  always @(posedge clock) begin : select_rule
    logic access;
    access = enable === 1'b1 || bist_enable === 1'b1;
    if (started && $isunknown(bist_select) && !$isunknown(previous_select))
      $error("%m: BIST enable unknown");
    if (started && !$isunknown({bist_select, previous_select}) && bist_select != previous_select) begin
      if (previous_access || access)
        $error("%m: memory enabled next to a change of the BIST enable to %b", bist_select);
      check_next = 1'b1;
    end else begin
      if (check_next && access)
        $error("%m: memory enabled one cycle after a change of the BIST enable");
      check_next = 1'b0;
    end
    started         = !$isunknown(bist_select);
    previous_select = bist_select;
    previous_access = access;
  end

endmodule
