// Operand and result routing between a word pair and the butterflies. The two
// words read for a pair are registered in word order, and in each of the
// pair's groups every butterfly takes its two operand lanes from them through
// a lane multiplexer. Results go back to the same lanes of two registered
// write words, held in bank order, which drive the SRAM write data.
module fft_crossbar #(
  parameter int BUTTERFLIES = 2
) (
  input  logic                         clk,

  input  logic [3:0]                   span_two,
  input  logic                         span_one,

  input  logic [1:0][7:0]              load,
  input  logic [1:0][7:0]              load_swap,
  input  logic [127:0]                 bank0_read_data,
  input  logic [127:0]                 bank1_read_data,
  input  logic [1:0]                   select_group,
  output logic [BUTTERFLIES-1:0][31:0] operand_a,
  output logic [BUTTERFLIES-1:0][31:0] operand_b,

  input  logic [1:0][3:0]              place,
  input  logic                         place_swap,
  input  logic [1:0]                   place_group,
  input  logic [BUTTERFLIES-1:0][31:0] result_top,
  input  logic [BUTTERFLIES-1:0][31:0] result_bottom,
  output logic [127:0]                 bank0_write_data,
  output logic [127:0]                 bank1_write_data
);

  // Lane of a butterfly operand within the pair: bit 2 picks the word,
  // bits 1:0 the lane. Slot s is the pair's butterfly s of four.
  function automatic logic [2:0] position(input logic [1:0] slot, input logic bottom,
                                          input logic two, input logic one);
    if (two) begin
      return {slot[1], bottom, slot[0]};
    end
    if (one) begin
      return {slot[1], slot[0], bottom};
    end
    return {bottom, slot};
  endfunction

  logic [1:0][3:0][31:0]       words;
  logic [1:0][3:0][31:0]       banks;
  logic [BUTTERFLIES-1:0][2:0] top_position;
  logic [BUTTERFLIES-1:0][2:0] bottom_position;

  // pair words in word order
  // Each 16-bit slice of a word has its own copy of the load and swap
  // controls, which the sequencer keeps equal.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (load[0][slice]) begin
        words[0][slice/2][16*(slice%2) +: 16] <= load_swap[0][slice] ? bank1_read_data[16*slice +: 16] : bank0_read_data[16*slice +: 16];
      end
      if (load[1][slice]) begin
        words[1][slice/2][16*(slice%2) +: 16] <= load_swap[1][slice] ? bank0_read_data[16*slice +: 16] : bank1_read_data[16*slice +: 16];
      end
    end
  end

  for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : units
    logic [1:0] select_slot;
    logic [1:0] place_slot;
    logic [2:0] a_position;
    logic [2:0] b_position;

    // operands
    assign select_slot = 2'(select_group * BUTTERFLIES + unit);
    assign a_position = position(select_slot, 1'b0, span_two[0], span_one);
    assign b_position = position(select_slot, 1'b1, span_two[1], span_one);
    assign operand_a[unit] = words[a_position[2]][a_position[1:0]];
    assign operand_b[unit] = words[b_position[2]][b_position[1:0]];

    // result lanes
    assign place_slot = 2'(place_group * BUTTERFLIES + unit);
    assign top_position[unit] = position(place_slot, 1'b0, span_two[2], span_one);
    assign bottom_position[unit] = position(place_slot, 1'b1, span_two[3], span_one);
  end

  // results in bank order
  // Each lane of each bank has its own copy of the place control.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (place[lane / 4][lane % 4]) begin
        for (int unit = 0; unit < BUTTERFLIES; unit++) begin
          if ({top_position[unit][2] ^ place_swap, top_position[unit][1:0]} == 3'(lane)) begin
            banks[lane / 4][lane % 4] <= result_top[unit];
          end
          if ({bottom_position[unit][2] ^ place_swap, bottom_position[unit][1:0]} == 3'(lane)) begin
            banks[lane / 4][lane % 4] <= result_bottom[unit];
          end
        end
      end
    end
  end

  assign bank0_write_data = banks[0];
  assign bank1_write_data = banks[1];

endmodule
