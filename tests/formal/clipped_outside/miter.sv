// Ingress, control and formatter against the same with the mutant that
// counts clipped beats outside a frame
module miter (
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

  typedef struct packed {
    logic         est_ready;
    logic         ts_ready;
    logic         result_valid;
    logic [63:0]  result_data;
    logic         result_last;
    logic         two_segments;
    logic         two_chains;
    logic [15:0]  noise_factor;
    logic [15:0]  peak_factor;
    logic [10:0]  window_start;
    logic         ingress_enable;
    logic         ingress_write;
    logic [7:0]   ingress_address;
    logic [127:0] ingress_data0;
    logic [127:0] ingress_data1;
    logic         ingress_owns_ing;
    logic [11:0]  fft_owns_copies;
    logic         start_pass1;
    logic         start_pass2;
    logic         pass2_chain;
    logic         fft_start;
    logic         search_start;
    logic         status_send;
    logic [15:0]  frame_count;
    logic [15:0]  last_flags;
    logic [15:0]  discard_count;
  } ports_t;

  ports_t original;
  ports_t mutant;

  cluster #(
    .MUTANT (1'b0)
  ) u_original (
    .clk                 (clk),
    .rst                 (rst),
    .port_close          (port_close),
    .scan_enable         (scan_enable),
    .est_valid           (est_valid),
    .est_ready           (original.est_ready),
    .est_data            (est_data),
    .est_first           (est_first),
    .est_last            (est_last),
    .est_frame           (est_frame),
    .ts_valid            (ts_valid),
    .ts_ready            (original.ts_ready),
    .ts_data             (ts_data),
    .ts_frame            (ts_frame),
    .result_valid        (original.result_valid),
    .result_ready        (result_ready),
    .result_data         (original.result_data),
    .result_last         (original.result_last),
    .config_valid        (config_valid),
    .config_two_segments (config_two_segments),
    .config_two_chains   (config_two_chains),
    .config_noise_factor (config_noise_factor),
    .config_peak_factor  (config_peak_factor),
    .config_window_start (config_window_start),
    .two_segments        (original.two_segments),
    .two_chains          (original.two_chains),
    .noise_factor        (original.noise_factor),
    .peak_factor         (original.peak_factor),
    .window_start        (original.window_start),
    .ingress_enable      (original.ingress_enable),
    .ingress_write       (original.ingress_write),
    .ingress_address     (original.ingress_address),
    .ingress_data0       (original.ingress_data0),
    .ingress_data1       (original.ingress_data1),
    .ingress_owns_ing    (original.ingress_owns_ing),
    .fft_owns_copies     (original.fft_owns_copies),
    .start_pass1         (original.start_pass1),
    .pass1_done          (pass1_done),
    .start_pass2         (original.start_pass2),
    .pass2_chain         (original.pass2_chain),
    .pass2_done          (pass2_done),
    .slope0              (slope0),
    .slope1              (slope1),
    .fft_start           (original.fft_start),
    .fft_done            (fft_done),
    .search_start        (original.search_start),
    .search_done         (search_done),
    .search_found        (search_found),
    .search_position     (search_position),
    .status_send         (original.status_send),
    .frame_count         (original.frame_count),
    .last_flags          (original.last_flags),
    .discard_count       (original.discard_count)
  );

  cluster #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .port_close          (port_close),
    .scan_enable         (scan_enable),
    .est_valid           (est_valid),
    .est_ready           (mutant.est_ready),
    .est_data            (est_data),
    .est_first           (est_first),
    .est_last            (est_last),
    .est_frame           (est_frame),
    .ts_valid            (ts_valid),
    .ts_ready            (mutant.ts_ready),
    .ts_data             (ts_data),
    .ts_frame            (ts_frame),
    .result_valid        (mutant.result_valid),
    .result_ready        (result_ready),
    .result_data         (mutant.result_data),
    .result_last         (mutant.result_last),
    .config_valid        (config_valid),
    .config_two_segments (config_two_segments),
    .config_two_chains   (config_two_chains),
    .config_noise_factor (config_noise_factor),
    .config_peak_factor  (config_peak_factor),
    .config_window_start (config_window_start),
    .two_segments        (mutant.two_segments),
    .two_chains          (mutant.two_chains),
    .noise_factor        (mutant.noise_factor),
    .peak_factor         (mutant.peak_factor),
    .window_start        (mutant.window_start),
    .ingress_enable      (mutant.ingress_enable),
    .ingress_write       (mutant.ingress_write),
    .ingress_address     (mutant.ingress_address),
    .ingress_data0       (mutant.ingress_data0),
    .ingress_data1       (mutant.ingress_data1),
    .ingress_owns_ing    (mutant.ingress_owns_ing),
    .fft_owns_copies     (mutant.fft_owns_copies),
    .start_pass1         (mutant.start_pass1),
    .pass1_done          (pass1_done),
    .start_pass2         (mutant.start_pass2),
    .pass2_chain         (mutant.pass2_chain),
    .pass2_done          (pass2_done),
    .slope0              (slope0),
    .slope1              (slope1),
    .fft_start           (mutant.fft_start),
    .fft_done            (fft_done),
    .search_start        (mutant.search_start),
    .search_done         (search_done),
    .search_found        (search_found),
    .search_position     (search_position),
    .status_send         (mutant.status_send),
    .frame_count         (mutant.frame_count),
    .last_flags          (mutant.last_flags),
    .discard_count       (mutant.discard_count)
  );

  // common power-up state, then reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      `include "common_state.svh"
      assume (rst);
    end
  end

  // ports
  always_comb begin
    assert (mutant == original);
  end

  // The mutant also sets its clipping bits on beats outside a frame, so the
  // copies may differ from such a beat up to the next first beat. Such a beat
  // comes only while control and formatter are idle (lemma_idle), and they
  // stay idle, with no frame open, until the next first beat.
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
      assume (!outside || quiet);
    end
  end

  // Every register but the clipping bits matches its twin.
  always_comb begin
    `include "equal_state_asserted.svh"
    assert ((quiet && !u_original.g_ingress.u_estimate_ingress.in_frame)
            || u_mutant.frame_clipped == u_original.frame_clipped);
  end

endmodule
