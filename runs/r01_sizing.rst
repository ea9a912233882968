R01 First synthesis and the choice of K
=======================================

The first synthesis of each level at full size set K, the number of candidates per region. The plan asks for the K
within 6 to 8 that brings the lane nearest 22,000 logic cells.

.. list-table:: Lane logic cells by K (buffers and ties aside, SS libraries, one synthesis each)
   :header-rows: 1

   * - K
     - Logic cells
     - Flops
     - Clock gates
   * - 6
     - 13,028
     - 3,255
     - 12
   * - 7
     - 14,239
     - 3,464
     - 12
   * - 8
     - 16,004
     - 3,797
     - 12

These three came from trial syntheses with the RTL author's own settings. The project's synthesis (``make synth``,
registers kept under their RTL names, aim at 90% of the period) gives for K = 8 at commit ``e8c5d22``:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Registers
     - Area (um2)
     - SLVT
   * - ``sdm_lane``
     - 16,580
     - 16,567
     - 3,956
     - 4,504.5
     - 12.8%
   * - ``sdm_top`` (own cells, lanes as black boxes)
     - 2,273
     - 2,267
     - 751
     - 2,410.2
     - 2.2%

Every K of the allowed range leaves the lane below the plan, so K stays at its default of 8, the nearest. The lane is
about 25% under the planned 22,000 cells and the top about 78% under its planned 10,000, so the whole block places
about 70,000 cells against the plan's 98,000. No logic was added to reach a size. The cell figures of the plan
were estimates, and the floorplan takes its sizes from these netlists.

Two things in the netlist cost cells without function:

* 122 flops held constants (80 carry-save bits of the squares in ``sdm_distance``, 42 of the product carry in
  ``sdm_llr``). Synthesis kept them because every register keeps its RTL name. R06 removed them from the RTL.
* About 3,900 inverters, roughly one a flop, because the scan-capable flops have only an inverted output and every
  register keeps its stored polarity. These stay.
