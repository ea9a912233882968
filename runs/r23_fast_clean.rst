R23 Speed grade from a clean checkout
=====================================

The speed grade's two whole runs were repeated with the release bars in a fresh checkout of ``a8ac72d`` under the
project's folder, with an empty build folder and an empty HOME. This was not the release run. ``make
signoff-fast-build`` rebuilt what the grade needs from synthesis: the release lane and top, whose layouts give the
grade's pins, the ECO 2 sources and both grade levels to GDS and views. Then ``make sdm_lane_fast-signoff`` and
``make sdm_top_fast-signoff`` ran with ``SIGNOFF_FLAGS=--release`` and 8 jobs. Both gave SIGNOFF PASS with the release bars, ``lock`` ran in each, and ``record`` passed against
``runs/signoff.csv``. The top's levels check read the lane's run of the same checkout.

The rebuilt final DEFs of the grade's lane and top, and of the release lane and top, are byte for byte those of
R21 and R22.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sdm_lane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sdm_top_fast: 31 passed; not applicable: frozen, antenna, faults

The full release run, ``make signoff SIGNOFF_FLAGS=--release`` over all ten levels and the project's checks, was
not run. It would take about two hours.
