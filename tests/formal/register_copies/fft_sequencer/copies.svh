// Copies in the sequencer and the 1.0 values they stand for

// request selects and span, one for each SRAM or lane position
for (genvar copy = 0; copy < 4; copy++) begin : request_odd
  `TWIN(u_new.request_odd[copy], u_release.stage[0])
end

for (genvar copy = 0; copy < 4; copy++) begin : span_two
  `TWIN(u_new.span_two[copy], u_release.span_two)
end

// read data selects, one a byte of each bank
for (genvar bank = 0; bank < 2; bank++) begin : read_odd
  for (genvar slice = 0; slice < 16; slice++) begin : slice_copy
    `TWIN(u_new.read_odd[bank][slice], u_release.stage[0])
  end
end

// capture, one a 16-bit slice of each word
for (genvar word = 0; word < 2; word++) begin : capture
  for (genvar slice = 0; slice < 8; slice++) begin : slice_copy
    if (1) begin : load
      `TWIN(u_new.capture_load[word][slice], u_release.token_valid[3] && u_release.token_group[3] == 2'd0)
    end
    if (1) begin : swap
      `TWIN(u_new.capture_swap[word][slice], u_release.token_swap[3])
    end
  end
end

// place, one a lane of each bank
for (genvar bank = 0; bank < 2; bank++) begin : place_lane
  for (genvar lane = 0; lane < 4; lane++) begin : lane_copy
    `TWIN(u_new.place_lane[bank][lane], u_release.token_valid[9])
  end
end
