// config_crossing with both resets pulsed at random times. The ring registers
// are modelled here, and every value the core takes must be one the ring has
// held, must be current once the ring has been quiet long enough, and must be
// taken only while the snapshot is stable.
module tb_config_crossing;

  localparam logic [44:0] DEFAULTS = {1'b1, 1'b1, 16'h0640, 16'h1000, 11'h300};

  // The loop is six ring cycles plus the core synchronizer, so a copy is at
  // most about 70 ns old. The specification allows 200 ns from write to frame.
  localparam realtime FRESH = 80.0;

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

  logic [44:0] ring_tuple;
  logic [44:0] core_tuple;
  logic        core_config_valid;

  config_crossing dut (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_two_segments (ring_tuple[44]),
    .ring_two_chains   (ring_tuple[43]),
    .ring_noise_factor (ring_tuple[42:27]),
    .ring_peak_factor  (ring_tuple[26:11]),
    .ring_window_start (ring_tuple[10:0]),
    .core_two_segments (core_tuple[44]),
    .core_two_chains   (core_tuple[43]),
    .core_noise_factor (core_tuple[42:27]),
    .core_peak_factor  (core_tuple[26:11]),
    .core_window_start (core_tuple[10:0]),
    .core_config_valid (core_config_valid)
  );

  int errors;
  int copies;
  int writes;
  int fresh_checks;
  int core_resets;
  int ring_resets;
  int core_reset_state [4];
  int ring_reset_state [4];
  bit held [logic [44:0]];

  realtime ring_settled_at;
  realtime core_reset_at;
  realtime ring_reset_at;
  realtime snapshot_at;
  realtime copy_at;
  realtime worst_age;
  logic    write_now;
  logic    quiet;
  logic    was_core_rst;
  logic    was_ring_rst;
  logic [44:0] new_tuple;
  logic [44:0] last_ring_tuple;
  logic        delivered;
  logic        started;
  logic        copied_now;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // ring registers, written at random
  always @(negedge ring_clk) begin
    write_now <= !quiet && ($urandom_range(9) == 0);
    new_tuple <= {13'($urandom()), $urandom()};
  end

  always @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_tuple <= DEFAULTS;
    end else if (write_now) begin
      ring_tuple <= new_tuple;
      writes++;
    end
  end

  always @(posedge ring_clk) begin
    if (dut.ring_snapshot) begin
      snapshot_at = $realtime;
      if (snapshot_at - copy_at < 2.0) begin
        fail("snapshot reloaded within 2 ns of a core copy");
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
    if (ring_tuple !== last_ring_tuple) begin
      ring_settled_at = $realtime;
      delivered = 1'b0;
      held[ring_tuple] = 1'b1;
    end
    last_ring_tuple = ring_tuple;
  end

  // core side
  always @(posedge core_clk) begin
    copied_now = dut.core_copy;
    if (copied_now) begin
      copy_at = $realtime;
      copies++;
      if (copy_at - snapshot_at < 2.0) begin
        fail("core copied a snapshot younger than 2 ns");
      end
    end
    if (core_rst && !was_core_rst) begin
      core_reset_state[{dut.core_request, dut.core_acknowledge}]++;
    end
    was_core_rst = core_rst;
    #0.01;
    if (!started) begin
      started = was_core_rst;
    end else if (was_core_rst && core_config_valid) begin
      fail("core_config_valid high after a reset edge");
    end
    if (core_rst) begin
      core_reset_at = $realtime;
    end
    if (started && core_config_valid && !held.exists(core_tuple)) begin
      fail($sformatf("core holds %h, never a ring value", core_tuple));
    end
    if (!core_config_valid && $realtime - core_reset_at > FRESH + 100.0 && $realtime - ring_reset_at > FRESH) begin
      fail("core_config_valid low long after both resets");
    end
    if (core_config_valid && $realtime - ring_settled_at > FRESH && $realtime - ring_reset_at > FRESH && $realtime - core_reset_at > FRESH + 100.0) begin
      fresh_checks++;
      if (core_tuple !== ring_tuple) begin
        fail($sformatf("core %h, ring %h unchanged for %0.1f ns", core_tuple, ring_tuple, $realtime - ring_settled_at));
      end
    end
    if (copied_now && !delivered && core_tuple === ring_tuple && ring_settled_at > ring_reset_at && ring_settled_at > core_reset_at) begin
      delivered = 1'b1;
      if ($realtime - ring_settled_at > worst_age) begin
        worst_age = $realtime - ring_settled_at;
      end
    end
  end

  // raw resets at odd times, each side on its own
  initial begin
    core_rst_n = 1'b0;
    #40.3;
    core_rst_n = 1'b1;
    #300;
    repeat (1500) begin
      #($urandom_range(400, 60) * 1.071);
      core_rst_n = 1'b0;
      core_resets++;
      #($urandom_range(($urandom_range(3) == 0) ? 400 : 30, 1) * 0.333);
      core_rst_n = 1'b1;
    end
  end

  initial begin
    ring_rst_n = 1'b0;
    #61.7;
    ring_rst_n = 1'b1;
    #300;
    repeat (1500) begin
      #($urandom_range(700, 100) * 1.093);
      ring_rst_n = 1'b0;
      ring_resets++;
      #($urandom_range(($urandom_range(3) == 0) ? 300 : 30, 1) * 0.777);
      ring_rst_n = 1'b1;
    end
  end

  // writes stop now and then, so that freshness gets checked
  initial begin
    quiet = 1'b0;
    forever begin
      #($urandom_range(300, 20) * 1.0);
      quiet = ~quiet;
    end
  end

  initial begin
    errors = 0;
    copies = 0;
    writes = 0;
    fresh_checks = 0;
    core_resets = 0;
    ring_resets = 0;
    worst_age = 0.0;
    ring_settled_at = 0.0;
    core_reset_at = 0.0;
    ring_reset_at = 0.0;
    snapshot_at = -100.0;
    copy_at = -100.0;
    was_core_rst = 1'b0;
    was_ring_rst = 1'b0;
    last_ring_tuple = '0;
    delivered = 1'b1;
    started = 1'b0;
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
    if (copies < 5000 || writes < 1000 || fresh_checks < 100000) begin
      fail("too little activity");
    end
    if (worst_age > FRESH) begin
      fail($sformatf("a copy was %0.1f ns old", worst_age));
    end
    $display("config_crossing: ring phase %0d ps, %0d copies, %0d writes, %0d freshness checks, oldest copy %0.1f ns, %0d core and %0d ring resets, %0d errors",
             ring_phase_ps, copies, writes, fresh_checks, worst_age, core_resets, ring_resets, errors);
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
