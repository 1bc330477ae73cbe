// ============================================================================
// overlap_order.sv : access order proof of the overlap buffer
// ============================================================================
module overlap_order #(
  // 0 for the prove task, else the cover task of section "Covers"
  parameter int COVER_TASK = 0
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        fabric_hold,
  input  logic        start_request,
  input  logic [24:0] start_segments,
  input  logic        memory_request,
  input  logic [11:0] memory_address,
  input  logic [31:0] memory_write_data,
  input  logic        memory_write,
  input  logic        done_acknowledge,
  input  logic        host_response,
  input  logic [31:0] host_read_data,
  input  logic        host_error,

  input  logic        iq_valid,
  input  logic [63:0] iq_data,
  input  logic        scan_en,
  input  logic [31:0] sram_read_data,
  input  logic [15:0] window_read_data,

  input  logic        separation_reading,
  input  logic        accumulator_busy,
  input  logic        accumulator_done,
`ifdef LOW_POWER
  input  logic        host_response_next,
  input  logic        window_sram_read,
`endif
`ifdef MEMORY_TEST
  input  logic        start_test,
  input  logic        test_finished,
`endif

  input  logic [8:0]  address
);

  // --------------------------------------------------------------------------
  // Design under proof
  // --------------------------------------------------------------------------
  logic        hold;
  logic        run_start;
  logic [24:0] run_segments;
  logic        engine_busy;
  logic        run_done;
  logic        segment_done;

  logic        iq_ready;
  logic        buffer_full;
  logic        buffer_write;
  logic [31:0] buffer_write_data;
  logic        buffer_release;
  logic        buffer_read_enable;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_read_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  logic        load_start;
  logic        stages_start;
  logic        accumulate_start;
  logic        first_segment;
  logic        segment_odd;
  logic        load_done;
  logic        stages_done;
  logic        pair_valid;
  logic        pair_next;

  dsp_crossing u_dsp_crossing (
    .clock              (clock),
    .reset_n            (reset_n),
    .fabric_hold        (fabric_hold),
    .start_request      (start_request),
    .start_segments     (start_segments),
    .start_acknowledge  (),
    .memory_request     (memory_request),
    .memory_address     (memory_address),
    .memory_write_data  (memory_write_data),
    .memory_write       (memory_write),
    .memory_acknowledge (),
    .memory_read_data   (),
    .memory_error       (),
    .dsp_alive          (),
    .dsp_busy           (),
    .done_request       (),
    .done_acknowledge   (done_acknowledge),
    .segments_done_gray (),
    .hold               (hold),
    .run_start          (run_start),
    .run_segments       (run_segments),
    .engine_busy        (engine_busy),
    .run_done           (run_done),
    .segment_done       (segment_done),
    .host_request       (),
    .host_address       (),
    .host_write_data    (),
    .host_write         (),
    .host_response      (host_response),
    .host_read_data     (host_read_data),
`ifdef LOW_POWER
    .scan_en            (scan_en),
    .host_response_next (host_response_next),
    .host_field_enable  (),
`endif
`ifdef MEMORY_TEST
    .start_test         (start_test),
    .test_start         (),
    .test_finished      (test_finished),
`endif
    .host_error         (host_error)
  );

  sample_input u_sample_input (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .iq_valid          (iq_valid),
    .iq_ready          (iq_ready),
    .iq_data           (iq_data),
    .hold              (hold),
    .run_start         (run_start),
    .run_segments      (run_segments),
    .buffer_full       (buffer_full),
    .buffer_write      (buffer_write),
    .buffer_write_data (buffer_write_data)
  );

  overlap_buffer u_overlap_buffer (
    .clock               (clock),
    .reset_n             (reset_n),
    .run_start           (run_start),
    .write_enable        (buffer_write),
    .write_data          (buffer_write_data),
    .buffer_release      (buffer_release),
    .buffer_full         (buffer_full),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .sram_read_enable    (read_enable),
    .sram_read_address   (read_address),
    .sram_read_data      (sram_read_data),
    .sram_write_enable   (write_enable),
    .sram_write_address  (write_address),
    .sram_write_data     (write_data)
  );

  sequencer u_sequencer (
    .clock              (clock),
    .reset_n            (reset_n),
    .run_start          (run_start),
    .run_segments       (run_segments),
    .buffer_full        (buffer_full),
    .engine_busy        (engine_busy),
    .run_done           (run_done),
    .segment_done       (segment_done),
    .load_start         (load_start),
    .stages_start       (stages_start),
    .accumulate_start   (accumulate_start),
    .first_segment      (first_segment),
    .segment_odd        (segment_odd),
    .load_done          (load_done),
    .stages_done        (stages_done),
    .separation_reading (separation_reading),
    .accumulator_busy   (accumulator_busy),
    .accumulator_done   (accumulator_done)
  );

  window_unit u_window_unit (
    .clock               (clock),
    .reset_n             (reset_n),
    .load_start          (load_start),
    .segment_odd         (segment_odd),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_release      (buffer_release),
    .buffer_read_data    (buffer_read_data),
    .window_enable       (),
    .window_address      (),
    .window_read_data    (window_read_data),
    .window_entry        (),
    .pair_valid          (pair_valid),
`ifdef LOW_POWER
    .scan_en             (scan_en),
    .window_sram_read    (window_sram_read),
    .pair_next           (pair_next),
`endif
    .pair_first          (),
    .pair_second         ()
  );

  fft_engine u_fft_engine (
    .clock           (clock),
    .reset_n         (reset_n),
    .load_start      (load_start),
    .stages_start    (stages_start),
    .segment_odd     (segment_odd),
    .pair_valid      (pair_valid),
`ifdef LOW_POWER
    .scan_en         (scan_en),
    .pair_next       (pair_next),
`endif
    .pair_first      (48'd0),
    .pair_second     (48'd0),
    .separation_read (1'b0),
    .separation_bank (2'd0),
    .separation_row  (8'd0),
    .bank_enable     (),
    .bank_write      (),
    .bank_address    (),
    .bank_write_data (),
    .bank_read_data  ('0),
    .bank_word       (),
    .load_done       (load_done),
    .stages_done     (stages_done)
  );

  // --------------------------------------------------------------------------
  // Start from reset
  // --------------------------------------------------------------------------
  logic started_q = 1'b0;

  always_ff @(posedge clock)
    started_q <= 1'b1;

  always_comb
    if (!started_q)
      assume (!reset_n);

  // --------------------------------------------------------------------------
  // Functional mode
  // --------------------------------------------------------------------------
  // scan_en stays low. In the RTL it only holds the clock gates open; the
  // scan chains that it selects are added by synthesis, so the RTL has no
  // scan mode to check.
  always_comb
    assume (!scan_en);

  // --------------------------------------------------------------------------
  // Shadow of one address
  // --------------------------------------------------------------------------
  // The address is a free input held for the whole trace, so the proof
  // holds for each of the 512. reads_owed counts the load's reads of the
  // sample that remain before it is released: one for a run's first 256
  // samples, two for every later one.
  logic [8:0] address_q;

  always_ff @(posedge clock)
    address_q <= address;

  always_comb
    if (started_q)
      assume (address == address_q);

  logic       write_hit;
  logic       read_hit;
  logic       write_hit_q = 1'b0;
  logic [8:0] run_writes_q;
  logic [1:0] reads_owed_q;

  assign write_hit = write_enable && write_address == address;
  assign read_hit  = read_enable && read_address == address;

  always_ff @(posedge clock)
    write_hit_q <= write_hit;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_writes_q <= '0;
    end else if (run_start) begin
      run_writes_q <= '0;
    end else if (write_enable && !run_writes_q[8]) begin
      run_writes_q <= run_writes_q + 9'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reads_owed_q <= 2'd0;
    end else if (run_start) begin
      reads_owed_q <= 2'd0;
    end else if (write_hit) begin
      reads_owed_q <= run_writes_q[8] ? 2'd2 : 2'd1;
    end else if (read_hit && reads_owed_q != 2'd0) begin
      reads_owed_q <= reads_owed_q - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  always_comb begin
    begin
      // read after write
      read_after_write : assert (!(read_hit && write_hit_q));

      // one edge
      one_edge : assert (!(read_hit && write_hit));

      // write after release
      write_after_release : assert (!(write_hit && reads_owed_q != 2'd0));

      // read of a sample still owed
      read_owed : assert (!(read_hit && reads_owed_q == 2'd0));

      // release pulse on the releasing read
      release_read : assert (!read_hit || buffer_release == (reads_owed_q == 2'd1));
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  // These hold in every reachable state and make the properties inductive.
  // The offset is the slot's distance from the next sample to be released.
  // Unreleased samples lie at offsets below the occupancy, and a sample
  // whose second-half read is done is owed one read.
  logic [9:0] writes;
  logic [9:0] releases;
  logic [9:0] occupancy;
  logic       loading;
  logic       second_half;
  logic [7:0] index;
  logic [2:0] state;
  logic [8:0] offset;
  logic [8:0] owed_limit;
  logic [1:0] owed;
  logic [2:0] load_flight;
  logic [2:0] stage_flight;
  logic [7:0] write_index;
  logic       transform_idle;
  logic [24:0] loads_started;
  logic [32:0] run_total;
  logic [32:0] released_total;
  logic [32:0] input_left;

  // Sequencer state encoding
  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] WAIT_BUFFER = 3'd2;
  localparam logic [2:0] LOAD        = 3'd3;
  localparam logic [2:0] STAGES      = 3'd5;
  localparam logic [2:0] DRAIN       = 3'd7;

  assign writes      = u_overlap_buffer.write_count_q;
  assign releases    = u_overlap_buffer.release_count_q;
  assign occupancy   = writes - releases;
  assign loading     = u_window_unit.window_enable;
  assign second_half = u_window_unit.window_address[8];
  assign index       = u_window_unit.window_address[7:0];
  assign state       = u_sequencer.state_q;
  assign offset      = address - releases[8:0];
  assign owed_limit  = (loading && second_half) ? 9'd255 : 9'd256;
  assign owed        = ({1'b0, offset} >= occupancy) ? 2'd0 : (offset < owed_limit) ? 2'd1 : 2'd2;

  // Butterflies on their way to the transform's write counter
  assign write_index  = u_fft_engine.write_index_q;
  assign load_flight  = 3'(u_window_unit.pair_marker_q[0]) + 3'(u_window_unit.pair_marker_q[1])
                      + 3'(u_window_unit.pair_marker_q[2]) + 3'(u_window_unit.pair_marker_q[3])
                      + 3'(u_fft_engine.butterfly_valid_3_q) + 3'(u_fft_engine.butterfly_valid_4_q)
                      + 3'(u_fft_engine.butterfly_valid_5_q);
  assign stage_flight = 3'(u_fft_engine.read_valid_1_q) + 3'(u_fft_engine.read_valid_2_q)
                      + 3'(u_fft_engine.butterfly_valid_3_q) + 3'(u_fft_engine.butterfly_valid_4_q)
                      + 3'(u_fft_engine.butterfly_valid_5_q);

  // Samples the input still has to write, from the segment counts
  assign loads_started  = run_segments - u_sequencer.remaining_q;
  assign run_total      = {run_segments + 25'd1, 8'd0};
  assign released_total = (state == LOAD && (loading || load_start))
                        ? {loads_started - 25'd1, 8'd0} + (loading ? 33'(index) + 33'(second_half) : 33'd0)
                        : {loads_started, 8'd0};
  assign input_left     = u_sample_input.remaining_q;

  assign transform_idle = !u_fft_engine.load_active_q && !u_fft_engine.stages_active_q && !u_fft_engine.issuing_q
                        && u_window_unit.pair_marker_q == 4'd0 && stage_flight == 3'd0 && write_index == 8'd0
                        && u_fft_engine.issue_index_q == 8'd0 && !load_done && !stages_done;

  always_comb begin
    if (reset_n && started_q) begin
      occupancy_bound : assert (occupancy <= 10'd512);
      full_flag       : assert (buffer_full == (occupancy == 10'd512));
      write_port      : assert (write_address == writes[8:0]);
      read_port       : assert (read_enable == loading);
      read_sequence   : assert (!loading || read_address == {second_half ^ segment_odd, index});
      release_pulse   : assert (buffer_release == (loading && !second_half));
      shadow_owed     : assert (reads_owed_q == owed);

      first_writes    : assert (run_writes_q[8] || (writes == {1'b0, run_writes_q} && releases == 10'd0 && !loading
                                                     && !load_start));
      load_releases   : assert (!loading || releases[8:0] == {segment_odd, index} + {8'd0, second_half});
      load_occupancy  : assert (!loading || {1'b0, occupancy} + {3'd0, index} + {10'd0, second_half} >= 11'd512);
      idle_releases   : assert (!run_writes_q[8] || loading || load_start
                                || (releases[8:0] == {~segment_odd, 8'd0} && occupancy >= 10'd256));
      start_full      : assert (!load_start || (occupancy == 10'd512 && !loading && state == LOAD));
      load_state      : assert (!loading || (state == LOAD && !load_start));
      first_state     : assert (run_writes_q[8] || state <= WAIT_BUFFER);
      busy_state      : assert (engine_busy == (state != IDLE));
      start_idle      : assert (!run_start || state == IDLE);
      segment_bound   : assert (state == IDLE || u_sequencer.remaining_q <= run_segments);
      segment_loaded  : assert (state <= WAIT_BUFFER || u_sequencer.remaining_q < run_segments);
      if (state != IDLE)
        segment_link : assert (released_total[9:0] == releases && segment_odd == !loads_started[0]);
      drain_count     : assert (state != DRAIN || u_sequencer.remaining_q == 25'd0);
      input_running   : assert (u_sample_input.run_q == (input_left != 33'd0));
      if (state == IDLE)
        input_idle : assert (input_left == 33'd0);
      else if (u_sample_input.primed_q)
        input_count : assert (input_left == run_total - released_total - 33'(occupancy)
                              && {1'b0, released_total} + 34'(occupancy) <= {1'b0, run_total});
      else
        input_refill : assert (input_left == run_total + 33'(u_sample_input.refill_q) + 33'd1 && writes == 10'd0
                               && releases == 10'd0 && state <= WAIT_BUFFER && u_sequencer.remaining_q == run_segments);

      // transform pass counts in each sequencer state
      if (state == LOAD) begin
        load_pass : assert (!u_fft_engine.stages_active_q && !u_fft_engine.issuing_q
                            && !u_fft_engine.read_valid_1_q && !u_fft_engine.read_valid_2_q && !stages_done
                            && u_fft_engine.issue_index_q == 8'd0);
        if (load_start)
          load_begin : assert (!loading && !u_fft_engine.load_active_q && u_window_unit.pair_marker_q == 4'd0
                               && load_flight == 3'd0 && write_index == 8'd0 && !load_done);
        else if (loading)
          load_count : assert (u_fft_engine.load_active_q && !load_done
                               && {1'b0, write_index} + 9'(load_flight) == {1'b0, index} + 9'(second_half));
        else if (load_done)
          load_end : assert (!u_fft_engine.load_active_q && write_index == 8'd0 && load_flight == 3'd0);
        else
          load_drain : assert (u_fft_engine.load_active_q && {1'b0, write_index} + 9'(load_flight) == 9'd256);
      end else if (state == STAGES) begin
        stage_pass : assert (!loading && !u_fft_engine.load_active_q && u_window_unit.pair_marker_q == 4'd0
                             && !load_done);
        if (stages_start || stages_done)
          stage_ends : assert (!u_fft_engine.stages_active_q && !u_fft_engine.issuing_q && write_index == 8'd0
                               && u_fft_engine.issue_index_q == 8'd0 && stage_flight == 3'd0);
        else
          stage_count : assert (u_fft_engine.stages_active_q && u_fft_engine.stage_shift_q >= 4'd1
                                && u_fft_engine.stage_shift_q <= 4'd8
                                && {1'b0, write_index} + 9'(stage_flight)
                                   == (u_fft_engine.issuing_q ? {1'b0, u_fft_engine.issue_index_q} : 9'd256));
      end else begin
        other_state : assert (!loading && !load_start && transform_idle);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Covers
  // --------------------------------------------------------------------------
  // Each case on which the properties rule is reached from reset, so that
  // none of them holds only because its case never occurs. A cover task
  // searches a bounded trace from reset, and the cycle counts of a run
  // (about 540 cycles to the first read, 3,150 to a sample's second read)
  // make one search too slow, so the covers are split among four tasks,
  // each with its own stimulus below:
  //   COVER_LOAD      the first load of a run of two segments
  //   COVER_RESET     a run cut short by a reset, and the next run; also
  //                   the first write, which it reaches earliest
  //   COVER_SECOND    the second segment's load of a run of two segments
  //   COVER_NEXT_RUN  a run of one segment, and the next run
  // The registers below serve the covers alone.
  //   written_q       the address holds a sample that this run wrote
  //   first_sample_q  that sample is one of the run's first 256
  //   released_q      this run has released that sample
  //   since_write_q   cycles since the last write of the address (1 in the
  //                   cycle after it), held at 1023
  //   held_q          the address holds a sample that no read has released,
  //                   whichever run wrote it; a reset does not clear it
  //   held_reset_q    a reset has come since that sample was written
  localparam int COVER_LOAD     = 1;
  localparam int COVER_RESET    = 2;
  localparam int COVER_SECOND   = 3;
  localparam int COVER_NEXT_RUN = 4;

  logic       written_q;
  logic       first_sample_q;
  logic       released_q;
  logic [9:0] since_write_q = 10'd0;
  logic       held_q        = 1'b0;
  logic       held_reset_q  = 1'b0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      written_q      <= 1'b0;
      first_sample_q <= 1'b0;
      released_q     <= 1'b0;
    end else if (run_start) begin
      written_q      <= 1'b0;
      first_sample_q <= 1'b0;
      released_q     <= 1'b0;
    end else if (write_hit) begin
      written_q      <= 1'b1;
      first_sample_q <= !run_writes_q[8];
      released_q     <= 1'b0;
    end else if (read_hit && buffer_release) begin
      released_q     <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (write_hit)
      since_write_q <= 10'd1;
    else if (since_write_q != 10'd1023)
      since_write_q <= since_write_q + 10'd1;
  end

  always_ff @(posedge clock) begin
    if (write_hit) begin
      held_q       <= 1'b1;
      held_reset_q <= 1'b0;
    end else begin
      if (read_hit && buffer_release)
        held_q <= 1'b0;
      if (!reset_n)
        held_reset_q <= 1'b1;
    end
  end

  if (COVER_TASK == COVER_LOAD) begin : g_cover_load
    always_comb begin
      if (reset_n && started_q) begin
        // the buffer fills and sets its full flag
        full_set : cover (buffer_full);

        // a read of a sample that this run wrote, two or more cycles after
        // the write (read after write)
        read_written : cover (read_hit && written_q && since_write_q >= 10'd2);

        // the shortest gap between a write and a read of one address with
        // samples arriving back to back: 259 cycles, at sample 256
        read_gap_259 : cover (read_hit && written_q && since_write_q == 10'd259);

        // a read of the address in a cycle that writes another address,
        // and a write of the address in a cycle that reads another (one edge)
        read_with_write : cover (read_hit && write_enable);
        write_with_read : cover (write_hit && read_enable);

        // one of a run's first 256 samples released by its one read
        // (release on the read)
        release_first : cover (read_hit && buffer_release && first_sample_q);

        // a later sample's first read, which does not release it (release
        // on the read, read of an owed sample)
        read_first_of_two : cover (read_hit && !buffer_release && !first_sample_q && reads_owed_q == 2'd2);

        // a write after this run has released the address's sample (write
        // after release)
        write_released : cover (write_hit && released_q);
      end
    end
  end

  if (COVER_TASK == COVER_RESET) begin : g_cover_reset
    always_comb begin
      if (reset_n && started_q) begin
        // writes that the release rule admits (write after release): the
        // run's first write of the address, and a write over a sample that
        // a run cut short by a reset left unreleased
        write_first       : cover (write_hit && !written_q);
        write_after_reset : cover (write_hit && !written_q && held_q && held_reset_q);
      end
    end
  end

  if (COVER_TASK == COVER_SECOND) begin : g_cover_second
    always_comb begin
      if (reset_n && started_q) begin
        // a later sample's second read, which releases it (release on the
        // read, read of an owed sample)
        release_second : cover (read_hit && buffer_release && !first_sample_q && reads_owed_q == 2'd1);
      end
    end
  end

  if (COVER_TASK == COVER_NEXT_RUN) begin : g_cover_next_run
    always_comb begin
      if (reset_n && started_q) begin
        // a write over a sample that the previous run, ended without a
        // reset, left unreleased (write after release)
        write_next_run : cover (write_hit && !written_q && held_q && !held_reset_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus of the cover tasks
  // --------------------------------------------------------------------------
  // A cover task narrows the free inputs to one stream, so that its bounded
  // search stays short. Each assumption only removes traces, so a trace
  // that reaches a cover is a trace of the prove task too. The address
  // stays free. The stream is never stalled, the host asks for a start from
  // the fourth cycle after a reset whenever no run is in progress, and the
  // separation unit and the accumulator never hold the sequencer. A run has
  // one segment in COVER_NEXT_RUN and two in the others, and COVER_RESET
  // asserts the reset once more, in cycle 40, while the first run writes the
  // buffer. No start is a memory test start.
  if (COVER_TASK != 0) begin : g_stimulus
    localparam logic [24:0] SEGMENTS    = COVER_TASK == COVER_NEXT_RUN ? 25'd1 : 25'd2;
    localparam logic [12:0] RESET_CYCLE = COVER_TASK == COVER_RESET ? 13'd40 : 13'd0;

    logic [12:0] cycle_q = 13'd0;
    logic [1:0]  since_reset_q;

    always_ff @(posedge clock)
      if (cycle_q != 13'h1fff)
        cycle_q <= cycle_q + 13'd1;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n)
        since_reset_q <= 2'd0;
      else if (since_reset_q != 2'd3)
        since_reset_q <= since_reset_q + 2'd1;
    end

    always_comb begin
      assume (reset_n == (cycle_q != 13'd0 && cycle_q != RESET_CYCLE));
      assume (iq_valid);
      assume (!fabric_hold);
      assume (start_request == (since_reset_q == 2'd3 && !u_dsp_crossing.running_q));
      assume (start_segments == SEGMENTS);
      assume (!separation_reading);
      assume (!accumulator_busy);
      assume (accumulator_done);
`ifdef MEMORY_TEST
      assume (!start_test);
      assume (!test_finished);
`endif
    end
  end

endmodule
