// Reset synchronizer with the port-close window around the domain's reset.
// The synchronizing flops have no reset of their own, so the clock must run
// while rst_n is low.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic port_close
);

  logic       request_meta;
  logic       request_sync;
  logic       reset_q;
  logic [1:0] hold_count;
  logic       close_q;

  // synchronize the request
  always_ff @(posedge clk) begin
    request_meta <= ~rst_n;
    request_sync <= request_meta;
    reset_q <= request_sync;
  end

  assign rst = scan_mode ? ~rst_n : reset_q;

  // close window
  // The port closes on the synchroniser's output, a cycle ahead of reset_q, and
  // close_q keeps it closed until three cycles after reset_q falls. Only the
  // second stage may feed logic, because the first can still be metastable.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
    close_q <= reset_q | hold_count[1];
  end

  assign port_close = request_sync | reset_q | close_q;

endmodule
