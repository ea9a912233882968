R07 Top closure
===============

The top was built again from synthesis to GDS (``make sdm_top-gds``) on the rebuilt lane, whose whole run passed on
its current RTL and GDS, and then signed off with ``--record``. R05 had left three misses: setup from the scan
inputs into the lanes, the flat setup of the symbol inputs, and the VDD drop at the label SRAM.

Scan inputs in functional mode
------------------------------

In functional mode ``scan_en`` is held low, so no lane register takes its scan input, but the lane's timing view
keeps setup arcs on ``scan_in`` that do not see ``scan_en``. Half a period can't cross the 420 um from the south
edge to lane 0, so 21 ends failed by up to 73.5 ps. Flat timing failed the same paths at the lanes' scan flops (17
ends), where the timer keeps the SI setup check under case analysis too.

The functional-mode case file now holds a setup false path from ``scan_in[*]`` through the lanes' ``scan_in`` pins.
Its reason rests on the lane's own equivalence and RTL checks, both run with ``scan_en`` at 0. Hold stays checked.
The exception is written with ``-through`` so that it also matches the hierarchical pins of the flat netlist. The
two-pass setup repair that the clock tree and route stages used for these ends was taken out.

Lane clocks and the symbol inputs
---------------------------------

R05 clocked each lane about 50 ps after the mean of the top's registers, with two buffers in front of its clock
pin, so that the symbol valid met setup. The port budgets of the top count from the mean of the top's own
registers, but flat timing counts them from the mean of all registers, which the lanes dominate (15,824 of 16,292).
The late lanes therefore bought slack only in the hierarchical view. They also made the hold repair pad the symbol
data, and flat timing charged that padding to setup: -106.4 ps on 85 ends, 64 of them symbol data and 4 symbol
valid.

.. code-block:: text

   flat func SS: setup WNS -106.4 ps TNS -2932.3 ps (85 endpoints), hold WNS 21.5 ps TNS 0.0 ps (0 endpoints): FAIL

The delay buffers are gone. The route stage now only balances: a lane that extraction puts before the mean gets a
buffer only where that brings it nearer the mean. In the final run none needed one, and the lanes came within -0.6
to +7.8 ps of the top's registers at SS. The clock tree check after CTS now allows 40 ps instead of 30, because
placement estimates put the lanes about 20 ps earlier than extraction, and one placement stopped there at -36 ps.

With the lanes balanced, the symbol data have 64.6 ps of setup and carry only their port buffer, so hold no longer
pads them. The symbol valid is the hard case. One pin at mid-height feeds all four lanes, 157 um up to lane 0 and
down to lane 3, within the 40 ps that the lane budget leaves the top. Timing-driven placement had strung four
buffers in series along it, with a detour through the channel below the pin. The placement stage now takes them out
and lets one port buffer drive the four lane pins on an M7 trunk in the west margin, kept from later repair. Flow
figures at SS, after extraction:

.. list-table::
   :header-rows: 1

   * - Driver of ``sym_valid``
     - Grid
     - Lanes from the top (ps)
     - Worst ``sym_valid`` setup (ps)
   * - Four repeaters in series (repair)
     - as in R05
     - -3 to +22
     - -1.8
   * - BUFx16f, straight
     - as in R05
     - -12 to +5
     - +11.8
   * - BUFx16f, straight
     - final
     - -17 to +12
     - -10.6
   * - BUFx16f, 0.16 um M7
     - final
     - -7 to -3
     - +7.7
   * - Two BUFx16f, 0.16 um M7
     - final
     - -2 to +11
     - -41.0
   * - BUFx24, straight
     - final
     - -7 to +1
     - +25.9
   * - BUFx24, straight (make, final layout)
     - final
     - -1 to +8
     - -6.1
   * - BUFx24, 0.16 um M7 (make)
     - final
     - -1 to +8
     - -26.0

Each row is a run of its own from placement on. The rows without make read the lane's routed abstract and slow view
at the floorplan, where make reads the placed abstract, which has the same outline and pins. The same trunk of
about 313 um on M7 had 23 ps of wire delay, 45 fF of load and a 77 ps edge at the far lane in the first BUFx24 run,
and 39 ps, 67 fF and 122 ps in the final layout. The lanes' setup on ``sym_valid`` moves with that edge. The wide
M7 wire read slower in extraction, not faster, so it was dropped. In the final run sign-off reads -15.0 ps on two
ends (lanes 3 and 0), while flat timing of the same layout leaves at least 35.7 ps on every path from the top into
a lane. The miss therefore comes from the lane's timing view at a slow input edge, not from the path itself, and it
stands in ``signoff/pending``.

Supply drop at the label SRAM
-----------------------------

The label SRAM sits in the strip's north-east corner, 38 um from the nearest VDD bump, and draws 4 mW through a
single point in the drop analysis. In R05 the cells around it read 9 to 10 mV of drop and the SRAM 14.3 mV (2.04%).
Two changes to the grid brought it under the 1.8% share:

* The SRAM grid adds M7 straps every 2.7 um over both SRAMs, tied down to M6 and up to M8. Alone this gave 1.85%
  (13.0 mV).
* The M8 and M9 straps now repeat ten times a bump step (5 um) instead of five, at 1.5 um wide, since straps as
  long as the die need 1 um of spacing. One strap of each rail still lies centred under every bump of that rail,
  and each bump now feeds three straps.

The bump array itself was left where it was. With each rail's bumps 50 um apart on a die 102 um wide, any offset
that brings a VDD bump near one SRAM takes it away from the other or puts a bump over the die edge.

Grid at the lane edges
----------------------

The core grid had ended 0.18 um above lane 1, with an M6 strap over the lane's M5 pins, and the route stage cut 50
supply shapes back to clear it. The lane grid now has a halo of two rows (0.54 um) on its north side, and the
cut-back was removed from the route stage. Detailed routing ended with no violations. The only supply shapes left
within 0.5 um of a lane edge are M6 stubs in the margins beside lane 2, away from its pins.

Sign-off
--------

The whole run took 21 minutes with 8 jobs and ended OPEN: 28 checks passed, levels and DRC among them, and only
setup at SS stands open, on the pending row for ``sym_valid``. The record check wrote the top's first 18 figures to
``runs/signoff.csv``. Figures at the final layout. Hierarchical figures are sign-off's, flat figures come from
``make flat-timing`` on both levels' sign-off netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - Setup, func SS, hierarchical (ps)
     - -73.5 (21 ends, scan inputs)
     - -15.0 (2 ends, ``sym_valid``)
   * - Hold, hierarchical, worst corner (ps)
     - +8.9
     - +8.5 (FF)
   * - Setup, func SS, flat (ps)
     - -106.4 (85 ends)
     - +28.6 (inside a lane), +35.7 from the top into a lane
   * - Hold, func SS, flat (ps)
     - +21.5
     - +22.8
   * - Hold, func FF, flat (ps)
     - +9.0
     - +3.2
   * - Lanes from the top's registers, SS (ps)
     - +48 to +53
     - -0.6 to +7.8
   * - Hold buffers after routing
     - 191
     - 133
   * - VDD drop (%)
     - 2.04
     - 1.25 (at lane 1), 0.98 at the label SRAM
   * - VSS drop (%)
     - 1.47
     - 0.53
   * - Supply shapes cut at the route stage
     - 50
     - none

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 35 s
           fail setup/func/SS: -0.014979 ns (at least 0), sym_valid to u_lane3/sym_valid; 2 of 2658 endpoints
           miss, by 0.02975 ns in all
   PASS  ir           2 of 2 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1219 s
           note: the deck ran on 115 of the die's 572 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sdm_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
   flat func SS: setup WNS 28.6 ps TNS 0.0 ps (0 endpoints), hold WNS 22.8 ps TNS 0.0 ps (0 endpoints): PASS
   flat func FF: setup WNS 162.1 ps TNS 0.0 ps (0 endpoints), hold WNS 3.2 ps TNS 0.0 ps (0 endpoints): PASS
   port skew func SS: hclk 7.1 ps of 125.0, clk 10.8 ps of 44.4, lanes 6.7 ps apart: PASS

Open and unchecked
------------------

* ``sym_valid`` into lanes 0 and 3 fails setup at SS in the hierarchical view by 15.0 ps. It moves by some 20 ps
  from one placement to the next with no change to its own driver or trunk, so a fix needs a view of the lane
  that models the slow input edge as flat timing does.
* Flat hold at FF from the top into the lanes is +3.2 ps (``sym_data`` into lane 0), against +8.5 ps in the
  hierarchical view. It passes, but the symbol data now carry no hold buffer at all.
* The drop figures during the work were read with an earlier whole run of the lane, because the lane's run was
  being repeated. The final figures come from the whole run above.
* The two-row halo above the lanes and the denser M8 and M9 straps passed sign-off's DRC on its sample of windows
  only.

Symbol valid repeaters (R08)
----------------------------

The whole run that closed the top after this change is R08 in the run table.

The first tree tried put a BUFx4f beside each lane's ``sym_valid`` pin, fed from the port buffer over the same
157 um trunk. Every lane pin then saw an edge of about 15 ps, but each of those buffers still took the slow edge
at the end of the trunk, and its stage cost 66 to 70 ps with the wire. That is more than the sharp edge gained in
the lane's setup, and the flow read -10.0 ps.

The placement stage now builds a two-level tree. The BUFx24 at the pin drives about 105 um up and down on M7 to
two BUFx12f repeaters, and each repeater drives the two lane pins on its side over about 52 um. Each repeater
is placed in the west margin halfway between the two lane pins of its side, from the pin positions read in
the database, then legalized and locked. The tree is kept from repair. Sign-off's extraction reads the long
wires slower than the flow's, so the trials were also judged by ``--only slack,electrical,clocks``. Figures for
the worst ``sym_valid`` end at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Flow (ps)
     - Sign-off (ps)
   * - BUFx24 straight to the four lane pins (R07)
     - -6.1
     - -15.0
   * - BUFx4f beside every lane pin
     - -10.0
     - not run
   * - BUFx12f beside the nearer lane pin of each side
     - +10.2
     - not run
   * - The same with INVx11 at the port and as repeaters
     - -7.1
     - not run
   * - BUFx12f at the port, BUFx16f beside the nearer lane pin
     - +4.0
     - -10.4
   * - BUFx12f halfway between the port and the far lane pin
     - +11.4
     - +1.7
   * - BUFx12f halfway between the two lane pins (kept)
     - +11.8
     - +6.5

In the inverter run, repair put a BUFx6f in front of the port inverter, whose input is 6.3 fF. In the BUFx16f
run the edge at lane 0 read 76 ps in sign-off against 50 ps in the flow. The kept tree gives edges of 26 to 31 ps
at the four pins in the flow and 29 to 37 ps in sign-off.

.. code-block:: text

                                 0.5780    0.9407 v input external delay
        2   43.1200    0.0323    0.0303    0.9794 v rebuffer285/Y (BUFx24_ASAP7_75t_SL)
        2   18.0449    0.0243    0.0550    1.0345 v sym_valid_repeater_north/Y (BUFx12f_ASAP7_75t_SL)
                       0.0291    0.0059    1.0403 v u_lane0/sym_valid (sdm_lane)
                                 0.0383    1.0468   library setup time
                                           0.0065   slack (MET)

The whole sign-off of this layout passed, and the ``sym_valid`` row was taken out of ``signoff/pending``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 34 s
   PASS  drc          3 of 3 items passed, 1096 s
           note: the deck ran on 115 of the die's 572 windows; --seed draws others
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, faults, record
   flat func SS: setup WNS 13.5 ps TNS 0.0 ps (0 endpoints), hold WNS 21.8 ps TNS 0.0 ps (0 endpoints): PASS
   flat func FF: setup WNS 121.8 ps TNS 0.0 ps (0 endpoints), hold WNS 8.0 ps TNS 0.0 ps (0 endpoints): PASS
   port skew func SS: hclk 7.1 ps of 125.0, clk 12.0 ps of 44.4, lanes 12.8 ps apart: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - Repeaters
   * - Setup, func SS, hierarchical (ps)
     - -15.0 (2 ends, ``sym_valid``)
     - +6.5 (``sym_valid`` into lane 0)
   * - Hold, hierarchical, worst corner (ps)
     - +8.5
     - +8.0
   * - Edge at the lane 0 and 3 pins, flow SS (ps)
     - 120 and 122
     - 26 and 30
   * - Setup, func SS, flat (ps)
     - +28.6, +35.7 from the top into a lane
     - +13.5 (``sym_valid`` into lane 0)
   * - Hold, func FF, flat (ps)
     - +3.2
     - +8.0
   * - Lanes from the top's registers, SS (ps)
     - -0.6 to +7.8
     - +1.0 to +23.1

The ``sym_valid`` input delay still counts from the register nearest the mean clock arrival, and sign-off's clock
check and the port skew above pass. Hold on ``sym_valid`` is at least +60.4 ps at FF in the flow. Sign-off's hold
reports list other ends as worst.

Open and unchecked
------------------

* The hierarchical margin of 6.5 ps is thin. The lanes moved between -8.9 and +23.1 ps from the top's registers
  between these runs with no change to the clock scripts, and about 10 ps of the 17 ps gained in sign-off over
  the BUFx16f run came from the clock, not the tree. Another placement can lose it.
* Flat timing lost 22 ps on ``sym_valid`` into the lanes. The repeater adds a stage that the lane's own netlist
  repays less than its timing view does, so the sharp edge mainly serves the view.
* Lanes 2 and 3 are clocked 17.9 and 23.1 ps after the top's registers. The route stage only delays early lanes.
* The trials with "not run" were judged by the flow alone. DRC again ran on a sample of windows only.
