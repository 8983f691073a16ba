module ftm_engine #(
  parameter int BUTTERFLIES = 1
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

  // Resets
  logic rst;
  logic port_close;
  logic ring_rst;
  logic ring_port_close;

  reset_synchronizer u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst        (rst),
    .port_close (port_close)
  );

  reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst        (ring_rst),
    .port_close (ring_port_close)
  );

  // Register ring
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .port_close     (ring_port_close),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_first  (ring_in_first),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_first (ring_out_first),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read       (reg_read),
    .reg_read_data  (reg_read_data)
  );

  logic        ring_two_segments;
  logic        ring_two_chains;
  logic [15:0] ring_noise_factor;
  logic [15:0] ring_peak_factor;
  logic [10:0] ring_window_start;
  logic        ring_status_load;
  logic [15:0] ring_frame_count;
  logic [15:0] ring_last_flags;
  logic [15:0] ring_discard_count;

  control_registers #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_control_registers (
    .ring_clk             (ring_clk),
    .rst                  (ring_rst),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read             (reg_read),
    .reg_read_data        (reg_read_data),
    .cfg_two_segments     (ring_two_segments),
    .cfg_two_chains       (ring_two_chains),
    .cfg_noise_factor     (ring_noise_factor),
    .cfg_peak_factor      (ring_peak_factor),
    .cfg_window_start     (ring_window_start),
    .status_load          (ring_status_load),
    .status_frame_count   (ring_frame_count),
    .status_last_flags    (ring_last_flags),
    .status_discard_count (ring_discard_count)
  );

  // Domain crossings
  logic        core_two_segments;
  logic        core_two_chains;
  logic [15:0] core_noise_factor;
  logic [15:0] core_peak_factor;
  logic [10:0] core_window_start;
  logic        core_config_valid;

  config_crossing u_config_crossing (
    .core_clk           (clk),
    .core_rst           (rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_two_segments  (ring_two_segments),
    .ring_two_chains    (ring_two_chains),
    .ring_noise_factor  (ring_noise_factor),
    .ring_peak_factor   (ring_peak_factor),
    .ring_window_start  (ring_window_start),
    .core_two_segments  (core_two_segments),
    .core_two_chains    (core_two_chains),
    .core_noise_factor  (core_noise_factor),
    .core_peak_factor   (core_peak_factor),
    .core_window_start  (core_window_start),
    .core_config_valid  (core_config_valid)
  );

  logic        status_send;
  logic [15:0] frame_count;
  logic [15:0] last_flags;
  logic [15:0] discard_count;

  status_crossing u_status_crossing (
    .core_clk           (clk),
    .core_rst           (rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_send          (status_send),
    .core_frame_count   (frame_count),
    .core_last_flags    (last_flags),
    .core_discard_count (discard_count),
    .ring_status_load   (ring_status_load),
    .ring_frame_count   (ring_frame_count),
    .ring_last_flags    (ring_last_flags),
    .ring_discard_count (ring_discard_count)
  );

  // Ingress
  logic        two_segments;
  logic        two_chains;
  logic [15:0] noise_factor;
  logic [15:0] peak_factor;
  logic [10:0] window_start;
  logic        release_frame;
  logic        frame_start;
  logic        frame_end;
  logic        frame_error;
  logic [1:0]  frame_number;
  logic        ingress_discard;
  logic [3:0]  dropped_frames;
  logic        timestamp_dropped;
  logic [1:0]  timestamp_frame;
  logic        ingress_enable;
  logic        ingress_write;
  logic [7:0]  ingress_address;
  logic [127:0] ingress_data0;
  logic [127:0] ingress_data1;

  estimate_ingress u_estimate_ingress (
    .clk                (clk),
    .rst                (rst),
    .port_close         (port_close),
    .est_valid          (est_valid),
    .est_ready          (est_ready),
    .est_data           (est_data),
    .est_first          (est_first),
    .est_last           (est_last),
    .est_frame          (est_frame),
    .config_valid       (core_config_valid),
    .two_segments       (core_two_segments),
    .two_chains         (core_two_chains),
    .noise_factor       (core_noise_factor),
    .peak_factor        (core_peak_factor),
    .window_start       (core_window_start),
    .release_frame      (release_frame),
    .frame_two_segments (two_segments),
    .frame_two_chains   (two_chains),
    .frame_noise_factor (noise_factor),
    .frame_peak_factor  (peak_factor),
    .frame_window_start (window_start),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .frame_error        (frame_error),
    .frame_number       (frame_number),
    .discard            (ingress_discard),
    .timestamp_dropped  (timestamp_dropped),
    .timestamp_frame    (timestamp_frame),
    .dropped_frames     (dropped_frames),
    .ing_enable         (ingress_enable),
    .ing_write          (ingress_write),
    .ing_address        (ingress_address),
    .ing0_write_data    (ingress_data0),
    .ing1_write_data    (ingress_data1)
  );

  // Measurement control
  logic        start_pass1;
  logic        pass1_done;
  logic        start_pass2;
  logic        pass2_chain;
  logic        pass2_done;
  logic        fft_start;
  logic        fft_done;
  logic        search_start;
  logic        search_done;
  logic        search_found;
  logic [17:0] search_position;
  logic        result_start;
  logic        framing_error;
  logic        found0;
  logic        found1;
  logic [17:0] position0;
  logic [17:0] position1;
  logic        result_done;
  logic [15:0] result_last_flags;
  logic        result_discard;
  logic        ingress_owns_ing;
  logic [11:0] fft_owns_copies;

  measurement_control u_measurement_control (
    .clk               (clk),
    .rst               (rst),
    .two_chains        (two_chains),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_error       (frame_error),
    .ingress_discard   (ingress_discard),
    .release_frame     (release_frame),
    .start_pass1       (start_pass1),
    .pass1_done        (pass1_done),
    .start_pass2       (start_pass2),
    .pass2_chain       (pass2_chain),
    .pass2_done        (pass2_done),
    .fft_start         (fft_start),
    .fft_done          (fft_done),
    .search_start      (search_start),
    .search_done       (search_done),
    .search_found      (search_found),
    .search_position   (search_position),
    .result_start      (result_start),
    .framing_error     (framing_error),
    .found0            (found0),
    .found1            (found1),
    .position0         (position0),
    .position1         (position1),
    .result_done       (result_done),
    .result_last_flags (result_last_flags),
    .result_discard    (result_discard),
    .ingress_owns_ing  (ingress_owns_ing),
    // The set SRAMs' selects take the ownership copies instead.
    /* verilator lint_off PINCONNECTEMPTY */
    .fft_owns_sets     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .fft_owns_copies   (fft_owns_copies),
    .status_send       (status_send),
    .frame_count       (frame_count),
    .last_flags        (last_flags),
    .discard_count     (discard_count)
  );

  // Offset removal
  logic [24:0]  slope0;
  logic [24:0]  slope1;
  logic         offset_ing0_enable;
  logic         offset_ing1_enable;
  logic [7:0]   offset_ing_address;
  logic [127:0] ing0_read_data;
  logic [127:0] ing1_read_data;
  logic         offset_xa0_enable;
  logic         offset_xa0_write;
  logic [7:0]   offset_xa0_address;
  logic [127:0] offset_xa0_write_data;
  logic         offset_xa1_enable;
  logic         offset_xa1_write;
  logic [7:0]   offset_xa1_address;
  logic [127:0] offset_xa1_write_data;

  offset_sequencer u_offset_sequencer (
    .clk            (clk),
    .rst            (rst),
    .start_pass1    (start_pass1),
    .two_chains     (two_chains),
    .two_segments   (two_segments),
    .pass1_done     (pass1_done),
    .slope0         (slope0),
    .slope1         (slope1),
    .start_pass2    (start_pass2),
    .pass2_chain    (pass2_chain),
    .pass2_done     (pass2_done),
    .ing0_enable    (offset_ing0_enable),
    .ing1_enable    (offset_ing1_enable),
    .ing_address    (offset_ing_address),
    .ing0_read_data (ing0_read_data),
    .ing1_read_data (ing1_read_data),
    .xa0_enable     (offset_xa0_enable),
    .xa0_write      (offset_xa0_write),
    .xa0_address    (offset_xa0_address),
    .xa0_write_data (offset_xa0_write_data),
    .xa1_enable     (offset_xa1_enable),
    .xa1_write      (offset_xa1_write),
    .xa1_address    (offset_xa1_address),
    .xa1_write_data (offset_xa1_write_data)
  );

  // Transform
  logic         fft_xa0_enable;
  logic         fft_xa0_write;
  logic [7:0]   fft_xa0_address;
  logic [127:0] fft_xa0_write_data;
  logic         fft_xa1_enable;
  logic         fft_xa1_write;
  logic [7:0]   fft_xa1_address;
  logic [127:0] fft_xa1_write_data;
  logic         fft_xb0_enable;
  logic         fft_xb0_write;
  logic [7:0]   fft_xb0_address;
  logic [127:0] fft_xb0_write_data;
  logic         fft_xb1_enable;
  logic         fft_xb1_write;
  logic [7:0]   fft_xb1_address;
  logic [127:0] fft_xb1_write_data;
  logic [127:0] xa0_read_data;
  logic [127:0] xa1_read_data;
  logic [127:0] xb0_read_data;
  logic [127:0] xb1_read_data;

  fft_sequencer #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft_sequencer (
    .clk            (clk),
    .rst            (rst),
    .start          (fft_start),
    .done           (fft_done),
    .xa0_enable     (fft_xa0_enable),
    .xa0_write      (fft_xa0_write),
    .xa0_address    (fft_xa0_address),
    .xa0_write_data (fft_xa0_write_data),
    .xa0_read_data  (xa0_read_data),
    .xa1_enable     (fft_xa1_enable),
    .xa1_write      (fft_xa1_write),
    .xa1_address    (fft_xa1_address),
    .xa1_write_data (fft_xa1_write_data),
    .xa1_read_data  (xa1_read_data),
    .xb0_enable     (fft_xb0_enable),
    .xb0_write      (fft_xb0_write),
    .xb0_address    (fft_xb0_address),
    .xb0_write_data (fft_xb0_write_data),
    .xb0_read_data  (xb0_read_data),
    .xb1_enable     (fft_xb1_enable),
    .xb1_write      (fft_xb1_write),
    .xb1_address    (fft_xb1_address),
    .xb1_write_data (fft_xb1_write_data),
    .xb1_read_data  (xb1_read_data)
  );

  // First-path search
  logic       search_xb0_enable;
  logic [7:0] search_xb0_address;
  logic       search_xb1_enable;
  logic [7:0] search_xb1_address;

  path_search u_path_search (
    .clk           (clk),
    .rst           (rst),
    .start         (search_start),
    .noise_factor  (noise_factor),
    .peak_factor   (peak_factor),
    .window_start  (window_start),
    .xb0_enable    (search_xb0_enable),
    .xb0_address   (search_xb0_address),
    .xb0_read_data (xb0_read_data),
    .xb1_enable    (search_xb1_enable),
    .xb1_address   (search_xb1_address),
    .xb1_read_data (xb1_read_data),
    .done          (search_done),
    .found         (search_found),
    .position      (search_position)
  );

  // Result
  result_formatter u_result_formatter (
    .clk               (clk),
    .rst               (rst),
    .port_close        (port_close),
    .scan_enable       (scan_enable),
    .ts_valid          (ts_valid),
    .ts_ready          (ts_ready),
    .ts_data           (ts_data),
    .ts_frame          (ts_frame),
    .start             (result_start),
    .frame_number      (frame_number),
    .framing_error     (framing_error),
    .two_chains        (two_chains),
    .found0            (found0),
    .found1            (found1),
    .position0         (position0),
    .position1         (position1),
    .slope0            (slope0),
    .slope1            (slope1),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_data       (result_data),
    .result_last       (result_last),
    .dropped_frames    (dropped_frames),
    .timestamp_dropped (timestamp_dropped),
    .timestamp_frame   (timestamp_frame),
    .done              (result_done),
    .last_flags        (result_last_flags),
    .discard           (result_discard)
  );

  // Ingress memories
  sram_256x128 u_ram_ing0 (
    .clk        (clk),
    .rst        (rst),
    .enable     (ingress_owns_ing ? ingress_enable : offset_ing0_enable),
    .write      (ingress_owns_ing & ingress_write),
    .address    (ingress_owns_ing ? ingress_address : offset_ing_address),
    .write_data (ingress_data0),
    .read_data  (ing0_read_data)
  );

  sram_256x128 u_ram_ing1 (
    .clk        (clk),
    .rst        (rst),
    .enable     (ingress_owns_ing ? ingress_enable : offset_ing1_enable),
    .write      (ingress_owns_ing & ingress_write),
    .address    (ingress_owns_ing ? ingress_address : offset_ing_address),
    .write_data (ingress_data1),
    .read_data  (ing1_read_data)
  );

  // Transform set A
  // Each 32-bit slice of the write data has its own ownership copy.
  logic [127:0] xa0_write_data;
  logic [127:0] xa1_write_data;

  for (genvar slice = 0; slice < 4; slice++) begin : write_slices
    assign xa0_write_data[32*slice +: 32] = fft_owns_copies[4 + slice] ? fft_xa0_write_data[32*slice +: 32] : offset_xa0_write_data[32*slice +: 32];
    assign xa1_write_data[32*slice +: 32] = fft_owns_copies[8 + slice] ? fft_xa1_write_data[32*slice +: 32] : offset_xa1_write_data[32*slice +: 32];
  end

  sram_256x128 u_ram_xa0 (
    .clk        (clk),
    .rst        (rst),
    .enable     (fft_owns_copies[0] ? fft_xa0_enable : offset_xa0_enable),
    .write      (fft_owns_copies[0] ? fft_xa0_write : offset_xa0_write),
    .address    (fft_owns_copies[0] ? fft_xa0_address : offset_xa0_address),
    .write_data (xa0_write_data),
    .read_data  (xa0_read_data)
  );

  sram_256x128 u_ram_xa1 (
    .clk        (clk),
    .rst        (rst),
    .enable     (fft_owns_copies[1] ? fft_xa1_enable : offset_xa1_enable),
    .write      (fft_owns_copies[1] ? fft_xa1_write : offset_xa1_write),
    .address    (fft_owns_copies[1] ? fft_xa1_address : offset_xa1_address),
    .write_data (xa1_write_data),
    .read_data  (xa1_read_data)
  );

  // Transform set B
  sram_256x128 u_ram_xb0 (
    .clk        (clk),
    .rst        (rst),
    .enable     (fft_owns_copies[2] ? fft_xb0_enable : search_xb0_enable),
    .write      (fft_owns_copies[2] & fft_xb0_write),
    .address    (fft_owns_copies[2] ? fft_xb0_address : search_xb0_address),
    .write_data (fft_xb0_write_data),
    .read_data  (xb0_read_data)
  );

  sram_256x128 u_ram_xb1 (
    .clk        (clk),
    .rst        (rst),
    .enable     (fft_owns_copies[3] ? fft_xb1_enable : search_xb1_enable),
    .write      (fft_owns_copies[3] & fft_xb1_write),
    .address    (fft_owns_copies[3] ? fft_xb1_address : search_xb1_address),
    .write_data (fft_xb1_write_data),
    .read_data  (xb1_read_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
