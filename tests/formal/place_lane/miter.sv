// Transform sequencer against its place_lane mutant, at one butterfly as built
module miter (
  input logic         clk,
  input logic         rst,
  input logic         start,
  input logic [127:0] xa0_read_data,
  input logic [127:0] xa1_read_data,
  input logic [127:0] xb0_read_data,
  input logic [127:0] xb1_read_data
);

  localparam int BUTTERFLIES = 1;

  typedef struct packed {
    logic         done;
    logic         xa0_enable;
    logic         xa0_write;
    logic [7:0]   xa0_address;
    logic [127:0] xa0_write_data;
    logic         xa1_enable;
    logic         xa1_write;
    logic [7:0]   xa1_address;
    logic [127:0] xa1_write_data;
    logic         xb0_enable;
    logic         xb0_write;
    logic [7:0]   xb0_address;
    logic [127:0] xb0_write_data;
    logic         xb1_enable;
    logic         xb1_write;
    logic [7:0]   xb1_address;
    logic [127:0] xb1_write_data;
  } ports_t;

  ports_t original;
  ports_t mutant;

  fft_sequencer #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_original (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .done           (original.done),
    .xa0_enable     (original.xa0_enable),
    .xa0_write      (original.xa0_write),
    .xa0_address    (original.xa0_address),
    .xa0_write_data (original.xa0_write_data),
    .xa0_read_data  (xa0_read_data),
    .xa1_enable     (original.xa1_enable),
    .xa1_write      (original.xa1_write),
    .xa1_address    (original.xa1_address),
    .xa1_write_data (original.xa1_write_data),
    .xa1_read_data  (xa1_read_data),
    .xb0_enable     (original.xb0_enable),
    .xb0_write      (original.xb0_write),
    .xb0_address    (original.xb0_address),
    .xb0_write_data (original.xb0_write_data),
    .xb0_read_data  (xb0_read_data),
    .xb1_enable     (original.xb1_enable),
    .xb1_write      (original.xb1_write),
    .xb1_address    (original.xb1_address),
    .xb1_write_data (original.xb1_write_data),
    .xb1_read_data  (xb1_read_data)
  );

  fft_sequencer_mutant #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .done           (mutant.done),
    .xa0_enable     (mutant.xa0_enable),
    .xa0_write      (mutant.xa0_write),
    .xa0_address    (mutant.xa0_address),
    .xa0_write_data (mutant.xa0_write_data),
    .xa0_read_data  (xa0_read_data),
    .xa1_enable     (mutant.xa1_enable),
    .xa1_write      (mutant.xa1_write),
    .xa1_address    (mutant.xa1_address),
    .xa1_write_data (mutant.xa1_write_data),
    .xa1_read_data  (xa1_read_data),
    .xb0_enable     (mutant.xb0_enable),
    .xb0_write      (mutant.xb0_write),
    .xb0_address    (mutant.xb0_address),
    .xb0_write_data (mutant.xb0_write_data),
    .xb0_read_data  (xb0_read_data),
    .xb1_enable     (mutant.xb1_enable),
    .xb1_write      (mutant.xb1_write),
    .xb1_address    (mutant.xb1_address),
    .xb1_write_data (mutant.xb1_write_data),
    .xb1_read_data  (xb1_read_data)
  );

  // common power-up state, then reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      `include "common_state.svh"
      assume (rst);
    end
  end

  // ports
  // Lane 3 of bank 1 (bits 127:96 of the XA1 and XB1 write data) is compared
  // only while that SRAM is enabled for a write. The mutant loads the lane in
  // idle cycles too, so the ports differ there. The SRAM wrapper registers
  // the data beside its enable and write pins, and lemma_write_data shows
  // that the macro never sees it on any other edge. Every other port and bit
  // is compared in every cycle.
  ports_t original_seen;
  ports_t mutant_seen;

  always_comb begin
    original_seen = original;
    mutant_seen = mutant;
    if (!(original.xa1_enable && original.xa1_write)) begin
      original_seen.xa1_write_data[127:96] = '0;
      mutant_seen.xa1_write_data[127:96] = '0;
    end
    if (!(original.xb1_enable && original.xb1_write)) begin
      original_seen.xb1_write_data[127:96] = '0;
      mutant_seen.xb1_write_data[127:96] = '0;
    end
  end

  always_comb begin
    assert (mutant_seen == original_seen);
  end

  // Every register but the place copies and the result lanes matches its
  // twin, which the matching step has proved on the two netlists.
  always_comb begin
    `include "equal_state_assumed.svh"
  end

  // Place copies
  // Every copy of the original carries token_valid[9]. The mutant's copy of
  // lane 3 of bank 1 is high from the second cycle after reset, and the
  // other seven follow the original.
  always_comb begin
    if (!initial_cycle) begin
      assert (u_original.place_lane == {8{u_original.token_valid[9]}});
      assert (u_mutant.place_lane[0] == u_original.place_lane[0]);
      assert (u_mutant.place_lane[1][2:0] == u_original.place_lane[1][2:0]);
      assert (u_mutant.place_lane[1][3] || !u_original.token_valid[9]);
    end
  end

  // Stage copies
  // The four request copies hold the parity of the stage. The span_two
  // copies are high in stage 9 only and span_one in stage 10 only, so both
  // result positions of a group come from one span.
  always_comb begin
    if (!initial_cycle) begin
      assert (u_original.request_odd == {4{u_original.stage[0]}});
      assert (u_original.span_two == {4{u_original.stage == 4'd9}});
      assert (u_original.span_one == (u_original.stage == 4'd10));
    end
  end

  // Groups of a pair that place lane 3 of bank 1, as the crossbar picks them
  function automatic logic [2:0] lane_position(input logic [1:0] slot, input logic bottom,
                                               input logic two, input logic one);
    if (two) begin
      return {slot[1], bottom, slot[0]};
    end
    if (one) begin
      return {slot[1], slot[0], bottom};
    end
    return {bottom, slot};
  endfunction

  function automatic logic places_lane(input logic [1:0] slot, input logic swap);
    logic [2:0] top;
    logic [2:0] bottom;
    top = lane_position(slot, 1'b0, u_original.span_two[2], u_original.span_one);
    bottom = lane_position(slot, 1'b1, u_original.span_two[3], u_original.span_one);
    return {top[2] ^ swap, top[1:0]} == 3'd7 || {bottom[2] ^ swap, bottom[1:0]} == 3'd7;
  endfunction

  // Lane 3 of bank 1
  // The four groups of a pair reach the place stage in four cycles in a row,
  // with one swap and one span, and one of them places the lane. The lane
  // can differ only in a cycle where the pair at the place stage has not
  // placed it yet, so it agrees again once the pair's last group, which
  // requests the write, has been placed.
  logic lane_differs;

  assign lane_differs = u_mutant.u_crossbar.banks[1][3] != u_original.u_crossbar.banks[1][3];

  always_comb begin
    if (!initial_cycle && u_original.token_valid[9] && lane_differs) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (2'(slot) < u_original.token_group[9]) begin
          assert (!places_lane(2'(slot), u_original.token_swap[9]));
        end
      end
    end
  end

  // Order of the original's reads and writes
  // These make the induction close. A write request leaves the token line
  // at group 1 of the read side, so it never meets a read request. read_pair
  // runs ahead of write_pair by the pairs still in the line, and after the
  // last read of a stage the youngest token left is that read's. A token of
  // groups 1 to 3 follows the one of the group before, from the same pair,
  // and the line holds nothing else when a stage ends, so the spans are
  // steady while a pair is placed.
  logic [3:0] pairs_in_line;

  always_comb begin
    pairs_in_line = '0;
    for (int position = 0; position < 10; position++) begin
      if (u_original.token_valid[position] && u_original.token_group[position] == 2'd3) begin
        pairs_in_line = pairs_in_line + 4'd1;
      end
    end
  end

  always_comb begin
    if (!initial_cycle) begin
      assert (!(u_original.read_issue && u_original.write_issue));
      assert (u_original.busy || (!u_original.reading && u_original.token_valid == '0 && u_original.group == 2'd0
                                  && u_original.read_pair == 8'd0 && u_original.write_pair == 8'd0));
      if (u_original.reading) begin
        assert ({1'b0, u_original.write_pair} + {5'd0, pairs_in_line} == {1'b0, u_original.read_pair});
      end else if (u_original.busy) begin
        assert ({1'b0, u_original.write_pair} + {5'd0, pairs_in_line} == 9'd256);
      end
      assert (u_original.reading || (u_original.group == 2'd0 && u_original.read_pair == 8'd0));
      if (u_original.stage_end) begin
        assert (u_original.token_valid[8:0] == '0);
      end
      if (u_original.active && u_original.group != 2'd0) begin
        assert (u_original.token_valid[0] && u_original.token_group[0] == u_original.group - 2'd1
                && u_original.token_swap[0] == u_original.read_swap);
      end
    end
  end

  always_comb begin
    logic younger;
    younger = 1'b0;
    for (int position = 0; position < 10; position++) begin
      if (!initial_cycle && u_original.token_valid[position]) begin
        if (u_original.reading) begin
          assert (u_original.group == 2'(u_original.token_group[position] + 2'(position + 1)));
        end else if (!younger) begin
          assert (u_original.token_group[position] == 2'd3);
        end
      end
      younger = younger | u_original.token_valid[position];
    end
  end

  always_comb begin
    for (int position = 0; position < 9; position++) begin
      if (!initial_cycle && u_original.token_valid[position] && u_original.token_group[position] != 2'd0) begin
        assert (u_original.token_valid[position + 1]
                && u_original.token_group[position + 1] == u_original.token_group[position] - 2'd1
                && u_original.token_swap[position + 1] == u_original.token_swap[position]);
      end
    end
  end

endmodule
