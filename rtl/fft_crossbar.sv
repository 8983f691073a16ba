// Operand and result routing between a word pair and the butterflies. The two
// words read for a pair are registered in word order, and in each of the
// pair's groups every butterfly takes its two operand lanes from them through
// a lane multiplexer. Results go back to the same lanes of two registered
// write words, held in bank order, which drive the SRAM write data.
module fft_crossbar #(
  parameter int BUTTERFLIES = 2
) (
  input  logic                         clk,

  input  logic                         span_two,
  input  logic                         span_one,

  input  logic                         load,
  input  logic                         load_swap,
  input  logic [127:0]                 bank0_read_data,
  input  logic [127:0]                 bank1_read_data,
  input  logic [1:0]                   select_group,
  output logic [BUTTERFLIES-1:0][31:0] operand_a,
  output logic [BUTTERFLIES-1:0][31:0] operand_b,

  input  logic                         place,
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
  always_ff @(posedge clk) begin
    if (load) begin
      words[0] <= load_swap ? bank1_read_data : bank0_read_data;
      words[1] <= load_swap ? bank0_read_data : bank1_read_data;
    end
  end

  for (genvar unit = 0; unit < BUTTERFLIES; unit++) begin : units
    logic [1:0] select_slot;
    logic [1:0] place_slot;
    logic [2:0] a_position;
    logic [2:0] b_position;

    // operands
    assign select_slot = 2'(select_group * BUTTERFLIES + unit);
    assign a_position = position(select_slot, 1'b0, span_two, span_one);
    assign b_position = position(select_slot, 1'b1, span_two, span_one);
    assign operand_a[unit] = words[a_position[2]][a_position[1:0]];
    assign operand_b[unit] = words[b_position[2]][b_position[1:0]];

    // result lanes
    assign place_slot = 2'(place_group * BUTTERFLIES + unit);
    assign top_position[unit] = position(place_slot, 1'b0, span_two, span_one);
    assign bottom_position[unit] = position(place_slot, 1'b1, span_two, span_one);
  end

  // results in bank order
  always_ff @(posedge clk) begin
    if (place) begin
      for (int unit = 0; unit < BUTTERFLIES; unit++) begin
        banks[top_position[unit][2] ^ place_swap][top_position[unit][1:0]] <= result_top[unit];
        banks[bottom_position[unit][2] ^ place_swap][bottom_position[unit][1:0]] <= result_bottom[unit];
      end
    end
  end

  assign bank0_write_data = banks[0];
  assign bank1_write_data = banks[1];

endmodule
