// Takes the estimate stream into ING0 and ING1. Accepted beats are first
// registered as they are, then checked against the framing rules, and the
// tones of each chain are shifted into a word that is written every fourth
// beat. The port closes at the edge that accepts the frame's last beat and
// stays closed until the frame is released. The configuration is latched for
// the whole measurement at the edge that accepts a frame's first beat.
module estimate_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_close,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [63:0]  est_data,
  input  logic         est_first,
  input  logic         est_last,
  input  logic [1:0]   est_frame,

  input  logic         config_valid,
  input  logic         two_segments,
  input  logic         two_chains,
  input  logic [15:0]  noise_factor,
  input  logic [15:0]  peak_factor,
  input  logic [10:0]  window_start,
  input  logic         release_frame,

  output logic         frame_two_segments,
  output logic         frame_two_chains,
  output logic [15:0]  frame_noise_factor,
  output logic [15:0]  frame_peak_factor,
  output logic [10:0]  frame_window_start,

  output logic         frame_start,
  output logic         frame_end,
  output logic         frame_error,
  output logic [1:0]   frame_number,
  output logic         discard,

  input  logic         timestamp_dropped,
  input  logic [1:0]   timestamp_frame,
  output logic [3:0]   dropped_frames,

  output logic         ing_enable,
  output logic         ing_write,
  output logic [7:0]   ing_address,
  output logic [127:0] ing0_write_data,
  output logic [127:0] ing1_write_data
);

  // Port state. Whether a frame is open is also tracked here, a cycle ahead
  // of the framing, because the port must close at the edge that accepts the
  // last beat.
  logic ready;
  logic accept;
  logic open_frame;
  logic closing;
  logic held;

  // The registered ready is gated by port_close, which leads the reset by a
  // cycle, so that no beat is taken at an edge where this logic resets.
  assign est_ready = ready && !port_close;
  assign accept = est_valid && est_ready;
  assign closing = accept && est_last && (est_first || open_frame);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_frame <= 1'b0;
      held <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (accept) begin
        open_frame <= est_first ? !est_last : open_frame && !est_last;
      end
      held <= closing || (held && !release_frame);
      ready <= config_valid && !closing && !(held && !release_frame);
    end
  end

  // Beat register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic [1:0]  beat_frame;

  // Kept apart from its copies in the tone words
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= est_data;
    beat_first <= est_first;
    beat_last <= est_last;
    beat_frame <= est_frame;
  end

  // Frame configuration
  // It is loaded ahead of the framing, which is safe because the beat being
  // framed at this edge still sees the previous frame's length. The port stays
  // closed from the last beat until the frame is released, so the copy holds
  // still for the whole measurement.
  always_ff @(posedge clk) begin
    if (accept && est_first) begin
      frame_two_segments <= two_segments;
      frame_two_chains <= two_chains;
      frame_noise_factor <= noise_factor;
      frame_peak_factor <= peak_factor;
      frame_window_start <= window_start;
    end
  end

  // Framing
  logic       in_frame;
  logic       late;
  logic [9:0] beat_index;
  logic       final_index;

  assign final_index = beat_index == (frame_two_segments ? 10'd1023 : 10'd511);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      late <= 1'b0;
      beat_index <= 10'd0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_error <= 1'b0;
      discard <= 1'b0;
      ing_enable <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      frame_error <= 1'b0;
      discard <= 1'b0;
      ing_enable <= 1'b0;
      if (beat_valid) begin
        if (beat_first) begin
          discard <= in_frame;
          frame_start <= 1'b1;
          frame_end <= beat_last;
          frame_error <= beat_last;
          in_frame <= !beat_last;
          late <= 1'b0;
          beat_index <= 10'd1;
        end else if (!in_frame) begin
          discard <= 1'b1;
        end else if (late) begin
          frame_end <= beat_last;
          frame_error <= beat_last;
          in_frame <= !beat_last;
        end else begin
          ing_enable <= beat_index[1:0] == 2'd3;
          beat_index <= beat_index + 10'd1;
          frame_end <= beat_last;
          frame_error <= beat_last && !final_index;
          in_frame <= !beat_last;
          late <= final_index && !beat_last;
        end
      end
    end
  end

  // Numbers of dropped frames
  // A first beat clears its own number after it adds the number of the frame
  // it cuts. A frame cut by one with the same number is therefore not kept,
  // because its timestamp can't be told from the new frame's.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_frames <= '0;
    end else begin
      if (timestamp_dropped) begin
        dropped_frames[timestamp_frame] <= 1'b0;
      end
      if (beat_valid && beat_first) begin
        if (in_frame) begin
          dropped_frames[frame_number] <= 1'b1;
        end
        dropped_frames[beat_frame] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      frame_number <= beat_frame;
    end
  end

  // Tone words
  // Every 32-bit slice of the two words is enabled by a copy of beat_valid,
  // to keep each enable's fanout short and next to its slice.
  localparam int SLICES = 4;

  logic [2*SLICES-1:0] valid_copy;
  logic [127:0]        ing0_shifted;
  logic [127:0]        ing1_shifted;

  // Kept apart so each copy drives its own slice. Each copy is a block of
  // its own, because synthesis would shrink a vector of equal bits to one.
  for (genvar s = 0; s < 2*SLICES; s++) begin : g_valid_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_copy[s] <= 1'b0;
      end else begin
        valid_copy[s] <= accept;
      end
    end
  end

  assign ing0_shifted = {beat_data[31:0], ing0_write_data[127:32]};
  assign ing1_shifted = {beat_data[63:32], ing1_write_data[127:32]};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (valid_copy[s]) begin
        ing0_write_data[32*s +: 32] <= ing0_shifted[32*s +: 32];
      end
      if (valid_copy[SLICES + s]) begin
        ing1_write_data[32*s +: 32] <= ing1_shifted[32*s +: 32];
      end
    end
    if (beat_valid) begin
      ing_address <= beat_index[9:2];
    end
  end

  assign ing_write = ing_enable;

endmodule
