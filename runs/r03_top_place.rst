R03 Top floorplan and placement
===============================

The top was placed with the lanes as their placed abstract and slow timing view (R02), from the synthesized top
netlist (2,279 cells). The die is 103.302 x 520.830 um (53,803 um2), with the strip 92.18 um tall, channels of 8.00 to
8.05 um and a 5 um south margin for the scan port buffers. With channels of 12 um the die would be 103.302 x
536.760 um.

.. list-table:: Placed WNS at SS, ``func``, ideal clocks
   :header-rows: 1

   * - Step
     - At placement (ps)
     - After global route (ps)
   * - first run with the lane views
     - -154.1
     - -123.7
   * - scan outputs gated by ``scan_en``
     - +41.2
     - +38.1
   * - margins kept free of repeaters beside the lanes
     - +15.4
     - +38.9
   * - larger lane views (lane re-placed)
     - -13.5
     - +16.2
   * - ``sym_valid`` pin centred on the lanes, ``rst_n`` beside the strip
     - -2.0
     - +32.9

The first run failed on lane 0's scan outputs: in ``func`` mode their port budget is half a period, and the path from
the lane's last chain flop runs about 400 um to the south edge. The chains only carry data in shift mode, so each
scan output is now gated by ``scan_en``, and in ``func`` the case analysis removes the path. The worst path left is
``scan_in`` to lane 0 (a lane view with unconditional setup arcs on its scan inputs), and the worst functional paths
are ``sym_valid`` to lanes 0 and 3 (+13.0 and +24.7 ps).

Before the margins were kept free, repair put its repeaters in the 3.5 um margins beside the lanes, the vertical
wiring ran there and one tile reached 114%. With the margins blocked during repair, the repeaters stand in the
channels and their wires cross the lanes on M7. Global routing then ends with no overflow at 6.8% usage.
