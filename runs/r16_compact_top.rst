R16 Compact top
===============

The compact top is the top's RTL with both changes, synthesized again and laid out by the release's top scripts
around four compact lanes (R15). The top's scripts take the die from the lane's abstract, so nothing in them
changed. The stages ran with ``make sdm_top_compact-gds`` (4 threads, routing with 8) and the whole sign-off with
``make sdm_top_compact-signoff SIGNOFF_FLAGS=--record``, from a working tree whose flow equals that of commit
``2c36861`` and of every later commit.

Floorplan to routing
--------------------

Synthesis gave 2,120 cells. The floorplan reported:

.. code-block:: text

   floorplan: die 94.230 x 493.020 um, 46457.3 um2, strip 92.128 um
   floorplan: channels 8.000 8.160 8.160 8.160 um

The die is 11.7% under the release's 52,604.8 um2, and the lane pitch in the stack is 98.88 um. Placement closed
at +67.2 ps after repair, and its global route found no overflow, with the fullest area at 101% of what detailed
routing can fill, in the west margin beside the channel above lane 1. The release's top had 107% at placement, in
the same kind of place. The route stage's first global routes overflowed by 16,335 tracks and its iterations
cleared them all, as in the release; the fullest area was then 109% at (4.6, 293.0) um, against the release's 116%.
Detailed routing went from 443 violations to none.

The route stage balances each lane's clock pin against the top's registers:

.. code-block:: text

   route: u_lane0 clocked -12.9 ps from the top's registers with no buffer
   route: u_lane1 clocked +14.6 ps from the top's registers with BUFx2_ASAP7_75t_SL
   route: u_lane2 clocked -1.5 ps from the top's registers with BUFx2_ASAP7_75t_SL
   route: u_lane3 clocked -1.5 ps from the top's registers with BUFx2_ASAP7_75t_SL

The final stage read 0.0 ps of setup on ``dec_valid[3]``, whose path from lane 3 carries two hold buffers, and
+9.1 ps of hold. Sign-off's extraction gives that path +46.2 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sdm_top_compact: 30 passed; not applicable: frozen, antenna, faults, record

The run wrote the level's rows of ``runs/signoff.csv``, and ``levels`` passed against the compact lane's own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release, ECO 2 top (R14)
     - Compact top
     - Goal
   * - Die (um2)
     - 52,604.8
     - 46,457.3
     - at most 46,900
   * - Setup, SS (ps)
     - +39.5
     - +30.6 (``scan_in[48]`` into the reset synchronizer)
     - 0 or more
   * - Output setup, SS (ps)
     -
     - +46.2 (``dec_valid[3]``)
     - 0 or more
   * - Hold, FF (ps)
     - +8.5
     - +8.5 (``hwdata[0]``)
     - 0 or more
   * - Power on the workload (mW)
     - 99.56
     - 100.04
     - at most 100.2
   * - IR drop, VDD / VSS (%)
     - 1.24 (VDD)
     - 0.95 / 1.23
     - at most 1.8
   * - Top's own cell area (um2)
     - 791
     - 826
     -

The top's power is 4 x 20.67 mW of lanes, 16.3 mW of shadow SRAMs and 1.05 mW of its own cells; the SRAM part is an
estimate.

Own checks
----------

Each ran with ``make`` on the sign-off runs' netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Release, ECO 2 (R14)
     - Compact
   * - Flat setup SS / hold FF, func (ps)
     - +32.3 / +6.3
     - +32.6 / +3.1
   * - Port registers from the mean, clk, SS / FF (ps)
     - 17.0 of 44.4 (SS)
     - 19.2 / 23.7 of 44.4
   * - Scan flops shifted through 52 chains
     - 16,004
     - 16,004
   * - Four-state run, RTL and whole-die netlists
     - RTL passes
     - both pass
   * - SLVT, lane / die (%)
     - 4.7 / 6.6
     - 6.0 / 7.8
   * - Floorplan check, lane / top
     - passes
     - passes, channels 8.16 um
   * - Equivalence, lane / top (lanes as black boxes)
     - ECO proofs
     - EQUIVALENT / EQUIVALENT

Flat hold at FF is +3.1 ps, on ``sym_data[31]`` into lane 1's port register. Lane 1 is the lane that the route
stage clocks 14.6 ps late, and the flat session sees that lane's pin 30 ps later than the input's reference. It
passes, but it is the thinnest margin of the design, 3 ps under the release's.
