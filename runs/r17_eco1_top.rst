R17 ECO 1 top, whole sign-off
=============================

The ECO 1 revision changes only the lane, and its top is the base's routed top read with the ECO 1 lane's views
(R13). Sign-off refuses a frozen start that equals the final layout, so its configuration has no ``[frozen]``
table, and the byte compare of the DEF with the base's (``make sdm_top_eco1-same``) stays the evidence that nothing
in the top moved. This run gave the top its own whole sign-off.

It ran in a separate checkout of commit ``bb91f91`` with an empty build folder: ``make sdm_lane_eco1-signoff`` and
then ``make sdm_top_eco1-signoff SIGNOFF_FLAGS=--record`` (4 threads, 4 sign-off jobs). Both levels were built from
synthesis on the way. The base lane that this checkout built, before the lane's settings moved into a file of the
level (``2c36861``), was compared with the one that ``make sdm_lane-final`` built after that change: the databases
of every stage from the floorplan to the final one, the final DEF and the final netlist are equal byte for byte.

.. code-block:: text

   SIGNOFF PASS sdm_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_top_eco1: 30 passed; not applicable: frozen, antenna, faults, record

``record`` was not applicable because the run wrote the level's first rows of ``runs/signoff.csv``. The ``levels``
check passed against the ECO 1 lane's own run on the same GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (R14)
     - ECO 1 top
   * - Setup SS / hold FF (ps)
     - +33.1 / +8.1
     - +33.3 / +8.1
   * - Power on the workload (mW)
     - 99.41
     - 99.45
   * - IR drop VDD (%)
     - 1.24
     - 1.24
   * - Die (um2)
     - 52,604.8
     - 52,604.8

Setup moves by 0.2 ps and power by 0.04 mW against the base, which is what the ECO 1 lane's own views and run
bring (its 77 added cells). Nothing else differs.
