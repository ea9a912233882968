R14: release 1.0, make signoff of both revisions from a clean checkout
=======================================================================

We cloned commit ``7032d08`` into an empty folder, linked an empty ``build/`` under ``/var/cache``, set ``HOME`` to
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release`` once, with the default thread counts. The run
rebuilt the base revision, the ECO 1 revision and the ECO 2 revision to GDS from the committed files, ran every
whole sign-off with the release bars, then the project's own checks on each revision and the hand-off of the base
and of ECO 2. The three lane runs went side by side, then the two top runs.

All 33 steps passed in 3,840 s (64 minutes).

.. code-block:: text

   PASS lane-build, 58 s              PASS eco1-scan-shift-lane, 4 s
   PASS top-build, 46 s               PASS eco1-scan-shift-top, 9 s
   PASS eco1-build, 67 s              PASS eco1-four-state, 1 s
   PASS eco2-build, 72 s              PASS eco1-count, 6 s
   PASS lane-signoff, 1639 s          PASS eco1-equiv, 7 s
   PASS eco1-lane-signoff, 1639 s     PASS eco1-same, 4 s
   PASS eco2-lane-signoff, 1639 s     PASS eco2-flat-timing, 74 s
   PASS top-signoff, 1703 s           PASS eco2-port-skew, 1 s
   PASS eco2-top-signoff, 1703 s      PASS eco2-scan-shift-lane, 7 s
   PASS flat-timing, 71 s             PASS eco2-scan-shift-top, 12 s
   PASS port-skew, 0 s                PASS eco2-four-state, 1 s
   PASS scan-shift-lane, 4 s          PASS eco2-vt-share-final, 1 s
   PASS scan-shift-top, 6 s           PASS eco2-count, 11 s
   PASS four-state, 1 s               PASS eco2-equiv, 12 s
   PASS vt-share, 1 s                 PASS handoff, 16 s
   PASS vt-share-final, 1 s
   PASS floorplan-lane, 2 s
   PASS floorplan-top, 2 s
   33 passed, 0 failed

Verdicts, each a whole run with ``--release``:

.. code-block:: text

   SIGNOFF PASS sdm_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_lane_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_lane_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_top: 30 passed; not applicable: lock, frozen, antenna, faults
   SIGNOFF PASS sdm_top_eco2: 31 passed; not applicable: lock, antenna, faults

``lock`` is not applicable in a clone outside the project's own folder, where the specification's copy cannot be
compared. The ``record`` check compared every figure with ``runs/signoff.csv`` and passed, so the layouts repeat the
recorded ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 2
   * - Lane setup SS / hold FF (ps)
     - +26.5 / +7.8
     - +26.6 / +7.7
   * - Top setup SS / hold FF (ps)
     - +33.1 / +8.1
     - +39.5 / +8.5
   * - Flat setup SS / hold FF, func (ps)
     - +35.0 / +7.8
     - +32.3 / +6.3
   * - Port registers from the mean, clk, flat SS (ps)
     - 17.0 of 44.4
     - 17.0 of 44.4
   * - IR drop VDD, lane / top (%)
     - 0.25 / 1.24
     - 0.25 / 1.24
   * - SLVT, lane / die (%)
     - 4.6 / 6.5
     - 4.7 / 6.6
   * - Scan flops shifted through 52 chains
     - 15,941
     - 16,004
   * - Control mutants caught, top / lane
     - 20 of 20 / 18 of 20
     - 20 of 20 / 18 of 20
   * - Cells added plus moved, lane / top
     -
     - 166 of 374 / 108 of 121

The lane's control mutants read 18 of 20 here, because a release does not count the lane's own bench
(``[[extra_bench]]``), which catches the last two (R11). The ECO counts are against the base; per change they are
77 (ECO 1) and 89 (ECO 2) in the lane, and 0 and 108 in the top. The three equivalence proofs (ECO 1 lane, ECO 2
lane, ECO 2 top with the lanes as black boxes) ended EQUIVALENT with exit 0, and the ECO 1 top equals the base's
DEF byte for byte.

The hand-off folders ``build/handoff/base`` and ``build/handoff/eco2`` were written with routed databases, DEF,
GDS, netlists, the lane's abstract and timing views, the top's timing views, SPEF and SDC by mode.

Not covered by this run: the ECO 1 top has no whole sign-off of its own (R13); the DRC check samples windows
(115 of 572 at the top); hold at FF stays at 6 to 8 ps at every level.
