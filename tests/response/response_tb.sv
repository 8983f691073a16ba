`timescale 1ns/1ps

module response_tb;

  // register map
  localparam logic [7:0] IDENTITY      = 8'h00;
  localparam logic [7:0] CONTROL       = 8'h01;
  localparam logic [7:0] NOISE_FACTOR  = 8'h02;
  localparam logic [7:0] PEAK_FACTOR   = 8'h03;
  localparam logic [7:0] WINDOW_START  = 8'h04;
  localparam logic [7:0] BUTTERFLIES   = 8'h05;
  localparam logic [7:0] FRAME_COUNT   = 8'h08;
  localparam logic [7:0] LAST_FLAGS    = 8'h09;
  localparam logic [7:0] DISCARD_COUNT = 8'h0A;

  localparam logic [5:0] NODE     = 6'h05;
  localparam int         READ_BIT = 15;
  localparam int         DONE_BIT = 14;

  // result flags within result_data
  localparam int FRAME_LSB   = 50;
  localparam int ABSENT_BIT  = 53;
  localparam int FRAMING_BIT = 54;
  localparam int MISSING_BIT = 55;

  // case file records
  localparam logic [3:0] ESTIMATE  = 4'd1;
  localparam logic [3:0] TIMESTAMP = 4'd2;
  localparam logic [3:0] RESULT    = 4'd3;
  localparam logic [3:0] CASE_END  = 4'd15;

  localparam real CLK_PERIOD  = 1.0;
  localparam int  FRAME_BEATS = 1024;
  localparam int  WAIT_EDGES  = 65535;

  // Run settings
  string test_name = "";
  string case_path = "";
  string frame_kind = "error";
  int    seed = 1;
  real   ring_period = 10.0;
  real   ring_offset = 3.3;
  real   time_limit = 3_000_000.0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [63:0] est_data = '0;
  logic        est_first = 1'b0;
  logic        est_last = 1'b0;
  logic [1:0]  est_frame = '0;

  logic        ts_valid = 1'b0;
  logic        ts_ready;
  logic [47:0] ts_data = '0;
  logic [1:0]  ts_frame = '0;

  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [63:0] result_data;
  logic        result_last;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic        ring_in_first = 1'b0;

  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_first;

  logic [7:0]  scan_out;

  ftm_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_first      (est_first),
    .est_last       (est_last),
    .est_frame      (est_frame),
    .ts_valid       (ts_valid),
    .ts_ready       (ts_ready),
    .ts_data        (ts_data),
    .ts_frame       (ts_frame),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .result_last    (result_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .scan_enable    (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    void'($value$plusargs("ring_period=%f", ring_period));
    void'($value$plusargs("ring_offset=%f", ring_offset));
    #(ring_offset);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // Edge counts. Edge n is the n-th rising edge, and a port value "at edge n" is the one that
  // edge samples.
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  task automatic tick(longint count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic ring_tick(longint count = 1);
    repeat (count) @(posedge ring_clk);
    #0.1;
  endtask

  // Items
  typedef struct {
    string  unit;
    bit     has_low;
    real    low;
    bit     has_high;
    real    high;
    bit     strict;
    bit     owned;
    bit     seen;
    real    least;
    real    most;
    longint events;
    int     failures;
  } item_t;

  item_t items [string];
  int    errors = 0;

  function automatic void define_item(string name, string unit, bit has_low, real low, bit has_high, real high,
                                      bit strict = 1'b0);
    item_t item;
    real   value;
    item.unit = unit;
    item.has_low = has_low;
    item.low = low;
    item.has_high = has_high;
    item.high = high;
    item.strict = strict;
    // +low_<item>= and +high_<item>= tighten a bound, to show that the check can fail
    if ($value$plusargs({"low_", name, "=%f"}, value)) begin
      item.has_low = 1'b1;
      item.low = value;
    end
    if ($value$plusargs({"high_", name, "=%f"}, value)) begin
      item.has_high = 1'b1;
      item.high = value;
    end
    items[name] = item;
  endfunction

  // Literals of two lengths in a ?: are padded to one width, so strings are chosen here
  function automatic string choose(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic string offset_text(longint offset);
    return offset < 0 ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  function automatic string figure(real value);
    if (value == real'(longint'(value))) return $sformatf("%0d", longint'(value));
    return $sformatf("%0.3f", value);
  endfunction

  function automatic string bound_text(string name);
    item_t item = items[name];
    if (item.has_low && item.has_high && item.low == item.high) return {"== ", figure(item.low)};
    if (item.has_low && item.has_high) return {figure(item.low), " to ", figure(item.high)};
    if (item.has_high) return {choose(item.strict, "< ", "<= "), figure(item.high)};
    return {">= ", figure(item.low)};
  endfunction

  function automatic void own(string name);
    items[name].owned = 1'b1;
  endfunction

  function automatic void note(string name, real value, string where);
    bit broken;
    broken = (items[name].has_low && value < items[name].low)
          || (items[name].has_high && (items[name].strict ? value >= items[name].high : value > items[name].high));
    if (!items[name].seen || value < items[name].least) items[name].least = value;
    if (!items[name].seen || value > items[name].most) items[name].most = value;
    items[name].seen = 1'b1;
    items[name].events++;
    if (broken) begin
      items[name].failures++;
      if (items[name].failures <= 5)
        $display("%0.3f ns: FAIL %s: measured %s %s, bound %s %s (%s)", $realtime, name, figure(value),
                 items[name].unit, bound_text(name), items[name].unit, where);
    end
  endfunction

  // An event that was checked without a figure of its own
  function automatic void count_event(string name);
    items[name].events++;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%0.3f ns: FAIL %s", $realtime, message);
  endfunction

  task automatic finish_run();
    bit passed = errors == 0;
    foreach (items[name]) begin
      item_t item = items[name];
      bit    good = item.failures == 0 && item.events > 0;
      if (!item.owned && item.events == 0) continue;
      if (item.owned && item.events == 0) $display("FAIL %s: the response was never seen", name);
      if (!good) passed = 1'b0;
      $display("ITEM name=%s verdict=%s least=%s most=%s low=%s high=%s strict=%0d unit=%s events=%0d",
               name, choose(good, "PASS", "FAIL"), choose(item.seen, figure(item.least), "none"),
               choose(item.seen, figure(item.most), "none"), choose(item.has_low, figure(item.low), "none"),
               choose(item.has_high, figure(item.high), "none"), item.strict, item.unit, item.events);
    end
    // $finish lets the calling process run on to the end of the time step
    if (passed) begin
      $display("BENCH PASS");
      $finish;
      wait (1'b0);
    end
    $display("BENCH FAIL");
    $fatal(1, "response bounds broken");
  endtask

  // Core stream records
  typedef struct {
    logic [63:0] data;
    bit          first;
    bit          last;
    logic [1:0]  frame;
    longint      not_before;
  } beat_t;

  typedef struct {
    logic [47:0] value;
    logic [1:0]  frame;
    longint      not_before;
  } stamp_t;

  typedef struct {
    longint taken;
    real    taken_at;
    beat_t  beat;
  } beat_record_t;

  typedef struct {
    longint taken;
    stamp_t stamp;
  } stamp_record_t;

  typedef struct {
    logic [2:0][63:0] beats;
    longint offered;
    longint finished;
    real    finished_at;
    int     epoch;
    int     number;
    longint since_rise;
    bit     busy;
  } result_t;

  beat_t         est_queue [$];
  stamp_t        stamp_queue [$];
  beat_record_t  est_taken [$];
  stamp_record_t stamp_taken [$];
  result_t       results [$];
  longint        ts_ready_rises [$];

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_STALL, READY_HOLD_LAST} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          stall_left = 0;

  function automatic bit next_result_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_TOGGLE: return !result_ready;
      READY_RANDOM: return $urandom_range(1) == 1;
      READY_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        stall_left = $urandom_range(3) == 0 ? int'($urandom_range(300)) : 0;
        return 1'b1;
      end
      default: return !(result_valid && result_last);
    endcase
  endfunction

  // Reset windows
  typedef struct {
    bit     active;
    longint fall;
    longint rise;
    real    rise_at;
    longint port_last;
    longint take_last;
    longint open_first;
    longint first_take;
    longint logic_reset;
    longint logic_release;
    longint marker_low;
    real    ready_at;
  } window_t;

  window_t core_window;
  window_t ring_window;
  longint  core_rise_edge = 0;
  longint  ring_rise_edge = 0;
  int      core_epoch = 0;
  int      epoch_results = 0;

  function automatic window_t open_window(longint fall);
    window_t window;
    window.active = 1'b1;
    window.fall = fall;
    window.rise = -1;
    window.rise_at = -1.0;
    window.port_last = 0;
    window.take_last = 0;
    window.open_first = -1;
    window.first_take = -1;
    window.logic_reset = -1;
    window.logic_release = -1;
    window.marker_low = -1;
    window.ready_at = -1.0;
    return window;
  endfunction

  // Core monitor
  bit          in_frame = 1'b0;
  bit          awaiting = 1'b0;
  longint      closed_high = 0;
  longint      final_taken = 0;
  longint      reopen_from = -1;
  bit          assembling = 1'b0;
  int          beat_count = 0;
  result_t     current;
  bit          held_valid = 1'b0;
  logic [63:0] held_data;
  bit          held_last;
  bit          ts_ready_seen = 1'b0;
  longint      next_from = -1;
  logic [1:0]  next_index;

  always @(negedge clk) begin
    longint e;
    real    at;
    bit     quiet;
    bit     est_take;
    bit     stamp_take;
    bit     result_take;
    bit     moved;
    longint from_rise;

    e = cycle + 1;
    at = $realtime + CLK_PERIOD / 2.0;
    quiet = !rst_n || e - core_rise_edge < 7;

    // inputs for edge e
    est_valid = est_queue.size() > 0 && est_queue[0].not_before <= e;
    if (est_queue.size() > 0) begin
      est_data = est_queue[0].data;
      est_first = est_queue[0].first;
      est_last = est_queue[0].last;
      est_frame = est_queue[0].frame;
    end
    ts_valid = stamp_queue.size() > 0 && stamp_queue[0].not_before <= e;
    if (stamp_queue.size() > 0) begin
      ts_data = stamp_queue[0].value;
      ts_frame = stamp_queue[0].frame;
    end
    result_ready = next_result_ready();

    est_take = est_valid && est_ready;
    stamp_take = ts_valid && ts_ready;
    result_take = result_valid && result_ready;

    // est_ready stays low from the frame's final beat to its result's last beat
    if (awaiting && est_ready) closed_high++;

    // output hold while stalled
    if (!quiet && held_valid) begin
      moved = !result_valid || result_data != held_data || result_last != held_last;
      note("result_hold", moved ? 1.0 : 0.0, $sformatf("edge %0d", e));
    end
    held_valid = !quiet && result_valid && !result_ready;
    held_data = result_data;
    held_last = result_last;

    // the next beat of a result follows the take at once
    if (next_from >= 0 && e > next_from) begin
      if (result_valid) begin
        if (result_data[49:48] != next_index) fail($sformatf("beat %0d offered after beat %0d", result_data[49:48], next_index - 2'd1));
        note("result_next_beat", real'(e - next_from), $sformatf("beat taken at edge %0d", next_from));
        next_from = -1;
      end else if (e - next_from >= 50) begin
        note("result_next_beat", real'(e - next_from), $sformatf("no beat after the one taken at edge %0d", next_from));
        next_from = -1;
      end
    end

    // results
    if (!quiet && result_valid && !assembling) begin
      assembling = 1'b1;
      beat_count = 0;
      current.offered = e;
    end
    if (!quiet && result_take && assembling) begin
      if (result_data[49:48] != 2'(beat_count))
        fail($sformatf("result beat %0d carries index %0d", beat_count, result_data[49:48]));
      if (beat_count < 3) current.beats[beat_count] = result_data;
      beat_count++;
      if (!result_last) begin
        next_from = e;
        next_index = result_data[49:48] + 2'd1;
      end
      if (result_last) begin
        if (beat_count != 3) fail($sformatf("result of %0d beats", beat_count));
        epoch_results++;
        current.finished = e;
        current.finished_at = at;
        current.epoch = core_epoch;
        current.number = epoch_results;
        current.since_rise = e - core_rise_edge;
        // handshake state, read from inside only to count the results that end during one
        current.busy = dut.u_status_crossing.core_request || dut.u_status_crossing.core_acknowledge;
        results.push_back(current);
        assembling = 1'b0;
        if (awaiting) begin
          note("est_ready_closed", real'(closed_high), $sformatf("final beat at edge %0d, result taken at %0d", final_taken, e));
          awaiting = 1'b0;
          reopen_from = e;
        end
      end
    end

    // est_ready after the result's last beat
    if (reopen_from >= 0 && e > reopen_from) begin
      if (est_ready) begin
        note("est_ready_reopen", real'(e - reopen_from), $sformatf("last result beat taken at edge %0d", reopen_from));
        reopen_from = -1;
      end else if (e - reopen_from >= 50) begin
        note("est_ready_reopen", real'(e - reopen_from), $sformatf("still low, last result beat taken at edge %0d", reopen_from));
        reopen_from = -1;
      end
    end

    // ts_ready rises
    if (ts_ready && !ts_ready_seen) ts_ready_rises.push_back(e);
    ts_ready_seen = ts_ready;

    // handshakes
    if (est_take) begin
      beat_record_t record;
      bit closing;
      record.taken = e;
      record.taken_at = at;
      record.beat = est_queue.pop_front();
      est_taken.push_back(record);
      closing = record.beat.last && (record.beat.first || in_frame);
      in_frame = record.beat.first ? !record.beat.last : in_frame && !record.beat.last;
      if (closing && !quiet) begin
        awaiting = 1'b1;
        closed_high = 0;
        final_taken = e;
      end
    end
    if (stamp_take) begin
      stamp_record_t record;
      record.taken = e;
      record.stamp = stamp_queue.pop_front();
      stamp_taken.push_back(record);
    end

    // reset window
    if (core_window.active) begin
      if (core_window.rise < 0) begin
        if (est_ready || ts_ready || result_valid) core_window.port_last = e - core_window.fall;
        if (est_take || stamp_take || result_take) core_window.take_last = e - core_window.fall;
      end else begin
        from_rise = e - core_window.rise;
        if ((est_ready || ts_ready || result_valid) && core_window.open_first < 0) core_window.open_first = from_rise;
        if (stamp_take && core_window.first_take < 0) core_window.first_take = from_rise;
        if (dut.rst) core_window.logic_release = -1;
        else if (core_window.logic_release < 0) core_window.logic_release = from_rise;
        if (est_ready && core_window.ready_at < 0.0) core_window.ready_at = at - CLK_PERIOD;
        if (from_rise > 600 || (from_rise > 12 && core_window.ready_at >= 0.0)) core_window.active = 1'b0;
      end
      if (dut.rst && core_window.logic_reset < 0) core_window.logic_reset = e - core_window.fall;
      if (!result_last && core_window.marker_low < 0) core_window.marker_low = e - core_window.fall;
    end
  end

  // Ring stream records
  typedef struct {
    bit          first;
    logic [15:0] data;
    longint      not_before;
  } ring_beat_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    bit          known;
    bit          read;
    logic [7:0]  address;
    longint      data_taken;
    real         data_at;
    bit          header_out;
  } message_t;

  typedef struct {
    real         at;
    logic [7:0]  address;
    logic [15:0] value;
  } poll_t;

  typedef struct {
    real         at;
    logic [15:0] value;
  } write_t;

  typedef struct {
    real         at;
    logic [15:0] count;
    logic [15:0] flags;
  } load_t;

  ring_beat_t ring_queue [$];
  message_t   expected [$];
  poll_t      polls [$];
  write_t     control_writes [$];
  load_t      loads [$];

  bit          ring_timed = 1'b0;
  bit          ring_hold = 1'b0;
  bit          ring_stall = 1'b0;
  bit          status_known = 1'b1;
  bit          held = 1'b0;
  logic [15:0] held_header;
  logic [1:0]  model_control;
  logic [15:0] model_noise;
  logic [15:0] model_peak;
  logic [10:0] model_window;

  function automatic void model_reset();
    held = 1'b0;
    expected.delete();
    model_control = 2'b11;
    model_noise = 16'h0640;
    model_peak = 16'h1000;
    model_window = 11'h300;
  endfunction

  function automatic logic [15:0] model_read(logic [7:0] address, output bit known);
    known = 1'b1;
    case (address)
      IDENTITY: return 16'h5746;
      CONTROL: return {14'd0, model_control};
      NOISE_FACTOR: return model_noise;
      PEAK_FACTOR: return model_peak;
      WINDOW_START: return {5'd0, model_window};
      BUTTERFLIES: return 16'd1;
      FRAME_COUNT, LAST_FLAGS, DISCARD_COUNT: begin
        known = status_known;
        return 16'd0;
      end
      default: return 16'd0;
    endcase
  endfunction

  function automatic void model_write(logic [7:0] address, logic [15:0] value, real at);
    case (address)
      CONTROL: begin
        model_control = value[1:0];
        control_writes.push_back('{at: at, value: value});
      end
      NOISE_FACTOR: model_noise = value;
      PEAK_FACTOR: model_peak = value;
      WINDOW_START: model_window = value[10:0];
      default: ;
    endcase
  endfunction

  function automatic void model_accept(longint r, real at, bit first, logic [15:0] data);
    message_t message;
    bit       mine;
    if (first) begin
      held = 1'b1;
      held_header = data;
      return;
    end
    if (!held) return;
    mine = held_header[13:8] == NODE && !held_header[DONE_BIT];
    message.header = leaving_header(held_header);
    message.data = data;
    message.known = 1'b1;
    message.read = 1'b0;
    message.address = held_header[7:0];
    message.data_taken = r;
    message.data_at = at;
    message.header_out = 1'b0;
    if (mine && held_header[READ_BIT]) begin
      message.data = model_read(held_header[7:0], message.known);
      message.read = 1'b1;
    end else if (mine) begin
      model_write(held_header[7:0], data, at);
    end
    expected.push_back(message);
    held = 1'b0;
  endfunction

  function automatic logic [15:0] leaving_header(logic [15:0] header);
    return {header[15], header[DONE_BIT] | (header[13:8] == NODE), header[13:0]};
  endfunction

  function automatic void model_output(longint r, bit first, logic [15:0] data);
    if (expected.size() == 0) begin
      if (first && held && data == leaving_header(held_header))
        note("ring_header", 0.0, $sformatf("header %h left at ring edge %0d before its data beat", data, r));
      else
        fail($sformatf("ring beat %0d/%h leaves at ring edge %0d with no message in the node", first, data, r));
      return;
    end
    if (!expected[0].header_out) begin
      if (!first || data != expected[0].header)
        fail($sformatf("ring edge %0d: beat %0d/%h out, expected header %h", r, first, data, expected[0].header));
      if (ring_timed) note("ring_header", real'(r - expected[0].data_taken), $sformatf("data beat in at ring edge %0d", expected[0].data_taken));
      expected[0].header_out = 1'b1;
      return;
    end
    if (first || (expected[0].known && data != expected[0].data))
      fail($sformatf("ring edge %0d: beat %0d/%h out, expected data %h", r, first, data, expected[0].data));
    if (ring_timed) note("ring_data", real'(r - expected[0].data_taken), $sformatf("data beat in at ring edge %0d", expected[0].data_taken));
    if (expected[0].read) polls.push_back('{at: expected[0].data_at, address: expected[0].address, value: data});
    void'(expected.pop_front());
  endfunction

  // Ring monitor
  always @(negedge ring_clk) begin
    longint r;
    real    at;
    bit     quiet;
    bit     in_take;
    bit     out_take;
    ring_beat_t beat;
    longint from_rise;

    r = ring_cycle + 1;
    at = $realtime + ring_period / 2.0;
    quiet = !ring_rst_n || r - ring_rise_edge < 7;

    ring_in_valid = ring_queue.size() > 0 && ring_queue[0].not_before <= r;
    if (ring_queue.size() > 0) begin
      ring_in_first = ring_queue[0].first;
      ring_in_data = ring_queue[0].data;
    end
    ring_out_ready = ring_stall ? $urandom_range(2) != 0 : !ring_hold;

    in_take = ring_in_valid && ring_in_ready;
    out_take = ring_out_valid && ring_out_ready;
    if (out_take && !quiet) model_output(r, ring_out_first, ring_out_data);
    if (in_take) begin
      beat = ring_queue.pop_front();
      if (!quiet) model_accept(r, at, beat.first, beat.data);
    end

    if (ring_window.active) begin
      if (ring_window.rise < 0) begin
        if (ring_in_ready || ring_out_valid) ring_window.port_last = r - ring_window.fall;
        if (in_take || out_take) ring_window.take_last = r - ring_window.fall;
      end else begin
        from_rise = r - ring_window.rise;
        if ((ring_in_ready || ring_out_valid) && ring_window.open_first < 0) ring_window.open_first = from_rise;
        if (in_take && ring_window.first_take < 0) ring_window.first_take = from_rise;
        if (dut.ring_rst) ring_window.logic_release = -1;
        else if (ring_window.logic_release < 0) ring_window.logic_release = from_rise;
        if (from_rise > 12) ring_window.active = 1'b0;
      end
      if (dut.ring_rst && ring_window.logic_reset < 0) ring_window.logic_reset = r - ring_window.fall;
      if (!ring_out_first && ring_window.marker_low < 0) ring_window.marker_low = r - ring_window.fall;
    end

    // status register loads, read from inside only to time them exactly
    if (dut.ring_status_load) loads.push_back('{at: at, count: dut.ring_frame_count, flags: dut.ring_last_flags});
  end

  // Status polling
  bit         polling = 1'b0;
  logic [7:0] poll_address = FRAME_COUNT;

  initial forever begin
    ring_tick();
    if (polling && ring_queue.size() < 4) begin
      ring_queue.push_back('{first: 1'b1, data: {1'b1, 1'b0, NODE, poll_address}, not_before: 0});
      ring_queue.push_back('{first: 1'b0, data: 16'h0000, not_before: 0});
    end
  end

  // Case file
  logic [71:0] case_mem [0:32767];
  logic [71:0] case_beats [$];
  logic [47:0] case_stamp;
  logic [64:0] case_result [$];

  task automatic load_case();
    for (int i = 0; i < $size(case_mem); i++) case_mem[i] = '0;
    $readmemh(case_path, case_mem);
    for (int i = 0; i < $size(case_mem); i++) begin
      case (case_mem[i][71:68])
        ESTIMATE: case_beats.push_back(case_mem[i]);
        TIMESTAMP: case_stamp = case_mem[i][47:0];
        RESULT: case_result.push_back({case_mem[i][64], case_mem[i][63:0]});
        default: ;
      endcase
      if (case_mem[i][71:68] == CASE_END) break;
    end
    if (case_beats.size() != FRAME_BEATS || case_result.size() != 3) begin
      fail($sformatf("case '%s': %0d beats and %0d result beats", case_path, case_beats.size(), case_result.size()));
      finish_run();
    end
  endtask

  // Stimulus
  logic [1:0] next_frame = 2'd0;

  function automatic logic [63:0] tone();
    return {16'($urandom_range(2000)) - 16'd1000, 16'($urandom_range(2000)) - 16'd1000,
            16'($urandom_range(2000)) - 16'd1000, 16'($urandom_range(2000)) - 16'd1000};
  endfunction

  function automatic logic [47:0] stamp_value();
    return {16'($urandom), 32'($urandom)} | 48'h1;
  endfunction

  function automatic void send_frame(logic [1:0] frame, int length, bit ends, longint not_before);
    for (int i = 0; i < length; i++)
      est_queue.push_back('{data: tone(), first: i == 0, last: ends && i == length - 1, frame: frame,
                            not_before: i == 0 ? not_before : 0});
  endfunction

  function automatic void send_case_frame(logic [1:0] frame, longint not_before);
    foreach (case_beats[i])
      est_queue.push_back('{data: case_beats[i][63:0], first: case_beats[i][64], last: case_beats[i][65], frame: frame,
                            not_before: i == 0 ? not_before : 0});
  endfunction

  function automatic void send_stamp(logic [1:0] frame, logic [47:0] value, longint not_before);
    stamp_queue.push_back('{value: value, frame: frame, not_before: not_before});
  endfunction

  function automatic void send_message(logic [15:0] header, logic [15:0] data, longint not_before);
    ring_queue.push_back('{first: 1'b1, data: header, not_before: not_before});
    ring_queue.push_back('{first: 1'b0, data: data, not_before: 0});
  endfunction

  task automatic wait_results(int count, longint limit = 200_000);
    longint start = cycle;
    while (results.size() < count) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d results after %0d cycles", results.size(), count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_beats_taken(longint limit = 100_000);
    longint start = cycle;
    while (est_queue.size() > 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%0d estimate beats still waiting after %0d cycles", est_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_stamps_taken(longint limit = 100_000);
    longint start = cycle;
    while (stamp_queue.size() > 0) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%0d timestamps still waiting after %0d cycles", stamp_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_est_ready(longint limit = 2000);
    longint start = cycle;
    while (!est_ready) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("est_ready low %0d cycles after a reset", limit));
        finish_run();
      end
    end
  endtask

  // Result checks
  function automatic void check_error_result(result_t result, logic [1:0] frame, logic [47:0] stamp, bit missing,
                                             bit two_chains, string where);
    for (int i = 0; i < 3; i++) begin
      logic [15:0] flags = {6'd0, 1'b0, 1'b0, missing, 1'b1, i == 2 && !two_chains, 1'b0, frame, 2'(i)};
      logic [63:0] want = {flags, missing ? 48'd0 : stamp};
      if (result.beats[i] != want) fail($sformatf("%s: result beat %0d is %h, expected %h", where, i, result.beats[i], want));
    end
  endfunction

  function automatic void check_case_result(result_t result, logic [1:0] frame, logic [47:0] stamp, bit missing,
                                            string where);
    for (int i = 0; i < 3; i++) begin
      logic [64:0] want = case_result[i];
      want[FRAME_LSB +: 2] = frame;
      want[47:0] = want[47:0] - case_stamp + (missing ? 48'd0 : stamp);
      if (missing) want[MISSING_BIT] = 1'b1;
      if (result.beats[i] != want[63:0]) fail($sformatf("%s: result beat %0d is %h, expected %h", where, i, result.beats[i], want[63:0]));
    end
  endfunction

  function automatic logic [47:0] result_time(result_t result);
    return result.beats[0][47:0];
  endfunction

  function automatic bit result_missing(result_t result);
    return result.beats[0][MISSING_BIT];
  endfunction

  // Resets
  // A reset input never changes at a rising edge, so its edges count the same in every simulator.
  real core_fall_time = 0.0;
  real ring_fall_time = 0.0;

  function automatic real reset_phase();
    real phases [6] = '{0.1, 0.3, 0.45, 0.6, 0.8, 0.95};
    return phases[$urandom_range(5)];
  endfunction

  // first time from target whose phase after a rising edge at first + k * period is phase
  function automatic real phase_time(real target, real first, real period, real phase);
    real moment = first + (real'($floor((target - first) / period)) + phase) * period;
    if (moment < target) moment += period;
    return moment;
  endfunction

  task automatic core_fall(real phase, bit keep = 1'b0);
    @(posedge clk);
    #(phase * CLK_PERIOD);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    core_window = open_window(cycle);
    core_epoch++;
    epoch_results = 0;
    in_frame = 1'b0;
    awaiting = 1'b0;
    reopen_from = -1;
    next_from = -1;
    assembling = 1'b0;
    if (!keep) begin
      est_queue.delete();
      stamp_queue.delete();
    end
  endtask

  // no earlier than length cycles after the fall, and never at a rising edge
  task automatic core_rise(int length);
    real target = core_fall_time + length * CLK_PERIOD;
    real moment;
    if (target < $realtime) target = $realtime;
    moment = phase_time(target, CLK_PERIOD / 2.0, CLK_PERIOD, 0.05 + 0.9 * $urandom_range(1000) / 1000.0);
    #(moment - $realtime);
    rst_n = 1'b1;
    core_window.rise = cycle;
    core_window.rise_at = $realtime;
    core_rise_edge = cycle;
  endtask

  task automatic clean_reset();
    ready_mode = READY_HIGH;
    core_fall(reset_phase());
    core_rise(3 + $urandom_range(7));
    wait_est_ready();
    tick(2);
  endtask

  task automatic ring_fall(real phase);
    @(posedge ring_clk);
    #(phase * ring_period);
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    ring_window = open_window(ring_cycle);
    model_reset();
  endtask

  task automatic ring_rise(int length);
    real target = ring_fall_time + length * ring_period;
    real moment;
    if (target < $realtime) target = $realtime;
    moment = phase_time(target, ring_offset, ring_period, 0.05 + 0.9 * $urandom_range(1000) / 1000.0);
    #(moment - $realtime);
    ring_rst_n = 1'b1;
    ring_window.rise = ring_cycle;
    ring_window.rise_at = $realtime;
    ring_rise_edge = ring_cycle;
  endtask

  task automatic power_up();
    model_reset();
    repeat (6) @(posedge ring_clk);
    #(0.37 * ring_period);
    ring_rst_n = 1'b1;
    ring_rise_edge = ring_cycle;
    repeat (5) @(posedge clk);
    #(0.3 * CLK_PERIOD);
    rst_n = 1'b1;
    core_rise_edge = cycle;
    wait_est_ready();
    tick(2);
  endtask

  // Estimate stream
  task automatic run_frame(string kind);
    logic [1:0]  frame = next_frame;
    logic [47:0] value = stamp_value();
    int          earlier = results.size();
    longint      gap = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 40);
    longint      final_taken;
    longint      stamp_edge;
    next_frame++;
    send_stamp(frame, value, 0);
    case (kind)
      "one": send_frame(frame, 1, 1'b1, cycle + gap);
      "early": send_frame(frame, $urandom_range(2, 60), 1'b1, cycle + gap);
      "late": send_frame(frame, FRAME_BEATS + $urandom_range(1, 6), 1'b1, cycle + gap);
      default: send_case_frame(frame, cycle + gap);
    endcase
    wait_results(earlier + 1);
    final_taken = est_taken[$].taken;
    stamp_edge = stamp_taken[$].taken;
    if (kind == "measured") begin
      check_case_result(results[earlier], frame, value, 1'b0, "measured frame");
    end else begin
      check_error_result(results[earlier], frame, value, 1'b0, 1'b1, {kind, " frame"});
      if (stamp_edge < final_taken)
        note("framing_result", real'(results[earlier].offered - final_taken),
             $sformatf("%s frame, last beat at edge %0d", kind, final_taken));
    end
  endtask

  task automatic test_est_ready();
    ready_mode_t modes [4] = '{READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_STALL};
    own("est_ready_closed");
    own("est_ready_reopen");
    own("framing_result");
    own("result_hold");
    own("result_next_beat");
    load_case();
    foreach (modes[m]) begin
      ready_mode = modes[m];
      for (int n = 0; n < 16; n++) run_frame(choose(n == 15, "measured", choose(n % 5 == 4, "late", choose(n % 2 == 0, "one", "early"))));
    end
    ready_mode = READY_HIGH;
    tick(100);
  endtask

  // Timestamp stream
  function automatic longint rise_after(longint from);
    foreach (ts_ready_rises[i]) if (ts_ready_rises[i] > from) return ts_ready_rises[i];
    return -1;
  endfunction

  function automatic longint first_beat_taken();
    for (int i = est_taken.size() - 1; i >= 0; i--) if (est_taken[i].beat.first) return est_taken[i].taken;
    return -1;
  endfunction

  function automatic void note_reopen(string item, longint from, string where);
    longint reopen = rise_after(from);
    if (reopen < 0) fail($sformatf("%s: ts_ready never rose after edge %0d (%s)", item, from, where));
    else note(item, real'(reopen - from), where);
  endfunction

  // A timestamp whose number is in the discard set, with the next frame's behind it
  task automatic discard_trial(bit waiting);
    logic [1:0]  cut = next_frame;
    logic [1:0]  frame = next_frame + 2'd1;
    logic [47:0] value = stamp_value();
    int          earlier = results.size();
    int          stamps = stamp_taken.size();
    string       where;
    next_frame += 2'd2;
    send_frame(cut, $urandom_range(2, 10), 1'b0, cycle + 5);
    if (waiting) begin
      send_frame(frame, 1, 1'b1, 0);
      wait_beats_taken();
      tick($urandom_range(5, 40));
    end else begin
      int left = $urandom_range(40, 190);
      send_frame(frame, 200, 1'b1, 0);
      while (est_queue.size() > left) tick();
    end
    send_stamp(cut, stamp_value(), 0);
    send_stamp(frame, value, 0);
    wait_results(earlier + 1);
    where = $sformatf("frame %0d cut, %s, its timestamp taken at edge %0d", cut,
                      choose(waiting, "the next frame waiting", "the next frame still coming in"), stamp_taken[stamps].taken);
    note_reopen("ts_discard_ready", stamp_taken[stamps].taken, where);
    if (stamp_taken[stamps + 1].taken != rise_after(stamp_taken[stamps].taken))
      fail($sformatf("%s: the next timestamp was taken at edge %0d", where, stamp_taken[stamps + 1].taken));
    check_error_result(results[earlier], frame, value, 1'b0, 1'b1, where);
  endtask

  // A frame cut while its timestamp is in the slot
  task automatic cut_trial(bit same);
    logic [1:0]  frame = next_frame;
    logic [1:0]  cutter = same ? frame : frame + 2'd1;
    logic [47:0] value = stamp_value();
    int          earlier = results.size();
    int          stamps = stamp_taken.size();
    longint      cut_edge;
    string       where;
    next_frame = cutter + 2'd1;
    send_stamp(frame, stamp_value(), 0);
    send_frame(frame, $urandom_range(3, 10), 1'b0, cycle + 5);
    send_frame(cutter, $urandom_range(1) == 1 ? 1 : $urandom_range(2, 20), 1'b1, $urandom_range(1) == 1 ? 0 : cycle + 30);
    if (!same) send_stamp(cutter, value, 0);
    wait_beats_taken();
    cut_edge = first_beat_taken();
    if (same) send_stamp(cutter, value, cut_edge + 2 + $urandom_range(3));
    wait_results(earlier + 1);
    where = $sformatf("frame %0d cut by frame %0d at edge %0d", frame, cutter, cut_edge);
    if (stamp_taken[stamps].taken >= cut_edge) fail($sformatf("%s: its timestamp came too late", where));
    note_reopen("ts_cut_ready", cut_edge, where);
    check_error_result(results[earlier], cutter, value, 1'b0, 1'b1, where);
  endtask

  // A late timestamp of a frame whose wait ran out
  task automatic discard_after_wait();
    logic [1:0]  late = next_frame;
    logic [1:0]  frame = next_frame + 2'd1;
    logic [47:0] value = stamp_value();
    int          earlier = results.size();
    int          stamps;
    string       where;
    next_frame += 2'd2;
    send_frame(late, 1, 1'b1, cycle + 5);
    wait_results(earlier + 1);
    check_error_result(results[earlier], late, 48'd0, 1'b1, 1'b1, "frame without a timestamp");
    stamps = stamp_taken.size();
    send_stamp(late, stamp_value(), 0);
    send_stamp(frame, value, 0);
    wait_stamps_taken();
    where = $sformatf("late timestamp of frame %0d taken at edge %0d", late, stamp_taken[stamps].taken);
    note_reopen("ts_discard_ready", stamp_taken[stamps].taken, where);
    send_frame(frame, 1, 1'b1, 0);
    wait_results(earlier + 2);
    check_error_result(results[earlier + 1], frame, value, 1'b0, 1'b1, where);
  endtask

  task automatic test_ts_ready();
    own("ts_discard_ready");
    own("ts_cut_ready");
    for (int trial = 0; trial < 40; trial++) begin
      case (trial % 4)
        0: discard_trial(1'b1);
        1: discard_trial(1'b0);
        2: cut_trial(1'b0);
        default: cut_trial(1'b1);
      endcase
      clean_reset();
    end
    discard_after_wait();
    clean_reset();
  endtask

  // One frame, its timestamp taken ahead, at edge final + place, or never
  task automatic wait_trial(bit measured, string stamping, longint place, output result_t result,
                            output longint final_taken, output longint stamp_edge, output logic [47:0] value,
                            output logic [1:0] frame);
    int earlier = results.size();
    frame = next_frame;
    value = stamp_value();
    next_frame++;
    stamp_edge = -1;
    if (stamping == "ahead") send_stamp(frame, value, 0);
    if (measured) send_case_frame(frame, cycle + 10);
    else send_frame(frame, 1, 1'b1, cycle + 10);
    wait_beats_taken();
    final_taken = est_taken[$].taken;
    if (stamping == "placed") send_stamp(frame, value, final_taken + place);
    wait_results(earlier + 1);
    result = results[earlier];
    if (stamping != "none") begin
      if (stamp_queue.size() > 0) fail($sformatf("frame %0d: its timestamp was never taken", frame));
      else stamp_edge = stamp_taken[$].taken;
      if (stamping == "placed" && stamp_edge != final_taken + place)
        fail($sformatf("frame %0d: timestamp taken at edge %0d, planned for %0d", frame, stamp_edge, final_taken + place));
    end
  endtask

  function automatic void check_wait_result(bit measured, result_t result, logic [1:0] frame, logic [47:0] value,
                                            bit missing, string where);
    if (measured) check_case_result(result, frame, value, missing, where);
    else check_error_result(result, frame, value, missing, 1'b1, where);
  endfunction

  task automatic test_ts_wait(bit measured);
    int          starts_error [] = '{-12, -11, -10, -9, -8, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 12};
    int          starts_measured [] = '{-9, -6, -5, -4, -1, 0, 2, 7};
    int          ends_error [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12};
    int          ends_measured [] = '{1, 4, 5, 7, 8, 9, 12};
    int          starts [];
    int          ends [];
    result_t     result;
    longint      final_taken;
    longint      stamp_edge;
    longint      latency;
    longint      ready_edge;
    logic [47:0] value;
    logic [1:0]  frame;
    string       kind = choose(measured, "measured frame", "one-beat frame");

    own("ts_wait_start");
    own("ts_wait_length");
    own("ts_wait_last_edge");
    if (measured) load_case();
    starts = measured ? starts_measured : starts_error;
    ends = measured ? ends_measured : ends_error;

    // R, from the same frame with its timestamp in the slot
    wait_trial(measured, "ahead", 0, result, final_taken, stamp_edge, value, frame);
    latency = result.offered - final_taken;
    check_wait_result(measured, result, frame, value, 1'b0, {kind, " with its timestamp in the slot"});
    if (!measured) note("framing_result", real'(latency), "one-beat frame of the wait run");
    $display("%s: R is %0d edges after the last beat", kind, latency);
    clean_reset();

    // no timestamp
    wait_trial(measured, "none", 0, result, final_taken, stamp_edge, value, frame);
    note("ts_wait_length", real'(result.offered - final_taken - latency), {kind, " without a timestamp"});
    check_wait_result(measured, result, frame, 48'd0, 1'b1, {kind, " without a timestamp"});
    clean_reset();

    // start of the wait
    foreach (starts[i]) begin
      string where = $sformatf("%s, timestamp taken at R%s", kind, offset_text(starts[i]));
      wait_trial(measured, "placed", latency + starts[i], result, final_taken, stamp_edge, value, frame);
      ready_edge = final_taken + latency;
      if (stamp_edge + 5 > ready_edge) ready_edge = stamp_edge + 5;
      note("ts_wait_start", real'(result.offered - ready_edge), where);
      check_wait_result(measured, result, frame, value, 1'b0, where);
      clean_reset();
    end

    // last usable edge
    foreach (ends[i]) begin
      string where = $sformatf("%s, timestamp taken at R+%0d", kind, WAIT_EDGES - ends[i]);
      wait_trial(measured, "placed", latency + WAIT_EDGES - ends[i], result, final_taken, stamp_edge, value, frame);
      if (result_missing(result)) begin
        note("ts_wait_last_edge", real'(-ends[i]), {where, ", missed"});
        note("ts_wait_length", real'(result.offered - final_taken - latency), where);
        check_wait_result(measured, result, frame, 48'd0, 1'b1, where);
      end else begin
        count_event("ts_wait_last_edge");
        note("ts_wait_start", real'(result.offered - stamp_edge - 5), where);
        check_wait_result(measured, result, frame, value, 1'b0, where);
      end
      clean_reset();
    end
  endtask

  // Which timestamps count as a cut frame's
  task automatic recut_trial(int offset);
    logic [1:0]  frame = next_frame;
    logic [47:0] first_value = stamp_value();
    logic [47:0] second_value = stamp_value();
    int          earlier = results.size();
    int          stamps = stamp_taken.size();
    longint      cut_edge = cycle + 30;
    string       where = $sformatf("frame %0d cut by the same number at edge %0d, timestamp at %s", frame, cut_edge, offset_text(offset));
    next_frame++;
    send_frame(frame, 2, 1'b0, cycle + 10);
    send_frame(frame, 1, 1'b1, cut_edge);
    send_stamp(frame, first_value, cut_edge + offset);
    if (offset < 0) send_stamp(frame, second_value, cut_edge + 200);
    wait_results(earlier + 1, 100_000);
    if (est_taken[$].taken != cut_edge || stamp_taken[stamps].taken != cut_edge + offset)
      fail($sformatf("%s: cut at edge %0d, timestamp at %0d", where, est_taken[$].taken, stamp_taken[stamps].taken));
    if (!result_missing(results[earlier]) && result_time(results[earlier]) == first_value) begin
      note("ts_recut_kept", real'(offset), where);
    end else begin
      note("ts_recut_discarded", real'(offset), where);
      if (offset < 0) check_error_result(results[earlier], frame, second_value, 1'b0, 1'b1, where);
    end
    clean_reset();
  endtask

  // The known limit: a dropped frame, three frames without a timestamp, then its number again
  task automatic limit_trial(int offset);
    logic [1:0]  frame = next_frame;
    logic [47:0] first_value = stamp_value();
    logic [47:0] second_value = stamp_value();
    int          earlier = results.size();
    int          stamps = stamp_taken.size();
    longint      first_edge = cycle + 50;
    string       where = $sformatf("fourth frame after frame %0d starts at edge %0d, timestamp at %s", frame, first_edge, offset_text(offset));
    for (int i = 0; i < 4; i++) send_frame(frame + 2'(i), 5, 1'b0, i == 0 ? cycle + 10 : 0);
    send_frame(frame, 1, 1'b1, first_edge);
    next_frame = frame + 2'd1;
    send_stamp(frame, first_value, first_edge + offset);
    if (offset < 0) send_stamp(frame, second_value, first_edge + 300);
    wait_results(earlier + 1, 100_000);
    if (est_taken[$].taken != first_edge || stamp_taken[stamps].taken != first_edge + offset)
      fail($sformatf("%s: first beat at edge %0d, timestamp at %0d", where, est_taken[$].taken, stamp_taken[stamps].taken));
    if (!result_missing(results[earlier]) && result_time(results[earlier]) == first_value) begin
      note("ts_limit_kept", real'(offset), where);
    end else begin
      note("ts_limit_discarded", real'(offset), where);
      if (offset < 0) check_error_result(results[earlier], frame, second_value, 1'b0, 1'b1, where);
    end
    clean_reset();
  endtask

  task automatic test_ts_windows();
    own("ts_recut_discarded");
    own("ts_recut_kept");
    own("ts_limit_discarded");
    own("ts_limit_kept");
    for (int offset = -3; offset <= 4; offset++) recut_trial(offset);
    for (int offset = -3; offset <= 3; offset++) limit_trial(offset);
  endtask

  // Register ring
  task automatic random_messages(int count);
    logic [7:0] addresses [12] = '{IDENTITY, CONTROL, NOISE_FACTOR, PEAK_FACTOR, WINDOW_START, BUTTERFLIES,
                                   8'h06, FRAME_COUNT, LAST_FLAGS, DISCARD_COUNT, 8'h0B, 8'h40};
    longint     next_edge = ring_cycle + 2;
    for (int m = 0; m < count; m++) begin
      logic [5:0]  node = 6'($urandom_range(63));
      logic [7:0]  address = addresses[$urandom_range(11)];
      logic [15:0] header;
      int          kind = $urandom_range(9);
      if (node == NODE) node = 6'h06;
      if ($urandom_range(2) == 0) next_edge += $urandom_range(1, 4);
      if (next_edge < ring_cycle + 2) next_edge = ring_cycle + 2;
      case (kind)
        0, 1: header = {1'b0, 1'b0, NODE, address};
        5: header = {1'($urandom_range(1)), 1'b0, node, 8'($urandom)};
        6: header = {1'($urandom_range(1)), 1'b1, $urandom_range(1) == 1 ? NODE : node, address};
        default: header = {1'b1, 1'b0, NODE, address};
      endcase
      if (kind == 7) begin
        // a data beat with no header before it
        ring_queue.push_back('{first: 1'b0, data: 16'($urandom), not_before: next_edge});
      end else if (kind == 8) begin
        // a header that the next header replaces
        ring_queue.push_back('{first: 1'b1, data: header, not_before: next_edge});
      end else begin
        ring_queue.push_back('{first: 1'b1, data: header, not_before: next_edge});
        if ($urandom_range(3) == 0) next_edge += $urandom_range(1, 5);
        ring_queue.push_back('{first: 1'b0, data: 16'($urandom), not_before: next_edge});
      end
      while (ring_queue.size() > 40) ring_tick();
    end
  endtask

  task automatic wait_ring_idle();
    longint start = ring_cycle;
    while (ring_queue.size() > 0 || expected.size() > 0) begin
      ring_tick();
      if (ring_cycle - start > 20_000) begin
        fail($sformatf("%0d ring beats waiting and %0d messages in the node", ring_queue.size(), expected.size()));
        return;
      end
    end
  endtask

  task automatic test_ring();
    own("ring_header");
    own("ring_data");
    ring_timed = 1'b1;
    status_known = 1'b1;
    random_messages(1500);
    wait_ring_idle();
    ring_timed = 1'b0;
    ring_stall = 1'b1;
    random_messages(500);
    wait_ring_idle();
    ring_stall = 1'b0;
  endtask

  // Status crossing
  task automatic one_result(longint gap);
    logic [1:0]  frame = next_frame;
    logic [47:0] value = stamp_value();
    int          earlier = results.size();
    next_frame++;
    send_stamp(frame, value, 0);
    send_frame(frame, 1, 1'b1, cycle + gap);
    wait_results(earlier + 1);
    check_error_result(results[earlier], frame, value, 1'b0, 1'b1, "status run");
  endtask

  // Whether a status value belongs to result index or a later one of its epoch, as of time at
  function automatic bit is_fresh(int index, logic [15:0] value, real at, logic [7:0] address);
    int latest = index;
    for (int j = index + 1; j < results.size(); j++) begin
      if (results[j].epoch != results[index].epoch || results[j].finished_at >= at) break;
      latest = j;
    end
    if (address == FRAME_COUNT) return value >= 16'(results[index].number) && value <= 16'(results[latest].number);
    for (int j = index; j <= latest; j++) if (value == results[j].beats[0][63:48]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void judge_status(int first, int last, logic [7:0] address);
    int poll_start = 0;
    for (int i = first; i < last; i++) begin
      real   finished = results[i].finished_at;
      real   window_end = finished + 1000.0;
      real   previous = -1.0e9;
      real   exact = -1.0;
      real   fresh = -1.0;
      real   stale = -1.0;
      bit    early = results[i].since_rise <= 64;
      string where;
      for (int j = i + 1; j < results.size(); j++) begin
        if (results[j].epoch != results[i].epoch) begin
          if (results[j].finished_at < window_end) window_end = results[j].finished_at;
          break;
        end
      end
      if (i > 0 && results[i - 1].epoch == results[i].epoch) previous = results[i - 1].finished_at;

      // exact load time
      foreach (loads[k]) begin
        if (loads[k].at < finished || loads[k].at >= window_end) continue;
        if (is_fresh(i, address == FRAME_COUNT ? loads[k].count : loads[k].flags, loads[k].at, address)) begin
          exact = loads[k].at - finished;
          break;
        end
      end

      // reads over the ring
      while (poll_start < polls.size() && polls[poll_start].at <= finished) poll_start++;
      for (int p = poll_start; p < polls.size() && polls[p].at < window_end; p++) begin
        if (polls[p].address != address) continue;
        if (is_fresh(i, polls[p].value, polls[p].at, address)) begin
          if (fresh < 0.0) fresh = polls[p].at - finished;
        end else begin
          stale = polls[p].at - finished;
        end
      end

      where = $sformatf("result %0d of epoch %0d, last beat at %0.3f ns, %0d edges after the core reset, ring registers %0.3f ns later, first read with it %0.3f ns later",
                        results[i].number, results[i].epoch, finished, results[i].since_rise, exact, fresh);
      if (exact < 0.0) fail({where, ": the ring registers never took its values"});
      if (fresh < 0.0) fail({where, ": no ring read returned its values"});
      if (stale > exact) fail($sformatf("%s: a read %0.3f ns after the last beat returned older values", where, stale));
      note("status_bound", exact, where);
      if (stale > items["status_bound"].high) note("status_bound", stale, {where, ", stale read"});
      if (early) begin
        note("status_reset", exact, where);
        if (stale > items["status_reset"].high) note("status_reset", stale, {where, ", stale read"});
      end else if (finished - previous >= 300.0) begin
        note("status_idle", exact, where);
        if (stale > items["status_idle"].high) note("status_idle", stale, {where, ", stale read"});
      end
    end
  endfunction

  task automatic test_status();
    int first;
    int busy = 0;
    own("status_bound");
    own("status_idle");
    own("status_reset");
    ring_timed = 1'b1;
    status_known = 1'b0;
    poll_address = FRAME_COUNT;
    polling = 1'b1;
    ring_tick(10);

    // crossing idle, then results ending during handshakes
    first = results.size();
    for (int n = 0; n < 30; n++) one_result($urandom_range(300, 3000));
    ready_mode = READY_HIGH;
    for (int n = 0; n < 100; n++) one_result($urandom_range(40));
    ready_mode = READY_RANDOM;
    for (int n = 0; n < 100; n++) one_result($urandom_range(120));
    ready_mode = READY_STALL;
    for (int n = 0; n < 60; n++) one_result($urandom_range(40));
    ready_mode = READY_HIGH;
    tick(1500);
    judge_status(first, results.size(), FRAME_COUNT);
    for (int i = first; i < results.size(); i++) busy += results[i].busy;
    $display("status: %0d of %0d results ended while a status handshake was running", busy, results.size() - first);
    if (busy < 20) fail($sformatf("only %0d results ended during a status handshake", busy));

    // results in the first 64 cycles after a core reset, then one with the crossing idle
    poll_address = LAST_FLAGS;
    first = results.size();
    for (int epoch = 0; epoch < 16; epoch++) begin
      logic [1:0]  frame = next_frame;
      logic [47:0] value = stamp_value();
      int          length = 3 + $urandom_range(5);
      int          earlier = results.size();
      next_frame++;
      // offered once the port has closed, so that the reset does not swallow them
      core_fall(reset_phase());
      send_stamp(frame, value, cycle + 3);
      send_frame(frame, 1, 1'b1, cycle + length + $urandom_range(25));
      core_rise(length);
      wait_results(earlier + 1);
      check_error_result(results[earlier], frame, value, 1'b0, 1'b1, "result after a core reset");
      tick($urandom_range(300, 1000));
      one_result(0);
      tick(1500);
    end
    judge_status(first, results.size(), LAST_FLAGS);
    polling = 1'b0;
  endtask

  // Configuration crossing
  typedef struct {
    real start;
    real finish;
    bit  two_chains;
  } frame_note_t;

  int     writes_left = 0;
  longint next_write = 0;
  bit     write_chains = 1'b1;

  initial forever begin
    ring_tick();
    if (writes_left > 0 && ring_cycle >= next_write && ring_queue.size() == 0) begin
      write_chains = !write_chains;
      send_message({1'b0, 1'b0, NODE, CONTROL}, {14'd0, write_chains, 1'b1}, 0);
      writes_left--;
      next_write = ring_cycle + $urandom_range(25, 60);
    end
  end

  task automatic test_config();
    frame_note_t frames [$];
    int          overlaps = 0;
    int          applied = 0;
    own("config_apply");
    own("config_before");
    ring_timed = 1'b1;
    ready_mode = READY_RANDOM;
    next_write = ring_cycle + 5;
    writes_left = 80;

    while (writes_left > 0 || ring_queue.size() > 0 || expected.size() > 0) begin
      logic [1:0]  frame = next_frame;
      logic [47:0] value = stamp_value();
      int          earlier = results.size();
      int          pick = $urandom_range(9);
      int          length = pick < 4 ? $urandom_range(1, 8) : pick < 8 ? $urandom_range(9, 64) : $urandom_range(65, 300);
      frame_note_t entry;
      next_frame++;
      send_stamp(frame, value, 0);
      send_frame(frame, length, 1'b1, cycle + $urandom_range(20));
      wait_results(earlier + 1);
      entry.start = est_taken[est_taken.size() - length].taken_at;
      entry.finish = est_taken[$].taken_at;
      entry.two_chains = !results[earlier].beats[2][ABSENT_BIT];
      if (!est_taken[est_taken.size() - length].beat.first) fail("config run: lost track of a frame's first beat");
      check_error_result(results[earlier], frame, value, 1'b0, entry.two_chains, "config run");
      frames.push_back(entry);
    end
    ready_mode = READY_HIGH;
    tick(100);

    foreach (frames[i]) begin
      int    k = -1;
      bit    now;
      bit    before_value;
      bit    later;
      real   gap;
      string where;
      foreach (control_writes[j]) if (control_writes[j].at < frames[i].start) k = j;
      now = k < 0 ? 1'b1 : control_writes[k].value[1];
      before_value = k < 1 ? 1'b1 : control_writes[k - 1].value[1];
      later = k + 1 < control_writes.size() && control_writes[k + 1].at <= frames[i].finish;
      gap = k < 0 ? 1.0e9 : frames[i].start - control_writes[k].at;
      where = $sformatf("frame from %0.3f to %0.3f ns, write %0d at %0.3f ns, TWO_CHAINS %0d", frames[i].start,
                        frames[i].finish, k, k < 0 ? 0.0 : control_writes[k].at, frames[i].two_chains);
      if (later) overlaps++;
      if (frames[i].two_chains == now) begin
        if (later) note("config_before", 0.0, where);
        if (k >= 0 && gap >= 200.0) applied++;
        count_event("config_apply");
      end else if (k >= 0 && gap < 200.0 && frames[i].two_chains == before_value) begin
        note("config_apply", gap, {where, ", previous value"});
      end else if (later) begin
        note("config_before", 1.0, {where, ", took a write accepted after its first beat"});
      end else begin
        note("config_apply", gap, {where, ", previous value"});
      end
    end
    $display("config: %0d frames, %0d writes, %0d frames spanning a write, %0d frames 200 ns or more after a write",
             frames.size(), control_writes.size(), overlaps, applied);
    if (overlaps < 10 || applied < 20) fail("config run: too few frames spanning a write or following one");
  endtask

  // Resets
  function automatic void note_found(string item, longint value, string where);
    if (value < 0) fail($sformatf("%s: not seen (%s)", item, where));
    else note(item, real'(value), where);
  endfunction

  task automatic core_trial(bit pending, int length);
    logic [1:0] frame = next_frame;
    longint     fall;
    longint     start = cycle;
    string      where;
    next_frame += 2'd1;
    if (pending) begin
      // the result's last beat waits with result_ready low
      ready_mode = READY_HOLD_LAST;
      send_stamp(frame, stamp_value(), 0);
      send_frame(frame, 1, 1'b1, cycle + 2);
      while (!(result_valid && result_last)) begin
        tick();
        if (cycle - start > 1000) begin
          fail("reset run: no result to hold");
          return;
        end
      end
      tick(2);
      send_frame(frame + 2'd1, 3, 1'b0, 0);
    end else begin
      send_frame(frame, 3000, 1'b0, cycle + 2);
      tick(20);
    end
    core_fall(reset_phase(), 1'b1);
    fall = core_window.fall;
    send_stamp(frame + 2'd2, stamp_value(), fall + $urandom_range(1, 4));
    send_stamp(frame + 2'd3, stamp_value(), 0);
    if (pending) begin
      // result_ready high from the third edge, when the port must already be closed
      while (cycle < fall + 2) tick();
      ready_mode = READY_HIGH;
    end
    core_rise(length);
    while (core_window.active) tick();
    where = choose(pending, "core reset with a result waiting", "core reset inside a frame");
    where = $sformatf("%s, fall after edge %0d, %0d cycles", where, fall, length);
    note("reset_close_core", real'(core_window.port_last > core_window.take_last ? core_window.port_last : core_window.take_last), where);
    note_found("reset_open_core", core_window.open_first, where);
    note_found("reset_first_core", core_window.first_take, where);
    note_found("reset_logic_core", core_window.logic_reset, {where, ", reset seen by the logic"});
    note_found("reset_logic_core", core_window.logic_release, {where, ", release seen by the logic"});
    if (pending) note_found("reset_logic_core", core_window.marker_low - 1, {where, ", result_last cleared"});
    if (core_window.ready_at < 0.0) fail($sformatf("est_ready_reset: est_ready never rose (%s)", where));
    else note("est_ready_reset", core_window.ready_at - core_window.rise_at, where);
    clean_reset();
  endtask

  task automatic ring_trial(bit pending, int length);
    longint fall;
    longint start = ring_cycle;
    string  where;
    ring_stall = 1'b0;
    if (pending) begin
      // another node's message waits in the output register
      ring_hold = 1'b1;
      send_message({1'b0, 1'b0, 6'h11, 8'h01}, 16'h1234, 0);
      while (!(ring_out_valid && ring_out_first)) begin
        ring_tick();
        if (ring_cycle - start > 100) begin
          fail("reset run: no ring beat to hold");
          return;
        end
      end
    end else begin
      // headers only, each replacing the one before
      ring_hold = 1'b0;
      for (int i = 0; i < 60; i++) ring_queue.push_back('{first: 1'b1, data: {1'b0, 1'b0, NODE, CONTROL}, not_before: 0});
      ring_tick(5);
    end
    ring_fall(reset_phase());
    fall = ring_window.fall;
    if (pending) begin
      for (int i = 0; i < 30; i++) ring_queue.push_back('{first: 1'b1, data: {1'b0, 1'b0, NODE, CONTROL}, not_before: fall + 1});
      while (ring_cycle < fall + 2) ring_tick();
      ring_hold = 1'b0;
    end
    ring_rise(length);
    while (ring_window.active) ring_tick();
    where = choose(pending, "ring reset with a beat waiting", "ring reset with beats coming in");
    where = $sformatf("%s, fall after ring edge %0d, %0d cycles", where, fall, length);
    note("reset_close_ring", real'(ring_window.port_last > ring_window.take_last ? ring_window.port_last : ring_window.take_last), where);
    note_found("reset_open_ring", ring_window.open_first, where);
    note_found("reset_first_ring", ring_window.first_take, where);
    note_found("reset_logic_ring", ring_window.logic_reset, {where, ", reset seen by the logic"});
    note_found("reset_logic_ring", ring_window.logic_release, {where, ", release seen by the logic"});
    if (pending) note_found("reset_logic_ring", ring_window.marker_low - 1, {where, ", ring_out_first cleared"});
    ring_queue.delete();
    ring_hold = 1'b0;
    ring_fall(reset_phase());
    ring_rise(3);
    ring_tick(10);
  endtask

  // Both resets, released in either order once both have acted, or a ring reset that starts
  // while the core waits for its first configuration
  task automatic both_trial(int order);
    real   later;
    real   spacing = $urandom_range(150);
    string where;
    core_fall(reset_phase());
    if (order < 2) begin
      ring_fall(reset_phase());
      ring_tick(5);
    end
    case (order)
      0: begin
        ring_rise(0);
        #(spacing);
        core_rise(0);
      end
      1: begin
        core_rise(0);
        #(spacing);
        ring_rise(0);
      end
      default: begin
        core_rise(3);
        #(spacing / 4.0);
        ring_fall(0.05 + 0.9 * $urandom_range(100) / 100.0);
        ring_rise(3 + $urandom_range(3));
      end
    endcase
    later = core_window.rise_at > ring_window.rise_at ? core_window.rise_at : ring_window.rise_at;
    while (core_window.active || ring_window.active) tick();
    case (order)
      0: where = $sformatf("both resets, ring released first, %0.0f ns apart", spacing);
      1: where = $sformatf("both resets, core released first, %0.0f ns apart", spacing);
      default: where = $sformatf("ring reset %0.0f ns after the core's, during its first configuration request", spacing / 4.0);
    endcase
    note_found("reset_open_core", core_window.open_first, where);
    note_found("reset_open_ring", ring_window.open_first, where);
    if (core_window.ready_at < 0.0) fail($sformatf("est_ready_reset: est_ready never rose (%s)", where));
    else note("est_ready_reset", core_window.ready_at - later, where);
    tick(10);
  endtask

  task automatic test_resets();
    own("reset_close_core");
    own("reset_close_ring");
    own("reset_logic_core");
    own("reset_logic_ring");
    own("reset_open_core");
    own("reset_open_ring");
    own("reset_first_core");
    own("reset_first_ring");
    own("est_ready_reset");
    for (int trial = 0; trial < 24; trial++) core_trial(trial % 2 == 1, 3 + trial / 2 % 4 * 2);
    for (int trial = 0; trial < 24; trial++) ring_trial(trial % 2 == 1, 3 + trial / 2 % 4 * 2);
    for (int trial = 0; trial < 12; trial++) both_trial(trial % 3);
  endtask


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("frames=%s", frame_kind));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_period=%f", ring_period));
    void'($value$plusargs("time_limit=%f", time_limit));
    void'($urandom(seed));

    define_item("est_ready_closed", "edges", 1'b0, 0.0, 1'b1, 0.0);
    define_item("est_ready_reopen", "edges", 1'b1, 1.0, 1'b1, 3.0);
    define_item("est_ready_reset", "ns", 1'b0, 0.0, 1'b1, 200.0);
    define_item("framing_result", "edges", 1'b1, 17.0, 1'b1, 17.0);
    define_item("result_hold", "changes", 1'b0, 0.0, 1'b1, 0.0);
    define_item("result_next_beat", "edges", 1'b1, 1.0, 1'b1, 1.0);
    define_item("ts_discard_ready", "edges", 1'b0, 0.0, 1'b1, 2.0);
    define_item("ts_cut_ready", "edges", 1'b0, 0.0, 1'b1, 3.0);
    define_item("ts_wait_start", "edges", 1'b1, 0.0, 1'b1, 0.0);
    define_item("ts_wait_length", "edges", 1'b1, real'(WAIT_EDGES), 1'b1, real'(WAIT_EDGES));
    define_item("ts_wait_last_edge", "edges", 1'b1, -7.0, 1'b0, 0.0);
    define_item("ts_recut_discarded", "edges", 1'b0, 0.0, 1'b1, -1.0);
    define_item("ts_recut_kept", "edges", 1'b1, 0.0, 1'b0, 0.0);
    define_item("ts_limit_discarded", "edges", 1'b0, 0.0, 1'b1, -1.0);
    define_item("ts_limit_kept", "edges", 1'b1, 0.0, 1'b0, 0.0);
    define_item("ring_header", "ring_edges", 1'b1, 1.0, 1'b1, 1.0);
    define_item("ring_data", "ring_edges", 1'b1, 1.0, 1'b1, 2.0);
    define_item("status_bound", "ns", 1'b0, 0.0, 1'b1, 100.0);
    define_item("status_idle", "ns", 1'b0, 0.0, 1'b1, 40.0);
    define_item("status_reset", "ns", 1'b0, 0.0, 1'b1, 100.0);
    define_item("config_apply", "ns", 1'b0, 0.0, 1'b1, 200.0, 1'b1);
    define_item("config_before", "frames", 1'b0, 0.0, 1'b1, 0.0);
    define_item("reset_close_core", "edges", 1'b0, 0.0, 1'b1, 2.0);
    define_item("reset_close_ring", "ring_edges", 1'b0, 0.0, 1'b1, 2.0);
    define_item("reset_logic_core", "edges", 1'b1, 4.0, 1'b1, 4.0);
    define_item("reset_logic_ring", "ring_edges", 1'b1, 4.0, 1'b1, 4.0);
    define_item("reset_open_core", "edges", 1'b1, 7.0, 1'b0, 0.0);
    define_item("reset_open_ring", "ring_edges", 1'b1, 7.0, 1'b0, 0.0);
    define_item("reset_first_core", "edges", 1'b1, 7.0, 1'b1, 7.0);
    define_item("reset_first_ring", "ring_edges", 1'b1, 7.0, 1'b1, 7.0);

    $display("run %s, ring clock %0.3f ns from %0.3f ns, seed %0d", test_name, ring_period, ring_offset, seed);
    power_up();
    case (test_name)
      "est_ready": test_est_ready();
      "ts_ready": test_ts_ready();
      "ts_wait": test_ts_wait(frame_kind == "measured");
      "ts_windows": test_ts_windows();
      "ring": test_ring();
      "status": test_status();
      "config": test_config();
      "resets": test_resets();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(time_limit);
    fail($sformatf("time limit of %0.0f ns reached", time_limit));
    finish_run();
  end

endmodule
