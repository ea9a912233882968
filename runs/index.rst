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

RTL freeze
----------

The RTL is frozen at commit ``eaeed4f``, after R06 removed the lane's constant registers and the reset paths lost
their test-mode bypass (``62340fd``). The die outline that 46% lane utilization and 8 um channels give is 102.06 x
515.43 um (52,605 um2). With 12 um channels, the most the specification allows, it would be 102.06 x 531.4 um.
