// Host port stand-in with the block's ports for the memory test bench's tests
module host_stand_in (clk_dsp, rst_dsp_n, iq_valid, iq_ready, iq_data, clk_fabric, rst_fabric_n, ahb_hsel, ahb_haddr,
    ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, scan_en,
    test_mode, scan_in, scan_out);
  input         clk_dsp;
  input         rst_dsp_n;
  input         iq_valid;
  output        iq_ready;
  input  [63:0] iq_data;
  input         clk_fabric;
  input         rst_fabric_n;
  input         ahb_hsel;
  input  [15:0] ahb_haddr;
  input  [1:0]  ahb_htrans;
  input         ahb_hwrite;
  input  [2:0]  ahb_hsize;
  input  [31:0] ahb_hwdata;
  input         ahb_hready;
  output        ahb_hreadyout;
  output        ahb_hresp;
  output [31:0] ahb_hrdata;
  output        irq;
  input         scan_en;
  input         test_mode;
  input  [7:0]  scan_in;
  output [7:0]  scan_out;

  // A test of 4,000 clk_dsp cycles that fails memory 3 at word 17 where
  // TEST_CONTROL bit 1 was written with the start
  reg        running;
  reg        done;
  reg        failed;
  reg [12:0] count;
  reg        start;
  reg        inject;

  always @(posedge clk_dsp or negedge rst_dsp_n)
    if (!rst_dsp_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      failed  <= 1'b0;
      count   <= 13'd0;
    end else if (start && !running) begin
      running <= 1'b1;
      done    <= 1'b0;
      failed  <= 1'b0;
      count   <= 13'd0;
    end else if (running) begin
      count <= count + 13'd1;
      if (count == 13'd1000 && inject)
        failed <= 1'b1;
      if (count == 13'd3999) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end

  // Register reads of the test registers take three wait states
  reg        data_phase;
  reg        write_phase;
  reg [15:0] address;
  reg [1:0]  waits;
  reg [31:0] read_data;

  always @(posedge clk_fabric or negedge rst_fabric_n)
    if (!rst_fabric_n) begin
      data_phase  <= 1'b0;
      write_phase <= 1'b0;
      address     <= 16'd0;
      waits       <= 2'd0;
      start       <= 1'b0;
      inject      <= 1'b0;
    end else begin
      if (data_phase && waits != 2'd0)
        waits <= waits - 2'd1;
      else if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        data_phase  <= 1'b1;
        write_phase <= ahb_hwrite;
        address     <= ahb_haddr;
        waits       <= ahb_haddr[13] && !ahb_hwrite ? 2'd3 : 2'd0;
      end else
        data_phase <= 1'b0;
      if (data_phase && write_phase && waits == 2'd0 && address == 16'h3000) begin
        start  <= ahb_hwdata[0];
        inject <= ahb_hwdata[1];
      end else if (running)
        start <= 1'b0;
    end

  always @(*)
    case (address)
      16'h0004: read_data = {31'd0, running | start};
      16'h3004: read_data = {16'd0, 4'd0, failed, 3'd0, 5'd0, failed, done, running};
      16'h302c: read_data = failed ? 32'h8000_0011 : 32'd0;
      default:  read_data = 32'd0;
    endcase

  assign ahb_hreadyout = !(data_phase && waits != 2'd0);
  assign ahb_hresp     = 1'b0;
  assign ahb_hrdata    = data_phase ? read_data : 32'hdead_beef;
  assign irq           = 1'b0;
  assign iq_ready      = 1'b0;
  assign scan_out      = scan_in;
endmodule
