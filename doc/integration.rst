Integration notes
=================

These notes are for the chip team that places ``sdm_top``. The block's behaviour at its ports is given in the Interface
specification. These notes cover what the block needs from its surroundings.

Outline and views
-----------------

The block is a rectangle of 102.06 x 515.43 um (52,605 um2) with 8 um channels between its partitions, as R07 in
``runs/`` records. Signals use M1 to M7, and M7 is also used over the lanes. The supply is on M7 to M9 and the M9 straps are
the supply pins. Both engineering changes keep the outline, the pins and the clock tree.

``make handoff`` writes the views of two revisions, each into a folder of its own: ``build/handoff/base/`` for the
base revision and ``build/handoff/eco2/`` for the revision with both engineering changes (LLR rounding and the
decision threshold). The files have the same names in both:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``sdm_top.gds`` (the lanes' GDS merged in), ``sdm_top.lef`` (abstract), ``sdm_lane.gds``
   * - Routed databases
     - ``sdm_top.odb``, ``sdm_lane.odb`` and their DEF, ``sdm_top.def``, ``sdm_lane.def``
   * - Timing
     - ``sdm_top_ss.lib``, ``sdm_top_tt.lib``, ``sdm_top_ff.lib``, each written in a session of its own
   * - Lane abstract
     - ``sdm_lane.lef``, ``sdm_lane_ss.lib``, ``sdm_lane_tt.lib``, ``sdm_lane_ff.lib``
   * - Netlist
     - ``sdm_top.v`` (top) and ``sdm_lane.v`` (the lane, instantiated four times)
   * - Parasitics
     - ``sdm_top_<corner>.spef`` and ``sdm_lane_<corner>.spef`` from the sign-off extraction
   * - Constraints
     - ``sdm_top.func.sdc``, ``sdm_top.shift.sdc``, ``sdm_lane.func.sdc``, ``sdm_lane.shift.sdc``

The routed databases are in the format of the layout tool named in ``tools/README.rst``. The DEF files carry the
same layouts for other tools.

The fakeram SRAMs are empty cells in the GDS. Their LEF abstract sets the keep-outs that the lanes' wiring respects.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget outside the block (func)
   * - west
     - ``sym_valid``, ``sym_data``, ``dec_valid``, ``dec_data``, ``clk``, ``rst_n``
     - 578 ps input and output delay; each lane's bits sit beside that lane
   * - east
     - ``llr_valid``, ``llr_data``
     - 400 ps output delay
   * - north
     - AHB-Lite, ``hclk``, ``hresetn``
     - 1.125 ns each way
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[51:0]``, ``scan_out[51:0]``
     - half a period in shift mode; ``scan_out`` is 0 in func

Port delays count from the mean clock arrival at the block's registers, and are met with ports driven by a
``BUFx2_ASAP7_75t_R`` and loaded by 5 fF. ``rst_n`` is asynchronous. ``hresetn`` must be released on an ``hclk``
edge, as AMBA requires, and is timed as an AHB input.

Clocks
------

``clk`` (1.125 GHz) enters on the west edge at mid-height and ``hclk`` (400 MHz) on the north edge. The two are
asynchronous and every crossing is inside the block. Both run at 100 MHz in shift mode (``scan_en`` and
``test_mode`` high). The block's registers are balanced within it. The insertion delay from the ``clk`` pin to the
registers is given by the timing views; the chip's tree should present the pin with the slew of a strong buffer.

Supply
------

The static IR-drop limit of 2.5% per rail is split 1.8% for the top and 0.7% for each lane, because the top carries
every lane's current. The figures rest on this supply model, which the chip must provide:

* flip-chip bumps of 16 um, each rail's bumps on a 50 um grid, the VDD and VSS grids offset by half a step in x and y
  and the pattern centred on the die;
* the bump's current entering the M9 straps under its footprint (the source points that the sign-off IR check uses,
  written by ``flow/top/pdn.tcl``);
* the SRAMs counted at 6 mW (256x128) and 4 mW (256x64) each, as the SRAM views give no power.

A supply with fewer bumps, or bumps fed through a single point each, reads higher drop and needs the analysis
repeated.

Test
----

52 scan chains run from ``scan_in`` to ``scan_out``: chains 12k to 12k+11 are lane k's, 48 to 50 the top's ``clk``
flops and 51 its ``hclk`` flops. Each chain holds one clock domain, so no lockup latch is needed. The scan flops have
only an inverted output, so a chain inverts at each flop it passes. ``make scan-shift-top`` shifts a pattern
through every chain of the final netlists.

Revisions
---------

The revision with both engineering changes differs from the base at the host registers and at the decision and
LLR ports, as the Interface specification states in its section on engineering changes:

* LLRs are rounded to nearest after the scaling instead of truncated.
* ``THRESHOLD`` (0x028, write-only, 12 bits) sets the largest nearest distance, in steps of 32, for which a decision
  stays valid. ``LOAD`` takes it into the lanes with ``CONFIG``. It is 4095 after either reset, which drops nothing.
* In the base revision and ECO 1, an access to 0x028 gets an ERROR response, as every unmapped address does.
  Software that serves both revisions must know which one it drives, because the register can't be probed without
  that error.

Everything else at the ports, the timing views' budgets and the supply model are the same in both revisions.

Compact derivative
------------------

The compact derivative is the revision with both engineering changes, laid out again in a smaller outline. Its
ports, functions, budgets, clocks and supply model are those of the revision with both changes, and ``make
handoff`` writes its views into ``build/handoff/compact/`` with the same file names as the other two folders.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Compact derivative
   * - Block outline (um)
     - 102.06 x 515.43
     - 94.23 x 493.02
   * - Block area (um2)
     - 52,605
     - 46,457
   * - Lane outline (um)
     - 92.07 x 96.39
     - 84.24 x 90.72
   * - Lane pitch in the stack (um)
     - 104.45
     - 98.88

Each pin stays on the same edge and in the same order. West and east pins sit beside their own lane, so they move
with the lane stack, and the AHB pins stay between the shadow SRAMs on the north edge, which is 7.8 um shorter.
The spans below are the pins' centres along their edge, from the south-west corner, in the routed DEFs (release
1.0 base and the derivative).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Release 1.0 (um)
     - Compact derivative (um)
   * - west
     - ``sym_valid``, ``sym_data``
     - 58.13 to 395.15
     - 54.93 to 387.76
   * - west
     - ``dec_valid``, ``dec_data``
     - 31.76 to 366.48
     - 28.43 to 346.96
   * - west
     - ``clk``
     - 209.87
     - 198.67
   * - west
     - ``rst_n``
     - 414.83
     - 392.46
   * - east
     - ``llr_valid``, ``llr_data``
     - 32.27 to 401.42
     - 20.62 to 383.15
   * - north
     - AHB-Lite, ``hclk``, ``hresetn``
     - 19.22 to 29.00
     - 19.21 to 29.48
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 2.03 to 99.98
     - 2.03 to 48.68

The block is narrower than two bump steps. With the chip's bump grid centred on the block, as the supply model
above assumes, each rail still has two columns of bumps over it (VDD at 9.6 and 59.6 um from the west edge, VSS at
34.6 and 84.6 um). A grid that is not centred can leave one rail a single column, and the IR analysis must then be
repeated with those bumps.


Speed grade
-----------

The speed grade is the revision with both engineering changes, laid out again for a core clock of 1.2 GHz in the
release's outline. Its ports, functions, host clock and supply model are those of the revision with both changes,
and ``make handoff`` writes its views into ``build/handoff/fast/`` with the same file names as the other folders.
The constraints in that folder carry the grade's period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 and 1.1
     - Speed grade
   * - Core clock ``clk``
     - 1.125 GHz (888.9 ps)
     - 1.2 GHz (833.3 ps)
   * - West inputs and outputs (``sym_*``, ``dec_*``), outside the block
     - 578 ps
     - 542 ps (65% of the period)
   * - East outputs (``llr_*``), outside the block
     - 400 ps
     - 400 ps
   * - AHB-Lite, ``hclk``
     - 400 MHz, 1.125 ns each side
     - same
   * - Block outline (um)
     - 102.06 x 515.43
     - same
   * - Lane outline (um)
     - 92.07 x 96.39
     - same
   * - SRAM power that the analysis adds a macro
     - 6.0 and 4.0 mW
     - 6.4 and 4.27 mW
   * - Power on the workload, lane and block
     - 20.56 and 99.56 mW (revision with both changes)
     - 21.60 and 104.90 mW

Every pin of the block, and of each lane, has the layer, shape and place that it has in release 1.0:
``make pins-fast`` compares the grade's routed DEFs with the release's and finds no pin moved. The bump pattern,
the supply straps and the bump source points are the release's, so the supply analysis above holds unchanged.
