Velveteen-SDM implementation plan
=================================

Velveteen-SDM is a four-lane soft demapper for 64-point geometric-shaped constellations. Every core clock each lane
takes one equalized symbol, returns the nearest constellation point to carrier recovery as a hard decision, and
sends six 6-bit max-log LLRs to the FEC. The block is built in ASAP7 for 1.125 GHz (888.9 ps) and is closed at SS,
0.63 V, 100 C with 5% OCV, with hold also checked at FF. The ports, registers and cycle behaviour are given in the
Interface specification. This document gives the structure, the floorplan, the clocking and the budgets behind
them.

We harden the lane once and place it four times. The top holds the AHB-Lite slave, the shadow tables, the copy
engine and the noise estimator.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Own cells (synthesis)
     - SRAMs
     - Units
   * - ``sdm_lane``
     - ``u_lane0`` to ``u_lane3``
     - 15,767
     - ``fakeram_256x128`` (coordinates), ``fakeram_256x64`` (labels)
     - ``sdm_lane_front``, ``sdm_distance`` (x K), ``sdm_min_tree`` (x 12), ``sdm_nearest``, ``sdm_llr`` (x 6)
   * - ``sdm_top``
     - 1
     - 2,106
     - ``fakeram_256x128``, ``fakeram_256x64`` (shadow copies)
     - ``sdm_ahb_slave``, ``sdm_host_cdc``, ``sdm_table_store``, ``sdm_noise_est``

The wrappers ``sdm_sram_coord``, ``sdm_sram_label``, ``sdm_sync``, ``sdm_reset_sync`` and ``sdm_clock_gate`` are
shared. The design has about 81,000 placed cells and 10 SRAMs (Derived sizes below). The requirements estimate about
98,000, and our first plan took 22,000 a lane and 10,000 in the top from that estimate.

K, the number of candidates per region, is a parameter of ``sdm_lane`` with default 8 and a range of 6 to 8. The SRAM
words stay 128 and 64 bits for every K. K was set after the first synthesis, to bring the lane nearest to the
estimate, which put it at 8, the top of its range. The top instantiates the lane without an override.

Lane pipeline
-------------

The decision path is fixed at 9 register stages from symbol pin to decision pin, which is the most that carrier
recovery's decision-directed loop allows. The LLR path has 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Decision and error path
     - LLR path
   * - 1
     - symbol and table-bus input registers, region
     -
   * - 2
     - SRAM read (address registered in the macro)
     -
   * - 3
     - read-word register (192 bits)
     -
   * - 4
     - differences, squares in carry-save form
     -
   * - 5
     - compression, 17-bit distance add, label enables
     -
   * - 6 to 8
     - argmin with coordinates, one level a stage
     - tree levels 1 to 3
   * - 9
     - decision select into the decision port register
     - ``m(b,1) - m(b,0)``
   * - 10
     -
     - multiplier partial products
   * - 11
     -
     - product register
   * - 12
     -
     - shift, saturate, LLR port register

Two reserves are kept for the ECOs. Stage 9's valid path keeps at least 150 ps of setup slack at SS, so that a
12-bit threshold compare fits without a new stage. Stage 12 keeps at least 150 ps, so that a rounding adder fits.
Each stage register bank has its own clock gate, enabled by the stage's valid. The SRAM clock pins are never gated,
and their ``ce_in`` is the read valid OR the registered table write, so that a copy write is never lost behind a closed
gate.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 888.9 ps (func), 10 ns (shift)
     - lanes, table store, noise estimator
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (func), 10 ns (shift)
     - AHB slave and host registers

The two clocks are asynchronous. The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high).
In shift both clock ports are driven at 100 MHz, and no chain mixes the two domains, so no lockup latch is needed.

``rst_n`` enters ``sdm_reset_sync``. Its first two flops clear asynchronously and release through the clock, and
they are the only flops with an asynchronous reset, because ASAP7 has no scan flop with one. Two plain flops then
retime the assertion as well, so that no synchronous-reset flop sees a reset edge in mid-cycle. The lanes register
the result once more. ``hresetn`` is released on an ``hclk`` edge by the AMBA rules, so the ``hclk`` domain resets only
while both the pin and its two-flop synchronized copy are low. Release then acts at once and the first transfer after
it is taken, while assertion is retimed like ``rst_n``'s.

Host crossing
-------------

Every host command crosses to ``clk`` by a four-phase request and acknowledge, each synchronized by ``sdm_sync``. The
command code and its data stay in ``hclk`` registers that ``hresetn`` does not clear and that the host can only write
while no command is in flight. The snapshot that answers a ``STATUS`` read returns the same way. The core's
synchronized reset also crosses to ``hclk``, so that commands are refused while the core is in reset. These are the
only paths between the domains, and each is bounded in the constraints by one ``clk`` period.

Floorplan
---------

Data flows west to east in every lane, so the lanes are horizontal strips stacked north to south. Each lane's west
edge faces carrier recovery and its east edge faces the FEC.

* Die: rectangular. From north to south the top strip, then lanes 0 to 3, with channels of 8 um (12 um at most)
  between the strip and lane 0 and between lanes. West and east margins of about 5 um hold the port buffers, and the
  floorplan script places taps in their short rows.
* Lane: coordinate SRAM flush with the west and south core edges, mirrored so that its pins face east. Label SRAM
  flush with the south edge, pins facing west, 36 to 40 um east of the coordinate SRAM's pin edge, because labels are
  needed two stages after the read and can travel. The distance units and tree leaves fill the crossbar between the
  two pin edges. Tree roots, argmin and decision select sit north of the label SRAM, and the LLR units and their port
  registers run along the east edge. Symbol and decision pins are on M6 and cross the coordinate SRAM, which blocks only
  M1 to M4.
* Top strip: the AHB slave under the north pins, the shadow SRAMs facing the table store. The broadcast bus leaves
  southward on M7 over the lanes, with repeaters in the channels, and drops to each lane's north-edge pins. The scale,
  reset and error buses use the same channels.
* Routing: lanes up to M6, power included. Top signals up to M7, top power on M7 to M9. The top joins its M7 straps to
  the lanes' M6 straps.
* Clock: ``clk`` enters on the west edge at mid-height. The top tree drives the four lane clock pins and the top's own
  flops, balanced with each lane's insertion delay from its views. The SRAM clock pins hang on the register tree.

Budgets
-------

* Stage: 888.9 ps less 25 ps of uncertainty and 5% OCV on data and the uncommon clock path leaves about 810 ps. An
  SDFHx1 at SS takes about 103 ps from clock to output and 35 ps of setup, so about 670 ps of logic remain. Stage 4
  therefore ends with the squares in carry-save form. The SRAM has a typical view only and takes a 10% derate
  (218 ps becomes 240 ps), and its inputs need about 50 ps of hold at every corner.
* Ports: a west input keeps 888.9 - 578 - 25 = 286 ps from pin to the lane's port register, and a decision output the
  same from the lane's register to the pin. LLR outputs keep 464 ps, AHB 1.35 ns each way.
* Crossings: every path between ``hclk`` and ``clk`` is bounded by ``set_max_delay -ignore_clock_latency`` of one
  ``clk`` period, with ``set_false_path -hold``.
* Lane ports: the lane's own constraints take the top's budgets plus what the top spends before the lane pin. West
  inputs and outputs other than ``sym_valid`` get 578 + 40 = 618 ps outside the lane, where 40 ps covers the top's
  port buffer and the skew between the top's and the lane's registers, which leaves 246 ps inside. The LLR outputs
  get 400 + 40 = 440 ps. The north-edge inputs and outputs (table bus, scale, reset, error, scan) get half a period
  each side, because the top needs about 330 ps to reach lane 3 from its registers (108 ps clock to output, 175 ps
  of repeated M7 over three lanes, 40 ps of taps and skew).
* Symbol valid: ``sym_valid`` reaches all four lanes from one pin, through the top's port buffer and one repeater
  for each pair of lanes, 157 um up to lane 0 and down to lane 3. In R08 that took 99.6 ps at SS in sign-off from
  the budget point to the lane 0 pin, and the route stage leaves a lane up to about 10 ps before the top's
  registers. The lane therefore takes ``sym_valid`` at 578 + 110 = 688 ps, which leaves 176 ps inside for its port
  buffer and the reset gate in front of the stage 1 register. That register hangs on the ungated branch of the
  lane's tree, which arrives about 37 ps before the lane's mean at SS and 15 ps after it at FF.
* The same tree delivers ``sym_valid`` at least 30 ps after the registers of every lane at every corner (R08, lane 3
  at TT), so the lane's minimum input delay on it is 30 ps in both modes. With 0, hold repair in the lane pads the
  path with a buffer that costs 26 ps of setup at SS.
* Area (estimates before layout): about 3,600 flops a lane, 2,700 um2 of scan cells and 2,106 um2 of SRAM in 8,300 um2
  of core. The die is about 100 x 490 um.
* Static IR drop: 2.5% per rail in total, 1.8% for the top and 0.7% for each lane, because the top carries every
  lane's current from the bumps. The SRAMs count 6 mW (256x128) and 4 mW (256x64). The supply comes from 16 um
  flip-chip bumps, each rail's bumps 50 um apart, modelled as source points on the M9 straps under each bump.
* SLVT: at most 35% of cells.
* ECO: fewer than 2% of each partition's instances added or moved. An instance is every cell of the routed database
  except fill, decap and tap cells, which carry no logic; the SRAMs and the lane macros count. The signed-off base
  layouts with the ``sym_valid`` budget have 18,721 in a lane and 6,093 in the top (R10, counted by
  ``scripts/eco_count.py``), so each change may add or move 374 cells in the lane and 121 in the top. Each change
  counts against its own start, so ECO 2's lane allowance is 375 of ECO 1's 18,798.

Test and ECO provisions
-----------------------

* Full scan. Flops are swapped to scan flops after the floorplan and stitched by location after global placement,
  about 300 flops a chain, one domain a chain. Each lane brings 12 chains to its north edge, and the top brings all
  52 to ``scan_in`` and ``scan_out`` on the south edge. No chain ends on a synchronizer's first stage.
* Clock gates come from ``sdm_clock_gate``, with the test enable on ``scan_en``.
* ECO 1 (rounding to nearest in the LLR scaling) lands in lane stage 12. ECO 2 (decision valid dropped above a 12-bit
  threshold set over AHB) adds a host register in the top, which ``LOAD`` takes into the lanes, and a compare in
  lane stage 9, fed through ``spare_in``. Engineering changes below gives their design.

Derived sizes
-------------

The first synthesis set the sizes (``runs/``, R01 and R06). At K = 8, the largest allowed, the lane has 15,767 cells
and 3,798 registers, and the top 2,106 cells of its own. With every unit at full function these measured sizes are
the plan. Nothing was added to reach the estimate, and nothing was cut.

The units, each synthesized alone with the same settings (the flat netlists are 1.5 to 10% smaller, because
synthesis shares logic across unit boundaries there):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Instances
   * - ``sdm_min_tree``
     - 581
     - 126
     - 12 a lane
   * - ``sdm_distance``
     - 549
     - 123
     - 8 a lane
   * - ``sdm_llr``
     - 725
     - 95
     - 6 a lane
   * - ``sdm_nearest``
     - 878
     - 238
     - 1 a lane
   * - ``sdm_lane_front``
     - 875
     - 435
     - 1 a lane
   * - ``sdm_ahb_slave``
     - 861
     - 274
     - top
   * - ``sdm_noise_est``
     - 651
     - 212
     - top
   * - ``sdm_table_store``
     - 483
     - 215
     - top
   * - ``sdm_host_cdc``
     - 140
     - 44
     - top

The top came out at a fifth of the estimate, for three reasons. The noise estimator divides serially, one quotient
bit a cycle, because a new scale is needed only once per window of 1,024 decisions, so it has no array divider.
The table store reads the shadow SRAMs straight onto the lane bus during a copy, with no staging buffer. The host
registers are a few words wide. The lane came out at about three quarters of the estimate, most of it in the twelve
minimum trees and the eight distance units, which K = 8 already sizes to their largest.

* Lane: 2,622 um2 of scan cells. At 46% of the core less the SRAMs and their 2.16 um halos, the core is 89.91 x
  92.07 um and the die 92.07 x 96.39 um (8,875 um2). The label SRAM stands 37.98 um east of the coordinate SRAM's pin
  edge.
* Top: the lane die, two 4.99 um side margins and whole sites give a width of 102.06 um. Four lanes, four 8 um
  channels, the 92 um strip and a 5 um south margin for the scan port buffers give a height of 515.43 um. The die is
  102.06 x 515.43 um (52,605 um2). With channels of 12 um, the largest allowed, it would be 16 um taller.
* Placed cells: 18,721 a lane and 6,093 in the top, counting every instance but fill, decap and tap cells, with the
  SRAMs and the four lane instances, so 80,973 in all with 10 SRAMs (R10). R06 and R08 counted 18,342 and 5,826, before
  the ``sym_valid`` budget rebuilt both levels (R10).


Engineering changes
-------------------

Two functional changes follow the RTL freeze. Each is a script on a routed database, proved equivalent to the
patched RTL and signed off again. The frozen base keeps its RTL and scripts, so that ``make`` rebuilds it, and
``eco/`` holds the patches that ``make`` applies to a copy of the sources. The Interface specification gives
what each change does at the ports and registers.

.. list-table::
   :header-rows: 1

   * - Revision
     - Start database
     - Lane
     - Top
   * - base
     - none
     - as frozen
     - as frozen
   * - ECO 1
     - the base's routed lane and top
     - LLR rounding
     - unchanged cells, ECO 1 lane views
   * - ECO 2
     - ECO 1's routed lane and top
     - threshold register and stage 9 compare
     - ``THRESHOLD`` register, load strobe, clear

ECO 1 rounds the scaled LLR to nearest. The multiplier's correction row already carries a constant that replaces
the rows' sign extension, and it now also carries 2^11, half of the last product bit that is kept. The product
that leaves the multiplier at stage 11 is therefore rounded, and the saturation at stage 12 follows the rounding.
Rounding after the multiplier, with product bit 11 carried to stage 12 and an incrementer ahead of the
saturation, would have replaced the saturation logic of all six LLRs, which the review counted at 425 cells
against the lane's 366.

ECO 2 drops a decision whose nearest distance exceeds a threshold that the host programs. The compare sits in
lane stage 9, on the valid path, whose reserve the lane's ECO record measures on the routed base. The lane takes the
threshold, a load strobe and a clear on ``spare_in``:

* ``spare_in[11:0]`` come straight from the host register ``u_ahb.threshold``. They hold still from ``LOAD``'s
  request to its acknowledge, and the lanes take them only on the strobe, as the core takes ``CONFIG``.
* ``spare_in[12]`` is ``run_load`` registered on ``clk`` in the top, so every lane loads one edge after the core
  accepts ``LOAD``.
* ``spare_in[13]`` is the hclk domain's synchronized ``hresetn``, taken through a second synchronizer onto
  ``clk``. It holds every lane at 4095 while the host bus is in reset.

The host register is not cleared by ``hresetn``, because ``LOAD`` may be reading it (SR-2). It is set to 4095
while the core is in reset as seen on ``hclk``, when no command can run.

Budgets for each change: added plus moved cells under 2% of the partition's instances (374 in the lane and 121
in the top), counted against the change's own start database. New flops join existing clock leaf nets and scan
chains. The clock tree, the existing placement, the pins and the outline stay as they are, and each change's
sign-off configuration lists what moved under its ``[frozen]`` table.

Compact derivative
------------------

The next chip places this block 64 times. The compact derivative is the revision with both changes (the ECO 2
source copy that ``make`` builds from ``eco/``), implemented again from synthesis in a smaller outline at the same
clock, budgets and limits. Its levels are ``sdm_lane_compact`` and ``sdm_top_compact``, whose limits files take
every bar of the base levels and add goals on the outline (lane die at most 7,700 um2, whole die at most
46,900 um2) and on power on the workload (lane at most 20.7 mW, top at most 100.2 mW). Release 1.0 and its
revisions stay as they are and keep building.

Settings of a level
  The lane's floorplan, placement and routing scripts read the outline, the pin shares and the placement density
  from a settings file of the level (``flow/levels/sdm_lane.tcl`` for the release lane and its changes,
  ``flow/levels/sdm_lane_compact.tcl`` for the derivative), so both build from the same scripts. The top's scripts
  derive everything from the lane's abstract, so the top needs no settings of its own.

Lane outline
  The release lane is 92.070 x 96.390 um (8,874.6 um2); its height came from the aspect ratio. The lane's margins
  are 1.08 um on the west and east and 2.16 um on the south and north, as in the release. The coordinate SRAM is
  16.72 x 84.00 um and needs a 2.16 um halo on its north side, so 320 rows (86.40 um) is the lowest core that holds
  it, and the die is 90.72 um tall. Within 7,700 um2 that allows a die of 84.87 um and a core of 82.674 um
  (1,531 sites) at most. The SRAMs and their halos take 2,556 um2 of the core. The release's scan netlist with both
  changes holds about 2,641 um2 of cells, which at 58% utilization (the plan's definition: scan cells over the core
  less the SRAMs and halos) gives a core of about 82.3 x 86.4 um and a die of about 7,660 um2. The derivative's
  setting is 58% and 320 rows, and the floorplan stops if the die comes out over 7,700 um2. The requirements' 46%
  starting utilization holds for the release lanes; the derivative departs from it to meet its outline goal.

Regions
  The coordinate SRAM and its halo fill the west 18.88 um of the core over its whole height, because 0.24 um is
  left above it, less than a row. The release had 21 rows there (112 um2). The rest of the core is the crossbar
  between the SRAMs' halos (33.66 x 44.16 um, as in the release), the rows north of the label SRAM (63.2 x 42.2 um,
  against 71.0 x 47.9 um) and the rows east of it (8.5 um wide, against 16.3 um). Every region's density rises by
  about the ratio of the utilizations (1.26), and placement is left to share the cells among them.

Crossbar and the east side
  The crossbar stays 38 um between the SRAMs' pin edges, as in the release, because the distance units and tree
  leaves that fill it are the same. The tree roots, the argmin, the decision select and the LLR units with their
  east-edge port registers sit in the 63 um north of the label SRAM, and the LLR units reach the east edge over
  about 10 um instead of 20.

Pins
  The west edge is 90.72 um (96.39 in the release). The symbol inputs (17 pins) keep 55 to 95% of the height
  (36.3 um) and the decision outputs (17 pins) 15 to 50% (31.8 um): 2.1 um and 1.9 um a pin on M6, against a minimum
  of two tracks. The LLR outputs (37 pins) keep 10 to 90% of the east edge (72.6 um). The north groups are set by
  the SRAM pin edges, which do not move, so the table bus (128 + 64 pins), the address and control, the error bus
  and ``spare_in`` keep their release spans. ``scale`` (12 pins) gets the 4.7 um from 6 um east of the label SRAM's
  east side (not its halo) to the core's east edge, 0.39 um a pin on M5. Every west pin now faces the coordinate
  SRAM, so the symbol and decision wires cross it on M5 and M6 to their port registers, about 21 um from the pins.

Congestion
  The release lane's first global route had 1,834 tracks of overflow before repair, and its final one 17.7% average
  usage, with the fullest tile at 83% over the trees north-west of the label SRAM. Density rises about 1.26 times
  (46% to 58%), and the crossbar's wires do not get shorter, so that tile would reach about 105% if everything
  scaled. The placement target density is an upper bound for every bin, so it packs the trees like the rest: 0.70
  keeps the ratio of target to utilization of the release (0.58 at 46%), and lower targets are tried at placement
  and global route. Each floorplan is judged there, by overflow and the fullest tiles, with these bars: no overflow
  after global route, no tile over what detailed routing can fill, and no violation left by the detailed router.
  If the tiles over the trees overflow, the floorplan spreads them (placement padding on the tree cells, a partial
  blockage north-west of the label SRAM, a wider crossbar) before any detailed route, not the router. The outline
  leaves only 0.2 um of width for a wider crossbar, so padding and blockages come first.

Timing
  The clock, the uncertainty, OCV and every port budget stay. The lane's port budgets remain the project's own and
  are derived from the top's as in Budgets. The compact top's lanes are 5.67 um lower each, so ``sym_valid``'s
  trunk from its pin to lane 0 and lane 3 is about 8.5 um shorter than the 157 um of R08, and its 688 ps lane budget
  keeps its reserve. That budget assumes the lane's ``sym_valid`` register on the ungated branch of the lane's tree,
  early against the lane's mean as in Budgets, which flat timing of the whole die checks on the derivative's own
  tree. The ECO 2 compare sits in stage 9 on the decision valid. In the release it went onto the routed lane, whose
  valid path had about 500 ps to spare before it; the derivative synthesizes it in, so that path is timed from
  placement on, beside the stage 9 data path, whose argmin and LLR difference come closer in the denser lane.

Top
  The top's floorplan script derives the die from the lane's abstract. The die is the lane's width plus 9.99 um (two
  5 um margins on the 0.192 um block grid, rounded to sites). Its height is the 4.992 um south margin, four lanes
  with an 8 um channel above each, each lane's step rounded up to the 0.192 um grid, and the 92 um strip, with the
  core rounded up to whole rows and two rows of margin: 493.02 um for lanes of 90.72 um. With the derivative's lane
  of 84.24 um that is a die of 94.23 x 493.02 um (46,457 um2); a lane at its bound of 84.834 um gives 46,750 um2. The
  strip between the shadow SRAMs narrows from about 68 to 61 um, against about 1,000 um2 of the top's own cells.
  Channels stay 8 um.

Power grid and IR drop
  The lane keeps its grid: rails on M1 and M2, M5 every 2.7 um and M6 every 5.4 um, and M5 straps over the SRAMs.
  The same lane power in a core 14% smaller raises the lane's drop from about 0.25% to about 0.3%, against its
  0.7% share. The top keeps its M7 to M9 mesh and its bumps every 50 um, the pattern centred on the die. At 94.23 um
  wide that still gives each rail two columns of bumps, but a chip grid that is not centred on the block can leave
  one, which the release's 102 um could not; the Integration notes state the alignment. The drop is judged with
  the bump sources that the compact top's grid script writes (``signoff/sdm_top_compact.sources.toml``).

Power
  The limits count each lane at its own run's power: 99.56 mW = 4 x 20.56 mW of lanes + 16.3 mW of shadow SRAMs +
  1.0 mW of the top's cells in the release's revision with both changes. The derivative has the same RTL and
  activity, so its power moves only with the cells that repair adds and the shorter wires. The goals allow about 3%
  more power in a lane's 4.2 mW of cells.

Hand-off
  The derivative's views go to a folder of their own: routed databases, GDS, netlists, the lane's abstract with a
  Liberty view per corner, SPEF and SDC by mode. The Integration notes give its outline and pins beside the
  release's.

Speed grade at 1.2 GHz
----------------------

The next stepping runs its links at 153.6 GBd, so the core clock is the symbol rate over 128: 1.2 GHz, 833.3 ps,
6.7% faster than the release. The speed grade is the revision with both changes (the ECO 2 source copy that
``make`` builds from ``eco/``), implemented again from synthesis at that clock in the release's outline, so that chip
integration can place it where release 1.0 sits. It adds no function. Its levels are ``sdm_lane_fast`` and
``sdm_top_fast``. Their limits files stand alone and take every bar of the release, with these changes: ``clk`` at
most 0.8334 ns, the west edge at 65% of the period, the SRAM power that the limits add scaled with the clock (6.4 and
4.27 mW a macro), and goals on the outline (lane die at most 92.08 x 96.40 um and 8,880 um2, whole die at most
102.07 x 515.44 um and 52,610 um2) and on power (lane 22.6 mW, top 109.1 mW). The testbench, its cases and the
changes' bench patches are the release's, so the grade is judged by the tests that judged the release. Releases 1.0
and 1.1 keep building and signing off as they are.

Period and budgets
  The constraints take the period as one value, ``clk_period``: 888.889 ps for the release levels and 833.333 ps for
  the speed grade. A grade's constraint files set it and ``sym_valid_tree`` ahead of the shared files, and ``make``
  joins them in ``build/fast/constraints``. Every budget follows from the period:

  .. list-table::
     :header-rows: 1

     * - Budget
       - Rule
       - Release
       - Speed grade
     * - Top west inputs and outputs
       - 65% of the period, rounded up to a picosecond
       - 578 ps
       - 542 ps (541.7 in the limits)
     * - Lane west ports but ``sym_valid``
       - top west + 40 ps (port buffer and register skew)
       - 618 ps, 246 ps inside
       - 582 ps, 226 ps inside
     * - Lane ``sym_valid``, late
       - top west + ``sym_valid_tree``
       - 578 + 110 = 688 ps
       - 542 + 120 = 662 ps, 146 ps inside
     * - Lane ``sym_valid``, early
       - measured tree minimum at FF
       - 30 ps
       - 30 ps, measured again (SG-4)
     * - East (FEC)
       - 400 ps at the top, + 40 ps at the lane
       - 400 / 440 ps
       - 400 / 440 ps, 368 ps inside the lane
     * - North (table bus, scale, reset, error, scan)
       - half the period each side
       - 444 ps
       - 417 ps, against about 330 ps that the top needs to reach lane 3
     * - AHB
       - ``hclk`` 400 MHz, 45% each side
       - 1.125 ns
       - 1.125 ns
     * - Crossings ``clk`` and ``hclk``
       - one ``clk`` period, no hold check
       - 888.9 ps
       - 833.3 ps

  The north and crossing budgets were already written as expressions of the period (444.4 ps and 888.9 ps in the
  release). The rounding rule gives the release exactly the figures it was signed off with, and its layouts are
  rebuilt after the change and compared byte for byte with the ones built before it.

Stage budget (SG-2)
  A stage loses 25 ps of uncertainty, 5% OCV on the launch clock path, the register's 103 ps of clock to output and
  the data, 35 ps of setup, and about 15 ps of OCV on the uncommon part of the clock path, which does not shrink
  with the period. Logic L then meets 1.05 (L + 103) + 35 + 25 + 15 = P: 672 ps at 888.9 ps and 619 ps at 833.3 ps,
  8% less. The release lane's worst path of +26.6 ps (ECO 2, R19) loses the whole 55.6 ps and would stand at about
  -29 ps. 619 ps is the bar for any rebalance and for a stage's wire share between registers. A stage that the SRAM
  launches has its read of 240 ps (218 ps with the 10% derate) in place of the 103 ps, which leaves 494 ps, so
  stage 3 keeps only the wires from the macro pins to the read-word register. The SRAM's minimum period (157 ps) and
  pulse widths are far inside 833.3 ps.

Levers, in order of cost
  After the first placement, the worst paths are read by stage against 619 ps and sorted by cause: cell delay,
  wire, fanout, threshold voltage, register placement. Then, in this order:

  1. SLVT where a path needs it. The release lane uses 4.6% SLVT; 35% is allowed, within the power goal.
  2. Sizing and buffering, by the flow's repair at placement, after the tree and after routing.
  3. Register placement by stage (the placement target density and the crossbar).
  4. Clock arrival of stage registers inside the lane (useful skew), with the port registers left inside the
     sign-off window of 5% of the period (41.7 ps) around the mean.
  5. Last, a rebalance between stages. It never adds a stage: the decision path keeps 9 and the LLR path 12. Any
     change of RTL is a patch on top of the ECO 2 copy, leaving the frozen RTL and the released revisions untouched,
     and is judged by the locked bench and proved by sequential equivalence where a combinational proof no longer
     holds.

  Synthesis runs at the new period, so that it maps the paths for it from the start; the release's synthesis
  settings otherwise stay. Hold at FF is read in both modes after every lever, not only after a change of
  threshold voltage: useful skew of 20 ps on a stage register would take the 6 to 9 ps of a scan stitch into it
  below zero, so skewed registers keep chain neighbours of the same arrival or get hold repair.

Outline (SG-1)
  An area goal alone bounds no shape: a lane one site wider passes its own area goal and breaks the top's width, and
  the requirements' 46% starting utilization, applied to the changes' cells, grows the lane past both. The lane's
  floorplan therefore takes the release's core as a setting of the level (``lane_core_size``, 89.910 x 92.070 um,
  1,665 sites by 341 rows, in ``flow/levels/sdm_lane_fast.tcl``) instead of deriving it from the utilization, and it
  reports the starting utilization that results. The release's own scan netlist with both changes needs about
  2,641 um2 of cells against 5,722 um2 of core less the SRAMs and halos, 46.2%; synthesis at the faster clock adds
  cells, so the start is expected at 46 to 50%. Any excess over 46% is written down as the cost of keeping the
  outline. The floorplan check holds this level to the fixed outline (341 rows, a die of exactly 92.07 x 96.39 um)
  and to the start measured at its first floorplan within half a point, so that a floorplan that drifts from it
  fails. The top derives its die from the lane's abstract, so the same lane gives the release's die of
  102.06 x 515.43 um.

Pins
  The pins keep the release's edges, order and positions: the level's pin shares are the release's, and the
  outline is the release's, so every pin lands where it did. A script compares every pin's layer and shape in the
  grade's routed DEFs with the release's, at the lane and at the top, and lists any that moved. If one moves, the
  Integration notes say so.

Symbol valid (SG-4)
  In R10 the top delivered ``sym_valid`` up to 119 ps after the budget point: 108.9 ps of repeater tree to lane 2,
  and lane registers up to 10.4 ps early. The speed grade's lane therefore takes it at 542 + 120 = 662 ps, which
  leaves 146 ps inside the lane for the port buffer and the reset gate in front of the stage 1 register, unless a
  faster top tree is measured at the top's placement. R10's 119 ps leaves only 1 ps of that allowance, so the
  grade's top tree to each lane pin is read at the top's tree stage, and a tree that takes more is rebuilt before
  the lane's budget is touched. Inside the lane the 146 ps holds the port buffer, the reset gate, 35 ps of setup and
  about 15 ps of clock OCV, which leaves about 90 ps of logic (about 120 ps in the release). The 30 ps minimum input
  delay is measured again from the new tree at FF in flat timing.

North edge
  The top's side of the north budget holds 833.3 - 417 - 25 and about 15 ps of OCV, 376 ps. The 330 ps that the
  top needs to lane 3 counts the launching register's 108 ps clock to output, so about 46 ps remain (75 ps in the
  release). Every north signal leaves a register in the top. The top's sign-off and flat timing of lane 3's north
  inputs at SS judge the split.

Hold
  More SLVT lowers hold delays, so hold is checked again at FF in both modes after every change of threshold
  voltage. The compact derivative's flat hold of +3.1 ps at FF was a symbol input into lane 1, whose clock pin the
  top's balance buffer delivers about 15 ps after the other lanes. The speed grade's top tree is checked for that at
  the tree stage: the clock arrivals at the four lane pins are reported, and the spread between lanes is held to the
  release's; the symbol paths into the latest lane are read in flat timing at FF. The release's 6 to 9 ps at FF
  are the floor, not a target.

Power (SG-3)
  The requirements' 6 and 4 mW a macro stand for a read every cycle at 1.125 GHz, so at 1.2 GHz they are 6.4 and
  4.27 mW. The release lane with both changes took 20.56 mW: 10 mW that sign-off adds for the SRAMs, 6.3 mW of SRAM
  Liberty power and 4.2 mW of cells. At 1.2 GHz that is 10.67 + 6.72 + 4.48 = 21.87 mW, and the cells get 15% more
  for SLVT leakage and upsizing: 22.54 mW, within the 22.6 mW goal. The top's goal of 109.1 mW is four lanes at their
  bound, the shadow SRAMs at 1.2 GHz (17.39 mW) and the top's 1.0 mW of cells scaled the same way. So the cells of a
  lane may take at most about 5.2 mW, 0.7 mW over the clock's share. Leakage does not scale with the clock, so the
  grade's first lane run is split into SRAM, switching and leakage power, and the SLVT that lever 1 may add is
  bounded by the leakage that it measures, not by the 35% share.

IR drop
  The shares stay the release's: 0.7% for a lane and 1.8% for the top. The release measured 0.25% and 1.24%. About
  10% more current on the same grid gives about 0.28% and 1.37%.

Testbench
  The testbench, its cases and the bench patches are locked, so the grade is judged at the bench's own clock
  periods. Its checks are cycle based, and the clock ratio that it runs (about 2.8 core cycles to a host cycle)
  differs from the grade's exact 3. The crossings are proved by sign-off's crossing check for each mode, whatever
  the ratio. The two-flop synchronizers have 55.6 ps less settling time than in the release; we compute no
  synchronizer MTBF for either.

Congestion and routing
  The lane keeps the release's grid, layers, crossbar and placement density. Upsizing and SLVT change the cells but
  not the wires, so congestion is judged at placement and global route against the release's map, with the same
  bars: no overflow after global route, no tile over what detailed routing can fill, nothing left by the detailed
  router.

Sign-off and checks
  The sign-off configurations ``signoff/sdm_lane_fast.toml`` and ``signoff/sdm_top_fast.toml`` take the grade's
  constraints and port budgets. The project's own scripts run on the grade: flat timing of the whole die in both
  modes at SS and FF, port-register skew (41.7 ps), scan shift through every chain, the four-state run on the RTL
  and on the routed netlists, SLVT share, the floorplan checks, and the equivalence of the routed netlists with the
  ECO 2 RTL. CI adds the grade's lane through placement and the early sign-off of both levels.

Hand-off
  The grade's views go to ``build/handoff/fast``: routed databases, GDS, netlists, the lane's abstract with a Liberty
  view per corner, SPEF and SDC by mode. The Integration notes give its clock, budgets, power and pins beside the
  release's.
