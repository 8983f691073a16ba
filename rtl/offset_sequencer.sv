// Removes the clock and frequency offset of each chain in two passes over
// ING. Pass 1 reads the tones of chain 0, then chain 1, through the CORDIC in
// vectoring mode, and unwraps and fits the phases to get each chain's slope
// and intercept. Pass 2 reads one chain again, rotates every tone by the
// accumulated angle and writes four rotated tones a word into set A, filling
// the words no tone reaches with zeros in the write cycles left free.
module offset_sequencer (
  input  logic         clk,
  input  logic         rst,

  input  logic         start_pass1,
  input  logic         two_chains,
  input  logic         two_segments,
  output logic         pass1_done,
  output logic [24:0]  slope0,
  output logic [24:0]  slope1,

  input  logic         start_pass2,
  input  logic         pass2_chain,
  output logic         pass2_done,

  output logic         ing0_enable,
  output logic         ing1_enable,
  output logic [7:0]   ing_address,
  input  logic [127:0] ing0_read_data,
  input  logic [127:0] ing1_read_data,

  output logic         xa0_enable,
  output logic         xa0_write,
  output logic [7:0]   xa0_address,
  output logic [127:0] xa0_write_data,
  output logic         xa1_enable,
  output logic         xa1_write,
  output logic [7:0]   xa1_address,
  output logic [127:0] xa1_write_data
);

  localparam int READ_LATENCY = 4;

  // Tone order
  logic       issue_active;
  logic       issue_rotate;
  logic       issue_chain;
  logic [9:0] issue_tone;
  logic       issue_last;

  assign issue_last = issue_tone == (two_segments ? 10'd1023 : 10'd511);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_rotate <= 1'b0;
      issue_chain <= 1'b0;
      issue_tone <= 10'd0;
    end else if (start_pass1) begin
      issue_active <= 1'b1;
      issue_rotate <= 1'b0;
      issue_chain <= 1'b0;
      issue_tone <= 10'd0;
    end else if (start_pass2) begin
      issue_active <= 1'b1;
      issue_rotate <= 1'b1;
      issue_chain <= pass2_chain;
      issue_tone <= 10'd0;
    end else if (issue_active) begin
      issue_tone <= issue_tone + 10'd1;
      if (issue_last) begin
        issue_tone <= 10'd0;
        if (!issue_rotate && !issue_chain && two_chains) begin
          issue_chain <= 1'b1;
        end else begin
          issue_active <= 1'b0;
        end
      end
    end
  end

  // ING reads, one word every four tones
  always_ff @(posedge clk) begin
    if (rst) begin
      ing0_enable <= 1'b0;
      ing1_enable <= 1'b0;
    end else begin
      ing0_enable <= issue_active && issue_tone[1:0] == 2'd0 && !issue_chain;
      ing1_enable <= issue_active && issue_tone[1:0] == 2'd0 && issue_chain;
    end
  end

  always_ff @(posedge clk) begin
    ing_address <= issue_tone[9:2];
  end

  // Tone tags wait for the read data
  // (packed, so that synthesis keeps them as registers and infers no memory)
  logic [READ_LATENCY-1:0]      wait_valid;
  logic [READ_LATENCY-1:0]      wait_rotate;
  logic [READ_LATENCY-2:0]      wait_chain;
  logic [READ_LATENCY-2:0][1:0] wait_lane;
  logic [READ_LATENCY-1:0]      wait_first;
  logic [READ_LATENCY-1:0]      wait_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < READ_LATENCY; k++) begin
        wait_valid[k] <= 1'b0;
      end
    end else begin
      wait_valid[0] <= issue_active;
      for (int k = 1; k < READ_LATENCY; k++) begin
        wait_valid[k] <= wait_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    wait_rotate[0] <= issue_rotate;
    wait_chain[0] <= issue_chain;
    wait_lane[0] <= issue_tone[1:0];
    wait_first[0] <= issue_tone == 10'd0;
    wait_last[0] <= issue_last;
    for (int k = 1; k < READ_LATENCY; k++) begin
      wait_rotate[k] <= wait_rotate[k-1];
      wait_first[k] <= wait_first[k-1];
      wait_last[k] <= wait_last[k-1];
    end
    for (int k = 1; k < READ_LATENCY - 1; k++) begin
      wait_chain[k] <= wait_chain[k-1];
      wait_lane[k] <= wait_lane[k-1];
    end
  end

  logic       tone_valid;
  logic       tone_rotate;
  logic       tone_first;
  logic       tone_last;

  assign tone_valid = wait_valid[READ_LATENCY-1];
  assign tone_rotate = wait_rotate[READ_LATENCY-1];
  assign tone_first = wait_first[READ_LATENCY-1];
  assign tone_last = wait_last[READ_LATENCY-1];

  // Slope and intercept of each chain
  logic        fit_valid;
  logic [24:0] fit_slope;
  logic [23:0] fit_intercept;
  logic        fit_second;
  logic [23:0] intercept0;
  logic [23:0] intercept1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_second <= 1'b0;
      pass1_done <= 1'b0;
    end else begin
      pass1_done <= 1'b0;
      if (start_pass1) begin
        fit_second <= 1'b0;
      end else if (fit_valid) begin
        fit_second <= 1'b1;
        pass1_done <= fit_second || !two_chains;
      end
    end
  end

  // The intercepts are kept 128 above c8, which is the rounding of theta
  always_ff @(posedge clk) begin
    if (fit_valid && !fit_second) begin
      slope0 <= fit_slope;
      intercept0 <= fit_intercept + 24'd128;
    end
    if (fit_valid && fit_second) begin
      slope1 <= fit_slope;
      intercept1 <= fit_intercept + 24'd128;
    end
  end

  // Rotation angle, kept 128 above r so that theta is a plain negation. The
  // start value subtracts s8 * N/2 through the adder that steps the angle.
  logic        angle_setup;
  logic [23:0] pass_slope;
  logic [23:0] angle;
  logic [23:0] half_band_slope;
  logic [23:0] angle_step;

  assign half_band_slope = two_segments ? {pass_slope[14:0], 9'd0} : {pass_slope[15:0], 8'd0};
  assign angle_step = angle_setup ? ~half_band_slope : pass_slope;

  always_ff @(posedge clk) begin
    if (rst) begin
      angle_setup <= 1'b0;
    end else begin
      angle_setup <= start_pass2;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass2) begin
      pass_slope <= pass2_chain ? slope1[23:0] : slope0[23:0];
      angle <= pass2_chain ? intercept1 : intercept0;
    end else if (angle_setup || (tone_valid && tone_rotate)) begin
      angle <= angle + angle_step + {23'd0, angle_setup};
    end
  end

  // Read data selects
  // The last stage of the chain and lane tags is copied, once for each 32-bit
  // lane of the read words and once for each 16-bit half of the tone, to keep
  // each select's fanout short and next to its slice.
  logic [3:0]      chain_copy;
  logic [1:0][1:0] lane_copy;

  // Kept apart so each copy drives its own slice. Each copy is a block of
  // its own, because synthesis would shrink a vector of equal bits to one.
  for (genvar s = 0; s < 4; s++) begin : g_chain_copy
    (* keep *)
    always_ff @(posedge clk) begin
      chain_copy[s] <= wait_chain[READ_LATENCY-2];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge clk) begin
      lane_copy[h] <= wait_lane[READ_LATENCY-2];
    end
  end

  // CORDIC input
  logic [127:0] tone_word;
  logic [31:0]  tone_part;
  logic         cordic_valid;
  logic         cordic_rotate;
  logic [15:0]  cordic_i;
  logic [15:0]  cordic_q;
  logic [15:0]  cordic_angle;
  logic [1:0]   cordic_tag;

  for (genvar s = 0; s < 4; s++) begin : g_tone_word
    assign tone_word[32*s +: 32] = chain_copy[s] ? ing1_read_data[32*s +: 32] : ing0_read_data[32*s +: 32];
  end

  for (genvar h = 0; h < 2; h++) begin : g_tone_part
    assign tone_part[16*h +: 16] = tone_word[32*lane_copy[h] + 16*h +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_valid <= 1'b0;
    end else begin
      cordic_valid <= tone_valid;
    end
  end

  always_ff @(posedge clk) begin
    cordic_rotate <= tone_rotate;
    cordic_i <= tone_part[15:0];
    cordic_q <= tone_part[31:16];
    cordic_angle <= -angle[23:8];
    cordic_tag <= {tone_first, tone_last};
  end

  logic        phase_valid;
  logic [15:0] phase;
  logic [1:0]  phase_tag;
  logic        rotated_valid;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic [1:0]  rotated_tag;

  cordic #(
    .TAG_WIDTH(2)
  ) u_cordic (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (cordic_valid),
    .in_rotate    (cordic_rotate),
    .in_i         (cordic_i),
    .in_q         (cordic_q),
    .in_angle     (cordic_angle),
    .in_tag       (cordic_tag),
    .phase_valid  (phase_valid),
    .phase        (phase),
    .phase_tag    (phase_tag),
    .rotated_valid(rotated_valid),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q),
    .rotated_tag  (rotated_tag)
  );

  // Pass 1 fit
  logic        unwrapped_valid;
  logic        unwrapped_first;
  logic        unwrapped_last;
  logic [23:0] unwrapped_low;
  logic [2:0]  unwrapped_high;
  logic [15:0] start_phase;

  phase_unwrap u_phase_unwrap (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (phase_valid),
    .in_first   (phase_tag[1]),
    .in_last    (phase_tag[0]),
    .in_phase   (phase),
    .out_valid  (unwrapped_valid),
    .out_first  (unwrapped_first),
    .out_last   (unwrapped_last),
    .out_low    (unwrapped_low),
    .out_high   (unwrapped_high),
    .start_phase(start_phase)
  );

  line_fit u_line_fit (
    .clk         (clk),
    .rst         (rst),
    .two_segments(two_segments),
    .in_valid    (unwrapped_valid),
    .in_first    (unwrapped_first),
    .in_last     (unwrapped_last),
    .in_low      (unwrapped_low),
    .in_high     (unwrapped_high),
    .start_phase (start_phase),
    .fit_valid   (fit_valid),
    .slope       (fit_slope),
    .intercept   (fit_intercept)
  );

  // Pass 2 gathers four rotated tones a word
  logic [95:0] gathered;
  logic [1:0]  gather_lane;
  logic        word_ready;

  assign word_ready = rotated_valid && (rotated_tag[1] ? 2'd0 : gather_lane) == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_lane <= 2'd0;
    end else if (rotated_valid) begin
      gather_lane <= rotated_tag[1] ? 2'd1 : gather_lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rotated_valid) begin
      gathered <= {rotated_q, rotated_i, gathered[95:32]};
    end
  end

  // Set A words, rows N/16 to 255 - N/16 of both banks hold no tone
  logic [8:0] tone_word_number;
  logic       zero_active;
  logic [7:0] zero_row;
  logic       zero_last;
  logic       tone_bank;

  assign zero_last = zero_row == (two_segments ? 8'd191 : 8'd223);
  assign tone_bank = ^tone_word_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_active <= 1'b0;
      zero_row <= 8'd0;
      tone_word_number <= 9'd0;
      xa0_enable <= 1'b0;
      xa1_enable <= 1'b0;
      pass2_done <= 1'b0;
    end else begin
      xa0_enable <= 1'b0;
      xa1_enable <= 1'b0;
      pass2_done <= 1'b0;
      if (start_pass2) begin
        zero_active <= 1'b1;
        zero_row <= two_segments ? 8'd64 : 8'd32;
        tone_word_number <= two_segments ? 9'd384 : 9'd448;
      end else if (word_ready) begin
        xa0_enable <= !tone_bank;
        xa1_enable <= tone_bank;
        tone_word_number <= tone_word_number + 9'd1;
        pass2_done <= rotated_tag[0];
      end else if (zero_active) begin
        xa0_enable <= 1'b1;
        xa1_enable <= 1'b1;
        zero_row <= zero_row + 8'd1;
        zero_active <= !zero_last;
      end
    end
  end

  logic [127:0] write_word;

  always_ff @(posedge clk) begin
    if (word_ready) begin
      write_word <= {rotated_q, rotated_i, gathered};
      xa0_address <= tone_word_number[8:1];
      xa1_address <= tone_word_number[8:1];
    end else begin
      write_word <= 128'd0;
      xa0_address <= zero_row;
      xa1_address <= zero_row;
    end
  end

  assign xa0_write = xa0_enable;
  assign xa1_write = xa1_enable;
  assign xa0_write_data = write_word;
  assign xa1_write_data = write_word;

  // The zero fill needs at most 256 cycles, far less than a pass
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_ready && rotated_tag[0] && zero_active));
      assert (!((start_pass1 || start_pass2) && issue_active));
    end
  end

endmodule
