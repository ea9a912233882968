R06 Lane constant registers removed
===================================

R01 and R04 left 122 flops in the lane that only ever held zero, because synthesis keeps every register under its
RTL name. They were carry-save bits: sum bit 1 and carry bits 0, 1, 3 and 15 of each of the 16 ``square_*_s4``
words in ``sdm_distance`` (80 flops), and carry bits 0 to 5 and 29 of ``product_carry`` in each ``sdm_llr`` (42). In the
netlist each had its D pin on the one tie cell.

Three checks found the same bits and no others: an exhaustive run over all 512 differences and all 2^30 difference
and scale pairs of the product, a SAT proof on the RTL from any register state, and a per-bit check that every other
register bit can take both values. The RTL now registers only the live bits and puts the zeros back in front of the
stage 5 and stage 11 adders. With carry bits 5 to 0 gone, ``product_sum[5:0]`` no longer reached the result, so those
36 flops went too, and the RTL's register list again equals the netlist's.

The old and new RTL were proved equal by a one-step SAT proof over outputs, next states and flop clocks (it failed
on two broken copies), and co-simulated for 10 seeds of 2 million cycles without a mismatch. ``make equiv-lane``
proves the synthesized and final netlists, and the bench passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R06
   * - Synthesis cells
     - 16,582
     - 15,767
   * - Synthesis registers
     - 3,956
     - 3,798
   * - Placed cells
     - 19,199
     - 18,342
   * - Cell area (um2)
     - 2,987.5
     - 2,876.9
   * - Die (um)
     - 93.312 x 97.740
     - 92.070 x 96.390
   * - Wire length (um)
     - 90,630
     - 88,188
   * - Power (mW)
     - 20.64
     - 20.57
   * - Setup at SS (ps)
     - +21.5
     - +28.5
   * - Hold at FF (ps)
     - +9.0
     - +8.0

The whole lane sign-off on this RTL gives SIGNOFF PASS, recorded with ``--record``. The lane's die shrank with its
cell area, so the top is floorplanned again on the new abstract.
