// Copies in the path search and the 1.0 values they stand for

// bank tag, whose data stage the copies replace
if (1) begin : tag_bank
  `TWIN(u_new.tag_bank, u_release.tag_bank[2:0])
end

// bank select, one a 32-bit slice of the read word
for (genvar copy = 0; copy < 4; copy++) begin : bank_copy
  `TWIN(u_new.bank_copy[copy], u_release.tag_bank[3])
end
