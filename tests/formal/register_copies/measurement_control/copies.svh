// Copies in measurement control and the 1.0 value they stand for

// set owner, one for each set SRAM and one a 32-bit slice of the xa0 and xa1 write data
for (genvar copy = 0; copy < 12; copy++) begin : fft_owns_copies
  `FOLLOWER(u_new.fft_owns_copies[copy], u_release.fft_owns_sets)
end
