// Least-squares line through the unwrapped phase of one chain. The sum S and
// the sum of running sums are kept in 24-bit halves whose upper halves follow
// one cycle behind, matching the unwrap's split output. At the chain's last
// tone both are copied out, and the moment M = (N - 1) S - 2 sum P is formed
// one bit a cycle, LSB first, and fed a cycle later into a shift-and-add
// multiply by R_N. The next chain can accumulate while the fit of the previous
// one runs.
module line_fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        two_segments,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [23:0] in_low,
  input  logic [2:0]  in_high,
  input  logic [15:0] start_phase,

  output logic        fit_valid,
  output logic [24:0] slope,
  output logic [23:0] intercept
);

  localparam logic [29:0] RECIPROCAL_512  = 30'd201327360;
  localparam logic [29:0] RECIPROCAL_1024 = 30'd25165848;
  localparam int MOMENT_BITS = 48;

  // Lower halves
  logic [23:0] sum_low;
  logic        sum_carry;
  logic [23:0] prefix_low;
  logic        prefix_carry;
  logic [15:0] chain_phase;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_first) begin
        sum_low <= in_low;
        sum_carry <= 1'b0;
        prefix_low <= 24'd0;
        prefix_carry <= 1'b0;
        chain_phase <= start_phase;
      end else begin
        {sum_carry, sum_low} <= {1'b0, sum_low} + {1'b0, in_low};
        {prefix_carry, prefix_low} <= {1'b0, prefix_low} + {1'b0, sum_low};
      end
    end
  end

  // Upper halves, one cycle behind
  logic        high_valid;
  logic        high_first;
  logic        high_last;
  logic [11:0] sum_high;
  logic [23:0] prefix_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_first <= in_first;
    high_last <= in_last;
    if (high_valid) begin
      if (high_first) begin
        sum_high <= {{9{in_high[2]}}, in_high};
        prefix_high <= 24'd0;
      end else begin
        sum_high <= sum_high + {{9{in_high[2]}}, in_high} + {11'd0, sum_carry};
        prefix_high <= prefix_high + {{12{sum_high[11]}}, sum_high} + {23'd0, prefix_carry};
      end
    end
  end

  // Fit sequence
  typedef enum logic [2:0] {
    IDLE,
    LOAD_HIGH,
    MULTIPLY,
    FLUSH,
    ROUND,
    INTERCEPT
  } fit_state_t;

  fit_state_t  state;
  logic [5:0]  bit_count;
  logic        last_bit;
  logic        load_low;

  assign load_low = high_valid && high_last;
  assign last_bit = bit_count == 6'(MOMENT_BITS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bit_count <= 6'd0;
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (load_low) begin
            state <= LOAD_HIGH;
          end
        end
        LOAD_HIGH: begin
          state <= MULTIPLY;
          bit_count <= 6'd0;
        end
        MULTIPLY: begin
          bit_count <= bit_count + 6'd1;
          if (last_bit) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= ROUND;
        end
        ROUND: begin
          state <= INTERCEPT;
        end
        INTERCEPT: begin
          state <= IDLE;
          fit_valid <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Copies of S and 2 sum P, shifted out LSB first
  logic [35:0] fit_sum;
  logic [47:0] fit_prefix;
  logic [9:0]  sum_delay;
  logic [15:0] fit_phase;

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (load_low) begin
          fit_sum[23:0] <= sum_low;
          fit_prefix[24:0] <= {prefix_low, 1'b0};
          fit_phase <= chain_phase;
        end
      end
      LOAD_HIGH: begin
        fit_sum[35:24] <= sum_high;
        fit_prefix[47:25] <= prefix_high[22:0];
        sum_delay <= 10'd0;
      end
      MULTIPLY: begin
        fit_sum <= {fit_sum[35], fit_sum[35:1]};
        fit_prefix <= {1'b0, fit_prefix[47:1]};
        sum_delay <= {sum_delay[8:0], fit_sum[0]};
      end
      default: begin
      end
    endcase
  end

  // Moment bit, M = (S << log2 N) + ~S + ~(2 sum P) + 2
  logic       shifted_sum_bit;
  logic [1:0] moment_carry;
  logic [2:0] moment_total;
  logic       moment_bit;

  assign shifted_sum_bit = two_segments ? sum_delay[9] : sum_delay[8];
  assign moment_total = {2'b00, shifted_sum_bit} + {2'b00, !fit_sum[0]} + {2'b00, !fit_prefix[0]} + {1'b0, moment_carry};
  assign moment_bit = moment_total[0];

  always_ff @(posedge clk) begin
    if (state == LOAD_HIGH) begin
      moment_carry <= 2'd2;
    end else if (state == MULTIPLY) begin
      moment_carry <= moment_total[2:1];
    end
  end

  // Shift-and-add multiply by R_N, the sign bit of M subtracts. The addend
  // is registered so that the product loop is a plain 30-bit add. The upper
  // product stays within +-R_N, and bits 47:43 of the product are kept as
  // they are shifted out for the rounding to 2^-44.
  logic        accumulate;
  logic [29:0] addend;
  logic [28:0] product_high;
  logic [29:0] partial;
  logic [4:0]  product_bits;

  assign partial = {product_high[28], product_high} + addend;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate <= 1'b0;
    end else begin
      accumulate <= state == MULTIPLY;
    end
  end

  always_ff @(posedge clk) begin
    case ({moment_bit, last_bit, two_segments})
      3'b100: addend <= RECIPROCAL_512;
      3'b101: addend <= RECIPROCAL_1024;
      3'b110: addend <= -RECIPROCAL_512;
      3'b111: addend <= -RECIPROCAL_1024;
      default: addend <= 30'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_HIGH) begin
      product_high <= 29'd0;
    end else if (accumulate) begin
      product_high <= partial[29:1];
      product_bits <= {partial[0], product_bits[4:1]};
    end
  end

  // Mean with 8 fraction bits, low 24 bits only. It is (S + 1) >> 1 for 512
  // tones and ((S >> 1) + 1) >> 1 for 1,024. The upper bits of S are taken
  // from sum_high, which still holds this chain's value in LOAD_HIGH.
  logic [24:0] mean_sum;
  logic [23:0] mean;
  logic [23:0] intercept_base;

  assign mean_sum = {sum_high[1:0], fit_sum[23:1]} + {24'd0, two_segments || fit_sum[0]};

  always_ff @(posedge clk) begin
    if (state == LOAD_HIGH) begin
      mean <= two_segments ? mean_sum[24:1] : mean_sum[23:0];
    end
    if (state == MULTIPLY && bit_count == 6'd0) begin
      intercept_base <= {fit_phase, 8'd0} + mean;
    end
  end

  // Slope and intercept
  always_ff @(posedge clk) begin
    if (state == ROUND) begin
      slope <= {product_high[20:0], product_bits[4:1]} + {24'd0, product_bits[0]};
    end
    if (state == INTERCEPT) begin
      intercept <= intercept_base + slope[24:1];
    end
  end

  // A chain is far longer than the fit, so a new one never ends mid-fit
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load_low && state != IDLE));
    end
  end

endmodule
