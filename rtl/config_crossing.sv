// Configuration crossing from the ring domain to the core. The core keeps a
// four-phase handshake running all the time. The ring side copies its
// registers into a snapshot when it sees the request, and the core copies the
// snapshot when it sees the acknowledge. A side that is reset returns to idle
// and picks up the other side's state from its synchronizer, so the loop
// restarts by itself.
module config_crossing (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_two_segments,
  input  logic        ring_two_chains,
  input  logic [15:0] ring_noise_factor,
  input  logic [15:0] ring_peak_factor,
  input  logic [10:0] ring_window_start,

  output logic        core_two_segments,
  output logic        core_two_chains,
  output logic [15:0] core_noise_factor,
  output logic [15:0] core_peak_factor,
  output logic [10:0] core_window_start,
  output logic        core_config_valid
);

  logic        core_request;
  logic        core_acknowledge;
  logic        core_copy;

  logic        ring_request;
  logic        ring_acknowledge;
  logic        ring_snapshot;

  logic        snapshot_two_segments;
  logic        snapshot_two_chains;
  logic [15:0] snapshot_noise_factor;
  logic [15:0] snapshot_peak_factor;
  logic [10:0] snapshot_window_start;

  // core side
  synchronizer u_acknowledge_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (ring_acknowledge),
    .q   (core_acknowledge)
  );

  assign core_copy = core_request & core_acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_request <= 1'b0;
      core_config_valid <= 1'b0;
    end else begin
      core_request <= ~core_acknowledge;
      if (core_copy) begin
        core_config_valid <= 1'b1;
      end
    end
  end

  // The snapshot is held for the whole acknowledge phase, so the paths from
  // the snapshot into the core copy need only a max-delay constraint.
  always_ff @(posedge core_clk) begin
    if (core_copy) begin
      core_two_segments <= snapshot_two_segments;
      core_two_chains <= snapshot_two_chains;
      core_noise_factor <= snapshot_noise_factor;
      core_peak_factor <= snapshot_peak_factor;
      core_window_start <= snapshot_window_start;
    end
  end

  // ring side
  synchronizer u_request_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_request),
    .q   (ring_request)
  );

  assign ring_snapshot = ring_request & ~ring_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_acknowledge <= 1'b0;
    end else begin
      ring_acknowledge <= ring_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_snapshot) begin
      snapshot_two_segments <= ring_two_segments;
      snapshot_two_chains <= ring_two_chains;
      snapshot_noise_factor <= ring_noise_factor;
      snapshot_peak_factor <= ring_peak_factor;
      snapshot_window_start <= ring_window_start;
    end
  end

endmodule
