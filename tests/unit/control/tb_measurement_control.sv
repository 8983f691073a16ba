// measurement_control against the step order of the schedule
module tb_measurement_control;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst;
  logic        two_chains;
  logic        frame_start;
  logic        frame_end;
  logic        frame_error;
  logic        ingress_discard;
  logic        release_frame;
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
  logic        fft_owns_sets;
  logic [11:0] fft_owns_copies;
  logic        status_send;
  logic [15:0] frame_count;
  logic [15:0] last_flags;
  logic [15:0] discard_count;

  measurement_control dut (.*);

  // Plan of the current measurement, set before its frame ends
  logic        plan_error;
  int          pass1_delay;
  int          pass2_delay [2];
  int          fft_delay [2];
  int          search_delay [2];
  int          result_delay;
  logic        plan_found [2];
  logic [17:0] plan_position [2];
  string       expected [$];

  int errors;
  int checked_steps;
  int late_pass2;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // Neighbour units
  // Each answers its start with a done pulse after the planned delay, and the
  // checks below run on the outputs of the edge just past, before the
  // answers for the next edge are driven.
  int          pass1_left;
  int          pass2_left;
  int          fft_left;
  int          search_left;
  int          result_left;
  int          fft_number;
  int          search_number;
  int          idle_cycles;
  logic        sent_result_done;
  logic [15:0] sent_flags;
  logic [1:0]  sent_discards;
  int          model_frames;
  logic [15:0] model_flags;
  int          model_discards;

  function automatic logic count_down(inout int left);
    if (left == 0) begin
      return 1'b0;
    end
    left--;
    return left == 0;
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      pass1_left = 0;
      pass2_left = 0;
      fft_left = 0;
      search_left = 0;
      result_left = 0;
      idle_cycles = 0;
      sent_result_done = 1'b0;
      sent_discards = '0;
      model_frames = 0;
      model_flags = '0;
      model_discards = 0;
    end else begin
      string seen;
      logic  running;
      logic  pass1_busy;
      logic  pass2_busy;
      logic  fft_busy;
      logic  search_busy;
      logic  result_busy;

      // status counters
      if (sent_result_done) begin
        model_frames++;
        model_flags = sent_flags;
      end
      model_discards += int'(sent_discards[0]) + int'(sent_discards[1]);
      if (status_send !== sent_result_done) begin
        fail($sformatf("status_send %b after result_done %b", status_send, sent_result_done));
      end
      if (frame_count !== 16'(model_frames) || last_flags !== model_flags || discard_count !== 16'(model_discards)) begin
        fail($sformatf("status %0d frames, flags %h, %0d discards, expected %0d, %h, %0d",
                       frame_count, last_flags, discard_count, model_frames, model_flags, model_discards));
      end

      pass1_busy = pass1_left != 0;
      pass2_busy = pass2_left != 0;
      fft_busy = fft_left != 0;
      search_busy = search_left != 0;
      result_busy = result_left != 0;

      // steps started at this edge, in schedule order
      seen = "";
      if (start_pass1) seen = {seen, "pass 1, "};
      if (search_start) seen = {seen, "search, "};
      if (start_pass2) seen = {seen, pass2_chain ? "pass 2 of chain 1, " : "pass 2 of chain 0, "};
      if (fft_start) seen = {seen, "transform, "};
      if (result_start) seen = {seen, "result, "};
      if (release_frame) seen = {seen, "release, "};
      if (seen != "") begin
        seen = seen.substr(0, seen.len() - 3);
        if (expected.size() == 0) begin
          fail({"unexpected ", seen});
        end else begin
          string step;
          step = expected.pop_front();
          if (seen != step) begin
            fail({"started ", seen, ", expected ", step});
          end
          checked_steps++;
        end
      end

      // A step may start only when the steps it follows are done. The
      // transform of chain 1 reads the set A that pass 2 of chain 1 writes
      // and overwrites the set B that the search of chain 0 reads.
      if (start_pass1 && (pass1_busy || pass2_busy || fft_busy || search_busy || result_busy)) begin
        fail("pass 1 started while another step runs");
      end
      if (start_pass2 && (pass1_busy || pass2_busy || fft_busy)) begin
        fail("pass 2 started while pass 1, pass 2 or a transform runs");
      end
      if (fft_start && (pass2_busy || search_busy || fft_busy)) begin
        fail($sformatf("transform started with pass 2 (%0d cycles left) or a search (%0d cycles left) running",
                       pass2_left, search_left));
      end
      if (search_start && (fft_busy || search_busy)) begin
        fail("search started while a transform or search runs");
      end
      if (result_start && (pass1_busy || pass2_busy || fft_busy || search_busy)) begin
        fail("result started while another step runs");
      end

      // results of the searches, taken with their done pulses
      if (result_start) begin
        if (framing_error !== plan_error) begin
          fail($sformatf("framing_error %b, expected %b", framing_error, plan_error));
        end
        if (!plan_error && (found0 !== plan_found[0] || position0 !== plan_position[0])) begin
          fail($sformatf("chain 0 found %b at %h, expected %b at %h", found0, position0, plan_found[0], plan_position[0]));
        end
        if (!plan_error && two_chains && (found1 !== plan_found[1] || position1 !== plan_position[1])) begin
          fail($sformatf("chain 1 found %b at %h, expected %b at %h", found1, position1, plan_found[1], plan_position[1]));
        end
      end

      // SRAM ownership
      if ((start_pass1 || start_pass2 || pass1_busy || pass2_busy) && ingress_owns_ing) begin
        fail("ingress owns ING during a pass");
      end
      if ((fft_start || fft_busy) && !fft_owns_sets) begin
        fail("transform runs without the sets");
      end
      if ((start_pass2 || search_start || pass2_busy || search_busy) && fft_owns_sets) begin
        fail("transform owns the sets during pass 2 or a search");
      end
      if (fft_owns_copies !== {12{fft_owns_sets}}) begin
        fail($sformatf("ownership copies %b differ from %b", fft_owns_copies, fft_owns_sets));
      end

      // the next step follows its last done within a few cycles
      running = pass1_busy || pass2_busy || fft_busy || search_busy || result_busy;
      if (expected.size() != 0 && !running && seen == "") begin
        idle_cycles++;
        if (idle_cycles == 16) begin
          fail({"no ", expected[0], " after 16 idle cycles"});
        end
      end else begin
        idle_cycles = 0;
      end
      if (expected.size() == 0 && !ingress_owns_ing) begin
        fail("ingress does not own ING between measurements");
      end

      // answers for the next edge
      pass1_done = 1'b0;
      pass2_done = 1'b0;
      fft_done = 1'b0;
      search_done = 1'b0;
      result_done = 1'b0;
      search_found = 1'($urandom_range(1));
      search_position = 18'($urandom);
      result_last_flags = 16'($urandom);
      ingress_discard = $urandom_range(5) == 0;
      result_discard = $urandom_range(7) == 0;
      if (count_down(pass1_left)) begin
        pass1_done = 1'b1;
      end
      if (count_down(pass2_left)) begin
        pass2_done = 1'b1;
      end
      if (count_down(fft_left)) begin
        fft_done = 1'b1;
      end
      if (count_down(search_left)) begin
        search_done = 1'b1;
        search_found = plan_found[search_number - 1];
        search_position = plan_position[search_number - 1];
        if (search_number == 1 && pass2_left != 0) begin
          late_pass2++;
        end
      end
      if (count_down(result_left)) begin
        result_done = 1'b1;
      end
      if (start_pass1) begin
        pass1_left = pass1_delay;
        fft_number = 0;
        search_number = 0;
      end
      if (start_pass2) begin
        pass2_left = pass2_delay[pass2_chain];
      end
      if (fft_start) begin
        fft_left = fft_delay[fft_number];
        fft_number++;
      end
      if (search_start) begin
        search_left = search_delay[search_number];
        search_number++;
      end
      if (result_start) begin
        result_left = result_delay;
      end
      sent_result_done = result_done;
      sent_flags = result_last_flags;
      sent_discards = {ingress_discard, result_discard};
    end
  end

  // One frame and its measurement, which ends with the release
  task automatic measure(input logic chains, input logic error, input int chain1_pass2, input int chain0_search);
    plan_error = error;
    pass1_delay = $urandom_range(40, 1);
    pass2_delay[0] = $urandom_range(40, 1);
    pass2_delay[1] = chain1_pass2;
    fft_delay[0] = $urandom_range(40, 1);
    fft_delay[1] = $urandom_range(40, 1);
    search_delay[0] = chain0_search;
    search_delay[1] = $urandom_range(40, 1);
    result_delay = $urandom_range(10, 1);
    for (int c = 0; c < 2; c++) begin
      plan_found[c] = 1'($urandom_range(1));
      plan_position[c] = 18'($urandom);
    end

    @(negedge clk);
    two_chains = chains;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    repeat ($urandom_range(6, 1)) @(negedge clk);
    if (error) begin
      expected = '{"result", "release"};
    end else if (chains) begin
      expected = '{"pass 1", "pass 2 of chain 0", "transform", "search, pass 2 of chain 1",
                   "transform", "search", "result", "release"};
    end else begin
      expected = '{"pass 1", "pass 2 of chain 0", "transform", "search", "result", "release"};
    end
    frame_end = 1'b1;
    frame_error = error;
    @(negedge clk);
    frame_end = 1'b0;
    frame_error = 1'b0;

    for (int cycle = 0; expected.size() != 0; cycle++) begin
      if (cycle == 2000) begin
        fail({"measurement hangs before ", expected[0]});
        expected.delete();
      end
      @(negedge clk);
    end
    two_chains = 1'($urandom_range(1));
  endtask

  initial begin
    errors = 0;
    checked_steps = 0;
    late_pass2 = 0;
    rst = 1'b1;
    two_chains = 1'b0;
    frame_start = 1'b0;
    frame_end = 1'b0;
    frame_error = 1'b0;
    ingress_discard = 1'b0;
    pass1_done = 1'b0;
    pass2_done = 1'b0;
    fft_done = 1'b0;
    search_done = 1'b0;
    search_found = 1'b0;
    search_position = '0;
    result_done = 1'b0;
    result_last_flags = '0;
    result_discard = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // pass 2 of chain 1 ends after, with and before the search of chain 0
    measure(1'b1, 1'b0, 30, 20);
    measure(1'b1, 1'b0, 25, 25);
    measure(1'b1, 1'b0, 20, 30);
    measure(1'b0, 1'b0, 20, 30);
    measure(1'b1, 1'b1, 20, 30);
    for (int frame = 0; frame < 200; frame++) begin
      measure(1'($urandom_range(1)), $urandom_range(7) == 0, $urandom_range(40, 1), $urandom_range(40, 1));
    end

    if (late_pass2 == 0) begin
      fail("no search of chain 0 ended before pass 2 of chain 1");
    end
    $display("measurement_control: %0d frames, %0d steps checked, %0d with pass 2 of chain 1 after the search, %0d errors",
             model_frames, checked_steps, late_pass2, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
