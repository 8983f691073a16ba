// Self-checking bench of one butterfly with its twiddle table
module butterfly_bench #(
  parameter string VECTORS = "butterfly.txt"
);

  localparam int MOST = 100000;

  logic clk = 1'b0;
  logic [10:0]        exponent = '0;
  logic [31:0]        a = '0;
  logic [31:0]        b = '0;
  logic signed [16:0] w_real;
  logic signed [16:0] w_imag;
  logic [31:0]        top;
  logic [31:0]        bottom;

  logic [10:0] exponents [MOST];
  logic [31:0] operand_a [MOST];
  logic [31:0] operand_b [MOST];
  logic [31:0] expected_top [MOST];
  logic [31:0] expected_bottom [MOST];

  // The bench drives and samples at the falling edge.
  always #1 clk = ~clk;

  twiddle_table u_twiddle (
    .clk      (clk),
    .exponent (exponent),
    .w_real   (w_real),
    .w_imag   (w_imag)
  );

  butterfly u_butterfly (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .w_real (w_real),
    .w_imag (w_imag),
    .top    (top),
    .bottom (bottom)
  );

  initial begin
    int file;
    int count;
    int errors;

    file = $fopen(VECTORS, "r");
    if (file == 0) begin
      $display("cannot open %s", VECTORS);
      $fatal(1);
    end
    count = 0;
    while (count < MOST && $fscanf(file, "%h %h %h %h %h", exponents[count], operand_a[count],
                                   operand_b[count], expected_top[count], expected_bottom[count]) == 5) begin
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $display("no vectors in %s", VECTORS);
      $fatal(1);
    end

    // Operands k are presented in cycle k, their exponent two cycles earlier
    // and their results are checked five cycles later.
    errors = 0;
    for (int cycle = -2; cycle < count + 5; cycle++) begin
      @(negedge clk);
      if (cycle + 2 < count) begin
        exponent = exponents[cycle + 2];
      end
      if (cycle >= 0 && cycle < count) begin
        a = operand_a[cycle];
        b = operand_b[cycle];
      end
      if (cycle >= 5 && cycle - 5 < count) begin
        if (top !== expected_top[cycle - 5] || bottom !== expected_bottom[cycle - 5]) begin
          if (errors < 5) begin
            $display("butterfly %0d: got %h %h, expected %h %h", cycle - 5, top, bottom,
                     expected_top[cycle - 5], expected_bottom[cycle - 5]);
          end
          errors++;
        end
      end
    end

    $display("butterfly: %0d passed, %0d failed", count - errors, errors);
    if (errors != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
