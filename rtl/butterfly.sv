// Radix-2 butterfly of the inverse transform. The top output is the rounded
// half sum of the operands and the bottom output is their difference times
// the twiddle, rounded and saturated to 16 bits. The difference and the
// twiddle are each cut into a signed high part and an unsigned low byte, so
// that the complex product is formed from 9 by 9 bit products, summed by
// weight, and carried into the high weight with the rounding. The twiddle is
// presented one cycle after the operands, and both outputs are registered five
// cycles after the operands.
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

  logic [3:0][31:0]   top_delay;
  logic signed [16:0] dr;
  logic signed [16:0] di;

  logic signed [8:0]  dr_high;
  logic signed [8:0]  dr_low;
  logic signed [8:0]  di_high;
  logic signed [8:0]  di_low;
  logic signed [8:0]  wr_high;
  logic signed [8:0]  wr_low;
  logic signed [8:0]  wi_high;
  logic signed [8:0]  wi_low;

  logic signed [17:0] dr_high_wr_high;
  logic signed [17:0] dr_high_wr_low;
  logic signed [17:0] dr_low_wr_high;
  logic signed [17:0] dr_low_wr_low;
  logic signed [17:0] di_high_wi_high;
  logic signed [17:0] di_high_wi_low;
  logic signed [17:0] di_low_wi_high;
  logic signed [17:0] di_low_wi_low;
  logic signed [17:0] dr_high_wi_high;
  logic signed [17:0] dr_high_wi_low;
  logic signed [17:0] dr_low_wi_high;
  logic signed [17:0] dr_low_wi_low;
  logic signed [17:0] di_high_wr_high;
  logic signed [17:0] di_high_wr_low;
  logic signed [17:0] di_low_wr_high;
  logic signed [17:0] di_low_wr_low;

  logic signed [18:0] real_upper;
  logic signed [19:0] real_middle;
  logic signed [18:0] real_lower;
  logic signed [18:0] imag_upper;
  logic signed [19:0] imag_middle;
  logic signed [18:0] imag_lower;

  logic signed [18:0] real_upper_delayed;
  logic signed [19:0] real_carried;
  logic signed [18:0] imag_upper_delayed;
  logic signed [19:0] imag_carried;

  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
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
    dr <= 17'(a_real) - 17'(b_real);
    di <= 17'(a_imag) - 17'(b_imag);
  end

  // pieces, x = 256 high + low
  assign dr_high = dr[16:8];
  assign dr_low = {1'b0, dr[7:0]};
  assign di_high = di[16:8];
  assign di_low = {1'b0, di[7:0]};
  assign wr_high = w_real[16:8];
  assign wr_low = {1'b0, w_real[7:0]};
  assign wi_high = w_imag[16:8];
  assign wi_low = {1'b0, w_imag[7:0]};

  // piece products
  always_ff @(posedge clk) begin
    top_delay[1] <= top_delay[0];
    dr_high_wr_high <= 18'(dr_high) * 18'(wr_high);
    dr_high_wr_low <= 18'(dr_high) * 18'(wr_low);
    dr_low_wr_high <= 18'(dr_low) * 18'(wr_high);
    dr_low_wr_low <= 18'(dr_low) * 18'(wr_low);
    di_high_wi_high <= 18'(di_high) * 18'(wi_high);
    di_high_wi_low <= 18'(di_high) * 18'(wi_low);
    di_low_wi_high <= 18'(di_low) * 18'(wi_high);
    di_low_wi_low <= 18'(di_low) * 18'(wi_low);
    dr_high_wi_high <= 18'(dr_high) * 18'(wi_high);
    dr_high_wi_low <= 18'(dr_high) * 18'(wi_low);
    dr_low_wi_high <= 18'(dr_low) * 18'(wi_high);
    dr_low_wi_low <= 18'(dr_low) * 18'(wi_low);
    di_high_wr_high <= 18'(di_high) * 18'(wr_high);
    di_high_wr_low <= 18'(di_high) * 18'(wr_low);
    di_low_wr_high <= 18'(di_low) * 18'(wr_high);
    di_low_wr_low <= 18'(di_low) * 18'(wr_low);
  end

  // sums by weight, 65536, 256 and 1
  always_ff @(posedge clk) begin
    top_delay[2] <= top_delay[1];
    real_upper <= 19'(dr_high_wr_high) - 19'(di_high_wi_high);
    real_middle <= 20'(dr_high_wr_low) + 20'(dr_low_wr_high) - 20'(di_high_wi_low) - 20'(di_low_wi_high);
    real_lower <= 19'(dr_low_wr_low) - 19'(di_low_wi_low);
    imag_upper <= 19'(dr_high_wi_high) + 19'(di_high_wr_high);
    imag_middle <= 20'(dr_high_wi_low) + 20'(dr_low_wi_high) + 20'(di_high_wr_low) + 20'(di_low_wr_high);
    imag_lower <= 19'(dr_low_wi_low) + 19'(di_low_wr_low);
  end

  // Carry the low weight into the middle. The rounding constant 2^15 enters
  // the middle weight as 128.
  always_ff @(posedge clk) begin
    top_delay[3] <= top_delay[2];
    real_upper_delayed <= real_upper;
    imag_upper_delayed <= imag_upper;
    real_carried <= real_middle + 20'(real_lower >>> 8) + 20'sd128;
    imag_carried <= imag_middle + 20'(imag_lower >>> 8) + 20'sd128;
  end

  // round and saturate
  assign rounded_real = real_upper_delayed + 19'(real_carried >>> 8);
  assign rounded_imag = imag_upper_delayed + 19'(imag_carried >>> 8);

  always_ff @(posedge clk) begin
    top <= top_delay[3];
    bottom <= {saturate(rounded_imag), saturate(rounded_real)};
  end

endmodule
