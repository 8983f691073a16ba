// status_crossing with both resets pulsed at random times. The core counters
// and the ring registers are modelled here. Every load must carry a whole
// payload that the core sent, the ring must hold the latest one once things
// are quiet, and the payload must be stable around every load.
module tb_status_crossing;

  // A send waits for at most one running handshake and then runs its own,
  // about 100 ns in all.
  localparam realtime SETTLE = 150.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic core_rst;
  logic ring_rst;
  logic core_port_close;
  logic ring_port_close;
  int   ring_phase_ps;

  always #0.5 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("ring_phase_ps=%d", ring_phase_ps)) begin
      ring_phase_ps = 3370;
    end
    #(ring_phase_ps * 1ps);
    forever #5 ring_clk = ~ring_clk;
  end

  reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst        (core_rst),
    .port_close (core_port_close)
  );

  reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (1'b0),
    .rst        (ring_rst),
    .port_close (ring_port_close)
  );

  logic        core_send;
  logic [47:0] core_counters;
  logic        ring_status_load;
  logic [47:0] ring_payload;
  logic [47:0] ring_registers;

  status_crossing dut (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_send          (core_send),
    .core_frame_count   (core_counters[47:32]),
    .core_last_flags    (core_counters[31:16]),
    .core_discard_count (core_counters[15:0]),
    .ring_status_load   (ring_status_load),
    .ring_frame_count   (ring_payload[47:32]),
    .ring_last_flags    (ring_payload[31:16]),
    .ring_discard_count (ring_payload[15:0])
  );

  int errors;
  int sends;
  int loads;
  int latest_checks;
  int latest_windows;
  logic checking;
  int core_resets;
  int ring_resets;
  int core_reset_state [4];
  int ring_reset_state [4];
  bit sent [logic [47:0]];

  realtime last_send_at;
  realtime core_reset_at;
  realtime core_reset_released_at;
  realtime ring_reset_at;
  realtime payload_at;
  realtime load_at;
  logic    was_core_rst;
  logic    was_ring_rst;
  logic    send_soon;
  logic    quiet;
  logic [47:0] last_payload;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // core counters, which change only when a result ends
  always @(negedge core_clk) begin
    core_send = 1'b0;
    if (core_rst) begin
      core_counters = '0;
    end else if (send_soon || (!quiet && $urandom_range(49) == 0)) begin
      send_soon = 1'b0;
      core_counters[47:32] = core_counters[47:32] + 16'd1;
      core_counters[31:16] = 16'($urandom());
      core_counters[15:0] = core_counters[15:0] + 16'($urandom_range(3));
      core_send = 1'b1;
      sent[core_counters] = 1'b1;
      sends++;
      last_send_at = $realtime;
    end
  end

  // ring registers
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_registers <= '0;
    end else if (ring_status_load) begin
      ring_registers <= ring_payload;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_status_load && !ring_rst) begin
      loads++;
      load_at = $realtime;
      if (!sent.exists(ring_payload)) begin
        fail($sformatf("loaded %h, never sent", ring_payload));
      end
      if (load_at - payload_at < 10.0) begin
        fail($sformatf("payload changed %0.2f ns before a load", load_at - payload_at));
      end
    end
    if (ring_rst && !was_ring_rst) begin
      ring_reset_state[{dut.ring_request, dut.ring_acknowledge}]++;
    end
    was_ring_rst = ring_rst;
    #0.01;
    if (ring_rst) begin
      ring_reset_at = $realtime;
    end
  end

  // core side
  always @(posedge core_clk) begin
    if (core_rst && !was_core_rst) begin
      core_reset_state[{dut.core_request, dut.core_acknowledge}]++;
    end
    if (!core_rst && was_core_rst) begin
      core_reset_released_at = $realtime;
    end
    was_core_rst = core_rst;
    #0.01;
    if (core_rst) begin
      core_reset_at = $realtime;
    end
    if (ring_payload !== last_payload) begin
      payload_at = $realtime;
      last_payload = ring_payload;
      if (payload_at - load_at < 10.0) begin
        fail($sformatf("payload changed %0.2f ns after a load", payload_at - load_at));
      end
      if (payload_at - core_reset_released_at < 64.0) begin
        fail($sformatf("payload changed %0.2f ns after the core reset ended", payload_at - core_reset_released_at));
      end
    end
    if ($realtime - last_send_at > SETTLE && $realtime - ring_reset_at > SETTLE && $realtime - core_reset_at > SETTLE
        && core_reset_at < last_send_at && ring_reset_at < last_send_at) begin
      latest_checks++;
      if (!checking) begin
        latest_windows++;
      end
      checking = 1'b1;
      if (ring_registers !== core_counters) begin
        fail($sformatf("ring holds %h, latest sent %h", ring_registers, core_counters));
      end
    end else begin
      checking = 1'b0;
    end
  end

  // raw resets at odd times, each side on its own; a send often follows a
  // core reset closely
  initial begin
    core_rst_n = 1'b0;
    #40.3;
    core_rst_n = 1'b1;
    #300;
    repeat (2500) begin
      #($urandom_range(500, 60) * 1.071);
      core_rst_n = 1'b0;
      core_resets++;
      #($urandom_range(($urandom_range(3) == 0) ? 400 : 12, 1) * 0.333);
      core_rst_n = 1'b1;
      if ($urandom_range(1) == 0) begin
        #($urandom_range(12, 2) * 0.999);
        send_soon = 1'b1;
      end
    end
  end

  initial begin
    ring_rst_n = 1'b0;
    #61.7;
    ring_rst_n = 1'b1;
    #300;
    repeat (1000) begin
      #($urandom_range(1000, 100) * 1.093);
      ring_rst_n = 1'b0;
      ring_resets++;
      #($urandom_range(($urandom_range(3) == 0) ? 300 : 30, 1) * 0.777);
      ring_rst_n = 1'b1;
    end
  end

  // sends stop now and then, so that the latest value gets checked
  initial begin
    quiet = 1'b0;
    forever begin
      #($urandom_range(400, 20) * 1.0);
      quiet = ~quiet;
    end
  end

  initial begin
    errors = 0;
    sends = 0;
    loads = 0;
    latest_checks = 0;
    latest_windows = 0;
    checking = 1'b0;
    core_resets = 0;
    ring_resets = 0;
    last_send_at = 0.0;
    core_reset_at = 0.0;
    core_reset_released_at = -100.0;
    ring_reset_at = 0.0;
    payload_at = -100.0;
    load_at = -100.0;
    was_core_rst = 1'b0;
    was_ring_rst = 1'b0;
    send_soon = 1'b0;
    core_send = 1'b0;
    core_counters = '0;
    last_payload = '0;
    sent['0] = 1'b1;
    for (int state = 0; state < 4; state++) begin
      core_reset_state[state] = 0;
      ring_reset_state[state] = 0;
    end
    #800000;

    for (int state = 0; state < 4; state++) begin
      if (core_reset_state[state] == 0 || ring_reset_state[state] == 0) begin
        fail($sformatf("no reset seen in handshake state %0d", state));
      end
    end
    if (sends < 2000 || loads < 1000 || latest_windows < 300) begin
      fail("too little activity");
    end
    $display("status_crossing: ring phase %0d ps, %0d sends, %0d loads, latest value checked in %0d windows (%0d cycles), %0d core and %0d ring resets, %0d errors",
             ring_phase_ps, sends, loads, latest_windows, latest_checks, core_resets, ring_resets, errors);
    $display("  core resets in states {request, acknowledge} 00 01 10 11: %0d %0d %0d %0d",
             core_reset_state[0], core_reset_state[1], core_reset_state[2], core_reset_state[3]);
    $display("  ring resets in states {request, acknowledge} 00 01 10 11: %0d %0d %0d %0d",
             ring_reset_state[0], ring_reset_state[1], ring_reset_state[2], ring_reset_state[3]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
