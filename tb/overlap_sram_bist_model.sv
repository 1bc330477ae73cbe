// ============================================================================
// overlap_sram_bist_model.sv : overlap buffer macro with BIST ports and order checks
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

  // --------------------------------------------------------------------------
  // Array and ports
  // --------------------------------------------------------------------------
  // Each port takes its BIST inputs, clock included, while its BIST enable
  // is 1, as the macro's own model does. A write takes the bit mask, a read
  // returns the word before a write of the same edge, and a write with read
  // enable returns the written word. Read data holds between reads. The
  // array takes a fault where the plusargs of its memory give one, and the
  // ports check the datasheet's BIST rules where +bist_rules asks for them.
  localparam int WORDS = 512;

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

  // --------------------------------------------------------------------------
  // Access order of the overlap buffer
  // --------------------------------------------------------------------------
  // Port A reads and port B writes, both on clk_dsp. The checks count
  // A_CLK edges and sample port B on them, since both pins share one clock
  // in the design.
  //   (a) a read comes at least 2 cycles after the last write of its address
  //   (b) a write comes at a later edge than a read of the address's
  //       previous sample, and never with a read of that address
  //   (c) a read finds a sample of the current run that is not yet
  //       released: a run's first 256 samples are released by their one
  //       read, every later sample by its second
  longint      edge_count;
  longint      run_number;
  int          run_writes;
  longint      write_edge   [0:WORDS-1];
  longint      read_edge    [0:WORDS-1];
  longint      write_run    [0:WORDS-1];
  logic        written      [0:WORDS-1];
  logic [1:0]  read_count   [0:WORDS-1];
  logic        leading      [0:WORDS-1];
  int          unread_count;
  logic        previous_valid;
  logic        previous_read;
  logic [8:0]  previous_read_address;
  logic        previous_write;
  logic [8:0]  previous_write_address;
  int          burst_length;
  logic        restart_pending;
  longint      restart_edge;
  logic [8:0]  restart_address;
  longint      shortest_read_gap;
  longint      shortest_write_gap;
  longint      reads_checked;
  longint      writes_checked;

  initial begin
    edge_count         = 0;
    run_number         = 0;
    run_writes         = 0;
    unread_count       = 0;
    previous_valid     = 1'b0;
    burst_length       = 0;
    restart_pending    = 1'b0;
    restart_edge       = 0;
    restart_address    = '0;
    shortest_read_gap  = -1;
    shortest_write_gap = -1;
    reads_checked      = 0;
    writes_checked     = 0;
    for (int address = 0; address < WORDS; address++) begin
      write_edge[address] = 0;
      read_edge[address]  = 0;
      write_run[address]  = -1;
      written[address]    = 1'b0;
      read_count[address] = '0;
      leading[address]    = 1'b0;
    end
  end

  // A new run leaves every earlier sample behind
  task automatic discard();
    run_number      = run_number + 1;
    run_writes      = 0;
    unread_count    = 0;
    restart_pending = 1'b0;
  endtask

  function automatic logic unread(input logic [8:0] address);
    return write_run[address] == run_number && read_count[address] == 2'd0;
  endfunction

  logic       read_now;
  logic       write_now;
  logic       bist_seen;
  logic [8:0] read_address;
  logic [8:0] write_address;
  longint     gap;

  initial
    bist_seen = 1'b0;

  // The checks follow the functional ports only. A memory test, or a BIST
  // enable left at 1 before the first reset, changes the array, so every
  // sample is forgotten when both enables are 0 again.
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0 || B_BIST_EN !== 1'b0) begin
      bist_seen      = 1'b1;
      previous_valid = 1'b0;
      edge_count     = edge_count + 1;
    end else begin
      if (bist_seen) begin
        bist_seen = 1'b0;
        discard();
        for (int address = 0; address < WORDS; address++) begin
          written[address]    = 1'b0;
          write_run[address]  = -1;
          read_count[address] = '0;
        end
      end
      check_access();
    end
  end

  task automatic check_access();
    read_now      = A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN !== 1'b1;
    write_now     = B_MEN === 1'b1 && B_WEN === 1'b1;
    read_address  = A_ADDR;
    write_address = B_ADDR;

    // Restarts
    // A start or reset returns the write address to 0 and a reset returns
    // the read address to 0, which is seen when either moves without an
    // access. A load is 512 reads, so a shorter one was cut by a reset.
    if (previous_valid) begin
      if (write_address != previous_write_address + 9'(previous_write))
        discard();
      else if (!read_now && read_address != previous_read_address)
        discard();
      else if (previous_read && !read_now && burst_length != WORDS)
        discard();
    end
    burst_length = read_now ? burst_length + 1 : 0;

    // A reset between the 512th write and the first read of a run's first
    // load moves neither address. The next write then finds all 512 samples
    // unread, as the 513th write of a run would. It is taken as a restart,
    // which holds while the next access is a write, since a new run reads
    // only after 512 writes. A read first shows a 513th write.
    if (restart_pending && read_now)
      $error("%m: write to address %0d at edge %0d while all 512 samples were unread, then a read at edge %0d",
             restart_address, restart_edge, edge_count);
    if (restart_pending && (read_now || write_now))
      restart_pending = 1'b0;

    // Read after write
    if (read_now && written[read_address]) begin
      reads_checked = reads_checked + 1;
      gap = edge_count - write_edge[read_address];
      if (shortest_read_gap < 0 || gap < shortest_read_gap)
        shortest_read_gap = gap;
      if (gap < 2)
        $error("%m: read of address %0d %0d cycle(s) after its write, at least 2 needed", read_address, gap);
    end

    // Read ahead of the write
    // Judged once the run has written, since no write reaches the macro
    // before the design's first reset.
    if (read_now && run_writes > 0) begin
      if (write_run[read_address] != run_number)
        $error("%m: read of address %0d, not written in this run", read_address);
      else if (read_count[read_address] >= 2'd2 || (read_count[read_address] == 2'd1 && leading[read_address]))
        $error("%m: read of address %0d, whose sample written at edge %0d was released", read_address,
               write_edge[read_address]);
    end

    // Write after read
    if (write_now) begin
      writes_checked = writes_checked + 1;
      if (read_now && read_address == write_address)
        $error("%m: read and write of address %0d at one edge", write_address);
      if (unread(write_address)) begin
        if (unread_count == WORDS) begin
          discard();
          restart_pending = 1'b1;
          restart_edge    = edge_count;
          restart_address = write_address;
        end else begin
          $error("%m: write to address %0d, whose sample written at edge %0d was not read", write_address,
                 write_edge[write_address]);
        end
      end else if (written[write_address]) begin
        gap = edge_count - read_edge[write_address];
        if (shortest_write_gap < 0 || gap < shortest_write_gap)
          shortest_write_gap = gap;
      end
    end

    // Bookkeeping
    if (read_now) begin
      if (unread(read_address))
        unread_count = unread_count - 1;
      if (read_count[read_address] != 2'd3)
        read_count[read_address] = read_count[read_address] + 2'd1;
      read_edge[read_address] = edge_count;
    end
    if (write_now) begin
      if (!unread(write_address))
        unread_count = unread_count + 1;
      write_edge[write_address] = edge_count;
      write_run[write_address]  = run_number;
      written[write_address]    = 1'b1;
      read_count[write_address] = '0;
      leading[write_address]    = run_writes < 256;
      run_writes                = run_writes + 1;
    end
    previous_valid         = 1'b1;
    previous_read          = read_now;
    previous_read_address  = read_address;
    previous_write         = write_now;
    previous_write_address = write_address;
    edge_count             = edge_count + 1;
  endtask

  // Figures on request, to keep BENCH PASS the last line otherwise
  final begin
    if ($test$plusargs("overlap_gaps"))
      $display("overlap order: %0d reads, %0d writes, read after write %0d, write after read %0d, %0d restarts",
               reads_checked, writes_checked, shortest_read_gap, shortest_write_gap, run_number);
  end

endmodule
