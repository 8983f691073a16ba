// Pipelined CORDIC shared by both passes, one iteration a stage. Each entry
// carries its own mode bit, so the two kinds may mix freely, one a cycle.
// Vectoring entries steer on the sign of y and leave after the last iteration
// with their phase. Rotation entries steer on the sign of z and go on through
// the three-stage gain multiply.
module cordic #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  input  logic                 in_rotate,
  input  logic [15:0]          in_i,
  input  logic [15:0]          in_q,
  input  logic [15:0]          in_angle,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 phase_valid,
  output logic [15:0]          phase,
  output logic [TAG_WIDTH-1:0] phase_tag,

  output logic                 rotated_valid,
  output logic [15:0]          rotated_i,
  output logic [15:0]          rotated_q,
  output logic [TAG_WIDTH-1:0] rotated_tag
);

  localparam int ITERATIONS = 16;

  localparam logic [15:0] ATAN [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  // Register arrays are packed, so that synthesis keeps them as registers
  // and does not infer and reshape memories.
  typedef logic signed [19:0] coordinate_t;

  logic [ITERATIONS:0]                valid;
  logic [ITERATIONS:0]                rotate;
  logic [ITERATIONS:0][TAG_WIDTH-1:0] tag;
  coordinate_t [ITERATIONS:0]         x;
  coordinate_t [ITERATIONS:0]         y;
  logic [ITERATIONS:0][15:0]          z;

  // Pre-rotation into the right half plane
  logic               negate;
  logic signed [19:0] i_scaled;
  logic signed [19:0] q_scaled;

  assign negate = in_rotate ? (in_angle[15] ^ in_angle[14]) : in_i[15];
  assign i_scaled = {{2{in_i[15]}}, in_i, 2'b00};
  assign q_scaled = {{2{in_q[15]}}, in_q, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate[0] <= in_rotate;
    tag[0] <= in_tag;
    x[0] <= negate ? -i_scaled : i_scaled;
    y[0] <= negate ? -q_scaled : q_scaled;
    if (in_rotate) begin
      z[0] <= {in_angle[15] ^ negate, in_angle[14:0]};
    end else begin
      z[0] <= {negate, 15'd0};
    end
  end

  // Iterations
  for (genvar j = 0; j < ITERATIONS; j++) begin : g_iteration
    logic clockwise;

    assign clockwise = rotate[j] ? z[j][15] : !y[j][19];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[j+1] <= 1'b0;
      end else begin
        valid[j+1] <= valid[j];
      end
    end

    always_ff @(posedge clk) begin
      rotate[j+1] <= rotate[j];
      tag[j+1] <= tag[j];
      if (clockwise) begin
        x[j+1] <= x[j] + (y[j] >>> j);
        y[j+1] <= y[j] - (x[j] >>> j);
        z[j+1] <= z[j] + ATAN[j];
      end else begin
        x[j+1] <= x[j] - (y[j] >>> j);
        y[j+1] <= y[j] + (x[j] >>> j);
        z[j+1] <= z[j] - ATAN[j];
      end
    end
  end

  assign phase_valid = valid[ITERATIONS] && !rotate[ITERATIONS];
  assign phase = z[ITERATIONS];
  assign phase_tag = tag[ITERATIONS];

  // Gain removal, x * 39797 + 2^17 with 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1
  logic signed [19:0] x_out;
  logic signed [19:0] y_out;

  assign x_out = x[ITERATIONS];
  assign y_out = y[ITERATIONS];

  logic [2:0]                gain_valid;
  logic [2:0][TAG_WIDTH-1:0] gain_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid[0] <= 1'b0;
      gain_valid[1] <= 1'b0;
      gain_valid[2] <= 1'b0;
    end else begin
      gain_valid[0] <= valid[ITERATIONS] && rotate[ITERATIONS];
      gain_valid[1] <= gain_valid[0];
      gain_valid[2] <= gain_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    gain_tag[0] <= tag[ITERATIONS];
    gain_tag[1] <= gain_tag[0];
    gain_tag[2] <= gain_tag[1];
  end

  // Partial sums
  logic signed [35:0] x_high;
  logic signed [30:0] x_middle;
  logic signed [23:0] x_low;
  logic signed [20:0] x_unit;
  logic signed [35:0] y_high;
  logic signed [30:0] y_middle;
  logic signed [23:0] y_low;
  logic signed [20:0] y_unit;

  always_ff @(posedge clk) begin
    x_high <= (36'(x_out) <<< 15) + (36'(x_out) <<< 13);
    x_middle <= (31'(x_out) <<< 10) + (31'(x_out) <<< 7);
    x_low <= (24'(x_out) <<< 4) - (24'(x_out) <<< 2);
    x_unit <= 21'(x_out) + 21'sd131072;
    y_high <= (36'(y_out) <<< 15) + (36'(y_out) <<< 13);
    y_middle <= (31'(y_out) <<< 10) + (31'(y_out) <<< 7);
    y_low <= (24'(y_out) <<< 4) - (24'(y_out) <<< 2);
    y_unit <= 21'(y_out) + 21'sd131072;
  end

  // Two sums
  logic signed [35:0] x_upper_sum;
  logic signed [24:0] x_lower_sum;
  logic signed [35:0] y_upper_sum;
  logic signed [24:0] y_lower_sum;

  always_ff @(posedge clk) begin
    x_upper_sum <= x_high - 36'(x_middle);
    x_lower_sum <= 25'(x_unit) - 25'(x_low);
    y_upper_sum <= y_high - 36'(y_middle);
    y_lower_sum <= 25'(y_unit) - 25'(y_low);
  end

  // Final sum, shift and saturation
  logic [17:0] x_scaled;
  logic [17:0] y_scaled;

  assign x_scaled = 18'((x_upper_sum + 36'(x_lower_sum)) >>> 18);
  assign y_scaled = 18'((y_upper_sum + 36'(y_lower_sum)) >>> 18);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    rotated_i <= saturate(x_scaled);
    rotated_q <= saturate(y_scaled);
  end

  assign rotated_valid = gain_valid[2];
  assign rotated_tag = gain_tag[2];

endmodule
