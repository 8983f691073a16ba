// Unit bench of offset_sequencer against measure_chain() with behavioural memories
module tb_offset_sequencer;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic         start_pass1 = 1'b0;
  logic         two_chains = 1'b0;
  logic         two_segments = 1'b0;
  logic         pass1_done;
  logic [24:0]  slope0;
  logic [24:0]  slope1;
  logic         start_pass2 = 1'b0;
  logic         pass2_chain = 1'b0;
  logic         pass2_done;
  logic         ing0_enable;
  logic         ing1_enable;
  logic [7:0]   ing_address;
  logic [127:0] ing0_read_data;
  logic [127:0] ing1_read_data;
  logic         xa0_enable;
  logic         xa0_write;
  logic [7:0]   xa0_address;
  logic [127:0] xa0_write_data;
  logic         xa1_enable;
  logic         xa1_write;
  logic [7:0]   xa1_address;
  logic [127:0] xa1_write_data;

  offset_sequencer dut (
    .clk           (clk),
    .rst           (rst),
    .start_pass1   (start_pass1),
    .two_chains    (two_chains),
    .two_segments  (two_segments),
    .pass1_done    (pass1_done),
    .slope0        (slope0),
    .slope1        (slope1),
    .start_pass2   (start_pass2),
    .pass2_chain   (pass2_chain),
    .pass2_done    (pass2_done),
    .ing0_enable   (ing0_enable),
    .ing1_enable   (ing1_enable),
    .ing_address   (ing_address),
    .ing0_read_data(ing0_read_data),
    .ing1_read_data(ing1_read_data),
    .xa0_enable    (xa0_enable),
    .xa0_write     (xa0_write),
    .xa0_address   (xa0_address),
    .xa0_write_data(xa0_write_data),
    .xa1_enable    (xa1_enable),
    .xa1_write     (xa1_write),
    .xa1_address   (xa1_address),
    .xa1_write_data(xa1_write_data)
  );

  sram_256x128 u_ing0 (
    .clk       (clk),
    .rst       (rst),
    .enable    (ing0_enable),
    .write     (1'b0),
    .address   (ing_address),
    .write_data(128'd0),
    .read_data (ing0_read_data)
  );

  sram_256x128 u_ing1 (
    .clk       (clk),
    .rst       (rst),
    .enable    (ing1_enable),
    .write     (1'b0),
    .address   (ing_address),
    .write_data(128'd0),
    .read_data (ing1_read_data)
  );

  sram_256x128 u_xa0 (
    .clk       (clk),
    .rst       (rst),
    .enable    (xa0_enable),
    .write     (xa0_write),
    .address   (xa0_address),
    .write_data(xa0_write_data),
    .read_data ()
  );

  sram_256x128 u_xa1 (
    .clk       (clk),
    .rst       (rst),
    .enable    (xa1_enable),
    .write     (xa1_write),
    .address   (xa1_address),
    .write_data(xa1_write_data),
    .read_data ()
  );

  logic [75:0]  cases [16];
  logic [127:0] ing [16384];
  logic [127:0] expected [32768];
  int           count;
  string        cases_path;
  string        ing_path;
  string        set_path;
  int           errors = 0;
  int           cycle = 0;
  int           ing_reads = 0;
  int           pass_writes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Set A is written only during pass 2, and pass2_done comes with the last write
  logic in_pass2 = 1'b0;
  logic pass2_finished = 1'b0;

  always @(posedge clk) begin
    if (start_pass2) begin
      pass2_finished <= 1'b0;
    end else if (pass2_done) begin
      pass2_finished <= 1'b1;
      if (!xa0_enable && !xa1_enable) begin
        $display("FAIL pass2_done without a write, cycle %0d", cycle);
        errors++;
      end
    end
    if (!rst && (xa0_enable || xa1_enable)) begin
      if (!in_pass2 || pass2_finished || (xa0_enable && !xa0_write) || (xa1_enable && !xa1_write)) begin
        $display("FAIL set A request outside pass 2 or a read, cycle %0d", cycle);
        errors++;
      end
      pass_writes <= pass_writes + int'(xa0_enable) + int'(xa1_enable);
    end
    if (!rst && (ing0_enable || ing1_enable)) begin
      ing_reads <= ing_reads + 1;
    end
  end

  initial begin
    int cycles;
    int set_offset;
    int writes_before;
    if (!$value$plusargs("count=%d", count) || !$value$plusargs("cases=%s", cases_path)
        || !$value$plusargs("ing=%s", ing_path) || !$value$plusargs("set=%s", set_path)) begin
      $fatal(1, "FAIL missing plusargs");
    end
    $readmemh(cases_path, cases);
    $readmemh(ing_path, ing);
    $readmemh(set_path, expected);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    set_offset = 0;
    for (int number = 0; number < count; number++) begin
      int chains;
      int tones;
      int reads_before;
      chains = int'(cases[number][67:64]);
      tones = cases[number][72] ? 1024 : 512;
      for (int row = 0; row < 256; row++) begin
        u_ing0.u_macro.mem[row] = ing[512 * number + row];
        u_ing1.u_macro.mem[row] = ing[512 * number + 256 + row];
      end
      two_segments <= cases[number][72];
      two_chains <= cases[number][68];
      @(posedge clk);

      // Pass 1
      reads_before = ing_reads;
      start_pass1 <= 1'b1;
      @(posedge clk);
      start_pass1 <= 1'b0;
      cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (!pass1_done && cycles < 4 * tones + 400);
      if (!pass1_done) begin
        $display("FAIL case %0d: no pass1_done", number);
        errors++;
      end
      $display("CYCLES sequencer case %0d: pass 1 of %0d chain(s), N = %0d, %0d cycles", number,
               chains, tones, cycles);
      if (ing_reads - reads_before != chains * tones / 4) begin
        $display("FAIL case %0d: %0d ING reads", number, ing_reads - reads_before);
        errors++;
      end
      if (slope0 != cases[number][52:28]) begin
        $display("FAIL case %0d: slope0 %0d, expected %0d", number, $signed(slope0),
                 $signed(cases[number][52:28]));
        errors++;
      end
      if (chains == 2 && slope1 != cases[number][24:0]) begin
        $display("FAIL case %0d: slope1 %0d, expected %0d", number, $signed(slope1),
                 $signed(cases[number][24:0]));
        errors++;
      end
      repeat ($urandom_range(20)) @(posedge clk);

      // Pass 2 of each chain in the case's order
      for (int step = 0; step < 2; step++) begin
        int chain;
        chain = step == 0 ? int'(cases[number][63:60]) : int'(cases[number][59:56]);
        if (step < chains) begin
          for (int row = 0; row < 256; row++) begin
            u_xa0.u_macro.mem[row] = {4{32'hdead0000 | row}};
            u_xa1.u_macro.mem[row] = {4{32'hbeef0000 | row}};
          end
          in_pass2 <= 1'b1;
          writes_before = pass_writes;
          pass2_chain <= chain[0];
          start_pass2 <= 1'b1;
          @(posedge clk);
          start_pass2 <= 1'b0;
          cycles = 0;
          do begin
            @(posedge clk);
            cycles++;
          end while (!pass2_done && cycles < 2 * tones + 200);
          if (!pass2_done) begin
            $display("FAIL case %0d chain %0d: no pass2_done", number, chain);
            errors++;
          end
          $display("CYCLES sequencer case %0d: pass 2 of chain %0d, N = %0d, %0d cycles", number,
                   chain, tones, cycles);
          @(posedge clk);
          in_pass2 <= 1'b0;
          repeat (4) @(posedge clk);
          if (pass_writes - writes_before != 512) begin
            $display("FAIL case %0d chain %0d: %0d set A writes", number, chain,
                     pass_writes - writes_before);
            errors++;
          end
          for (int row = 0; row < 256; row++) begin
            if (u_xa0.u_macro.mem[row] != expected[set_offset + row]
                || u_xa1.u_macro.mem[row] != expected[set_offset + 256 + row]) begin
              if (errors < 20) begin
                $display("FAIL case %0d chain %0d row %0d: %h %h, expected %h %h", number, chain, row,
                         u_xa0.u_macro.mem[row], u_xa1.u_macro.mem[row], expected[set_offset + row],
                         expected[set_offset + 256 + row]);
              end
              errors++;
            end
          end
        end
        set_offset += 512;
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL sequencer: %0d errors", errors);
    end
    $display("PASS sequencer: %0d cases", count);
    $finish;
  end

endmodule
