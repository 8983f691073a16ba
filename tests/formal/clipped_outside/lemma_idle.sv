// A beat outside a frame reaches the framing only while the control and the
// formatter are idle
module lemma_idle (
  input logic         clk,
  input logic         rst,
  input logic         port_close,
  input logic         scan_enable,
  input logic         est_valid,
  input logic [63:0]  est_data,
  input logic         est_first,
  input logic         est_last,
  input logic [1:0]   est_frame,
  input logic         ts_valid,
  input logic [47:0]  ts_data,
  input logic [1:0]   ts_frame,
  input logic         result_ready,
  input logic         config_valid,
  input logic         config_two_segments,
  input logic         config_two_chains,
  input logic [15:0]  config_noise_factor,
  input logic [15:0]  config_peak_factor,
  input logic [10:0]  config_window_start,
  input logic         pass1_done,
  input logic         pass2_done,
  input logic [24:0]  slope0,
  input logic [24:0]  slope1,
  input logic         fft_done,
  input logic         search_done,
  input logic         search_found,
  input logic [17:0]  search_position
);

  cluster #(
    .MUTANT (1'b0)
  ) u_original (
    .clk                 (clk),
    .rst                 (rst),
    .port_close          (port_close),
    .scan_enable         (scan_enable),
    .est_valid           (est_valid),
    .est_ready           (),
    .est_data            (est_data),
    .est_first           (est_first),
    .est_last            (est_last),
    .est_frame           (est_frame),
    .ts_valid            (ts_valid),
    .ts_ready            (),
    .ts_data             (ts_data),
    .ts_frame            (ts_frame),
    .result_valid        (),
    .result_ready        (result_ready),
    .result_data         (),
    .result_last         (),
    .config_valid        (config_valid),
    .config_two_segments (config_two_segments),
    .config_two_chains   (config_two_chains),
    .config_noise_factor (config_noise_factor),
    .config_peak_factor  (config_peak_factor),
    .config_window_start (config_window_start),
    .two_segments        (),
    .two_chains          (),
    .noise_factor        (),
    .peak_factor         (),
    .window_start        (),
    .ingress_enable      (),
    .ingress_write       (),
    .ingress_address     (),
    .ingress_data0       (),
    .ingress_data1       (),
    .ingress_owns_ing    (),
    .fft_owns_copies     (),
    .start_pass1         (),
    .pass1_done          (pass1_done),
    .start_pass2         (),
    .pass2_chain         (),
    .pass2_done          (pass2_done),
    .slope0              (slope0),
    .slope1              (slope1),
    .fft_start           (),
    .fft_done            (fft_done),
    .search_start        (),
    .search_done         (search_done),
    .search_found        (search_found),
    .search_position     (search_position),
    .status_send         (),
    .frame_count         (),
    .last_flags          (),
    .discard_count       ()
  );

  // reset in the first cycle
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (rst);
    end
  end

  logic outside;
  logic quiet;

  assign outside = u_original.g_ingress.u_estimate_ingress.beat_valid
                   && !u_original.g_ingress.u_estimate_ingress.beat_first
                   && !u_original.g_ingress.u_estimate_ingress.in_frame;
  assign quiet = u_original.u_measurement_control.state == 4'd0
                 && !u_original.frame_start && !u_original.frame_end && !u_original.result_start
                 && u_original.u_result_formatter.state == 3'd0 && !u_original.u_result_formatter.beat_valid;

  always_comb begin
    if (!initial_cycle) begin
      assert (!outside || quiet);
    end
  end

endmodule
