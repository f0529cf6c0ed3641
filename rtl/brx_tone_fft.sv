// Tone search FFT and peak interpolation
module brx_tone_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        collect_slot,
  input  logic [6:0]  collect_address,
  input  logic [5:0]  collect_x0_i,
  input  logic [5:0]  collect_x0_q,
  input  logic [5:0]  collect_x1_i,
  input  logic [5:0]  collect_x1_q,
  input  logic        fft_slot,
  output logic        fft_last,
  output logic        fft_final_stage,
  input  logic        load_slot,
  input  logic [4:0]  load_step,
  input  logic [7:0]  search_window,
  output logic [15:0] tone_frequency
);

  localparam logic [7:0] LAST_CYCLE = 8'd133;
  localparam logic [7:0] WRITE_LATENCY = 8'd6;

  // Load steps
  localparam logic [4:0] STEP_READ_LEFT = 5'd1;
  localparam logic [4:0] STEP_READ_RIGHT = 5'd2;
  localparam logic [4:0] STEP_LEFT = 5'd3;
  localparam logic [4:0] STEP_RIGHT = 5'd4;
  localparam logic [4:0] STEP_DIVIDE = 5'd5;
  localparam logic [4:0] STEP_QUOTIENT = 5'd6;
  localparam logic [4:0] STEP_FREQUENCY = 5'd13;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bit_reverse[i] = value[7 - i];
    end
  endfunction

  function automatic logic [16:0] magnitude(input logic [31:0] point);
    logic [15:0] real_part;
    logic [15:0] imaginary_part;
    real_part = point[15] ? -point[15:0] : point[15:0];
    imaginary_part = point[31] ? -point[31:16] : point[31:16];
    return {1'b0, real_part} + {1'b0, imaginary_part};
  endfunction

  function automatic logic in_window(input logic [7:0] position, input logic [7:0] window);
    logic [7:0] bin;
    logic [8:0] distance;
    bin = bit_reverse(position);
    distance = bin[7] ? 9'd256 - {1'b0, bin} : {1'b0, bin};
    return distance <= {1'b0, window};
  endfunction

  // Radix-4 Booth digit, from bits 2k + 1, 2k and 2k - 1 of a multiplier
  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  function automatic digit_t booth_digit(input logic [2:0] bits);
    digit_t digit;
    digit.one = bits[1] ^ bits[0];
    digit.two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    digit.negative = bits[2];
    return digit;
  endfunction

  function automatic digit_t [5:0] booth_encode(input logic [11:0] value);
    digit_t [5:0] digits;
    for (int k = 0; k < 6; k++) begin
      digits[k] = booth_digit(k == 0 ? {value[1:0], 1'b0} : value[2 * k + 1 -: 3]);
    end
    return digits;
  endfunction

  // Multiply by three Booth digits, a value of -42 to 42
  // A negative digit inverts its row, and the missing one goes in as a
  // separate term, so that the three rows reach one adder tree.
  function automatic logic [22:0] booth_product(input logic signed [16:0] operand, input digit_t [2:0] digits);
    logic [22:0] row;
    logic [22:0] ones;
    logic [22:0] sum;
    sum = '0;
    ones = '0;
    for (int k = 0; k < 3; k++) begin
      row = ({23{digits[k].one}} & 23'(operand)) | ({23{digits[k].two}} & (23'(operand) << 1));
      row = row ^ {23{digits[k].negative}};
      sum = sum + (row << (2 * k));
      ones[2 * k] = digits[k].negative;
    end
    return sum + ones;
  endfunction

  // Stage and cycle counters

  logic [7:0] cycle;
  logic [2:0] stage;
  logic       counter_clk;
  logic       read_active;
  logic       write_active;
  logic [6:0] read_address;
  logic [6:0] write_address;

  brx_clock_gate u_gate_counter (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      cycle <= 8'd0;
      stage <= 3'd0;
    end else if (cycle == LAST_CYCLE) begin
      cycle <= 8'd0;
      stage <= stage + 3'd1;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  assign fft_last = fft_slot && stage == 3'd7 && cycle == LAST_CYCLE;
  assign fft_final_stage = stage == 3'd7;

  // Read words j and j + 64, write word k six cycles after its first read
  assign read_active = fft_slot && !cycle[7];
  assign write_active = fft_slot && cycle >= WRITE_LATENCY;
  assign read_address = {cycle[0], cycle[6:1]};
  assign write_address = 7'(cycle - WRITE_LATENCY);

  // Memories

  logic [63:0] collect_word;
  logic [63:0] write_word;
  logic [63:0] ram0_read;
  logic [63:0] ram1_read;
  logic        neighbour_read;
  logic [6:0]  neighbour_address;
  logic        ram0_enable;
  logic        ram0_write;
  logic [6:0]  ram0_address;
  logic [63:0] ram0_data;
  logic        ram1_enable;

  assign collect_word = {
    {collect_x1_q[5], collect_x1_q, 9'd0},
    {collect_x1_i[5], collect_x1_i, 9'd0},
    {collect_x0_q[5], collect_x0_q, 9'd0},
    {collect_x0_i[5], collect_x0_i, 9'd0}
  };

  // Even stages read u_fft_ram0 and write u_fft_ram1, odd stages the reverse
  assign neighbour_read = load_slot && (load_step == STEP_READ_LEFT || load_step == STEP_READ_RIGHT);
  assign ram0_enable = rst_n && advance
                       && (collect_slot || neighbour_read
                           || (stage[0] ? write_active : read_active));
  assign ram0_write = collect_slot || (stage[0] && write_active);
  assign ram0_address = collect_slot ? collect_address
                      : fft_slot ? (stage[0] ? write_address : read_address)
                      : neighbour_address;
  assign ram0_data = collect_slot ? collect_word : write_word;
  assign ram1_enable = rst_n && advance && (stage[0] ? read_active : write_active);

  brx_sram_128x64 u_fft_ram0 (
    .scan_en    (scan_en),
    .clk        (clk),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .address    (ram0_address),
    .write_data (ram0_data),
    .read_data  (ram0_read)
  );

  brx_sram_128x64 u_fft_ram1 (
    .scan_en    (scan_en),
    .clk        (clk),
    .enable     (ram1_enable),
    .write      (!stage[0]),
    .address    (stage[0] ? read_address : write_address),
    .write_data (write_word),
    .read_data  (ram1_read)
  );

  // Butterfly pipeline

  logic [63:0] read_word;
  logic [63:0] low_word;

  // Register the memory output
  for (genvar g = 0; g < 2; g++) begin : g_read
    logic        read_clk;
    logic [31:0] slice;

    brx_clock_gate u_gate_read (
      .clk       (clk),
      .enable    ((advance && (fft_slot || load_slot)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      slice <= stage[0] ? ram1_read[32 * g +: 32] : ram0_read[32 * g +: 32];
    end

    assign read_word[32 * g +: 32] = slice;
  end

  // Hold word j while word j + 64 arrives
  for (genvar g = 0; g < 2; g++) begin : g_low
    logic        low_clk;
    logic [31:0] slice;

    brx_clock_gate u_gate_low (
      .clk       (clk),
      .enable    ((advance && fft_slot && !cycle[0]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
      slice <= read_word[32 * g +: 32];
    end

    assign low_word[32 * g +: 32] = slice;
  end

  // Sums and differences of both butterflies of the word pair
  // Index 0 is butterfly 2j (lower points), index 1 is butterfly 2j + 1.
  logic [1:0][15:0] half_sum_re;
  logic [1:0][15:0] half_sum_im;
  logic [1:0][16:0] difference_re;
  logic [1:0][16:0] difference_im;

  for (genvar h = 0; h < 2; h++) begin : g_sum
    logic               sum_clk;
    logic signed [16:0] upper_re;
    logic signed [16:0] upper_im;
    logic signed [16:0] lower_re;
    logic signed [16:0] lower_im;
    logic signed [15:0] sum_re;
    logic signed [15:0] sum_im;

    assign upper_re = 17'(signed'(low_word[32 * h +: 16]));
    assign upper_im = 17'(signed'(low_word[32 * h + 16 +: 16]));
    assign lower_re = 17'(signed'(read_word[32 * h +: 16]));
    assign lower_im = 17'(signed'(read_word[32 * h + 16 +: 16]));
    assign sum_re = 16'((upper_re + lower_re) >>> 1);
    assign sum_im = 16'((upper_im + lower_im) >>> 1);
    assign difference_re[h] = upper_re - lower_re;
    assign difference_im[h] = upper_im - lower_im;

    brx_clock_gate u_gate_sum (
      .clk       (clk),
      .enable    ((advance && fft_slot && cycle[0]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      half_sum_re[h] <= sum_re;
      half_sum_im[h] <= sum_im;
    end
  end

  // Multiplier operands, butterfly 2j straight from the subtraction and
  // butterfly 2j + 1 one cycle later from a holding register, so that the
  // cycle counter selects ahead of the operand registers
  logic signed [16:0] spare_re;
  logic signed [16:0] spare_im;
  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;
  logic               spare_clk;
  logic               operand_clk;

  brx_clock_gate u_gate_spare (
    .clk       (clk),
    .enable    ((advance && fft_slot && cycle[0]) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_re <= difference_re[1];
    spare_im <= difference_im[1];
  end

  brx_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_re <= cycle[0] ? difference_re[0] : spare_re;
    operand_im <= cycle[0] ? difference_im[0] : spare_im;
  end

  // Twiddle for the butterfly multiplied in the next cycle, held as its
  // six radix-4 Booth digits
  logic [6:0]   butterfly;
  logic [6:0]   exponent;
  digit_t [5:0] twiddle_re;
  digit_t [5:0] twiddle_im;
  logic         twiddle_clk;

  assign butterfly = 7'(cycle - 8'd3);
  assign exponent = (butterfly >> stage) << stage;

  brx_clock_gate u_gate_twiddle (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    twiddle_re <= booth_encode(brx_tables_pkg::FFT_TWIDDLE_RE[exponent]);
    twiddle_im <= booth_encode(brx_tables_pkg::FFT_TWIDDLE_IM[exponent]);
  end

  // Products, lower butterfly in even cycles and upper in odd cycles
  // Digits 0 to 2 and digits 3 to 5 of the twiddle give a low and a high
  // partial product, which the combine stage adds. Only the low 28 bits of
  // each product reach the 16 bits kept after the shift.
  logic [21:0] product_rr_high;
  logic [21:0] product_ii_high;
  logic [21:0] product_ri_high;
  logic [21:0] product_ir_high;
  logic [22:0] product_rr_low;
  logic [22:0] product_ii_low;
  logic [22:0] product_ri_low;
  logic [22:0] product_ir_low;
  logic [31:0] delayed_sum;
  logic        product_real_clk;
  logic        product_imaginary_clk;
  logic        delayed_clk;

  brx_clock_gate u_gate_product_real (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_real_clk)
  );

  always_ff @(posedge product_real_clk) begin
    product_rr_high <= 22'(booth_product(operand_re, twiddle_re[5:3]));
    product_ii_high <= 22'(booth_product(operand_im, twiddle_im[5:3]));
    product_rr_low <= booth_product(operand_re, twiddle_re[2:0]);
    product_ii_low <= booth_product(operand_im, twiddle_im[2:0]);
  end

  brx_clock_gate u_gate_product_imaginary (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_imaginary_clk)
  );

  always_ff @(posedge product_imaginary_clk) begin
    product_ri_high <= 22'(booth_product(operand_re, twiddle_im[5:3]));
    product_ir_high <= 22'(booth_product(operand_im, twiddle_re[5:3]));
    product_ri_low <= booth_product(operand_re, twiddle_im[2:0]);
    product_ir_low <= booth_product(operand_im, twiddle_re[2:0]);
  end

  brx_clock_gate u_gate_delayed (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (delayed_clk)
  );

  always_ff @(posedge delayed_clk) begin
    delayed_sum <= cycle[0] ? {half_sum_im[1], half_sum_re[1]} : {half_sum_im[0], half_sum_re[0]};
  end

  // Combine, shift and wrap to 16 bits
  logic [15:0] combined_re;
  logic [15:0] combined_im;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic        write_low_clk;
  logic        write_high_clk;

  assign combined_re = 16'(({product_rr_high, 6'd0} + 28'(signed'(product_rr_low))
                             - {product_ii_high, 6'd0} - 28'(signed'(product_ii_low))) >> 12);
  assign combined_im = 16'(({product_ri_high, 6'd0} + 28'(signed'(product_ri_low))
                             + {product_ir_high, 6'd0} + 28'(signed'(product_ir_low))) >> 12);

  brx_clock_gate u_gate_write_low (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_low_clk)
  );

  always_ff @(posedge write_low_clk) begin
    write_low <= delayed_sum;
  end

  brx_clock_gate u_gate_write_high (
    .clk       (clk),
    .enable    ((advance && fft_slot) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_high_clk)
  );

  always_ff @(posedge write_high_clk) begin
    write_high <= {combined_im, combined_re};
  end

  assign write_word = {write_high, write_low};

  // Peak search over the outputs of stage 7, in position order

  logic        candidate_valid;
  logic [6:0]  candidate_index;
  logic [16:0] candidate_low;
  logic [16:0] candidate_high;
  logic        eligible_low;
  logic        eligible_high;
  logic        candidate_clk;

  brx_clock_gate u_gate_candidate (
    .clk       (clk),
    .enable    ((advance && (fft_slot || load_slot)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= write_active && stage == 3'd7;
    end
    candidate_index <= write_address;
    candidate_low <= magnitude(write_word[31:0]);
    candidate_high <= magnitude(write_word[63:32]);
    eligible_low <= in_window({write_address, 1'b0}, search_window);
    eligible_high <= in_window({write_address, 1'b1}, search_window);
  end

  // Compare the pair's winner with the current peak, earlier positions winning ties
  logic        take_high;
  logic [16:0] winner_magnitude;
  logic        winner_eligible;
  logic        replace;
  logic [16:0] peak_magnitude;
  logic [7:0]  peak_position;
  logic        peak_clk;

  assign take_high = eligible_high && (!eligible_low || candidate_high > candidate_low);
  assign winner_magnitude = take_high ? candidate_high : candidate_low;
  assign winner_eligible = eligible_low || eligible_high;
  assign replace = candidate_index == 7'd0
                   || (winner_eligible && winner_magnitude > peak_magnitude);

  brx_clock_gate u_gate_peak (
    .clk       (clk),
    .enable    ((advance && candidate_valid && replace) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_magnitude <= winner_magnitude;
    peak_position <= {candidate_index, take_high};
  end

  // Interpolation from the two neighbouring bins

  logic [7:0]  peak_bin;
  logic [7:0]  left_position;
  logic [7:0]  right_position;
  logic [31:0] neighbour_point;
  logic [16:0] neighbour_magnitude;
  logic [16:0] magnitude_left;
  logic [16:0] magnitude_right;
  logic        neighbour_clk;

  assign peak_bin = bit_reverse(peak_position);
  assign left_position = bit_reverse(peak_bin - 8'd1);
  assign right_position = bit_reverse(peak_bin + 8'd1);
  assign neighbour_address = load_step == STEP_READ_LEFT ? left_position[7:1] : right_position[7:1];

  always_comb begin
    if (load_step == STEP_LEFT ? left_position[0] : right_position[0]) begin
      neighbour_point = read_word[63:32];
    end else begin
      neighbour_point = read_word[31:0];
    end
  end

  assign neighbour_magnitude = magnitude(neighbour_point);

  brx_clock_gate u_gate_neighbour (
    .clk       (clk),
    .enable    ((advance && load_slot && (load_step == STEP_LEFT || load_step == STEP_RIGHT))
                || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk) begin
    if (load_step == STEP_LEFT) begin
      magnitude_left <= neighbour_magnitude;
    end else begin
      magnitude_right <= neighbour_magnitude;
    end
  end

  // Restoring division, one quotient bit per slot
  // The quotient 64 Mn / (Mk + Mn) is below 128, so the division starts
  // from Mn >>> 1 and takes seven steps.
  logic        right_side;
  logic [16:0] magnitude_near;
  logic [17:0] divisor;
  logic [17:0] remainder;
  logic [6:0]  quotient;
  logic        numerator_bit;
  logic [18:0] trial;
  logic        fits;
  logic        divide_clk;

  assign magnitude_near = magnitude_right >= magnitude_left ? magnitude_right : magnitude_left;
  assign trial = {remainder, load_step == STEP_QUOTIENT && numerator_bit};
  assign fits = trial >= {1'b0, divisor};

  brx_clock_gate u_gate_divide (
    .clk       (clk),
    .enable    ((advance && load_slot && load_step >= STEP_DIVIDE && load_step < STEP_FREQUENCY)
                || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (load_step == STEP_DIVIDE) begin
      right_side <= magnitude_right >= magnitude_left;
      divisor <= {1'b0, peak_magnitude} + {1'b0, magnitude_near};
      remainder <= {2'b0, magnitude_near[16:1]};
      numerator_bit <= magnitude_near[0];
      quotient <= 7'd0;
    end else begin
      remainder <= fits ? 18'(trial - {1'b0, divisor}) : trial[17:0];
      quotient <= {quotient[5:0], fits};
    end
  end

  // Tone estimate
  logic [6:0]  delta;
  logic [15:0] offset;
  logic        frequency_clk;

  assign delta = divisor == 18'd0 ? 7'd0 : quotient;
  assign offset = right_side ? {7'd0, delta, 2'd0} : -{7'd0, delta, 2'd0};

  brx_clock_gate u_gate_frequency (
    .clk       (clk),
    .enable    ((advance && load_slot && load_step == STEP_FREQUENCY) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (frequency_clk)
  );

  always_ff @(posedge frequency_clk) begin
    tone_frequency <= {peak_bin, 8'd0} + offset;
  end

endmodule
