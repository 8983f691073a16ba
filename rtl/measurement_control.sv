// Measurement control keeps one measurement in flight and starts each step
// when the one before it is done: pass 1 and the fit, pass 2 of chain 0, its
// transform, its search beside pass 2 of chain 1, the transform and search of
// chain 1, then the result. It also selects which unit owns each SRAM and keeps
// the status counters. The frame's configuration comes latched from the ingress.
module measurement_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        two_chains,

  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        frame_error,
  input  logic        ingress_discard,
  output logic        release_frame,

  output logic        start_pass1,
  input  logic        pass1_done,
  output logic        start_pass2,
  output logic        pass2_chain,
  input  logic        pass2_done,

  output logic        fft_start,
  input  logic        fft_done,

  output logic        search_start,
  input  logic        search_done,
  input  logic        search_found,
  input  logic [17:0] search_position,

  output logic        result_start,
  output logic        framing_error,
  output logic        found0,
  output logic        found1,
  output logic [17:0] position0,
  output logic [17:0] position1,
  input  logic        result_done,
  input  logic [15:0] result_last_flags,
  input  logic        result_discard,

  output logic        ingress_owns_ing,
  output logic        fft_owns_sets,
  output logic [11:0] fft_owns_copies,

  output logic        status_send,
  output logic [15:0] frame_count,
  output logic [15:0] last_flags,
  output logic [15:0] discard_count
);

  typedef enum logic [3:0] {
    IDLE,
    INGRESS,
    SETTLE,
    PASS1,
    PASS2_FIRST,
    FFT_FIRST,
    SEARCH_FIRST,
    FFT_SECOND,
    SEARCH_SECOND,
    RESULT
  } state_t;

  state_t state;
  logic [2:0] settle_count;
  logic search_pending;
  logic pass2_pending;

  // Step order
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      settle_count <= '0;
      search_pending <= 1'b0;
      pass2_pending <= 1'b0;
      start_pass1 <= 1'b0;
      start_pass2 <= 1'b0;
      pass2_chain <= 1'b0;
      fft_start <= 1'b0;
      search_start <= 1'b0;
      result_start <= 1'b0;
      release_frame <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      start_pass1 <= 1'b0;
      start_pass2 <= 1'b0;
      fft_start <= 1'b0;
      search_start <= 1'b0;
      result_start <= 1'b0;
      release_frame <= 1'b0;

      case (state)
        // A first beat that is also the last ends its frame at once, and a
        // first beat inside a frame restarts it.
        IDLE, INGRESS: begin
          if (frame_end) begin
            framing_error <= frame_error;
            settle_count <= '0;
            state <= SETTLE;
          end else if (frame_start) begin
            state <= INGRESS;
          end
        end

        // The last ingress word may still be on its way to the SRAM
        SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'd7) begin
            if (framing_error) begin
              result_start <= 1'b1;
              state <= RESULT;
            end else begin
              start_pass1 <= 1'b1;
              state <= PASS1;
            end
          end
        end

        PASS1: begin
          if (pass1_done) begin
            start_pass2 <= 1'b1;
            pass2_chain <= 1'b0;
            state <= PASS2_FIRST;
          end
        end

        PASS2_FIRST: begin
          if (pass2_done) begin
            fft_start <= 1'b1;
            state <= FFT_FIRST;
          end
        end

        FFT_FIRST: begin
          if (fft_done) begin
            search_start <= 1'b1;
            search_pending <= 1'b1;
            if (two_chains) begin
              start_pass2 <= 1'b1;
              pass2_chain <= 1'b1;
              pass2_pending <= 1'b1;
            end
            state <= SEARCH_FIRST;
          end
        end

        SEARCH_FIRST: begin
          if (search_done) begin
            search_pending <= 1'b0;
          end
          if (pass2_done) begin
            pass2_pending <= 1'b0;
          end
          if ((!search_pending || search_done) && (!pass2_pending || pass2_done)) begin
            if (two_chains) begin
              fft_start <= 1'b1;
              state <= FFT_SECOND;
            end else begin
              result_start <= 1'b1;
              state <= RESULT;
            end
          end
        end

        FFT_SECOND: begin
          if (fft_done) begin
            search_start <= 1'b1;
            state <= SEARCH_SECOND;
          end
        end

        SEARCH_SECOND: begin
          if (search_done) begin
            result_start <= 1'b1;
            state <= RESULT;
          end
        end

        RESULT: begin
          if (result_done) begin
            release_frame <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Search outcomes
  always_ff @(posedge clk) begin
    if (rst || start_pass1) begin
      found0 <= 1'b0;
      found1 <= 1'b0;
      position0 <= '0;
      position1 <= '0;
    end else if (search_done && state == SEARCH_FIRST) begin
      found0 <= search_found;
      position0 <= search_position;
    end else if (search_done && state == SEARCH_SECOND) begin
      found1 <= search_found;
      position1 <= search_position;
    end
  end

  // SRAM ownership
  assign ingress_owns_ing = (state == IDLE) || (state == INGRESS) || (state == SETTLE);
  assign fft_owns_sets = (state == FFT_FIRST) || (state == FFT_SECOND);

  // Ownership copies
  // Bits 3:0 select the controls of xa0, xa1, xb0 and xb1, bits 7:4 and 11:8
  // the 32-bit slices of the xa0 and xa1 write data. Every bit takes at each
  // edge the value that fft_owns_sets takes at that edge.
  // keep, or synthesis merges the copies back into one flop
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      fft_owns_copies <= '0;
    end else begin
      fft_owns_copies <= '0;
      if (fft_owns_sets && !fft_done) begin
        fft_owns_copies <= '1;
      end
      if (state == PASS2_FIRST && pass2_done) begin
        fft_owns_copies <= '1;
      end
      if (state == SEARCH_FIRST && two_chains && (!search_pending || search_done) && (!pass2_pending || pass2_done)) begin
        fft_owns_copies <= '1;
      end
    end
  end

  // Status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      last_flags <= '0;
      discard_count <= '0;
      status_send <= 1'b0;
    end else begin
      status_send <= result_done;
      if (result_done) begin
        frame_count <= frame_count + 16'd1;
        last_flags <= result_last_flags;
      end
      discard_count <= discard_count + {15'd0, ingress_discard} + {15'd0, result_discard};
    end
  end

endmodule
