// Ingress, measurement control and result formatter, wired as in ftm_engine
module cluster #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_close,
  input  logic         scan_enable,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [63:0]  est_data,
  input  logic         est_first,
  input  logic         est_last,
  input  logic [1:0]   est_frame,

  input  logic         ts_valid,
  output logic         ts_ready,
  input  logic [47:0]  ts_data,
  input  logic [1:0]   ts_frame,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  output logic         result_last,

  input  logic         config_valid,
  input  logic         config_two_segments,
  input  logic         config_two_chains,
  input  logic [15:0]  config_noise_factor,
  input  logic [15:0]  config_peak_factor,
  input  logic [10:0]  config_window_start,

  output logic         two_segments,
  output logic         two_chains,
  output logic [15:0]  noise_factor,
  output logic [15:0]  peak_factor,
  output logic [10:0]  window_start,

  output logic         ingress_enable,
  output logic         ingress_write,
  output logic [7:0]   ingress_address,
  output logic [127:0] ingress_data0,
  output logic [127:0] ingress_data1,
  output logic         ingress_owns_ing,
  output logic [11:0]  fft_owns_copies,

  output logic         start_pass1,
  input  logic         pass1_done,
  output logic         start_pass2,
  output logic         pass2_chain,
  input  logic         pass2_done,
  input  logic [24:0]  slope0,
  input  logic [24:0]  slope1,
  output logic         fft_start,
  input  logic         fft_done,
  output logic         search_start,
  input  logic         search_done,
  input  logic         search_found,
  input  logic [17:0]  search_position,

  output logic         status_send,
  output logic [15:0]  frame_count,
  output logic [15:0]  last_flags,
  output logic [15:0]  discard_count
);

  logic        release_frame;
  logic        frame_start;
  logic        frame_end;
  logic        frame_error;
  logic [1:0]  frame_number;
  logic        ingress_discard;
  logic [1:0]  frame_clipped;
  logic [3:0]  dropped_frames;
  logic        timestamp_dropped;
  logic [1:0]  timestamp_frame;
  logic        result_start;
  logic        framing_error;
  logic        found0;
  logic        found1;
  logic [17:0] position0;
  logic [17:0] position1;
  logic        result_done;
  logic [15:0] result_last_flags;
  logic        result_discard;

  // The two ingress modules have the same ports, and the block name is
  // shared so that both copies name their registers alike.
  if (MUTANT) begin : g_ingress
    estimate_ingress_mutant u_estimate_ingress (
      .clk                (clk),
      .rst                (rst),
      .port_close         (port_close),
      .est_valid          (est_valid),
      .est_ready          (est_ready),
      .est_data           (est_data),
      .est_first          (est_first),
      .est_last           (est_last),
      .est_frame          (est_frame),
      .config_valid       (config_valid),
      .two_segments       (config_two_segments),
      .two_chains         (config_two_chains),
      .noise_factor       (config_noise_factor),
      .peak_factor        (config_peak_factor),
      .window_start       (config_window_start),
      .release_frame      (release_frame),
      .frame_two_segments (two_segments),
      .frame_two_chains   (two_chains),
      .frame_noise_factor (noise_factor),
      .frame_peak_factor  (peak_factor),
      .frame_window_start (window_start),
      .frame_start        (frame_start),
      .frame_end          (frame_end),
      .frame_error        (frame_error),
      .frame_number       (frame_number),
      .discard            (ingress_discard),
      .frame_clipped      (frame_clipped),
      .timestamp_dropped  (timestamp_dropped),
      .timestamp_frame    (timestamp_frame),
      .dropped_frames     (dropped_frames),
      .ing_enable         (ingress_enable),
      .ing_write          (ingress_write),
      .ing_address        (ingress_address),
      .ing0_write_data    (ingress_data0),
      .ing1_write_data    (ingress_data1)
    );
  end else begin : g_ingress
    estimate_ingress u_estimate_ingress (
      .clk                (clk),
      .rst                (rst),
      .port_close         (port_close),
      .est_valid          (est_valid),
      .est_ready          (est_ready),
      .est_data           (est_data),
      .est_first          (est_first),
      .est_last           (est_last),
      .est_frame          (est_frame),
      .config_valid       (config_valid),
      .two_segments       (config_two_segments),
      .two_chains         (config_two_chains),
      .noise_factor       (config_noise_factor),
      .peak_factor        (config_peak_factor),
      .window_start       (config_window_start),
      .release_frame      (release_frame),
      .frame_two_segments (two_segments),
      .frame_two_chains   (two_chains),
      .frame_noise_factor (noise_factor),
      .frame_peak_factor  (peak_factor),
      .frame_window_start (window_start),
      .frame_start        (frame_start),
      .frame_end          (frame_end),
      .frame_error        (frame_error),
      .frame_number       (frame_number),
      .discard            (ingress_discard),
      .frame_clipped      (frame_clipped),
      .timestamp_dropped  (timestamp_dropped),
      .timestamp_frame    (timestamp_frame),
      .dropped_frames     (dropped_frames),
      .ing_enable         (ingress_enable),
      .ing_write          (ingress_write),
      .ing_address        (ingress_address),
      .ing0_write_data    (ingress_data0),
      .ing1_write_data    (ingress_data1)
    );
  end

  measurement_control u_measurement_control (
    .clk               (clk),
    .rst               (rst),
    .two_chains        (two_chains),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_error       (frame_error),
    .ingress_discard   (ingress_discard),
    .release_frame     (release_frame),
    .start_pass1       (start_pass1),
    .pass1_done        (pass1_done),
    .start_pass2       (start_pass2),
    .pass2_chain       (pass2_chain),
    .pass2_done        (pass2_done),
    .fft_start         (fft_start),
    .fft_done          (fft_done),
    .search_start      (search_start),
    .search_done       (search_done),
    .search_found      (search_found),
    .search_position   (search_position),
    .result_start      (result_start),
    .framing_error     (framing_error),
    .found0            (found0),
    .found1            (found1),
    .position0         (position0),
    .position1         (position1),
    .result_done       (result_done),
    .result_last_flags (result_last_flags),
    .result_discard    (result_discard),
    .ingress_owns_ing  (ingress_owns_ing),
    .fft_owns_sets     (),
    .fft_owns_copies   (fft_owns_copies),
    .status_send       (status_send),
    .frame_count       (frame_count),
    .last_flags        (last_flags),
    .discard_count     (discard_count)
  );

  result_formatter u_result_formatter (
    .clk               (clk),
    .rst               (rst),
    .port_close        (port_close),
    .scan_enable       (scan_enable),
    .ts_valid          (ts_valid),
    .ts_ready          (ts_ready),
    .ts_data           (ts_data),
    .ts_frame          (ts_frame),
    .start             (result_start),
    .frame_number      (frame_number),
    .framing_error     (framing_error),
    .two_chains        (two_chains),
    .clipped           (frame_clipped),
    .found0            (found0),
    .found1            (found1),
    .position0         (position0),
    .position1         (position1),
    .slope0            (slope0),
    .slope1            (slope1),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_last       (result_last),
    .dropped_frames    (dropped_frames),
    .timestamp_dropped (timestamp_dropped),
    .timestamp_frame   (timestamp_frame),
    .done              (result_done),
    .last_flags        (result_last_flags),
    .discard           (result_discard)
  );

endmodule
