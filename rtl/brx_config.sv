// Configuration registers and snapshot transfer
module brx_config #(
  parameter int TAPS = 2
) (
  input  logic                         ring_clk,
  input  logic                         ring_rst_first_n,
  input  logic                         ring_rst_n,
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         advance,

  input  logic                         write_enable,
  input  logic [7:0]                   write_address,
  // Bits 15:12 of a written value are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                  write_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]                   read_address,
  output logic [15:0]                  read_data,

  input  logic                         fft_entry,
  input  logic                         snapshot_window,
  output logic [2:0]                   kp_preamble,
  output logic [2:0]                   ki_preamble,
  output logic [2:0]                   kp_payload,
  output logic [2:0]                   ki_payload,
  output logic [3:0]                   mu_preamble,
  output logic [3:0]                   mu_payload,
  output logic [7:0]                   search_window,
  output logic [4*TAPS-1:0][11:0]      initial_tap_i,
  output logic [4*TAPS-1:0][11:0]      initial_tap_q,
  output logic                         invalidate_apply,
  output logic [63:0]                  invalidate_mask,
  output logic                         invalidate_all
);

  localparam int TAP_COUNT = 4 * TAPS;

  typedef struct packed {
    logic [2:0] kp_preamble;
    logic [2:0] ki_preamble;
    logic [2:0] kp_payload;
    logic [2:0] ki_payload;
    logic [3:0] mu_preamble;
    logic [3:0] mu_payload;
    logic [7:0] search_window;
  } loop_settings_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  address;
    logic [11:0] data;
  } queued_write_t;

  localparam loop_settings_t DEFAULT_SETTINGS = '{
    kp_preamble:   3'd1,
    ki_preamble:   3'd0,
    kp_payload:    3'd1,
    ki_payload:    3'd0,
    mu_preamble:   4'd6,
    mu_payload:    4'd9,
    search_window: 8'h18
  };

  // Reset taps, 1024 on tap 1 of hxx and hyy
  function automatic logic [TAP_COUNT-1:0][11:0] default_tap_i();
    logic [TAP_COUNT-1:0][11:0] taps;
    taps = '0;
    taps[1] = 12'd1024;
    taps[3 * TAPS + 1] = 12'd1024;
    return taps;
  endfunction

  localparam logic [TAP_COUNT-1:0][11:0] DEFAULT_TAP_I = default_tap_i();

  // Register as read back after a write of its low 12 bits
  function automatic logic [15:0] register_view(logic [7:0] address, logic [11:0] value);
    case (address)
      8'h01, 8'h02: return {9'd0, value[6:4], 1'b0, value[2:0]};
      8'h03, 8'h04: return {12'd0, value[3:0] == 4'd0 ? 4'd1 : value[3:0]};
      8'h05: return {8'd0, value[7:0]};
      default: begin
        if (address[7:5] == 3'b001 && 32'(address[4:1]) < TAP_COUNT) begin
          return {{4{value[11]}}, value};
        end
        return 16'd0;
      end
    endcase
  endfunction

  // Ring side

  loop_settings_t              settings;
  logic [TAP_COUNT-1:0][11:0]  tap_i;
  logic [TAP_COUNT-1:0][11:0]  tap_q;
  logic [63:0]                 pending_mask;
  logic                        pending_all;
  logic                        ring_rst_second_n;
  logic                        request_sync;
  logic                        taken_sync;
  logic                        acknowledge;
  logic                        grant;
  logic                        release_edge;
  logic                        held;

  logic                        queue_push;
  logic                        queue_pop;
  logic                        queue_full;
  logic                        direct_write;
  logic                        apply_write;
  logic [7:0]                  apply_address;
  logic [11:0]                 apply_data;
  logic                        settings_write;
  logic                        invalidate_write;
  logic [63:0]                 set_mask;
  logic                        set_all;
  logic [3:0]                  written_mu;

  // Answer the core's request
  // The acknowledge clears at the first reset stage, and no grant is made
  // until every stage has ended, so that the core has decided before the
  // registers are reset.
  logic request;
  logic taken;

  // Follow the second reset stage
  always_ff @(posedge ring_clk) begin
    ring_rst_second_n <= ring_rst_first_n;
  end

  brx_sync u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  brx_sync u_taken_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (taken),
    .data_out (taken_sync)
  );

  assign grant = request_sync && !acknowledge && ring_rst_first_n && ring_rst_second_n && ring_rst_n;
  assign release_edge = acknowledge && !request_sync;
  assign held = grant || (acknowledge && request_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_first_n) begin
      acknowledge <= 1'b0;
    end else if (grant) begin
      acknowledge <= 1'b1;
    end else if (release_edge) begin
      acknowledge <= 1'b0;
    end
  end

  // Write queue
  // Writes wait here while the registers are held for the core, and keep
  // their order behind any write still queued.
  queued_write_t [1:0] queue;
  queued_write_t [1:0] queue_next;
  queued_write_t       incoming;

  assign incoming = '{valid: 1'b1, address: write_address, data: write_data[11:0]};
  assign queue_full = queue[1].valid;
  assign queue_pop = queue[0].valid && !held;
  assign queue_push = write_enable && (held || queue[0].valid);
  assign direct_write = write_enable && !held && !queue[0].valid;

  always_comb begin
    queue_next = queue;
    if (queue_pop) begin
      queue_next[0] = queue[1];
      queue_next[1] = '0;
    end
    if (queue_push) begin
      if (queue_next[0].valid) begin
        queue_next[1] = incoming;
      end else begin
        queue_next[0] = incoming;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic          queue_clk;
    queued_write_t entry;

    brx_clock_gate u_gate_queue (
      .clk       (ring_clk),
      .enable    (queue_push || queue_pop || !ring_rst_n),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!ring_rst_n) begin
        entry <= '0;
      end else begin
        entry <= queue_next[e];
      end
    end

    assign queue[e] = entry;
  end

  // Decode the write that reaches the registers
  assign apply_write = queue_pop || direct_write;
  assign apply_address = queue[0].valid ? queue[0].address : write_address;
  assign apply_data = queue[0].valid ? queue[0].data : write_data[11:0];

  assign settings_write = apply_write && apply_address >= 8'h01 && apply_address <= 8'h05;
  assign invalidate_write = apply_write && apply_address == 8'h06;
  assign set_all = invalidate_write && apply_data[8];
  assign set_mask = invalidate_write && !apply_data[8] ? 64'd1 << apply_data[5:0] : 64'd0;
  assign written_mu = apply_data[3:0] == 4'd0 ? 4'd1 : apply_data[3:0];

  // Loop settings registers
  logic settings_clk;

  brx_clock_gate u_gate_settings (
    .clk       (ring_clk),
    .enable    (settings_write || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!ring_rst_n) begin
      settings <= DEFAULT_SETTINGS;
    end else begin
      case (apply_address)
        8'h01: begin
          settings.kp_preamble <= apply_data[2:0];
          settings.ki_preamble <= apply_data[6:4];
        end
        8'h02: begin
          settings.kp_payload <= apply_data[2:0];
          settings.ki_payload <= apply_data[6:4];
        end
        8'h03: settings.mu_preamble <= written_mu;
        8'h04: settings.mu_payload <= written_mu;
        default: settings.search_window <= apply_data[7:0];
      endcase
    end
  end

  // Tap registers, one gate per tap
  for (genvar i = 0; i < TAP_COUNT; i++) begin : g_tap
    logic        tap_select;
    logic        tap_clk;
    logic [11:0] real_part;
    logic [11:0] imaginary_part;

    assign tap_select = apply_write && apply_address[7:1] == 7'h10 + 7'(i);

    brx_clock_gate u_gate_tap (
      .clk       (ring_clk),
      .enable    (tap_select || !ring_rst_n),
      .scan_en   (scan_en),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!ring_rst_n) begin
        real_part <= DEFAULT_TAP_I[i];
        imaginary_part <= 12'd0;
      end else if (apply_address[0]) begin
        imaginary_part <= apply_data;
      end else begin
        real_part <= apply_data;
      end
    end

    assign tap_i[i] = real_part;
    assign tap_q[i] = imaginary_part;
  end

  // Read back, with the newest queued write to the address in front
  logic [11:0] stored_value;
  logic [11:0] queued_value;
  logic        queued_hit;

  always_comb begin
    stored_value = 12'd0;
    case (read_address)
      8'h01: stored_value = {5'd0, settings.ki_preamble, 1'b0, settings.kp_preamble};
      8'h02: stored_value = {5'd0, settings.ki_payload, 1'b0, settings.kp_payload};
      8'h03: stored_value = {8'd0, settings.mu_preamble};
      8'h04: stored_value = {8'd0, settings.mu_payload};
      8'h05: stored_value = {4'd0, settings.search_window};
      default: begin
        if (read_address[7:5] == 3'b001 && 32'(read_address[4:1]) < TAP_COUNT) begin
          stored_value = read_address[0] ? tap_q[read_address[4:1]] : tap_i[read_address[4:1]];
        end
      end
    endcase
  end

  assign queued_hit = (queue[1].valid && queue[1].address == read_address)
                      || (queue[0].valid && queue[0].address == read_address);
  assign queued_value = queue[1].valid && queue[1].address == read_address ? queue[1].data
                                                                           : queue[0].data;
  assign read_data = register_view(read_address, queued_hit ? queued_value : stored_value);

  // Pending invalidates
  // The core's take clears them at the release edge, and a set at that edge
  // wins and waits for the next snapshot.
  logic        pending_clear;
  logic [64:0] pending_next;
  logic [64:0] pending_word;

  assign pending_clear = release_edge && taken_sync;
  assign pending_next = pending_clear ? {set_all, set_mask}
                                      : {pending_all | set_all, pending_mask | set_mask};

  for (genvar g = 0; g < 2; g++) begin : g_pending
    localparam int LOW = 32 * g;
    localparam int WIDTH = g == 0 ? 32 : 33;
    logic             pending_clk;
    logic [WIDTH-1:0] slice;

    brx_clock_gate u_gate_pending (
      .clk       (ring_clk),
      .enable    (invalidate_write || pending_clear || !ring_rst_n),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (!ring_rst_n) begin
        slice <= '0;
      end else begin
        slice <= pending_next[LOW +: WIDTH];
      end
    end

    assign pending_word[LOW +: WIDTH] = slice;
  end

  assign {pending_all, pending_mask} = pending_word;

  // Check that the queue has room for every write
  queue_room: assert property (@(posedge ring_clk) disable iff (!ring_rst_n) !(queue_push && queue_full))
    else $error("configuration write queue written while full");

  // Check that the queue has emptied four edges after the release
  queue_drain: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                                $past(release_edge, 5) |-> acknowledge || !queue[0].valid)
    else $error("configuration write queue not empty four edges after the release");

  // Check that no grant is made while a reset stage is asserted
  grant_out_of_reset: assert property (@(posedge ring_clk) $rose(acknowledge)
                                       |-> $past(ring_rst_first_n && ring_rst_second_n && ring_rst_n))
    else $error("snapshot granted during a ring reset");

  // Check that registers and pending bits stay still while granted
  hold_still: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                               acknowledge |-> $stable({settings, tap_i, tap_q}) && $stable(pending_word))
    else $error("configuration registers or pending invalidates changed while held for the core");

  // Check that the acknowledge falls within four edges of the grant
  hold_bound: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                               $past(acknowledge, 4) && !$past(acknowledge, 5) |-> !acknowledge)
    else $error("registers held for more than four ring_clk edges after the grant");

  // Check that a written invalidate is pending after its edge
  // This covers a set at the release edge, which must win over the clear.
  invalidate_set: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                                   $past(ring_rst_n && invalidate_write)
                                   |-> (pending_word & $past({set_all, set_mask})) == $past({set_all, set_mask}))
    else $error("a written invalidate is not pending");

  // Check that pending bits clear only at the release of a taken snapshot
  pending_kept: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
                                 $past(ring_rst_n && !(release_edge && taken_sync))
                                 |-> ($past(pending_word) & ~pending_word) == '0)
    else $error("pending invalidates cleared without a taken snapshot");

  // Core side

  logic acknowledge_sync;
  logic drop;
  logic raise;
  logic raise_pending;
  logic raise_late;
  logic waiting;
  logic decide;
  logic take;

  brx_sync u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Request a snapshot as the burst enters the FFT
  // Each attempt is decided once, at the first edge that sees the
  // acknowledge. A taken request falls two cycles after taken rises, so that
  // the ring side sees taken first.
  assign raise = fft_entry && !acknowledge_sync && !taken;
  assign waiting = request && !taken && !drop;
  assign decide = waiting && acknowledge_sync;
  assign take = decide && snapshot_window && advance;

  // Raise a blocked request once the last attempt has closed
  // After a ring reset the grant of an older attempt can still be closing as
  // a burst enters the FFT. The entry then cannot raise the request, so it is
  // raised as soon as the acknowledge has fallen, while the burst is still in
  // FFT stages 0 to 6.
  assign raise_late = raise_pending && !acknowledge_sync && !taken && snapshot_window;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      raise_pending <= 1'b0;
    end else if (fft_entry) begin
      raise_pending <= acknowledge_sync || taken;
    end else if (raise_late || !snapshot_window) begin
      raise_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      taken <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (raise || raise_late) begin
        request <= 1'b1;
      end else if (drop || (decide && !take)) begin
        request <= 1'b0;
      end
      if (take) begin
        taken <= 1'b1;
      end else if (!acknowledge_sync) begin
        taken <= 1'b0;
      end
      drop <= taken && request;
    end
  end

  // Check that each attempt is decided within seven cycles of the acknowledge
  decision_bound: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                   !(waiting && $past(waiting && acknowledge_sync, 7)))
    else $error("snapshot attempt undecided seven cycles after the acknowledge");

  // Check that each burst entering the FFT has a request
  // A ring reset can leave an attempt undecided at the next entry. Its
  // request then stays high for the new burst. An entry that sees the
  // acknowledge or taken still high leaves the raise pending instead.
  request_at_entry: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                     fft_entry |=> (request && !$past(request))
                                                   || (request && $past(waiting && !acknowledge_sync))
                                                   || (raise_pending && $past(acknowledge_sync || taken)))
    else $error("a burst entered the FFT without raising the request");

  // Check that a pending raise is served before FFT stage 7
  raise_in_window: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                    raise_pending |-> snapshot_window)
    else $error("a pending request was not raised before FFT stage 7");

  request_only_at_entry: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                          $rose(request) |-> $past(fft_entry || raise_late))
    else $error("the request rose at an edge that neither enters the FFT nor serves a pending raise");

  // Check that the request falls two cycles after taken rises
  taken_lead: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                               $past(taken, 2) && !$past(taken, 3) |-> $past(request) && !request)
    else $error("the request did not fall two cycles after taken rose");

  // Active configuration
  // The ring side holds its registers and pending bits still from the grant
  // until it sees the request fall, so they are copied here directly.
  localparam int ACTIVE_BITS = $bits(loop_settings_t) + 24 * TAP_COUNT;
  localparam int ACTIVE_GATES = (ACTIVE_BITS + 31) / 32;
  localparam logic [ACTIVE_BITS-1:0] DEFAULT_ACTIVE = {DEFAULT_SETTINGS, DEFAULT_TAP_I,
                                                       {(12 * TAP_COUNT){1'b0}}};

  logic [ACTIVE_BITS-1:0] snapshot_word;
  logic [ACTIVE_BITS-1:0] active_word;
  loop_settings_t         active_settings;

  assign snapshot_word = {settings, tap_i, tap_q};

  for (genvar g = 0; g < ACTIVE_GATES; g++) begin : g_active
    localparam int LOW = 32 * g;
    localparam int WIDTH = ACTIVE_BITS - LOW < 32 ? ACTIVE_BITS - LOW : 32;
    logic             active_clk;
    logic [WIDTH-1:0] slice;

    brx_clock_gate u_gate_active (
      .clk       (core_clk),
      .enable    (take || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!core_rst_n) begin
        slice <= DEFAULT_ACTIVE[LOW +: WIDTH];
      end else begin
        slice <= snapshot_word[LOW +: WIDTH];
      end
    end

    assign active_word[LOW +: WIDTH] = slice;
  end
  assign {active_settings, initial_tap_i, initial_tap_q} = active_word;

  assign kp_preamble = active_settings.kp_preamble;
  assign ki_preamble = active_settings.ki_preamble;
  assign kp_payload = active_settings.kp_payload;
  assign ki_payload = active_settings.ki_payload;
  assign mu_preamble = active_settings.mu_preamble;
  assign mu_payload = active_settings.mu_payload;
  assign search_window = active_settings.search_window;

  // Invalidates travel with the snapshot
  assign invalidate_apply = take;
  assign invalidate_mask = pending_mask;
  assign invalidate_all = pending_all;

  // Check that the active copy changes only at a take
  active_at_take: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                   $past(core_rst_n && !take) |-> $stable(active_word))
    else $error("the active configuration changed outside a take");

  // Crossing checks
  // These sample the other clock's flops, which is exact in simulation and
  // is what the plan's edge counts describe.

  // Check that the grant is the third or fourth ring_clk edge after the entry
  // A core reset can raise the request again before the last attempt has
  // closed, which the acknowledge still high at the request shows.
  grant_timing: assert property (@(posedge ring_clk)
                                 disable iff (!ring_rst_first_n || !ring_rst_second_n || !ring_rst_n || !core_rst_n)
                                 $past(request, 4) && !$past(request, 5) && !$past(acknowledge, 4)
                                 && $past(ring_rst_first_n && ring_rst_second_n && ring_rst_n, 4)
                                 |-> (acknowledge && !$past(acknowledge))
                                     || ($past(acknowledge) && !$past(acknowledge, 2)))
    else $error("snapshot not granted at the third or fourth ring_clk edge after the request");

  // Check that the core decides within four cycles of the grant
  decision_after_grant: assert property (@(posedge core_clk) disable iff (!core_rst_n)
                                         $past(waiting && acknowledge, 4) && !$past(acknowledge, 5) |-> !waiting)
    else $error("snapshot attempt undecided four cycles after the grant");

  // Check that the ring side sees taken before the request falls
  taken_before_release: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !core_rst_n)
                                         release_edge && taken |-> taken_sync)
    else $error("the ring side saw the request fall before it saw taken");

  // Check that the core has decided before the registers may change
  // No request rises while the acknowledge synchronizer is high, so the
  // attempt that the acknowledge closed was already waiting at the edge that
  // cleared it. A request raised after the synchronizer fell is a new
  // attempt.
  decided_before_release: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !core_rst_n)
                                           $fell(acknowledge) |-> !(waiting && $past(waiting)))
    else $error("snapshot attempt undecided when the ring side released its registers");

  // Check that the core took the registers as held since the grant, at the
  // release or at the edge that a ring reset withdrew the acknowledge
  copy_matches: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !core_rst_n)
                                 taken && (release_edge || ($fell(acknowledge) && $past(request_sync)))
                                 |-> active_word == snapshot_word)
    else $error("the active configuration differs from the registers held for it");

endmodule
