RTL check: register arrays read as memories
============================================

The `rtl` check had failed on both routed blocks, while `equiv` and gate
simulation passed on the same netlists. On the second pass it reported:

::

    FAIL  rtl ... 6 of 87 outputs differ from the RTL: result_data[57], ...
          1106 of 8283 registers' next states differ from the RTL
          10 of 834 macro inputs differ from the RTL: u_ram_xb1.u_macro/we_in, ...
          317 registers of the RTL have no partner: u_offset_sequencer.u_cordic.tag[16][0], ...
          191 registers of the final netlist have no partner: _99593_, ...

The unmatched names in `points.txt` gave the cause. The netlist held
`u_path_search.square[0][32]` to `[63]`, bits that a 32-bit register cannot
have, while the RTL side missed `square[4]` and `square[6]`. Yosys reads every
unpacked register array as a memory, and its memory passes then widened
some of them into fewer, wider words before mapping them back to flip-flops.
The flow and the check read the RTL with slightly different front-end
options, so the two sides were widened differently and the registers came
out renamed and regrouped. The same held for the CORDIC stage registers, the
tone tags in the offset sequencer, the arrival pipeline of the result
formatter and the ring node's buffer. Everything that these registers feed,
the line fit, the flags of `result_data` and the SRAM inputs among them,
then could not be matched either. A small Yosys run on `path_search` alone
showed the widening (`square[0]` came out 128 bits wide). None of the
attributes we tried on one array (`mem2reg`, `nomem2reg`, `ram_style`) kept
it out of memory inference, and the check's own reading can't be changed.

The fix, in commit 6a9bfbf, packs these arrays (`logic [7:0][31:0] square`,
and a signed element type for the CORDIC coordinates). Nothing else in the
RTL changed. The bench, the unit benches and the model tests pass
unchanged. We synthesised the new RTL alone and ran the check on that
netlist (`signoff run --only rtl`, on the synthesis database):

::

    outputs   pass 87 of 87 outputs proved equal to the RTL
    registers pass 8469 of 8470 registers' next states proved equal to the RTL
    macros    pass 834 of 834 macro inputs proved equal to the RTL
    random    pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 1 of 26239 compare points rest on 20000 random
          cycles (u_result_formatter.result_data[62])

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass (48e5aa7)
     - Synthesis of 6a9bfbf
   * - Outputs differing
     - 6 of 87
     - 0 of 87
   * - Register next states differing
     - 1,106 of 8,283
     - 0 of 8,470 (1 on random runs)
   * - Macro inputs differing
     - 10 of 834
     - 0 of 834

The only failing item left was the pending row, which had nothing under it
any more. The check on the routed block of the third pass is in its own
record. The earlier guess, that `result_data`'s flag bits differed because
their register has no reset, was wrong: they were downstream of the renamed
registers.
