Register copies for the selects that span the SRAM interface
============================================================

The fourth pass missed setup at SS by 30.6 ps after routing, from
``u_fft_sequencer.stage[0]`` through a BUFx24 with 132 loads and its long
wire into the crossbar's word register, and the third pass missed the same
way on ``span_two``. Both are control registers of the sequencer whose loads
are spread over the read and write muxes of several SRAMs. We listed every
such register, gave each of them registered copies in the RTL, and proved
the changed units equal to release 1.0's.

Listing
-------

``scripts/register_fanout.tcl`` reads a database and lists every register
with more than 32 loads, counting the input pins behind buffers and
inverters. It also finds the cells that serve each SRAM: from the read data
register of the wrapper to the next register, and from the wrapper's
request registers back to the register before the sequencer's, since both
the wrapper and the sequencer register every request. A register whose
loads lie in the interface of more than one SRAM is marked. The script
stops on a database without SRAMs or registers.

On the synthesised netlist of release 1.0 (commit 548503f, rebuilt in
``build/v10``), 214 of 8,372 registers have more than 32 loads and 17 are
marked. The control registers among them:

::

    loads  in     spans  register, then its loads in each SRAM's interface
    727    693    4*     u_fft_sequencer.stage\[0\]$_SDFFE_PP0P_  u_ram_xa0=410 u_ram_xa1=282 u_ram_xb0=282 u_ram_xb1=154
    539    529    2*     u_estimate_ingress.beat_valid$_SDFF_PP0_  u_ram_ing0=273 u_ram_ing1=273
    513    512    4*     u_fft_sequencer.token_swap\[3\]$_DFF_P_  u_ram_xa0=384 u_ram_xa1=256 u_ram_xb0=384 u_ram_xb1=256
    348    348    2*     u_path_search.tag_bank\[3\]$_DFF_P_  u_ram_xb0=302 u_ram_xb1=174
    256    256    2*     u_offset_sequencer.tone_lane\[0\]$_DFF_P_  u_ram_ing0=128 u_ram_ing1=128
    195    1      2*     u_offset_sequencer.u_cordic.gain_valid\[2\]$_SDFF_PP0_  u_ram_xa0=1 u_ram_xa1=1
    170    74     4*     u_fft_sequencer.span_two$_SDFFE_PP0P_  u_ram_xa0=40 u_ram_xa1=41 u_ram_xb0=40 u_ram_xb1=41
    154    149    4*     u_measurement_control.state\[7\]$_DFF_P_  u_ram_xa0=139 u_ram_xa1=139 u_ram_xb0=11 u_ram_xb1=11
    150    149    4*     u_measurement_control.state\[9\]$_DFF_P_  u_ram_xa0=139 u_ram_xa1=139 u_ram_xb0=11 u_ram_xb1=11
    128    128    2*     u_offset_sequencer.wait_chain\[3\]$_DFF_P_  u_ram_ing0=64 u_ram_ing1=96
    112    2      2*     u_measurement_control.start_pass2$_SDFF_PP0_  u_ram_xa0=1 u_ram_xa1=1
    73     73     4*     u_fft_sequencer.token_valid\[9\]$_SDFF_PP0_  u_ram_xa0=37 u_ram_xa1=37 u_ram_xb0=37 u_ram_xb1=37
    66     10     4*     u_fft_sequencer.span_one$_SDFFE_PP0P_  u_ram_xa0=9 u_ram_xa1=9 u_ram_xb0=9 u_ram_xb1=9
    64     64     2*     u_offset_sequencer.tone_lane\[1\]$_DFF_P_  u_ram_ing0=64 u_ram_ing1=64
    49     1      2*     u_offset_sequencer.u_cordic.rotated_tag\[1\]$_DFF_P_  u_ram_xa0=1 u_ram_xa1=1
    38     9      4*     u_fft_sequencer.stage\[1\]$_SDFFE_PP0P_  u_ram_xa0=9 u_ram_xa1=9 u_ram_xb0=9 u_ram_xb1=9
    33     22     4*     u_fft_sequencer.stage\[3\]$_SDFFE_PP0P_  u_ram_xa0=17 u_ram_xa1=17 u_ram_xb0=17 u_ram_xb1=17

The other 197 registers over 32 loads are datapath registers with no load
in any SRAM's interface (butterfly and twiddle words, the CORDIC's outputs,
the search's magnitudes) and the six wrappers' ``read_returning``, each of
which enables the 128 read data flops of its own SRAM alone. The count
"in" is of distinct loads; a mux between two SRAMs' data counts for both.

Copies
------

Every marked register with more than 32 loads inside SRAM interfaces got
copies (commit 6516e98), one per SRAM or per slice of the data it selects.
Each copy is loaded at the same edge with the same value as the register
it stands for, so the function is unchanged. Yosys merges equal registers,
and a ``keep`` on a variable or on a process with a vector of copies did not
stop it, so every copy sits alone in a one-bit process marked ``keep``.

.. list-table::
   :header-rows: 1

   * - Register
     - What it selects or enables
     - Copies
   * - ``stage[0]``
     - request muxes of the four set SRAMs, and the bank read data
     - ``request_odd``, one per SRAM; ``read_odd``, one per byte of each bank
   * - ``token_swap[3]`` and the load enable
     - word order of the captured pair, and its enable
     - ``capture_swap`` and ``capture_load``, one per 16-bit slice of each word
   * - ``token_valid[9]``
     - the place enable of the write words
     - ``place_lane``, one per lane of each bank
   * - ``span_two``
     - lane positions of the operands and results
     - ``span_two[3:0]``, one per position
   * - ``state[7]``, ``state[9]``
     - the set SRAMs' owner (``fft_owns_sets``)
     - ``fft_owns_copies``, one per SRAM and one per 32-bit slice of the xa0 and xa1 write data
   * - ``beat_valid``
     - write data enables of both ingress SRAMs
     - ``valid_copy``, one per 32-bit slice of each
   * - ``wait_chain[3]``, ``tone_lane``
     - chain and lane select of the ingress read data
     - ``chain_copy`` per 32-bit lane, ``lane_copy`` per 16-bit half
   * - ``tag_bank[3]``
     - bank select of the search's read data
     - ``bank_copy``, one per 32-bit slice

Four marked registers have one or two loads in an SRAM's interface and the
rest elsewhere (``gain_valid[2]``, ``start_pass2``, ``rotated_tag[1]``), or
at most 17 a SRAM (``span_one``, ``stage[1]``, ``stage[3]``, the row
arithmetic that all four address registers share). They were left as they
are.

On the synthesised netlist of 6516e98 the largest control fanout in an SRAM
interface is 84 loads (``bank_copy``, a 32-bit slice whose select folds into
the magnitude logic), against 727 before. Synthesis gave 55,701 cells
against 55,049 (``synth_cells`` of the sign-off's size check).

::

    registers with more than 32 loads in synth.odb: 229 of 8483
    84     84     2*     u_path_search.bank_copy\[2\]$_DFF_P_  u_ram_xb0=74 u_ram_xb1=42
    64     64     1      u_estimate_ingress.valid_copy\[0\]$_DFF_P_  u_ram_ing0=64
    64     64     1      u_measurement_control.fft_owns_copies\[4\]$_SDFF_PP0_  u_ram_xa0=64
    64     64     2*     u_offset_sequencer.chain_copy\[0\]$_DFF_P_  u_ram_ing0=64 u_ram_ing1=32
    51     51     4*     u_fft_sequencer.token_group\[18\]$_DFF_P_  u_ram_xa0=43 u_ram_xa1=14 u_ram_xb0=43 u_ram_xb1=14
    38     10     4*     u_fft_sequencer.stage\[0\]$_SDFFE_PP0P_  u_ram_xa0=10 u_ram_xa1=10 u_ram_xb0=10 u_ram_xb1=10

One register got worse. The per-lane place enables made the place group
(``token_group[9][0]``) feed each lane's decode, 51 loads where it had fewer
than 33. A first try with one place copy per bank gave each copy 132 loads,
because synthesis then folded the enable into every bit.

What was run
------------

The unit benches of the control, offset and search units passed on the new
RTL, and the transform's unit bench passed at one, two and four butterflies
(22 cases). The locked top-level bench passed all twelve runs on 6516e98
(``signoff run --only design,bench``), with 29,203 cycles on the workload as
before. The sign-off's coverage and mutant checks passed on the same RTL
(``--only coverage,mutants``). The unit bench of ``measurement_control`` now
also checks every ownership copy against ``fft_owns_sets``, and it failed
on an RTL copy in which one copy was loaded a cycle late:

::

    1180000: ownership copies 000001000000 differ from 0
    FAIL measurement_control

Each changed unit was proved equal to its text at 548503f at every port and
in every cycle after reset, by k-induction in SymbiYosys with the unchanged
multipliers and dividers as stand-ins (``tests/formal/register_copies``, run
record of the folder's README). Each proof is seen to fail on a copy that
breaks one select:

::

    PASS estimate_ingress: broken.diff refuted
    PASS fft_sequencer: broken.diff refuted
    PASS measurement_control: smtbmc yices, 2 s
      failed assertion miter.\fft_owns_copies[6].check at  step 12
    PASS offset_sequencer: smtbmc yices, 1 s
    PASS path_search: smtbmc yices, 52 s
    10 passed, 0 failed

The top's SRAM muxes are not proved. They take the ownership copies where
they took ``fft_owns_sets``, and the proof of ``measurement_control`` shows
the two equal in every cycle after reset. The mutant draw on the new RTL left
five survivors, of which one is new (a place copy held at 1), and its proof
is in the run record "Mutant proofs after the register copies".

A first version of the offset sequencer left the last stage of its chain and
lane tags written but unread. It changed no synthesised cell, but the flops
without a name broke the mutant proof ``pass_slope`` ("no common state"),
and commit 04f4437 took the stage out.

The timing that the copies gained is in the run record of the fifth pass.
