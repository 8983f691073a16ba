// 256x128 SRAM macro with registered inputs and registered read data
module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic         read_returning;

  // request registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      macro_enable <= enable;
      read_returning <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge clk) begin
    macro_write <= write;
    macro_address <= address;
    macro_write_data <= write_data;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // read data
  // Loaded only in the cycle after a read, because the macro drives X on
  // rd_out after any edge where it was idle.
  always_ff @(posedge clk) begin
    if (read_returning) begin
      read_data <= macro_read_data;
    end
  end

endmodule
