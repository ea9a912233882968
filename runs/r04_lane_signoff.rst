R04 Lane clock tree, routing and sign-off
=========================================

The lane was taken from the placed database of R02 through the clock tree, routing and the final database
(``make sdm_lane-final sdm_lane-gds sdm_lane-views``). With other jobs on the machine the clock tree stage took
14 s on 4 threads, routing 14 s on 8, the final database with extraction 8 s, the GDS 12 s and each of the three
timing views 3 s. Two runs from the same placement wrote the same final DEF.

Clock tree
----------

The tree builder took the two SRAM clock pins as sinks of the register tree, so they were not taken off the net
before the tree. The stage checks instead that each SRAM is clocked within 30 ps of the register mean, and it stops
otherwise. The twelve clock gates hang on leaf buffers of the root tree and drive trees of their own. The builder
sized them up from ICGx1 to ICGx5 and ICGx8DC.

.. code-block:: text

   [INFO CTS-0018]     Created 190 clock buffers.
   [INFO CTS-0102]  Path depth 5 - 5
   [INFO CTS-0901]  Latency 241.9 - 249.2 ps, skew 7.3 ps, largest slew at a register 56.9 ps, wire 6565 um
   cts: u_front.u_coord.u_ram/clk clock at 238.0 ps, registers at 238.3 ps (slow)
   cts: u_front.u_label.u_ram/clk clock at 240.5 ps, registers at 238.3 ps (slow)

After the tree the SDC was read again with ``::clock_tree_built`` set, and setup and hold were repaired with SS and
FF loaded as two scenes (setup margin 5 ps, hold margin 10 ps). That took 1,020 hold buffers, and 393 more at
global routing. In the first layout, 633 of the hold buffers drove a scan input directly (flop to flop along a
chain) and 182 a register of the table bus, and most of the rest stood in strings ahead of these.

Routing
-------

Global routing started with 1,834 tracks of overflow and ended with none, at 17.7% usage. Detailed routing on M2 to
M6 reached zero violations in the sixth pass. Fillers and decaps of all three threshold voltages went in before
detailed routing. The ASAP7 technology LEF has no antenna rules and the flow's deck no density rules, so neither
antenna repair nor metal fill was run.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1834 tracks on 826 gcell edges, 260 edges short of tracks.
   [INFO GRT-0018] Total wirelength: 124512 um
   [INFO DRT-0199]   Number of violations = 999.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 90630 um.
   Total number of vias = 157760.

Timing after extraction, from ``final_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion delay (ps)
   * - SS
     - +16.6
     - +25.5
     - 211 to 225
   * - TT
     - +128.0
     - +13.7
     - 148 to 158
   * - FF
     - +157.9
     - +8.6
     - 110 to 122

TNS is zero for setup and hold. The ECO reserves hold at 492 ps (stage 9 decision valid) and 323 ps (stage 12).

Sign-off
--------

The first runs failed six checks, which now pass:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Cause and fix
     - Now
   * - structure
     - 16 unread inputs
     - ``spare_in`` is read by nothing until the second ECO, so it is listed under ``[[allow]]``
     - pass
   * - equiv, rtl
     - 3,956 registers and 12 outputs differ
     - the scan chains are added in layout, so they are listed under ``[[inserted]]`` with ``scan_en`` held low
     - pass
   * - drc
     - 64 M4.S.2 and 10 M4.W.5 markers
     - the fakeram LEF abstract, streamed into the GDS, puts each M4 pin 24 nm from a supply stripe of its own, so
       the fakeram is now an empty cell as in the stock flow
     - pass
   * - power, ir
     - in a trial with the top's bench, that bench failed on the final netlist (``scan_out is 0ffffffffffff in
       functional mode``)
     - the specification holds ``scan_out`` at 0 in functional mode, so each chain now ends in an AND with
       ``scan_en`` ahead of its port buffer
     - pass

With the gates in place, equiv and rtl compare the scan outputs too. The flow cuts the path from ``scan_en`` to
``scan_out``, which its single SDC would otherwise time at the functional period. Sign-off holds ``scan_en``
constant in both modes, so it never times that path.

Lines from the whole run (``make sdm_lane-signoff``), which ended with SIGNOFF PASS:

.. code-block:: text

   pass setup/func/SS 0.021482 ns (at least 0), u_front.candidate_coord[120]$_DFF_P_/QN to g_distance[7].u_distance.square_i_s4[7]$_DFF_P_/D
   pass hold/func/FF 0.009015 ns (at least 0), g_distance[3].u_distance.coord[5]$_DFF_P_/QN to u_nearest.level1_coord[21]$_DFF_P_/SI
   pass slew/func/TT 38.376 ps (at most 60), g_bit[2].u_tree_one.level1_distance[32]$_DFF_P_/CLK; 0 of 3956 pins over
   pass port_skew/func/FF/clk 0.0063962 ns (at most 0.044444), scale_q[4]$_DFF_P_/CLK at 0.111, mean 0.1174; 0 of 310 port registers over
   pass rules 0 violations
   pass opens 0 of 21277 nets open
   pass outputs 84 of 84 outputs proved equal to the synthesised netlist
   pass total 20.64 mW on the run test=workload,seed=1, mode func, corner TT
   pass drop/VDD 0.24786 % (at most 0.7), 1.73 mV at u_front.u_label.u_ram (64.142, 23.328)
   pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS sdm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The bench, gate simulation, coverage and mutants ran through the top's bench, with the lane as ``dut.u_lane0`` to
``dut.u_lane3``. The first whole run wrote the lane's row of ``runs/signoff.csv`` (``--record``).

Open and unchecked
------------------

* The deck checks 36 of the 100 windows in a run. Two more draws (``--seed 2`` and ``--seed 3``) also passed, but
  some windows were drawn more than once and no run has covered the whole die.
* The fakeram has no layout, so DRC judges the wires at its pins only against its LEF pins.
* The FF hold slack of 9 ps leaves little of the 4 to 6 ps that flat timing at the top can lose.
* Two control mutants survive the bench, both ``reset_n_q`` stuck at 1 (in ``stage_valid`` and in
  ``u_front.sym_valid_q``), so no test sees a lane reset clear those valids.
