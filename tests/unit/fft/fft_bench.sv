// Self-checking bench of fft_sequencer with four SRAM wrappers
module fft_bench #(
  parameter int    BUTTERFLIES = 2,
  parameter int    CASES = 1,
  parameter string VECTORS = "vectors.hex"
);

  localparam int WORDS = 512;
  localparam int STAGE_CYCLES = 1024 / BUTTERFLIES + 10;
  localparam int LIMIT_CYCLES = 11 * (1024 / BUTTERFLIES + 14);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic done;

  // The bench drives and samples at the falling edge, clear of the design's
  // rising edge.
  always #1 clk = ~clk;

  // RAMs 0 to 3 are set A banks 0 and 1, then set B banks 0 and 1
  logic         fft_enable [4];
  logic         fft_write [4];
  logic [7:0]   fft_address [4];
  logic [127:0] fft_write_data [4];
  logic [127:0] read_data [4];

  logic         bench_owns = 1'b1;
  logic         bench_enable [4];
  logic         bench_write [4];
  logic [7:0]   bench_address [4];
  logic [127:0] bench_write_data [4];

  logic [127:0] vectors [CASES * 2 * WORDS];

  fft_sequencer #(
    .BUTTERFLIES (BUTTERFLIES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .done           (done),
    .xa0_enable     (fft_enable[0]),
    .xa0_write      (fft_write[0]),
    .xa0_address    (fft_address[0]),
    .xa0_write_data (fft_write_data[0]),
    .xa0_read_data  (read_data[0]),
    .xa1_enable     (fft_enable[1]),
    .xa1_write      (fft_write[1]),
    .xa1_address    (fft_address[1]),
    .xa1_write_data (fft_write_data[1]),
    .xa1_read_data  (read_data[1]),
    .xb0_enable     (fft_enable[2]),
    .xb0_write      (fft_write[2]),
    .xb0_address    (fft_address[2]),
    .xb0_write_data (fft_write_data[2]),
    .xb0_read_data  (read_data[2]),
    .xb1_enable     (fft_enable[3]),
    .xb1_write      (fft_write[3]),
    .xb1_address    (fft_address[3]),
    .xb1_write_data (fft_write_data[3]),
    .xb1_read_data  (read_data[3])
  );

  for (genvar ram = 0; ram < 4; ram++) begin : rams
    sram_256x128 u_ram (
      .clk        (clk),
      .rst        (rst),
      .enable     (bench_owns ? bench_enable[ram] : fft_enable[ram]),
      .write      (bench_owns ? bench_write[ram] : fft_write[ram]),
      .address    (bench_owns ? bench_address[ram] : fft_address[ram]),
      .write_data (bench_owns ? bench_write_data[ram] : fft_write_data[ram]),
      .read_data  (read_data[ram])
    );
  end

  function automatic int bank_of(input int word);
    return $countones(word[8:0]) % 2;
  endfunction

  task automatic idle_bench();
    for (int ram = 0; ram < 4; ram++) begin
      bench_enable[ram] = 1'b0;
      bench_write[ram] = 1'b0;
    end
  endtask

  // Set A from the bench, one word a cycle
  task automatic load_set_a(input int first);
    for (int word = 0; word < WORDS; word++) begin
      int ram;
      ram = bank_of(word);
      idle_bench();
      bench_enable[ram] = 1'b1;
      bench_write[ram] = 1'b1;
      bench_address[ram] = 8'(word >> 1);
      bench_write_data[ram] = vectors[first + word];
      @(negedge clk);
    end
    idle_bench();
    @(negedge clk);
  endtask

  // Set B against the model, one word every three cycles
  task automatic check_set_b(input int first, output int mismatches);
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      int ram;
      ram = 2 + bank_of(word);
      idle_bench();
      bench_enable[ram] = 1'b1;
      bench_address[ram] = 8'(word >> 1);
      @(negedge clk);
      idle_bench();
      repeat (2) @(negedge clk);
      if (read_data[ram] !== vectors[first + word]) begin
        if (mismatches < 5) begin
          $display("  word %0d: got %032h, expected %032h", word, read_data[ram], vectors[first + word]);
        end
        mismatches++;
      end
    end
  endtask

  int passed = 0;
  int failed = 0;

  initial begin
    $readmemh(VECTORS, vectors);
    idle_bench();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int test = 0; test < CASES; test++) begin
      int cycles;
      int mismatches;
      int stray;

      load_set_a(test * 2 * WORDS);
      bench_owns = 1'b0;
      @(negedge clk);

      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 2 * LIMIT_CYCLES) begin
          $display("case %0d: no done after %0d cycles", test, cycles);
          $fatal(1);
        end
      end

      // Done lasts one cycle and the sequencer then goes quiet
      stray = 0;
      repeat (2) begin
        @(negedge clk);
        for (int ram = 0; ram < 4; ram++) begin
          stray += int'(fft_enable[ram]);
        end
        stray += int'(done);
      end
      bench_owns = 1'b1;

      check_set_b(test * 2 * WORDS + WORDS, mismatches);
      $display("case %0d: %0d cycles from start to done, %0d of %0d words differ",
               test, cycles, mismatches, WORDS);
      if (cycles != 11 * STAGE_CYCLES || cycles > LIMIT_CYCLES) begin
        $display("case %0d: expected %0d cycles, limit %0d", test, 11 * STAGE_CYCLES, LIMIT_CYCLES);
        mismatches++;
      end
      if (stray != 0) begin
        $display("case %0d: activity after done", test);
        mismatches++;
      end
      if (mismatches == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("BUTTERFLIES=%0d: %0d passed, %0d failed", BUTTERFLIES, passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
