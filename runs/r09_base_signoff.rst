R09: base revision, make signoff from a clean checkout
======================================================

We cloned commit ``92ed496`` into an empty folder, linked an empty ``build/`` under ``/var/cache``, set ``HOME`` to
an empty folder and ran ``make signoff`` once, with the default thread counts. This is the first run of the whole
target from a clean checkout. An earlier attempt at ``2f309a9`` stopped at the top's floorplan, because no rule
named the lane's early abstract LEF (the abstract rule wrote it beside its Liberty view without declaring it).
``92ed496`` declares both outputs of that rule, and nothing else changed.

Result
------

All 13 steps passed in 2,012 s (33.5 minutes). Both whole sign-off runs end in SIGNOFF PASS, with the outline
goals that the specification's limits now hold.

.. code-block:: text

   PASS lane-build, 57 s
   PASS top-build, 49 s
   PASS lane-signoff, 776 s
   PASS top-signoff, 1012 s
   PASS flat-timing, 94 s
   PASS port-skew, 0 s
   PASS scan-shift-lane, 6 s
   PASS scan-shift-top, 8 s
   PASS four-state, 1 s
   PASS vt-share, 1 s
   PASS vt-share-final, 1 s
   PASS floorplan-lane, 3 s
   PASS floorplan-top, 3 s
   13 passed, 0 failed

Lines from the two sign-off reports:

.. code-block:: text

   sdm_lane PASS
     slack setup/func/SS   0.028518 ns, u_front.candidate_coord[112] to g_distance[7].u_distance.square_q_s4[6]
     slack hold/func/FF    0.007975 ns, scan_in[6] to u_nearest.level2_distance[0]/SI
     ir drop/VDD           0.24786 % (at most 0.7)
     goals die_area_um2    8874.6 (at most 8880)
     mutants all           30 of 30 caught; coverage lines 198 of 198, branches 31 of 31
   sdm_top PASS
     slack setup/func/SS   0.006492 ns, sym_valid to u_lane0/sym_valid
     slack hold/func/FF    0.008004 ns, hwdata[26] to u_ahb.g_stage[3].value[26]/D
     ir drop/VDD           1.245 % (at most 1.8)
     goals die_area_um2    52605 (at most 52610); decision latency 9, 4 symbols and 24 LLRs a cycle
     mutants all           30 of 30 caught (1 proved equivalent, 1 set aside); coverage lines 468 of 468

The project's own checks on the same layouts:

.. code-block:: text

   flat func SS: setup WNS 13.5 ps, hold WNS 21.8 ps: PASS
   flat func FF: setup WNS 121.8 ps, hold WNS 8.0 ps: PASS
   flat shift SS: setup WNS 4198.9 ps, hold WNS 21.8 ps: PASS
   flat shift FF: setup WNS 4563.3 ps, hold WNS 8.0 ps: PASS
   port skew func SS: hclk 7.1 ps of 125.0, clk 12.0 ps of 44.4, lanes 12.8 ps apart: PASS

Every figure equals R06 (lane) and R08 (top), and the figures that sign-off writes to ``runs/signoff.csv`` came out
unchanged, so the layouts repeat exactly from the committed files at these thread counts. The base revision is
signed off at ``92ed496``.

What this run does not cover: the two engineering changes, which came later, and the hand-off views. The margins
are as thin as in R08: 6.5 ps of setup on ``sym_valid`` at the top and 8 ps of hold at FF in both levels.
