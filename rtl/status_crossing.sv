// Status crossing from the core to the ring domain. A finished result marks
// the status as pending, and when the core side is idle it latches the live
// counters into a payload and runs one four-phase handshake. The ring side
// pulses ring_status_load with the payload as soon as it sees the request.
module status_crossing (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        core_send,
  input  logic [15:0] core_frame_count,
  input  logic [15:0] core_last_flags,
  input  logic [15:0] core_discard_count,

  output logic        ring_status_load,
  output logic [15:0] ring_frame_count,
  output logic [15:0] ring_last_flags,
  output logic [15:0] ring_discard_count
);

  logic        core_request;
  logic        core_acknowledge;
  logic        pending;
  logic [6:0]  settle_count;
  logic        settled;
  logic        start;

  logic        ring_request;
  logic        ring_acknowledge;

  logic [15:0] payload_frame_count;
  logic [15:0] payload_last_flags;
  logic [15:0] payload_discard_count;

  // core side
  synchronizer u_acknowledge_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (ring_acknowledge),
    .q   (core_acknowledge)
  );

  // After a core reset the synchronizer shows the acknowledge low before the
  // ring has dropped it. We wait 64 cycles, longer than the ring takes to see
  // the request fall and answer, so no new payload is latched while the ring
  // may still be loading the old one.
  assign settled = settle_count[6];
  assign start = pending & settled & ~core_request & ~core_acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_count <= 7'd0;
      pending <= 1'b0;
      core_request <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 7'd1;
      end
      pending <= core_send | (pending & ~start);
      if (start) begin
        core_request <= 1'b1;
      end else if (core_acknowledge) begin
        core_request <= 1'b0;
      end
    end
  end

  // The payload is held until the ring has answered, so the paths from it into
  // the ring registers need only a max-delay constraint.
  always_ff @(posedge core_clk) begin
    if (start) begin
      payload_frame_count <= core_frame_count;
      payload_last_flags <= core_last_flags;
      payload_discard_count <= core_discard_count;
    end
  end

  // ring side
  synchronizer u_request_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_request),
    .q   (ring_request)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_acknowledge <= 1'b0;
    end else begin
      ring_acknowledge <= ring_request;
    end
  end

  assign ring_status_load = ring_request & ~ring_acknowledge;
  assign ring_frame_count = payload_frame_count;
  assign ring_last_flags = payload_last_flags;
  assign ring_discard_count = payload_discard_count;

endmodule
