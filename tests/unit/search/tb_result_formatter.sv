// result_formatter against the model's result beats, with the timestamp rules,
// result_ready patterns, closed-port stalls and a reset
module tb_result_formatter;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  logic        port_close;
  logic        ts_valid;
  logic        ts_ready;
  logic [47:0] ts_data;
  logic [1:0]  ts_frame;
  logic        start;
  logic [1:0]  frame_number;
  logic        framing_error;
  logic        two_chains;
  logic        found0;
  logic        found1;
  logic [17:0] position0;
  logic [17:0] position1;
  logic [24:0] slope0;
  logic [24:0] slope1;
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic        result_last;
  logic        done;
  logic [15:0] last_flags;
  logic        discard;

  result_formatter dut (
    .clk           (clk),
    .rst           (rst),
    .port_close    (port_close),
    .scan_enable   (1'b0),
    .ts_valid      (ts_valid),
    .ts_ready      (ts_ready),
    .ts_data       (ts_data),
    .ts_frame      (ts_frame),
    .start         (start),
    .frame_number  (frame_number),
    .framing_error (framing_error),
    .two_chains    (two_chains),
    .found0        (found0),
    .found1        (found1),
    .position0     (position0),
    .position1     (position1),
    .slope0        (slope0),
    .slope1        (slope1),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .done          (done),
    .last_flags    (last_flags),
    .discard       (discard)
  );

  localparam int LINES = 5;

  logic [127:0] cases [0:8191];
  logic [127:0] stamps [0:4095];
  int           case_count;
  int           stamp_count;
  int           errors;
  int           current;
  int           beat_number;
  int           discards_seen;
  int           dones;
  int           beats_taken;
  int           cycle;
  int           pattern;
  int           fastest;
  int           slowest;
  logic         stop_stream;
  logic         was_waiting;
  logic [63:0]  waiting_data;
  logic         waiting_last;
  logic [63:0]  first_beat;
  logic [127:0] own_stamp;

  function automatic logic [127:0] header(input int index);
    return cases[1 + index * LINES];
  endfunction

  function automatic logic [63:0] expected_beat(input int index, input int number);
    return cases[1 + index * LINES + 1 + number][63:0];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d, case %0d: %s", cycle, current, message);
    end
  endtask

  // Beats, done, discards and the port rules
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (port_close && (result_valid || ts_ready)) begin
        fail("port open while port_close is high");
      end
      if (was_waiting && !port_close && (!result_valid || result_data !== waiting_data || result_last !== waiting_last)) begin
        fail("beat changed before it was taken");
      end
      was_waiting <= result_valid && !result_ready;
      waiting_data <= result_data;
      waiting_last <= result_last;

      if (result_valid && result_ready) begin
        beats_taken++;
        if (beat_number > 2) begin
          fail("beat after the third");
        end else begin
          if (result_data !== expected_beat(current, beat_number)) begin
            fail($sformatf("beat %0d is %h, expected %h", beat_number, result_data,
                           expected_beat(current, beat_number)));
          end
          if (result_last !== (beat_number == 2)) begin
            fail($sformatf("result_last %0d on beat %0d", result_last, beat_number));
          end
        end
        beat_number++;
      end
      if (done) begin
        dones++;
        if (beat_number != 3) begin
          fail($sformatf("done after %0d beats", beat_number));
        end
        first_beat = expected_beat(current, 0);
        if (last_flags !== first_beat[63:48]) begin
          fail($sformatf("last_flags %h, expected %h", last_flags, first_beat[63:48]));
        end
      end
      if (discard) begin
        discards_seen++;
      end
    end
  end

  // result_ready and port_close patterns, changed at the falling edge
  int close_left;

  always @(negedge clk) begin
    case (pattern)
      0: result_ready <= 1'b1;
      1: result_ready <= ~result_ready;
      2: result_ready <= 1'($urandom_range(1));
      3: result_ready <= $urandom_range(6) == 0;
      4: result_ready <= 1'b1;
      default: result_ready <= 1'($urandom_range(1));
    endcase
    if (!rst && pattern >= 4) begin
      if (close_left > 0) begin
        close_left <= close_left - 1;
        port_close <= 1'b1;
      end else if ($urandom_range(5) == 0) begin
        close_left <= $urandom_range(4);
        port_close <= 1'b1;
      end else begin
        port_close <= 1'b0;
      end
    end
  end

  // Timestamp stream, in order, sometimes late
  initial begin
    ts_valid = 1'b0;
    ts_data = '0;
    ts_frame = '0;
    @(negedge clk);
    wait (!rst);
    for (int n = 1; n <= stamp_count && !stop_stream; n++) begin
      int gap;
      gap = ($urandom_range(7) == 0) ? $urandom_range(40) : 0;
      repeat (gap) @(negedge clk);
      if (stop_stream) begin
        break;
      end
      ts_valid = 1'b1;
      ts_data = stamps[n][47:0];
      ts_frame = stamps[n][49:48];
      #0.4;
      while (!ts_ready && !stop_stream) begin
        @(negedge clk);
        #0.4;
      end
      @(negedge clk);
      ts_valid = 1'b0;
    end
  end

  task automatic run_case(input int index);
    logic [127:0] line;
    int           started;
    int           waited;
    int           discards_before;

    line = header(index);
    current = index;
    beat_number = 0;
    discards_before = discards_seen;
    @(negedge clk);
    frame_number = line[1:0];
    framing_error = line[2];
    two_chains = line[3];
    found0 = line[4];
    found1 = line[5];
    position0 = line[25:8];
    position1 = line[43:26];
    slope0 = line[68:44];
    slope1 = line[93:69];
    pattern = int'(line[97:94]);
    if (pattern < 4) begin
      port_close = 1'b0;
    end
    start = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    waited = 0;
    while (dones == index && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (dones == index) begin
      fail("no done");
      $display("FAIL");
      $finish;
    end
    if (discards_seen - discards_before != int'(line[105:98])) begin
      fail($sformatf("%0d discards, expected %0d", discards_seen - discards_before, line[105:98]));
    end
    waited = cycle - started;
    fastest = (waited < fastest) ? waited : fastest;
    slowest = (waited > slowest) ? waited : slowest;
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    for (int i = 0; i < 8192; i++) begin
      cases[i] = '0;
    end
    for (int i = 0; i < 4096; i++) begin
      stamps[i] = '0;
    end
    $readmemh({folder, "/result_cases.hex"}, cases);
    $readmemh({folder, "/result_timestamps.hex"}, stamps);
    case_count = int'(cases[0]);
    stamp_count = int'(stamps[0]);
    errors = 0;
    dones = 0;
    discards_seen = 0;
    beats_taken = 0;
    cycle = 0;
    pattern = 0;
    close_left = 0;
    fastest = 1 << 30;
    slowest = 0;
    stop_stream = 1'b0;
    was_waiting = 1'b0;
    current = 0;
    beat_number = 0;

    rst = 1'b1;
    port_close = 1'b1;
    start = 1'b0;
    result_ready = 1'b0;
    frame_number = '0;
    framing_error = 1'b0;
    two_chains = 1'b0;
    found0 = 1'b0;
    found1 = 1'b0;
    position0 = '0;
    position1 = '0;
    slope0 = '0;
    slope1 = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    port_close = 1'b0;

    if (case_count < 100 || stamp_count < 100) begin
      fail($sformatf("only %0d cases and %0d timestamps", case_count, stamp_count));
    end

    for (int index = 0; index < case_count - 1; index++) begin
      repeat ($urandom_range(3)) @(negedge clk);
      run_case(index);
    end

    // Leave a timestamp of the last case's frame in the slot, then reset
    stop_stream = 1'b1;
    pattern = 0;
    repeat (2) @(negedge clk);
    ts_valid = 1'b0;
    @(negedge clk);
    own_stamp = cases[case_count * LINES];
    if (ts_ready) begin
      ts_valid = 1'b1;
      ts_frame = own_stamp[49:48];
      ts_data = ~own_stamp[47:0];
      @(negedge clk);
      ts_valid = 1'b0;
    end
    @(negedge clk);
    if (ts_ready) begin
      fail("slot empty before the reset");
    end
    port_close = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    if (result_valid || ts_ready) begin
      fail("port open in reset");
    end
    rst = 1'b0;
    repeat (3) @(negedge clk);
    port_close = 1'b0;
    @(negedge clk);
    if (!ts_ready) begin
      fail("slot not emptied by the reset");
    end
    ts_valid = 1'b1;
    ts_frame = own_stamp[49:48];
    ts_data = own_stamp[47:0];
    @(negedge clk);
    ts_valid = 1'b0;
    run_case(case_count - 1);
    repeat (5) @(negedge clk);

    if (dones != case_count || beats_taken != 3 * case_count) begin
      fail($sformatf("%0d results and %0d beats for %0d cases", dones, beats_taken, case_count));
    end
    $display("result_formatter: %0d cases, %0d beats, %0d discards, %0d errors, start to done %0d to %0d cycles",
             dones, beats_taken, discards_seen, errors, fastest, slowest);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
