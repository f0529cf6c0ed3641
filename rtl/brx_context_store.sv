// Context store
module brx_context_store #(
  parameter int TAPS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     advance,
  input  logic [5:0]               context_index,
  input  logic                     read_slot,
  input  logic                     capture_slot,
  input  logic                     write_slot,
  input  logic                     fft_entry,
  input  logic                     invalidate_apply,
  input  logic [63:0]              invalidate_mask,
  input  logic                     invalidate_all,
  input  logic [4*TAPS-1:0][11:0]  initial_tap_i,
  input  logic [4*TAPS-1:0][11:0]  initial_tap_q,
  input  logic [4*TAPS-1:0][11:0]  save_tap_i,
  input  logic [4*TAPS-1:0][11:0]  save_tap_q,
  input  logic [15:0]              save_frequency,
  input  logic [19:0]              save_integrator,
  input  logic [15:0]              save_phase,
  output logic [4*TAPS-1:0][11:0]  load_tap_i,
  output logic [4*TAPS-1:0][11:0]  load_tap_q,
  output logic [15:0]              load_phase
);

  localparam int HALF_COUNT = 2 * TAPS;
  localparam int TAP_BITS = 24 * HALF_COUNT;
  localparam int FREQUENCY_LOW = TAP_BITS;
  localparam int PHASE_LOW = TAP_BITS + 16;
  localparam int INTEGRATOR_LOW = TAP_BITS;
  localparam int WORD0_BITS = TAP_BITS + 32;
  localparam int WORD1_BITS = TAP_BITS + 20;
  localparam int STAGE_BITS = WORD0_BITS + WORD1_BITS;
  localparam int STAGE_GATES = (STAGE_BITS + 31) / 32;

  logic [63:0]           valid;
  logic                  read_pending;
  logic                  context_valid;
  // The macro columns above each word read as zero and are not used
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0]          read_word0;
  logic [255:0]          read_word1;
  // verilator lint_on UNUSEDSIGNAL
  logic [WORD0_BITS-1:0] initial_word0;
  logic [WORD1_BITS-1:0] initial_word1;
  logic [WORD0_BITS-1:0] save_word0;
  logic [WORD1_BITS-1:0] save_word1;
  logic [WORD0_BITS-1:0] stage_word0;
  logic [WORD1_BITS-1:0] stage_word1;
  logic [STAGE_BITS-1:0] stage_next;
  logic [STAGE_BITS-1:0] stage_word;
  logic                  ram_enable;
  logic [15:0]           saved_frequency;

  // Memories, X outputs in u_context_ram0 and Y outputs in u_context_ram1
  assign ram_enable = rst_n && advance && (read_slot || write_slot);
  assign stage_word0 = stage_word[WORD0_BITS-1:0];
  assign stage_word1 = stage_word[WORD0_BITS +: WORD1_BITS];

  brx_sram_64x256 u_context_ram0 (
    .scan_en    (scan_en),
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_slot),
    .address    (context_index),
    .write_data (256'(stage_word0)),
    .read_data  (read_word0)
  );

  brx_sram_64x256 u_context_ram1 (
    .scan_en    (scan_en),
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_slot),
    .address    (context_index),
    .write_data (256'(stage_word1)),
    .read_data  (read_word1)
  );

  // Assemble the initial and the saved words
  assign saved_frequency = save_frequency + {{2{save_integrator[19]}}, save_integrator[19:6]};

  always_comb begin
    initial_word0 = '0;
    initial_word1 = '0;
    save_word0 = '0;
    save_word1 = '0;
    for (int i = 0; i < HALF_COUNT; i++) begin
      initial_word0[24 * i +: 12] = initial_tap_i[i];
      initial_word0[24 * i + 12 +: 12] = initial_tap_q[i];
      initial_word1[24 * i +: 12] = initial_tap_i[HALF_COUNT + i];
      initial_word1[24 * i + 12 +: 12] = initial_tap_q[HALF_COUNT + i];
      save_word0[24 * i +: 12] = save_tap_i[i];
      save_word0[24 * i + 12 +: 12] = save_tap_q[i];
      save_word1[24 * i +: 12] = save_tap_i[HALF_COUNT + i];
      save_word1[24 * i + 12 +: 12] = save_tap_q[HALF_COUNT + i];
    end
    save_word0[FREQUENCY_LOW +: 16] = saved_frequency;
    save_word0[PHASE_LOW +: 16] = save_phase;
    save_word1[INTEGRATOR_LOW +: 20] = save_integrator;
  end

  // Staging register, shared by load and save
  assign context_valid = valid[context_index];
  assign stage_next = capture_slot ? {save_word1, save_word0}
                    : context_valid ? {read_word1[WORD1_BITS-1:0], read_word0[WORD0_BITS-1:0]}
                    : {initial_word1, initial_word0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (advance) begin
      read_pending <= read_slot;
    end
  end

  for (genvar g = 0; g < STAGE_GATES; g++) begin : g_stage
    localparam int LOW = 32 * g;
    localparam int WIDTH = STAGE_BITS - LOW < 32 ? STAGE_BITS - LOW : 32;
    logic             stage_clk;
    logic [WIDTH-1:0] slice;

    brx_clock_gate u_gate_stage (
      .clk       (clk),
      .enable    ((advance && (read_pending || capture_slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      slice <= stage_next[LOW +: WIDTH];
    end

    assign stage_word[LOW +: WIDTH] = slice;
  end

  // Load values
  always_comb begin
    for (int i = 0; i < HALF_COUNT; i++) begin
      load_tap_i[i] = stage_word0[24 * i +: 12];
      load_tap_q[i] = stage_word0[24 * i + 12 +: 12];
      load_tap_i[HALF_COUNT + i] = stage_word1[24 * i +: 12];
      load_tap_q[HALF_COUNT + i] = stage_word1[24 * i + 12 +: 12];
    end
  end

  assign load_phase = stage_word0[PHASE_LOW +: 16];

  // Cancel the save of a burst whose own snapshot invalidated its context
  // The snapshot applies invalidates before the load, and the invalidate must
  // still win over this burst's save.
  logic save_cancelled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_cancelled <= 1'b0;
    end else if (fft_entry) begin
      save_cancelled <= 1'b0;
    end else if (invalidate_apply) begin
      save_cancelled <= invalidate_all || invalidate_mask[context_index];
    end
  end

  // Valid bits
  logic [63:0] valid_next;

  always_comb begin
    valid_next = valid;
    if (write_slot && !save_cancelled) begin
      valid_next[context_index] = 1'b1;
    end
    if (invalidate_apply) begin
      valid_next = invalidate_all ? 64'd0 : valid_next & ~invalidate_mask;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_valid
    logic        valid_clk;
    logic [31:0] slice;

    brx_clock_gate u_gate_valid (
      .clk       (clk),
      .enable    ((advance && (write_slot || invalidate_apply)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (valid_clk)
    );

    always_ff @(posedge valid_clk) begin
      if (!rst_n) begin
        slice <= 32'd0;
      end else begin
        slice <= valid_next[32 * g +: 32];
      end
    end

    assign valid[32 * g +: 32] = slice;
  end

endmodule
