// Unit bench of estimate_ingress against the framing rules and the ING contents
module tb_estimate_ingress;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic         port_close = 1'b0;
  logic         est_valid = 1'b0;
  logic         est_ready;
  logic [63:0]  est_data = '0;
  logic         est_first = 1'b0;
  logic         est_last = 1'b0;
  logic [1:0]   est_frame = '0;
  logic         est_closes = 1'b0;
  logic         config_valid = 1'b0;
  logic         two_segments = 1'b0;
  logic         release_frame;
  logic         frame_start;
  logic         frame_end;
  logic         frame_error;
  logic [1:0]   frame_number;
  logic         discard;
  logic         ing_enable;
  logic         ing_write;
  logic [7:0]   ing_address;
  logic [127:0] ing0_write_data;
  logic [127:0] ing1_write_data;

  estimate_ingress dut (
    .clk            (clk),
    .rst            (rst),
    .port_close     (port_close),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_first      (est_first),
    .est_last       (est_last),
    .est_frame      (est_frame),
    .config_valid   (config_valid),
    .two_segments   (two_segments),
    .release_frame  (release_frame),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .frame_error    (frame_error),
    .frame_number   (frame_number),
    .discard        (discard),
    .ing_enable     (ing_enable),
    .ing_write      (ing_write),
    .ing_address    (ing_address),
    .ing0_write_data(ing0_write_data),
    .ing1_write_data(ing1_write_data)
  );

  sram_256x128 u_ing0 (
    .clk       (clk),
    .rst       (rst),
    .enable    (ing_enable),
    .write     (ing_write),
    .address   (ing_address),
    .write_data(ing0_write_data),
    .read_data ()
  );

  sram_256x128 u_ing1 (
    .clk       (clk),
    .rst       (rst),
    .enable    (ing_enable),
    .write     (ing_write),
    .address   (ing_address),
    .write_data(ing1_write_data),
    .read_data ()
  );

  logic [79:0]  beats [16384];
  logic [7:0]   tokens [1024];
  logic [127:0] snapshots [16384];
  int           beat_count;
  int           token_count;
  int           snapshot_count;
  string        beat_path;
  string        token_path;
  string        snapshot_path;
  int           errors = 0;

  // Acceptance, seen by the driver at the next falling edge
  logic accepted = 1'b0;
  logic config_settled = 1'b0;
  logic reset_settled = 1'b0;
  logic expect_closed = 1'b0;
  int   accepted_beats = 0;

  always @(posedge clk) begin
    accepted <= est_valid && est_ready;
    config_settled <= config_valid;
    reset_settled <= !rst;
    if (est_valid && est_ready) begin
      accepted_beats <= accepted_beats + 1;
    end
    if (rst) begin
      expect_closed <= 1'b0;
    end else if (est_valid && est_ready && est_closes) begin
      expect_closed <= 1'b1;
    end else if (release_frame) begin
      expect_closed <= 1'b0;
    end
  end

  // Ready rule
  always @(posedge clk) begin
    if (port_close || !config_settled || !reset_settled) begin
      if (est_ready) begin
        $display("FAIL est_ready high with port_close, in reset or before the configuration");
        errors++;
      end
    end else if (config_valid && est_ready != !expect_closed) begin
      $display("FAIL est_ready %b, expected %b, after %0d beats", est_ready, !expect_closed,
               accepted_beats);
      errors++;
    end
  end

  // Release some cycles after the end of each frame
  int release_countdown = 0;

  assign release_frame = release_countdown == 1;

  always @(posedge clk) begin
    if (!rst && frame_end) begin
      release_countdown <= 6 + $urandom_range(10);
    end else if (release_countdown > 0) begin
      release_countdown <= release_countdown - 1;
    end
  end

  // Frame events and ING contents
  int token_index = 0;
  int snapshot_index = 0;
  int snapshot_countdown = 0;
  int extra_tokens [$];

  always @(posedge clk) begin
    if (!rst && (frame_start || frame_end || discard || frame_error)) begin
      logic [7:0] token;
      logic [7:0] wanted;
      token = {2'b00, frame_start ? frame_number : 2'b00, discard, frame_start, frame_end,
               frame_error};
      if (token_index < token_count) begin
        wanted = tokens[token_index];
      end else if (extra_tokens.size() > 0) begin
        wanted = 8'(extra_tokens.pop_front());
      end else begin
        wanted = 8'hff;
      end
      if (token != wanted) begin
        $display("FAIL event %0d after %0d beats: %h, expected %h", token_index, accepted_beats,
                 token, wanted);
        errors++;
      end
      if (frame_error && !frame_end) begin
        $display("FAIL frame_error without frame_end");
        errors++;
      end
      token_index++;
    end
    if (!rst && frame_end && snapshot_index < snapshot_count) begin
      snapshot_countdown <= 4;
    end else if (snapshot_countdown > 0) begin
      snapshot_countdown <= snapshot_countdown - 1;
    end
    if (snapshot_countdown == 1) begin
      for (int row = 0; row < 256; row++) begin
        if (u_ing0.u_macro.mem[row] != snapshots[512 * snapshot_index + row]
            || u_ing1.u_macro.mem[row] != snapshots[512 * snapshot_index + 256 + row]) begin
          if (errors < 20) begin
            $display("FAIL ING after frame end %0d, word %0d: %h %h, expected %h %h", snapshot_index,
                     row, u_ing0.u_macro.mem[row], u_ing1.u_macro.mem[row], snapshots[512 * snapshot_index + row],
                     snapshots[512 * snapshot_index + 256 + row]);
          end
          errors++;
        end
      end
      snapshot_index++;
    end
  end

  // Driver
  task automatic present(input int index);
    est_valid = 1'b1;
    est_data = beats[index][63:0];
    est_frame = beats[index][65:64];
    est_closes = beats[index][68];
    est_last = beats[index][69];
    est_first = beats[index][70];
    two_segments = beats[index][71];
  endtask

  task automatic present_loose(input logic first);
    est_valid = 1'b1;
    est_data = 64'h0123456789abcdef;
    est_frame = 2'd1;
    est_closes = 1'b0;
    est_last = 1'b0;
    est_first = first;
  endtask

  task automatic wait_accepted();
    do begin
      @(negedge clk);
    end while (!accepted);
    est_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("beats=%d", beat_count) || !$value$plusargs("events=%d", token_count)
        || !$value$plusargs("snapshots=%d", snapshot_count)
        || !$value$plusargs("beat_file=%s", beat_path)
        || !$value$plusargs("event_file=%s", token_path)
        || !$value$plusargs("snapshot_file=%s", snapshot_path)) begin
      $fatal(1, "FAIL missing plusargs");
    end
    $readmemh(beat_path, beats);
    $readmemh(token_path, tokens);
    $readmemh(snapshot_path, snapshots);
    for (int row = 0; row < 256; row++) begin
      u_ing0.u_macro.mem[row] = '0;
      u_ing1.u_macro.mem[row] = '0;
    end

    // No configuration yet, the port stays closed
    repeat (4) @(negedge clk);
    rst = 1'b0;
    present(0);
    repeat (10) @(negedge clk);
    if (accepted_beats != 0) begin
      $display("FAIL a beat was taken before the configuration");
      errors++;
    end
    est_valid = 1'b0;
    config_valid = 1'b1;

    // The stream, with gaps
    for (int index = 0; index < beat_count; index++) begin
      repeat (int'(beats[index][79:72])) @(negedge clk);
      present(index);
      wait_accepted();
    end
    repeat (40) @(negedge clk);
    if (token_index != token_count || snapshot_index != snapshot_count) begin
      $display("FAIL %0d of %0d events, %0d of %0d frame ends", token_index, token_count,
               snapshot_index, snapshot_count);
      errors++;
    end

    // A frame cut by a reset, then a beat without est_first is discarded
    extra_tokens.push_back(8'h14);
    extra_tokens.push_back(8'h08);
    present_loose(1'b1);
    wait_accepted();
    repeat (3) @(negedge clk);
    present_loose(1'b0);
    port_close = 1'b1;
    @(negedge clk);
    if (accepted) begin
      $display("FAIL beat taken while port_close was high");
      errors++;
    end
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    port_close = 1'b0;
    wait_accepted();
    repeat (5) @(negedge clk);
    if (extra_tokens.size() != 0 || token_index != token_count + 2) begin
      $display("FAIL events after the reset: %0d left", extra_tokens.size());
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL ingress: %0d errors", errors);
    end
    $display("PASS ingress: %0d beats, %0d events, %0d frame ends", accepted_beats, token_index,
             snapshot_index);
    $finish;
  end

endmodule
