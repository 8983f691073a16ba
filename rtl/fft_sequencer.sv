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
  logic       span_two;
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
      span_two <= 1'b0;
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
          span_two <= stage == 4'd8;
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
      xa0_enable <= stage[0] ? write_issue : read_issue;
      xa1_enable <= stage[0] ? write_issue : read_issue;
      xb0_enable <= stage[0] ? read_issue : write_issue;
      xb1_enable <= stage[0] ? read_issue : write_issue;
      xa0_write <= stage[0] && write_issue;
      xa1_write <= stage[0] && write_issue;
      xb0_write <= !stage[0] && write_issue;
      xb1_write <= !stage[0] && write_issue;
    end
  end

  always_ff @(posedge clk) begin
    xa0_address <= stage[0] ? write_row[0] : read_row[0];
    xa1_address <= stage[0] ? write_row[1] : read_row[1];
    xb0_address <= stage[0] ? read_row[0] : write_row[0];
    xb1_address <= stage[0] ? read_row[1] : write_row[1];
  end

  assign xa0_write_data = bank0_write_data;
  assign xa1_write_data = bank1_write_data;
  assign xb0_write_data = bank0_write_data;
  assign xb1_write_data = bank1_write_data;

  // data path
  fft_crossbar #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_crossbar (
    .clk              (clk),
    .span_two         (span_two),
    .span_one         (span_one),
    .load             (token_valid[CAPTURE_STAGE] && token_group[CAPTURE_STAGE] == 2'd0),
    .load_swap        (token_swap[CAPTURE_STAGE]),
    .bank0_read_data  (stage[0] ? xb0_read_data : xa0_read_data),
    .bank1_read_data  (stage[0] ? xb1_read_data : xa1_read_data),
    .select_group     (token_group[SELECT_STAGE]),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .place            (token_valid[PLACE_STAGE]),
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
