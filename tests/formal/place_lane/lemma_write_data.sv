// sram_256x128 ignores its write data in a cycle without a write request

// Stands in for the kit macro, whose model stores wd_in only on an edge with
// ce_in and we_in both high. Both wrappers below read the same contents as
// long as their macro pins agree on the edges where the model reads them,
// and that is what the lemma asserts.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = lemma_write_data.macro_read_data;

endmodule

module lemma_write_data (
  input logic         clk,
  input logic         rst,
  input logic         enable,
  input logic         write,
  input logic [7:0]   address,
  input logic [127:0] write_data,
  input logic [127:0] idle_data,
  input logic [127:0] macro_read_data
);

  logic [127:0] original_read_data;
  logic [127:0] other_read_data;

  sram_256x128 u_original (
    .clk        (clk),
    .rst        (rst),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (original_read_data)
  );

  sram_256x128 u_other (
    .clk        (clk),
    .rst        (rst),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (enable && write ? write_data : idle_data),
    .read_data  (other_read_data)
  );

  // common power-up state, then reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (rst);
      assume (u_other.macro_enable == u_original.macro_enable);
      assume (u_other.read_returning == u_original.read_returning);
      assume (u_other.macro_write == u_original.macro_write);
      assume (u_other.macro_address == u_original.macro_address);
      assume (u_other.macro_write_data == u_original.macro_write_data);
      assume (u_other.read_data == u_original.read_data);
    end
  end

  // macro pins on the edges that read them, and the read data
  always_comb begin
    assert (u_other.macro_enable == u_original.macro_enable);
    if (u_original.macro_enable) begin
      assert (u_other.macro_write == u_original.macro_write);
      assert (u_other.macro_address == u_original.macro_address);
    end
    if (u_original.macro_enable && u_original.macro_write) begin
      assert (u_other.macro_write_data == u_original.macro_write_data);
    end
    if (!initial_cycle) begin
      assert (other_read_data == original_read_data);
    end
  end

endmodule
