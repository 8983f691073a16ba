// Parabolic refinement of the first peak in 1/64 tap. From the powers before,
// at and after the peak we form den = 2 centre - before - after and the
// quotient (64 |after - before| + den) / (2 den) by restoring division, one
// bit every two cycles. The first bit has weight 32, so when it is set the
// fraction saturates at 32 and we stop there. A den of zero or less gives 0.
module parabolic_interpolator (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] power_before,
  input  logic [31:0] power_centre,
  input  logic [31:0] power_after,
  output logic        done,
  output logic [6:0]  fraction
);

  typedef enum logic [2:0] {
    IDLE,
    DENOMINATOR,
    LOAD,
    SUBTRACT,
    SELECT
  } state_t;

  state_t      state;
  logic [2:0]  bit_count;
  logic [32:0] outer_sum;
  logic [31:0] magnitude;
  logic        negative;
  logic [33:0] denominator;
  logic [33:0] divisor;
  logic [33:0] remainder;
  logic [5:0]  dividend_low;
  logic [3:0]  quotient;
  logic [34:0] shifted;
  logic [34:0] reduced;
  logic        quotient_bit;
  logic        positive;

  assign positive = !denominator[33] && |denominator;

  // Divider step
  // Each quotient bit takes two cycles, the subtraction and then the choice,
  // to keep the 35-bit carry and the wide select out of one stage.
  assign shifted = {remainder, dividend_low[5]};
  assign quotient_bit = !reduced[34];

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      negative <= power_after < power_before;
      magnitude <= (power_after < power_before) ? power_before - power_after : power_after - power_before;
      outer_sum <= {1'b0, power_after} + {1'b0, power_before};
    end

    if (state == DENOMINATOR) begin
      denominator <= {1'b0, power_centre, 1'b0} - {1'b0, outer_sum};
    end

    // N >> 6 is magnitude + (den >> 6), and the low six bits of N are den's
    if (state == LOAD) begin
      remainder <= {1'b0, {1'b0, magnitude} + {6'd0, denominator[32:6]}};
      dividend_low <= denominator[5:0];
      divisor <= {denominator[32:0], 1'b0};
      quotient <= '0;
    end

    if (state == SUBTRACT) begin
      reduced <= shifted - {1'b0, divisor};
    end

    if (state == SELECT) begin
      remainder <= quotient_bit ? reduced[33:0] : shifted[33:0];
      dividend_low <= {dividend_low[4:0], 1'b0};
      quotient <= {quotient[2:0], quotient_bit};
    end
  end

  // Sequence and result
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bit_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DENOMINATOR;
          end
        end

        DENOMINATOR: begin
          state <= LOAD;
        end

        LOAD: begin
          bit_count <= 3'd5;
          if (positive) begin
            state <= SUBTRACT;
          end else begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        SUBTRACT: begin
          state <= SELECT;
        end

        SELECT: begin
          bit_count <= bit_count - 3'd1;
          if ((bit_count == 3'd5 && quotient_bit) || bit_count == 3'd0) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= SUBTRACT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD && !positive) begin
      fraction <= '0;
    end else if (state == SELECT && bit_count == 3'd5 && quotient_bit) begin
      fraction <= negative ? -7'sd32 : 7'sd32;
    end else if (state == SELECT && bit_count == 3'd0) begin
      fraction <= negative ? -{2'b00, quotient[3:0], quotient_bit} : {2'b00, quotient[3:0], quotient_bit};
    end
  end

endmodule
