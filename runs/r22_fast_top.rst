R22 Speed-grade top
===================

The speed grade's top is the top RTL with both changes, synthesized at 833.3 ps (2,132 cells) and laid out around
four R21 lanes with the release's scripts, constraints joined with the grade's period and the release top's pins.
The stages ran with ``make sdm_top_fast-gds`` (4 threads, routing with 8).

First layout
------------

Every pin of the top and of each lane matched release 1.0's (``make pins-fast``), and the bump sources that the grid
script wrote equal the release's committed copy (sign-off's ``rebuilt`` check). The flow's final timing was
-0.2 ps at SS on ``dec_data[19]`` and +5.6 ps of hold at FF. Sign-off gave SIGNOFF PASS with setup +13.3 ps,
hold +7.9 ps, 104.88 mW and 1.31% IR drop.

Flat timing of the whole die then failed at FF in both modes:

.. code-block:: text

   flat func FF: setup WNS 113.6 ps TNS 0.0 ps (0 endpoints), hold WNS -9.9 ps TNS -9.9 ps (1 endpoints): FAIL
   u_noise.g_lane[3].distance[8]$_DFF_P_/SI   -9.9 (VIOLATED)   from scan_in[50]
   u_lane0/u_front.sym_i_q[3]$_DFF_P_/D        0.0 (MET)
   u_lane2/u_front.sym_i_q[3]$_DFF_P_/D        1.4 (MET)

Cause. The grade's lane has a deeper clock tree than the release's (5 to 7 levels against 4 to 5, 249 ps of
insertion at SS against 239 ps). The top's tree balances the lanes with the top's registers at SS, and there the
lanes stand 3 to 10 ps early. At FF the lane's tree shrinks more than the top's 12-level register tree, and the lanes
stand 12 to 19 ps before the top's registers (R19's release top: 0 to 6 ps). The top's own timing counts its port
budgets from the mean of the top's registers, but flat timing counts them from the mean of all registers, which the
lanes' 15,240 registers dominate. So every core-clock input lost 12 to 19 ps of hold in flat timing against what
the top's flow had repaired. A top register late on its branch (``u_noise.g_lane[3]``, 18 ps after the top's mean)
missed, and the symbol inputs of lanes 0 and 2, whose clock pins the tree reaches 6 ps after lanes 1 and 3, fell to
0 ps. The compact derivative's +3.1 ps (a balance buffer on lane 1's clock) is a case of the same kind. Here no
balance buffer was kept, since each would have moved its lane past the top's mean at SS.

Tighter skew bounds did not help: with ``-max_skew 10`` instead of 20 the tree builder returned the same tree,
since it already counts its skew as 7.9 ps with the lanes' insertion from their views.

Fix. A level setting (``top_flat_input_hold`` in ``flow/levels/sdm_top_fast.tcl``) moves the minimum delay of the
core-clock inputs (``sym_valid``, ``sym_data``, ``scan_en``, ``test_mode``, ``scan_in[50:0]``) to the lanes' mean at
FF less 6 ps before both hold repairs: after the tree, from its estimates (-27.8 ps), and on the extracted routes
(-20.0 ps). The sign-off constraints do not change. The release's levels keep the setting off and rebuild byte for
byte. The repair on the routes added 560 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - With the fix
   * - Flow's setup at SS
     - -0.2 ps (``dec_data[19]``)
     - +0.1 ps (``dec_data[19]``)
   * - Flat hold at FF, flow's extraction
     - -5.6 ps (``scan_in[50]``)
     - +9.0 ps (``u_tables.tbl_label[53]`` SI)
   * - Flat hold at FF, sign-off's extraction
     - -9.9 ps
     - +7.9 ps
   * - Flat setup at SS, sign-off's extraction
     - +28.7 ps
     - +35.4 ps
   * - Sign-off setup, hold
     - +13.3, +7.9 ps
     - +19.4, +7.9 ps
   * - Power, IR drop
     - 104.88 mW, 1.31%
     - 104.90 mW, 1.31%

Symbol valid
------------

With the flow's extraction, flat timing gives ``sym_valid`` +45.8 ps of setup at SS at the latest lane register
(lane 1), so the lane's 662 ps budget holds with that much to spare, and +37.6 ps of hold at FF, so its 30 ps
minimum input delay holds too. The top's tree clocks the four lane pins within 0.7 ps of each other at SS and
within 10.1 ps at FF.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sdm_top_fast: 30 passed; not applicable: frozen, antenna, faults, record
   figures: ... cell_area_um2=842.94 ... power_mw=104.9 period_ns=0.83333 setup_slack_ns=0.019364 hold_slack_ns=0.007924
   flat func FF: setup WNS 120.5 ps TNS 0.0 ps (0 endpoints), hold WNS 7.9 ps TNS 0.0 ps (0 endpoints): PASS
   flat func SS: setup WNS 35.4 ps TNS 0.0 ps (0 endpoints), hold WNS 14.2 ps TNS 0.0 ps (0 endpoints): PASS
   port skew func FF: hclk 4.1 ps of 125.0, clk 20.7 ps of 41.7, lanes 17.2 ps apart: PASS

The whole run was recorded. On the recorded layout the project's own checks passed: flat timing in both modes at SS
and FF (setup +35.4 ps, hold +7.9 ps), port-register skew (20.7 ps of 41.7), scan shift through 52 chains and 16,004
flops, the four-state run on the routed netlists of the whole die, SLVT 5.8% of the lane and 7.7% of the die, the
floorplan checks, the pin compare at both levels, and the equivalence of the routed lane and top with the ECO 2
RTL. The top's power is 104.90 mW against 109.1 mW: 103.79 mW in the SRAMs (four lanes' and the shadow copies) and
1.11 mW in the top's cells, 0.30 mW of it leakage. IR drop is 1.31% against the top's 1.8%.
