// Burst receiver engine testbench
module brx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case capacity
  localparam int BEAT_CAPACITY = 131072;
  localparam int RING_CAPACITY = 1024;
  localparam int SYMBOL_CAPACITY = 16384;
  localparam int BURST_CAPACITY = 256;
  localparam int EVENT_CAPACITY = 64;
  localparam logic [63:0] EMPTY_ENTRY = '1;

  // Engine facts
  localparam int TAPS = 2;
  localparam int COLLECT_BEATS = 128;
  localparam int PAYLOAD_BEAT = 2048;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int TAP_BASE = 'h20;
  localparam int TAP_END = TAP_BASE + 8 * TAPS;
  localparam int ADDRESS_INVALIDATE = 'h06;
  localparam int EVENT_CORE_RESET = 'hF0;
  localparam int EVENT_BOTH_RESETS = 'hF2;

  // Register reset values
  localparam logic [15:0] DEFAULT_PLL_PREAMBLE = 16'h0001;
  localparam logic [15:0] DEFAULT_PLL_PAYLOAD = 16'h0001;
  localparam logic [15:0] DEFAULT_STEP_PREAMBLE = 16'h0006;
  localparam logic [15:0] DEFAULT_STEP_PAYLOAD = 16'h0009;
  localparam logic [15:0] DEFAULT_SEARCH_WINDOW = 16'h0018;

  // A reset passes the port register and two more stages. Counting from e1,
  // the first edge that samples core_rst_n low, burst_ready and sym_valid are
  // low after e3, so that no transfer lands at e4, where the units and the
  // symbol outputs reset. burst_ready is high again after the fourth edge that
  // samples core_rst_n high. The ring node drops the bytes sampled from the
  // third edge after the first low sample of ring_rst_n up to the third edge
  // after its first high sample.
  localparam int CORE_RESET_CLOSES = 3;
  localparam int CORE_RESET_ACTS = 4;
  localparam int RING_RESET_ACTS = 3;

  // The end beat waits at most five cycles in the port register and the FIFO
  // and then passes S1 to S6 and the output register, so sym_last is taken
  // within 13 cycles of it. The save follows nine slots after the pop. Both
  // bounds keep three cycles of slack for registered handoffs.
  localparam int LAST_BOUND = 16;
  localparam int SAVE_BOUND = 24;

  // Until a burst followed by idle input shows it, burst_ready is taken to
  // return 13 cycles after the end beat. That is two cycles to the pop, eight
  // fill slots, the save slot and the ready register.
  localparam int SAVE_ESTIMATE = 13;

  // Stimulus timing
  localparam real RING_HALF_NS = 2.003;
  localparam real RING_PHASE_NS = 1.37;
  localparam int IDLE_CYCLES = 12;
  localparam int STALL_LIMIT = 5000;
  localparam int TAIL_CYCLES = 300;
  localparam int WORKLOAD_PASSES = 8;
  localparam int PASS_STRIDE = 17;
  localparam int HANDSHAKE_SPAN = 48;
  localparam int MOMENT_CLASSES = 7;
  localparam int STARVE_CYCLES = 12;
  localparam int TAIL_LOW_MIN = 100;
  localparam int TAIL_LOW_SPAN = 201;
  localparam int STRETCH_EXTRA = 100;
  localparam int TIMED_LEAD = 16;
  localparam int STREAM_BEFORE = 2;
  localparam int STREAM_AFTER = 6;
  localparam int LONG_STREAM_AFTER = 14;
  localparam int LONG_LOW_CYCLES = 20000;
  localparam int OFFSET_LOW = -6;
  localparam int OFFSET_HIGH = 16;

  // Requests that the case makes of the bench
  localparam int COLLECT_REQUEST_BEAT = 60;
  localparam int LONG_RING_RESET_CYCLES = 1650;
  localparam int MOMENT_IDLE = 7;
  localparam int MOMENT_FLOWING = 8;

  // With the FIFO empty, a beat is popped two edges after the edge that takes
  // it. From the pop of beat 127, FFT stage 7 begins 939 edges later and the
  // load phase 1,073 edges later, and the context word, or the initial taps,
  // enter the stage register at load slot 1.
  localparam int POP_DELAY = 2;
  localparam int STAGE7_AFTER_POP = 7 * 134 + 1;
  localparam int LOAD_AFTER_POP = 8 * 134 + 1;
  localparam int LOAD_SLOTS = 20;
  localparam int SETTLE_CYCLES = 8;

  // A ring reset released at a ring_clk negedge ends its last stage three
  // posedges later, and the grant that follows reaches the core through its
  // synchronizer about 16 ns after the release.
  localparam int LATE_RELEASE_LEAD = 16;

  // A late grant's ring reset is released at the second ring_clk negedge
  // after the next burst's beat 127 is ready
  localparam int LATE_GRANT_LEAD = 2;

  // The grant is the third or fourth ring_clk posedge after the core_clk
  // edge that enters the FFT
  localparam int GRANT_FIRST = 3;
  localparam int GRANT_LAST = 4;

  // An invalidate meant for the hold of a snapshot goes at the posedge after
  // the latest grant. The core lowers the request at least four cycles after
  // the grant, and the ring side sees the fall at the second posedge after
  // that, so no earlier than two posedges after the grant. A write at that
  // posedge is still queued.
  localparam int HOLD_OFFSET = GRANT_LAST + 1;

  // Engine ports
  logic        core_clk;
  logic        core_rst_n;
  logic        burst_valid;
  logic        burst_ready;
  logic        burst_start;
  logic        burst_end;
  logic [5:0]  burst_context;
  logic [5:0]  burst_x0_i;
  logic [5:0]  burst_x0_q;
  logic [5:0]  burst_x1_i;
  logic [5:0]  burst_x1_q;
  logic [5:0]  burst_y0_i;
  logic [5:0]  burst_y0_q;
  logic [5:0]  burst_y1_i;
  logic [5:0]  burst_y1_q;
  logic        sym_valid;
  logic        sym_ready;
  logic [7:0]  sym_x_i;
  logic [7:0]  sym_x_q;
  logic [7:0]  sym_y_i;
  logic [7:0]  sym_y_q;
  logic        sym_first;
  logic        sym_last;
  logic [5:0]  sym_context;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [3:0]  ring_node_id;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  brx_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .burst_valid    (burst_valid),
    .burst_ready    (burst_ready),
    .burst_start    (burst_start),
    .burst_end      (burst_end),
    .burst_context  (burst_context),
    .burst_x0_i     (burst_x0_i),
    .burst_x0_q     (burst_x0_q),
    .burst_x1_i     (burst_x1_i),
    .burst_x1_q     (burst_x1_q),
    .burst_y0_i     (burst_y0_i),
    .burst_y0_q     (burst_y0_q),
    .burst_y1_i     (burst_y1_i),
    .burst_y1_q     (burst_y1_q),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_x_i        (sym_x_i),
    .sym_x_q        (sym_x_q),
    .sym_y_i        (sym_y_i),
    .sym_y_q        (sym_y_q),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_context    (sym_context),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name;
  string case_name;
  int    seed;
  real   period_ns;
  bit    use_gaps;
  bit    use_backpressure;
  bit    idle_before_each;
  bit    idle_before_next_to_last;
  bit    check_registers;
  bit    report_figures;
  bit    check_latency;
  bit    starve_payload_resets;
  bit    use_tail_lows;
  bit    use_load_stretches;
  bit    use_late_snapshot;
  bit    use_timed_streams;
  bit    use_timed_ring_resets;
  bit    use_long_low;
  bit    use_long_ring;
  int    op_phase_count;
  int    op_phase_map [5];
  bit    bench_running;
  bit    bench_failed;

  // Case tables
  logic [63:0] count_table [4];
  logic [63:0] beat_table [BEAT_CAPACITY];
  logic [63:0] ring_table [RING_CAPACITY];
  logic [63:0] expect_table [SYMBOL_CAPACITY];
  logic [63:0] truth_table [SYMBOL_CAPACITY];
  int beat_count;
  int ring_count;
  int expect_count;
  int burst_count;

  // Bursts as the plan's rules cut them
  int burst_of_beat [BEAT_CAPACITY];
  int burst_first_beat [BURST_CAPACITY];
  int burst_last_beat [BURST_CAPACITY];
  int burst_end_beat [BURST_CAPACITY];
  int burst_symbols [BURST_CAPACITY];
  int burst_segment [BURST_CAPACITY];

  // Expected output segments, one per burst with output
  int segment_count;
  int segment_first [BURST_CAPACITY];
  int segment_size [BURST_CAPACITY];
  int segment_burst [BURST_CAPACITY];
  int segment_received [BURST_CAPACITY];
  int segment_first_cycle [BURST_CAPACITY];
  int segment_last_cycle [BURST_CAPACITY];
  bit segment_cut [BURST_CAPACITY];
  int symbol_segment [SYMBOL_CAPACITY];

  // Input progress per burst
  int burst_accepted [BURST_CAPACITY];
  int burst_start_cycle [BURST_CAPACITY];
  int burst_beat127_cycle [BURST_CAPACITY];
  int burst_beat128_cycle [BURST_CAPACITY];
  int burst_end_cycle [BURST_CAPACITY];
  int burst_finish_cycle [BURST_CAPACITY];
  int burst_ready_low_cycle [BURST_CAPACITY];
  int burst_ready_rise_cycle [BURST_CAPACITY];
  bit burst_offered_after_end [BURST_CAPACITY];
  int burst_last_accept_cycle [BURST_CAPACITY];
  int burst_max_gap [BURST_CAPACITY];
  bit burst_cut [BURST_CAPACITY];
  int burst_events_left [BURST_CAPACITY];

  // Core side state
  int core_cycle;
  logic [31:0] core_random;
  int next_beat;
  int gap_left;
  int gap_start_beat;
  int gap_phase_count [5];
  bit restart_pending;
  int last_progress_cycle;
  int tail_left;
  logic [39:0] held_symbol;
  bit held_zero;
  bit payload_since_reset;
  int initial_reset_done;
  int expect_pointer;
  int symbol_errors;
  int error_count;
  int ready_run_left;
  bit ready_level;
  int ready_low_length;
  bit ready_low_saw_valid;
  int ready_low_runs [3];
  int save_delay;

  // Long sym_ready lows at burst tails
  bit tail_low_done [BURST_CAPACITY];
  int tail_low_left [BURST_CAPACITY];
  int tail_low_count [4];
  int tail_low_delay;
  int stretch_stage;
  int stretch_burst;
  int stretch_start_cycle;
  int stretch_load_cycle;
  int stretch_end_cycle;
  int stretch_count;
  int stretch_releases;
  int stretch_longest;

  // Core reset sequencing
  int core_reset_left;
  int core_reset_first_edge;
  int core_reset_release_edge;
  bit core_reset_held;
  bit core_reset_seen;
  int event_count;
  int event_burst [EVENT_CAPACITY];
  int event_kind [EVENT_CAPACITY];
  int event_data [EVENT_CAPACITY];
  int event_class [EVENT_CAPACITY];
  bit event_long [EVENT_CAPACITY];
  bit event_late_grant [EVENT_CAPACITY];
  int event_kind_seen [3];
  int event_index;
  int event_stage;
  int event_attempt;
  int event_attempts;
  int attempt_moment [$];
  int attempt_target [$];
  int event_core_cycle;
  bit event_core_done;
  int event_ring_served;
  int ring_reset_requests;
  bit ring_reset_wants_readback;
  bit extra_ring_resets;
  int extra_ring_burst;
  int extra_ring_stage;
  int extra_ring_moment;
  int extra_ring_target;
  bit starve_input;
  int starve_end_cycle;
  int starved_resets;

  // Core resets that act while a beat and a symbol are offered
  bit edge_offer;
  bit edge_ready_hold;
  bit edge_ready_before;
  bit edge_symbol_before;
  int edge_events;
  int edge_offered [3];
  int edge_symbols;

  // Ring reset held across the FFT entries of two bursts
  int long_ring_burst;
  int long_ring_request;
  int long_ring_stage;
  int long_ring_done;

  // Ring reset held from one burst's collect until shortly before the next
  // burst's FFT entry
  bit  late_grant_second [BURST_CAPACITY];
  bit  registers_written [BURST_CAPACITY];
  int  late_grant_burst;
  int  late_grant_periods;
  int  late_grant_request;
  int  late_grant_stage;
  int  late_grant_release_edge;
  real late_grant_release_time;
  real late_grant_entry_time;
  real late_grant_accept_earliest;
  bit  late_grant_waiting;
  int  late_grant_pairs;
  int  late_grant_placed;

  // Ring reset held across one burst's snapshot
  int late_burst;
  int late_stage;
  int late_assert_cycle;
  int restore_frames_left;
  logic [15:0] restore_image [256];

  // Ring side state
  int ring_cycle;
  logic [31:0] ring_random;
  int ring_reset_served;
  int ring_reset_left;
  int ring_reset_first_edge;
  int ring_reset_release_edge;
  bit ring_reset_seen;
  bit ring_reset_readback;
  int ring_post_frame_left;
  logic [31:0] case_queue [$];
  int case_queue_group [$];
  logic [31:0] read_queue [$];
  logic [31:0] frame_word;
  int frame_position;
  int frame_group;
  int idle_left;
  int ring_group;
  int ring_bucket;
  int group_frames_left;
  int group_done_delay;
  bit group_done [BURST_CAPACITY + 1];
  bit group_open [BURST_CAPACITY + 1];
  int op_burst [RING_CAPACITY];
  int op_address [RING_CAPACITY];
  int op_data [RING_CAPACITY];
  int op_phase [RING_CAPACITY];
  int echo_phase [BURST_CAPACITY + 1];
  int echo_address [BURST_CAPACITY + 1];
  int phase_use [2][6];
  int save_watch_burst;
  int save_landing_cycle;
  int frames_sent;

  // Ring actions timed against the FFT entry of one burst, whose beat 127 is
  // held until the entry falls in place
  int  snapshot_op_of_group [BURST_CAPACITY + 1];
  bit  hold_op_of_group [BURST_CAPACITY + 1];
  int  hold_ops;
  int  hold_ops_placed;
  bit  collect_op_of_group [BURST_CAPACITY + 1];
  int  collect_ops;
  int  collect_ops_sent;
  int  timed_kind [BURST_CAPACITY];
  int  timed_offset [BURST_CAPACITY];
  int  timed_stage;
  int  timed_burst;
  int  timed_edge;
  int  timed_stream_start;
  int  timed_stream_length;
  int  timed_stream_index;
  bit  timed_waiting;
  real timed_accept_earliest;
  real timed_accept_latest;
  int  timed_streams_sent;
  int  timed_resets_sent;
  int  timed_resets_planned;
  int  timed_late_offers;
  bit  timed_reset_due;
  bit  stream_op_in_flight;
  logic [15:0] stream_window_restore;
  int  snapshot_ops_sent;
  int  long_low_burst;
  int  long_low_left;
  bit  long_low_done;
  bit  long_low_readback;

  // Contexts that no beat names, for invalidates that leave the output alone
  int  unused_contexts [$];
  int  unused_next;

  // Registers as the ring writes leave them, for neutral rewrites
  logic [15:0] image_now [64];

  // FFT entries as the input beats place them
  int          last_beat127_burst;
  bit          entry_open;
  real         entry_time_now;
  bit          burst_entry_exact [BURST_CAPACITY];
  real         burst_entry_time [BURST_CAPACITY];
  int          output_clear_cycles;
  int          entries_seen;
  int          exact_entries;
  real         case_byte3_times [$];
  real         entry_times [$];

  // Byte 3 of each write, by its ring_clk posedge, against the FFT entry
  int          byte3_offset_count [OFFSET_HIGH - OFFSET_LOW + 1];
  real         recent_byte3_time [$];
  int          record_context [$];
  int          record_burst [$];
  real         record_time [$];
  int          class_count [3];

  // Ring resets against the grant
  int          reset_grant_offset [10];
  real         timed_reset_time;
  int          timed_reset_burst;

  // Ring node reference
  logic [15:0] ring_register [256];
  logic        previous_frame;
  logic [7:0]  previous_data;
  bit          previous_valid;
  int          parse_count;
  logic [7:0]  parse_node_byte;
  logic [7:0]  parse_address;
  logic [7:0]  parse_high;
  logic [15:0] parse_value;
  int          reads_checked;
  int          ring_bytes_checked;

  // Failure and progress reports

  task automatic bench_fail(input string message);
    bench_running = 0;
    if (!bench_failed) begin
      bench_failed = 1;
      $display("BENCH FAIL: %s", message);
    end
    $finish;
  endtask

  task automatic bench_error(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", core_cycle, message);
    if (error_count >= 8) begin
      bench_fail($sformatf("%0d errors, first reported above", error_count));
    end
  endtask

  // Random numbers

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  function automatic int core_below(input int limit);
    core_random = shuffle(core_random);
    return int'(core_random[30:0]) % limit;
  endfunction

  function automatic int ring_below(input int limit);
    ring_random = shuffle(ring_random);
    return int'(ring_random[30:0]) % limit;
  endfunction

  // Register images as read back over the ring

  function automatic logic [15:0] register_image(input int address, input logic [15:0] data);
    if (address == 'h01 || address == 'h02) begin
      return data & 16'h0077;
    end
    if (address == 'h03 || address == 'h04) begin
      return (data[3:0] == 4'd0) ? 16'h0001 : {12'h000, data[3:0]};
    end
    if (address == 'h05) begin
      return data & 16'h00FF;
    end
    if (address >= TAP_BASE && address < TAP_END) begin
      return {{4{data[11]}}, data[11:0]};
    end
    return 16'h0000;
  endfunction

  task automatic reset_ring_registers();
    for (int address = 0; address < 256; address++) begin
      ring_register[address] = 16'h0000;
    end
    ring_register['h01] = register_image('h01, DEFAULT_PLL_PREAMBLE);
    ring_register['h02] = register_image('h02, DEFAULT_PLL_PAYLOAD);
    ring_register['h03] = register_image('h03, DEFAULT_STEP_PREAMBLE);
    ring_register['h04] = register_image('h04, DEFAULT_STEP_PAYLOAD);
    ring_register['h05] = register_image('h05, DEFAULT_SEARCH_WINDOW);
    ring_register[TAP_BASE + 2 * 1] = 16'h0400;
    ring_register[TAP_BASE + 2 * (3 * TAPS + 1)] = 16'h0400;
  endtask

  function automatic bit listed_register(input int address);
    return (address >= 'h01 && address <= 'h06) || (address >= TAP_BASE && address < TAP_END);
  endfunction

  // Run options and case files

  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no +test= given");
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      bench_fail("no +case= given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (period_ns <= 0.0) begin
      bench_fail("+period_ns must be positive");
    end
    use_gaps = 0;
    use_backpressure = 0;
    idle_before_each = 0;
    idle_before_next_to_last = 0;
    check_registers = 0;
    report_figures = 0;
    check_latency = 1;
    starve_payload_resets = 0;
    use_tail_lows = 0;
    use_load_stretches = 0;
    use_late_snapshot = 0;
    use_timed_streams = 0;
    use_timed_ring_resets = 0;
    use_long_low = 0;
    use_long_ring = 0;
    op_phase_count = 5;
    for (int i = 0; i < 5; i++) begin
      op_phase_map[i] = i;
    end
    case (test_name)
      "workload": report_figures = 1;
      "backpressure": begin
        use_backpressure = 1;
        use_load_stretches = 1;
        use_long_ring = 1;
        check_latency = 0;
      end
      "gaps": use_gaps = 1;
      "malformed": ;
      "backtoback": idle_before_next_to_last = 1;
      "ring": begin
        check_registers = 1;
        use_late_snapshot = 1;
        use_timed_streams = 1;
      end

      // Place each group's ring frames just after the grant of the burst
      // before, in its FFT or late in the group's own collect, so that the
      // next burst can follow its end beat directly
      "ringstall": begin
        check_registers = 1;
        use_backpressure = 1;
        use_tail_lows = 1;
        use_gaps = 1;
        use_timed_streams = 1;
        use_long_low = 1;
        check_latency = 0;
        op_phase_count = 3;
        op_phase_map[1] = 5;
        op_phase_map[2] = 1;
      end
      "saturate": ;
      "resets": begin
        idle_before_each = 1;
        use_timed_ring_resets = 1;
        extra_ring_resets = 1;
        starve_payload_resets = 1;
        use_backpressure = 1;
        check_latency = 0;
      end
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    core_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ test_name.len();
    ring_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (core_random == 0) begin
      core_random = 1;
    end
    if (ring_random == 0) begin
      ring_random = 1;
    end
    ring_node_id = 4'(3 + 5 * seed);
    scan_en = 1'b0;
    scan_in = 16'h0000;
  endtask

  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_fail($sformatf("cannot read %s", path));
    end
    $fclose(handle);
  endtask

  task automatic check_length(input string name, input int count, input int capacity,
                              input logic [63:0] last_entry, input logic [63:0] after_entry);
    if (count > capacity) begin
      bench_fail($sformatf("%s holds %0d entries, more than the bench's %0d", name, count, capacity));
    end
    if (count > 0 && last_entry == EMPTY_ENTRY) begin
      bench_fail($sformatf("%s has fewer than the %0d entries that counts.hex gives", name, count));
    end
    if (count < capacity && after_entry != EMPTY_ENTRY) begin
      bench_fail($sformatf("%s has more than the %0d entries that counts.hex gives", name, count));
    end
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};

    // Read the counts
    open_check({folder, "counts.hex"});
    if (bench_failed) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      count_table[i] = EMPTY_ENTRY;
    end
    $readmemh({folder, "counts.hex"}, count_table);
    for (int i = 0; i < 4; i++) begin
      if (count_table[i] == EMPTY_ENTRY) begin
        bench_fail("counts.hex has fewer than four lines");
      end
    end
    beat_count = int'(count_table[0]);
    ring_count = int'(count_table[1]);
    expect_count = int'(count_table[2]);
    burst_count = int'(count_table[3]);
    if (beat_count > BEAT_CAPACITY || ring_count > RING_CAPACITY || expect_count > SYMBOL_CAPACITY
        || burst_count > BURST_CAPACITY) begin
      bench_fail($sformatf("case %s exceeds the bench's capacity", case_name));
    end

    // Read the tables
    for (int i = 0; i < BEAT_CAPACITY; i++) begin
      beat_table[i] = EMPTY_ENTRY;
    end
    for (int i = 0; i < RING_CAPACITY; i++) begin
      ring_table[i] = EMPTY_ENTRY;
    end
    for (int i = 0; i < SYMBOL_CAPACITY; i++) begin
      expect_table[i] = EMPTY_ENTRY;
      truth_table[i] = EMPTY_ENTRY;
    end
    open_check({folder, "beats.hex"});
    if (bench_failed) begin
      return;
    end
    $readmemh({folder, "beats.hex"}, beat_table);
    if (ring_count > 0) begin
      open_check({folder, "ring.hex"});
      if (bench_failed) begin
        return;
      end
      $readmemh({folder, "ring.hex"}, ring_table);
    end
    if (expect_count > 0) begin
      open_check({folder, "expect.hex"});
      open_check({folder, "truth.hex"});
      if (bench_failed) begin
        return;
      end
      $readmemh({folder, "expect.hex"}, expect_table);
      $readmemh({folder, "truth.hex"}, truth_table);
    end

    // Check every table against its count
    check_length("beats.hex", beat_count, BEAT_CAPACITY, beat_table[beat_count > 0 ? beat_count - 1 : 0],
                 beat_table[beat_count < BEAT_CAPACITY ? beat_count : 0]);
    check_length("ring.hex", ring_count, RING_CAPACITY, ring_table[ring_count > 0 ? ring_count - 1 : 0],
                 ring_table[ring_count < RING_CAPACITY ? ring_count : 0]);
    check_length("expect.hex", expect_count, SYMBOL_CAPACITY,
                 expect_table[expect_count > 0 ? expect_count - 1 : 0],
                 expect_table[expect_count < SYMBOL_CAPACITY ? expect_count : 0]);
    check_length("truth.hex", expect_count, SYMBOL_CAPACITY,
                 truth_table[expect_count > 0 ? expect_count - 1 : 0],
                 truth_table[expect_count < SYMBOL_CAPACITY ? expect_count : 0]);
  endtask

  // One bijection renames the contexts of the beats, the invalidates and the
  // expected symbols. Each run shifts them by its own offset, and the workload
  // run repeats its case on contexts that it has not used yet, so that more of
  // the 64 context slots see a save followed by a load.
  task automatic relabel_contexts();
    bit          used [64];
    bit          taken [64];
    int          offsets [$];
    int          offset;
    int          passes;
    bit          clash;
    logic [63:0] entry;

    // Collect the contexts that the case names
    for (int c = 0; c < 64; c++) begin
      used[c] = 0;
      taken[c] = 0;
    end
    for (int i = 0; i < beat_count; i++) begin
      used[beat_table[i][53:48]] = 1;
    end
    for (int i = 0; i < ring_count; i++) begin
      if (ring_table[i][23:16] == 8'(ADDRESS_INVALIDATE) && !ring_table[i][8]) begin
        used[ring_table[i][5:0]] = 1;
      end
    end

    // Pick an offset for each pass on contexts not taken before
    passes = (test_name == "workload" && ring_count == 0) ? WORKLOAD_PASSES : 1;
    offset = (11 * seed + 5 * test_name.len()) % 64;
    for (int p = 0; p < passes; p++) begin
      clash = 1;
      for (int tries = 0; tries < 64 && clash; tries++) begin
        clash = 0;
        for (int c = 0; c < 64; c++) begin
          if (used[c] && taken[(c + offset) % 64]) begin
            clash = 1;
          end
        end
        if (clash) begin
          offset = (offset + 1) % 64;
        end
      end
      if (clash) begin
        passes = p;
        break;
      end
      for (int c = 0; c < 64; c++) begin
        if (used[c]) begin
          taken[(c + offset) % 64] = 1;
        end
      end
      offsets.push_back(offset);
      offset = (offset + PASS_STRIDE) % 64;
    end
    if (beat_count * passes > BEAT_CAPACITY || expect_count * passes > SYMBOL_CAPACITY
        || burst_count * passes > BURST_CAPACITY) begin
      bench_fail($sformatf("%0d passes of case %s exceed the bench's capacity", passes, case_name));
      return;
    end

    // Copy the passes, the last first, so that the case itself is read last
    for (int p = passes - 1; p >= 0; p--) begin
      for (int i = beat_count - 1; i >= 0; i--) begin
        entry = beat_table[i];
        entry[53:48] = entry[53:48] + 6'(offsets[p]);
        beat_table[p * beat_count + i] = entry;
      end
      for (int i = expect_count - 1; i >= 0; i--) begin
        entry = expect_table[i];
        entry[37:32] = entry[37:32] + 6'(offsets[p]);
        expect_table[p * expect_count + i] = entry;
        truth_table[p * expect_count + i] = truth_table[i];
      end
    end
    for (int i = 0; i < ring_count; i++) begin
      if (ring_table[i][23:16] == 8'(ADDRESS_INVALIDATE) && !ring_table[i][8]) begin
        ring_table[i][5:0] = ring_table[i][5:0] + 6'(offsets[0]);
      end
    end
    beat_count = beat_count * passes;
    expect_count = expect_count * passes;
    burst_count = burst_count * passes;
    for (int p = 0; p < passes; p++) begin
      $display("brx_tb: pass %0d of the case renames context c to c + %0d modulo 64", p, offsets[p]);
    end
  endtask

  // Cut the beats into bursts and match them with the expected segments

  task automatic build_bursts();
    int bursts;
    int current;
    int termination;
    int position;
    logic [63:0] beat;

    // Open a burst at each start beat
    bursts = 0;
    current = -1;
    for (int i = 0; i < beat_count; i++) begin
      beat = beat_table[i];
      if (beat[55]) begin
        if (bursts >= BURST_CAPACITY) begin
          bench_fail("too many bursts for the bench");
        end
        if (current >= 0) begin
          burst_last_beat[current] = i - 1;
        end
        current = bursts;
        burst_first_beat[current] = i;
        burst_end_beat[current] = -1;
        bursts++;
      end
      burst_of_beat[i] = current;
      if (current >= 0 && beat[54] && burst_end_beat[current] < 0) begin
        burst_end_beat[current] = i;
      end
    end
    if (current >= 0) begin
      burst_last_beat[current] = beat_count - 1;
    end
    if (bursts != burst_count) begin
      bench_fail($sformatf("beats.hex has %0d start beats, counts.hex says %0d bursts", bursts, burst_count));
    end

    // Count the payload symbols of each burst
    for (int b = 0; b < burst_count; b++) begin
      if (burst_end_beat[b] >= 0) begin
        termination = burst_end_beat[b] - burst_first_beat[b] + 1;
      end else if (b + 1 < burst_count) begin
        termination = burst_first_beat[b + 1] - burst_first_beat[b];
        burst_end_beat[b] = burst_last_beat[b];
      end else begin
        bench_fail($sformatf("burst %0d runs off the end of beats.hex", b));
      end
      burst_symbols[b] = termination > PAYLOAD_BEAT ? termination - PAYLOAD_BEAT : 0;
    end

    // Split expect.hex into segments
    segment_count = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_table[i][39]) begin
        segment_first[segment_count] = i;
        segment_size[segment_count] = 0;
        segment_count++;
      end
      if (segment_count == 0) begin
        bench_fail("expect.hex does not begin with a first symbol");
      end
      segment_size[segment_count - 1]++;
      symbol_segment[i] = segment_count - 1;
      if (truth_table[i][63:4] != 0) begin
        bench_fail($sformatf("truth.hex line %0d is not one hex digit", i));
      end
    end

    // Pair bursts with segments
    position = 0;
    for (int b = 0; b < burst_count; b++) begin
      burst_segment[b] = -1;
      if (burst_symbols[b] > 0) begin
        if (position >= segment_count) begin
          bench_fail($sformatf("burst %0d should give %0d symbols, expect.hex has no segment left",
                               b, burst_symbols[b]));
        end
        if (segment_size[position] != burst_symbols[b]) begin
          bench_fail($sformatf("burst %0d should give %0d symbols, segment %0d of expect.hex has %0d",
                               b, burst_symbols[b], position, segment_size[position]));
        end
        if (expect_table[segment_first[position]][37:32] != beat_table[burst_first_beat[b]][53:48]) begin
          bench_fail($sformatf("segment %0d of expect.hex has another context than burst %0d", position, b));
        end
        if (!expect_table[segment_first[position] + segment_size[position] - 1][38]) begin
          bench_fail($sformatf("segment %0d of expect.hex does not end with a last symbol", position));
        end
        burst_segment[b] = position;
        segment_burst[position] = b;
        position++;
      end
    end
    if (position != segment_count) begin
      bench_fail($sformatf("expect.hex has %0d segments, the bursts give %0d", segment_count, position));
    end
  endtask

  // Ring operations, reset events and their placement

  task automatic build_operations();
    int kind;
    event_count = 0;
    for (int g = 0; g <= burst_count; g++) begin
      snapshot_op_of_group[g] = -1;
      hold_op_of_group[g] = 0;
      collect_op_of_group[g] = 0;
    end
    for (int i = 0; i < ring_count; i++) begin
      op_burst[i] = int'(ring_table[i][31:24]);
      op_address[i] = int'(ring_table[i][23:16]);
      op_data[i] = int'(ring_table[i][15:0]);
      op_phase[i] = -1;
      if (ring_table[i][63:32] != 0) begin
        bench_fail($sformatf("ring.hex line %0d is wider than 32 bits", i));
      end
      if (op_address[i] >= 'hF0) begin
        if (op_address[i] > EVENT_BOTH_RESETS) begin
          bench_fail($sformatf("ring.hex line %0d has unknown event %0h", i, op_address[i]));
        end
        if (op_burst[i] >= burst_count) begin
          bench_fail($sformatf("ring.hex line %0d has an event after the last burst", i));
        end
        if (event_count >= EVENT_CAPACITY) begin
          bench_fail("too many reset events for the bench");
        end
        kind = op_address[i] - EVENT_CORE_RESET;
        event_burst[event_count] = op_burst[i];
        event_kind[event_count] = kind;
        event_data[event_count] = op_data[i];
        event_long[event_count] = op_data[i][15];
        event_late_grant[event_count] = op_data[i][14] && !op_data[i][15];

        // Bit 15 of an event's data asks for the long form, which takes no
        // moment class: core resets in idle, collect and payload of a burst
        // whose context was never saved, or a ring reset held across the FFT
        // entries of this burst and the next. Bit 14 of a ring reset's data
        // asks for a late grant, with the ring_clk periods from the release
        // to the next burst's FFT entry in bits 3:0.
        if (event_late_grant[event_count]) begin
          if (kind != 1 || op_data[i][13:4] != 0) begin
            bench_fail($sformatf("ring.hex line %0d asks for a late grant the bench cannot place", i));
          end
          event_class[event_count] = -1;
        end else if (event_long[event_count]) begin
          if (kind == 2) begin
            bench_fail($sformatf("ring.hex line %0d asks for a long form of both resets", i));
          end
          if (kind == 1) begin
            if (long_ring_burst >= 0 || op_burst[i] + 1 >= burst_count) begin
              bench_fail($sformatf("ring.hex line %0d asks for a long ring reset the bench cannot place", i));
            end
            long_ring_burst = op_burst[i];
          end
          event_class[event_count] = -1;
        end else begin
          event_class[event_count] = (seed + 2 * kind + event_kind_seen[kind]) % MOMENT_CLASSES;
          event_kind_seen[kind]++;
        end
        burst_events_left[op_burst[i]]++;
        if (event_count > 0 && event_burst[event_count] < event_burst[event_count - 1]) begin
          bench_fail("ring.hex lists reset events out of burst order");
        end
        event_count++;
      end else if (op_burst[i] > 0 && op_burst[i] < burst_count && op_address[i] == ADDRESS_INVALIDATE
                   && op_data[i][15]) begin

        // Bit 15 of an INVALIDATE operation, which the node ignores, asks for
        // the frame to go inside the snapshot transfer of the burst before,
        // as that burst's timed frame. Burst op_burst loads the initial taps
        // whichever snapshot carries the invalidate.
        if (snapshot_op_of_group[op_burst[i]] >= 0) begin
          bench_fail($sformatf("ring.hex has two snapshot invalidates for burst %0d", op_burst[i]));
        end
        snapshot_op_of_group[op_burst[i]] = i;
        op_phase[i] = -2;
      end else if (op_burst[i] > 0 && op_burst[i] < burst_count && op_address[i] == ADDRESS_INVALIDATE
                   && op_data[i][13]) begin

        // Bit 13 asks for the timed frame of the burst before, at HOLD_OFFSET,
        // where that burst's snapshot holds the registers. The frame counts as
        // an invalidate just after the grant and takes a turn in the phase
        // rotation, so that the other operations keep their places.
        if (snapshot_op_of_group[op_burst[i]] >= 0) begin
          bench_fail($sformatf("ring.hex has two snapshot invalidates for burst %0d", op_burst[i]));
        end
        snapshot_op_of_group[op_burst[i]] = i;
        hold_op_of_group[op_burst[i]] = 1;
        hold_ops++;
        op_phase[i] = -2;
        phase_use[1][0]++;
      end else if (op_burst[i] > 0 && op_burst[i] < burst_count && op_address[i] == ADDRESS_INVALIDATE
                   && op_data[i][14]) begin

        // Bit 14 asks for the frame to go into the group's own collect after
        // its beat 60 has been taken. It stays out of the phase rotation, so
        // that the other operations keep their places.
        collect_op_of_group[op_burst[i]] = 1;
        collect_ops++;
        op_phase[i] = 5;
      end else if (op_burst[i] > 0) begin
        kind = op_address[i] == ADDRESS_INVALIDATE ? 1 : 0;
        op_phase[i] = 0;
        for (int k = 0; k < 6; k++) begin
          op_phase[i] += phase_use[kind][k];
        end
        op_phase[i] = op_phase_map[op_phase[i] % op_phase_count];
        phase_use[kind][op_phase[i]]++;
      end
      if (i > 0 && op_burst[i] < op_burst[i - 1]) begin
        bench_fail("ring.hex is not in burst order");
      end
    end

    // The ring run rewrites one register with its own value in each group, so
    // that writes land in every phase even where the case has none
    for (int g = 0; g <= burst_count; g++) begin
      echo_phase[g] = -1;
      echo_address[g] = 'h05;
      if (check_registers && g > 0 && g < burst_count) begin
        echo_phase[g] = op_phase_map[(g - 1) % op_phase_count];
        phase_use[0][echo_phase[g]]++;
        for (int i = 0; i < ring_count; i++) begin
          if (op_burst[i] == g && op_address[i] == 'h05) begin
            echo_address[g] = 'h02;
          end
        end
      end
    end
  endtask

  // The ring run holds a ring reset across the FFT entry of one burst until
  // after FFT stage 7 has begun, so that the acknowledge comes too late and
  // the burst gives its attempt up. It keeps the configuration of the burst
  // before, which the model gives it only when its own group writes nothing,
  // and it loads the initial taps, so that a snapshot of the reset values
  // would show. The bench writes the registers back after the reset, and the
  // next burst takes its own snapshot.
  task automatic choose_late_burst();
    bit valid [64];
    bit quiet;
    int context_index;
    late_burst = -1;
    late_stage = 0;
    if (!use_late_snapshot) begin
      return;
    end
    for (int c = 0; c < 64; c++) begin
      valid[c] = 0;
    end
    for (int b = 0; b < burst_count; b++) begin

      // Apply the group's invalidates, then look at the burst
      quiet = burst_events_left[b] == 0;
      for (int i = 0; i < ring_count; i++) begin
        if (op_burst[i] == b && op_address[i] < 'hF0) begin
          quiet = 0;
          if (op_address[i] == ADDRESS_INVALIDATE) begin
            for (int c = 0; c < 64; c++) begin
              if (op_data[i][8] || c == op_data[i][5:0]) begin
                valid[c] = 0;
              end
            end
          end
        end
      end
      context_index = beat_table[burst_first_beat[b]][53:48];
      if (quiet && b > 0 && b + 1 < burst_count && burst_symbols[b] > 0 && !valid[context_index]
          && burst_events_left[b + 1] == 0) begin
        late_burst = b;
      end

      // Record the save
      if (burst_symbols[b] > 0) begin
        valid[context_index] = 1;
      end
      for (int e = 0; e < event_count; e++) begin
        if (event_burst[e] == b && event_kind[e] != 1) begin
          for (int c = 0; c < 64; c++) begin
            valid[c] = 0;
          end
        end
      end
    end
    if (late_burst < 0) begin
      bench_fail($sformatf("case %s has no burst for the late snapshot", case_name));
      return;
    end
    late_stage = 1;
    $display("brx_tb: the snapshot of burst %0d comes after its FFT stage 7", late_burst);
  endtask

  // The backpressure run holds a ring reset across the FFT entries of two
  // bursts in the middle of the case, which follow each other directly. With
  // no ring writes in the case the registers stay at their reset values, so
  // that the expected symbols do not depend on which snapshot is taken.
  task automatic choose_long_ring_pair();
    int first;
    if (!use_long_ring) begin
      return;
    end
    first = -1;
    for (int b = burst_count / 2 - 1; b + 1 < burst_count && first < 0; b++) begin
      if (b >= 0 && burst_symbols[b] > 0 && burst_symbols[b + 1] > 0 && burst_events_left[b] == 0
          && burst_events_left[b + 1] == 0 && burst_first_beat[b + 1] == burst_end_beat[b] + 1) begin
        first = b;
      end
    end
    if (ring_count > 0 || long_ring_burst >= 0 || first < 0) begin
      bench_fail($sformatf("case %s has no pair of bursts for a long ring reset", case_name));
      return;
    end
    long_ring_burst = first;
    $display("brx_tb: a ring reset is held across the FFT entries of bursts %0d and %0d", first, first + 1);
  endtask

  task automatic step_long_ring();
    if (use_long_ring && long_ring_stage == 0 && moment_reached(long_ring_burst, MOMENT_IDLE, 0)) begin
      ring_reset_requests++;
      ring_reset_wants_readback = 1;
      long_ring_request = ring_reset_requests;
      long_ring_stage = 1;
    end
  endtask

  // A late grant holds a ring reset from the collect of burst b, which enters
  // the FFT under it, until shortly before the FFT entry of burst b + 1, so
  // that the grant of burst b's request closes as burst b + 1 enters. Neither
  // burst carries ring operations. Added and timed ring resets stay off burst
  // b + 1 and off every burst that runs while case writes are in the
  // registers, since the model does not reset them.
  task automatic plan_late_grants();
    bit written;
    int first;
    written = 0;
    for (int b = 0; b < burst_count; b++) begin
      for (int i = 0; i < ring_count; i++) begin
        if (op_burst[i] == b && op_address[i] < 'hF0) begin
          written = 1;
        end
      end
      registers_written[b] = written;
      for (int e = 0; e < event_count; e++) begin
        if (event_burst[e] == b && event_kind[e] != 0) begin
          written = 0;
        end
      end
    end
    for (int e = 0; e < event_count; e++) begin
      if (!event_late_grant[e]) begin
        continue;
      end
      first = event_burst[e];
      if (first + 1 >= burst_count || !reaches_fft(first) || !reaches_fft(first + 1) || burst_symbols[first + 1] == 0
          || burst_events_left[first] != 1 || burst_events_left[first + 1] != 0 || late_grant_second[first]) begin
        bench_fail($sformatf("the late grant of burst %0d has no pair of bursts the bench can place", first));
        return;
      end
      for (int i = 0; i < ring_count; i++) begin
        if ((op_burst[i] == first || op_burst[i] == first + 1) && op_address[i] < 'hF0) begin
          bench_fail($sformatf("the late grant of burst %0d shares its bursts with ring operations", first));
          return;
        end
      end
      late_grant_second[first + 1] = 1;
      late_grant_pairs++;
      $display("brx_tb: a ring reset held from the collect of burst %0d is released %0d ring_clk periods %s %0d",
               first, event_data[e] & 'hF, "before the FFT entry of burst", first + 1);
    end
  endtask

  // State before the first edge

  task automatic clear_state();
    core_cycle = 0;
    next_beat = 0;
    gap_left = 0;
    gap_start_beat = -1;
    restart_pending = 0;
    last_progress_cycle = 0;
    tail_left = -1;
    initial_reset_done = 1 << 30;
    held_symbol = '0;
    held_zero = 0;
    payload_since_reset = 0;
    expect_pointer = 0;
    symbol_errors = 0;
    error_count = 0;
    ready_run_left = 0;
    ready_level = 1'b1;
    ready_low_length = 0;
    ready_low_saw_valid = 0;
    save_delay = SAVE_ESTIMATE;
    tail_low_delay = -1;
    stretch_stage = 0;
    stretch_burst = -1;
    stretch_start_cycle = 0;
    stretch_load_cycle = 0;
    stretch_end_cycle = 0;
    stretch_count = 0;
    stretch_releases = 0;
    stretch_longest = 0;
    core_reset_left = CORE_RESET_CYCLES;
    core_reset_first_edge = 0;
    core_reset_release_edge = 0;
    core_reset_held = 1;
    core_reset_seen = 1;
    event_index = 0;
    event_stage = 0;
    event_attempt = 0;
    event_attempts = 0;
    event_core_cycle = 0;
    event_core_done = 0;
    event_ring_served = 0;
    ring_reset_requests = 1;
    ring_reset_wants_readback = 0;
    extra_ring_resets = 0;
    extra_ring_burst = 0;
    extra_ring_stage = 0;
    extra_ring_moment = 0;
    extra_ring_target = 0;
    starve_input = 0;
    starve_end_cycle = 0;
    starved_resets = 0;
    edge_offer = 0;
    edge_ready_hold = 0;
    edge_ready_before = 0;
    edge_symbol_before = 0;
    edge_events = 0;
    edge_symbols = 0;
    long_ring_burst = -1;
    long_ring_request = -1;
    long_ring_stage = 0;
    long_ring_done = 0;
    late_grant_burst = -1;
    late_grant_periods = 0;
    late_grant_request = -1;
    late_grant_stage = 0;
    late_grant_release_edge = 0;
    late_grant_release_time = -1.0;
    late_grant_entry_time = -1.0;
    late_grant_accept_earliest = 0.0;
    late_grant_waiting = 0;
    late_grant_pairs = 0;
    late_grant_placed = 0;
    collect_ops = 0;
    collect_ops_sent = 0;
    hold_ops = 0;
    hold_ops_placed = 0;
    late_burst = -1;
    late_stage = 0;
    late_assert_cycle = 0;
    restore_frames_left = 0;
    ring_cycle = 0;
    ring_reset_served = 0;
    ring_reset_left = RING_RESET_CYCLES;
    ring_reset_first_edge = 0;
    ring_reset_release_edge = 0;
    ring_reset_seen = 1;
    ring_reset_readback = 0;
    ring_post_frame_left = 0;
    frame_word = '0;
    frame_position = -1;
    frame_group = -1;
    idle_left = 0;
    ring_group = 0;
    ring_bucket = -1;
    group_frames_left = 0;
    group_done_delay = -1;
    save_watch_burst = -1;
    save_landing_cycle = -1;
    frames_sent = 0;
    timed_stage = 0;
    timed_burst = -1;
    timed_edge = 0;
    timed_stream_start = 0;
    timed_stream_length = 0;
    timed_stream_index = 0;
    timed_waiting = 0;
    timed_accept_earliest = 0.0;
    timed_accept_latest = 0.0;
    timed_streams_sent = 0;
    timed_resets_sent = 0;
    timed_resets_planned = 0;
    timed_late_offers = 0;
    timed_reset_due = 0;
    stream_op_in_flight = 0;
    stream_window_restore = 16'h0000;
    snapshot_ops_sent = 0;
    long_low_burst = -1;
    long_low_left = 0;
    long_low_done = 0;
    long_low_readback = 0;
    unused_next = 0;
    last_beat127_burst = -1;
    entry_open = 0;
    entry_time_now = 0.0;
    output_clear_cycles = 0;
    entries_seen = 0;
    exact_entries = 0;
    timed_reset_time = 0.0;
    timed_reset_burst = -1;
    for (int i = 0; i < 10; i++) begin
      reset_grant_offset[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      class_count[i] = 0;
    end
    for (int i = 0; i <= OFFSET_HIGH - OFFSET_LOW; i++) begin
      byte3_offset_count[i] = 0;
    end
    previous_frame = 1'b0;
    previous_data = 8'h00;
    previous_valid = 0;
    parse_count = 0;
    parse_node_byte = 8'h00;
    parse_address = 8'h00;
    parse_high = 8'h00;
    parse_value = 16'h0000;
    reads_checked = 0;
    ring_bytes_checked = 0;
    for (int i = 0; i < 5; i++) begin
      gap_phase_count[i] = 0;
    end
    for (int i = 0; i < 6; i++) begin
      phase_use[0][i] = 0;
      phase_use[1][i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      ready_low_runs[i] = 0;
      event_kind_seen[i] = 0;
      edge_offered[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      tail_low_count[i] = 0;
    end
    for (int b = 0; b < BURST_CAPACITY; b++) begin
      burst_accepted[b] = 0;
      burst_start_cycle[b] = -1;
      burst_beat127_cycle[b] = -1;
      burst_beat128_cycle[b] = -1;
      burst_end_cycle[b] = -1;
      burst_finish_cycle[b] = -1;
      burst_ready_low_cycle[b] = -1;
      burst_ready_rise_cycle[b] = -1;
      burst_offered_after_end[b] = 0;
      burst_last_accept_cycle[b] = -1;
      burst_max_gap[b] = 0;
      burst_cut[b] = 0;
      burst_events_left[b] = 0;
      late_grant_second[b] = 0;
      registers_written[b] = 0;
      segment_received[b] = 0;
      segment_first_cycle[b] = -1;
      segment_last_cycle[b] = -1;
      segment_cut[b] = 0;
      group_done[b] = 0;
      group_open[b] = 0;
      tail_low_done[b] = 0;
      tail_low_left[b] = -1;
      timed_kind[b] = -1;
      timed_offset[b] = 0;
      burst_entry_time[b] = -1.0;
      burst_entry_exact[b] = 0;
    end
    group_done[BURST_CAPACITY] = 0;
    group_open[BURST_CAPACITY] = 0;
    case_queue.delete();
    case_queue_group.delete();
    read_queue.delete();
    reset_ring_registers();
    for (int address = 0; address < 64; address++) begin
      image_now[address] = ring_register[address];
    end
  endtask

  // Clocks

  initial begin
    core_clk = 1'b0;
    wait (bench_running);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (bench_running);
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Start of the run

  initial begin
    bench_running = 0;
    bench_failed = 0;
    clear_state();
    read_options();
    load_case();
    relabel_contexts();
    build_bursts();
    build_operations();
    plan_late_grants();
    choose_late_burst();
    choose_long_ring_pair();
    plan_timed_actions();

    // Drive idle inputs with both resets asserted
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    burst_valid = 1'b0;
    drive_random_beat();
    sym_ready = 1'b1;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;

    $display("brx_tb: test %s, case %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns, node %0d",
             test_name, case_name, seed, period_ns, 2.0 * RING_HALF_NS, ring_node_id);
    $display("brx_tb: %0d beats, %0d bursts, %0d expected symbols, %0d ring operations, %0d reset events",
             beat_count, burst_count, expect_count, ring_count - event_count, event_count);
    bench_running = !bench_failed;
  end

  // Beat fields

  task automatic drive_beat(input logic [63:0] beat);
    burst_start = beat[55];
    burst_end = beat[54];
    burst_context = beat[53:48];
    burst_x0_i = beat[47:42];
    burst_x0_q = beat[41:36];
    burst_x1_i = beat[35:30];
    burst_x1_q = beat[29:24];
    burst_y0_i = beat[23:18];
    burst_y0_q = beat[17:12];
    burst_y1_i = beat[11:6];
    burst_y1_q = beat[5:0];
  endtask

  task automatic drive_random_beat();
    logic [63:0] noise;
    noise[63:32] = 32'(core_below(32'h7FFF_FFFF));
    noise[31:0] = 32'(core_below(32'h7FFF_FFFF));
    drive_beat(noise);
  endtask

  // Core reset window checks

  function automatic bit core_logic_in_reset(input int edge_index);
    if (!core_reset_seen) begin
      return 0;
    end
    if (edge_index < core_reset_first_edge + CORE_RESET_CLOSES) begin
      return 0;
    end
    return core_reset_held || edge_index < core_reset_release_edge + CORE_RESET_ACTS;
  endfunction

  // Check that no beat and no symbol is taken at e4 or later while a core
  // reset acts, with the inputs as the bench drives them for the coming edge
  task automatic check_reset_transfers();
    string at;
    if (!core_logic_in_reset(core_cycle)) begin
      return;
    end
    at = core_reset_held ? $sformatf("e%0d of the core reset", core_cycle - core_reset_first_edge + 1)
                         : $sformatf("edge %0d after core_rst_n rose", core_cycle - core_reset_release_edge + 1);
    if (burst_valid === 1'b1 && burst_ready !== 1'b0) begin
      bench_error($sformatf("a beat is taken at %s", at));
    end
    if (sym_ready === 1'b1 && sym_valid !== 1'b0) begin
      bench_error($sformatf("a symbol is taken at %s", at));
    end
  endtask

  // Record what a long form core reset offers around e4
  // burst_ready and sym_valid after e2 show that the engine would take the
  // beat and offer a symbol at e4 if the reset had not closed the ports.
  task automatic record_edge_offers();
    int    place;
    string names [3];
    if (!edge_ready_hold || event_stage != 2 || !core_reset_held) begin
      return;
    end
    if (core_cycle == core_reset_first_edge + CORE_RESET_CLOSES - 1) begin
      edge_ready_before = burst_ready === 1'b1;
      edge_symbol_before = sym_valid === 1'b1;
    end
    if (core_cycle == core_reset_first_edge + CORE_RESET_CLOSES) begin
      names = '{"idle", "collect", "payload"};
      place = attempt_moment[event_attempt] == MOMENT_IDLE ? 0 : (attempt_moment[event_attempt] == 1 ? 1 : 2);
      if (edge_ready_before && burst_valid === 1'b1 && sym_ready === 1'b1) begin
        edge_offered[place]++;
        if (edge_symbol_before) begin
          edge_symbols++;
        end
      end
      $display("cycle %0d: core reset at e4 in the %s of burst %0d, beat offered %0b, burst_ready after e2 %0b, %s %0b",
               core_cycle, names[place], event_burst[event_index], burst_valid, edge_ready_before,
               "sym_valid after e2", edge_symbol_before);
    end
  endtask

  // Core reset driver

  task automatic start_core_reset();
    core_reset_left = CORE_RESET_CYCLES;
  endtask

  task automatic drive_core_reset();
    if (core_reset_left > 0) begin
      if (core_rst_n) begin
        core_reset_first_edge = core_cycle;
        core_reset_held = 1;
        core_reset_seen = 1;
      end
      core_rst_n = 1'b0;
      core_reset_left--;
    end else if (!core_rst_n) begin
      core_rst_n = 1'b1;
      core_reset_release_edge = core_cycle;
      core_reset_held = 0;
      core_reset_seen = 1;
      if (initial_reset_done > core_cycle) begin
        initial_reset_done = core_cycle + CORE_RESET_ACTS;
      end
      release_core_reset();
    end
  endtask

  // Offer the restart beat from the first edge after a core reset
  task automatic release_core_reset();
    int restart;
    event_core_done = 1;
    if (event_stage == 2) begin
      if (event_attempt + 1 < event_attempts) begin
        restart = burst_first_beat[event_burst[event_index]];
      end else begin
        restart = event_burst[event_index] + 1 < burst_count ? burst_first_beat[event_burst[event_index] + 1]
                                                               : beat_count;
      end
    end else begin
      restart = next_beat;
    end
    next_beat = restart;
    if (restart < beat_count && burst_of_beat[restart] >= 0) begin
      burst_accepted[burst_of_beat[restart]] = 0;
      burst_start_cycle[burst_of_beat[restart]] = -1;
    end
    restart_pending = 1;
    gap_left = 0;
    starve_input = 0;
    edge_offer = 0;
  endtask

  // Reset events

  // Moments within a burst, by number
  // 0 is a number of cycles after beat 127 is taken, which spans the
  // snapshot handshake, 1 collect, 2 FFT, 3 training, 4 payload, 5 drain and
  // 6 the case's suggested cycle. The long forms add 7, idle with the
  // burst's start beat due, and 8, the payload with the input flowing, far
  // enough from both ends that symbols are still offered and beats are left.
  function automatic int pick_target(input int burst, input int moment);
    int span;
    span = burst_symbols[burst] > 1 ? burst_symbols[burst] - 1 : 1;
    case (moment)
      0: return core_below(HANDSHAKE_SPAN);
      1: return 64 + core_below(32);
      2: return 200 + core_below(700);
      3: return COLLECT_BEATS + 100 + core_below(1700);
      4: return PAYLOAD_BEAT + 1 + core_below(span);
      5: return core_below(14);
      MOMENT_IDLE: return 0;
      MOMENT_FLOWING: return PAYLOAD_BEAT + 12 + core_below(span > 32 ? span - 20 : 12);
      default: return event_index < event_count ? event_data[event_index] : 0;
    endcase
  endfunction

  function automatic bit moment_reached(input int burst, input int moment, input int target);
    if (moment == MOMENT_IDLE) begin
      return burst_start_cycle[burst] < 0 && next_beat == burst_first_beat[burst] && start_beat_due(burst);
    end
    if (burst_start_cycle[burst] < 0) begin
      return 0;
    end
    case (moment)
      1, 3, MOMENT_FLOWING: return burst_accepted[burst] >= target;
      2: return burst_beat127_cycle[burst] >= 0 && core_cycle >= burst_beat127_cycle[burst] + target;
      4: return burst_accepted[burst] >= target
                || burst_accepted[burst] > burst_end_beat[burst] - burst_first_beat[burst];
      5: return burst_end_cycle[burst] >= 0 && core_cycle >= burst_end_cycle[burst] + target;
      0: return burst_beat127_cycle[burst] >= 0 && core_cycle >= burst_beat127_cycle[burst] + target;
      default: return core_cycle >= burst_start_cycle[burst] + target;
    endcase
  endfunction

  // A core reset before the payload may be repeated on the same burst, since
  // the cut burst gives no output and every context is invalid after it. The
  // repeats sweep the reset over the handshake window and the other moments
  // before the payload, and the last attempt falls at the event's own moment.
  task automatic plan_event_attempts();
    int burst;
    int moment;
    burst = event_burst[event_index];
    moment = event_class[event_index];
    attempt_moment.delete();
    attempt_target.delete();

    // The long forms
    if (event_long[event_index] || event_late_grant[event_index]) begin
      attempt_moment.push_back(MOMENT_IDLE);
      attempt_target.push_back(0);
      if (event_kind[event_index] == 0) begin
        attempt_moment.push_back(1);
        attempt_target.push_back(pick_target(burst, 1));
        attempt_moment.push_back(MOMENT_FLOWING);
        attempt_target.push_back(pick_target(burst, MOMENT_FLOWING));
      end
      event_attempt = 0;
      event_attempts = attempt_moment.size();
      return;
    end
    if (event_kind[event_index] != 1 && moment <= 3) begin
      for (int a = 0; a < (event_kind[event_index] == 0 ? HANDSHAKE_SPAN : HANDSHAKE_SPAN / 3); a++) begin
        attempt_moment.push_back(0);
        attempt_target.push_back(event_kind[event_index] == 0 ? a : 3 * a + seed % 3);
      end
      for (int m = 1; m <= 3; m++) begin
        if (m != moment) begin
          attempt_moment.push_back(m);
          attempt_target.push_back(pick_target(burst, m));
        end
      end
    end
    if (moment != 0 || attempt_moment.size() == 0) begin
      attempt_moment.push_back(moment);
      attempt_target.push_back(pick_target(burst, moment));
    end
    event_attempt = 0;
    event_attempts = attempt_moment.size();
  endtask

  function automatic bit event_moment_reached();
    if (event_late_grant[event_index] && !group_done[event_burst[event_index] + 1]) begin
      return 0;
    end
    return moment_reached(event_burst[event_index], attempt_moment[event_attempt], attempt_target[event_attempt]);
  endfunction

  task automatic fire_event();
    int kind;
    int variant;
    kind = event_kind[event_index];
    variant = (event_attempt + event_index) % 3;
    event_core_done = kind == 1;
    event_ring_served = ring_reset_requests + (kind == 0 ? 0 : 1);
    if (kind == 0 || (kind == 2 && variant != 1)) begin
      start_core_reset();
    end
    ring_reset_wants_readback = event_attempt + 1 == event_attempts;
    if (kind == 1 || (kind == 2 && variant != 2)) begin
      ring_reset_requests++;
    end
    event_core_cycle = core_cycle + 12;
    if (event_long[event_index] && kind == 0) begin
      edge_offer = attempt_moment[event_attempt] == MOMENT_IDLE;
      edge_ready_hold = 1;
    end
    if (event_long[event_index] && kind == 1) begin
      long_ring_request = ring_reset_requests;
      long_ring_stage = 1;
    end
    if (event_late_grant[event_index]) begin
      late_grant_burst = event_burst[event_index];
      late_grant_periods = event_data[event_index] & 'hF;
      late_grant_request = ring_reset_requests;
      late_grant_stage = 1;
    end
    if (event_attempt + 1 == event_attempts || event_attempt == 0 || event_long[event_index]
        || event_late_grant[event_index]) begin
      $display("cycle %0d: %s reset %0d in burst %0d, moment %0d (target %0d), attempt %0d of %0d",
               core_cycle, kind == 0 ? "core" : (kind == 1 ? "ring" : "core and ring"), event_index,
               event_burst[event_index], attempt_moment[event_attempt], attempt_target[event_attempt],
               event_attempt + 1, event_attempts);
    end
  endtask

  task automatic step_events();
    int kind;
    int variant;
    if (event_index >= event_count) begin
      return;
    end
    kind = event_kind[event_index];
    variant = (event_attempt + event_index) % 3;
    case (event_stage)

      // Wait for the burst and the moment
      0: begin
        plan_event_attempts();
        event_stage = 1;
      end

      // In the resets run, a core reset in the payload waits until the input
      // has been idle long enough to empty the FIFO, so that the stall holds
      // every gate closed when the reset acts
      1: begin
        if (event_moment_reached() && starve_payload_resets && kind != 1 && attempt_moment[event_attempt] == 4
            && !starve_input) begin
          starve_input = 1;
          starve_end_cycle = core_cycle + STARVE_CYCLES + core_below(STARVE_CYCLES);
        end else if (event_moment_reached() && (!starve_input || core_cycle >= starve_end_cycle)) begin
          if (starve_input) begin
            starved_resets++;
            $display("cycle %0d: input idle for %0d cycles in the payload of burst %0d", core_cycle,
                     core_cycle - burst_last_accept_cycle[event_burst[event_index]], event_burst[event_index]);
          end
          fire_event();
          event_stage = 2;
        end
      end

      // Start the second half of a split reset
      2: begin
        if (kind == 2 && variant == 1 && core_reset_left == 0 && core_rst_n && !event_core_done
            && core_cycle >= event_core_cycle) begin
          start_core_reset();
        end
        if (kind == 2 && variant == 2 && ring_reset_requests < event_ring_served
            && core_cycle >= event_core_cycle) begin
          ring_reset_requests++;
            end
        if (event_core_done && ring_reset_served >= event_ring_served && core_reset_left == 0 && core_rst_n) begin
          event_attempt++;
          if (event_attempt < event_attempts) begin
            event_stage = 1;
          end else begin
            finish_event();
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic finish_event();
    int burst;
    burst = event_burst[event_index];
    if (event_kind[event_index] != 1) begin
      burst_cut[burst] = 1;
      if (burst_segment[burst] >= 0
          && segment_received[burst_segment[burst]] < segment_size[burst_segment[burst]]) begin
        segment_cut[burst_segment[burst]] = 1;
      end
    end
    burst_events_left[burst]--;
    if (event_long[event_index] && event_kind[event_index] == 0) begin
      edge_ready_hold = 0;
      edge_events++;
    end
    event_index++;
    event_stage = 0;
  endtask

  // With the default configuration and no invalidates in the case, a ring
  // reset changes no expected symbol, so the resets run adds two to every
  // burst that has no event of its own, one timed against the grant and one
  // later in the burst.
  task automatic step_extra_ring_resets();
    int burst;
    burst = extra_ring_burst;
    if (!extra_ring_resets || burst >= burst_count) begin
      return;
    end
    if (burst_events_left[burst] > 0 || burst_cut[burst] || registers_written[burst] || late_grant_second[burst]) begin
      extra_ring_burst++;
      extra_ring_stage = 0;
      return;
    end
    if (burst_start_cycle[burst] < 0) begin
      return;
    end
    if (extra_ring_stage == 0) begin
      extra_ring_moment = 0;
      extra_ring_target = (seed * 13 + burst * 7) % HANDSHAKE_SPAN;
      extra_ring_stage = 1;

      // A timed ring reset takes the place of the one in the handshake
      if (timed_kind[burst] == 1) begin
        extra_ring_moment = 1 + (seed + burst) % 5;
        extra_ring_target = pick_target(burst, extra_ring_moment);
        extra_ring_stage = 2;
      end
    end
    if (!moment_reached(burst, extra_ring_moment, extra_ring_target)) begin
      return;
    end
    if (ring_reset_requests == ring_reset_served && !(event_index < event_count && event_stage == 2)) begin
      ring_reset_wants_readback = 1;
      ring_reset_requests++;
      $display("cycle %0d: added ring reset in burst %0d, moment %0d (target %0d)", core_cycle, burst,
               extra_ring_moment, extra_ring_target);
    end
    if (extra_ring_stage == 1) begin
      extra_ring_moment = 1 + (seed + burst) % 5;
      extra_ring_target = pick_target(burst, extra_ring_moment);
      extra_ring_stage = 2;
    end else begin
      extra_ring_burst++;
      extra_ring_stage = 0;
    end
  endtask

  // Skip what a core reset cut from the expected stream
  task automatic skip_cut_output();
    int burst;
    int segment;
    if (event_index >= event_count || event_stage != 2 || event_kind[event_index] == 1) begin
      return;
    end
    burst = event_burst[event_index];
    segment = burst_segment[burst];
    if (segment < 0) begin
      return;
    end

    // The long form restarts the burst after its resets in idle and collect,
    // and only the last one, in the payload, cuts its output
    if (event_long[event_index] && event_attempt + 1 < event_attempts) begin
      return;
    end
    if (expect_pointer >= segment_first[segment]
        && expect_pointer < segment_first[segment] + segment_size[segment]) begin
      $display("cycle %0d: burst %0d cut after %0d of %0d symbols", core_cycle, burst,
               expect_pointer - segment_first[segment], segment_size[segment]);
      segment_cut[segment] = 1;
      expect_pointer = segment_first[segment] + segment_size[segment];
    end else if (expect_pointer < segment_first[segment]) begin
      segment_cut[segment] = 1;
      expect_pointer = segment_first[segment] + segment_size[segment];
    end
  endtask

  // Symbol sink

  // A long low at each burst's tail starts with 0 to 3 symbols of the burst
  // not yet taken. With three, the skid buffer fills and the pipeline stops
  // in the drain while the next burst waits in the FIFO. Three bursts in four
  // start their low with three symbols left.
  task automatic step_tail_low(output bit started);
    int segment;
    int left;
    started = 0;
    if (!use_tail_lows) begin
      return;
    end
    if (tail_low_delay > 0) begin
      tail_low_delay--;
      return;
    end
    left = -1;
    if (tail_low_delay == 0) begin
      left = 0;
      tail_low_delay = -1;
    end else if (expect_pointer < expect_count) begin
      segment = symbol_segment[expect_pointer];
      if (tail_low_left[segment] < 0) begin
        tail_low_left[segment] = (segment_burst[segment] + seed) % 4 != 0 ? 3 : core_below(3);
      end
      left = segment_first[segment] + segment_size[segment] - expect_pointer;
      if (tail_low_done[segment] || tail_low_left[segment] == 0 || left > tail_low_left[segment]) begin
        return;
      end
      tail_low_done[segment] = 1;
    end else begin
      return;
    end
    tail_low_count[left]++;
    ready_level = 1'b0;
    ready_low_saw_valid = 0;
    ready_low_length = TAIL_LOW_MIN + core_below(TAIL_LOW_SPAN);
    ready_run_left = ready_low_length - 1;
    started = 1;
  endtask

  // In the backpressure run, sym_ready stays low from the tail of two bursts
  // in three until the next burst's load phase, with short releases inside
  // it, while the skid buffer holds the last one or two symbols
  task automatic step_stretch(output bit handled);
    int segment;
    int burst;
    handled = 0;
    if (!use_load_stretches) begin
      return;
    end
    case (stretch_stage)

      // Start at the tail
      0: begin
        if (expect_pointer >= expect_count) begin
          return;
        end
        segment = symbol_segment[expect_pointer];
        burst = segment_burst[segment];
        if (tail_low_done[segment] || burst % 3 == 0 || burst + 1 >= burst_count || burst_cut[burst]
            || burst_end_beat[burst + 1] - burst_first_beat[burst + 1] < COLLECT_BEATS) begin
          return;
        end
        if (tail_low_left[segment] < 0) begin
          tail_low_left[segment] = 1 + core_below(2);
        end
        if (segment_first[segment] + segment_size[segment] - expect_pointer > tail_low_left[segment]) begin
          return;
        end
        tail_low_done[segment] = 1;
        stretch_burst = burst + 1;
        stretch_start_cycle = core_cycle;
        stretch_stage = 1;
        ready_level = 1'b0;
        handled = 1;
      end

      // Wait for the next burst's collect to end, then for its load phase
      1: begin
        if (burst_beat127_cycle[stretch_burst] >= 0) begin
          stretch_load_cycle = burst_beat127_cycle[stretch_burst] + POP_DELAY + LOAD_AFTER_POP;
          stretch_stage = 2;
        end else if (core_cycle > stretch_start_cycle + 4 * LOAD_AFTER_POP) begin
          bench_fail($sformatf("burst %0d did not finish its collect within a stretch", stretch_burst));
        end
        ready_level = 1'b0;
        handled = 1;
      end
      2: begin
        if (core_cycle >= stretch_load_cycle) begin
          stretch_stage = 3;
        end
        ready_level = 1'b0;
        handled = 1;
      end

      // Release for single cycles inside the load phase, at least once
      3: begin
        if (core_cycle >= stretch_load_cycle + LOAD_SLOTS - 2) begin
          stretch_end_cycle = stretch_load_cycle + LOAD_SLOTS + core_below(STRETCH_EXTRA);
          stretch_stage = 4;
          ready_level = 1'b0;
        end else if (!ready_level && (core_below(4) == 0 || core_cycle == stretch_load_cycle + LOAD_SLOTS - 3)) begin
          ready_level = 1'b1;
          stretch_releases++;
        end else begin
          ready_level = 1'b0;
        end
        handled = 1;
      end
      default: begin
        if (core_cycle >= stretch_end_cycle) begin
          stretch_count++;
          if (core_cycle - stretch_start_cycle > stretch_longest) begin
            stretch_longest = core_cycle - stretch_start_cycle;
          end
          stretch_stage = 0;
          ready_level = 1'b1;
          ready_run_left = 0;
        end else begin
          ready_level = 1'b0;
        end
        handled = 1;
      end
    endcase
  endtask

  task automatic choose_ready();
    int draw;
    bit handled;

    // Hold sym_ready low across one burst's snapshot for a long time
    if (use_long_low && !long_low_done && long_low_burst >= 0 && burst_accepted[long_low_burst] >= 100
        && burst_start_cycle[long_low_burst] >= 0) begin
      long_low_left = LONG_LOW_CYCLES;
      long_low_done = 1;
      $display("cycle %0d: sym_ready low for %0d cycles from beat 100 of burst %0d", core_cycle, LONG_LOW_CYCLES,
               long_low_burst);
    end
    if (long_low_left > 0) begin
      long_low_left--;
      last_progress_cycle = core_cycle;
      ready_level = 1'b0;
      if (long_low_left == 0) begin
        ready_run_left = 0;
      end
      return;
    end
    if (!use_backpressure || tail_left >= 0 || starve_input || edge_ready_hold) begin
      ready_level = 1'b1;
      return;
    end
    step_stretch(handled);
    if (handled) begin
      return;
    end
    step_tail_low(handled);
    if (handled) begin
      return;
    end
    if (ready_run_left > 0) begin
      ready_run_left--;
      return;
    end

    // Close the low run that ends here
    if (!ready_level) begin
      if (ready_low_saw_valid) begin
        if (ready_low_length == 1) begin
          ready_low_runs[0]++;
        end else if (ready_low_length == 2) begin
          ready_low_runs[1]++;
        end else if (ready_low_length >= 10) begin
          ready_low_runs[2]++;
        end
      end
      ready_level = 1'b1;
      ready_run_left = core_below(12);
      return;
    end

    // Pick the next low run
    draw = core_below(100);
    ready_level = 1'b0;
    ready_low_saw_valid = 0;
    if (draw < 35) begin
      ready_low_length = 1;
    end else if (draw < 70) begin
      ready_low_length = 2;
    end else if (draw < 88) begin
      ready_low_length = 3 + core_below(6);
    end else begin
      ready_low_length = 10 + core_below(70);
    end
    ready_run_left = ready_low_length - 1;
  endtask

  task automatic take_symbol(input logic [39:0] symbol);
    logic [39:0] wanted;
    logic [3:0] decisions;
    int segment;
    int burst;
    if (expect_pointer >= expect_count) begin
      bench_error($sformatf("symbol %010h outside the expected stream", symbol));
      return;
    end
    wanted = expect_table[expect_pointer][39:0];
    segment = symbol_segment[expect_pointer];
    burst = segment_burst[segment];
    if (symbol !== wanted) begin
      bench_error($sformatf("burst %0d symbol %0d: got %010h, expected %010h", burst,
                            expect_pointer - segment_first[segment], symbol, wanted));
    end

    // Compare the decisions with the transmitted symbols
    decisions = {symbol[31], symbol[23], symbol[15], symbol[7]};
    if (decisions != truth_table[expect_pointer][3:0]) begin
      symbol_errors++;
    end

    // Record the burst's progress
    if (segment_received[segment] == 0) begin
      segment_first_cycle[segment] = core_cycle;
    end
    segment_received[segment]++;
    segment_last_cycle[segment] = core_cycle;
    expect_pointer++;
    last_progress_cycle = core_cycle;
    if (segment_received[segment] == segment_size[segment]) begin
      finish_segment(segment);
    end
  endtask

  task automatic finish_segment(input int segment);
    int burst;
    int latency;
    burst = segment_burst[segment];
    latency = burst_end_cycle[burst] >= 0 ? core_cycle - burst_end_cycle[burst] : -1;
    $display("cycle %0d: burst %0d context %0d, %0d symbols matched, sym_last %0d cycles after the end beat",
             core_cycle, burst, beat_table[burst_first_beat[burst]][53:48], segment_size[segment], latency);
    if (check_latency && latency > LAST_BOUND) begin
      bench_error($sformatf("burst %0d: sym_last %0d cycles after the end beat, bound %0d", burst, latency,
                            LAST_BOUND));
    end
    if (report_figures
        && segment_last_cycle[segment] - segment_first_cycle[segment] + 1 != segment_size[segment]) begin
      bench_error($sformatf("burst %0d: %0d symbols over %0d cycles with sym_ready high", burst,
                            segment_size[segment], segment_last_cycle[segment] - segment_first_cycle[segment] + 1));
    end

    // Start the tail low of this burst a few cycles after its last symbol
    if (use_tail_lows && tail_low_left[segment] == 0 && !tail_low_done[segment]) begin
      tail_low_done[segment] = 1;
      tail_low_delay = core_below(4);
    end
  endtask

  task automatic step_symbol_sink();
    logic [39:0] current;
    current = {sym_first, sym_last, sym_context, sym_x_i, sym_x_q, sym_y_i, sym_y_q};

    // Check the idle ports during core reset
    if (core_logic_in_reset(core_cycle)) begin
      if (sym_valid !== 1'b0) begin
        bench_error("sym_valid is not low during core reset");
      end
      if (burst_ready !== 1'b0) begin
        bench_error("burst_ready is not low during core reset");
      end
    end
    if (core_reset_seen && core_cycle == core_reset_first_edge + CORE_RESET_ACTS) begin
      skip_cut_output();
    end
    if (core_reset_seen && !core_reset_held && core_cycle == core_reset_release_edge + CORE_RESET_ACTS
        && burst_ready !== 1'b1) begin
      bench_error($sformatf("burst_ready is not high %0d edges after the core reset ends", CORE_RESET_ACTS));
    end

    // Check that the outputs read zero from the edge where a core reset acts
    // until the next offered symbol, and hold while sym_valid is low otherwise
    if (core_reset_seen && core_cycle == core_reset_first_edge + CORE_RESET_ACTS) begin
      held_symbol = '0;
      held_zero = 1;
      payload_since_reset = 0;
    end

    // Between e3 and e4 the reset has closed sym_valid but not yet cleared
    // the output register, which may still take the next symbol
    if (core_cycle >= CORE_RESET_ACTS) begin
      if (sym_valid === 1'b1) begin
        held_symbol = current;
        held_zero = 0;
      end else if (sym_valid !== 1'b0) begin
        bench_error("sym_valid is unknown");
      end else if (core_reset_held && core_cycle == core_reset_first_edge + CORE_RESET_CLOSES) begin
        held_symbol = current;
      end else if (current !== held_symbol && held_zero) begin
        bench_error($sformatf("symbol outputs read %010h after the core reset, not zero", current));
        held_symbol = current;
      end else if (current !== held_symbol) begin
        bench_error($sformatf("symbol outputs changed from %010h to %010h while sym_valid was low",
                              held_symbol, current));
        held_symbol = current;
      end
    end

    // Check that no symbol of a cut burst comes out after a core reset
    if (sym_valid === 1'b1 && !payload_since_reset && core_cycle >= CORE_RESET_ACTS) begin
      bench_error($sformatf("symbol %010h offered after a core reset before any payload beat was taken", current));
    end

    // Offer sym_ready and take a symbol
    choose_ready();
    sym_ready = ready_level;
    if (!ready_level && sym_valid === 1'b1) begin
      ready_low_saw_valid = 1;
    end
    if (sym_valid === 1'b1 && ready_level && core_cycle > initial_reset_done) begin
      take_symbol(current);
    end
  endtask

  // Burst source

  function automatic bit engine_idle_for(input int burst);
    int previous;
    previous = burst - 1;
    if (previous < 0 || !beat_table[burst_end_beat[previous]][54]) begin
      return 1;
    end
    if (burst_segment[previous] >= 0 && !burst_cut[previous]
        && segment_received[burst_segment[previous]] < segment_size[burst_segment[previous]]) begin
      return 0;
    end
    if (burst_ready_rise_cycle[previous] >= 0) begin
      return core_cycle >= burst_ready_rise_cycle[previous] + IDLE_CYCLES;
    end
    return burst_finish_cycle[previous] >= 0 && core_cycle >= burst_finish_cycle[previous] + 100;
  endfunction

  // Everything that a start beat waits for
  // The first burst of a long ring reset starts once the reset acts, and the
  // second on the beat after the first one's end.
  function automatic bit start_beat_ready(input int burst);
    if (long_ring_burst >= 0 && burst == long_ring_burst
        && (long_ring_stage < 2 || (long_ring_stage == 2 && ring_cycle <= ring_reset_first_edge + RING_RESET_ACTS))) begin
      return 0;
    end
    if (long_ring_burst >= 0 && burst == long_ring_burst + 1 && long_ring_stage == 2 && group_open[burst]) begin
      return 1;
    end

    // Likewise the first burst of a late grant starts once its ring reset
    // acts, and the second directly after the first
    if (burst + 1 < burst_count && late_grant_second[burst + 1]) begin
      return late_grant_burst == burst && late_grant_stage >= 2 && ring_cycle > ring_reset_first_edge + RING_RESET_ACTS;
    end
    if (late_grant_second[burst] && late_grant_burst + 1 == burst && late_grant_stage >= 2 && group_open[burst]) begin
      return 1;
    end
    return start_beat_due(burst);
  endfunction

  // Everything else, which also places the long forms' idle moment
  function automatic bit start_beat_due(input int burst);
    if (!group_open[burst]) begin
      return 0;
    end
    if (burst == late_burst && (late_stage < 2 || ring_cycle <= late_assert_cycle + RING_RESET_ACTS)) begin
      return 0;
    end
    if (late_burst >= 0 && burst == late_burst + 1 && late_stage < 5) begin
      return 0;
    end
    if (restart_pending) begin
      return 1;
    end
    if (event_index < event_count && (event_stage == 2 || event_burst[event_index] < burst)) begin
      return 0;
    end
    if (idle_before_each || burst_events_left[burst] > 0
        || (idle_before_next_to_last && burst == burst_count - 2)) begin
      return engine_idle_for(burst);
    end
    return 1;
  endfunction

  function automatic bit beat_allowed(input int index);
    int burst;
    burst = burst_of_beat[index];
    if (burst >= 0 && index == burst_first_beat[burst] + COLLECT_BEATS - 1 && !group_done[burst]) begin
      return 0;
    end
    if (timed_beat(index)) begin
      return timed_stage == 2 && timed_burst == burst && $realtime + period_ns / 2.0 >= timed_accept_earliest;
    end
    if (late_grant_beat(index)) begin
      return (late_grant_stage == 3 || late_grant_stage == 4) && late_grant_burst + 1 == burst
             && $realtime + period_ns / 2.0 >= late_grant_accept_earliest;
    end
    if (burst < 0 || index != burst_first_beat[burst]) begin
      return 1;
    end
    if (!start_beat_ready(burst)) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic int input_phase(input int index);
    int burst;
    int position;
    burst = burst_of_beat[index];
    if (burst < 0 || index == burst_first_beat[burst]) begin
      return 0;
    end
    position = index - burst_first_beat[burst];
    if (position < COLLECT_BEATS) begin
      return 1;
    end
    if (position == COLLECT_BEATS) begin
      return 2;
    end
    return position < PAYLOAD_BEAT ? 3 : 4;
  endfunction

  task automatic accept_beat(input int index);
    int burst;
    int position;
    int gap;
    bit exact_entry;
    burst = burst_of_beat[index];
    last_progress_cycle = core_cycle;
    if (burst < 0) begin
      return;
    end
    position = index - burst_first_beat[burst];
    exact_entry = position == COLLECT_BEATS - 1 && burst_last_accept_cycle[burst] >= 0 && input_settled(burst);
    if (position == 0 && burst > 0 && !beat_table[burst_end_beat[burst - 1]][54]
        && burst_end_cycle[burst - 1] < 0) begin
      burst_end_cycle[burst - 1] = core_cycle;
      burst_offered_after_end[burst - 1] = 1;
    end
    if (position == 0) begin
      burst_start_cycle[burst] = core_cycle;
      burst_max_gap[burst] = 0;
      burst_beat127_cycle[burst] = -1;
      burst_beat128_cycle[burst] = -1;
    end else if (index <= burst_end_beat[burst]) begin
      gap = core_cycle - burst_last_accept_cycle[burst];
      if (gap > burst_max_gap[burst]) begin
        burst_max_gap[burst] = gap;
      end
    end
    burst_last_accept_cycle[burst] = core_cycle;
    burst_accepted[burst] = position + 1;
    // In the resets run every snapshot carries an invalidate of an unused
    // context, so that a reset in mid-transfer shows whether it is kept
    if (position == 64 && use_timed_ring_resets) begin
      case_queue.push_back(make_frame(ring_node_id, 1, 8'(ADDRESS_INVALIDATE), 16'(next_unused_context())));
      case_queue_group.push_back(-3);
    end
    if (position == COLLECT_BEATS - 1) begin
      burst_beat127_cycle[burst] = core_cycle;
      last_beat127_burst = burst;
      note_fft_entry(burst, exact_entry);
      if (late_grant_second[burst] && late_grant_burst + 1 == burst) begin
        late_grant_entry_time = burst_entry_time[burst];
        place_late_grant();
      end
      if (timed_stage == 2 && timed_burst == burst) begin
        timed_stage = 3;
        if ($realtime + period_ns / 2.0 > timed_accept_latest) begin
          timed_late_offers++;
          $display("cycle %0d: beat 127 of burst %0d taken after its window", core_cycle, burst);
        end
      end
    end
    if (position == COLLECT_BEATS) begin
      burst_beat128_cycle[burst] = core_cycle;
    end
    if (position >= PAYLOAD_BEAT) begin
      payload_since_reset = 1;
    end
    if (index == burst_end_beat[burst] && beat_table[index][54]) begin
      burst_end_cycle[burst] = core_cycle;
    end
    if (index == burst_last_beat[burst]) begin
      burst_finish_cycle[burst] = core_cycle;
      if (burst_symbols[burst] == 0) begin
        $display("cycle %0d: burst %0d context %0d ends at beat %0d, no symbol expected", core_cycle, burst,
                 beat_table[burst_first_beat[burst]][53:48], burst_last_beat[burst] - burst_first_beat[burst]);
      end
    end
  endtask

  task automatic step_burst_source();
    bit offer;
    int burst;

    // Watch burst_ready after each end beat
    for (int b = 0; b < burst_count; b++) begin
      if (burst_end_cycle[b] >= 0 && burst_ready_rise_cycle[b] < 0 && !burst_cut[b] && core_rst_n) begin
        if (burst_ready === 1'b0 && burst_ready_low_cycle[b] < 0) begin
          burst_ready_low_cycle[b] = core_cycle;
        end else if (burst_ready === 1'b1 && burst_ready_low_cycle[b] >= 0) begin
          burst_ready_rise_cycle[b] = core_cycle;
          check_save_time(b);
        end else if (check_latency && burst_ready_low_cycle[b] < 0 && !burst_offered_after_end[b]
                     && burst_symbols[b] > 0 && core_cycle == burst_end_cycle[b] + SAVE_BOUND
                     && core_reset_first_edge < burst_end_cycle[b]) begin
          bench_error($sformatf("burst %0d: burst_ready stayed high for %0d cycles after the end beat", b,
                                SAVE_BOUND));
        end
      end
    end

    // Decide the offer
    offer = next_beat < beat_count && beat_allowed(next_beat);
    if (starve_input) begin
      offer = 0;
    end

    // Offer the start beat of an idle core reset from e4 on, held back
    // until then so that the engine cannot take it before the reset closes
    // the port
    if (edge_offer && !core_rst_n && core_cycle >= core_reset_first_edge + CORE_RESET_CLOSES) begin
      offer = 1;
    end

    // Count the cycles in which the skid buffer cannot be full
    if (next_beat < beat_count && burst_of_beat[next_beat] >= 0
        && symbols_left_before(burst_of_beat[next_beat]) <= 2) begin
      output_clear_cycles++;
    end else begin
      output_clear_cycles = 0;
    end

    // Hold beat 127 of a timed burst until the FIFO and skid buffer let its
    // pop follow two edges after it is taken
    timed_waiting = 0;
    if (next_beat < beat_count && timed_beat(next_beat)) begin
      burst = burst_of_beat[next_beat];
      if (timed_stage == 0 || timed_stage == 3) begin
        timed_stage = 1;
        timed_burst = burst;
        if (timed_kind[burst] == 1) begin
          queue_reset_preload();
        end
      end
      timed_waiting = timed_stage == 1 && timed_burst == burst && group_done[burst] && input_settled(burst)
                      && !starve_input && event_stage != 2;
    end
    late_grant_waiting = late_grant_stage == 2 && next_beat < beat_count && late_grant_beat(next_beat)
                         && group_done[burst_of_beat[next_beat]] && input_settled(burst_of_beat[next_beat])
                         && !starve_input;
    if (use_gaps && offer && !timed_beat(next_beat)) begin
      if (gap_left > 0) begin
        gap_left--;
        offer = 0;
      end else if (input_phase(next_beat) == 0 ? gap_start_beat != next_beat : core_below(100) < 10) begin
        gap_start_beat = next_beat;
        gap_phase_count[input_phase(next_beat)]++;
        case (core_below(4))
          0, 1: gap_left = 0;
          2: gap_left = 1 + core_below(6);
          default: gap_left = core_below(3) == 0 ? 20 + core_below(60) : 1;
        endcase
        offer = 0;
      end
    end

    // Drive the beat or noise
    if (offer) begin
      drive_beat(beat_table[next_beat]);
      burst_valid = 1'b1;
      burst = burst_of_beat[next_beat];
      if (burst > 0 && next_beat == burst_first_beat[burst] && burst_end_cycle[burst - 1] >= 0
          && burst_ready_rise_cycle[burst - 1] < 0) begin
        burst_offered_after_end[burst - 1] = 1;
      end
    end else begin
      drive_random_beat();
      burst_valid = 1'b0;
    end

    // Record an acceptance at the coming edge
    if (offer && burst_ready === 1'b1 && !core_reset_held && core_rst_n) begin
      accept_beat(next_beat);
      next_beat++;
      restart_pending = 0;
    end
  endtask

  // Symbols of earlier bursts not yet taken. In collect every one of them
  // has been made, and the skid buffer is full only with three of them
  // outstanding, the offered one and two behind it.
  function automatic int symbols_left_before(input int burst);
    int first;
    first = expect_count;
    for (int s = 0; s < segment_count; s++) begin
      if (segment_burst[s] >= burst) begin
        first = segment_first[s];
        break;
      end
    end
    return first > expect_pointer ? first - expect_pointer : 0;
  endfunction

  // The FIFO has emptied and the pipeline cannot stall before the FFT once
  // no beat of the burst has been taken for eight cycles, with the skid
  // buffer short of full for as long. Beat 127 then pops two edges after it
  // is taken, and that edge enters the FFT.
  function automatic bit input_settled(input int burst);
    return core_cycle - burst_last_accept_cycle[burst] >= SETTLE_CYCLES && output_clear_cycles >= SETTLE_CYCLES;
  endfunction

  task automatic check_save_time(input int burst);
    int delay;
    delay = burst_ready_rise_cycle[burst] - burst_end_cycle[burst];
    if (burst_offered_after_end[burst] || burst_symbols[burst] == 0
        || core_reset_first_edge >= burst_end_cycle[burst]) begin
      return;
    end
    save_delay = delay;
    $display("cycle %0d: burst %0d followed by idle input, burst_ready back %0d cycles after the end beat",
             core_cycle, burst, delay);
    if (check_latency && delay > SAVE_BOUND) begin
      bench_error($sformatf("burst %0d: drain and save took %0d cycles after the end beat, bound %0d", burst,
                            delay, SAVE_BOUND));
    end
    if (save_watch_burst == burst && save_landing_cycle >= 0) begin
      $display("cycle %0d: ring frame for the save cycle taken %0d cycles before burst_ready rose", core_cycle,
               burst_ready_rise_cycle[burst] - save_landing_cycle);
    end
  endtask

  // Release the late snapshot's ring reset so that the acknowledge reaches
  // the core midway between the start of FFT stage 7 and load slot 1
  task automatic step_late_snapshot();
    if (late_stage == 2 && burst_beat127_cycle[late_burst] >= 0
        && core_cycle >= burst_beat127_cycle[late_burst] + POP_DELAY + (STAGE7_AFTER_POP + LOAD_AFTER_POP + 1) / 2
                          - LATE_RELEASE_LEAD) begin
      late_stage = 3;
    end
  endtask

  // Progress, watchdog and the end of the run

  function automatic bit work_left();
    return next_beat < beat_count || expect_pointer < expect_count || event_index < event_count
           || ring_group <= burst_count || case_queue.size() > 0 || read_queue.size() > 0 || frame_position >= 0;
  endfunction

  task automatic step_watchdog();
    if (core_cycle > 4 * beat_count + 6000 * burst_count + 100000) begin
      bench_fail($sformatf("watchdog: run limit of %0d cycles reached", core_cycle - 1));
    end
    if (work_left()) begin
      if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
        bench_fail($sformatf("watchdog: no progress in %0d cycles, beat %0d of %0d, symbol %0d of %0d, group %0d",
                             STALL_LIMIT, next_beat, beat_count, expect_pointer, expect_count, ring_group));
      end
      return;
    end
    if (tail_left < 0) begin
      tail_left = TAIL_CYCLES;
    end else if (tail_left > 0) begin
      tail_left--;
    end else begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    int snapshot_ops;
    longint symbols;
    longint cycles;
    int hold;
    int hold_127;
    real rate;

    // Check that the expected stream is complete
    for (int k = 0; k < segment_count; k++) begin
      if (!segment_cut[k] && segment_received[k] != segment_size[k]) begin
        bench_fail($sformatf("burst %0d gave %0d of %0d symbols", segment_burst[k], segment_received[k],
                             segment_size[k]));
      end
    end
    if (use_gaps) begin
      $display("gaps by phase: between bursts %0d, collect %0d, acquisition %0d, training %0d, payload %0d",
               gap_phase_count[0], gap_phase_count[1], gap_phase_count[2], gap_phase_count[3], gap_phase_count[4]);
      for (int i = 0; i < 5; i++) begin
        if (gap_phase_count[i] == 0) begin
          bench_fail($sformatf("the gaps run left input phase %0d without a gap", i));
        end
      end
    end
    if (use_backpressure) begin
      $display("sym_ready low runs over an offered symbol: one cycle %0d, two cycles %0d, ten or more %0d",
               ready_low_runs[0], ready_low_runs[1], ready_low_runs[2]);
      if (test_name == "backpressure" && (ready_low_runs[0] == 0 || ready_low_runs[1] == 0
                                          || ready_low_runs[2] == 0)) begin
        bench_fail("backpressure missed a low run length over an offered symbol");
      end
    end
    if (use_tail_lows) begin
      $display("sym_ready low for %0d to %0d cycles at a burst's tail, with 0 to 3 symbols left: %0d %0d %0d %0d",
               TAIL_LOW_MIN, TAIL_LOW_MIN + TAIL_LOW_SPAN - 1, tail_low_count[0], tail_low_count[1],
               tail_low_count[2], tail_low_count[3]);
      for (int k = 0; k < segment_count; k++) begin
        if (!segment_cut[k] && !tail_low_done[k]) begin
          bench_fail($sformatf("burst %0d had no long sym_ready low at its tail", segment_burst[k]));
        end
      end
    end
    if (use_load_stretches) begin
      $display("sym_ready low from a burst's tail into the next load phase %0d times, longest %0d cycles, %0d %s",
               stretch_count, stretch_longest, stretch_releases, "releases in the load phase");
      if (stretch_count == 0 || stretch_releases < stretch_count) begin
        bench_fail("backpressure missed a stretch into the load phase");
      end
    end
    if (starve_payload_resets) begin
      $display("core resets in the payload with the input starved: %0d", starved_resets);
    end
    if (edge_events > 0) begin
      $display("core resets with a beat offered at e4 in idle %0d, collect %0d, payload %0d, %0d of them %s",
               edge_offered[0], edge_offered[1], edge_offered[2], edge_symbols, "with a symbol offered after e2");
      if (edge_offered[0] < edge_events || edge_offered[1] < edge_events || edge_offered[2] < edge_events
          || edge_symbols < edge_events) begin
        bench_fail("a long form core reset did not act with a beat or a symbol offered");
      end
    end
    if (long_ring_burst >= 0 && !long_ring_done) begin
      bench_fail($sformatf("the long ring reset of burst %0d did not complete", long_ring_burst));
    end
    if (late_grant_placed != late_grant_pairs) begin
      bench_fail($sformatf("%0d of %0d late grant ring resets were released in place", late_grant_placed,
                           late_grant_pairs));
    end
    if (collect_ops_sent != collect_ops) begin
      bench_fail($sformatf("%0d of %0d invalidates were sent in their burst's own collect after beat %0d",
                           collect_ops_sent, collect_ops, COLLECT_REQUEST_BEAT));
    end
    if (use_late_snapshot && late_stage != 5) begin
      bench_fail($sformatf("the late snapshot of burst %0d did not complete", late_burst));
    end
    snapshot_ops = 0;
    for (int g = 1; g < burst_count; g++) begin
      snapshot_ops += snapshot_op_of_group[g] >= 0 ? 1 : 0;
    end
    if (snapshot_ops_sent != snapshot_ops) begin
      bench_fail($sformatf("%0d of %0d invalidates were sent inside a snapshot transfer", snapshot_ops_sent,
                           snapshot_ops));
    end
    if (hold_ops_placed != hold_ops) begin
      bench_fail($sformatf("%0d of %0d invalidates were taken at ring_clk posedge %0d after the FFT entry",
                           hold_ops_placed, hold_ops, HOLD_OFFSET));
    end
    report_handshake();
    if (check_registers) begin
      $display("ring: %0d frames, %0d bytes checked, %0d register reads checked", frames_sent,
               ring_bytes_checked, reads_checked);
      $display("ring writes after the grant, in the FFT, training, payload and save cycle of the burst before %0d %0d %0d %0d %0d, in the own collect %0d",
               phase_use[0][0], phase_use[0][1], phase_use[0][2], phase_use[0][3], phase_use[0][4],
               phase_use[0][5]);
      $display("invalidates in the same places %0d %0d %0d %0d %0d, %0d", phase_use[1][0], phase_use[1][1],
               phase_use[1][2], phase_use[1][3], phase_use[1][4], phase_use[1][5]);
    end

    // Print the figures
    if (!bench_running) begin
      return;
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (report_figures) begin
      symbols = 0;
      cycles = 0;
      hold = 0;
      hold_127 = 0;
      for (int k = 0; k < segment_count; k++) begin
        if (!segment_cut[k]) begin
          symbols += segment_size[k];
          cycles += segment_last_cycle[k] - segment_first_cycle[k] + 1;
        end
      end
      for (int b = 0; b < burst_count; b++) begin
        if (burst_max_gap[b] > hold) begin
          hold = burst_max_gap[b];
        end
        if (burst_beat128_cycle[b] >= 0 && burst_beat128_cycle[b] - burst_beat127_cycle[b] > hold_127) begin
          hold_127 = burst_beat128_cycle[b] - burst_beat127_cycle[b];
        end
      end
      rate = cycles > 0 ? real'(symbols) / real'(cycles) : 0.0;
      $display("input held %0d cycles at most between beats of a burst, %0d between beats 127 and 128", hold,
               hold_127);
      $display("FIGURE payload_symbols_per_cycle %0.4f", real'(longint'(rate * 10000.0)) / 10000.0);
      $display("FIGURE acquisition_hold_cycles %0d", hold);
      $display("FIGURE payload_symbol_errors %0d", symbol_errors);
    end
    if (error_count > 0) begin
      bench_fail($sformatf("%0d errors", error_count));
    end
    if (!bench_running) begin
      return;
    end
    bench_running = 0;
    $display("BENCH PASS");
    $finish;
  endtask

  // Timed actions around the FFT entry

  function automatic bit reaches_fft(input int burst);
    int span;
    span = burst_end_beat[burst] - burst_first_beat[burst];
    return beat_table[burst_end_beat[burst]][54] ? span >= COLLECT_BEATS : span >= COLLECT_BEATS - 1;
  endfunction

  // The ring runs place a stream of frames across every snapshot, with the
  // timed frame's byte 3 at entry offsets -1 to 8 in turn, or at HOLD_OFFSET
  // before a group that asks for an invalidate in the hold. Every resets run
  // times three ring resets against the grant, and the four seeds together
  // make the first low sample fall at every edge from 3 before to 6 after it.
  task automatic plan_timed_actions();
    bit used [64];
    int index;
    for (int c = 0; c < 64; c++) begin
      used[c] = 0;
    end
    for (int i = 0; i < beat_count; i++) begin
      used[beat_table[i][53:48]] = 1;
    end
    for (int i = 0; i < ring_count; i++) begin
      if (ring_table[i][23:16] == 8'(ADDRESS_INVALIDATE) && !ring_table[i][8]) begin
        used[ring_table[i][5:0]] = 1;
      end
    end
    for (int c = 0; c < 64; c++) begin
      if (!used[c]) begin
        unused_contexts.push_back(c);
      end
    end
    for (int g = 1; g < burst_count; g++) begin
      if (snapshot_op_of_group[g] >= 0 && (!use_timed_streams || !reaches_fft(g - 1) || g - 1 == late_burst
                                           || late_grant_second[g - 1])) begin
        bench_fail($sformatf("the snapshot invalidate of burst %0d has no timed stream to go in", g));
      end
    end
    if ((use_timed_streams || use_timed_ring_resets) && unused_contexts.size() < 8) begin
      bench_fail("too few unused contexts for the timed invalidates");
    end
    index = 0;
    for (int b = 0; b < burst_count; b++) begin
      if (!reaches_fft(b) || b == late_burst || late_grant_second[b]) begin
        continue;
      end
      if (use_timed_streams) begin
        timed_kind[b] = 0;
        timed_offset[b] = hold_op_of_group[b + 1] ? HOLD_OFFSET : (b + seed) % 10 - 1;
      end else if (use_timed_ring_resets && burst_events_left[b] == 0 && index < 3 && !registers_written[b]
                   && !(b + 1 < burst_count && registers_written[b + 1])) begin
        timed_kind[b] = 1;
        timed_offset[b] = ((seed >= 3 ? seed - 3 : seed) * 3 + index) % 10 - 3 + GRANT_FIRST;
        index++;
        timed_resets_planned++;
      end
    end
    if (use_long_low) begin
      for (int b = burst_count / 2; b < burst_count && long_low_burst < 0; b++) begin
        if (timed_kind[b] == 0 && burst_symbols[b] > 0 && snapshot_op_of_group[b + 1] < 0) begin
          long_low_burst = b;
        end
      end
      if (long_low_burst < 0) begin
        bench_fail("no burst for the long sym_ready low");
      end
      $display("brx_tb: sym_ready held low for %0d cycles across the snapshot of burst %0d", LONG_LOW_CYCLES,
               long_low_burst);
    end
  endtask

  function automatic int next_unused_context();
    int context_index;
    context_index = unused_contexts[unused_next % unused_contexts.size()];
    unused_next++;
    return context_index;
  endfunction

  // Beat 127 of a burst with a timed action waits for its moment
  function automatic bit timed_beat(input int index);
    int burst;
    burst = burst_of_beat[index];
    return burst >= 0 && index == burst_first_beat[burst] + COLLECT_BEATS - 1 && timed_kind[burst] >= 0
           && !(timed_stage == 3 && timed_burst == burst) && !(timed_burst > burst);
  endfunction

  // Entry offset of a ring_clk posedge at time t: k > 0 for the k-th posedge
  // after the entry edge, 0 or less at or before it
  function automatic int entry_offset(input real edge_time, input real entry_time);
    real ring_period;
    real difference;
    ring_period = 2.0 * RING_HALF_NS;
    difference = edge_time - entry_time;
    if (difference > 0.0) begin
      return int'($ceil(difference / ring_period - 1.0e-6));
    end
    return -int'($floor(-difference / ring_period + 1.0e-6));
  endfunction

  // Pick the ring edge of the action and the window for taking beat 127
  task automatic schedule_timed_action();
    real ring_period;
    real action_time;
    real lowest;
    real highest;
    real fraction;
    int  offset;
    ring_period = 2.0 * RING_HALF_NS;
    offset = timed_offset[timed_burst];
    timed_edge = ring_cycle + TIMED_LEAD;
    action_time = $realtime + RING_HALF_NS + TIMED_LEAD * ring_period;
    lowest = action_time - offset * ring_period + 0.25 - POP_DELAY * period_ns;
    highest = action_time - (offset - 1) * ring_period - 0.25 - POP_DELAY * period_ns;
    fraction = real'((timed_burst * 3 + seed) % 5) / 5.0;
    timed_accept_earliest = lowest + fraction * (highest - lowest - period_ns);
    timed_accept_latest = highest;
    timed_stream_length = STREAM_BEFORE + 1 + (timed_burst == long_low_burst ? LONG_STREAM_AFTER : STREAM_AFTER);
    timed_stream_start = timed_edge - 3 - 4 * STREAM_BEFORE;
    timed_stream_index = 0;
    timed_reset_due = timed_kind[timed_burst] == 1;
    timed_stage = 2;
  endtask

  function automatic bit timed_stream_busy();
    return timed_stage == 2 || timed_reset_due
           || (timed_stage == 3 && timed_kind[timed_burst] == 0 && timed_stream_index < timed_stream_length);
  endfunction

  // Frames of the stream: neutral writes and invalidates of unused contexts
  // on both sides of the timed frame. SEARCH_WINDOW goes to 128 bins or more
  // and back, which the cases allow.
  function automatic logic [31:0] stream_frame(input int position);
    int kind;
    int address;
    if (position == STREAM_BEFORE) begin
      if (timed_kind[timed_burst] == 0 && snapshot_op_of_group[timed_burst + 1] >= 0) begin
        return make_frame(ring_node_id, 1, 8'(ADDRESS_INVALIDATE),
                          16'(op_data[snapshot_op_of_group[timed_burst + 1]]));
      end
      return make_frame(ring_node_id, 1, 8'(ADDRESS_INVALIDATE), 16'(next_unused_context()));
    end
    if (position == 0) begin
      stream_window_restore = image_now['h05];
    end
    kind = position % 4;
    if (position == 1 || position == STREAM_BEFORE + 1) begin
      return make_frame(ring_node_id, 1, 'h05, 16'h0080 | 16'(ring_below(128)));
    end

    // Read the window back while its write may still wait in the queue
    if (position == STREAM_BEFORE + 2) begin
      return make_frame(ring_node_id, 0, 'h05, 16'(ring_below(65536)));
    end
    if (position == timed_stream_length - 2) begin
      return make_frame(ring_node_id, 1, 'h05, stream_window_restore);
    end
    case (kind)
      0: return make_frame(ring_node_id, 1, 8'(ADDRESS_INVALIDATE), 16'(next_unused_context()));
      1: begin
        address = TAP_BASE + ring_below(TAP_END - TAP_BASE);
        return make_frame(ring_node_id, 1, 8'(address), image_now[address]);
      end
      2: return make_frame(ring_node_id, 1, 8'(ADDRESS_INVALIDATE), 16'(next_unused_context()));
      default: begin
        address = 1 + ring_below(4);
        return make_frame(ring_node_id, 1, 8'(address), image_now[address]);
      end
    endcase
  endfunction

  // Neutral writes before a timed ring reset, so that a torn copy shows
  task automatic queue_reset_preload();
    case_queue.push_back(make_frame(ring_node_id, 1, 'h05, 16'h0080 | 16'(ring_below(128))));
    case_queue_group.push_back(-3);
    for (int i = 0; i < 3; i++) begin
      case_queue.push_back(make_frame(ring_node_id, 1, 8'(ADDRESS_INVALIDATE), 16'(next_unused_context())));
      case_queue_group.push_back(-3);
    end
  endtask

  // Reference images

  task automatic take_reference_byte(input logic [31:0] frame);
    int  address;
    real byte_time;
    if (!frame[24] || frame[31:28] != ring_node_id) begin
      return;
    end
    address = frame[23:16];
    byte_time = $realtime + RING_HALF_NS;
    if (frame_group >= 1) begin
      case_byte3_times.push_back(byte_time);
    end
    if (entry_open && byte_time - entry_time_now < (OFFSET_HIGH + 1) * 2.0 * RING_HALF_NS) begin
      count_byte3(byte_time);
    end else begin
      recent_byte3_time.push_back(byte_time);
      if (recent_byte3_time.size() > 16) begin
        void'(recent_byte3_time.pop_front());
      end
    end
    if (address == ADDRESS_INVALIDATE) begin
      if (!frame[8] && (frame_group == -4 || stream_op_in_flight)) begin
        record_context.push_back(frame[5:0]);
        record_burst.push_back(timed_burst);
        record_time.push_back(byte_time);
      end
    end else if (listed_register(address) && address < 64) begin
      image_now[address] = register_image(address, frame[15:0]);
    end
  endtask

  // Check that a collect invalidate's byte 3 goes out after beat 60 of its
  // burst and before beat 127
  task automatic check_collect_frame();
    if (frame_group < 0 || frame_group >= burst_count || !collect_op_of_group[frame_group]
        || frame_word[23:16] != 8'(ADDRESS_INVALIDATE) || !frame_word[14]) begin
      return;
    end
    if (burst_start_cycle[frame_group] < 0 || burst_accepted[frame_group] <= COLLECT_REQUEST_BEAT + 1
        || burst_beat127_cycle[frame_group] >= 0) begin
      bench_error($sformatf("the invalidate for the collect of burst %0d was sent after %0d of its beats",
                            frame_group, burst_accepted[frame_group]));
      return;
    end
    collect_ops_sent++;
    $display("cycle %0d: invalidate of context %0d sent in the collect of burst %0d after %0d beats", core_cycle,
             frame_word[5:0], frame_group, burst_accepted[frame_group]);
  endtask

  // Check that byte 3 of an invalidate for the hold goes out at HOLD_OFFSET
  // after an exact FFT entry
  task automatic check_hold_frame();
    int offset;
    if (!stream_op_in_flight || !hold_op_of_group[timed_burst + 1]) begin
      return;
    end
    if (burst_entry_time[timed_burst] < 0.0) begin
      bench_error($sformatf("the invalidate for the hold of burst %0d went out before its beat 127 was taken",
                            timed_burst));
      return;
    end
    offset = entry_offset($realtime + RING_HALF_NS, burst_entry_time[timed_burst]);
    if (!burst_entry_exact[timed_burst] || offset != HOLD_OFFSET) begin
      bench_error($sformatf("the invalidate for the hold of burst %0d went out at entry offset %0d", timed_burst,
                            offset));
      return;
    end
    hold_ops_placed++;
    $display("cycle %0d: invalidate of context %0d taken at ring_clk posedge %0d after the FFT entry of burst %0d",
             core_cycle, frame_word[5:0], offset, timed_burst);
  endtask

  task automatic count_byte3(input real byte_time);
    int offset;
    offset = entry_offset(byte_time, entry_time_now);
    if (offset >= OFFSET_LOW && offset <= OFFSET_HIGH) begin
      byte3_offset_count[offset - OFFSET_LOW]++;
    end
  endtask

  // FFT entry of a burst, from the edge that takes its beat 127
  // The entry is exact only when the input has settled, which every timed
  // burst waits for. Otherwise the FIFO or a stall may delay the pop, and
  // the time is kept as an estimate for the placement of ring frames.
  task automatic note_fft_entry(input int burst, input bit exact);
    real entry_time;
    entry_time = $realtime + period_ns / 2.0 + POP_DELAY * period_ns;
    entries_seen++;
    entry_times.push_back(entry_time);
    burst_entry_time[burst] = entry_time;
    burst_entry_exact[burst] = exact;
    if (timed_kind[burst] >= 0 && !exact) begin
      bench_error($sformatf("beat 127 of timed burst %0d was taken before the input settled", burst));
    end
    if (!exact) begin
      entry_open = 0;
      return;
    end

    // Count the writes of the last few ring edges against this entry
    exact_entries++;
    entry_time_now = entry_time;
    entry_open = 1;
    foreach (recent_byte3_time[i]) begin
      count_byte3(recent_byte3_time[i]);
    end
    recent_byte3_time.delete();
  endtask

  // Classify the timed invalidates by their entry offset
  task automatic classify_timed_invalidates();
    int offset;
    for (int r = 0; r < record_context.size(); r++) begin
      if (record_burst[r] < 0 || !burst_entry_exact[record_burst[r]]) begin
        continue;
      end
      offset = entry_offset(record_time[r], burst_entry_time[record_burst[r]]);
      class_count[offset <= 2 ? 0 : (offset <= 4 ? 1 : 2)]++;
    end
  endtask

  // Ring resets against the FFT entry, at each ring_clk negedge
  task automatic step_ring_reset_timing();
    int offset;
    int edge_index;
    edge_index = ring_cycle - 1;

    // Registers reset with the third reset stage
    if (ring_reset_seen && edge_index == ring_reset_first_edge + RING_RESET_ACTS) begin
      reset_image_defaults();
    end

    // Ring reset against the nominal grant, three posedges after the entry
    if (timed_reset_burst >= 0 && burst_entry_time[timed_reset_burst] >= 0.0) begin
      offset = entry_offset(timed_reset_time, burst_entry_time[timed_reset_burst]) - GRANT_FIRST;
      $display("cycle %0d: ring reset first sampled low %0d ring_clk edges from the nominal grant of burst %0d",
               core_cycle, offset, timed_reset_burst);
      if (offset >= -3 && offset <= 6) begin
        reset_grant_offset[offset + 3]++;
      end
      timed_reset_burst = -1;
    end
  endtask

  task automatic reset_image_defaults();
    logic [15:0] saved [256];
    for (int address = 0; address < 256; address++) begin
      saved[address] = ring_register[address];
    end
    reset_ring_registers();
    for (int address = 0; address < 64; address++) begin
      image_now[address] = ring_register[address];
    end
    for (int address = 0; address < 256; address++) begin
      ring_register[address] = saved[address];
    end
  endtask

  // Case writes within 2 to 40 ring_clk edges of an FFT entry
  task automatic count_case_writes_near_entries();
    int leading;
    int trailing;
    int offset;
    int nearest;
    leading = 0;
    trailing = 0;
    foreach (case_byte3_times[i]) begin
      nearest = 1 << 20;
      foreach (entry_times[k]) begin
        offset = entry_offset(case_byte3_times[i], entry_times[k]);
        if ((offset < 0 ? -offset : offset) < (nearest < 0 ? -nearest : nearest)) begin
          nearest = offset;
        end
      end
      if (nearest >= -40 && nearest <= -2) begin
        leading++;
      end else if (nearest >= 2 && nearest <= 40) begin
        trailing++;
      end
    end
    if (case_byte3_times.size() > 0) begin
      $display("case writes with byte 3 2 to 40 ring_clk edges before an FFT entry %0d, after one %0d, of %0d",
               leading, trailing, case_byte3_times.size());
    end
    if (test_name == "ringstall" && (leading == 0 || trailing == 0)) begin
      bench_error("the ringstall run placed no case write close before or after an FFT entry");
    end
  endtask

  // Snapshot stimulus figures and coverage at the end of the run
  task automatic report_handshake();
    string line;
    int missing;
    $display("FFT entries: %0d, %0d of them placed exactly by the input beats", entries_seen, exact_entries);
    count_case_writes_near_entries();
    classify_timed_invalidates();
    if (entries_seen == 0) begin
      bench_fail("no burst entered the FFT");
    end
    if (use_timed_streams) begin
      line = "";
      missing = 0;
      for (int k = OFFSET_LOW; k <= OFFSET_HIGH; k++) begin
        line = {line, $sformatf(" %0d:%0d", k, byte3_offset_count[k - OFFSET_LOW])};
        if (k >= -1 && k <= 12 && byte3_offset_count[k - OFFSET_LOW] == 0) begin
          missing++;
        end
      end
      $display("byte 3 of ring writes by ring_clk posedge after the FFT entry:%s", line);
      $display("timed invalidates: %0d at entry offsets up to 2, %0d at 3 or 4, %0d at 5 or later; %0d streams, %s",
               class_count[0], class_count[1], class_count[2], timed_streams_sent,
               $sformatf("%0d beats 127 taken late", timed_late_offers));
      if (missing > 0) begin
        bench_error($sformatf("%0d entry offsets from -1 to 12 saw no byte 3 of a write", missing));
      end
      if (class_count[0] == 0 || class_count[1] == 0 || class_count[2] == 0) begin
        bench_error("the timed invalidates missed an entry offset class");
      end
    end
    if (use_long_low && (!long_low_done || long_low_left > 0)) begin
      bench_error("the long sym_ready low did not complete");
    end
    if (use_timed_ring_resets) begin
      line = "";
      for (int k = 0; k < 10; k++) begin
        line = {line, $sformatf(" %0d:%0d", k - 3, reset_grant_offset[k])};
      end
      $display("timed ring resets %0d of %0d, first low sample by ring_clk edge from the nominal grant:%s",
               timed_resets_sent, timed_resets_planned, line);
      if (timed_resets_sent != timed_resets_planned) begin
        bench_error("a timed ring reset was not sent");
      end
    end
  endtask

  // Core clock domain

  // A clock that starts high makes an edge at time 0, which is no cycle
  always @(negedge core_clk) begin
    if (bench_running && $realtime > 0.0) begin
      core_cycle++;
      drive_core_reset();
      step_events();
      step_extra_ring_resets();
      step_late_snapshot();
      step_long_ring();
      step_symbol_sink();
      step_burst_source();
      check_reset_transfers();
      record_edge_offers();
      step_watchdog();
    end
  end

  // Ring frames

  function automatic logic [31:0] make_frame(input logic [3:0] node, input bit write, input logic [7:0] address,
                                             input logic [15:0] data);
    logic [7:0] head;
    head = {node, 3'(ring_below(8)), write};
    return {head, address, data};
  endfunction

  function automatic logic [3:0] other_node();
    return ring_node_id + 4'(1 + ring_below(15));
  endfunction

  task automatic queue_readback();
    for (int address = 1; address <= 6; address++) begin
      read_queue.push_back(make_frame(ring_node_id, 0, 8'(address), 16'(ring_below(65536))));
    end
    for (int address = TAP_BASE; address < TAP_END; address++) begin
      read_queue.push_back(make_frame(ring_node_id, 0, 8'(address), 16'(ring_below(65536))));
    end
    read_queue.push_back(make_frame(ring_node_id, 0, 'h00, 16'hFFFF));
    read_queue.push_back(make_frame(ring_node_id, 0, 'h07, 16'hFFFF));
    read_queue.push_back(make_frame(ring_node_id, 0, TAP_END, 16'hFFFF));
    read_queue.push_back(make_frame(ring_node_id, 0, 'hFF, 16'hFFFF));
  endtask

  task automatic push_case_frame(input logic [31:0] frame, input int group);
    case_queue.push_back(frame);
    case_queue_group.push_back(group);
    group_frames_left++;
  endtask

  // Reset values, read before any write
  task automatic queue_reset_values();
    for (int address = 0; address < 'h40; address++) begin
      push_case_frame(make_frame(ring_node_id, 0, 8'(address), 16'(ring_below(65536))), 0);
    end
  endtask

  // Odd values, unused bits and other nodes before the first burst
  task automatic queue_register_patterns();
    int addresses [$];
    int address;
    logic [15:0] patterns [3];
    for (int a = 1; a <= 5; a++) begin
      addresses.push_back(a);
    end
    for (int a = TAP_BASE; a < TAP_END; a++) begin
      addresses.push_back(a);
    end
    foreach (addresses[i]) begin
      address = addresses[i];
      patterns[0] = 16'hFFFF;
      patterns[1] = 16'h0000;
      patterns[2] = (address >= TAP_BASE) ? 16'h0800 : 16'h5A5A;
      push_case_frame(make_frame(other_node(), 1, address, 16'hFFFF), 0);
      for (int p = 0; p < 3; p++) begin
        push_case_frame(make_frame(ring_node_id, 1, address, patterns[p]), 0);
        push_case_frame(make_frame(ring_node_id, 0, address, 16'h0000), 0);
      end
      push_case_frame(make_frame(other_node(), 0, address, 16'h1234), 0);
      push_case_frame(make_frame(ring_node_id, 1, address, ring_register[address]), 0);
      push_case_frame(make_frame(ring_node_id, 0, address, 16'hC3C3), 0);
    end
    push_case_frame(make_frame(ring_node_id, 1, 'h00, 16'hFFFF), 0);
    push_case_frame(make_frame(ring_node_id, 1, 'h1F, 16'hFFFF), 0);
    push_case_frame(make_frame(ring_node_id, 0, 'h1F, 16'h0000), 0);
    push_case_frame(make_frame(ring_node_id, 0, ADDRESS_INVALIDATE, 16'hFFFF), 0);
  endtask

  // Placement of the next group's operations in the burst before it
  function automatic bit phase_reached(input int burst, input int phase);
    int accepted;
    int frames;
    int lead;
    int end_cycle;
    bit finished;
    accepted = burst_accepted[burst];
    finished = burst_finish_cycle[burst] >= 0 || burst_cut[burst];
    if (burst_events_left[burst] > 0 && !burst_cut[burst]) begin
      return 0;
    end

    // Hold the writes back until the ring resets added to this burst are over
    if (extra_ring_resets && (extra_ring_burst <= burst || ring_reset_served < ring_reset_requests)) begin
      return 0;
    end
    if (burst_cut[burst]) begin
      return 1;
    end
    case (phase)
      // Past the latest grant by one ring_clk edge, or well into training
      // A late grant's second burst can be granted long after its entry.
      0: return (burst_entry_exact[burst] && !late_grant_second[burst]
                 && $realtime >= burst_entry_time[burst] + (GRANT_LAST + 1.5) * 2.0 * RING_HALF_NS)
                || accepted > COLLECT_BEATS + 200 || finished;
      1: return (burst_beat127_cycle[burst] >= 0 && core_cycle >= burst_beat127_cycle[burst] + 400)
                || accepted > COLLECT_BEATS || finished;
      2: return accepted >= 1000 || finished;
      3: return accepted >= PAYLOAD_BEAT + 16 || finished;
      // Early or late in the group's own collect, which stalls under the ringstall run's tail lows
      5: begin
        if (collect_op_of_group[burst]) begin
          return accepted > COLLECT_REQUEST_BEAT + 1 || finished;
        end
        return accepted >= (burst % 2 == 0 ? 4 : 100) || finished;
      end
      // Aim byte 3 of the last frame at the cycle before burst_ready returns
      default: begin
        if (accepted < PAYLOAD_BEAT && !finished) begin
          return 0;
        end
        frames = operations_in(burst + 1, 4);
        lead = int'(($itor(16 * frames - 2) * 2.0 * RING_HALF_NS) / (4.0 * period_ns));
        end_cycle = burst_end_cycle[burst] >= 0 ? burst_end_cycle[burst]
                    : core_cycle + burst_end_beat[burst] - burst_first_beat[burst] + 1 - accepted;
        return core_cycle + lead >= end_cycle + save_delay - 1;
      end
    endcase
  endfunction

  function automatic int operations_in(input int group, input int phase);
    int count;
    count = echo_phase[group] >= 0 && (echo_phase[group] == phase || phase < 0) ? 1 : 0;
    for (int i = 0; i < ring_count; i++) begin
      if (op_burst[i] == group && op_address[i] < 'hF0 && (op_phase[i] == phase || phase < 0)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic queue_group_phase(input int group, input int phase);
    if (echo_phase[group] >= 0 && (echo_phase[group] == phase || phase < 0)) begin
      push_case_frame(make_frame(ring_node_id, 1, 8'(echo_address[group]), ring_register[echo_address[group]]),
                      group);
    end
    for (int i = 0; i < ring_count; i++) begin
      if (op_burst[i] == group && op_address[i] < 'hF0 && (op_phase[i] == phase || phase < 0)) begin
        push_case_frame(make_frame(ring_node_id, 1, 8'(op_address[i]), 16'(op_data[i])), group);
      end
    end
    $display("cycle %0d: ring operations for burst %0d queued in phase %0d of burst %0d", core_cycle, group, phase,
             group - 1);
  endtask

  // Buckets 0 to 4 of a group go into the burst before, bucket 5 into the
  // group's own collect, and bucket 6 closes the group
  task automatic step_ring_groups();
    if (ring_group > burst_count) begin
      return;
    end

    // Close the group once its last byte 3 is in
    if (group_done_delay > 0) begin
      group_done_delay--;
      return;
    end
    if (group_done_delay == 0) begin
      group_done[ring_group] = 1;
      group_open[ring_group] = 1;
      if (check_registers) begin
        queue_readback();
      end
      ring_group++;
      ring_bucket = -1;
      group_done_delay = -1;
      return;
    end

    // Queue the first group before the first burst
    if (ring_group == 0) begin
      if (ring_bucket < 0) begin
        if (check_registers) begin
          queue_reset_values();
          queue_register_patterns();
        end
        queue_group_phase(0, -1);
        ring_bucket = 6;
      end
    end else if (ring_bucket < 0) begin
      ring_bucket = operations_in(ring_group, -1) == 0 ? 6 : 0;
      if (ring_group < burst_count && snapshot_op_of_group[ring_group] >= 0) begin
        group_frames_left++;
      end
    end else if (ring_bucket < 6 && operations_in(ring_group, ring_bucket) == 0 && ring_group < burst_count) begin
      ring_bucket++;
    end else if (ring_bucket < 6) begin
      if (ring_group == burst_count) begin
        if (burst_finish_cycle[ring_group - 1] >= 0 || burst_cut[ring_group - 1]) begin
          queue_group_phase(ring_group, -1);
          ring_bucket = 6;
        end
      end else if (ring_bucket == 5) begin
        if (group_open[ring_group] && phase_reached(ring_group, 5)) begin
          queue_group_phase(ring_group, 5);
          ring_bucket++;
        end
      end else if (phase_reached(ring_group - 1, ring_bucket)) begin
        if (ring_bucket == 4) begin
          save_watch_burst = ring_group - 1;
          save_landing_cycle = -1;
        end
        queue_group_phase(ring_group, ring_bucket);
        ring_bucket++;
      end
    end
    if (ring_bucket == 5 && group_frames_left == 0 && frame_group != ring_group) begin
      group_open[ring_group] = 1;
    end
    if (ring_bucket == 6 && group_frames_left == 0 && frame_group != ring_group) begin
      group_done_delay = 2;
    end
  endtask

  // Ring reset driver

  task automatic queue_restore_frames();
    for (int address = TAP_END - 1; address > 0; address--) begin
      if (listed_register(address) && address != ADDRESS_INVALIDATE) begin
        case_queue.push_front(make_frame(ring_node_id, 1, 8'(address), restore_image[address]));
        case_queue_group.push_front(-2);
        restore_frames_left++;
      end
    end
  endtask

  task automatic drive_ring_reset();

    // Hold the late snapshot's ring reset from before the burst's start beat
    // until the core side releases it, then write the registers back
    if (late_stage == 1 && group_done[late_burst] && ring_rst_n && ring_reset_left == 0
        && ring_post_frame_left == 0 && frame_position < 0 && case_queue.size() == 0 && !timed_stream_busy()) begin
      for (int address = 0; address < 256; address++) begin
        restore_image[address] = ring_register[address];
      end
      ring_reset_requests++;
      ring_reset_readback = 1;
      ring_reset_first_edge = ring_cycle;
      ring_reset_seen = 1;
      ring_rst_n = 1'b0;
      late_stage = 2;
      late_assert_cycle = ring_cycle;
      $display("cycle %0d: ring reset held for the snapshot of burst %0d", core_cycle, late_burst);
      return;
    end
    if (late_stage == 2) begin
      return;
    end
    if (late_stage == 3) begin
      ring_rst_n = 1'b1;
      ring_reset_release_edge = ring_cycle;
      ring_post_frame_left = 5;
      late_stage = 4;
      queue_restore_frames();
      $display("cycle %0d: ring reset released after %0d ring cycles, %0d cycles after beat 127 of burst %0d",
               core_cycle, ring_cycle - late_assert_cycle, core_cycle - burst_beat127_cycle[late_burst], late_burst);
      return;
    end

    // Start a timed ring reset at its edge
    if (timed_reset_due && ring_cycle == timed_edge) begin
      if (!ring_rst_n || ring_reset_left > 0 || ring_post_frame_left > 0) begin
        bench_fail($sformatf("the timed ring reset of burst %0d found the ring reset busy", timed_burst));
      end
      timed_reset_due = 0;
      ring_reset_requests++;
      ring_reset_wants_readback = 1;
      timed_resets_sent++;
      timed_reset_time = $realtime + RING_HALF_NS;
      timed_reset_burst = timed_burst;
    end

    if (ring_reset_left == 0 && ring_reset_served < ring_reset_requests && ring_rst_n
        && ring_post_frame_left == 0) begin
      ring_reset_left = RING_RESET_CYCLES;
      ring_reset_readback = ring_reset_wants_readback;
      if (long_ring_stage == 1 && ring_reset_served + 1 == long_ring_request) begin
        ring_reset_left = LONG_RING_RESET_CYCLES;
        long_ring_stage = 2;
        $display("cycle %0d: ring reset held for %0d ring_clk cycles across the FFT entries of bursts %0d and %0d",
                 core_cycle, LONG_RING_RESET_CYCLES, long_ring_burst, long_ring_burst + 1);
      end
      if (late_grant_stage == 1 && ring_reset_served + 1 == late_grant_request) begin
        late_grant_stage = 2;
        $display("cycle %0d: ring reset held for the late grant of burst %0d", core_cycle, late_grant_burst);
      end
    end
    if (late_grant_stage == 2 && late_grant_waiting && ring_reset_left == 0) begin
      schedule_late_grant_release();
    end
    if (ring_reset_left > 0) begin
      if (ring_rst_n) begin
        ring_reset_first_edge = ring_cycle;
        ring_reset_seen = 1;
        if (frame_position >= 0 && frame_group >= 0) begin
          bench_fail("a ring reset cut a frame of the case");
        end
        frame_position = -1;
        frame_group = -1;
      end
      ring_rst_n = 1'b0;
      ring_reset_left--;
    end else if (!ring_rst_n && (late_grant_stage == 2
                                 || (late_grant_stage == 3 && ring_cycle < late_grant_release_edge))) begin
      ring_rst_n = 1'b0;
    end else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_reset_release_edge = ring_cycle;
      ring_post_frame_left = 5;
      if (long_ring_stage == 2) begin
        finish_long_ring_reset();
      end
      if (late_grant_stage == 3) begin
        release_late_grant();
      end
    end
  endtask

  // Beat 127 of a late grant's second burst waits for the release
  function automatic bit late_grant_beat(input int index);
    int burst;
    burst = burst_of_beat[index];
    return burst >= 0 && late_grant_second[burst] && index == burst_first_beat[burst] + COLLECT_BEATS - 1;
  endfunction

  // Pick the release edge of a late grant once beat 127 of the second burst
  // is ready, and the window for taking the beat, so that its FFT entry falls
  // the asked number of periods after the first posedge that samples
  // ring_rst_n high. While beat 127 waits, burst_ready is high every other
  // cycle, so the beat can be taken one edge after it is first offered.
  task automatic schedule_late_grant_release();
    real ring_period;
    real release_time;
    real lowest;
    real highest;
    real fraction;
    ring_period = 2.0 * RING_HALF_NS;
    late_grant_release_edge = ring_cycle + LATE_GRANT_LEAD;
    release_time = $realtime + LATE_GRANT_LEAD * ring_period + RING_HALF_NS;
    lowest = release_time + late_grant_periods * ring_period + 0.25 - POP_DELAY * period_ns;
    highest = release_time + (late_grant_periods + 1) * ring_period - 0.25 - POP_DELAY * period_ns;
    fraction = real'((late_grant_burst * 3 + seed) % 5) / 5.0;
    late_grant_accept_earliest = lowest + fraction * (highest - lowest - 2.0 * period_ns);
    late_grant_stage = 3;
  endtask

  task automatic release_late_grant();
    late_grant_release_time = $realtime + RING_HALF_NS;
    late_grant_stage = 4;
    $display("cycle %0d: ring reset of the late grant released, %0d cycles after beat 127 of burst %0d", core_cycle,
             core_cycle - burst_beat127_cycle[late_grant_burst], late_grant_burst);
    place_late_grant();
  endtask

  // Check the FFT entry of the second burst against the release
  task automatic place_late_grant();
    int second;
    int offset;
    if (late_grant_release_time < 0.0 || late_grant_entry_time < 0.0) begin
      return;
    end
    second = late_grant_burst + 1;
    offset = -entry_offset(late_grant_release_time, late_grant_entry_time);
    if (!burst_entry_exact[second] || offset != late_grant_periods) begin
      bench_error($sformatf("the late grant ring reset was released %0d ring_clk periods before the FFT entry of burst %0d, not %0d",
                            offset, second, late_grant_periods));
    end else begin
      late_grant_placed++;
      $display("cycle %0d: ring reset released %0d ring_clk periods (%0.3f ns) before the FFT entry of burst %0d",
               core_cycle, offset, late_grant_entry_time - late_grant_release_time, second);
    end
    late_grant_stage = 0;
    late_grant_burst = -1;
    late_grant_release_time = -1.0;
    late_grant_entry_time = -1.0;
  endtask

  // Both bursts of a long ring reset must have entered the FFT and left it
  // under the reset
  task automatic finish_long_ring_reset();
    int second;
    second = long_ring_burst + 1;
    long_ring_stage = 3;
    if (burst_beat128_cycle[long_ring_burst] < 0 || burst_beat128_cycle[second] < 0) begin
      bench_fail($sformatf("the long ring reset ended before bursts %0d and %0d had both passed the FFT",
                           long_ring_burst, second));
      return;
    end
    long_ring_done = 1;
    $display("cycle %0d: ring reset released, beat 127 of burst %0d taken %0d cycles and of burst %0d %0d cycles before",
             core_cycle, long_ring_burst, core_cycle - burst_beat127_cycle[long_ring_burst], second,
             core_cycle - burst_beat127_cycle[second]);
  endtask

  task automatic start_stream_frame();
    frame_word = stream_frame(timed_stream_index);
    frame_group = -4;
    if (timed_stream_index == STREAM_BEFORE && snapshot_op_of_group[timed_burst + 1] >= 0) begin
      frame_group = timed_burst + 1;
      stream_op_in_flight = 1;
      snapshot_ops_sent++;
      $display("cycle %0d: invalidate for burst %0d sent as the timed frame of burst %0d", core_cycle,
               timed_burst + 1, timed_burst);
    end
    frame_position = 0;
    timed_stream_index++;
    if (timed_stream_index == timed_stream_length) begin
      timed_streams_sent++;
      if (timed_burst == long_low_burst) begin
        long_low_readback = 1;
      end
    end
  endtask

  // Ring input, one byte an edge

  task automatic drive_ring_input();
    logic [31:0] noise_frame;
    int position;
    if (frame_position >= 0 && frame_group >= 0) begin
      last_progress_cycle = core_cycle;
    end

    // Send noise and then a write that the node in reset must not take
    if (!ring_rst_n) begin
      position = ring_cycle - ring_reset_first_edge;
      if (position >= 4 && position < 8) begin
        if (position == 4) begin
          frame_word = (ring_reset_served % 2 == 0) ? make_frame(ring_node_id, 1, ADDRESS_INVALIDATE, 16'h0100)
                                                     : make_frame(ring_node_id, 1, 'h03, 16'h0002);
        end
        ring_in_frame = 1'b1;
        ring_in_data = frame_word[31 - 8 * (position - 4) -: 8];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(ring_below(256));
      end
      return;
    end

    // The first cycle after a ring reset carries a read frame
    if (ring_post_frame_left > 0) begin
      position = 5 - ring_post_frame_left;
      if (position == 0) begin
        frame_word = make_frame(ring_node_id, 0, 'h04, 16'h0000);
      end
      if (position < 4) begin
        ring_in_frame = 1'b1;
        ring_in_data = frame_word[31 - 8 * position -: 8];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(ring_below(256));
        ring_reset_served++;
        if (ring_reset_readback) begin
          queue_readback();
        end
      end
      ring_post_frame_left--;
      return;
    end

    // Schedule a timed action once the ring is free, then hold other frames
    // back and send the stream back to back around the timed frame
    if (frame_position < 0 && timed_stage == 1 && timed_waiting && restore_frames_left == 0
        && case_queue.size() == 0 && ring_reset_left == 0 && ring_reset_served == ring_reset_requests) begin
      schedule_timed_action();
    end
    if (timed_stage == 2 && timed_kind[timed_burst] == 0 && ring_cycle == timed_stream_start + 4 * timed_stream_index
        && timed_stream_index < timed_stream_length) begin
      if (frame_position >= 0) begin
        bench_fail("a frame was in flight at the start of a timed stream");
      end
      start_stream_frame();
    end
    if (timed_stage == 3 && timed_kind[timed_burst] == 0 && frame_position < 0
        && timed_stream_index < timed_stream_length && ring_cycle >= timed_stream_start + 4 * timed_stream_index) begin
      start_stream_frame();
    end
    if (long_low_readback && frame_position < 0) begin
      long_low_readback = 0;
      queue_readback();
    end

    // Start the next frame
    if (frame_position < 0 && !timed_stream_busy()) begin
      if (case_queue.size() > 0) begin
        frame_word = case_queue.pop_front();
        frame_group = case_queue_group.pop_front();
        frame_position = 0;
      end else if (idle_left > 0) begin
        idle_left--;
      end else if (read_queue.size() > 0) begin
        frame_word = read_queue.pop_front();
        frame_group = -1;
        frame_position = 0;
      end else if (ring_group > 0 && ring_below(24) == 0) begin
        case (ring_below(4))
          0: noise_frame = make_frame(other_node(), 1, 8'(ring_below(256)), 16'(ring_below(65536)));
          1: noise_frame = make_frame(other_node(), 0, 8'(ring_below(256)), 16'(ring_below(65536)));
          default: noise_frame = make_frame(ring_node_id, 0, 8'(ring_below(64)), 16'(ring_below(65536)));
        endcase
        frame_word = noise_frame;
        frame_group = -1;
        frame_position = 0;
      end
    end

    // Send a byte of the frame or an idle byte
    if (frame_position >= 0) begin
      ring_in_frame = 1'b1;
      ring_in_data = frame_word[31 - 8 * frame_position -: 8];
      if (frame_position == 3) begin
        take_reference_byte(frame_word);
        check_collect_frame();
        check_hold_frame();
      end
      if (frame_position == 3 && frame_word[24] && frame_word[31:28] == ring_node_id
          && save_watch_burst >= 0 && frame_group == save_watch_burst + 1) begin
        save_landing_cycle = core_cycle;
      end
      frame_position++;
      if (frame_position == 4) begin
        frame_position = -1;
        stream_op_in_flight = 0;
        frames_sent++;
        if (frame_group >= 0) begin
          group_frames_left--;
        end else if (frame_group == -2) begin
          restore_frames_left--;
          if (restore_frames_left == 0) begin
            late_stage = 5;
          end
        end
        frame_group = -1;
        if (case_queue.size() == 0 && read_queue.size() == 0 && ring_below(4) == 0) begin
          idle_left = ring_below(3);
        end
      end
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'(ring_below(256));
    end
  endtask

  // Ring output against the node's rules

  function automatic bit ring_input_in_reset(input int edge_index);
    if (!ring_reset_seen || edge_index < ring_reset_first_edge + RING_RESET_ACTS) begin
      return 0;
    end
    return !ring_rst_n || edge_index < ring_reset_release_edge + RING_RESET_ACTS;
  endfunction

  task automatic check_ring_output();
    int edge_index;
    logic [7:0] expected_data;
    logic        expected_frame;
    bit          replaced;
    logic [7:0]  replacement;
    int          position;
    edge_index = ring_cycle - 1;
    if (!previous_valid || edge_index < RING_RESET_ACTS) begin
      return;
    end

    // Check the idle output during ring reset
    if (ring_input_in_reset(edge_index)) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00) begin
        bench_error($sformatf("ring output %0b %02h during ring reset", ring_out_frame, ring_out_data));
      end
      if (edge_index == ring_reset_first_edge + RING_RESET_ACTS) begin
        reset_ring_registers();
      end
      parse_count = 0;
      return;
    end

    // Predict the forwarded byte with read data replaced
    expected_frame = previous_frame;
    expected_data = previous_data;
    replaced = 0;
    replacement = 8'h00;
    if (!previous_frame) begin
      parse_count = 0;
    end else begin
      position = parse_count % 4;
      parse_count++;
      case (position)
        0: parse_node_byte = previous_data;
        1: parse_address = previous_data;
        2: begin
          parse_value = ring_register[parse_address];
          parse_high = previous_data;
          if (parse_node_byte[7:4] == ring_node_id && !parse_node_byte[0]) begin
            replaced = 1;
            replacement = parse_value[15:8];
          end
        end
        default: begin
          if (parse_node_byte[7:4] == ring_node_id && !parse_node_byte[0]) begin
            replaced = 1;
            replacement = parse_value[7:0];
          end
          if (parse_node_byte[7:4] == ring_node_id && parse_node_byte[0]) begin
            if (listed_register(parse_address) && parse_address != ADDRESS_INVALIDATE) begin
              ring_register[parse_address] = register_image(parse_address, {parse_high, previous_data});
            end
          end
        end
      endcase
    end
    if (replaced) begin
      expected_data = replacement;
    end

    ring_bytes_checked++;
    if (ring_out_frame !== expected_frame || ring_out_data !== expected_data) begin
      bench_error($sformatf("ring output %0b %02h, expected %0b %02h (input %0b %02h, frame byte %0d)",
                            ring_out_frame, ring_out_data, expected_frame, expected_data, previous_frame,
                            previous_data, previous_frame ? (parse_count - 1) % 4 : -1));
    end else if (replaced && position == 3) begin
      reads_checked++;
    end
  endtask

  // Ring clock domain

  always @(negedge ring_clk) begin
    if (bench_running && $realtime > 0.0) begin
      ring_cycle++;
      step_ring_reset_timing();
      check_ring_output();
      drive_ring_reset();
      if (ring_rst_n && ring_cycle > ring_reset_release_edge + 6) begin
        step_ring_groups();
      end
      drive_ring_input();
      previous_frame = ring_in_frame;
      previous_data = ring_in_data;
      previous_valid = 1;
    end
  end

endmodule
