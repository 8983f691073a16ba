// parabolic_interpolator against the fractions of the model's search
module tb_parabolic_interpolator;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  logic        start;
  logic [31:0] power_before;
  logic [31:0] power_centre;
  logic [31:0] power_after;
  logic        done;
  logic [6:0]  fraction;

  parabolic_interpolator dut (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .power_before (power_before),
    .power_centre (power_centre),
    .power_after  (power_after),
    .done         (done),
    .fraction     (fraction)
  );

  logic [127:0] vectors [0:32767];
  int           count;
  int           errors;
  int           checked;
  int           longest;

  initial begin
    string file;

    if (!$value$plusargs("vectors=%s", file)) begin
      file = "interpolator_vectors.hex";
    end
    for (int i = 0; i < 32768; i++) begin
      vectors[i] = '0;
    end
    $readmemh(file, vectors);
    count = int'(vectors[0]);
    errors = 0;
    checked = 0;
    longest = 0;

    rst = 1'b1;
    start = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int n = 1; n <= count; n++) begin
      int waited;
      logic [6:0] expected;

      power_before = vectors[n][31:0];
      power_centre = vectors[n][63:32];
      power_after = vectors[n][95:64];
      expected = vectors[n][102:96];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      waited = 1;
      while (!done && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      longest = (waited > longest) ? waited : longest;
      if (!done || fraction !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("%0d %0d %0d: done %0d fraction %0d, expected %0d", power_before, power_centre,
                   power_after, done, $signed(fraction), $signed(expected));
        end
      end
      checked++;
      // Start again straight after done on odd triples, a cycle later on even
      if (n % 2 == 0) begin
        @(negedge clk);
      end
    end

    $display("parabolic_interpolator: %0d triples checked, %0d errors, at most %0d cycles",
             checked, errors, longest);
    if (errors == 0 && checked == count && count >= 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
