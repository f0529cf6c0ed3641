// Symbol output and skid buffer
module brx_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_ahead_n,
  input  logic            scan_en,
  input  logic            advance,
  input  brx_pkg::tag_t   tag6,
  input  logic [7:0]      soft_x_i,
  input  logic [7:0]      soft_x_q,
  input  logic [7:0]      soft_y_i,
  input  logic [7:0]      soft_y_q,
  input  logic            sym_ready,
  output logic            sym_valid,
  output logic [7:0]      sym_x_i,
  output logic [7:0]      sym_x_q,
  output logic [7:0]      sym_y_i,
  output logic [7:0]      sym_y_q,
  output logic            sym_first,
  output logic            sym_last,
  output logic [5:0]      sym_context,
  output logic            skid_full
);

  typedef struct packed {
    logic       first;
    logic       last;
    logic [5:0] context_index;
    logic [7:0] x_i;
    logic [7:0] x_q;
    logic [7:0] y_i;
    logic [7:0] y_q;
  } symbol_t;

  symbol_t    incoming;
  symbol_t    offered;
  symbol_t    skid_first;
  symbol_t    skid_second;
  logic [1:0] skid_count;
  logic       arriving;
  logic       valid_taken;
  logic       valid_waiting;
  logic       valid_next;
  logic [1:0] count_taken;
  logic [1:0] count_waiting;
  logic [1:0] count_next;
  symbol_t    offered_taken;
  symbol_t    offered_waiting;
  symbol_t    offered_next;
  symbol_t    skid_first_taken;
  symbol_t    skid_first_waiting;
  symbol_t    skid_first_next;
  symbol_t    skid_second_taken;
  symbol_t    skid_second_waiting;
  symbol_t    skid_second_next;
  logic       offered_clk;
  logic       skid_clk;

  // Payload symbols leave S6 at an advancing edge
  assign arriving = advance && tag6.valid && tag6.phase == brx_pkg::PHASE_PAYLOAD;
  assign incoming = '{
    first:         tag6.first,
    last:          tag6.last,
    context_index: tag6.context_index,
    x_i:           soft_x_i,
    x_q:           soft_x_q,
    y_i:           soft_y_i,
    y_q:           soft_y_q
  };

  // Both next states are built from registers and early inputs, and
  // sym_ready only picks one in front of each register. The synchronous
  // reset is folded into both, so that the select stays the last gate.
  // sym_valid falls at the reset's branch stage, one edge before the rest of
  // the unit resets, so that no symbol is taken as the reset acts.

  // Next state when the offered symbol is taken or none is offered
  always_comb begin
    valid_taken = skid_count != 2'd0 || arriving;
    count_taken = skid_count;
    offered_taken = offered;
    skid_first_taken = skid_count == 2'd2 ? skid_second : incoming;
    skid_second_taken = incoming;
    if (skid_count != 2'd0) begin
      count_taken = skid_count - 2'd1 + {1'b0, arriving};
      offered_taken = skid_first;
    end else if (arriving) begin
      offered_taken = incoming;
    end
    if (!rst_n) begin
      valid_taken = 1'b0;
      count_taken = 2'd0;
      offered_taken = '0;
    end
    if (!rst_ahead_n) begin
      valid_taken = 1'b0;
    end
  end

  // Next state when sym_ready is low. The skid entries have no reset, so
  // they keep shifting under sym_valid in reset as they always did.
  always_comb begin
    valid_waiting = valid_taken;
    count_waiting = count_taken;
    offered_waiting = offered_taken;
    skid_first_waiting = skid_first_taken;
    skid_second_waiting = skid_second_taken;
    if (sym_valid) begin
      skid_first_waiting = arriving && skid_count == 2'd0 ? incoming : skid_first;
      skid_second_waiting = arriving && skid_count != 2'd0 ? incoming : skid_second;
    end
    if (sym_valid && rst_n) begin
      valid_waiting = rst_ahead_n;
      count_waiting = skid_count + {1'b0, arriving};
      offered_waiting = offered;
    end
  end

  // Select on sym_ready
  brx_ready_select #(.WIDTH(1)) u_select_valid (
    .ready    (sym_ready),
    .taken    (valid_taken),
    .waiting  (valid_waiting),
    .selected (valid_next)
  );

  brx_ready_select #(.WIDTH(2)) u_select_count (
    .ready    (sym_ready),
    .taken    (count_taken),
    .waiting  (count_waiting),
    .selected (count_next)
  );

  brx_ready_select #(.WIDTH($bits(symbol_t))) u_select_offered (
    .ready    (sym_ready),
    .taken    (offered_taken),
    .waiting  (offered_waiting),
    .selected (offered_next)
  );

  brx_ready_select #(.WIDTH($bits(symbol_t))) u_select_skid_first (
    .ready    (sym_ready),
    .taken    (skid_first_taken),
    .waiting  (skid_first_waiting),
    .selected (skid_first_next)
  );

  brx_ready_select #(.WIDTH($bits(symbol_t))) u_select_skid_second (
    .ready    (sym_ready),
    .taken    (skid_second_taken),
    .waiting  (skid_second_waiting),
    .selected (skid_second_next)
  );

  // Valid and occupancy
  always_ff @(posedge clk) begin
    sym_valid <= valid_next;
    skid_count <= count_next;
  end

  // Offered symbol
  brx_clock_gate u_gate_offered (
    .clk       (clk),
    .enable    (sym_valid || skid_count != 2'd0 || arriving || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (offered_clk)
  );

  always_ff @(posedge offered_clk) begin
    offered <= offered_next;
  end

  // Skid entries, oldest first
  brx_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_count != 2'd0 || arriving || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_first <= skid_first_next;
    skid_second <= skid_second_next;
  end

  assign skid_full = skid_count == 2'd2;

  assign sym_first = offered.first;
  assign sym_last = offered.last;
  assign sym_context = offered.context_index;
  assign sym_x_i = offered.x_i;
  assign sym_x_q = offered.x_q;
  assign sym_y_i = offered.y_i;
  assign sym_y_q = offered.y_q;

endmodule
