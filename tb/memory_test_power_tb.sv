// ============================================================================
// memory_test_power_tb.sv : memory test run for its switching activity
// ============================================================================
`timescale 1ns / 1ps

module memory_test_power_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real DSP_PERIOD_NS    = 8.51;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real INPUT_DELAY_NS   = 1.0;

  localparam logic [15:0] TEST_CONTROL = 16'h3000;
  localparam logic [15:0] TEST_STATUS  = 16'h3004;
  localparam logic [15:0] TEST_RESULT  = 16'h3020;

  // The test's 78,857 cycles and a margin
  localparam int  LIMIT_CYCLES     = 100000;
  localparam int  POLL_CYCLES      = 64;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_dsp       = 1'b0;
  logic        clk_fabric    = 1'b0;
  logic        rst_dsp_n     = 1'b0;
  logic        rst_fabric_n  = 1'b0;
  logic        iq_valid      = 1'b0;
  logic        iq_ready;
  logic [63:0] iq_data       = 64'd0;
  logic        ahb_hsel      = 1'b0;
  logic [15:0] ahb_haddr     = 16'd0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'b010;
  logic [31:0] ahb_hwdata    = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = 8'd0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  spectrum_engine dut (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .iq_valid      (iq_valid),
    .iq_ready      (iq_ready),
    .iq_data       (iq_data),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  always #(DSP_PERIOD_NS / 2.0) clk_dsp = ~clk_dsp;
  always #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;

  int dsp_cycle = 0;
  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  // Outputs change only on rising edges; the falling edge holds what the
  // next rising edge sees, for a netlist of zero-delay cells too
  logic        hreadyout_s;
  logic        hresp_s;
  logic [31:0] hrdata_s;
  always @(negedge clk_fabric) begin
    hreadyout_s = ahb_hreadyout;
    hresp_s     = ahb_hresp;
    hrdata_s    = ahb_hrdata;
  end

  // ==========================================================================
  // Host bus
  // ==========================================================================
  task automatic fail(input string message);
    $display("FAIL memory test power run: %s", message);
    $finish;
  endtask

  task automatic wait_ready();
    int waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
      if (waited > 1000)
        fail("the host bus stays not ready");
    end while (!hreadyout_s);
  endtask

  // One single transfer: address phase, then the data phase until ready
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    wait_ready();
    #(INPUT_DELAY_NS);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    wait_ready();
    #(INPUT_DELAY_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'd0;
    wait_ready();
    read_data = hrdata_s;
    error     = hresp_s;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // The activity window opens window_from cycles of clk_dsp after the start
  // and lasts window_cycles cycles, or until the test has ended when that is
  // 0. The activity file is the simulator's dump file.
  int    window_from   = 0;
  int    window_cycles = 0;
  string dump_file     = "memory_test.saif";

  logic [31:0] status;
  logic [31:0] result;
  bit          error;
  int          start_cycle;
  int          end_cycle;
  bit          dumping = 1'b0;

  initial begin
    void'($value$plusargs("window_from=%d", window_from));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("dump_file=%s", dump_file));

    repeat (8) @(posedge clk_fabric);
    #(INPUT_DELAY_NS);
    rst_fabric_n = 1'b1;
    rst_dsp_n    = 1'b1;
    repeat (16) @(posedge clk_fabric);

    transfer(TEST_CONTROL, 1'b1, 32'd1, result, error);
    if (error)
      fail("the start write was refused");
    start_cycle = dsp_cycle;

    fork
      begin : window
        while (dsp_cycle < start_cycle + window_from)
          @(posedge clk_dsp);
        $dumpfile(dump_file);
        $dumpvars(0, dut);
        dumping = 1'b1;
        $display("memory test power run: window opens at cycle %0d of the test", dsp_cycle - start_cycle);
        if (window_cycles > 0) begin
          repeat (window_cycles) @(posedge clk_dsp);
          $display("memory test power run: window of %0d cycles closes", window_cycles);
          $dumpflush;
          $display("PASS memory test power run: window from cycle %0d, %0d cycles", window_from, window_cycles);
          $finish;
        end
      end
    join_none

    // Status until the test has ended: running 0 and done 1
    do begin
      repeat (POLL_CYCLES) @(posedge clk_fabric);
      transfer(TEST_STATUS, 1'b0, 32'd0, status, error);
      if (error)
        fail("TEST_STATUS read refused");
      if (dsp_cycle - start_cycle > LIMIT_CYCLES)
        fail($sformatf("the test runs after %0d cycles (status %h)", LIMIT_CYCLES, status));
    end while (status[0] || !status[1]);
    end_cycle = dsp_cycle;

    if (status[2] || status[15:8] != 8'd0)
      fail($sformatf("the test reports a failure (status %h)", status));
    for (int memory = 0; memory < 8; memory++) begin
      transfer(TEST_RESULT + 16'(4 * memory), 1'b0, 32'd0, result, error);
      if (error || result != 32'd0)
        fail($sformatf("TEST_RESULT %0d reads %h (error %0d)", memory, result, error));
    end
    if (!dumping)
      fail("the window opened after the test had ended");
    $dumpflush;
    $display("PASS memory test power run: test ended within %0d cycles of its start, window from cycle %0d to the end",
             end_cycle - start_cycle, window_from);
    $finish;
  end

endmodule
