// Register ring node. Accepted beats go into a two-entry buffer whose tail
// can be a header still waiting for its data beat. Such a header is never
// offered to the output, and a second header simply overwrites it. At the
// edge where the data beat is accepted we write the register or sample the
// read value, and the released header may move straight into the output
// register, so traffic passes at one beat a cycle.
module ring_node #(
  parameter logic [5:0] NODE = 6'h05
) (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        port_close,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_first,

  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,
  output logic        ring_out_first,

  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  output logic        reg_read,
  input  logic [15:0] reg_read_data
);

  localparam int READ_BIT = 15;
  localparam int DONE_BIT = 14;

  logic [1:0][15:0] entry_data;    // packed, so that synthesis infers no memory
  logic [1:0]       entry_first;
  logic        read_pointer;
  logic        write_pointer;
  logic [1:0]  count;
  logic        pending;
  logic        ready_q;

  logic        out_valid;
  logic [15:0] out_data;
  logic        out_first;

  // port handshakes
  logic in_accept;
  logic header_in;
  logic data_in;
  logic out_taken;
  logic out_load;

  assign ring_in_ready = ready_q & ~port_close;
  assign ring_out_valid = out_valid & ~port_close;

  assign in_accept = ring_in_valid & ring_in_ready;
  assign header_in = in_accept & ring_in_first;
  assign data_in = in_accept & ~ring_in_first;
  assign out_taken = ring_out_valid & ring_out_ready;
  assign out_load = ~out_valid | out_taken;

  // held header
  logic [15:0] tail_data;
  logic        serve;
  logic        release_header;

  assign tail_data = entry_data[~write_pointer];
  assign serve = pending & ~tail_data[DONE_BIT] & (tail_data[13:8] == NODE);
  assign release_header = data_in & pending;

  // register access
  assign reg_address = tail_data[7:0];
  assign reg_write_data = ring_in_data;
  assign reg_write = data_in & serve & ~tail_data[READ_BIT];
  assign reg_read = data_in & serve & tail_data[READ_BIT];

  // buffer control
  logic        head_ready;
  logic        pop;
  logic        push;
  logic        overwrite;
  logic [15:0] in_data;
  logic [1:0]  count_next;

  assign head_ready = (count == 2'd2) | ((count == 2'd1) & (~pending | release_header));
  assign pop = out_load & head_ready;
  assign push = (header_in & ~pending) | release_header;
  assign overwrite = header_in & pending;
  assign in_data = reg_read ? reg_read_data : ring_in_data;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
      pending <= 1'b0;
      ready_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      count <= count_next;
      pending <= (pending | header_in) & ~data_in;
      ready_q <= count_next != 2'd2;
      if (out_load) begin
        out_valid <= pop;
      end
    end
  end

  // buffer entries
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_load;

    assign entry_load = (push & (write_pointer == 1'(index))) | (overwrite & (write_pointer != 1'(index)));

    always_ff @(posedge ring_clk) begin
      if (entry_load) begin
        entry_data[index] <= in_data;
        entry_first[index] <= ring_in_first;
      end
    end
  end

  // output register
  logic [15:0] head_data;
  logic        head_first;
  logic        head_done;

  assign head_data = entry_data[read_pointer];
  assign head_first = entry_first[read_pointer];
  assign head_done = head_data[DONE_BIT] | (head_first & (head_data[13:8] == NODE));

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      out_data <= {head_data[15], head_done, head_data[13:0]};
    end
  end

  // The header marker is reset so that it is never unknown at the port
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      out_first <= 1'b0;
    end else if (pop) begin
      out_first <= head_first;
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_first = out_first;

endmodule
