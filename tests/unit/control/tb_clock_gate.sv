// clock_gate with the ICGx1 model: pulses pass only when enable, rst or
// scan_enable was high while the clock was low, and a flop behind a closed
// gate still takes its synchronous reset.
module tb_clock_gate;

  logic clk = 1'b0;
  logic enable;
  logic rst;
  logic scan_enable;
  logic gated_clk;

  always #0.5 clk = ~clk;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .rst         (rst),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // a flop behind the gate
  logic [7:0] counter;
  always @(posedge gated_clk) begin
    if (rst) begin
      counter <= 8'd0;
    end else begin
      counter <= counter + 8'd1;
    end
  end

  int errors;
  int expected_pulses;
  int pulses;
  int glitches;
  logic open_expected;

  always @(posedge gated_clk) begin
    pulses++;
  end

  // gated_clk rises only with clk
  always @(gated_clk) begin
    if (gated_clk && !clk) begin
      glitches++;
    end
  end

  initial begin
    errors = 0;
    expected_pulses = 0;
    pulses = 0;
    glitches = 0;
    enable = 1'b0;
    rst = 1'b0;
    scan_enable = 1'b0;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      #0.2;
      enable = ($urandom_range(2) == 0);
      rst = ($urandom_range(15) == 0);
      scan_enable = ($urandom_range(31) == 0);
      open_expected = enable | rst | scan_enable;
      if (open_expected) begin
        expected_pulses++;
      end
      // a late change while clk is high must not reach gated_clk
      @(posedge clk);
      #0.2;
      enable = ~enable;
      #0.1;
      if (gated_clk !== open_expected) begin
        errors++;
        if (errors <= 10) begin
          $display("%0t: gated_clk %b, expected %b", $time, gated_clk, open_expected);
        end
      end
      if (rst && counter !== 8'd0) begin
        errors++;
        $display("%0t: counter %0d after a reset edge", $time, counter);
      end
    end
    @(negedge clk);
    if (pulses != expected_pulses || glitches != 0) begin
      errors++;
      $display("%0d pulses, %0d expected, %0d glitches", pulses, expected_pulses, glitches);
    end
    $display("clock_gate: %0d pulses of %0d cycles, %0d errors", pulses, 20000, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
