// reset_synchronizer against the edge history of rst_n
module tb_reset_synchronizer;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_mode;
  logic rst;
  logic port_close;

  always #5 clk = ~clk;

  reset_synchronizer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst        (rst),
    .port_close (port_close)
  );

  // request[0] is ~rst_n sampled at the latest edge, request[1] the one before
  logic [7:0] request;
  logic [7:0] reset_history;
  int         edges;
  int         errors;
  int         resets_seen;
  int         scan_checks;

  always @(posedge clk) begin
    request <= {request[6:0], ~rst_n};
  end

  // Checked just after each edge, once the history is long enough.
  always @(posedge clk) begin
    #1;
    edges++;
    reset_history = {reset_history[6:0], rst};
    if (edges > 8 && !scan_mode) begin
      logic expected_close;
      if (rst !== request[2]) begin
        errors++;
        $display("%0t: rst %b, rst_n sampled low three edges ago %b", $time, rst, request[2]);
      end
      expected_close = request[1] | (|reset_history[3:0]);
      if (port_close !== expected_close) begin
        errors++;
        $display("%0t: port_close %b, expected %b", $time, port_close, expected_close);
      end
      if (reset_history[1:0] == 2'b01) begin
        resets_seen++;
      end
    end
  end

  initial begin
    errors = 0;
    edges = 0;
    resets_seen = 0;
    scan_checks = 0;
    request = '0;
    reset_history = '0;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    #103.7;
    rst_n = 1'b1;

    // pulses from well under a cycle to many cycles, at odd times
    for (int pulse = 0; pulse < 3000; pulse++) begin
      #($urandom_range(120, 3) * 1.37);
      rst_n = 1'b0;
      #($urandom_range(($urandom_range(3) == 0) ? 200 : 20, 1) * 0.91);
      rst_n = 1'b1;
    end
    #200;

    // scan mode passes the port through
    scan_mode = 1'b1;
    for (int step = 0; step < 200; step++) begin
      #($urandom_range(40, 1) * 0.73);
      rst_n = 1'($urandom_range(1));
      #0.01;
      scan_checks++;
      if (rst !== ~rst_n) begin
        errors++;
        $display("%0t: scan_mode rst %b with rst_n %b", $time, rst, rst_n);
      end
    end

    if (resets_seen < 1000) begin
      errors++;
      $display("only %0d resets seen", resets_seen);
    end
    $display("reset_synchronizer: %0d edges, %0d resets, %0d scan checks, %0d errors", edges, resets_seen, scan_checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
