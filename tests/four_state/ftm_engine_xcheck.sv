// Four-state check: no control output of ftm_engine is unknown after reset.
`timescale 1ns/1ps

module ftm_engine_xcheck;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [63:0] est_data = '0;
  logic        est_first = 1'b0;
  logic        est_last = 1'b0;
  logic [1:0]  est_frame = '0;
  logic        ts_valid = 1'b0;
  logic        ts_ready;
  logic [47:0] ts_data = '0;
  logic [1:0]  ts_frame = '0;
  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [63:0] result_data;
  logic        result_last;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_first = 1'b0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [15:0] ring_out_data;
  logic        ring_out_first;
  logic [7:0]  scan_out;

  always #0.5 clk = ~clk;
  always #5.013 ring_clk = ~ring_clk;

  ftm_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_first      (est_first),
    .est_last       (est_last),
    .est_frame      (est_frame),
    .ts_valid       (ts_valid),
    .ts_ready       (ts_ready),
    .ts_data        (ts_data),
    .ts_frame       (ts_frame),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_last    (result_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_enable    (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // scan_out is left out: after scan insertion it shows the last flop of each
  // chain, a data register without reset, and it carries nothing in this mode
  wire [6:0] control = {est_ready, ts_ready, result_valid, result_last,
                        ring_in_ready, ring_out_valid, ring_out_first};

  integer unknown = 0;
  integer checked = 0;

  // Reset both domains for six ring cycles, then watch 2 us
  initial begin
    #60;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2000;
    if (checked == 0) begin
      $display("FOUR-STATE FAIL: nothing was checked");
      $finish;
    end
    if (unknown != 0) begin
      $display("FOUR-STATE FAIL: %0d samples with an unknown control output", unknown);
    end else begin
      $display("FOUR-STATE PASS: %0d samples, control outputs known after reset", checked);
    end
    $finish;
  end

  // Checked from 40 ns into reset, once both synchronisers have acted
  always @(negedge clk) begin
    if ($time > 40) begin
      checked = checked + 1;
      if ($isunknown(control)) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("unknown control output at %0t ns: est_ready=%b ts_ready=%b result_valid=%b result_last=%b ring_in_ready=%b ring_out_valid=%b ring_out_first=%b scan_out=%b",
                   $time, est_ready, ts_ready, result_valid, result_last, ring_in_ready, ring_out_valid, ring_out_first, scan_out);
        end
      end
    end
  end

endmodule
