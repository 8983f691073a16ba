// Configuration and status registers of the ring domain
module control_registers #(
  parameter int BUTTERFLIES = 2
) (
  input  logic        ring_clk,
  input  logic        rst,

  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_write_data,
  // Reads have no side effect here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reg_read,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] reg_read_data,

  output logic        cfg_two_segments,
  output logic        cfg_two_chains,
  output logic [15:0] cfg_noise_factor,
  output logic [15:0] cfg_peak_factor,
  output logic [10:0] cfg_window_start,

  input  logic        status_load,
  input  logic [15:0] status_frame_count,
  input  logic [15:0] status_last_flags,
  input  logic [15:0] status_discard_count
);

  localparam logic [7:0] ADDRESS_IDENTITY      = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0] ADDRESS_NOISE_FACTOR  = 8'h02;
  localparam logic [7:0] ADDRESS_PEAK_FACTOR   = 8'h03;
  localparam logic [7:0] ADDRESS_WINDOW_START  = 8'h04;
  localparam logic [7:0] ADDRESS_BUTTERFLIES   = 8'h05;
  localparam logic [7:0] ADDRESS_FRAME_COUNT   = 8'h08;
  localparam logic [7:0] ADDRESS_LAST_FLAGS    = 8'h09;
  localparam logic [7:0] ADDRESS_DISCARD_COUNT = 8'h0A;

  localparam logic [15:0] IDENTITY = 16'h5746;

  logic [15:0] frame_count;
  logic [15:0] last_flags;
  logic [15:0] discard_count;

  // configuration
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_two_segments <= 1'b1;
      cfg_two_chains <= 1'b1;
      cfg_noise_factor <= 16'h0640;
      cfg_peak_factor <= 16'h1000;
      cfg_window_start <= 11'h300;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_CONTROL: begin
          cfg_two_segments <= reg_write_data[0];
          cfg_two_chains <= reg_write_data[1];
        end
        ADDRESS_NOISE_FACTOR: begin
          cfg_noise_factor <= reg_write_data;
        end
        ADDRESS_PEAK_FACTOR: begin
          cfg_peak_factor <= reg_write_data;
        end
        ADDRESS_WINDOW_START: begin
          cfg_window_start <= reg_write_data[10:0];
        end
        default: begin
        end
      endcase
    end
  end

  // status from the core
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      frame_count <= 16'd0;
      last_flags <= 16'd0;
      discard_count <= 16'd0;
    end else if (status_load) begin
      frame_count <= status_frame_count;
      last_flags <= status_last_flags;
      discard_count <= status_discard_count;
    end
  end

  // read selection
  always_comb begin
    case (reg_address)
      ADDRESS_IDENTITY: begin
        reg_read_data = IDENTITY;
      end
      ADDRESS_CONTROL: begin
        reg_read_data = {14'd0, cfg_two_chains, cfg_two_segments};
      end
      ADDRESS_NOISE_FACTOR: begin
        reg_read_data = cfg_noise_factor;
      end
      ADDRESS_PEAK_FACTOR: begin
        reg_read_data = cfg_peak_factor;
      end
      ADDRESS_WINDOW_START: begin
        reg_read_data = {5'd0, cfg_window_start};
      end
      ADDRESS_BUTTERFLIES: begin
        reg_read_data = 16'(BUTTERFLIES);
      end
      ADDRESS_FRAME_COUNT: begin
        reg_read_data = frame_count;
      end
      ADDRESS_LAST_FLAGS: begin
        reg_read_data = last_flags;
      end
      ADDRESS_DISCARD_COUNT: begin
        reg_read_data = discard_count;
      end
      default: begin
        reg_read_data = 16'd0;
      end
    endcase
  end

endmodule
