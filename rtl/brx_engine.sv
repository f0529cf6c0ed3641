// Burst receiver engine
module brx_engine #(
  parameter int TAPS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic        burst_start,
  input  logic        burst_end,
  input  logic [5:0]  burst_context,
  input  logic [5:0]  burst_x0_i,
  input  logic [5:0]  burst_x0_q,
  input  logic [5:0]  burst_x1_i,
  input  logic [5:0]  burst_x1_q,
  input  logic [5:0]  burst_y0_i,
  input  logic [5:0]  burst_y0_q,
  input  logic [5:0]  burst_y1_i,
  input  logic [5:0]  burst_y1_q,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [7:0]  sym_x_i,
  output logic [7:0]  sym_x_q,
  output logic [7:0]  sym_y_i,
  output logic [7:0]  sym_y_q,
  output logic        sym_first,
  output logic        sym_last,
  output logic [5:0]  sym_context,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic [3:0]  ring_node_id,
  input  logic        scan_en,
  // Scan insertion connects the chains after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int TAP_COUNT = 4 * TAPS;

  // Reset trees

  // Core units, west branch then east branch
  localparam int UNIT_INPUT = 0;
  localparam int UNIT_CONTROL = 1;
  localparam int UNIT_FFT = 2;
  localparam int UNIT_NCO = 3;
  localparam int UNIT_DEROTATOR = 4;
  localparam int UNIT_CONTEXT = 5;
  localparam int UNIT_EQUALIZER = 6;
  localparam int UNIT_LMS = 7;
  localparam int UNIT_SLICER = 8;
  localparam int UNIT_PLL = 9;
  localparam int UNIT_OUTPUT = 10;
  localparam int UNIT_CONFIG = 11;
  localparam int CORE_UNITS = 12;

  logic                  core_reset_port;
  logic [1:0]            core_reset_branch;
  logic [CORE_UNITS-1:0] core_reset;
  logic                  ring_reset_port;
  logic                  ring_reset_branch;
  logic [1:0]            ring_reset;

  always_ff @(posedge core_clk) begin
    core_reset_port <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_port <= ring_rst_n;
    ring_reset_branch <= ring_reset_port;
  end

  // Keep the replicated stages apart, since each one drives its own unit.
  // burst_ready and sym_valid also take their branch stage, so that they are
  // low one edge before their units reset and no transfer lands as it acts.
  for (genvar b = 0; b < 2; b++) begin : g_core_branch
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_reset_branch[b] <= core_reset_port;
    end
  end

  for (genvar u = 0; u < CORE_UNITS; u++) begin : g_core_unit
    (* keep *)
    always_ff @(posedge core_clk) begin
      core_reset[u] <= core_reset_branch[u / (CORE_UNITS / 2)];
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_ring_unit
    (* keep *)
    always_ff @(posedge ring_clk) begin
      ring_reset[u] <= ring_reset_branch;
    end
  end

  // Burst input port and FIFO

  typedef struct packed {
    logic       burst_start;
    logic       burst_end;
    logic [5:0] context_index;
    logic [5:0] x0_i;
    logic [5:0] x0_q;
    logic [5:0] x1_i;
    logic [5:0] x1_q;
    logic [5:0] y0_i;
    logic [5:0] y0_q;
    logic [5:0] y1_i;
    logic [5:0] y1_q;
  } beat_t;

  localparam int FIFO_DEPTH = 4;

  logic                       input_reset;
  logic                       input_reset_ahead;
  logic                       port_valid;
  logic                       port_open;
  beat_t                      port_input;
  beat_t                      port_beat;
  logic                       push;
  logic                       pop;
  logic [2:0]                 fifo_count;
  logic [2:0]                 fifo_count_next;
  beat_t [FIFO_DEPTH-1:0]     fifo;
  beat_t                      head;
  logic                       head_valid;
  logic                       stall_decoded;
  logic                       stall;
  logic                       advance;
  logic                       skid_full;
  logic                       wants_sample;
  logic                       take;
  logic [7:0]                 collect_count;
  logic                       input_open;
  logic                       ready_next;

  assign input_reset = core_reset[UNIT_INPUT];
  assign input_reset_ahead = core_reset_branch[UNIT_INPUT / (CORE_UNITS / 2)];

  // Port registers
  always_ff @(posedge core_clk) begin
    if (!input_reset) begin
      port_valid <= 1'b0;
      port_open <= 1'b0;
    end else begin
      port_valid <= burst_valid;
      port_open <= burst_ready;
    end
  end

  assign port_input = '{
    burst_start:   burst_start,
    burst_end:     burst_end,
    context_index: burst_context,
    x0_i:          burst_x0_i,
    x0_q:          burst_x0_q,
    x1_i:          burst_x1_i,
    x1_q:          burst_x1_q,
    y0_i:          burst_y0_i,
    y0_q:          burst_y0_q,
    y1_i:          burst_y1_i,
    y1_q:          burst_y1_q
  };

  for (genvar g = 0; g < 2; g++) begin : g_port
    logic        port_clk;
    logic [27:0] slice;

    brx_clock_gate u_gate_port (
      .clk       (core_clk),
      .enable    (burst_ready || !input_reset),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      slice <= port_input[28 * g +: 28];
    end

    assign port_beat[28 * g +: 28] = slice;
  end

  // Four-entry FIFO, head in entry 0
  assign push = port_valid && port_open;
  assign pop = advance && take;
  assign fifo_count_next = fifo_count + {2'd0, push} - {2'd0, pop};
  assign head = fifo[0];
  assign head_valid = fifo_count != 3'd0;

  always_ff @(posedge core_clk) begin
    if (!input_reset) begin
      fifo_count <= 3'd0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic        fill;
    logic        entry_clk_low;
    logic        entry_clk_high;
    beat_t       following;
    beat_t       entry_next;
    logic [27:0] entry_low;
    logic [27:0] entry_high;

    assign fill = push && fifo_count_next == 3'(i + 1);

    if (i + 1 < FIFO_DEPTH) begin : g_shift
      assign following = fifo[i + 1];
    end else begin : g_last
      assign following = fifo[i];
    end

    assign entry_next = fill ? port_beat : following;

    brx_clock_gate u_gate_entry_low (
      .clk       (core_clk),
      .enable    (pop || fill || !input_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk_low)
    );

    brx_clock_gate u_gate_entry_high (
      .clk       (core_clk),
      .enable    (pop || fill || !input_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk_high)
    );

    always_ff @(posedge entry_clk_low) begin
      entry_low <= entry_next[27:0];
    end

    always_ff @(posedge entry_clk_high) begin
      entry_high <= entry_next[55:28];
    end

    assign fifo[i] = {entry_high, entry_low};
  end

  // Decide ready one cycle ahead
  // Count the beat that the current ready may still let in, so that the FIFO
  // always has room for it, and let no more than 128 beats into collect.
  assign ready_next = input_reset_ahead && input_open
                      && {1'b0, fifo_count_next} + {3'd0, burst_ready} <= 4'd3
                      && {1'b0, collect_count} + {6'd0, fifo_count} + {8'd0, push}
                         + {8'd0, burst_ready} <= 9'd127;

  always_ff @(posedge core_clk) begin
    if (!input_reset) begin
      burst_ready <= 1'b0;
    end else begin
      burst_ready <= ready_next;
    end
  end

  // Stall
  // Every use of the stall is built from the root buffer's output, so that
  // synthesis cannot rebuild it from its inputs and each gate's enable cone
  // shows it.
  assign stall_decoded = skid_full || (wants_sample && !head_valid);

  brx_stall_buffer u_stall_buffer (
    .stall_in  (stall_decoded),
    .stall_out (stall)
  );

  assign advance = !stall;

  // Burst control

  brx_pkg::tag_t tag0;
  logic          step;
  logic          mark_last;
  logic          collect_slot;
  logic [6:0]    collect_address;
  logic          fft_slot;
  logic          fft_last;
  logic          fft_final_stage;
  logic          load_slot;
  logic [4:0]    load_step;
  logic          context_load;
  logic          read_slot;
  logic          capture_slot;
  logic          write_slot;
  logic [5:0]    context_index;
  logic          fft_entry;
  logic          snapshot_window;

  brx_burst_control u_burst_control (
    .clk             (core_clk),
    .rst_n           (core_reset[UNIT_CONTROL]),
    .scan_en         (scan_en),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_start      (head.burst_start),
    .head_end        (head.burst_end),
    .head_context    (head.context_index),
    .wants_sample    (wants_sample),
    .take            (take),
    .collect_count   (collect_count),
    .input_open      (input_open),
    .tag0            (tag0),
    .step            (step),
    .mark_last       (mark_last),
    .collect_slot    (collect_slot),
    .collect_address (collect_address),
    .fft_slot        (fft_slot),
    .fft_last        (fft_last),
    .fft_final_stage (fft_final_stage),
    .load_slot       (load_slot),
    .load_step       (load_step),
    .context_load    (context_load),
    .read_slot       (read_slot),
    .capture_slot    (capture_slot),
    .write_slot      (write_slot),
    .context_index   (context_index),
    .fft_entry       (fft_entry),
    .snapshot_window (snapshot_window)
  );

  // Configuration ring and registers

  logic                       ring_write;
  logic [7:0]                 ring_write_address;
  logic [15:0]                ring_write_data;
  logic [7:0]                 ring_read_address;
  logic [15:0]                ring_read_data;
  logic [2:0]                 kp_preamble;
  logic [2:0]                 ki_preamble;
  logic [2:0]                 kp_payload;
  logic [2:0]                 ki_payload;
  logic [3:0]                 mu_preamble;
  logic [3:0]                 mu_payload;
  logic [7:0]                 search_window;
  logic [TAP_COUNT-1:0][11:0] initial_tap_i;
  logic [TAP_COUNT-1:0][11:0] initial_tap_q;
  logic                       invalidate_apply;
  logic [63:0]                invalidate_mask;
  logic                       invalidate_all;

  brx_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset[0]),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_node_id   (ring_node_id),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .write_enable   (ring_write),
    .write_address  (ring_write_address),
    .write_data     (ring_write_data),
    .read_address   (ring_read_address),
    .read_data      (ring_read_data)
  );

  brx_config #(
    .TAPS (TAPS)
  ) u_config (
    .ring_clk         (ring_clk),
    .ring_rst_first_n (ring_reset_port),
    .ring_rst_n       (ring_reset[1]),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset[UNIT_CONFIG]),
    .scan_en          (scan_en),
    .advance          (advance),
    .write_enable     (ring_write),
    .write_address    (ring_write_address),
    .write_data       (ring_write_data),
    .read_address     (ring_read_address),
    .read_data        (ring_read_data),
    .fft_entry        (fft_entry),
    .snapshot_window  (snapshot_window),
    .kp_preamble      (kp_preamble),
    .ki_preamble      (ki_preamble),
    .kp_payload       (kp_payload),
    .ki_payload       (ki_payload),
    .mu_preamble      (mu_preamble),
    .mu_payload       (mu_payload),
    .search_window    (search_window),
    .initial_tap_i    (initial_tap_i),
    .initial_tap_q    (initial_tap_q),
    .invalidate_apply (invalidate_apply),
    .invalidate_mask  (invalidate_mask),
    .invalidate_all   (invalidate_all)
  );

  // Tone acquisition

  logic [15:0] tone_frequency;

  brx_tone_fft u_tone_fft (
    .clk             (core_clk),
    .rst_n           (core_reset[UNIT_FFT]),
    .scan_en         (scan_en),
    .advance         (advance),
    .collect_slot    (collect_slot),
    .collect_address (collect_address),
    .collect_x0_i    (head.x0_i),
    .collect_x0_q    (head.x0_q),
    .collect_x1_i    (head.x1_i),
    .collect_x1_q    (head.x1_q),
    .fft_slot        (fft_slot),
    .fft_last        (fft_last),
    .fft_final_stage (fft_final_stage),
    .load_slot       (load_slot),
    .load_step       (load_step),
    .search_window   (search_window),
    .tone_frequency  (tone_frequency)
  );

  // Context store

  logic [TAP_COUNT-1:0][11:0] load_tap_i;
  logic [TAP_COUNT-1:0][11:0] load_tap_q;
  logic [15:0]                load_phase;
  logic [TAP_COUNT-1:0][11:0] tap_i;
  logic [TAP_COUNT-1:0][11:0] tap_q;
  logic [15:0]                nco_phase;
  logic [15:0]                base_frequency;
  logic [19:0]                integrator;

  brx_context_store #(
    .TAPS (TAPS)
  ) u_context_store (
    .clk              (core_clk),
    .rst_n            (core_reset[UNIT_CONTEXT]),
    .scan_en          (scan_en),
    .advance          (advance),
    .context_index    (context_index),
    .read_slot        (read_slot),
    .capture_slot     (capture_slot),
    .write_slot       (write_slot),
    .fft_entry        (fft_entry),
    .invalidate_apply (invalidate_apply),
    .invalidate_mask  (invalidate_mask),
    .invalidate_all   (invalidate_all),
    .initial_tap_i    (initial_tap_i),
    .initial_tap_q    (initial_tap_q),
    .save_tap_i       (tap_i),
    .save_tap_q       (tap_q),
    .save_frequency   (base_frequency),
    .save_integrator  (integrator),
    .save_phase       (nco_phase),
    .load_tap_i       (load_tap_i),
    .load_tap_q       (load_tap_q),
    .load_phase       (load_phase)
  );

  // Carrier recovery and equalizer pipeline

  logic [9:0]                 sin0;
  logic [9:0]                 cos0;
  logic [9:0]                 sin1;
  logic [9:0]                 cos1;
  logic [15:0]                correction;
  brx_pkg::tag_t              tag2;
  brx_pkg::tag_t              tag5;
  brx_pkg::tag_t              tag6;
  logic [7:0]                 rotated_x0_i;
  logic [7:0]                 rotated_x0_q;
  logic [7:0]                 rotated_x1_i;
  logic [7:0]                 rotated_x1_q;
  logic [7:0]                 rotated_y0_i;
  logic [7:0]                 rotated_y0_q;
  logic [7:0]                 rotated_y1_i;
  logic [7:0]                 rotated_y1_q;
  logic [TAP_COUNT-1:0][7:0]  rounded_tap_i;
  logic [TAP_COUNT-1:0][7:0]  rounded_tap_q;
  logic [19:0]                sum_x_i;
  logic [19:0]                sum_x_q;
  logic [19:0]                sum_y_i;
  logic [19:0]                sum_y_q;
  logic [TAPS-1:0][7:0]       line_x_i;
  logic [TAPS-1:0][7:0]       line_x_q;
  logic [TAPS-1:0][7:0]       line_y_i;
  logic [TAPS-1:0][7:0]       line_y_q;
  logic [7:0]                 soft_x_i;
  logic [7:0]                 soft_x_q;
  logic [7:0]                 soft_y_i;
  logic [7:0]                 soft_y_q;
  logic [8:0]                 error_x_i;
  logic [8:0]                 error_x_q;
  logic [8:0]                 error_y_i;
  logic [8:0]                 error_y_q;
  logic [10:0]                phase_error;

  brx_nco u_nco (
    .clk            (core_clk),
    .rst_n          (core_reset[UNIT_NCO]),
    .scan_en        (scan_en),
    .advance        (advance),
    .step           (step),
    .load           (context_load),
    .load_phase     (load_phase),
    .load_frequency (tone_frequency),
    .correction     (correction),
    .sin0           (sin0),
    .cos0           (cos0),
    .sin1           (sin1),
    .cos1           (cos1),
    .phase          (nco_phase),
    .base_frequency (base_frequency)
  );

  brx_derotator u_derotator (
    .clk          (core_clk),
    .rst_n        (core_reset[UNIT_DEROTATOR]),
    .scan_en      (scan_en),
    .advance      (advance),
    .tag0         (tag0),
    .mark_last    (mark_last),
    .sample_x0_i  (head.x0_i),
    .sample_x0_q  (head.x0_q),
    .sample_x1_i  (head.x1_i),
    .sample_x1_q  (head.x1_q),
    .sample_y0_i  (head.y0_i),
    .sample_y0_q  (head.y0_q),
    .sample_y1_i  (head.y1_i),
    .sample_y1_q  (head.y1_q),
    .sin0         (sin0),
    .cos0         (cos0),
    .sin1         (sin1),
    .cos1         (cos1),
    .tag2         (tag2),
    .rotated_x0_i (rotated_x0_i),
    .rotated_x0_q (rotated_x0_q),
    .rotated_x1_i (rotated_x1_i),
    .rotated_x1_q (rotated_x1_q),
    .rotated_y0_i (rotated_y0_i),
    .rotated_y0_q (rotated_y0_q),
    .rotated_y1_i (rotated_y1_i),
    .rotated_y1_q (rotated_y1_q)
  );

  brx_equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk          (core_clk),
    .rst_n        (core_reset[UNIT_EQUALIZER]),
    .scan_en      (scan_en),
    .advance      (advance),
    .tag2         (tag2),
    .rotated_x0_i (rotated_x0_i),
    .rotated_x0_q (rotated_x0_q),
    .rotated_x1_i (rotated_x1_i),
    .rotated_x1_q (rotated_x1_q),
    .rotated_y0_i (rotated_y0_i),
    .rotated_y0_q (rotated_y0_q),
    .rotated_y1_i (rotated_y1_i),
    .rotated_y1_q (rotated_y1_q),
    .tap_i        (rounded_tap_i),
    .tap_q        (rounded_tap_q),
    .tag5         (tag5),
    .sum_x_i      (sum_x_i),
    .sum_x_q      (sum_x_q),
    .sum_y_i      (sum_y_i),
    .sum_y_q      (sum_y_q),
    .line_x_i     (line_x_i),
    .line_x_q     (line_x_q),
    .line_y_i     (line_y_i),
    .line_y_q     (line_y_q)
  );

  brx_slicer u_slicer (
    .clk         (core_clk),
    .rst_n       (core_reset[UNIT_SLICER]),
    .scan_en     (scan_en),
    .advance     (advance),
    .tag5        (tag5),
    .sum_x_i     (sum_x_i),
    .sum_x_q     (sum_x_q),
    .sum_y_i     (sum_y_i),
    .sum_y_q     (sum_y_q),
    .load        (context_load),
    .tag6        (tag6),
    .soft_x_i    (soft_x_i),
    .soft_x_q    (soft_x_q),
    .soft_y_i    (soft_y_i),
    .soft_y_q    (soft_y_q),
    .error_x_i   (error_x_i),
    .error_x_q   (error_x_q),
    .error_y_i   (error_y_i),
    .error_y_q   (error_y_q),
    .phase_error (phase_error)
  );

  brx_carrier_pll u_carrier_pll (
    .clk         (core_clk),
    .rst_n       (core_reset[UNIT_PLL]),
    .scan_en     (scan_en),
    .advance     (advance),
    .tag6        (tag6),
    .phase_error (phase_error),
    .load        (context_load),
    .kp_preamble (kp_preamble),
    .ki_preamble (ki_preamble),
    .kp_payload  (kp_payload),
    .ki_payload  (ki_payload),
    .correction  (correction),
    .integrator  (integrator)
  );

  brx_lms_update #(
    .TAPS (TAPS)
  ) u_lms_update (
    .clk           (core_clk),
    .rst_n         (core_reset[UNIT_LMS]),
    .scan_en       (scan_en),
    .advance       (advance),
    .tag6          (tag6),
    .error_x_i     (error_x_i),
    .error_x_q     (error_x_q),
    .error_y_i     (error_y_i),
    .error_y_q     (error_y_q),
    .line_x_i      (line_x_i),
    .line_x_q      (line_x_q),
    .line_y_i      (line_y_i),
    .line_y_q      (line_y_q),
    .mu_preamble   (mu_preamble),
    .mu_payload    (mu_payload),
    .load          (context_load),
    .load_tap_i    (load_tap_i),
    .load_tap_q    (load_tap_q),
    .tap_i         (tap_i),
    .tap_q         (tap_q),
    .rounded_tap_i (rounded_tap_i),
    .rounded_tap_q (rounded_tap_q)
  );

  // Symbol output

  brx_output u_output (
    .clk         (core_clk),
    .rst_n       (core_reset[UNIT_OUTPUT]),
    .rst_ahead_n (core_reset_branch[UNIT_OUTPUT / (CORE_UNITS / 2)]),
    .scan_en     (scan_en),
    .advance     (advance),
    .tag6        (tag6),
    .soft_x_i    (soft_x_i),
    .soft_x_q    (soft_x_q),
    .soft_y_i    (soft_y_i),
    .soft_y_q    (soft_y_q),
    .sym_ready   (sym_ready),
    .sym_valid   (sym_valid),
    .sym_x_i     (sym_x_i),
    .sym_x_q     (sym_x_q),
    .sym_y_i     (sym_y_i),
    .sym_y_q     (sym_y_q),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .sym_context (sym_context),
    .skid_full   (skid_full)
  );

  assign scan_out = 16'd0;

endmodule
