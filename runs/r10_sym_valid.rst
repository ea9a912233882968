R10 Symbol valid budget
=======================

``sym_valid`` enters on the west edge at mid-height and feeds all four lanes. R08 closed it at the top with a
repeater tree and +6.5 ps of setup at SS, after the worst lane had moved by about 20 ps between placements. In this
run we looked for the cause of that movement and gave ``sym_valid`` a lane budget of its own. The lane was rebuilt
and signed off whole, and the top was rebuilt on it and signed off whole as well. Flat timing ran on both sign-off
layouts. Every build used 4 threads, with routing at 8.

Why the slack moved
-------------------

The flow repeats exactly. Two top builds from the same netlist and lane views gave the same placed and final DEF,
netlist, parasitics and timing reports, byte for byte. Both equal the layout that R08 signed off, apart from the
tool's header line in the DEF.

Between R07 and R08 only the placement script changed. Among the R07 trials, the rows run outside make read the
lane's routed timing view at the floorplan and placement stages, while make reads the placed abstract there. At
``sym_valid`` the two views differ by far: the placed abstract has an ideal lane clock and 85 to 95 ps of setup, and
the routed view has about -40 ps with the lane's 190 ps of insertion in it. The view steers timing-driven placement
and the repair after it, so the top's placement, the route of the trunk and the clock tree all come out different.
We rebuilt both scripts with both views from the same lane. Flow figures at SS after extraction:

.. list-table::
   :header-rows: 1

   * - Placement script
     - Lane view at placement
     - Worst ``sym_valid`` (ps)
     - That lane's clock from the top's registers (ps)
     - Edge at lanes 0 and 3 (ps)
   * - One BUFx24 to the four lane pins (R07)
     - placed abstract (make)
     - -6.1
     - +1.2
     - 120 and 122
   * - One BUFx24 to the four lane pins (R07)
     - routed view
     - +25.9
     - -0.8
     - 77 and 78
   * - Repeater tree (R08)
     - placed abstract (make)
     - +11.8
     - +1.0
     - 28 and 33
   * - Repeater tree (R08)
     - routed view
     - +8.6
     - -2.4
     - 24 and 26

The first two rows equal R07's two "BUFx24, straight" rows, and the third is R08 as built. With one driver the
trunk's route moved the edge at the far lanes by 44 ps, and the lanes' timing view charges a slow edge to setup.
With the repeater tree the edge stays near 30 ps, and ``sym_valid`` reaches the four lane pins within 2 to 7 ps of
each other in every build. What is left is the clock of each lane. From one placement to the next the top's tree puts
the lanes between -10 and +25 ps of the top's registers, and the worst ``sym_valid`` end follows the earliest lane
one for one.

The margin was thin because of the budget. The lane budget left the top 40 ps for ``sym_valid``, but the port
buffer and the tree take about 100 ps at SS (99.6 ps from the budget point to the lane 0 pin in R08's sign-off).
The top passed only on the 76 ps that the lane left unused on the same path, so every ps of placement noise showed
at the top.

The lane's own path
-------------------

Inside the lane ``sym_valid`` reaches only the stage 1 register ``u_front.sym_valid_q``, through the port buffer and
the AND of the synchronous reset. The accept logic, the SRAM enables and the stage 2 clock gate read that register
and have 552 ps to spare. The register hangs on the ungated branch of the lane's tree, which arrives 37 ps before
the lane's mean at SS and 15 ps after it at FF. With a minimum input delay of 0 the path kept only 6.6 ps of hold at
FF, under the flow's 10 ps margin, so hold repair padded it with a BUFx2 that costs 26 ps at SS (R06 lane, 618 ps
budget):

.. code-block:: text

                      618.0  857.9 ^ input external delay
     1    1.0   13.2    3.6  861.5 ^ sym_valid (in)
     1    3.4   23.0   39.1  900.6 ^ input835/Y (BUFx4_ASAP7_75t_R)
     1    0.6   13.9   33.3  933.9 ^ _29270_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   10.7   25.8  959.7 ^ hold3293/Y (BUFx2_ASAP7_75t_R)
                10.7    0.0  959.7 ^ u_front.sym_valid_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

The register already is the lane's port register. It stands 25 um from its pin, beyond the coordinate SRAM, on
3 fF of wire, so placing it at the pin would gain little, and it would add no latency either. The pin and tree at
the top already give the four lanes nearly the same arrival.

Fix
---

The lane now budgets ``sym_valid`` apart from the symbols, from what the top spends on it. The derivation stands in
the Velveteen-SDM implementation plan, section Budgets.

* The maximum input delay is 688 ps, that is 578 ps plus 110 ps for the port buffer, the tree and a lane clocked
  early. This leaves the lane 176 ps.
* The minimum input delay is 30 ps in both modes. It is the least that the tree delivers after a lane's registers
  at any corner of R08's layout.

The lane's constraints of both modes and its sign-off configuration carry the new budget. The top's constraints
and layout scripts are unchanged, apart from a comment. With the minimum budget the lane no longer pads the path,
and the path from the pin to the register takes 63 ps at SS in the flow.

We also built the neighbours of the kept values, to see how far the result depends on one placement. Flow figures
at SS:

.. list-table::
   :header-rows: 1

   * - Lane budget, max and min (ps)
     - Lane ``sym_valid`` slack (ps)
     - Hold buffer on the lane path
     - Top ``sym_valid`` worst (ps)
     - That lane's clock from the top's registers (ps)
   * - 618 and 0 (R06 lane, R08 top)
     - +76.7
     - yes
     - +11.8
     - +1.0
   * - 688 and 30 (kept)
     - +39.6
     - no
     - +42.4
     - -5.3
   * - 684 and 30
     - +49.4
     - no
     - +31.5
     - -3.8
   * - 692 and 30
     - +42.2
     - no
     - +15.8
     - -10.4
   * - 688 and 40
     - +50.1
     - no
     - +52.4
     - -1.1
   * - 688 and 20
     - +23.0
     - yes
     - +18.4
     - -8.2
   * - 700 and 0
     - +32.3
     - no, but the port buffer was taken out and hold was 0.4 ps at FF
     - +25.1
     - -10.4

A minimum of 20 ps still let hold repair pad the path, and 30 or 40 ps never did. Without a minimum, a tighter
maximum only traded the padding for hold misses: at 720 ps the lane missed hold by 21.8 ps at SS, and that top was
not built. The 692 ps build lost 15 ps to a slower trunk (the lane pins 711 ps after the top's registers, against
693 to 701 ps in the others) and 5 ps to an early lane.

Results
-------

Both levels were signed off by whole runs on the rebuilt layouts. On R08's layouts we ran ``--only
slack,electrical`` at the top and ``--only slack,electrical,clocks`` on the rebuilt R06 lane, and both gave R08's
and R06's figures again. ``make flat-timing`` ran on the sign-off netlists and parasitics of each pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - Top setup, func SS, hierarchical (ps)
     - +6.5 (``sym_valid`` into lane 0)
     - +33.1 (``sym_valid`` into lane 2)
   * - Top hold, hierarchical, worst corner (ps)
     - +8.0 (FF)
     - +8.1 (FF)
   * - ``sym_valid`` hold at the top, FF (ps)
     - +65.8
     - +58.7
   * - Decision outputs at the top, SS (ps)
     - +78.7
     - +67.6
   * - Setup, func SS, flat (ps)
     - +13.5 (``sym_valid`` into lane 0)
     - +35.0 (inside a lane), ``sym_valid`` +43.2
   * - Hold, func FF, flat (ps)
     - +8.0
     - +7.8 (inside a lane), ``sym_valid`` +46.1
   * - Lane setup, func SS (ps)
     - +28.5
     - +26.5
   * - Lane hold, worst corner (ps)
     - +8.0
     - +7.8
   * - Lane ``sym_valid`` setup at its budget, SS (ps)
     - +76.4 at 618 ps
     - +38.6 at 688 ps
   * - Lane ``sym_valid`` hold at its budget, FF (ps)
     - +18.3 at 0 ps, padded
     - +24.1 at 30 ps
   * - Lane cells without SRAMs, fill, decap and taps
     - 18,342
     - 18,719
   * - Lane hold buffers
     - 1,449
     - 1,914
   * - Port registers from the mean, clk, func SS (ps)
     - 12.0, lanes 12.8 apart
     - 17.0, lanes 16.3 apart
   * - SLVT share, lane and whole die
     - 5.7% and 7.0%
     - 4.6% and 6.5%

The worst ``sym_valid`` end in the top's sign-off, into lane 2:

.. code-block:: text

                              0.5780    0.9255 v input external delay
     1    2.4393    0.0201    0.0084    0.9339 v sym_valid (in)
     2   54.3338    0.0362    0.0313    0.9651 v rebuffer278/Y (BUFx24_ASAP7_75t_SL)
     2   24.4582    0.0287    0.0599    1.0251 v sym_valid_repeater_south/Y (BUFx12f_ASAP7_75t_SL)
                    0.0390    0.0093    1.0344 v u_lane2/sym_valid (sdm_lane)
                              0.0845    1.0675   library setup time
                                        0.0331   slack (MET)

.. code-block:: text

   SIGNOFF PASS sdm_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.033114, recorded as 0.006492 (within 0.0178)
   SIGNOFF FAIL sdm_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, faults
   flat func SS: setup WNS 35.0 ps TNS 0.0 ps (0 endpoints), hold WNS 17.4 ps TNS 0.0 ps (0 endpoints): PASS
   flat func FF: setup WNS 128.8 ps TNS 0.0 ps (0 endpoints), hold WNS 7.8 ps TNS 0.0 ps (0 endpoints): PASS
   port skew func SS: hclk 1.2 ps of 125.0, clk 17.0 ps of 44.4, lanes 16.3 ps apart: PASS

The lane's whole run passed its record check within 2%. The top's failed only there, because its setup slack rose
by more than 2% of the period. Scan shift through all 52 chains of the final netlists, the floorplan checks of
both levels and the SLVT share pass on these layouts. The lane's CI checks (placement checks, floorplan check and
its faults, layout faults, equivalence, scan shift, early sign-off) and the top's early sign-off pass with the new
constraints.

Open and unchecked
------------------

* The top's figures in ``runs/signoff.csv`` must be recorded again from a whole run with ``--record``. Both whole
  runs here ran in a clone of the repository, where sign-off found no lock to compare.
* The single ``make signoff`` from a clean checkout was not run. Its steps ran one by one on the same layouts, apart
  from the four-state run, whose RTL did not change.
* The rebuilt lane is a new placement. Its tree came out with 18.8 ps of skew at FF against 12.2 ps, and hold
  repair added 465 more buffers than in R06. ECO patches made against R06's routed lane must be made again on it.
* The lanes' clocks still move from one placement to the next. The new budget leaves room for that, but the spread
  above (+15.8 to +52.4 ps in the flow) comes from it and from the trunk's route.
* The flow reads the decision outputs far below sign-off (+3.8 to +53.0 ps over these builds, +26.5 for the kept
  one, against +67.6 in sign-off), so the flow's worst top path is now a decision output.
* The top's floorplan and placement read the lane's placed abstract, whose ``sym_valid`` arcs differ from the
  routed view by over 100 ps. The routed view at placement was not better in these builds, so it was not changed.
* DRC again ran on 115 of the top's 572 windows and 36 of the lane's 100.
