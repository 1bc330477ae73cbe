// ============================================================================
// memory_test_tb.sv : self-checking testbench of the memory test
// ============================================================================
`timescale 1ns / 1ps

module memory_test_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  // Register map
  localparam logic [15:0] CONTROL       = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] SEGMENT_COUNT = 16'h0008;
  localparam logic [15:0] SEGMENTS_DONE = 16'h000C;
  localparam logic [15:0] WINDOW        = 16'h0800;
  localparam logic [15:0] RESULT        = 16'h4000;
  localparam logic [15:0] TEST_CONTROL  = 16'h3000;
  localparam logic [15:0] TEST_STATUS   = 16'h3004;
  localparam logic [15:0] TEST_RESULT   = 16'h3020;

  // Register bits
  localparam logic [31:0] START        = 32'h1;
  localparam logic [31:0] IRQ_ENABLE   = 32'h4;
  localparam logic [31:0] BUSY         = 32'h1;
  localparam logic [31:0] DONE         = 32'h2;
  localparam logic [31:0] DSP_RESET    = 32'h4;
  localparam logic [31:0] TEST_RUNNING = 32'h1;
  localparam logic [31:0] TEST_DONE    = 32'h2;
  localparam logic [31:0] TEST_FAIL    = 32'h4;

  // Bounds of the interface document, in clk_fabric cycles
  localparam int  MEMORY_CYCLES_MIN = 2;
  localparam int  MEMORY_CYCLES_MAX = 16;
  localparam int  DSP_RESET_STATUS  = 6;
  localparam int  BUSY_AFTER_ALIVE  = 8;
  localparam int  FABRIC_SETTLE     = 5;
  localparam int  BOTH_SETTLE       = 8;
  localparam int  BUSY_AFTER_END    = 8;
  localparam real FABRIC_PERIOD_NS  = 20.0;
  localparam real RESET_NS          = 80.0;

  // Run time of the memory test in clk_dsp cycles, from the cycle in which
  // the start reaches the clk_dsp domain to the cycle in which running
  // falls: at least the 78,848 cycles of the march (14 backgrounds of 5,632
  // cycles, the last element with an idle cycle after each read), and
  // 78,857 with the switch of the test ports at either end, taken here as
  // the bound
  localparam int  TEST_CYCLES_MIN   = 78848;
  localparam int  TEST_CYCLES       = 78857;
  // The start crosses in at most one clk_fabric cycle and 6 clk_dsp cycles
  localparam int  START_DSP         = 6;

  // Memories in the order of their index in TEST_STATUS and TEST_RESULT
  localparam int MEMORIES = 8;
  localparam int CORDIC_ITERATIONS = 14;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_ERRORS  = 20;

  // Loop bounds kept in variables, so that the simulator does not unroll
  // the loops that call tasks
  int    memory_count      = MEMORIES;
  int    march_backgrounds = 7;
  int    march_elements    = 6;

  string memory_name  [MEMORIES] = '{"u_overlap", "u_window", "u_bank_a0", "u_bank_a1",
                                     "u_bank_b0", "u_bank_b1", "u_acc_auto", "u_acc_cross"};
  int    memory_words [MEMORIES] = '{512, 512, 256, 256, 256, 256, 512, 512};
  int    memory_width [MEMORIES] = '{32, 16, 48, 48, 48, 48, 64, 64};

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic        clk_dsp      = 1'b0;
  logic        rst_dsp_n    = 1'b0;
  logic        iq_valid     = 1'b0;
  logic        iq_ready;
  logic [63:0] iq_data      = 64'd0;
  logic        clk_fabric   = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        ahb_hsel     = 1'b0;
  logic [15:0] ahb_haddr    = 16'd0;
  logic [1:0]  ahb_htrans   = 2'b00;
  logic        ahb_hwrite   = 1'b0;
  logic [2:0]  ahb_hsize    = 3'b010;
  logic [31:0] ahb_hwdata   = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_in      = 8'd0;
  logic [7:0]  scan_out;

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
  // Run selection and verdict
  // ==========================================================================
  string       test_name       = "good";
  int          seed            = 1;
  real         dsp_period_ns   = 8.51;
  real         fabric_phase_ns = 3.1;
  int          errors          = 0;
  bit          finished        = 1'b0;
  int unsigned random_state    = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic note(input string message);
    $display("%0.3f ns  %s", $realtime, message);
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0.3f ns  %s finished with %0d error(s)", $realtime, test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("%0.3f ns  ERROR  %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      note("too many errors, run stopped");
      finish_bench();
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  int dsp_edge       = 0;
  int fabric_edge    = 0;
  bit clocks_running = 1'b0;

  // verilator lint_off ZERODLY
  initial begin : dsp_clock
    wait (clocks_running);
    forever begin
      #(dsp_period_ns / 2.0);
      clk_dsp = ~clk_dsp;
    end
  end

  initial begin : fabric_clock
    wait (clocks_running);
    #(fabric_phase_ns);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end
  // verilator lint_on ZERODLY

  always @(posedge clk_dsp) begin
    dsp_edge = dsp_edge + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_edge = fabric_edge + 1;
  end

  // Asynchronous port changes keep 0.5 ns away from every clock edge, so that
  // each synchronizer takes exactly two edges
  function automatic bit near_edge(input real at);
    real half;
    real offset;
    half   = dsp_period_ns / 2.0;
    offset = at - half * $floor(at / half);
    if (offset < 0.5 || offset > half - 0.5)
      return 1'b1;
    half   = FABRIC_PERIOD_NS / 2.0;
    offset = (at - fabric_phase_ns) - half * $floor((at - fabric_phase_ns) / half);
    if (offset < 0.5 || offset > half - 0.5)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic quiet_moment();
    while (near_edge($realtime))
      #0.25;
  endtask

  // ==========================================================================
  // Bus master
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge of clk_fabric,
  // 10 ns after the rising edge, as in the test cycle. A transfer's address
  // phase is taken at the rising edge where ahb_hready is high; this bench is
  // the only master and the default slave answers when no data phase of the
  // block is in progress.
  typedef struct {
    int          id;
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
  } request_t;

  request_t    request_queue [$];
  int          posted_count    = 0;
  int          completed_count = 0;
  logic [31:0] answer_data   [int];
  bit          answer_error  [int];
  int          answer_cycles [int];
  int          answer_address_edge [int];
  int          answer_done_edge    [int];

  bit          address_busy = 1'b0;
  request_t    address_request;
  bit          data_busy    = 1'b0;
  request_t    data_request;
  int          data_cycles  = 0;
  int          data_address_edge = 0;
  bit          data_ours    = 1'b0;
  bit          hready_sample = 1'b1;
  bit          hresp_sample  = 1'b0;
  bit          error_first   = 1'b0;
  logic [31:0] hrdata_sample = 32'd0;
  bit          bus_checking  = 1'b0;
  int          fabric_reset_depth = 0;

  assign ahb_hready = data_ours ? ahb_hreadyout : 1'b1;

  always @(negedge clk_fabric) begin : bus_driver
    // What the last rising edge did
    if (hready_sample) begin
      if (data_busy) begin
        answer_data[data_request.id]         = hrdata_sample;
        answer_error[data_request.id]        = hresp_sample;
        answer_cycles[data_request.id]       = data_cycles;
        answer_address_edge[data_request.id] = data_address_edge;
        answer_done_edge[data_request.id]    = fabric_edge;
        completed_count = completed_count + 1;
      end
      data_busy         = address_busy;
      data_request      = address_request;
      data_cycles       = 0;
      data_address_edge = fabric_edge;
      error_first       = 1'b0;
      if (request_queue.size() > 0) begin
        address_request = request_queue.pop_front();
        address_busy    = 1'b1;
      end else begin
        address_busy    = 1'b0;
      end
    end
    if (data_busy)
      data_cycles = data_cycles + 1;

    // Inputs of this cycle
    ahb_hsel   = address_busy;
    ahb_htrans = address_busy ? 2'b10 : 2'b00;
    ahb_haddr  = address_busy ? address_request.address : 16'(random32());
    ahb_hwrite = address_busy ? address_request.write : 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = (data_busy && data_request.write) ? data_request.wdata : random32();
    data_ours  = data_busy;

    // Outputs of this cycle
    hresp_sample  = ahb_hresp;
    hrdata_sample = ahb_hrdata;
    hready_sample = data_busy ? (ahb_hreadyout === 1'b1) : 1'b1;
    if (bus_checking && fabric_reset_depth == 0) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
        fail($sformatf("unknown AHB or irq output: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
      if (!data_busy && ahb_hresp === 1'b1)
        fail("hresp high with no data phase of the block");
      if (data_busy && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !error_first)
        fail($sformatf("ERROR at 0x%04h without its first cycle", data_request.address));
      if (data_busy && error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail($sformatf("ERROR first cycle at 0x%04h not followed by the second", data_request.address));
    end
    error_first = data_busy && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    if (data_busy && data_cycles > 400) begin
      fail($sformatf("data phase at 0x%04h did not end in 400 cycles", data_request.address));
      finish_bench();
    end
  end

  function automatic int post(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    request_t request;
    request.id      = posted_count;
    request.write   = write;
    request.address = address;
    request.wdata   = wdata;
    request_queue.push_back(request);
    posted_count = posted_count + 1;
    return request.id;
  endfunction

  task automatic wait_for(input int id);
    wait (completed_count > id);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int id;
    id = post(write, address, wdata);
    wait_for(id);
    rdata = answer_data[id];
    error = answer_error[id];
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    access(1'b1, address, wdata, rdata, error);
    if (error != expect_error)
      fail($sformatf("write of 0x%08h to 0x%04h answered %s, expected %s", wdata, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    access(1'b0, address, 32'd0, rdata, error);
    if (error)
      fail($sformatf("read of 0x%04h answered ERROR", address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] rdata;
    read_ok(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, rdata,
                     expected, mask));
  endtask

  task automatic read_error(input logic [15:0] address, input string what);
    logic [31:0] rdata;
    bit          error;
    access(1'b0, address, 32'd0, rdata, error);
    if (!error)
      fail($sformatf("%s: read of 0x%04h answered OKAY (0x%08h), expected ERROR", what, address, rdata));
  endtask

  task automatic idle_fabric(input int cycles);
    repeat (cycles) @(posedge clk_fabric);
  endtask

  task automatic idle_dsp(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  // Wait states of memory-side accesses that no reset met
  task automatic check_memory_cycles(input int id, input string what);
    if (answer_cycles[id] < MEMORY_CYCLES_MIN || answer_cycles[id] > MEMORY_CYCLES_MAX)
      fail($sformatf("%s took %0d cycles, bound %0d to %0d", what, answer_cycles[id], MEMORY_CYCLES_MIN,
                     MEMORY_CYCLES_MAX));
  endtask

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  // irq may be high only while a run's done is pending with the interrupt
  // enabled; the memory test never raises it
  bit irq_allowed = 1'b0;
  bit irq_seen    = 1'b0;
  bit keep_done   = 1'b0;   // finish_run leaves done and irq set

  always @(negedge clk_fabric) begin
    if (bus_checking && fabric_reset_depth == 0 && irq === 1'b1) begin
      irq_seen = 1'b1;
      if (!irq_allowed)
        fail("irq high with no run completed");
    end
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================
  // iq_valid is held high between runs too, with data that no run may take,
  // so an ignored start or a memory test that opened the stream is seen.
  logic [63:0] case_iq       [0:MAX_SAMPLES-1];
  logic [15:0] case_window   [0:511];
  logic [63:0] case_expected [0:1023];
  logic [31:0] case_meta     [0:2];
  int          case_segments = 0;
  int          case_samples  = 0;

  logic        iq_ready_s      = 1'b0;
  bit          stream_allowed  = 1'b0;
  int          stream_total    = 0;
  int          stream_accepted = 0;
  bit          stream_checking = 1'b0;

  always @(negedge clk_dsp) begin
    iq_ready_s = iq_ready;
  end

  always @(posedge clk_dsp) begin : stream
    if (stream_checking) begin
      if ($isunknown(iq_ready_s))
        fail("iq_ready unknown");
      if (iq_ready_s === 1'b1 && !stream_allowed)
        fail("iq_ready high with no run started");
    end
    if (iq_valid && iq_ready_s === 1'b1 && stream_allowed) begin
      stream_accepted = stream_accepted + 1;
      if (stream_accepted == stream_total)
        stream_allowed = 1'b0;
    end
    iq_valid <= 1'b1;
    iq_data  <= stream_allowed ? case_iq[stream_accepted] : {random32(), random32()};
  end

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "iq.hex"}, case_iq);
    $readmemh({folder, "window.hex"}, case_window);
    $readmemh({folder, "expected.hex"}, case_expected);
    case_segments = int'(case_meta[0]);
    case_samples  = int'(case_meta[1]);
    if (case_samples != 256 * (case_segments + 1) + CORDIC_ITERATIONS + 4 || case_meta[2] != CORDIC_ITERATIONS)
      fail($sformatf("case %s: %0d samples for %0d segments", name, case_samples, case_segments));
  endtask

  // ==========================================================================
  // Host sequences of a run
  // ==========================================================================
  task automatic load_window_body();
    int ids [$];
    for (int entry = 0; entry < 512; entry++)
      ids.push_back(post(1'b1, WINDOW + 16'(4 * entry), {16'(random32()), case_window[entry]}));
    wait_for(ids[$]);
    foreach (ids[i])
      if (answer_error[ids[i]])
        fail($sformatf("window write %0d answered ERROR", i));
  endtask

  task automatic check_window(input int first, input int last);
    int ids [$];
    for (int entry = first; entry <= last; entry++)
      ids.push_back(post(1'b0, WINDOW + 16'(4 * entry), 32'd0));
    wait_for(ids[$]);
    foreach (ids[i])
      if (answer_error[ids[i]] || answer_data[ids[i]] !== {16'd0, case_window[first + i]})
        fail($sformatf("window entry %0d reads 0x%08h (%s), expected 0x%04h", first + i, answer_data[ids[i]],
                       answer_error[ids[i]] ? "ERROR" : "OKAY", case_window[first + i]));
  endtask

  // Start write of a run, served or ignored as expected
  task automatic start_run_body(input bit expect_served);
    logic [31:0] status;
    if (expect_served) begin
      stream_accepted = 0;
      stream_total    = case_samples;
      stream_allowed  = 1'b1;
    end
    write_expect(CONTROL, START | IRQ_ENABLE, 1'b0);
    read_ok(STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h directly after a start write, busy expected", status));
  endtask

  // Waits for the run's done and then for busy to fall; irq follows done
  task automatic finish_run_body();
    logic [31:0] status;
    int          polls;
    irq_allowed = 1'b1;
    polls = 0;
    do begin
      read_ok(STATUS, status);
      polls = polls + 1;
    end while (status[1] !== 1'b1 && polls < 20000);
    if (status[1] !== 1'b1)
      fail("run did not complete");
    if (stream_accepted != stream_total)
      fail($sformatf("run done after %0d of %0d samples", stream_accepted, stream_total));
    polls = 0;
    while (status[0] !== 1'b0 && polls < 100) begin
      read_ok(STATUS, status);
      polls = polls + 1;
    end
    if (status[0] !== 1'b0)
      fail("busy did not fall after done");
    idle_fabric(2);
    if (irq !== 1'b1)
      fail("irq low after a run's done with the interrupt enabled");
    read_expect(SEGMENTS_DONE, case_segments, 32'h01FF_FFFF, "segments done after the run");
    if (keep_done)
      return;
    write_expect(STATUS, DONE, 1'b0);
    idle_fabric(2);
    irq_allowed = 1'b0;
  endtask

  // Every word in the first good run, else the words of 24 bins, the first
  // and the last among them
  bit all_results = 1'b0;

  task automatic check_results_body();
    int ids [$];
    int words [$];
    int wrong;
    for (int bin = 0; bin < 256; bin++)
      if (all_results || bin == 0 || bin == 255 || random_range(0, 255) < 22)
        for (int word = 0; word < 8; word++)
          words.push_back(8 * bin + word);
    foreach (words[i])
      ids.push_back(post(1'b0, RESULT + 16'(4 * words[i]), 32'd0));
    wait_for(ids[$]);
    wrong = 0;
    foreach (words[i]) begin
      logic [63:0] expected;
      logic [31:0] half;
      int          word;
      word     = words[i];
      expected = case_expected[4 * (word / 8) + (word % 8) / 2];
      half     = word[0] ? expected[63:32] : expected[31:0];
      if (answer_error[ids[i]] || answer_data[ids[i]] !== half) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          fail($sformatf("RESULT word %0d (bin %0d) reads 0x%08h (%s), expected 0x%08h", word, word / 8,
                         answer_data[ids[i]], answer_error[ids[i]] ? "ERROR" : "OKAY", half));
      end
    end
    if (wrong > 4)
      fail($sformatf("%0d RESULT words wrong in all", wrong));
  endtask

  // A short run on a freshly loaded window gives the case's sums
  task automatic run_case_body();
    load_window_body();
    write_expect(SEGMENT_COUNT, case_segments, 1'b0);
    start_run_body(1'b1);
    finish_run_body();
    check_results_body();
    note("the run gave the expected sums");
  endtask

  // ==========================================================================
  // Memory test sequences
  // ==========================================================================
  int test_start_edge = 0;   // clk_dsp edge that completed the last served test start

  task automatic start_test_body(input bit expect_served);
    int          id;
    logic [31:0] status;
    id = post(1'b1, TEST_CONTROL, START);
    wait_for(id);
    if (answer_error[id])
      fail("TEST_CONTROL start write answered ERROR");
    if (expect_served) begin
      test_start_edge = dsp_edge;
      irq_seen        = 1'b0;
    end
    read_ok(STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h directly after a test start, busy expected", status));
    if (expect_served && status[1] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after a test start, done expected cleared", status));
    if (expect_served)
      read_expect(SEGMENTS_DONE, 32'd0, 32'hFFFF_FFFF, "segments done after a test start");
  endtask

  // Polls TEST_STATUS until the test has ended. The figure is the number of
  // clk_dsp cycles from the start write to the end of the first read that
  // shows done; the last read that shows running bounds it from below.
  task automatic wait_test_body(output logic [31:0] test_status, input bit measure);
    int          id;
    int          polls;
    int          last_running_edge;
    int          done_edge;
    int          upper;
    int          lower;
    last_running_edge = test_start_edge;
    polls = 0;
    if (measure && dsp_edge - test_start_edge < TEST_CYCLES_MIN - 200)
      idle_dsp(TEST_CYCLES_MIN - 200 - (dsp_edge - test_start_edge));
    do begin
      int address_dsp_edge;
      if (!measure && polls > 0)
        idle_dsp(4000);
      address_dsp_edge = dsp_edge;
      id = post(1'b0, TEST_STATUS, 32'd0);
      wait_for(id);
      test_status = answer_data[id];
      polls = polls + 1;
      if (answer_error[id])
        fail("TEST_STATUS read answered ERROR during the test");
      else
        check_memory_cycles(id, "TEST_STATUS read");
      if (test_status[0] === 1'b1)
        last_running_edge = address_dsp_edge;
      if (measure && test_status[1] !== 1'b1 && test_status[0] !== 1'b1)
        fail($sformatf("TEST_STATUS 0x%08h, neither running nor done", test_status));
    end while (test_status[1] !== 1'b1 && polls < 40000 && !finished);
    done_edge = dsp_edge;
    if (test_status[1] !== 1'b1)
      fail("memory test did not end");
    if (test_status[0] !== 1'b0)
      fail($sformatf("TEST_STATUS 0x%08h: running and done together", test_status));
    if (measure) begin
      upper = done_edge - test_start_edge;
      lower = last_running_edge - test_start_edge;
      $display("FIGURE memory_test_cycles %0d", upper);
      note($sformatf("memory test ended between clk_dsp cycle %0d and %0d after the start write, specified %0d to %0d",
                     lower, upper, TEST_CYCLES_MIN, TEST_CYCLES));
      // the start reaches clk_dsp within one clk_fabric cycle and START_DSP
      // cycles, and a status read samples the clk_dsp side before it ends
      if (upper < TEST_CYCLES_MIN || lower > TEST_CYCLES + START_DSP + 3)
        fail($sformatf("memory test run time between %0d and %0d, outside %0d to %0d", lower - START_DSP - 3, upper,
                       TEST_CYCLES_MIN, TEST_CYCLES));
    end
  endtask

  task automatic check_test_results_body(input logic [31:0] expected_status, input logic [31:0] expected [MEMORIES],
                                    input string what);
    logic [31:0] value;
    read_ok(TEST_STATUS, value);
    if (value !== expected_status)
      fail($sformatf("%s: TEST_STATUS 0x%08h, expected 0x%08h", what, value, expected_status));
    for (int memory = 0; memory < memory_count; memory++) begin
      read_ok(TEST_RESULT + 16'(4 * memory), value);
      if (value !== expected[memory])
        fail($sformatf("%s: TEST_RESULT %0d (%s) 0x%08h, expected 0x%08h", what, memory, memory_name[memory], value,
                       expected[memory]));
    end
  endtask

  task automatic check_test_clear(input string what);
    logic [31:0] zero [MEMORIES];
    foreach (zero[i])
      zero[i] = 32'd0;
    check_test_results(32'd0, zero, what);
  endtask

  // A completed test reports what the replay of the run's faults gives, a
  // pass where no fault is injected
  logic [31:0] expected_status = TEST_DONE;
  logic [31:0] expected_results [MEMORIES] = '{default: 32'd0};
  bit          faulty          = 1'b0;

  task automatic check_test_report(input string what);
    check_test_results(expected_status, expected_results, what);
  endtask

  // While a test runs, TEST_STATUS shows running and the fail bits of
  // memories that are expected to fail only, with the summary fail bit. A
  // TEST_RESULT is 0 until its memory fails and then its final word.
  function automatic bit running_status(input logic [31:0] value);
    logic [7:0] fails;
    fails = value[15:8];
    return value[1:0] === 2'b01 && value[31:16] === 16'd0 && value[7:3] === 5'd0 &&
           (fails & ~expected_status[15:8]) === 8'd0 && value[2] === (fails != 8'd0);
  endfunction

  task automatic read_running(input string what);
    logic [31:0] value;
    read_ok(TEST_STATUS, value);
    if (!running_status(value))
      fail($sformatf("%s: TEST_STATUS 0x%08h, expected running with fail bits within 0x%08h", what, value,
                     expected_status & 32'h0000_FF04));
  endtask

  task automatic read_result_running(input int memory, input string what);
    logic [31:0] value;
    read_ok(TEST_RESULT + 16'(4 * memory), value);
    if (value !== 32'd0 && value !== expected_results[memory])
      fail($sformatf("%s: TEST_RESULT %0d (%s) 0x%08h, expected 0 or 0x%08h", what, memory, memory_name[memory],
                     value, expected_results[memory]));
  endtask

  // A memory that passed holds the last background of its last pass:
  // WINDOW reads 0, RESULT 0 at even and all ones at odd words
  task automatic check_contents_after_test();
    int          ids [$];
    logic [15:0] addresses [$];
    logic [31:0] expected [$];
    for (int i = 0; i < 24; i++) begin
      int entry;
      int word;
      entry = i < 2 ? i * 511 : random_range(0, 511);
      word  = i < 2 ? i * 2047 : random_range(0, 2047);
      addresses.push_back(WINDOW + 16'(4 * entry));
      expected.push_back(32'd0);
      addresses.push_back(RESULT + 16'(4 * word));
      expected.push_back(word[0] ? 32'hFFFF_FFFF : 32'd0);
    end
    foreach (addresses[i])
      ids.push_back(post(1'b0, addresses[i], 32'd0));
    wait_for(ids[$]);
    foreach (ids[i])
      if (answer_error[ids[i]] || answer_data[ids[i]] !== expected[i])
        fail($sformatf("0x%04h reads 0x%08h (%s) after the memory test, expected 0x%08h", addresses[i],
                       answer_data[ids[i]], answer_error[ids[i]] ? "ERROR" : "OKAY", expected[i]));
  endtask

  // Busy must fall once the test has ended; done and irq never rise
  task automatic check_idle_after_test_body();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_ok(STATUS, status);
      polls = polls + 1;
    end while (status[0] !== 1'b0 && polls < BUSY_AFTER_END);
    if (status !== 32'd0)
      fail($sformatf("STATUS 0x%08h after the memory test, expected 0", status));
    read_expect(SEGMENTS_DONE, 32'd0, 32'hFFFF_FFFF, "segments done after the memory test");
    if (irq_seen)
      fail("irq rose during the memory test");
  endtask

  // ==========================================================================
  // Shared sequences
  // ==========================================================================
  // The simulator copies a task into every place that calls it, so the
  // sequences that many runs share are served by one process of their own
  // and compiled once.
  localparam int DO_LOAD_WINDOW      = 1;
  localparam int DO_START_RUN        = 2;
  localparam int DO_FINISH_RUN       = 3;
  localparam int DO_CHECK_RESULTS    = 4;
  localparam int DO_RUN_CASE         = 5;
  localparam int DO_START_TEST       = 6;
  localparam int DO_WAIT_TEST        = 7;
  localparam int DO_TEST_RESULTS     = 8;
  localparam int DO_IDLE_AFTER_TEST  = 9;

  int          service_request = 0;
  int          service_calls   = 0;
  int          service_answers = 0;
  bit          service_flag    = 1'b0;
  logic [31:0] service_status  = 32'd0;
  logic [31:0] service_results [MEMORIES];
  string       service_what    = "";

  task automatic call_service(input int request);
    service_request = request;
    service_calls   = service_calls + 1;
    wait (service_answers == service_calls);
  endtask

  initial forever begin : service
    wait (service_calls != service_answers);
    case (service_request)
      DO_LOAD_WINDOW:     load_window_body();
      DO_START_RUN:       start_run_body(service_flag);
      DO_FINISH_RUN:      finish_run_body();
      DO_CHECK_RESULTS:   check_results_body();
      DO_RUN_CASE:        run_case_body();
      DO_START_TEST:      start_test_body(service_flag);
      DO_WAIT_TEST:       wait_test_body(service_status, service_flag);
      DO_TEST_RESULTS:    check_test_results_body(service_status, service_results, service_what);
      DO_IDLE_AFTER_TEST: check_idle_after_test_body();
      default:            fail($sformatf("unknown shared sequence %0d", service_request));
    endcase
    service_answers = service_calls;
  end

  task automatic load_window();
    call_service(DO_LOAD_WINDOW);
  endtask

  task automatic start_run(input bit expect_served);
    service_flag = expect_served;
    call_service(DO_START_RUN);
  endtask

  task automatic finish_run();
    call_service(DO_FINISH_RUN);
  endtask

  task automatic check_results();
    call_service(DO_CHECK_RESULTS);
  endtask

  task automatic run_case();
    call_service(DO_RUN_CASE);
  endtask

  task automatic start_test(input bit expect_served);
    service_flag = expect_served;
    call_service(DO_START_TEST);
  endtask

  task automatic wait_test(output logic [31:0] test_status, input bit measure);
    service_flag = measure;
    call_service(DO_WAIT_TEST);
    test_status = service_status;
  endtask

  task automatic check_test_results(input logic [31:0] expected_status, input logic [31:0] expected [MEMORIES],
                                    input string what);
    service_status  = expected_status;
    service_results = expected;
    service_what    = what;
    call_service(DO_TEST_RESULTS);
  endtask

  task automatic check_idle_after_test();
    call_service(DO_IDLE_AFTER_TEST);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Internal resets follow the specified two-flop synchronizers: the
  // domain's reset ends on the second rising edge after its port rises.
  task automatic pulse_dsp_reset(input real length_ns);
    quiet_moment();
    rst_dsp_n = 1'b0;
    stream_allowed = 1'b0;
    #(length_ns);
    quiet_moment();
    rst_dsp_n = 1'b1;
  endtask

  task automatic fabric_reset_on();
    quiet_moment();
    rst_fabric_n = 1'b0;
    fabric_reset_depth = fabric_reset_depth + 1;
  endtask

  // Returns at the rising edge on which the internal fabric reset ends
  task automatic fabric_reset_off();
    quiet_moment();
    rst_fabric_n = 1'b1;
    @(posedge clk_fabric);
    @(posedge clk_fabric);
    fabric_reset_depth = fabric_reset_depth - 1;
    irq_allowed = 1'b0;
  endtask

  task automatic power_up();
    clocks_running = 1'b1;
    rst_dsp_n      = 1'b0;
    rst_fabric_n   = 1'b0;
    fabric_reset_depth = 1;
    #(RESET_NS + 40.0);
    if (seed[0]) begin
      fabric_reset_off();
      #(17.0);
      quiet_moment();
      rst_dsp_n = 1'b1;
    end else begin
      quiet_moment();
      rst_dsp_n = 1'b1;
      #(23.0);
      fabric_reset_off();
    end
    bus_checking    = 1'b1;
    stream_checking = 1'b1;
    idle_fabric(BOTH_SETTLE + 2);
    read_expect(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after both resets");
    check_test_clear("after both resets");
  endtask

  // ==========================================================================
  // Fault prediction
  // ==========================================================================
  // The memory test is replayed word by word on a model of one memory with
  // the injected fault, in the order of the specification: pass 0 with
  // every memory on port A, pass 1 with the overlap buffer alone on port B,
  // each pass seven backgrounds of March C-. The expected report is the
  // first read that differs, its address and its lowest differing bit.
  localparam int FAULT_NONE          = 0;
  localparam int FAULT_STUCK         = 1;
  localparam int FAULT_TRANSITION    = 2;
  localparam int FAULT_DECODER       = 3;
  localparam int FAULT_WORD_COUPLING = 4;
  localparam int FAULT_BIT_COUPLING  = 5;

  typedef struct {
    int kind;
    int memory;
    int port;        // 0 port A, 1 port B, 2 both
    int address;
    int other;       // decoder: the word that the address reaches; word coupling: victim word
    int bit_index;
    int other_bit;   // bit coupling: victim bit
    int value;       // stuck value, value a transition fault cannot reach, forced value of a coupling
    int direction;   // coupling: the aggressor's transition to this value triggers it
  } fault_t;

  fault_t faults [MEMORIES];
  fault_t fault;

  function automatic void clear_fault(inout fault_t entry);
    entry.kind      = FAULT_NONE;
    entry.memory    = -1;
    entry.port      = 2;
    entry.address   = 0;
    entry.other     = 0;
    entry.bit_index = 0;
    entry.other_bit = 0;
    entry.value     = 0;
    entry.direction = 1;
  endfunction

  task automatic fault_code(input string kind, output int code);
    case (kind)
      "stuck":         code = FAULT_STUCK;
      "transition":    code = FAULT_TRANSITION;
      "decoder":       code = FAULT_DECODER;
      "word_coupling": code = FAULT_WORD_COUPLING;
      "bit_coupling":  code = FAULT_BIT_COUPLING;
      default: begin
        fail($sformatf("unknown fault kind %s", kind));
        code = FAULT_NONE;
      end
    endcase
  endtask

  // KIND,FIELD=VALUE,... as the models read +fault_NAME
  task automatic parse_fault(input string text, inout fault_t entry);
    int    start;
    int    equals;
    string item;
    string field;
    string value;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        item = text.substr(start, i - 1);
        if (start == 0) begin
          fault_code(item, entry.kind);
        end else begin
          equals = -1;
          for (int j = item.len() - 1; j >= 0; j--)
            if (item.getc(j) == "=")
              equals = j;
          if (equals < 1) begin
            fail($sformatf("fault field %s without a value", item));
          end else begin
            field = item.substr(0, equals - 1);
            value = item.substr(equals + 1, item.len() - 1);
            case (field)
              "port":      entry.port      = value == "a" ? 0 : value == "b" ? 1 : 2;
              "address":   entry.address   = value.atoi();
              "other":     entry.other     = value.atoi();
              "bit":       entry.bit_index = value.atoi();
              "other_bit": entry.other_bit = value.atoi();
              "value":     entry.value     = value.atoi();
              "direction": entry.direction = value.atoi();
              default:     fail($sformatf("unknown fault field %s", field));
            endcase
          end
        end
        start = i + 1;
      end
    end
  endtask

  // +fault_NAME gives memory NAME a fault of its own; the older plusargs
  // +fault_memory, +fault_kind and so on give one memory a fault
  task automatic read_faults();
    string text;
    string kind;
    string name;
    string port;
    int    memory;
    for (memory = 0; memory < memory_count; memory++) begin
      clear_fault(faults[memory]);
      faults[memory].memory = memory;
      if ($value$plusargs({"fault_", memory_name[memory], "=%s"}, text))
        parse_fault(text, faults[memory]);
    end
    if (!$value$plusargs("fault_kind=%s", kind))
      return;
    memory = -1;
    if ($value$plusargs("fault_memory=%s", name))
      for (int index = 0; index < memory_count; index++)
        if (memory_name[index] == name)
          memory = index;
    if (memory < 0) begin
      fail("fault_memory names no memory");
      return;
    end
    if (faults[memory].kind != FAULT_NONE)
      fail($sformatf("%s has a fault from +fault_%s and from +fault_memory", name, name));
    fault_code(kind, faults[memory].kind);
    if ($value$plusargs("fault_port=%s", port))
      faults[memory].port = port == "a" ? 0 : port == "b" ? 1 : 2;
    void'($value$plusargs("fault_address=%d", faults[memory].address));
    void'($value$plusargs("fault_other=%d", faults[memory].other));
    void'($value$plusargs("fault_bit=%d", faults[memory].bit_index));
    void'($value$plusargs("fault_other_bit=%d", faults[memory].other_bit));
    void'($value$plusargs("fault_value=%d", faults[memory].value));
    void'($value$plusargs("fault_direction=%d", faults[memory].direction));
  endtask

  function automatic logic [63:0] background_word(input int background, input bit invert, input int width);
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      word[i] = (background == 0 || i >= width) ? 1'b0 : 1'((i >> (background - 1)) & 1);
    if (invert)
      word = ~word;
    if (width < 64)
      word = word & ((64'd1 << width) - 64'd1);
    return word;
  endfunction

  logic [63:0] model_array [0:511];

  function automatic bit fault_on_port(input int port);
    return fault.port == 2 || fault.port == port;
  endfunction

  function automatic int model_decode(input int port, input int address);
    if (fault.kind == FAULT_DECODER && fault_on_port(port) && address == fault.address)
      return fault.other;
    return address;
  endfunction

  function automatic logic [63:0] model_read(input int port, input int address);
    int          word;
    logic [63:0] data;
    word = model_decode(port, address);
    data = model_array[word];
    if (fault.kind == FAULT_STUCK && fault_on_port(port) && word == fault.address)
      data[fault.bit_index] = 1'(fault.value);
    return data;
  endfunction

  function automatic void model_write(input int port, input int address, input logic [63:0] data);
    int          word;
    logic [63:0] old;
    logic [63:0] next;
    word = model_decode(port, address);
    old  = model_array[word];
    next = data;
    if (fault_on_port(port) && word == fault.address) begin
      case (fault.kind)
        FAULT_STUCK:
          next[fault.bit_index] = 1'(fault.value);
        FAULT_TRANSITION:
          if (old[fault.bit_index] != 1'(fault.value) && next[fault.bit_index] == 1'(fault.value))
            next[fault.bit_index] = old[fault.bit_index];
        FAULT_BIT_COUPLING:
          if (old[fault.bit_index] != next[fault.bit_index] && next[fault.bit_index] == 1'(fault.direction))
            next[fault.other_bit] = 1'(fault.value);
        default: ;
      endcase
    end
    model_array[word] = next;
    if (fault.kind == FAULT_WORD_COUPLING && fault_on_port(port) && word == fault.address &&
        old[fault.bit_index] != next[fault.bit_index] && next[fault.bit_index] == 1'(fault.direction))
      model_array[fault.other][fault.bit_index] = 1'(fault.value);
  endfunction

  // Expected TEST_RESULT word of one memory
  function automatic logic [31:0] predict(input int memory);
    int words;
    int width;
    int passes;
    words  = memory_words[memory];
    width  = memory_width[memory];
    passes = memory == 0 ? 2 : 1;
    fault = faults[memory];
    for (int word = 0; word < 512; word++)
      model_array[word] = 64'd0;
    if (fault.kind == FAULT_NONE)
      return 32'd0;
    for (int pass = 0; pass < passes; pass++)
      for (int background = 0; background < march_backgrounds; background++)
        for (int element = 0; element < march_elements; element++)
          for (int step = 0; step < words; step++) begin
            int          address;
            bit          down;
            bit          expect_invert;
            bit          write_invert;
            bit          reads;
            bit          writes;
            logic [63:0] data;
            logic [63:0] mismatch;
            // {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}, "any" taken upwards
            down          = element == 3 || element == 4;
            address       = down ? words - 1 - step : step;
            reads         = element != 0;
            writes        = element != 5;
            expect_invert = element == 2 || element == 4;
            write_invert  = element == 1 || element == 3;
            if (reads) begin
              data     = model_read(pass, address);
              mismatch = (data ^ background_word(background, expect_invert, width)) &
                         background_word(0, 1'b1, width);
              if (mismatch != 64'd0) begin
                int lowest;
                lowest = 0;
                while (!mismatch[lowest])
                  lowest = lowest + 1;
                return {1'b1, 2'b00, 1'(pass), 1'b0, 3'(background), 2'b00, 6'(lowest), 7'd0, 9'(address)};
              end
            end
            if (writes)
              model_write(pass, address, background_word(background, write_invert, width));
          end
    return 32'd0;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  // A good memory test: its run time, busy, done and irq, the reads that are
  // served while it runs, and a run afterwards with a reloaded window. A run
  // before it leaves done and irq set, which the test start clears. With
  // faulty memories the test reports their faults, and no run comes before
  // or after it, since a faulty memory gives wrong sums.
  task automatic run_good();
    logic [31:0] test_status;
    keep_done   = seed == 1;
    all_results = seed == 1;
    if (faulty) begin
      note("faulty memories: no run before or after the test");
      write_expect(CONTROL, IRQ_ENABLE, 1'b0);
    end else begin
      run_case();
    end
    keep_done   = 1'b0;
    all_results = 1'b0;
    start_test(1'b1);
    idle_fabric(1);
    if (irq !== 1'b0)
      fail("irq still high after a test start");
    irq_allowed = 1'b0;
    // reads whose address phase follows the start bound show the test
    idle_fabric(3);
    read_running("TEST_STATUS after the start");
    for (int memory = 0; memory < memory_count; memory++)
      read_result_running(memory, "TEST_RESULT while running");
    read_expect(STATUS, BUSY, 32'hFFFF_FFFF, "STATUS during the memory test");
    read_expect(CONTROL, IRQ_ENABLE, 32'hFFFF_FFFF, "CONTROL during the memory test");
    wait_test(test_status, 1'b1);
    check_test_report("good memory test");
    check_idle_after_test();
    read_expect(TEST_CONTROL, 32'd0, 32'hFFFF_FFFF, "TEST_CONTROL reads 0");
    if (faulty)
      return;
    check_contents_after_test();
    run_case();
    check_test_report("TEST_STATUS kept over a run");
  endtask

  // Requests that meet a running test
  task automatic run_requests();
    logic [31:0] test_status;
    logic [31:0] status;
    int          ids [$];
    int          id;
    load_window();
    write_expect(SEGMENT_COUNT, case_segments, 1'b0);
    write_expect(CONTROL, IRQ_ENABLE, 1'b0);
    ids.push_back(post(1'b1, TEST_CONTROL, START));
    ids.push_back(post(1'b0, TEST_STATUS, 32'd0));
    wait_for(ids[$]);
    test_start_edge = dsp_edge;
    irq_seen        = 1'b0;
    if (answer_error[ids[1]] || (answer_data[ids[1]] !== 32'd0 && answer_data[ids[1]] !== TEST_RUNNING))
      fail($sformatf("TEST_STATUS 0x%08h (%s) right behind a test start", answer_data[ids[1]],
                     answer_error[ids[1]] ? "ERROR" : "OKAY"));
    ids.delete();
    idle_dsp(random_range(200, 20000));
    // a run start is ignored: busy stays, no sample is taken, done stays 0
    write_expect(CONTROL, START | IRQ_ENABLE, 1'b0);
    read_expect(STATUS, BUSY, 32'hFFFF_FFFF, "STATUS after a run start during the test");
    // memory windows are refused, test registers served
    write_expect(WINDOW + 16'(4 * random_range(0, 511)), 32'h0000_1234, 1'b1);
    read_error(WINDOW + 16'(4 * random_range(0, 511)), "WINDOW read during the test");
    read_error(RESULT + 16'(4 * random_range(0, 2047)), "RESULT read during the test");
    write_expect(RESULT, 32'd0, 1'b1);
    // CONTROL and SEGMENT_COUNT take their writes, TEST_CONTROL bit 0 clear does nothing
    write_expect(SEGMENT_COUNT, 32'd3, 1'b0);
    read_expect(SEGMENT_COUNT, 32'd3, 32'hFFFF_FFFF, "SEGMENT_COUNT written during the test");
    write_expect(SEGMENT_COUNT, case_segments, 1'b0);
    write_expect(TEST_CONTROL, 32'hFFFF_FFFE, 1'b0);
    read_expect(TEST_CONTROL, 32'd0, 32'hFFFF_FFFF, "TEST_CONTROL during the test");
    id = post(1'b0, TEST_STATUS, 32'd0);
    wait_for(id);
    if (answer_error[id] || answer_data[id] !== TEST_RUNNING)
      fail($sformatf("TEST_STATUS during the test 0x%08h (%s)", answer_data[id], answer_error[id] ? "ERROR" : "OKAY"));
    check_memory_cycles(id, "TEST_STATUS read during the test");
    for (int memory = 0; memory < memory_count; memory++) begin
      id = post(1'b0, TEST_RESULT + 16'(4 * memory), 32'd0);
      wait_for(id);
      if (answer_error[id] || answer_data[id] !== 32'd0)
        fail($sformatf("TEST_RESULT %0d during the test 0x%08h", memory, answer_data[id]));
      check_memory_cycles(id, "TEST_RESULT read during the test");
    end
    // writes to the test's read-only registers and unused offsets get ERROR
    write_expect(TEST_STATUS, 32'h0000_0002, 1'b1);
    write_expect(TEST_RESULT + 16'(4 * random_range(0, 7)), 32'hFFFF_FFFF, 1'b1);
    write_expect(16'h3008 + 16'(4 * random_range(0, 5)), 32'h0000_0001, 1'b1);
    read_error(16'h3008 + 16'(4 * random_range(0, 5)), "read of an unused test offset");
    // a second test start is ignored, back to back with reads
    ids.push_back(post(1'b1, TEST_CONTROL, START));
    ids.push_back(post(1'b0, STATUS, 32'd0));
    ids.push_back(post(1'b0, TEST_STATUS, 32'd0));
    wait_for(ids[$]);
    if (answer_error[ids[0]] || answer_data[ids[1]] !== BUSY || answer_data[ids[2]] !== TEST_RUNNING)
      fail($sformatf("second test start: %s, STATUS 0x%08h, TEST_STATUS 0x%08h", answer_error[ids[0]] ? "ERROR" : "OKAY",
                     answer_data[ids[1]], answer_data[ids[2]]));
    // the host sequence: STATUS polled until busy reads 0, then TEST_STATUS
    // shows the finished test
    begin
      logic [31:0] value;
      int          polls;
      polls = 0;
      do begin
        idle_dsp(2000);
        read_ok(STATUS, value);
        polls = polls + 1;
      end while (value[0] !== 1'b0 && polls < 100);
    end
    check_test_report("memory test after refused requests");
    check_idle_after_test();
    // the window must be reloaded, the run then gives the case's sums
    run_case();
  endtask

  // Test start while a run is in progress
  task automatic run_during_run();
    logic [31:0] test_status;
    int          at;
    load_window();
    write_expect(SEGMENT_COUNT, case_segments, 1'b0);
    start_run(1'b1);
    at = random_range(1, case_samples - 1);
    wait (stream_accepted > at);
    write_expect(TEST_CONTROL, START, 1'b0);
    read_expect(STATUS, BUSY, 32'hFFFF_FFFF, "STATUS after a test start during a run");
    read_expect(TEST_STATUS, 32'd0, 32'hFFFF_FFFF, "TEST_STATUS after a test start during a run");
    finish_run();
    check_results();
    check_test_clear("after a run with an ignored test start");
    // the same after a completed test: TEST_STATUS keeps done
    start_test(1'b1);
    wait_test(test_status, 1'b0);
    check_test_report("test before a run");
    check_idle_after_test();
    load_window();
    start_run(1'b1);
    idle_dsp(random_range(10, 4000));
    write_expect(TEST_CONTROL, START, 1'b0);
    read_expect(TEST_STATUS, TEST_DONE, 32'hFFFF_FFFF, "TEST_STATUS after a test start during a run");
    finish_run();
    check_results();
    check_test_report("TEST_STATUS after an ignored test start");
  endtask

  // Start writes back to back: the later one is judged with busy 1
  task automatic run_same_cycle();
    logic [31:0] test_status;
    int          ids [$];
    load_window();
    write_expect(SEGMENT_COUNT, case_segments, 1'b0);
    // run start, then test start
    stream_accepted = 0;
    stream_total    = case_samples;
    stream_allowed  = 1'b1;
    ids.push_back(post(1'b1, CONTROL, START | IRQ_ENABLE));
    ids.push_back(post(1'b1, TEST_CONTROL, START));
    ids.push_back(post(1'b0, TEST_STATUS, 32'd0));
    wait_for(ids[$]);
    if (answer_error[ids[0]] || answer_error[ids[1]])
      fail("back-to-back start writes answered ERROR");
    if (answer_error[ids[2]] || answer_data[ids[2]] !== 32'd0)
      fail($sformatf("TEST_STATUS 0x%08h after a run start and a test start", answer_data[ids[2]]));
    finish_run();
    check_results();
    check_test_clear("after a run start and a test start");
    // test start, then run start
    ids.delete();
    ids.push_back(post(1'b1, TEST_CONTROL, START));
    ids.push_back(post(1'b1, CONTROL, START | IRQ_ENABLE));
    ids.push_back(post(1'b0, STATUS, 32'd0));
    wait_for(ids[$]);
    test_start_edge = dsp_edge;
    irq_seen        = 1'b0;
    if (answer_error[ids[0]] || answer_error[ids[1]])
      fail("back-to-back start writes answered ERROR");
    if (answer_data[ids[2]] !== BUSY)
      fail($sformatf("STATUS 0x%08h after a test start and a run start", answer_data[ids[2]]));
    wait_test(test_status, 1'b0);
    check_test_report("test start, then run start");
    check_idle_after_test();
    run_case();
  endtask

  // Test start during a window load: writes after it get ERROR while busy,
  // and the window is reloaded after the test
  task automatic run_window_load();
    logic [31:0] test_status;
    int          ids [$];
    int          split;
    split = random_range(1, 510);
    for (int entry = 0; entry < 512; entry++) begin
      ids.push_back(post(1'b1, WINDOW + 16'(4 * entry), {16'd0, case_window[entry]}));
      if (entry == split)
        ids.push_back(post(1'b1, TEST_CONTROL, START));
    end
    wait_for(ids[$]);
    test_start_edge = dsp_edge;
    irq_seen        = 1'b0;
    for (int i = 0; i < ids.size(); i++)
      if (answer_error[ids[i]] != (i > split + 1))
        fail($sformatf("transfer %0d of a window load with a test start after entry %0d answered %s", i, split,
                       answer_error[ids[i]] ? "ERROR" : "OKAY"));
    note($sformatf("test start after window entry %0d", split));
    wait_test(test_status, 1'b0);
    check_test_report("test during a window load");
    check_idle_after_test();
    run_case();
  endtask

  // A clk_dsp reset in the middle of a march element
  task automatic run_dsp_reset();
    int at;
    write_expect(CONTROL, IRQ_ENABLE, 1'b0);
    start_test(1'b1);
    at = random_range(2000, TEST_CYCLES - 2000);
    // keep clear of an element's first and last words
    while ((at % 512) < 64 || (at % 512) > 448)
      at = at + 37;
    idle_dsp(at);
    note($sformatf("clk_dsp reset %0d cycles into the test", at));
    dsp_reset_on();
    // dsp in reset shows within 6 cycles, busy falls within 8 more
    idle_fabric(DSP_RESET_STATUS + 1);
    read_expect(STATUS, DSP_RESET, DSP_RESET, "STATUS during a clk_dsp reset");
    read_error(TEST_STATUS, "TEST_STATUS read during a clk_dsp reset");
    read_error(TEST_RESULT + 16'(4 * random_range(0, 7)), "TEST_RESULT read during a clk_dsp reset");
    write_expect(TEST_CONTROL, START, 1'b0);
    idle_fabric(BUSY_AFTER_ALIVE);
    read_expect(STATUS, DSP_RESET, 32'hFFFF_FFFF, "STATUS during a clk_dsp reset, busy fallen");
    dsp_reset_off_with_access();
    idle_fabric(DSP_RESET_STATUS + 1);
    read_expect(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the clk_dsp reset");
    check_test_clear("after a clk_dsp reset in the test");
    // a test start write cut by a clk_dsp reset: no test runs
    begin
      int id;
      id = post(1'b1, TEST_CONTROL, START);
      wait_for(id);
      dsp_reset_on();
      #(RESET_NS);
      quiet_moment();
      rst_dsp_n = 1'b1;
      idle_fabric(DSP_RESET_STATUS + BUSY_AFTER_ALIVE);
      read_expect(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after a test start cut by a clk_dsp reset");
      check_test_clear("after a test start cut by a clk_dsp reset");
    end
    run_case();
    check_test_clear("run after a clk_dsp reset");
  endtask

  task automatic dsp_reset_on();
    quiet_moment();
    rst_dsp_n = 1'b0;
    stream_allowed = 1'b0;
  endtask

  // The reset ends with accesses whose address phase lies in the cycle in
  // which rst_dsp_n rises: they see dsp in reset 1 and get ERROR
  task automatic dsp_reset_off_with_access();
    int ids [$];
    @(posedge clk_fabric);
    ids.push_back(post(1'b0, STATUS, 32'd0));
    ids.push_back(post(1'b0, TEST_STATUS, 32'd0));
    #(4.0);
    quiet_moment();
    rst_dsp_n = 1'b1;
    wait_for(ids[$]);
    if (answer_error[ids[0]] || answer_data[ids[0]][2] !== 1'b1)
      fail($sformatf("STATUS 0x%08h in the cycle in which rst_dsp_n rises, dsp in reset expected", answer_data[ids[0]]));
    if (!answer_error[ids[1]])
      fail("TEST_STATUS read just after the clk_dsp reset answered OKAY, expected ERROR");
  endtask

  // A clk_fabric reset alone: the test runs on, and reports the faults of
  // faulty memories
  task automatic run_fabric_reset();
    logic [31:0] test_status;
    logic [31:0] status;
    int          id;
    int          ids [$];
    int          at;
    write_expect(CONTROL, IRQ_ENABLE, 1'b0);
    // a test start write cut by a fabric reset: the internal reset asserts
    // on the edge that ends its data phase, or one edge either side; from
    // the sixth cycle after the reset busy shows whether the test started
    id = post(1'b1, TEST_CONTROL, START);
    wait (address_busy && address_request.id == id);
    idle_fabric(random_range(0, 2));
    #(2.0);
    fabric_reset_on();
    #(RESET_NS);
    fabric_reset_off();
    wait_for(id);
    idle_fabric(FABRIC_SETTLE + 1);
    read_ok(STATUS, status);
    note($sformatf("test start cut by a fabric reset: %s", status[0] ? "started" : "not started"));
    if (status[0] === 1'b1) begin
      test_start_edge = dsp_edge;
      irq_seen        = 1'b0;
      read_running("TEST_STATUS of a test start cut by a fabric reset");
    end else begin
      check_test_clear("a test start cut by a fabric reset, not started");
      start_test(1'b1);
    end
    at = random_range(2000, TEST_CYCLES / 2);
    idle_dsp(at);
    note($sformatf("clk_fabric reset %0d cycles into the test, while TEST_STATUS is read", at));
    // a TEST_STATUS read in its wait states is cut by the reset
    id = post(1'b0, TEST_STATUS, 32'd0);
    wait (data_busy && data_request.id == id);
    fabric_reset_on();
    #(RESET_NS);
    fabric_reset_off();
    wait_for(id);
    if (!answer_error[id])
      fail("TEST_STATUS read cut by a clk_fabric reset answered OKAY");
    idle_fabric(FABRIC_SETTLE + 1);
    read_running("TEST_STATUS after a fabric reset in the test");
    // a second fabric reset with the bus idle, and accesses from the first
    // cycle after it: STATUS reads busy and dsp in reset, TEST_STATUS gets
    // ERROR in the second cycle and is served from the third
    idle_dsp(random_range(1000, 10000));
    fabric_reset_on();
    #(RESET_NS);
    fabric_reset_off();
    ids.push_back(post(1'b0, STATUS, 32'd0));
    ids.push_back(post(1'b0, TEST_STATUS, 32'd0));
    ids.push_back(post(1'b0, TEST_STATUS, 32'd0));
    wait_for(ids[$]);
    if (answer_error[ids[0]] || answer_data[ids[0]] !== (BUSY | DSP_RESET))
      fail($sformatf("STATUS 0x%08h (%s) first after a clk_fabric reset, expected 0x5", answer_data[ids[0]],
                     answer_error[ids[0]] ? "ERROR" : "OKAY"));
    if (!answer_error[ids[1]])
      fail("TEST_STATUS read in the second cycle after a clk_fabric reset answered OKAY, expected ERROR");
    if (answer_error[ids[2]] || !running_status(answer_data[ids[2]]))
      fail($sformatf("TEST_STATUS 0x%08h (%s) from the third cycle after a clk_fabric reset, expected running",
                     answer_data[ids[2]], answer_error[ids[2]] ? "ERROR" : "OKAY"));
    idle_fabric(FABRIC_SETTLE + 1);
    read_expect(STATUS, BUSY, 32'hFFFF_FFFF, "STATUS after a fabric reset in the test");
    read_running("TEST_STATUS after a fabric reset in the test");
    // a run start is still ignored
    write_expect(CONTROL, START, 1'b0);
    wait_test(test_status, 1'b0);
    check_test_report("test through a clk_fabric reset");
    check_idle_after_test();
    if (faulty)
      note("faulty memories: no run after the test");
    else
      run_case();
  endtask

  // Both resets together in the middle of the test
  task automatic run_both_resets();
    int          at;
    int          ids [$];
    write_expect(CONTROL, IRQ_ENABLE, 1'b0);
    start_test(1'b1);
    at = random_range(2000, TEST_CYCLES - 2000);
    idle_dsp(at);
    note($sformatf("both resets %0d cycles into the test", at));
    fabric_reset_on();
    #(1.3);
    quiet_moment();
    rst_dsp_n = 1'b0;
    stream_allowed = 1'b0;
    #(RESET_NS);
    quiet_moment();
    rst_dsp_n = 1'b1;
    #(2.7);
    fabric_reset_off();
    ids.push_back(post(1'b0, STATUS, 32'd0));
    ids.push_back(post(1'b0, TEST_STATUS, 32'd0));
    wait_for(ids[$]);
    if (answer_error[ids[0]] || answer_data[ids[0]] !== (BUSY | DSP_RESET))
      fail($sformatf("STATUS 0x%08h first after both resets, expected 0x5", answer_data[ids[0]]));
    if (!answer_error[ids[1]])
      fail("TEST_STATUS read first after both resets answered OKAY, expected ERROR");
    idle_fabric(BOTH_SETTLE);
    read_expect(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after both resets");
    check_test_clear("after both resets in the test");
    // a clk_dsp reset alone after that, with the first access as it ends
    dsp_reset_on();
    #(RESET_NS);
    dsp_reset_off_with_access();
    idle_fabric(BOTH_SETTLE);
    check_test_clear("after the second clk_dsp reset");
    run_case();
  endtask

  // The expected report of every test of the run, from the replay of each
  // memory's fault. The replay starts from zeros, as the models do, so a
  // run with a fault writes no memory before its one test.
  task automatic predict_report();
    int faulty_count;
    int last_faulty;
    read_faults();
    faulty_count = 0;
    last_faulty  = -1;
    for (int memory = 0; memory < memory_count; memory++) begin
      if (faults[memory].kind != FAULT_NONE) begin
        faulty_count = faulty_count + 1;
        last_faulty  = memory;
      end
      expected_results[memory] = predict(memory);
      if (expected_results[memory][31]) begin
        expected_status = expected_status | TEST_FAIL | (32'd1 << (8 + memory));
        note($sformatf("expected: %s fails, port %0d, background %0d, bit %0d, address %0d", memory_name[memory],
                       expected_results[memory][28], expected_results[memory][26:24],
                       expected_results[memory][21:16], expected_results[memory][8:0]));
      end else if (faults[memory].kind != FAULT_NONE) begin
        note($sformatf("expected: the fault of %s is not detected", memory_name[memory]));
      end
    end
    faulty = faulty_count > 0;
    begin
      logic [31:0] derived;
      if ($value$plusargs("expect_result=%h", derived)) begin
        if (faulty_count != 1)
          fail("expect_result needs exactly one faulty memory");
        else if (expected_results[last_faulty] !== derived)
          fail($sformatf("the replay gives 0x%08h, the fault list 0x%08h", expected_results[last_faulty], derived));
      end
    end
  endtask

  // A memory test with the injected faults
  task automatic run_fault();
    logic [31:0] test_status;
    start_test(1'b1);
    wait_test(test_status, 1'b0);
    check_test_report("fault report");
    check_idle_after_test();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", dsp_period_ns));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    void'(random32());
    fabric_phase_ns = 0.5 + real'(random_range(0, 190)) / 10.0;
    note($sformatf("%s, seed %0d, clk_dsp %0.3f ns, clk_fabric phase %0.1f ns", test_name, seed, dsp_period_ns,
                   fabric_phase_ns));
    load_case("periodic");
    predict_report();
    if (faulty && test_name != "good" && test_name != "fabric_reset" && test_name != "fault")
      fail($sformatf("test %s takes no fault, since it uses the memories before its test", test_name));
    watchdog_ns = 6.0e6;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not end");
        finish_bench();
      end
    join_none
    power_up();
    case (test_name)
      "good":        run_good();
      "requests":    run_requests();
      "during_run":  run_during_run();
      "same_cycle":  run_same_cycle();
      "window_load": run_window_load();
      "dsp_reset":   run_dsp_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "fault":       run_fault();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    idle_fabric(4);
    finish_bench();
  end

endmodule
