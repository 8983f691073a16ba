// Unit bench of phase_unwrap and line_fit against line_fit()
module tb_line_fit;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        two_segments = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [15:0] in_phase = '0;
  logic        unwrapped_valid;
  logic        unwrapped_first;
  logic        unwrapped_last;
  logic [23:0] unwrapped_low;
  logic [2:0]  unwrapped_high;
  logic [15:0] start_phase;
  logic        fit_valid;
  logic [24:0] slope;
  logic [23:0] intercept;

  phase_unwrap u_unwrap (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_phase   (in_phase),
    .out_valid  (unwrapped_valid),
    .out_first  (unwrapped_first),
    .out_last   (unwrapped_last),
    .out_low    (unwrapped_low),
    .out_high   (unwrapped_high),
    .start_phase(start_phase)
  );

  line_fit u_fit (
    .clk         (clk),
    .rst         (rst),
    .two_segments(two_segments),
    .in_valid    (unwrapped_valid),
    .in_first    (unwrapped_first),
    .in_last     (unwrapped_last),
    .in_low      (unwrapped_low),
    .in_high     (unwrapped_high),
    .start_phase (start_phase),
    .fit_valid   (fit_valid),
    .slope       (slope),
    .intercept   (intercept)
  );

  logic [59:0] cases [64];
  logic [15:0] phases [65536];
  logic [26:0] unwrapped [65536];
  int          count;
  string       cases_path;
  string       phases_path;
  string       unwrapped_path;
  int          errors = 0;
  int          results = 0;
  int          sent = 0;
  int          cycle = 0;
  int          last_phase_cycle = 0;
  int          latency = 0;

  // Unwrapped phase of every tone, bits 26:24 a cycle after bits 23:0
  int          tones_out = 0;
  logic        low_taken = 1'b0;
  logic [23:0] low_value;

  always @(posedge clk) begin
    low_taken <= !rst && unwrapped_valid;
    low_value <= unwrapped_low;
    if (low_taken) begin
      if ({unwrapped_high, low_value} != unwrapped[tones_out]) begin
        if (errors < 10) begin
          $display("FAIL tone %0d: unwrapped %h, expected %h", tones_out, {unwrapped_high, low_value},
                   unwrapped[tones_out]);
        end
        errors++;
      end
      tones_out++;
    end
  end

  // Results in case order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && fit_valid) begin
      latency = cycle - last_phase_cycle;
      if (results >= sent) begin
        $display("FAIL unexpected fit");
        errors++;
      end else if (slope != cases[results][48:24] || intercept != cases[results][23:0]) begin
        $display("FAIL case %0d: slope %0d intercept %h, expected %0d %h", results, $signed(slope),
                 intercept, $signed(cases[results][48:24]), cases[results][23:0]);
        errors++;
      end
      results++;
    end
  end

  initial begin
    int offset;
    int tones;
    if (!$value$plusargs("count=%d", count) || !$value$plusargs("cases=%s", cases_path)
        || !$value$plusargs("phases=%s", phases_path)
        || !$value$plusargs("unwrapped=%s", unwrapped_path)) begin
      $fatal(1, "FAIL missing plusargs");
    end
    $readmemh(cases_path, cases);
    $readmemh(phases_path, phases);
    $readmemh(unwrapped_path, unwrapped);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    offset = 0;
    for (int number = 0; number < count; number++) begin
      tones = cases[number][56] ? 1024 : 512;
      // N may change only when the fits before it are out
      if (cases[number][56] != two_segments) begin
        while (results != sent) begin
          @(posedge clk);
        end
        two_segments <= cases[number][56];
      end
      for (int index = 0; index < tones; index++) begin
        if (cases[number][52]) begin
          while ($urandom_range(2) == 0) begin
            in_valid <= 1'b0;
            @(posedge clk);
          end
        end
        in_valid <= 1'b1;
        in_first <= index == 0;
        in_last <= index == tones - 1;
        in_phase <= phases[offset + index];
        @(posedge clk);
      end
      in_valid <= 1'b0;
      last_phase_cycle = cycle;
      sent++;
      offset += tones;
    end

    repeat (200) @(posedge clk);
    if (results != count || tones_out != offset) begin
      $display("FAIL %0d of %0d fits, %0d of %0d tones", results, count, tones_out, offset);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL fit: %0d errors", errors);
    end
    $display("CYCLES fit: last fit %0d cycles after the last phase", latency);
    $display("PASS fit: %0d cases, %0d tones", results, tones_out);
    $finish;
  end

endmodule
