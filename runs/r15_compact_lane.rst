R15 Compact lane
================

The compact lane is the RTL with both engineering changes, synthesized again and laid out with the settings of
``flow/levels/sdm_lane_compact.tcl``: 320 rows of core, 58% utilization and a placement density of 0.70. The
stages ran with ``make sdm_lane_compact-views sdm_lane_compact-gds`` (4 threads, routing with 8) and the whole
sign-off with ``make sdm_lane_compact-signoff SIGNOFF_FLAGS=--record``, from a working tree whose flow, settings and
Makefile rules for the lane equal those of commit ``2c36861`` and of every later commit.

Floorplan and placement
-----------------------

Synthesis gave 15,802 cells. The floorplan reported:

.. code-block:: text

   floorplan: cells 2628.8 um2, core 82.080 x 86.400 um, die 7642.3 um2, utilization 58.0%
   floorplan: crossbar 37.982 um between the pin edges
   floorplan: 3810 flops swapped to scan flops

The die is 84.24 x 90.72 um, 13.9% under the release's 8,874.6 um2. No row is left above the coordinate SRAM, so
the floorplan check now takes a lane's core from the die less its margins; on the first try it had taken it from
the rows and failed the SRAM's west edge. Placement closed at +31.8 ps (SS, scan flops, clock gates, OCV and
uncertainty), TNS 0, and global routing found no overflow. The router's fullest area was 98% of what detailed
routing can fill, at (54.7, 54.7) to (57.0, 57.0) um, just north-west of the label SRAM, where the release's was
81%. The stage 9 valid path, with the ECO 2 compare synthesized in, had +308.0 ps, and the worst stages were 7 and
11 (+32.3 and +31.8 ps).

``make sdm_lane_compact-congestion`` draws the placed lane's global-route usage in windows of 4 x 4 tiles
(``doc/images/sdm_lane_compact_congestion.png``, beside ``doc/images/sdm_lane_congestion.png`` for the release).
The count includes the supply straps, so the figures are higher than the router's own:

.. list-table::
   :header-rows: 1

   * - Lane
     - Mean usage
     - Fullest window
     - Where
   * - release
     - 48.5%
     - 79.1%
     - (54.7, 50.2) um
   * - compact
     - 51.1%
     - 81.9%
     - (54.7, 63.8) um

Both maps show the same ridge along the west side of the label SRAM's column, where the trees meet the label
bus. ``scripts/lane_regions.py`` gives the cell density by region of the placed lanes:

.. list-table::
   :header-rows: 1

   * - Region
     - Release
     - Compact
   * - crossbar, 33.66 x 44.16 um
     - 47.5%
     - 61.0%
   * - north of the label SRAM
     - 49.3% of 71.0 x 47.9 um
     - 60.2% of 63.2 x 42.2 um
   * - east of the label SRAM
     - 39.0% of 16.3 um wide
     - 52.0% of 8.5 um wide
   * - north of the coordinate SRAM
     - 43.3% of 5.9 um high
     - no row

Placement density
-----------------

A global placement target is an upper bound for every bin, so a lower one spreads the trees too. Two lower targets
ran from the same floorplan database through routing and the final stage, in folders of their own with the same
scripts and thread counts. Setup and hold are the final stage's own figures, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Density
     - Placed WNS (ps)
     - Fullest area, placement / route
     - Final setup SS (ps)
     - Final hold FF (ps)
     - DRC
   * - 0.62
     - +33.9
     - 93% / 94%
     - +21.1
     - +9.5
     - 0
   * - 0.66
     - +32.5
     - 91% / 94%
     - +20.7
     - +8.0
     - 0
   * - 0.70
     - +31.8
     - 98% / 96%
     - +19.4
     - +10.6
     - 0

The differences are within 2 ps and every target routed clean, so 0.70 stayed.

Clock tree, routing and sign-off
--------------------------------

The tree has 3,812 sinks, with 8.5 ps of skew at SS (278.2 to 286.7 ps) and 16.0 ps at FF. Detailed routing
started from 1,135 violations and ended with none. The final stage read +19.4 ps of setup at SS and +10.6 ps of
hold at FF.

The whole sign-off gave ``SIGNOFF PASS sdm_lane_compact: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` and wrote the level's rows of ``runs/signoff.csv``. Against the release's lane with both
changes (R14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release, ECO 2 lane
     - Compact lane
     - Goal
   * - Die (um2)
     - 8,874.6
     - 7,642.3
     - at most 7,700
   * - Setup, SS (ps)
     - +26.6
     - +38.9
     - 0 or more
   * - Hold, FF (ps)
     - +7.7
     - +9.4
     - 0 or more
   * - Power on the workload (mW)
     - 20.56
     - 20.67
     - at most 20.7
   * - Cells (mW)
     - 4.24
     - 4.35
     -
   * - IR drop, VDD
     - 0.25%
     - 0.248%
     - at most 0.7%
   * - Cell area (um2)
     - 2,921.9
     - 2,885.2
     -

The power goal holds by 0.03 mW. The cells take 4.35 mW: 2.21 mW in flops, 1.21 mW in logic and 0.93 mW in the
clock tree. The SRAMs' 16.3 mW is an estimate, since their views are typical only and carry no power of their own.
The drop peaks over the label SRAM, 1.73 mV on VDD and 0.244% on VSS. The plan expected about 0.3%, because the
same power now sits in a smaller core, but the drop stays where the release's was, since it is set by the SRAMs'
supply path rather than by the rows.
