// Unit bench of cordic against cordic_vector and cordic_rotate
module tb_cordic;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic        in_valid = 1'b0;
  logic        in_rotate = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic [15:0] in_angle = '0;
  logic [15:0] in_tag = '0;
  logic        phase_valid;
  logic [15:0] phase;
  logic [15:0] phase_tag;
  logic        rotated_valid;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic [15:0] rotated_tag;

  cordic #(
    .TAG_WIDTH(16)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_rotate    (in_rotate),
    .in_i         (in_i),
    .in_q         (in_q),
    .in_angle     (in_angle),
    .in_tag       (in_tag),
    .phase_valid  (phase_valid),
    .phase        (phase),
    .phase_tag    (phase_tag),
    .rotated_valid(rotated_valid),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q),
    .rotated_tag  (rotated_tag)
  );

  logic [83:0] vectors [32768];
  int          count;
  string       path;
  int          errors = 0;
  int          checked = 0;
  int          phase_queue [$];
  int          rotated_queue [$];

  // Outputs in order of each kind
  always @(posedge clk) begin
    if (!rst && phase_valid) begin
      int index;
      if (phase_queue.size() == 0) begin
        $display("FAIL unexpected phase output");
        errors++;
      end else begin
        index = phase_queue.pop_front();
        checked++;
        if (phase_tag != 16'(index) || phase != vectors[index][31:16]) begin
          if (errors < 10) begin
            $display("FAIL vector %0d: phase %h tag %h, expected %h", index, phase, phase_tag,
                     vectors[index][31:16]);
          end
          errors++;
        end
      end
    end
    if (!rst && rotated_valid) begin
      int index;
      if (rotated_queue.size() == 0) begin
        $display("FAIL unexpected rotated output");
        errors++;
      end else begin
        index = rotated_queue.pop_front();
        checked++;
        if (rotated_tag != 16'(index) || {rotated_i, rotated_q} != vectors[index][31:0]) begin
          if (errors < 10) begin
            $display("FAIL vector %0d: rotated %h %h tag %h, expected %h", index, rotated_i,
                     rotated_q, rotated_tag, vectors[index][31:0]);
          end
          errors++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("count=%d", count) || !$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL missing +count or +vectors");
    end
    $readmemh(path, vectors);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Back to back, then with gaps
    for (int index = 0; index < count; index++) begin
      if (index > count / 2) begin
        while ($urandom_range(3) == 0) begin
          in_valid <= 1'b0;
          @(posedge clk);
        end
      end
      in_valid <= 1'b1;
      in_rotate <= vectors[index][80];
      in_i <= vectors[index][79:64];
      in_q <= vectors[index][63:48];
      in_angle <= vectors[index][47:32];
      in_tag <= 16'(index);
      if (vectors[index][80]) begin
        rotated_queue.push_back(index);
      end else begin
        phase_queue.push_back(index);
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (40) @(posedge clk);

    if (phase_queue.size() != 0 || rotated_queue.size() != 0) begin
      $display("FAIL %0d outputs missing", phase_queue.size() + rotated_queue.size());
      errors++;
    end
    if (checked != count) begin
      $display("FAIL checked %0d of %0d", checked, count);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL cordic: %0d errors", errors);
    end
    $display("PASS cordic: %0d vectors", checked);
    $finish;
  end

endmodule
