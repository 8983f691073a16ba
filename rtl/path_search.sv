// First-path search over the impulse response in transform set B. The first
// pass reads the 512 words in tap order and squares each tap into its power,
// summing the noise window and keeping the peak. Two serial multiplies give
// the threshold, and a second pass finds the crossing of smallest rank after
// the window. We then read the ten taps around the crossing one at a time,
// pick the first peak and let parabolic_interpolator refine it to 1/64 tap.
module path_search (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [15:0]  noise_factor,
  input  logic [15:0]  peak_factor,
  input  logic [10:0]  window_start,

  output logic         xb0_enable,
  output logic [7:0]   xb0_address,
  input  logic [127:0] xb0_read_data,
  output logic         xb1_enable,
  output logic [7:0]   xb1_address,
  input  logic [127:0] xb1_read_data,

  output logic         done,
  output logic         found,
  output logic [17:0]  position
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SCAN_WAIT,
    NOISE,
    MULTIPLY,
    THRESHOLD,
    CROSS,
    CROSS_WAIT,
    LOCATE,
    REFINE,
    REFINE_WAIT,
    INTERPOLATE
  } state_t;

  // Cycles after the request register: read data, powers, lane picks and
  // word merges. Accumulators past the merge stage use its tags.
  localparam int DATA_STAGE = 3;
  localparam int POWER_STAGE = 7;
  localparam int PICK_STAGE = 8;
  localparam int MERGE_STAGE = 9;

  state_t      state;
  logic [10:0] search_base;
  logic [10:0] read_tap;
  logic [8:0]  read_count;
  logic        issue;
  logic        read_last;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [7:0]  request_address;

  logic [MERGE_STAGE:0] tag_valid;
  logic [MERGE_STAGE:0] tag_last;
  logic [POWER_STAGE:0][10:0] tag_tap;
  logic [DATA_STAGE-1:0] tag_bank;
  logic [3:0]           bank_copy;

  logic scan_phase;
  logic cross_phase;
  logic refine_phase;

  assign scan_phase = state == SCAN || state == SCAN_WAIT;
  assign cross_phase = state == CROSS || state == CROSS_WAIT;
  assign refine_phase = state == REFINE || state == REFINE_WAIT;

  // Read requests
  // Tap t sits in word bitrev9(t mod 512), so its bank is the parity of the
  // tap's low nine bits and its row is bitrev8 of the low eight.
  assign issue = state == SCAN || state == CROSS || state == REFINE;
  assign read_last = (state == REFINE) ? read_count == 9'd9 : &read_count;
  assign read_bank = ^read_tap[8:0];

  for (genvar b = 0; b < 8; b++) begin : g_address
    assign read_address[b] = read_tap[7 - b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xb0_enable <= 1'b0;
      xb1_enable <= 1'b0;
    end else begin
      xb0_enable <= issue & ~read_bank;
      xb1_enable <= issue & read_bank;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= read_address;
  end

  assign xb0_address = request_address;
  assign xb1_address = request_address;

  // Request tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[MERGE_STAGE-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[MERGE_STAGE-1:0], read_last};
    tag_bank <= {tag_bank[DATA_STAGE-2:0], read_bank};
    tag_tap[0] <= read_tap;
    for (int k = 1; k <= POWER_STAGE; k++) begin
      tag_tap[k] <= tag_tap[k - 1];
    end
  end

  // The data stage of the bank tag has a copy for each 32-bit slice of the
  // read word. The copies are kept apart so each drives its own slice, and
  // each is a block of its own, because synthesis would shrink a vector of
  // equal bits to one.
  for (genvar s = 0; s < 4; s++) begin : g_bank_copy
    (* keep *)
    always_ff @(posedge clk) begin
      bank_copy[s] <= tag_bank[DATA_STAGE-1];
    end
  end

  // Tap power
  // Each 16-bit magnitude is split into bytes h and l, so that
  // m^2 = h^2 * 2^16 + 2 h l * 2^8 + l^2. The byte squares are summed from
  // their 36 distinct partial products instead of a full 8x8 multiply.
  function automatic logic [15:0] square8(input logic [7:0] x);
    logic [15:0] sum;
    logic [15:0] row;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      row = (16'(x >> (i + 1)) << (2 * i + 2)) | (16'd1 << (2 * i));
      sum = sum + (x[i] ? row : 16'd0);
    end
    return sum;
  endfunction

  logic [127:0] read_word;
  // Register arrays are packed, so that synthesis keeps them as registers
  // and does not infer and reshape memories.
  logic [7:0][15:0] magnitude;
  logic [7:0][15:0] square_high;
  logic [7:0][15:0] square_cross;
  logic [7:0][15:0] square_low;
  logic [7:0][31:0] square;
  logic [3:0][31:0] power;

  for (genvar s = 0; s < 4; s++) begin : g_read_word
    assign read_word[32*s +: 32] = bank_copy[s] ? xb1_read_data[32*s +: 32] : xb0_read_data[32*s +: 32];
  end

  for (genvar k = 0; k < 8; k++) begin : g_square
    logic [15:0] part;

    assign part = read_word[16*k +: 16];

    always_ff @(posedge clk) begin
      magnitude[k] <= part[15] ? -part : part;
      square_high[k] <= square8(magnitude[k][15:8]);
      square_cross[k] <= {8'd0, magnitude[k][15:8]} * {8'd0, magnitude[k][7:0]};
      square_low[k] <= square8(magnitude[k][7:0]);
      square[k] <= {square_high[k], square_low[k]} + {7'd0, square_cross[k], 9'd0};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_power
    always_ff @(posedge clk) begin
      power[l] <= square[2*l] + square[2*l + 1];
    end
  end

  // Rank of each lane's tap after the window
  // Lanes 0 to 3 hold the quarters starting at taps 0, 1024, 512 and 1536.
  // Rank 1536 and up is the noise window, which has exactly one lane a word.
  logic [10:0] rank [4];
  logic [3:0]  in_window;

  for (genvar l = 0; l < 4; l++) begin : g_rank
    localparam logic [1:0] QUARTER = 2'((l % 2) * 2 + l / 2);

    assign rank[l] = {QUARTER, tag_tap[POWER_STAGE][8:0]} - search_base;
    assign in_window[l] = &rank[l][10:9];
  end

  // Noise sum and peak
  // The 41-bit noise sum is kept as a 24-bit low part, its carry and a
  // 17-bit high part, and the carry is added into the high part a cycle
  // later, to keep both adds short.
  logic [31:0] window_power;
  logic [31:0] noise_sample;
  logic [1:0][31:0] pair_max;
  logic [31:0] word_max;
  logic [23:0] noise_low;
  logic        noise_carry;
  logic [16:0] noise_high;
  logic [31:0] peak;

  always_comb begin
    window_power = '0;
    for (int l = 0; l < 4; l++) begin
      if (in_window[l]) begin
        window_power = window_power | power[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    noise_sample <= window_power;
    pair_max[0] <= (power[0] > power[1]) ? power[0] : power[1];
    pair_max[1] <= (power[2] > power[3]) ? power[2] : power[3];
    word_max <= (pair_max[0] > pair_max[1]) ? pair_max[0] : pair_max[1];
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      noise_low <= '0;
      noise_carry <= 1'b0;
      noise_high <= '0;
      peak <= '0;
    end else if (scan_phase) begin
      if (tag_valid[PICK_STAGE]) begin
        {noise_carry, noise_low} <= {1'b0, noise_low} + {1'b0, noise_sample[23:0]};
        noise_high <= noise_high + {9'd0, noise_sample[31:24]} + {16'd0, noise_carry};
      end
      if (tag_valid[MERGE_STAGE] && word_max > peak) begin
        peak <= word_max;
      end
    end
  end

  // Threshold
  // Both products are formed by shift and add over the 32 bits of the noise
  // mean and of the peak, so each step adds only the 16-bit factor.
  logic [47:0] noise_product;
  logic [47:0] peak_product;
  logic [16:0] noise_step;
  logic [16:0] peak_step;
  logic [31:0] noise_term;
  logic [31:0] peak_term;
  logic [31:0] threshold;

  assign noise_step = {1'b0, noise_product[47:32]} + (noise_product[0] ? {1'b0, noise_factor} : 17'd0);
  assign peak_step = {1'b0, peak_product[47:32]} + (peak_product[0] ? {1'b0, peak_factor} : 17'd0);
  assign noise_term = (|noise_product[47:36]) ? 32'hFFFF_FFFF : noise_product[35:4];
  assign peak_term = peak_product[47:16];

  always_ff @(posedge clk) begin
    if (state == NOISE) begin
      noise_product <= {16'd0, noise_high + {16'd0, noise_carry}, noise_low[23:9]};
      peak_product <= {16'd0, peak};
    end
    if (state == MULTIPLY) begin
      noise_product <= {noise_step, noise_product[31:1]};
      peak_product <= {peak_step, peak_product[31:1]};
    end
    if (state == THRESHOLD) begin
      threshold <= (noise_term > peak_term) ? noise_term : peak_term;
    end
  end

  // Crossing
  logic [3:0]  lane_hit;
  logic [3:0][10:0] lane_rank;
  logic        pair_hit [2];
  logic [10:0] pair_rank [2];
  logic        word_hit;
  logic [10:0] word_rank;
  logic        cross_found;
  logic [10:0] cross_rank;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      lane_hit[l] <= power[l] > threshold && !in_window[l];
      lane_rank[l] <= rank[l];
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_hit[p] = lane_hit[2*p] | lane_hit[2*p + 1];
      if (lane_hit[2*p] && (!lane_hit[2*p + 1] || lane_rank[2*p] < lane_rank[2*p + 1])) begin
        pair_rank[p] = lane_rank[2*p];
      end else begin
        pair_rank[p] = lane_rank[2*p + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_hit <= pair_hit[0] | pair_hit[1];
    if (pair_hit[0] && (!pair_hit[1] || pair_rank[0] < pair_rank[1])) begin
      word_rank <= pair_rank[0];
    end else begin
      word_rank <= pair_rank[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == THRESHOLD) begin
      cross_found <= 1'b0;
    end else if (cross_phase && tag_valid[MERGE_STAGE] && word_hit) begin
      cross_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_phase && tag_valid[MERGE_STAGE] && word_hit && (!cross_found || word_rank < cross_rank)) begin
      cross_rank <= word_rank;
    end
  end

  // First peak after the crossing
  // Samples arrive in tap order from crossing - 1. When sample j comes in,
  // the window (j - 2, j - 1, j) is centred on tap crossing + j - 2.
  logic [10:0] crossing;
  logic [31:0] sample;
  logic [3:0]  sample_count;
  logic [31:0] sample_before;
  logic [31:0] sample_centre;
  logic        peak_taken;
  logic [2:0]  peak_offset;
  logic [31:0] peak_before;
  logic [31:0] peak_centre;
  logic [31:0] peak_after;
  logic [10:0] peak_tap;
  logic        peak_here;

  assign peak_here = !peak_taken && sample_count >= 4'd2 && (sample_centre >= sample || sample_count == 4'd9);

  always_ff @(posedge clk) begin
    sample <= power[{tag_tap[POWER_STAGE][9], tag_tap[POWER_STAGE][10]}];
  end

  always_ff @(posedge clk) begin
    if (rst || state == LOCATE) begin
      sample_count <= '0;
      peak_taken <= 1'b0;
    end else if (refine_phase && tag_valid[PICK_STAGE]) begin
      sample_count <= sample_count + 4'd1;
      if (peak_here) begin
        peak_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refine_phase && tag_valid[PICK_STAGE]) begin
      sample_before <= sample_centre;
      sample_centre <= sample;
      if (peak_here) begin
        peak_offset <= 3'(sample_count - 4'd2);
        peak_before <= sample_before;
        peak_centre <= sample_centre;
        peak_after <= sample;
      end
    end
    peak_tap <= crossing + {8'd0, peak_offset};
  end

  // Fraction
  logic       interpolate_start;
  logic       interpolate_done;
  logic [6:0] fraction;

  parabolic_interpolator u_interpolator (
    .clk          (clk),
    .rst          (rst),
    .start        (interpolate_start),
    .power_before (peak_before),
    .power_centre (peak_centre),
    .power_after  (peak_after),
    .done         (interpolate_done),
    .fraction     (fraction)
  );

  // A start while a search runs would be lost
  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (state == IDLE);
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      read_count <= '0;
      interpolate_start <= 1'b0;
      done <= 1'b0;
      found <= 1'b0;
    end else begin
      interpolate_start <= 1'b0;
      done <= 1'b0;
      if (issue) begin
        read_count <= read_count + 9'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            read_count <= '0;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (read_last) begin
            state <= SCAN_WAIT;
          end
        end

        SCAN_WAIT: begin
          if (tag_valid[MERGE_STAGE] && tag_last[MERGE_STAGE]) begin
            state <= NOISE;
          end
        end

        NOISE: begin
          read_count <= '0;
          state <= MULTIPLY;
        end

        MULTIPLY: begin
          read_count <= read_count + 9'd1;
          if (read_count == 9'd31) begin
            state <= THRESHOLD;
          end
        end

        THRESHOLD: begin
          read_count <= '0;
          state <= CROSS;
        end

        CROSS: begin
          if (read_last) begin
            state <= CROSS_WAIT;
          end
        end

        CROSS_WAIT: begin
          if (tag_valid[MERGE_STAGE] && tag_last[MERGE_STAGE]) begin
            state <= LOCATE;
          end
        end

        LOCATE: begin
          read_count <= '0;
          if (cross_found) begin
            state <= REFINE;
          end else begin
            found <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        REFINE: begin
          if (read_last) begin
            state <= REFINE_WAIT;
          end
        end

        REFINE_WAIT: begin
          if (tag_valid[PICK_STAGE] && tag_last[PICK_STAGE]) begin
            interpolate_start <= 1'b1;
            state <= INTERPOLATE;
          end
        end

        INTERPOLATE: begin
          if (interpolate_done) begin
            found <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read address and result
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      search_base <= window_start + 11'd512;
    end
    if ((state == IDLE && start) || state == THRESHOLD) begin
      read_tap <= '0;
    end else if (state == LOCATE) begin
      crossing <= search_base + cross_rank;
      read_tap <= search_base + cross_rank - 11'd1;
    end else if (issue) begin
      read_tap <= read_tap + 11'd1;
    end
    if (state == LOCATE && !cross_found) begin
      position <= '0;
    end else if (state == INTERPOLATE && interpolate_done) begin
      position <= {peak_tap[10], peak_tap, 6'd0} + {{11{fraction[6]}}, fraction};
    end
  end

endmodule
