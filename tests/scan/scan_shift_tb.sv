// Scan shift through every chain of the placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // A chain longer than LONGEST finds no match and fails
  localparam int CHAINS = 8;
  localparam int CYCLES = 1600;
  localparam int LONGEST = 1450;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] result_data;
  logic [15:0] ring_out_data;
  logic est_ready, ts_ready, result_valid, result_last, ring_in_ready, ring_out_valid, ring_out_first;

  // Both clocks run together at 10 ns in the shift mode
  always #5 clk = ~clk;

  ftm_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .est_valid      (1'b0),
    .est_ready      (est_ready),
    .est_data       (64'd0),
    .est_first      (1'b0),
    .est_last       (1'b0),
    .est_frame      (2'd0),
    .ts_valid       (1'b0),
    .ts_ready       (ts_ready),
    .ts_data        (48'd0),
    .ts_frame       (2'd0),
    .result_valid   (result_valid),
    .result_ready   (1'b0),
    .result_data    (result_data),
    .result_last    (result_last),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (16'd0),
    .ring_in_first  (1'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_enable    (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];

  integer cycle;
  integer chain;
  integer delay;
  integer t;
  integer match_count;
  integer length;
  integer failures;
  logic inverted;
  logic good;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5678 + chain * 32'h0101_0101;
    end

    // Shift a pseudo-random stream in and record what comes out
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // Each chain must give back the stream, delayed by its length and inverted once a flop
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      match_count = 0;
      length = -1;
      for (delay = 1; delay <= LONGEST; delay = delay + 1) begin
        inverted = delay[0];
        good = 1'b1;
        t = delay;
        while (good && t < CYCLES) begin
          if (seen[chain][t] !== (sent[chain][t - delay] ^ inverted)) begin
            good = 1'b0;
          end
          t = t + 1;
        end
        if (good) begin
          match_count = match_count + 1;
          length = delay;
        end
      end
      if (match_count == 1) begin
        $display("chain %0d: %0d flops, stream returned intact", chain, length);
      end else begin
        $display("chain %0d: FAIL, %0d delays match the stream", chain, match_count);
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken", failures, CHAINS);
    end
    $finish;
  end

endmodule
