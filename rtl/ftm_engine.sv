module ftm_engine #(
  parameter int BUTTERFLIES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic        est_first,
  input  logic        est_last,
  input  logic [1:0]  est_frame,

  input  logic        ts_valid,
  output logic        ts_ready,
  input  logic [47:0] ts_data,
  input  logic [1:0]  ts_frame,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_last,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_first,

  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,
  output logic        ring_out_first,

  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
