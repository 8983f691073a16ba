// Unwraps the phase of each chain, restarting at the tone marked first. The
// step between neighbouring tones is added to a 24-bit register in one cycle,
// and the register's signed overflows are counted one cycle later, so bits
// 26:24 of the unwrapped phase come out one cycle after bits 23:0.
module phase_unwrap (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_phase,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [23:0] out_low,
  output logic [2:0]  out_high,
  output logic [15:0] start_phase
);

  // Step from the previous tone
  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic [15:0] step;
  logic [15:0] previous_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= in_first;
    step_last <= in_last;
    if (in_valid) begin
      previous_phase <= in_phase;
      step <= in_first ? 16'd0 : in_phase - previous_phase;
    end
    if (in_valid && in_first) begin
      start_phase <= in_phase;
    end
  end

  // Accumulate and flag overflow
  logic [23:0] sum;
  logic        overflow_up;
  logic        overflow_down;

  assign sum = out_low + {{8{step[15]}}, step};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= step_first;
    out_last <= step_last;
    if (step_valid) begin
      if (step_first) begin
        out_low <= 24'd0;
        overflow_up <= 1'b0;
        overflow_down <= 1'b0;
      end else begin
        out_low <= sum;
        overflow_up <= !out_low[23] && !step[15] && sum[23];
        overflow_down <= out_low[23] && step[15] && !sum[23];
      end
    end
  end

  // Wrap count
  logic [2:0] wraps;
  logic       low_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      wraps <= 3'd0;
    end else if (out_valid) begin
      if (out_first) begin
        wraps <= 3'd0;
      end else begin
        wraps <= wraps + {2'b00, overflow_up} - {2'b00, overflow_down};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      low_sign <= out_low[23];
    end
  end

  assign out_high = wraps - {2'b00, low_sign};

endmodule
