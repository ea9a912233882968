R12 Lane ECO layout stages
==========================

Both functional changes of the lane are made on routed databases and keep the base layout. ECO 1 rounds the LLR to
nearest: the product's correction row carries 2^11 more, so only bits 11 to 14 of the stage 11 product registers
change, in all six LLR units. ECO 2 adds the decision threshold: twelve registers load ``spare_in[11:0]`` on the
strobe ``spare_in[12]``, ``spare_in[13]`` clears them, and the stage 9 valid compares the nearest distance with them.
ECO 1 starts from the base lane's routed database and ECO 2 from ECO 1's.

The stage is ``flow/eco/lane.tcl`` with ``flow/eco/apply.tcl``, which is kept free of lane names so that the top's
stage can use it too. The final database, the GDS and the views then come from the base's scripts in the revision's
folder (``make sdm_lane_eco1-final sdm_lane_eco1-gds sdm_lane_eco1-views``, the same for ``eco2``). Each ECO stage
takes about 20 s on 8 threads.

The stage
---------

- The worst paths into the changed registers are timed on the start's own final extraction.
- Fill and decap cells are taken out, and the edit is applied as the cone copy wrote it: cells removed, nets and
  cells added, registers added as their scan twins, ties, and start cells rewired. An input port that nothing read
  at the start gets a port buffer, and new loads of a buffered port go behind its buffer.
- Each new cell aims at the mean of its nets' centres. A new register first picks a clock leaf on the same branch
  of the tree as its clock-like register, at most three new registers a leaf, and aims at that leaf's registers.
  The legalizer then places the new cells with every start cell locked, and the start cells are placed again after.
- Each new register goes into a chain of its own clock, just ahead of the nearest chain flop, and takes that flop's
  scan enable net.
- Repair (``repair_design``, then ``repair_timing`` with the route stage's margins of 5 ps setup and 10 ps hold) sees
  every start cell and every unchanged net as dont_touch. Its buffers take the revision's prefix.
- Each fill and decap cell goes back where it was unless a new cell stands there, and the gaps are refilled. Every
  net whose pins changed or moved loses its wires and is routed again within one incremental global route. Detailed
  routing must end with no violation.

Cells added and moved
---------------------

The allowance is fewer than 2% of the start's instances, where an instance is every cell but fill, decap and tap
cells. The lane was rebuilt with its own ``sym_valid`` budget before these runs and has 18,721 instances now, not the
18,342 of R06, so ECO 1 may add or move 374 cells. ECO 1 leaves 18,798, so ECO 2 may add or move 375. Counted against
the base, both changes together may add or move 374. ``scripts/eco_count.py`` counts from the DEFs, and the sign-off
goal counts the same cells against the placed cells without the two SRAMs, which gives a slightly larger share.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Start instances
     - 18,721 (base)
     - 18,798 (ECO 1)
   * - Cells of the edit
     - 48
     - 39, 12 registers, 14 port buffers
   * - Start cells rewired by the edit
     - 30
     - 0
   * - Repair buffers
     - 29
     - 24
   * - Added
     - 77
     - 89
   * - Removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - Fill and decap cells removed
     - 88 of 22,921
     - 116 of 22,928
   * - Nets routed anew
     - 231
     - 134
   * - Added plus moved, allowed
     - 77 of 374
     - 89 of 375 (166 of 374 against the base)

Timing through the changed logic
--------------------------------

Worst slack in ps from the stage's reports (``eco.rpt``), before the change on the start's final extraction and
after it on the stage's own. Setup and hold are given at SS and at FF. "Edited" is every register that the edit
rewires or adds: the stage 11 product registers in ECO 1, the threshold registers and ``dec_valid`` in ECO 2.

.. list-table::
   :header-rows: 1

   * - Registers
     - Revision
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Stage 9 valid
     - base
     - 504.3
     - 694.8
     - 108.3
     - 39.6
   * - Stage 9 valid
     - ECO 1
     - 504.3
     - 694.8
     - 108.1
     - 39.5
   * - Stage 9 valid
     - ECO 2
     - 222.6
     - 554.0
     - 118.3
     - 41.3
   * - Stage 12 LLR
     - base
     - 335.8
     - 616.7
     - 77.3
     - 28.1
   * - Stage 12 LLR
     - ECO 1
     - 335.0
     - 616.2
     - 77.6
     - 28.2
   * - Stage 12 LLR
     - ECO 2
     - 334.7
     - 616.1
     - 77.6
     - 28.2
   * - Stage 11 product, ECO 1 edit
     - base
     - 43.0
     - 453.9
     - 131.1
     - 48.7
   * - Stage 11 product, ECO 1 edit
     - ECO 1
     - 25.2
     - 428.3
     - 137.4
     - 55.3
   * - Threshold and ``dec_valid``, ECO 2 edit
     - ECO 1
     - 504.3
     - 694.8
     - 108.1
     - 39.5
   * - Threshold and ``dec_valid``, ECO 2 edit
     - ECO 2
     - 67.5
     - 248.0
     - 53.1
     - 18.2

ECO 1 changes no stage 12 path. Its worst new path runs from ``scale_q[4]`` to ``g_llr[0].u_llr.product_sum[11]`` and
lost 18 ps, because the edit rewires 30 start cells of the product tree, which keep their places, and the new
cells and buffers stand in the free sites around them. ECO 2 spends 282 ps of the stage 9 reserve at SS on the
compare:

.. code-block:: text

   before stage 9 valid slow setup   504.3 ps  reset_n_q$_DFF_P_/QN -> dec_valid$_SDFF_PP0_/D
   after  stage 9 valid slow setup   222.6 ps  threshold[1]$_SDFFE_PP1P_/QN -> dec_valid$_SDFF_PP0_/D
   after  edited        slow setup    67.5 ps  spare_in[12] -> threshold[3]$_SDFFE_PP1P_/D

The stage's final report (``final_timing.rpt``) of the whole lane:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - Setup at SS (ps)
     - +23.1
     - +23.2
     - +23.1
   * - Hold at FF (ps)
     - +7.8
     - +7.8
     - +7.4
   * - Port registers from the mean arrival at SS (ps)
     - 11.0
     - 10.8
     - 10.8
   * - Largest slew at a clock pin (ps)
     - 54.4
     - 56.8
     - 57.6

Checks
------

Each revision's whole sign-off passed, and its figures were written to the record file with ``--record``
(``signoff run signoff/sdm_lane_eco1.toml -j 8 --out build/eco1/sdm_lane/signoff --record``, the same for ECO 2).
``make sdm_lane_eco1-signoff`` runs the same without recording. The revisions' frozen checks start from the base's
and ECO 1's final DEF and keep the clock tree, placement, pins and outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS, hold at SS (ps)
     - +26.6, +17.7
     - +26.6, +17.7
   * - Setup at FF, hold at FF (ps)
     - +102.8, +7.9
     - +105.6, +7.7
   * - Clock slew at TT (ps), port registers from the mean (ps)
     - 38.2, 10.6
     - 38.2, 10.6
   * - Cells added, moved, removed (``frozen``)
     - 77, 0, 0
     - 89, 0, 0
   * - Nets rerouted (``frozen``)
     - 288
     - 136
   * - Added plus moved, goal at most 1.99%
     - 0.41%
     - 0.47%

The mutant runs of both revisions kept the two control survivors of the base bench (``reset_n_q`` stuck at 1 in
``stage_valid`` and in ``u_front.sym_valid_q``), which the check allows.

Outside sign-off, on the final netlists:

- ``make sdm_lane_eco1-equiv`` and ``make sdm_lane_eco2-equiv``: EQUIVALENT against the revision's RTL.
- ``make scan-shift-lane LANE_NETLIST=build/eco1/sdm_lane/final.v``: 12 chains, 3,798 flops, PASS. With ECO 2's
  netlist: 3,810 flops, PASS, so the twelve threshold registers shift in their chains.
- ``make sdm_lane_eco1-count sdm_lane_eco2-count``: PASS, with the counts of the table above.
- Two builds of each stage from the same inputs placed every cell alike.

What failed on the way
----------------------

- All twelve threshold registers first went on the leaf of their clock-like register, ``dec_valid``, which stands
  at the far side of the lane. In a trial build the slew at the clock pins rose to 106.9 ps, and that leaf's other
  registers failed hold at SS by 15.4 ps. A leaf on the same branch was then picked after placement, but the
  registers, placed by their data alone, stood up to 33 um from the nearest ungated leaf: 86.6 ps of clock slew and
  a register 59.7 ps from the mean arrival. The leaf is now chosen before placement and the register is placed among
  that leaf's registers. The nets into clock gates first counted as leaves too, which put one register 61.8 ps
  early, so only leaves of registers count.
- With the fill in place, hold repair found no room (``RSZ-9913 No room was found in the rows for more hold
  cells``), so the fill is now taken out for the whole edit and returned.
- Repair that may swap pins and rebuild cones added 55 cells on a trial ECO 1 edit, against 31 without, for 2 ps.
  The stage now keeps the copied logic as synthesis gave it.
- The first whole sign-off of ECO 1 failed ``sdc`` on ``sym_valid``, because the revision's configuration still had
  the old budget of that port while the lane's constraints had the new one. The revision's configurations now carry
  the lane's ``sym_valid`` budget. The base lane was rebuilt on that budget during the run, so ECO 1 and ECO 2 were
  built again on the new base.
- The first whole sign-off of ECO 2 failed ``parasitics`` on 41 nets, all on the pins of the threshold registers.
  The stage had created them as ``threshold[6]$_SDFFE_PP1P_``, with bare brackets, where the database holds every
  register of the netlist with escaped ones. Read back from the DEF, the name was taken for a bus bit, and the
  extraction's pins did not match. The stage now escapes the brackets of every new name.
- ``frozen`` fails a name under ``except`` that matches no change. New cells that are not registers change nothing
  that it keeps, so ECO 1 lists nothing and ECO 2 only the threshold registers.
- Without a scope the cone copy failed on ECO 1 (``1 endpoints still differ after the edit, such as
  g_distance[4].u_distance.square_q_s4[24]/D``), since it could not match the distance units' arithmetic. The
  first builds used an edit written with ``--ignore 'g_distance*'``. The make rule now limits the edit to the
  changed RTL's endpoints (``g_llr*`` for ECO 1, ``dec_valid*`` and ``threshold*`` for ECO 2), and writes edits equal
  byte for byte to the ones of these runs. The equivalence proofs cover the distance units.
- ``scripts/eco_count.py`` was seen to fail on bad inputs: an edit of 995 added cells (added plus moved 995, allowed
  366: FAIL, exit 1), a copy of the base DEF with 367 cells moved by one site (FAIL, exit 1), and a DEF cut short, a
  DEF whose component count is wrong and a missing file (FAIL, exit 2).

Open
----

- The benches and the ECO bench patches changed after these runs. The function checks above (bench, coverage,
  mutants, gatesim) ran on the revisions' sources as they stood then.
