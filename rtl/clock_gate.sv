// Clock gate cell wrapper
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_enable,
  output logic gated_clk
);

  logic gate_enable;

  // The reset opens the gate, because flops behind a closed gate would never
  // see their synchronous reset.
  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
