// Copies in the offset sequencer and the 1.0 values they stand for

// chain and lane tags, whose last stage the copies replace
if (1) begin : wait_chain
  `TWIN(u_new.wait_chain, u_release.wait_chain[2:0])
end

if (1) begin : wait_lane
  `TWIN(u_new.wait_lane, u_release.wait_lane[2:0])
end

// chain select, one a 32-bit lane of the read words
for (genvar copy = 0; copy < 4; copy++) begin : chain_copy
  `TWIN(u_new.chain_copy[copy], u_release.wait_chain[3])
end

// lane select, one a 16-bit half of the tone
for (genvar copy = 0; copy < 2; copy++) begin : lane_copy
  `TWIN(u_new.lane_copy[copy], u_release.wait_lane[3])
end
