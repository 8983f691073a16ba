// sram_256x128 against a word-array model with random traffic
module tb_sram_256x128;

  logic         clk = 1'b0;
  logic         rst;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic [127:0] read_data;

  always #0.5 clk = ~clk;

  sram_256x128 dut (
    .clk        (clk),
    .rst        (rst),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  logic [127:0] model [256];
  logic [127:0] due_value [4];
  logic         due_valid [4];
  logic [127:0] expected;
  logic         expected_known;
  int           cycle;
  int           errors;
  int           reads_checked;
  int           writes_done;

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // One call a cycle: check the output, then present the next request.
  task automatic step(input logic request, input logic is_write, input logic [7:0] where, input logic [127:0] value);
    @(negedge clk);
    if (due_valid[cycle % 4]) begin
      expected = due_value[cycle % 4];
      expected_known = 1'b1;
      due_valid[cycle % 4] = 1'b0;
    end
    if (expected_known && read_data !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: read_data %h, expected %h", cycle, read_data, expected);
      end
    end
    if (expected_known) begin
      reads_checked++;
    end
    enable = request;
    write = is_write;
    address = where;
    write_data = value;
    if (request && is_write) begin
      model[where] = value;
      writes_done++;
    end
    if (request && !is_write) begin
      due_value[(cycle + 3) % 4] = model[where];
      due_valid[(cycle + 3) % 4] = 1'b1;
    end
    cycle++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, 1'($urandom_range(1)), 8'($urandom()), random_word());
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    reads_checked = 0;
    writes_done = 0;
    expected_known = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      due_valid[slot] = 1'b0;
    end
    rst = 1'b1;
    enable = 1'b0;
    write = 1'b0;
    address = 8'd0;
    write_data = '0;
    idle(4);
    rst = 1'b0;

    // fill every word
    for (int word = 0; word < 256; word++) begin
      step(1'b1, 1'b1, 8'(word), random_word());
    end

    // random traffic, often on a few words so that reads meet recent writes
    for (int round = 0; round < 40000; round++) begin
      logic [7:0] where;
      where = ($urandom_range(3) == 0) ? 8'($urandom()) : 8'($urandom_range(7));
      if ($urandom_range(3) == 0) begin
        step(1'b0, 1'($urandom_range(1)), where, random_word());
      end else begin
        step(1'b1, 1'($urandom_range(1)), where, random_word());
      end
      if (round == 20000) begin
        idle(3);
        rst = 1'b1;
        idle(2);
        rst = 1'b0;
        idle(3);
      end
    end

    // read everything back
    for (int word = 0; word < 256; word++) begin
      step(1'b1, 1'b0, 8'(word), random_word());
    end
    idle(4);

    if (reads_checked < 40000) begin
      errors++;
      $display("only %0d cycles checked", reads_checked);
    end
    $display("sram_256x128: %0d writes, %0d cycles checked, %0d errors", writes_done, reads_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
