// Runs the 11 stages of the in-place transform over the two SRAM sets. Each
// stage reads its 256 word pairs from one set, one pair every 4 / BUTTERFLIES
// cycles, and writes the results to the same rows of the other set a fixed
// number of cycles later. A token per cycle walks down a shift register beside
// the data and tells the crossbar, the twiddle tables and the write port when
// their part of the pair is due. A stage starts reading only in the cycle after
// the last write of the stage before it has been presented.
module fft_sequencer #(
  parameter int BUTTERFLIES = 2
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  output logic         done,

  output logic         xa0_enable,
  output logic         xa0_write,
  output logic [7:0]   xa0_address,
  output logic [127:0] xa0_write_data,
  input  logic [127:0] xa0_read_data,

  output logic         xa1_enable,
  output logic         xa1_write,
  output logic [7:0]   xa1_address,
  output logic [127:0] xa1_write_data,
  input  logic [127:0] xa1_read_data,

  output logic         xb0_enable,
  output logic         xb0_write,
  output logic [7:0]   xb0_address,
  output logic [127:0] xb0_write_data,
  input  logic [127:0] xb0_read_data,

  output logic         xb1_enable,
  output logic         xb1_write,
  output logic [7:0]   xb1_address,
  output logic [127:0] xb1_write_data,
  input  logic [127:0] xb1_read_data
);

  localparam int GROUPS = 4 / BUTTERFLIES;
  localparam int LAST_GROUP = GROUPS - 1;

  // Token stages, counted from the cycle the read request is presented. The
  // read data arrives three cycles later and is selected into the butterflies
  // a cycle after that, which return the results five cycles later. The
  // twiddle tables take three cycles and the butterflies want the twiddle one
  // cycle after the operands.
  localparam int EXPONENT_STAGE = 2;
  localparam int CAPTURE_STAGE = 3;
  localparam int SELECT_STAGE = 4;
  localparam int PLACE_STAGE = 9;

  localparam int WRITE_LIMIT = 14;

  // First word of a pair: the pair number with a zero inserted at the span bit
  function automatic logic [8:0] first_word(input logic [7:0] pair, input logic [3:0] stage);
    logic [7:0] low_mask;
    low_mask = 8'hff >> stage;
    return {pair & ~low_mask, 1'b0} | {1'b0, pair & low_mask};
  endfunction

  // Rows of the pair in banks 1 and 0. The second word sets the span bit.
  function automatic logic [15:0] bank_rows(input logic [7:0] pair, input logic [3:0] stage);
    logic [8:0] word;
    logic [7:0] first_row;
    logic [7:0] second_row;
    word = first_word(pair, stage);
    first_row = word[8:1];
    second_row = 8'((word | ({1'b0, 8'hff >> stage} + 9'd1)) >> 1);
    return ^word ? {first_row, second_row} : {second_row, first_row};
  endfunction

  logic       busy;
  logic       reading;
  logic [3:0] stage;
  logic [3:0] span_two;
  logic       span_one;
  logic [7:0] read_pair;
  logic [1:0] group;
  logic [7:0] write_pair;

  logic       launch;
  logic       active;
  logic       read_issue;
  logic       last_read;
  logic       write_issue;
  logic       stage_end;
  logic       read_swap;
  logic [7:0] read_row [2];
  logic [7:0] write_row [2];

  // Copies of the stage parity and the capture and place controls, each
  // driving the muxes of one SRAM or one slice of a word (see the copies)
  localparam int SLICES = 8;
  localparam int READ_SLICES = 16;

  logic [3:0]              request_odd;
  logic [1:0][READ_SLICES-1:0] read_odd;
  logic [1:0][SLICES-1:0]  capture_load;
  logic [1:0][SLICES-1:0]  capture_swap;
  logic [1:0][3:0]         place_lane;
  logic [1:0][127:0]       bank_read_data;

  logic [PLACE_STAGE:0]      token_valid;
  logic [PLACE_STAGE:0][1:0] token_group;
  logic [PLACE_STAGE:0]      token_swap;
  logic [EXPONENT_STAGE:0][7:0] token_pair;

  logic [127:0]                 bank0_write_data;
  logic [127:0]                 bank1_write_data;
  logic [BUTTERFLIES-1:0][31:0] operand_a;
  logic [BUTTERFLIES-1:0][31:0] operand_b;
  logic [BUTTERFLIES-1:0][31:0] result_top;
  logic [BUTTERFLIES-1:0][31:0] result_bottom;

  // read side
  assign launch = start && !busy;
  assign active = reading || launch;
  assign read_issue = active && group == 2'd0;
  assign last_read = active && group == 2'(LAST_GROUP) && read_pair == 8'd255;
  assign read_swap = ^first_word(read_pair, stage);
  assign {read_row[1], read_row[0]} = bank_rows(read_pair, stage);

  // write side
  assign write_issue = token_valid[PLACE_STAGE] && token_group[PLACE_STAGE] == 2'(LAST_GROUP);
  assign stage_end = write_issue && write_pair == 8'd255;
  assign {write_row[1], write_row[0]} = bank_rows(write_pair, stage);

  // stage and pair counters
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      stage <= 4'd0;
      span_one <= 1'b0;
      read_pair <= 8'd0;
      group <= 2'd0;
      write_pair <= 8'd0;
      done <= 1'b0;
    end else begin
      done <= stage_end && stage == 4'd10;

      if (launch) begin
        busy <= 1'b1;
        reading <= 1'b1;
      end

      if (active) begin
        group <= group == 2'(LAST_GROUP) ? 2'd0 : group + 2'd1;
        if (group == 2'(LAST_GROUP)) begin
          read_pair <= read_pair + 8'd1;
        end
      end

      if (last_read) begin
        reading <= 1'b0;
      end

      if (write_issue) begin
        write_pair <= write_pair + 8'd1;
      end

      if (stage_end) begin
        if (stage == 4'd10) begin
          busy <= 1'b0;
          stage <= 4'd0;
          span_one <= 1'b0;
        end else begin
          reading <= 1'b1;
          stage <= stage + 4'd1;
          span_one <= stage == 4'd9;
        end
      end
    end
  end

  // tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[PLACE_STAGE-1:0], active};
    end
  end

  always_ff @(posedge clk) begin
    token_group <= {token_group[PLACE_STAGE-1:0], group};
    token_swap <= {token_swap[PLACE_STAGE-1:0], read_swap};
    token_pair <= {token_pair[EXPONENT_STAGE-1:0], read_pair};
  end

  // Register copies
  // Each copy takes the same value at the same edge as the register it
  // stands for, so that no single flop drives the muxes of every SRAM or of
  // all 256 bits of read data. Synthesis merges equal flops unless each sits
  // alone in a process marked keep, hence one process per copy.
  for (genvar copy = 0; copy < 4; copy++) begin : request_copies
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        request_odd[copy] <= 1'b0;
      end else if (stage_end) begin
        request_odd[copy] <= stage != 4'd10 && !stage[0];
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        span_two[copy] <= 1'b0;
      end else if (stage_end && stage != 4'd10) begin
        span_two[copy] <= stage == 4'd8;
      end
    end
  end

  for (genvar copy = 0; copy < 2 * READ_SLICES; copy++) begin : read_copies
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        read_odd[copy / READ_SLICES][copy % READ_SLICES] <= 1'b0;
      end else if (stage_end) begin
        read_odd[copy / READ_SLICES][copy % READ_SLICES] <= stage != 4'd10 && !stage[0];
      end
    end
  end

  for (genvar copy = 0; copy < 2 * SLICES; copy++) begin : capture_copies
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        capture_load[copy / SLICES][copy % SLICES] <= 1'b0;
      end else begin
        capture_load[copy / SLICES][copy % SLICES] <= token_valid[CAPTURE_STAGE-1] && token_group[CAPTURE_STAGE-1] == 2'd0;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      capture_swap[copy / SLICES][copy % SLICES] <= token_swap[CAPTURE_STAGE-1];
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : place_copies
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        place_lane[copy / 4][copy % 4] <= 1'b0;
      end else begin
        place_lane[copy / 4][copy % 4] <= token_valid[PLACE_STAGE-1];
      end
    end
  end

  // SRAM requests, reads from set A in even stages
  always_ff @(posedge clk) begin
    if (rst) begin
      xa0_enable <= 1'b0;
      xa1_enable <= 1'b0;
      xb0_enable <= 1'b0;
      xb1_enable <= 1'b0;
      xa0_write <= 1'b0;
      xa1_write <= 1'b0;
      xb0_write <= 1'b0;
      xb1_write <= 1'b0;
    end else begin
      xa0_enable <= request_odd[0] ? write_issue : read_issue;
      xa1_enable <= request_odd[1] ? write_issue : read_issue;
      xb0_enable <= request_odd[2] ? read_issue : write_issue;
      xb1_enable <= request_odd[3] ? read_issue : write_issue;
      xa0_write <= request_odd[0] && write_issue;
      xa1_write <= request_odd[1] && write_issue;
      xb0_write <= !request_odd[2] && write_issue;
      xb1_write <= !request_odd[3] && write_issue;
    end
  end

  always_ff @(posedge clk) begin
    xa0_address <= request_odd[0] ? write_row[0] : read_row[0];
    xa1_address <= request_odd[1] ? write_row[1] : read_row[1];
    xb0_address <= request_odd[2] ? read_row[0] : write_row[0];
    xb1_address <= request_odd[3] ? read_row[1] : write_row[1];
  end

  assign xa0_write_data = bank0_write_data;
  assign xa1_write_data = bank1_write_data;
  assign xb0_write_data = bank0_write_data;
  assign xb1_write_data = bank1_write_data;

  // read data of each bank, a byte at a time
  for (genvar slice = 0; slice < READ_SLICES; slice++) begin : read_slices
    assign bank_read_data[0][8*slice +: 8] = read_odd[0][slice] ? xb0_read_data[8*slice +: 8] : xa0_read_data[8*slice +: 8];
    assign bank_read_data[1][8*slice +: 8] = read_odd[1][slice] ? xb1_read_data[8*slice +: 8] : xa1_read_data[8*slice +: 8];
  end

  // data path
  fft_crossbar #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_crossbar (
    .clk              (clk),
    .span_two         (span_two),
    .span_one         (span_one),
    .load             (capture_load),
    .load_swap        (capture_swap),
    .bank0_read_data  (bank_read_data[0]),
    .bank1_read_data  (bank_read_data[1]),
    .select_group     (token_group[SELECT_STAGE]),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .place            (place_lane),
    .place_swap       (token_swap[PLACE_STAGE]),
    .place_group      (token_group[PLACE_STAGE]),
    .result_top       (result_top),
    .result_bottom    (result_bottom),
    .bank0_write_data (bank0_write_data),
    .bank1_write_data (bank1_write_data)
  );

  for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : units
    logic [9:0]         exponent_base;
    logic signed [16:0] w_real;
    logic signed [16:0] w_imag;

    // Twiddle exponent ((4 pair + slot) << stage) mod 1024, which also holds
    // for the spans 2 and 1 whose operands share a word
    assign exponent_base = {token_pair[EXPONENT_STAGE], 2'(token_group[EXPONENT_STAGE] * BUTTERFLIES + unit)};

    twiddle_table u_twiddle (
      .clk      (clk),
      .exponent ({1'b0, exponent_base << stage}),
      .w_real   (w_real),
      .w_imag   (w_imag)
    );

    butterfly u_butterfly (
      .clk    (clk),
      .a      (operand_a[unit]),
      .b      (operand_b[unit]),
      .w_real (w_real),
      .w_imag (w_imag),
      .top    (result_top[unit]),
      .bottom (result_bottom[unit])
    );
  end

  // Read-to-write bound. Each read request is stamped into a queue and every
  // cycle the oldest one still waiting for its write must be at most 14
  // cycles old. This logic feeds only the assertions, so it goes when
  // synthesis drops them.
  logic [3:0] cycle_stamp;
  logic [3:0] read_stamps [16];
  logic [3:0] stamp_head;
  logic [3:0] stamp_tail;
  logic       read_presented;
  logic       write_presented;

  assign read_presented = (xa0_enable && !xa0_write) || (xb0_enable && !xb0_write);
  assign write_presented = (xa0_enable && xa0_write) || (xb0_enable && xb0_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_stamp <= 4'd0;
      stamp_head <= 4'd0;
      stamp_tail <= 4'd0;
    end else begin
      cycle_stamp <= cycle_stamp + 4'd1;
      if (read_presented) begin
        read_stamps[stamp_tail] <= cycle_stamp;
        stamp_tail <= stamp_tail + 4'd1;
      end
      if (write_presented) begin
        stamp_head <= stamp_head + 4'd1;
      end
      if (stamp_head != stamp_tail) begin
        assert (cycle_stamp - read_stamps[stamp_head] <= 4'(WRITE_LIMIT));
      end
      if (write_presented) begin
        assert (stamp_head != stamp_tail);
      end
    end
  end

endmodule
