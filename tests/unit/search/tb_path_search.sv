// path_search against the model's search, on set B images from search_vectors.py
module tb_path_search;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  logic         start;
  logic [15:0]  noise_factor;
  logic [15:0]  peak_factor;
  logic [10:0]  window_start;
  logic         search_enable [2];
  logic [7:0]   search_address [2];
  logic [127:0] read_data [2];
  logic         done;
  logic         found;
  logic [17:0]  position;

  path_search dut (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .noise_factor  (noise_factor),
    .peak_factor   (peak_factor),
    .window_start  (window_start),
    .xb0_enable    (search_enable[0]),
    .xb0_address   (search_address[0]),
    .xb0_read_data (read_data[0]),
    .xb1_enable    (search_enable[1]),
    .xb1_address   (search_address[1]),
    .xb1_read_data (read_data[1]),
    .done          (done),
    .found         (found),
    .position      (position)
  );

  // Set B, loaded by the bench through the wrappers' write ports
  logic         loading;
  logic         load_enable [2];
  logic [7:0]   load_address;
  logic [127:0] load_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x128 u_ram (
      .clk        (clk),
      .rst        (rst),
      .enable     (loading ? load_enable[b] : search_enable[b]),
      .write      (loading),
      .address    (loading ? load_address : search_address[b]),
      .write_data (load_data),
      .read_data  (read_data[b])
    );
  end

  localparam int WORDS = 512;

  logic [127:0] vectors [0:65535];
  int           cases;
  int           errors;
  int           checked;
  int           reads;
  int           cycle;
  int           shortest;
  int           longest;

  // Reads: never both banks in one cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && !loading) begin
      if (search_enable[0] && search_enable[1]) begin
        errors++;
        $display("cycle %0d: both banks enabled", cycle);
      end
      if (search_enable[0] || search_enable[1]) begin
        reads++;
      end
    end
  end

  task automatic load_case(input int base);
    loading = 1'b1;
    for (int w = 0; w < WORDS; w++) begin
      @(negedge clk);
      load_enable[0] = ~^w[8:0];
      load_enable[1] = ^w[8:0];
      load_address = w[8:1];
      load_data = vectors[base + 1 + w];
    end
    @(negedge clk);
    load_enable[0] = 1'b0;
    load_enable[1] = 1'b0;
    repeat (3) @(negedge clk);
    loading = 1'b0;
  endtask

  task automatic run_case(input int number, input int base);
    logic [127:0] header;
    logic         expected_found;
    logic [17:0]  expected_position;
    int           started;
    int           waited;
    int           expected_reads;

    header = vectors[base];
    noise_factor = header[15:0];
    peak_factor = header[31:16];
    window_start = header[42:32];
    expected_found = header[48];
    expected_position = header[81:64];
    expected_reads = expected_found ? 2 * WORDS + 10 : 2 * WORDS;

    @(negedge clk);
    reads = 0;
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    waited = 0;
    while (!done && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!done) begin
      errors++;
      $display("case %0d: no done", number);
      return;
    end
    waited = cycle - started;
    shortest = (waited < shortest) ? waited : shortest;
    longest = (waited > longest) ? waited : longest;
    if (found !== expected_found || (position !== expected_position)) begin
      errors++;
      $display("case %0d: found %0d position %0d, expected found %0d position %0d",
               number, found, $signed(position), expected_found, $signed(expected_position));
    end
    if (reads != expected_reads) begin
      errors++;
      $display("case %0d: %0d reads, expected %0d", number, reads, expected_reads);
    end

    // done is one cycle wide, the result holds
    @(negedge clk);
    if (done || found !== expected_found || position !== expected_position) begin
      errors++;
      $display("case %0d: done longer than a cycle or result not held", number);
    end
    checked++;
  endtask

  initial begin
    string file;

    if (!$value$plusargs("vectors=%s", file)) begin
      file = "search_vectors.hex";
    end
    for (int i = 0; i < 65536; i++) begin
      vectors[i] = '0;
    end
    $readmemh(file, vectors);
    cases = int'(vectors[0]);
    errors = 0;
    checked = 0;
    cycle = 0;
    shortest = 1 << 30;
    longest = 0;

    rst = 1'b1;
    start = 1'b0;
    loading = 1'b0;
    load_enable[0] = 1'b0;
    load_enable[1] = 1'b0;
    noise_factor = '0;
    peak_factor = '0;
    window_start = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    if (cases < 10) begin
      errors++;
      $display("only %0d cases in %s", cases, file);
    end

    for (int number = 0; number < cases; number++) begin
      int base;
      base = 1 + number * (WORDS + 1);
      load_case(base);

      // A reset in the middle of the search must leave the unit ready to start again
      if (number == 3) begin
        header_config(base);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (700) @(negedge clk);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
      end

      run_case(number, base);
    end

    $display("path_search: %0d cases checked, %0d errors, search %0d to %0d cycles",
             checked, errors, shortest, longest);
    if (errors == 0 && checked == cases) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  task automatic header_config(input int base);
    noise_factor = vectors[base][15:0];
    peak_factor = vectors[base][31:16];
    window_start = vectors[base][42:32];
  endtask

endmodule
