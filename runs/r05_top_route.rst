R05 Top clock tree, routing and sign-off
========================================

The top was built from synthesis to GDS (``make sdm_top-gds``) on the RTL with the reset paths of commit
``62340fd``, with the lane's routed LEF and its three timing views from R04. On this machine the clock tree stage
took about 12 s on 4 threads, routing 15 s on 8, the final stage 3 s and the GDS 7 s, 44 s in all with synthesis
and placement. Two runs from the same placement and lane views gave the same timing to the tenth of a picosecond.

Clock tree
----------

The tree builder took the lanes' clock pins as sinks with the insertion delay of their timing view and the two
SRAM clock pins as sinks of the register tree. It built 61 buffers on ``clk`` (depth 4 to 12) and 27 on ``hclk``.
At the clock tree stage, on placement estimates, the lanes' registers were 16 to 18 ps ahead of the mean of the
top's and both SRAMs within 1.1 ps of it.

After routing, two buffers in front of each lane's clock pin clock the lanes about 50 ps after the mean of the
top's registers at SS (see Timing). Figures after extraction, from ``final_timing.rpt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (ps)
     - Top skew (ps)
     - Lane pins (ps)
     - Lane insertion (ps)
     - Lanes from the top (ps)
     - ``hclk`` (ps)
   * - SS
     - 340 to 350
     - 10.4
     - 195 to 198
     - 196 to 200
     - +48 to +53
     - 94 to 96
   * - TT
     - 253 to 265
     - 12.0
     - 143 to 148
     - 144 to 146
     - +28 to +35
     - 68 to 71
   * - FF
     - 200 to 217
     - 16.4
     - 112 to 120
     - 113 to 115
     - +15 to +24
     - 54 to 57

The SRAMs are clocked within 4 ps of the mean of the top's registers at every corner, and the largest clock pin
slew is 51.8 ps.

Routing
-------

The first detailed routes ended with 12 to 16 spacing and end-of-line violations on M4 and M5, all within 0.2 um
of lane 1's north edge. The core grid there ends 0.18 um above the lane, with a full-width M6 VSS strap over the
lane's M5 pins and the M5 straps ending on it, so pins under a strap could only be reached by a jog on M4 in that
gap. At the other lanes the grid starts 0.53 to 0.78 um above the edge. Routing the nets of those pins first left
the same violations. The route stage now cuts supply metal on M5 and up that starts within 0.5 um of a lane's
north edge back to 0.54 um: one M6 strap, its 31 vias and 18 M5 strap ends, all at lane 1. Both supply nets still
pass ``check_power_grid``.

.. code-block:: text

   route: 50 supply shapes cut back at the lanes' north edges
   [INFO PSM-0040] All shapes on net VDD are connected.
   Total          3981506        312795            7.86%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 175353 um.
   Total number of vias = 62251.

Timing
------

Repair on global routes did more harm than good. Their estimates read up to 100 ps slower than extraction on the
wires over the lanes, and they placed the lanes 20 ps further ahead of the top's registers than extraction does.
The electrical repair there buffered 2,766 nets over the lanes against crosstalk, which cost 78 ps of setup, and
the hold repair padded decision outputs with up to four buffers (140 ps at SS). We therefore route in detail
first, extract, and repair once on the extracted wires, followed by an incremental route of what changed. That
repair added 191 hold buffers.

In functional mode the lanes' scan inputs fail setup by 50 to 90 ps, and in every repair they were the worst end,
so the repair stopped before it reached anything else. The setup repairs now leave them out in a first pass and
take them in a second. No buffer is taken out in either pass, or the repeaters of those wires would go too.

With the lanes clocked near the top's mean, the symbol valid missed setup at SS. It is one pin at y = 247.7 um that
feeds all four lanes, 150 um and more from lanes 0 and 3, and the plan leaves the top 40 ps of its budget. Every
other lane interface had room: the decision outputs 70 ps of setup, the symbol data 80 ps of setup and the table
bus over 100 ps. So we clock the lanes later, with up to two BUFx2 in front of each lane's clock pin, aimed at
50 ps after the mean of the top's registers. Sign-off's timing check (``--only timing``) after each change:

.. list-table::
   :header-rows: 1

   * - Lanes from the top at SS
     - Setup WNS, func SS (ps)
     - Failing ends
     - Symbol valid (ps)
     - Decision outputs (ps)
     - Hold WNS (ps)
   * - +5 to +26 (one buffer, aim +15)
     - -87.2
     - 30
     - -19.1
     - +67.7
     - +0.8
   * - +28 to +52 (one buffer, aim +40)
     - -69.1
     - 21
     - -3.1
     - +46.7
     - +8.5
   * - +24 to +43 (one buffer, aim +45)
     - -67.7
     - 20
     - -6.5
     - +73.5
     - +9.4
   * - +45 to +56 (two buffers, aim +50)
     - -57.2
     - 10
     - +12.4
     - +60.5
     - +9.4
   * - +48 to +53 (two buffers, aim +50), reset paths of ``62340fd``
     - -73.5
     - 21
     - +7.6
     - +50.4
     - +8.9

The lane's views were written again between the second and the third row (R04). The tree then came out 20 ps
different, and one buffer no longer reached the aim. The last row is a new synthesis and placement, and the
failing ends in every row but the first three are scan inputs alone.

Sign-off
--------

The whole run (``make sdm_top-signoff``, 18 minutes with 8 jobs) passed 26 checks, DRC and LVS among them.
Setup at SS in functional mode failed on the scan inputs alone, the VDD drop exceeded the top's share, and levels
and record failed. The rows for these four now stand in ``signoff/pending``, and a run of levels and record alone
then reads them as open. Lines from the run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 985 s
           note: the deck ran on 117 of the die's 583 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  routing      6 of 6 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 109 s
   OPEN  slack        38 of 39 items passed, 34 s
           fail setup/func/SS: -0.073477 ns (at least 0), scan_in[2] to u_lane0/scan_in[2]; 21 of 2706 endpoints
           miss, by 0.7159 ns in all
   OPEN  ir           1 of 2 items passed, 515 s
           fail drop/VDD: 2.0429 % (at most 1.8), 14.3 mV at u_tables.u_label.u_ram (94.472, 499.44)
   FAIL  levels       0 of 1 items passed, 0 s
           fail sdm_lane: build/sdm_lane/signoff/report.json says PASS, but changed since: rtl/sdm_reset_sync.sv,
           rtl/sdm_distance.sv, rtl/sdm_llr.sv, rtl/sdm_top.sv
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sdm_top (not signed off): 26 passed; failed: levels, record; open: ir, slack

.. list-table:: Worst slack at sign-off (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - -73.5 (TNS -715.9)
     - +24.8
   * - ``func``
     - TT
     - +38.0
     - +15.1
   * - ``func``
     - FF
     - +95.7
     - +8.9
   * - ``shift``
     - SS
     - +3931.8
     - +24.8
   * - ``shift``
     - TT
     - +4256.2
     - +15.1
   * - ``shift``
     - FF
     - +4439.8
     - +8.9

The drop on VSS was 1.47%, and the workload drew 99.9 mW. The lane RTL (``rtl/sdm_distance.sv``,
``rtl/sdm_llr.sv``) was edited in the working tree while the run went on, so the bench, gate simulation and
mutant results of this run may have read either version.

Open and unchecked
------------------

* The failing setup ends are all scan inputs of lanes 0 to 2. In functional mode ``scan_en`` holds the lanes' scan
  flops in capture, but the lane's timing view has setup arcs on ``scan_in`` that do not see it, and half a period
  is too short for the 420 um from the south edge to lane 0. A functional-mode exception in the constraints, with
  its reason, or a view that carries the condition would remove them.
* The grid cut-back belongs in the power grid script, as a halo of the lanes' macro grid. The drop at the label
  SRAM in the strip's north-east corner is the grid's too.
* Hold repair pads ends that already meet its margin, so the margin after routing is 2 ps. Sign-off read hold
  within 2 ps of the flow's extraction.
* The routed picture (``doc/images/sdm_top_routed.png``) is 415 KB at the top's picture resolution of 0.25 um a
  pixel.
