// ring_node with control_registers against a message-level model. The model
// applies each accepted beat at the edge where it is accepted, so register
// writes, read sampling and the register access pulses are checked exactly.
module tb_ring_node;

  localparam logic [5:0] NODE = 6'h05;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        rst;
  logic        port_close;

  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [15:0] ring_in_data;
  logic        ring_in_first;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [15:0] ring_out_data;
  logic        ring_out_first;

  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic        reg_read;
  logic [15:0] reg_read_data;

  logic        cfg_two_segments;
  logic        cfg_two_chains;
  logic [15:0] cfg_noise_factor;
  logic [15:0] cfg_peak_factor;
  logic [10:0] cfg_window_start;

  logic        status_load;
  logic [15:0] status_frame_count;
  logic [15:0] status_last_flags;
  logic [15:0] status_discard_count;

  always #5 ring_clk = ~ring_clk;

  reset_synchronizer u_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (1'b0),
    .rst        (rst),
    .port_close (port_close)
  );

  ring_node #(
    .NODE (NODE)
  ) dut (
    .ring_clk       (ring_clk),
    .rst            (rst),
    .port_close     (port_close),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read       (reg_read),
    .reg_read_data  (reg_read_data)
  );

  control_registers #(
    .BUTTERFLIES (2)
  ) u_registers (
    .ring_clk             (ring_clk),
    .rst                  (rst),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read             (reg_read),
    .reg_read_data        (reg_read_data),
    .cfg_two_segments     (cfg_two_segments),
    .cfg_two_chains       (cfg_two_chains),
    .cfg_noise_factor     (cfg_noise_factor),
    .cfg_peak_factor      (cfg_peak_factor),
    .cfg_window_start     (cfg_window_start),
    .status_load          (status_load),
    .status_frame_count   (status_frame_count),
    .status_last_flags    (status_last_flags),
    .status_discard_count (status_discard_count)
  );

  // beats are {first, data}
  logic [16:0] stimulus [$];
  logic [16:0] expected [$];

  // model registers
  logic [1:0]  model_control;
  logic [15:0] model_noise;
  logic [15:0] model_peak;
  logic [10:0] model_window;
  logic [15:0] model_frame;
  logic [15:0] model_flags;
  logic [15:0] model_discard;
  logic        hold_valid;
  logic [15:0] hold_header;

  int errors;
  int cycles;
  int beats_in;
  int beats_out;
  int served_reads;
  int served_writes;
  int passed_messages;
  int discarded_beats;
  int reset_count;
  int status_loads;
  int throughput_cycles;

  logic        throughput_phase;
  logic        output_open;
  logic        in_taken;
  logic        allow_resets;
  logic        stalled;
  logic [16:0] stalled_beat;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  task automatic model_reset();
    model_control = 2'b11;
    model_noise = 16'h0640;
    model_peak = 16'h1000;
    model_window = 11'h300;
    model_frame = 16'd0;
    model_flags = 16'd0;
    model_discard = 16'd0;
    hold_valid = 1'b0;
    expected.delete();
  endtask

  function automatic logic [15:0] model_read(input logic [7:0] address);
    case (address)
      8'h00: return 16'h5746;
      8'h01: return {14'd0, model_control};
      8'h02: return model_noise;
      8'h03: return model_peak;
      8'h04: return {5'd0, model_window};
      8'h05: return 16'd2;
      8'h08: return model_frame;
      8'h09: return model_flags;
      8'h0A: return model_discard;
      default: return 16'd0;
    endcase
  endfunction

  task automatic model_write(input logic [7:0] address, input logic [15:0] value);
    case (address)
      8'h01: model_control = value[1:0];
      8'h02: model_noise = value;
      8'h03: model_peak = value;
      8'h04: model_window = value[10:0];
      default: begin
      end
    endcase
  endtask

  // message generator
  function automatic logic [7:0] random_address();
    case ($urandom_range(5))
      0: return 8'($urandom());
      1: return 8'($urandom_range(15)) | 8'h80;
      default: return 8'($urandom_range(11));
    endcase
  endfunction

  function automatic logic [5:0] random_node();
    logic [5:0] node;
    if ($urandom_range(1) == 0) begin
      return NODE;
    end
    node = 6'($urandom());
    return node;
  endfunction

  task automatic add_message(input logic proper_only);
    logic [15:0] header;
    int kind;
    kind = proper_only ? $urandom_range(9) : $urandom_range(13);
    header = {1'($urandom_range(1)), 1'b0, random_node(), random_address()};
    if (kind == 9) begin
      header[14] = 1'b1;
    end
    if (kind <= 9) begin
      stimulus.push_back({1'b1, header});
      stimulus.push_back({1'b0, 16'($urandom())});
    end else if (kind <= 11) begin
      stimulus.push_back({1'b0, 16'($urandom())});
    end else begin
      stimulus.push_back({1'b1, header});
    end
  endtask

  // checks after each edge
  task automatic check_state();
    if (cfg_two_segments !== model_control[0] || cfg_two_chains !== model_control[1]) begin
      fail($sformatf("CONTROL %b%b, model %b", cfg_two_chains, cfg_two_segments, model_control));
    end
    if (cfg_noise_factor !== model_noise) begin
      fail($sformatf("NOISE_FACTOR %h, model %h", cfg_noise_factor, model_noise));
    end
    if (cfg_peak_factor !== model_peak) begin
      fail($sformatf("PEAK_FACTOR %h, model %h", cfg_peak_factor, model_peak));
    end
    if (cfg_window_start !== model_window) begin
      fail($sformatf("WINDOW_START %h, model %h", cfg_window_start, model_window));
    end
    if (stalled && !port_close && !rst) begin
      if (!ring_out_valid || {ring_out_first, ring_out_data} !== stalled_beat) begin
        fail("output changed while stalled");
      end
    end
  endtask

  task automatic drive();
    if (!ring_in_valid || in_taken) begin
      if (stimulus.size() != 0 && (throughput_phase || $urandom_range(3) != 0)) begin
        ring_in_valid = 1'b1;
        {ring_in_first, ring_in_data} = stimulus[0];
      end else begin
        ring_in_valid = 1'b0;
        {ring_in_first, ring_in_data} = 17'($urandom());
      end
    end
    ring_out_ready = output_open ? 1'b1 : ($urandom_range(2) != 0);
    status_load = ($urandom_range(15) == 0);
    status_frame_count = 16'($urandom());
    status_last_flags = 16'($urandom());
    status_discard_count = 16'($urandom());
  endtask

  // transfers at the coming edge
  task automatic evaluate();
    logic in_accept;
    logic out_take;
    logic expect_write;
    logic expect_read;
    in_accept = ring_in_valid & ring_in_ready;
    out_take = ring_out_valid & ring_out_ready;
    expect_write = 1'b0;
    expect_read = 1'b0;

    if (port_close && (ring_in_ready || ring_out_valid)) begin
      fail("port open while port_close is high");
    end
    if (throughput_phase && !port_close && !ring_in_ready) begin
      fail("ring_in_ready low in the throughput phase");
    end
    if (throughput_phase) begin
      throughput_cycles++;
    end

    if (out_take) begin
      beats_out++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat %b %h", ring_out_first, ring_out_data));
      end else begin
        if ({ring_out_first, ring_out_data} !== expected[0]) begin
          fail($sformatf("beat %b %h, expected %b %h", ring_out_first, ring_out_data, expected[0][16], expected[0][15:0]));
        end
        void'(expected.pop_front());
      end
    end
    stalled = ring_out_valid & ~ring_out_ready;
    stalled_beat = {ring_out_first, ring_out_data};

    in_taken = in_accept;
    if (in_accept) begin
      void'(stimulus.pop_front());
      beats_in++;
    end

    if (rst) begin
      if (in_accept) begin
        fail("beat accepted during reset");
      end
      model_reset();
    end else begin
      if (in_accept && ring_in_first) begin
        if (hold_valid) begin
          discarded_beats++;
        end
        hold_valid = 1'b1;
        hold_header = ring_in_data;
      end else if (in_accept) begin
        if (hold_valid) begin
          logic        serve;
          logic [15:0] header_out;
          logic [15:0] data_out;
          serve = !hold_header[14] && hold_header[13:8] == NODE;
          header_out = hold_header;
          data_out = ring_in_data;
          if (serve) begin
            header_out[14] = 1'b1;
            if (hold_header[15]) begin
              data_out = model_read(hold_header[7:0]);
              expect_read = 1'b1;
              served_reads++;
            end else begin
              model_write(hold_header[7:0], ring_in_data);
              expect_write = 1'b1;
              served_writes++;
            end
          end else begin
            passed_messages++;
          end
          expected.push_back({1'b1, header_out});
          expected.push_back({1'b0, data_out});
          hold_valid = 1'b0;
        end else begin
          discarded_beats++;
        end
      end
      if (status_load) begin
        model_frame = status_frame_count;
        model_flags = status_last_flags;
        model_discard = status_discard_count;
        status_loads++;
      end
    end

    if (reg_write !== expect_write || reg_read !== expect_read) begin
      fail($sformatf("reg_write %b reg_read %b, expected %b %b", reg_write, reg_read, expect_write, expect_read));
    end
    if (expect_write && (reg_address !== hold_header[7:0] || reg_write_data !== ring_in_data)) begin
      fail("write address or data wrong");
    end
  endtask

  task automatic run(input int count);
    repeat (count) begin
      @(negedge ring_clk);
      check_state();
      drive();
      #1;
      evaluate();
      cycles++;
    end
  endtask

  // ring reset pulses at odd times
  initial begin
    ring_rst_n = 1'b0;
    #53.3;
    ring_rst_n = 1'b1;
    forever begin
      #($urandom_range(5000, 300) * 1.13);
      if (allow_resets) begin
        ring_rst_n = 1'b0;
        reset_count++;
        #($urandom_range(60, 2) * 0.97);
        ring_rst_n = 1'b1;
      end
    end
  end

  initial begin
    errors = 0;
    cycles = 0;
    beats_in = 0;
    beats_out = 0;
    served_reads = 0;
    served_writes = 0;
    passed_messages = 0;
    discarded_beats = 0;
    reset_count = 0;
    status_loads = 0;
    throughput_cycles = 0;
    throughput_phase = 1'b0;
    output_open = 1'b0;
    in_taken = 1'b0;
    allow_resets = 1'b0;
    stalled = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 16'd0;
    ring_out_ready = 1'b0;
    status_load = 1'b0;
    model_reset();
    repeat (12) @(negedge ring_clk);

    // random traffic with stalls, resets and malformed messages
    allow_resets = 1'b1;
    for (int block = 0; block < 200; block++) begin
      while (stimulus.size() < 200) begin
        add_message(1'b0);
      end
      run(200);
    end
    allow_resets = 1'b0;
    while (stimulus.size() != 0) begin
      run(1);
    end
    output_open = 1'b1;
    run(40);

    // back-to-back messages at full rate
    repeat (500) begin
      add_message(1'b1);
    end
    throughput_phase = 1'b1;
    run(600);
    throughput_phase = 1'b0;
    while (stimulus.size() != 0) begin
      run(1);
    end
    run(20);
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never left the node", expected.size()));
    end

    if (served_reads < 1000 || served_writes < 1000 || passed_messages < 1000 || discarded_beats < 500 || reset_count < 5 || throughput_cycles < 500) begin
      fail("too little traffic of some kind");
    end
    $display("ring_node: %0d cycles, %0d beats in, %0d out, %0d reads, %0d writes, %0d passed, %0d discarded, %0d status loads, %0d resets, %0d errors",
             cycles, beats_in, beats_out, served_reads, served_writes, passed_messages, discarded_beats, status_loads, reset_count, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
