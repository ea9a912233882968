R20 and R21 Speed-grade lane
============================

The speed grade's lane is the RTL with both engineering changes, synthesized at 833.3 ps and laid out with the
settings of ``flow/levels/sdm_lane_fast.tcl``: the release's core of 89.91 x 92.07 um, the release's pin shares and
placement density. Both runs used ``make sdm_lane_fast-views sdm_lane_fast-gds`` (R20 with 4 threads to placement
and 8 after it, R21 with 4 threads, routing with 8).

Constraints
-----------

The constraints now take the period as one value (``cd4519f``). Before the lane was built, the release levels were
rebuilt from synthesis with the changed files, 6 threads, and compared with a build of the commit before it: the
final DEF of the base, ECO 1 and ECO 2 lanes and tops and of both compact levels, the release lane's floorplan
database and its routed views were byte for byte the same. The GDS files differ only in their time stamps.

Synthesis and floorplan
-----------------------

Synthesis at the new period gave 15,901 cells and 4,454.8 um2, 0.6% and 0.9% more than the ECO 2 lane at
888.9 ps (15,804 cells, 4,415.0 um2). With ideal clocks and no wires the lane met the period by 88.7 ps and the top
by 153.9 ps (``make timing-synth-fast``). The fixed core gave a start of 46.6%:

.. code-block:: text

   floorplan: cells 2668.7 um2, core 89.910 x 92.070 um, die 8874.6 um2, utilization 46.6%
   PASS utilization: 46.72% (2668.7 um2 of cells in 5712.5 um2 of rows), target 46.7 +/- 0.5%
   PASS outline: core of 341.00 rows, die 92.070 x 96.390 um, 8874.6 um2 (want 341 and a die of 92.070 x 96.390 um)

The 0.7 point over the requirements' 46% is the cost of keeping the release's outline.

R20, pins by the pin placer
---------------------------

The first floorplan let the pin placer order the pins in the release's regions. Placement met the period by
32.9 ps, and routing by 14.4 ps at SS in the flow's own timing, with hold +9.6 ps at FF. But the pins did not stay:
against the release lane's floorplan, ``scripts/compare_pins.py`` found 289 of 348 pins moved, since the placer
orders them by the netlist, which synthesis at the new period changed. The top's wires to every lane pin would have
moved with them. From R21 on, the grade's floorplan takes every signal pin's layer, shape and place from the
release lane's floorplan DEF (``flow/pins.tcl``), and the top's from the release top's routed DEF.

R21, the release's pins
-----------------------

With the release's pins the lane met the period by more, since the pins had been placed for the release's
registers, which the placer puts in the same regions.

Worst path of each stage at placement, against the 619 ps stage bar (SS, OCV and uncertainty):

.. list-table::
   :header-rows: 1

   * - Stage (clock gate)
     - R20 slack (ps)
     - R21 slack (ps)
     - R21 worst path
     - Cause
   * - 4
     - +49.3
     - +35.4
     - ``u_front.symbol_i`` to a square's register
     - cell delay: the squarer's carry-save rows
   * - 5
     - +66.3
     - +69.7
     - square to ``distance``
     - cell delay: the 17-bit distance add, a chain of MAJ cells
   * - 6 to 8
     - +175.6, +128.3, +81.4
     - +144.7, +111.8, +68.4
     - tree levels 1 to 3
     - cell delay and the crossbar's wires
   * - 9
     - +79.3
     - +84.4
     - tree minimum to the LLR difference
     - cell delay
   * - 10
     - +38.9
     - +64.6
     - ``scale_q`` to a product
     - cell delay: partial products
   * - 11
     - +32.9
     - +37.2
     - product to ``shifted``
     - cell delay: the rounding add, a chain of MAJ cells
   * - 12
     - +299.8
     - +273.3
     - ``shifted`` to the LLR port register
     - none
   * - ``sym_valid`` (ungated)
     - +49.9
     - +49.5
     - pin to ``u_front.sym_valid_q``
     - budget: 662 ps of the 833.3 ps are outside
   * - SRAM inputs
     - +240.5
     - +170.7
     - ``tbl_we_q`` to the label SRAM's address
     - none

The worst routed path of R20 shows the cause of the LLR stages. Of its 23 cells, 14 are MAJx2 cells of the rounding
adder's carry chain, at 27 to 33 ps each. No cell drives more than four loads, the largest slew is 71 ps and the
cells are already LVT and SLVT, so neither wire, fanout nor register placement gains much there; only a faster
adder would, and the path meets the period. No lever of the plan was needed: the flow's own repair met every stage.
The fullest global-route windows are those of the release: the congestion map (``make
sdm_lane_fast-congestion``) reads a mean of 48.7% and a fullest window of 79.7% at (50.2, 68.4) um, against 48.5% and
79.1% for the release lane. Global routing after repair at placement left 5 tracks of overflow on 5 edges (the
release lane: 2 on 2), and the detailed router left no violation.

Routed (flow's timing after extraction):

.. code-block:: text

   slow     setup worst    33.2 ps at u_front.sym_valid_q$_SDFF_PP0_/D
   fast     hold  worst    10.4 ps at g_distance[5].u_distance.square_i_s4[3]$_DFF_P_/SI
   slow     insertion 241.3 to 252.9 ps, mean 249.2 ps, 316 port registers within 7.9 ps of it

Sign-off
--------

The first whole run failed power, IR drop and the goals, because the workload ran at the bench's own 888.9 ps:

.. code-block:: text

   fail period/clk: the workload test=workload,seed=1,cases=cases runs clk at 0.889 ns, and the mode func signs
   it off at 0.83333 ns; pass the bench that period in power.workload

Every other check passed, with setup +31.4 ps and hold +10.1 ps. The grade's configuration now passes the workload
the grade's period (``+period_ns=0.83333``), which the locked bench takes as a plusarg; the other runs keep their
own clocks.
