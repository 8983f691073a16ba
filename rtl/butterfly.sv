// Radix-2 butterfly of the inverse transform. The top output is the rounded
// half sum of the operands and the bottom output is their difference times
// the twiddle, rounded and saturated to 16 bits. The twiddle is presented one
// cycle after the operands, and both outputs appear four cycles after them.
module butterfly (
  input  logic               clk,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  input  logic signed [16:0] w_real,
  input  logic signed [16:0] w_imag,
  output logic [31:0]        top,
  output logic [31:0]        bottom
);

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic [15:0]        half_sum_real;
  logic [15:0]        half_sum_imag;

  logic [2:0][31:0]   top_delay;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  logic signed [8:0]  w_real_high;
  logic signed [8:0]  w_real_low;
  logic signed [8:0]  w_imag_high;
  logic signed [8:0]  w_imag_low;

  logic signed [23:0] real_by_real_high;
  logic signed [23:0] imag_by_imag_high;
  logic signed [23:0] real_by_imag_high;
  logic signed [23:0] imag_by_real_high;
  logic signed [24:0] real_by_real_low;
  logic signed [24:0] imag_by_imag_low;
  logic signed [24:0] real_by_imag_low;
  logic signed [24:0] imag_by_real_low;

  logic signed [24:0] real_high;
  logic signed [25:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [25:0] imag_low;

  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imag;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign a_real = a[15:0];
  assign a_imag = a[31:16];
  assign b_real = b[15:0];
  assign b_imag = b[31:16];

  // sum and difference
  assign half_sum_real = 16'((17'(a_real) + 17'(b_real) + 17'sd1) >>> 1);
  assign half_sum_imag = 16'((17'(a_imag) + 17'(b_imag) + 17'sd1) >>> 1);

  always_ff @(posedge clk) begin
    top_delay[0] <= {half_sum_imag, half_sum_real};
    difference_real <= 17'(a_real) - 17'(b_real);
    difference_imag <= 17'(a_imag) - 17'(b_imag);
  end

  // Split the twiddle into a signed high part and an unsigned low byte so
  // that each product stage multiplies 17 by 9 bits.
  assign w_real_high = w_real[16:8];
  assign w_real_low = {1'b0, w_real[7:0]};
  assign w_imag_high = w_imag[16:8];
  assign w_imag_low = {1'b0, w_imag[7:0]};

  // partial products
  always_ff @(posedge clk) begin
    top_delay[1] <= top_delay[0];
    real_by_real_high <= 24'(difference_real) * 24'(w_real_high);
    imag_by_imag_high <= 24'(difference_imag) * 24'(w_imag_high);
    real_by_imag_high <= 24'(difference_real) * 24'(w_imag_high);
    imag_by_real_high <= 24'(difference_imag) * 24'(w_real_high);
    real_by_real_low <= 25'(difference_real) * 25'(w_real_low);
    imag_by_imag_low <= 25'(difference_imag) * 25'(w_imag_low);
    real_by_imag_low <= 25'(difference_real) * 25'(w_imag_low);
    imag_by_real_low <= 25'(difference_imag) * 25'(w_real_low);
  end

  // Sums. The rounding constant 2^15 enters the high part as 128.
  always_ff @(posedge clk) begin
    top_delay[2] <= top_delay[1];
    real_high <= 25'(real_by_real_high) - 25'(imag_by_imag_high) + 25'sd128;
    real_low <= 26'(real_by_real_low) - 26'(imag_by_imag_low);
    imag_high <= 25'(real_by_imag_high) + 25'(imag_by_real_high) + 25'sd128;
    imag_low <= 26'(real_by_imag_low) + 26'(imag_by_real_low);
  end

  // round and saturate
  assign rounded_real = 18'((26'(real_high) + (real_low >>> 8)) >>> 8);
  assign rounded_imag = 18'((26'(imag_high) + (imag_low >>> 8)) >>> 8);

  always_ff @(posedge clk) begin
    top <= top_delay[2];
    bottom <= {saturate(rounded_imag), saturate(rounded_real)};
  end

endmodule
