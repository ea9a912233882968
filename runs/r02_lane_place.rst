R02 Lane floorplan and placement
================================

The first lane layout ran from the synthesized netlist of R01 (16,582 cells, 3,956 registers) through the floorplan,
the scan swap, a first global placement, stitching, timing-driven placement, port buffers, repair and detailed
placement (``make sdm_lane-place``, 4 threads, about 7 s in all).

The core came out at 91.152 x 93.420 um (die 93.312 x 97.740 um) at 45.8% utilization by the plan's definition
(2,729 um2 of scan cells over the core less the SRAMs and their halos). The coordinate SRAM sits mirrored at the
west and south edges and the label SRAM unmirrored 37.98 um east of its pin edge. 3,956 flops became scan flops in
12 chains of 329 to 330.

Placed timing at SS in ``func`` (scan flops, clock gates, 5% OCV, 25 ps uncertainty, ideal clocks): WNS +35.7 ps,
TNS 0. The worst path of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack (ps)
     - Worst path
   * - 1
     - 139.7
     - ``sym_valid`` to its port register
   * - 2 (SRAM inputs)
     - 350.0
     - registered ``tbl_we`` to the label SRAM's ``ce_in``
   * - 3
     - 581.4
     - coordinate SRAM ``rd_out`` to the read-word register
   * - 4
     - 44.2
     - ``symbol_i`` to ``square_i_s4``
   * - 5
     - 35.7
     - ``square_q_s4`` to ``distance``
   * - 6
     - 95.4
     - ``distance`` to tree level 1
   * - 7
     - 157.3
     - tree level 1 to level 2
   * - 8
     - 141.1
     - tree level 2 to ``minimum``
   * - 9
     - 72.9
     - ``minimum`` to the LLR ``difference``
   * - 9, ``dec_valid``
     - 460.2
     - lane reset register to ``dec_valid``
   * - 10
     - 72.2
     - ``difference`` to ``product_sum``
   * - 11
     - 38.3
     - ``product_sum`` to ``shifted``
   * - 12
     - 345.2
     - ``shifted`` to ``llr``
   * - outputs
     - 103.1
     - ``dec_valid`` to its port

Both ECO reserves hold with room: 460 ps on the stage 9 decision valid and 345 ps on stage 12, against 150 ps each.
Global routing ended with no overflow at 17.3% usage. The fullest tile (83%) is over the trees north-west of the
label SRAM, where the plan expected the crossbar to crowd. Early sign-off (``make sdm_lane-early``) gave SIGNOFF
PARTIAL, and the placed netlist was proved equal to the RTL with ``scan_en`` held low.

An IR estimate at placement (25 mW assumed for the lane, SRAMs at 6 and 4 mW, no clock tree) read 0.62% with the
platform's M5 strap pitch of 5.4 um, close to the lane's 0.7% share, so the M5 pitch was halved to 2.7 um, which read
0.39% (VDD) and 0.34% (VSS). These are estimates from the flow's own analysis, not the sign-off IR check.
