R18 and R19 Release 1.1
========================

Release 1.1 adds the compact derivative and the ECO 1 top's whole run to release 1.0. Each attempt was one ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh checkout of the commit under the project's folder, with an empty build
folder and an empty HOME. It rebuilt every level of the base, ECO 1, ECO 2 and the derivative from synthesis to
GDS, ran the whole sign-off of the four lanes side by side and then of the four tops, then the project's own checks
on every revision and the hand-off of three revisions.

R18, first attempt
------------------

At ``6758ff1`` with 4 sign-off jobs a run: 48 of 50 steps passed in 7,610 s. Every whole run gave SIGNOFF PASS with
the release bars. The ECO 1 and ECO 2 four-state steps failed before they started:

.. code-block:: text

   make[1]: *** No rule to make target '/src/design.json', needed by 'signoff-eco1-four-state'.  Stop.

The step rules had been made to take the source folder as an argument (``8531fe7`` and before), and the two
revisions passed ``$(ECO1)/src`` and ``$(ECO2)/src``, which are set further down the Makefile and were still
empty there. ``6ac1c87`` passes the folders by the build path. Both steps then passed on that run's outputs, and
``make -n`` resolves every one of the 50 steps.

R19, release 1.1
----------------

At ``6ac1c87`` with 8 sign-off jobs a run: 50 of 50 steps passed in 5,305 s. The lanes' sign-off took 2,006 s side
by side and the tops' 2,307 s; the builds of all four revisions took 6 minutes. Every figure below equals
R18's.

.. code-block:: text

   SIGNOFF PASS sdm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_lane_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS sdm_top_eco1: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS sdm_top_eco2: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS sdm_top_compact: 31 passed; not applicable: frozen, antenna, faults

``lock`` ran and passed in every configuration, since the checkout stood in the project's folder. ``record``
compared every figure with ``runs/signoff.csv`` and passed, so every layout repeats its recorded one: release 1.0's
as in R14, the derivative's as in R15 and R16, and the ECO 1 top's as in R17.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
     - Compact
   * - Lane setup SS / hold FF (ps)
     - +26.5 / +7.8
     - +26.6 / +7.9
     - +26.6 / +7.7
     - +38.9 / +9.4
   * - Top setup SS / hold FF (ps)
     - +33.1 / +8.1
     - +33.3 / +8.1
     - +39.5 / +8.5
     - +30.6 / +8.5
   * - Flat setup SS / hold FF, func (ps)
     - +35.0 / +7.8
     - +27.4 / +7.9
     - +32.3 / +6.3
     - +32.6 / +3.1
   * - Port registers from the mean, clk, SS / FF (ps, limit 44.4)
     - 17.0 / 19.1
     - 16.9 / 19.1
     - 17.0 / 19.1
     - 19.2 / 23.7
   * - Die, lane / top (um2)
     - 8,874.6 / 52,604.8
     - same
     - same
     - 7,642.3 / 46,457.3
   * - Power, lane / top (mW)
     - 20.53 / 99.41
     - 20.54 / 99.45
     - 20.56 / 99.56
     - 20.67 / 100.04
   * - IR drop, lane / top (%)
     - 0.25 / 1.24
     - 0.25 / 1.24
     - 0.25 / 1.24
     - 0.25 / 1.23
   * - SLVT, lane / die (%)
     - 4.6 / 6.5
     - 4.8 / 6.6
     - 4.7 / 6.6
     - 6.0 / 7.8
   * - Scan flops shifted through 52 chains
     - 15,941
     - 15,941
     - 16,004
     - 16,004
   * - Control mutants caught, lane / top
     - 18 of 20 / 20 of 20
     - 18 of 20 / 20 of 20
     - 18 of 20 / 20 of 20
     - 18 of 20 / 20 of 20

The lanes' control mutants read 18 of 20, because a release does not count the lane's own bench
(``[[extra_bench]]``), which catches the last two (R11). The ECO cell counts (77 and 89 in the lane, 0 and 108 in
the top), the equivalence proofs (ECO 1 lane, ECO 2 lane and top, compact lane and top, each EQUIVALENT with exit
0), the ECO 1 top's byte compare with the base, the four-state runs (and the derivative's on its whole-die
netlists) and the floorplan checks of every level passed. ``build/handoff/`` holds ``base``, ``eco2`` and
``compact``.

Not covered by this run: the DRC check samples windows of the tops; the fakeram SRAMs are empty cells in the GDS
and their power is an estimate; the ECO 1 top has no frozen check (R17).
