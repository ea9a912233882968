Runs
====

One row a run that decided something. Setup is the worst slack at SS, hold the worst at FF, both in ``func`` after
extraction where the stage is routed, and on placement estimates before. DRC counts the router's markers (the
sign-off deck where a sign-off run was made). Area is the standard-cell area without fill, taps and decaps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - both
     - synthesis
     - +49.7 (lane), +145.1 (top)
     - 0
     - not timed
     - n/a
     - n/a
     - 2,398 (lane), 346 (top)
     - ``r01_sizing.rst``
   * - R02
     - lane
     - placement
     - +35.7
     - 0
     - not timed
     - 0
     - n/a
     - 2,729 (scan netlist)
     - ``r02_lane_place.rst``
   * - R03
     - top
     - placement
     - -2.0
     - -2.0
     - not timed
     - 0
     - n/a
     - n/a
     - ``r03_top_place.rst``
   * - R04
     - lane
     - sign-off, SIGNOFF PASS
     - +21.5
     - 0
     - +9.0
     - 0
     - 0
     - 2,987
     - ``r04_lane_signoff.rst``
   * - R05
     - top
     - sign-off, SIGNOFF FAIL (slack, ir open)
     - -73.5 (scan inputs only)
     - -715.9
     - +8.9
     - 0
     - 0
     - see record
     - ``r05_top_route.rst``
   * - R06
     - lane
     - sign-off, SIGNOFF PASS (recorded)
     - +28.5
     - 0
     - +8.0
     - 0
     - 0
     - 2,877
     - ``r06_lane_trim.rst``
   * - R07
     - top
     - sign-off, SIGNOFF OPEN (slack), flat timing passes
     - -15.0 (``sym_valid``); flat +28.6
     - -29.8
     - +8.5; flat +3.2
     - 0
     - 0
     - 768 (own cells)
     - ``r07_top_closure.rst``
   * - R08
     - top
     - sign-off, SIGNOFF PASS (recorded); flat timing and port skew pass
     - +6.5; flat +13.5
     - 0
     - +8.0; flat +8.0
     - 0
     - 0
     - 767 (own cells)
     - ``r07_top_closure.rst``, section on the symbol valid repeaters
   * - R09
     - both
     - ``make signoff`` from a clean checkout at ``92ed496``: SIGNOFF PASS at both levels, own checks pass
     - +28.5 (lane), +6.5 (top); flat +13.5
     - 0
     - +8.0 (lane, top, flat)
     - 0
     - 0
     - 2,877 (lane), 767 (top's own cells)
     - ``r09_base_signoff.rst``
   * - R10
     - both
     - lane budget of its own for ``sym_valid``; SIGNOFF PASS at both levels (recorded)
     - +26.5 (lane), +33.1 (top); flat +35.0
     - 0
     - +7.8 (lane), +8.1 (top); flat +7.8
     - 0
     - 0
     - 2,903 (lane), 776 (top's own cells)
     - ``r10_sym_valid.rst``
   * - R11
     - both
     - bench, coverage and mutants: three surviving control mutants killed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r11_bench_mutants.rst``
   * - R12
     - lane
     - ECO 1 and ECO 2 layout stages, SIGNOFF PASS each (recorded)
     - +26.6 (ECO 1), +26.6 (ECO 2)
     - 0
     - +7.9 (ECO 1), +7.7 (ECO 2)
     - 0
     - 0
     - 2,910 (ECO 1), 2,922 (ECO 2)
     - ``r12_lane_eco.rst``
   * - R13
     - top
     - ECO 2 layout stage, SIGNOFF PASS (recorded); ECO 1 top equal to the base
     - +39.5
     - 0
     - +8.5
     - 0
     - 0
     - 791 (own cells)
     - ``r13_top_eco.rst``
   * - R14
     - both, base and ECO 2
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at ``7032d08``, 33 of 33 steps
     - +26.5 / +26.6 (lane), +33.1 / +39.5 (top); flat +35.0 / +32.3
     - 0
     - +7.8 / +7.7 (lane), +8.1 / +8.5 (top); flat +7.8 / +6.3
     - 0
     - 0
     - 2,903 / 2,922 (lane), 776 / 791 (top)
     - ``r14_release.rst``
   * - R15
     - compact lane
     - sign-off, SIGNOFF PASS (recorded); three placement densities routed
     - +38.9
     - 0
     - +9.4
     - 0
     - 0
     - 2,885
     - ``r15_compact_lane.rst``
   * - R16
     - compact top
     - sign-off, SIGNOFF PASS (recorded); own checks pass
     - +30.6; flat +32.6
     - 0
     - +8.5; flat +3.1
     - 0
     - 0
     - 826 (own cells)
     - ``r16_compact_top.rst``
   * - R17
     - ECO 1 top
     - whole sign-off, SIGNOFF PASS (recorded)
     - +33.3
     - 0
     - +8.1
     - 0
     - 0
     - as the base
     - ``r17_eco1_top.rst``
   * - R18
     - all, four revisions
     - release 1.1, first attempt at ``6758ff1``: 48 of 50 steps, every whole run SIGNOFF PASS; two four-state steps
       failed on a Makefile path
     - as R14 to R17
     - 0
     - as R14 to R17
     - 0
     - 0
     - as R14 to R17
     - ``r18_release_1_1.rst``
   * - R19
     - all, four revisions
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout at ``6ac1c87``, 50 of 50 steps,
       SIGNOFF PASS at all eight levels
     - lane +26.5 / +26.6 / +26.6 / +38.9, top +33.1 / +33.3 / +39.5 / +30.6 (base / ECO 1 / ECO 2 / compact); flat
       +35.0 / +27.4 / +32.3 / +32.6
     - 0
     - lane +7.8 / +7.9 / +7.7 / +9.4, top +8.1 / +8.1 / +8.5 / +8.5; flat +7.8 / +7.9 / +6.3 / +3.1
     - 0
     - 0
     - as R14 to R17
     - ``r18_release_1_1.rst``
   * - R20
     - speed-grade lane
     - routed, pins by the pin placer; release rebuilt byte for byte after the constraint change
     - +14.4 (flow); +32.9 at placement
     - 0
     - +9.6 (flow)
     - 8 tracks at placement repair, 0 routed
     - 0
     - 2,669 at the floorplan
     - ``r20_fast_lane.rst``
   * - R21
     - speed-grade lane
     - the release's pins; SIGNOFF PASS at 833.3 ps (recorded), after a first run that failed power on the
       workload's period
     - +31.4
     - 0
     - +10.1
     - 5 tracks at placement repair, 0 routed
     - 0
     - 2,920.7 (sign-off)
     - ``r20_fast_lane.rst``
   * - R22
     - speed-grade top
     - SIGNOFF PASS, then flat hold at FF missed by 9.9 ps; inputs' hold repaired from the lanes' mean; SIGNOFF
       PASS (recorded)
     - +19.4; flat +35.4
     - 0
     - +7.9; flat +7.9
     - 0
     - 0
     - 842.9 (top's own cells)
     - ``r22_fast_top.rst``
   * - R23
     - speed grade
     - both whole runs with ``--release`` from a clean checkout of ``a8ac72d``: SIGNOFF PASS, lock and record pass;
       layouts byte for byte R21's and R22's
     - lane +31.4, top +19.4
     - 0
     - lane +10.1, top +7.9
     - 0
     - 0
     - as R21, R22
     - ``r23_fast_clean.rst``

RTL freeze
----------

The RTL is frozen at commit ``eaeed4f``, after R06 removed the lane's constant registers and the reset paths lost
their test-mode bypass (``62340fd``). The die outline that 46% lane utilization and 8 um channels give is 102.06 x
515.43 um (52,605 um2). With 12 um channels, the most the specification allows, it would be 102.06 x 531.4 um.
