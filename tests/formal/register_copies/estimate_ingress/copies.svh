// Copies in the ingress and the 1.0 values they stand for

// tone word enables, one a 32-bit slice of each word
for (genvar copy = 0; copy < 8; copy++) begin : valid_copy
  `TWIN(u_new.valid_copy[copy], u_release.beat_valid)
end
