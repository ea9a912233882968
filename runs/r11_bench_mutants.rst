R11 Lane reset mutants of the base bench
========================================

The lane's function sign-off (``signoff run signoff/sdm_lane.toml``, mutants on ``dut.u_lane0``) caught 30 of 30
drawn mutants and 18 of 20 control mutants, and passed with these two survivors:

.. code-block:: text

   survivor 92 (control): rtl/sdm_lane.sv:45: reset_n_q stuck at 1 as the condition of 'if (!reset_n_q) begin',
     in the logic of stage_valid
   survivor 104 (control): rtl/sdm_lane_front.sv:33: reset_n_q stuck at 1 in 'sym_valid_q <= 1'b0;',
     in the logic of u_front.sym_valid_q

Each removes the lane reset of one valid register. With 92, ``stage_valid`` keeps shifting while the lane is in
reset, and with 104, ``sym_valid_q`` keeps sampling ``sym_valid``. The natural test is a core reset in
mid-traffic, checked from the first cycle that the interface specification gives, and the bench already has it. In
``core_reset``, ``handshake`` and ``min_resets`` the scoreboard requires ``dec_valid`` and ``llr_valid`` low from
edge e5 on and the results sampled up to e4 to be delivered (``output_cut`` and the idle check in ``evaluate``).

Cause
-----

Neither mutant changes a pin of ``sdm_top`` under a reset that meets the specification, so no test of the top can
catch them.

- Mutant 104: ``accepted = sym_valid_q & ~tbl_busy_q``. The same reset sets ``tbl_busy`` in the table store at e3,
  so the lane's ``tbl_busy_q`` is set from e4, the first edge of the lane's own reset. It stays set until a copy
  completes, and a copy can start only after the lanes have left reset. The unreset ``sym_valid_q`` therefore never
  reaches ``accepted``. This holds for an ``rst_n`` pulse of any length.
- Mutant 92: from e5 ``accepted`` is 0, because ``sym_valid_q`` is cleared and ``tbl_busy_q`` is set, so the
  unreset ``stage_valid`` empties within its ten stages while ``dec_valid`` and ``llr_valid`` are still held in
  reset. ``rst_n`` must stay low for at least 48 cycles, so ``stage_valid`` is empty when the lanes leave reset.

The mutant proof takes the lane alone, with ``rst_n`` and ``tbl_busy`` free, and there both mutants are live.

Hand runs
---------

Each mutant was written into a copy of ``rtl/`` (``stage_valid <= {stage_valid[10:2], accepted}`` in the reset
branch for 92, ``sym_valid_q <= sym_valid`` in the reset branch for 104), so it acts in all four lanes, not only in
lane 0. A third copy removes the reset of ``dec_valid`` itself (``dec_valid <= stage_valid[8] & found`` in the reset
branch) and shows that the e5 check works. Each copy was built with Verilator and the options of the sign-off bench
and run with the twelve plusargs of ``design.json``. The unmutated bench ran through the sign-off command:

.. code-block:: text

   signoff run signoff/sdm_top.toml --only bench --out /var/cache/velveteen-sdm/h1/base0
   PASS  bench        16 of 16 items passed, 154 s

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - First error
   * - base
     - 12 of 12
     -
   * - mutant 92, ``stage_valid``
     - 12 of 12
     -
   * - mutant 104, ``sym_valid_q``
     - 12 of 12
     -
   * - ``dec_valid`` reset removed
     - 6 of 12
     - ``test=core_reset,seed=7``: dec_valid 1111 or a change of dec_data at edge 10247, after the core reset
       that fell after edge 10242

To find where the mutants do show, a copy of the bench was given a test that pulses ``rst_n`` for N cycles in
mid-traffic. This test is outside the specification and is not in the repository.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` low (cycles)
     - base
     - mutant 92
     - mutant 104
   * - 1, 2, 3, 4, 6, 8
     - pass
     - fail
     - pass
   * - 10, 12, 16, 48
     - pass
     - pass
     - pass

For 8 cycles the first error of mutant 92 is ``llr_valid 1 or a change of llr_data at edge 10075, after the core
reset that fell after edge 10060``.

Result
------

We added no test to ``tb/sdm_tb.sv``, because a test within the specification cannot tell either mutant from the
design, and a longer ``core_reset`` would repeat the existing check. The lane's control figure stays at 18 of 20,
above its bar of 14. The same two survive in the lane's run on revision ECO 2 (numbers 93 and 107 of
``signoff run signoff/sdm_lane_eco2.toml --only bench,coverage,mutants``), which catches the 18 others and every
mutant of the threshold logic that it drew. Both survivors can be caught only by a bench of the lane alone, which
drives ``sdm_lane``'s ports directly with ``tbl_busy`` low and a reset of a few cycles. That needs an
``[[extra_bench]]`` entry in ``signoff/sdm_lane.toml`` and a new bench file, and it has not been written. The
signoff mutant draw was not changed.

The top's function checks on the unchanged bench
(``signoff run signoff/sdm_top.toml --only bench,coverage,mutants --out /var/cache/velveteen-sdm/h1/final_base``)
pass with lines and branches at 100 % (468 and 137), 30 of 30 mutants and 19 of 20 control mutants. Its one
survivor lies elsewhere and is still open:

.. code-block:: text

   survivor 109 (control): rtl/sdm_noise_est.sv:166: u_noise.apply_quotient stuck at 1 in
     'quotient_ready && apply_quotient', in the logic of u_noise.scale_load

It drops the rule that a quotient whose window closed with the override on never loads. Only a ``LOAD`` that turns
the override off within 17 cycles of a window's close shows it, and the bench keeps every ``LOAD`` away from window
ends (``wait_scale_quiet``).

Lane bench and the override case
--------------------------------

We then wrote the tests that the sections above call for. The design and the mutant draw are unchanged.

The lane bench (top ``sdm_lane_tb``, the lane as ``dut``) drives ``sdm_lane``'s ports directly. After a power-up
reset it writes six regions into the lane SRAMs over ``tbl_we``, the last one with no valid candidate, and then
sends symbols from those regions with ``tbl_busy`` and ``spare_in`` low. In that stream ``rst_n`` is pulled low for
1 to 12 cycles in a random order and once for 48. Symbols are offered at every edge from 14 cycles before each
reset to 4 cycles after it, so that results are in flight when the reset falls and a symbol meets the edge at which
the lane leaves reset. Half a period after each edge the bench compares ``dec_valid``, ``err_valid`` and
``llr_valid`` with the rule below, where edges are counted as the lane samples ``rst_n``:

.. list-table::
   :header-rows: 1

   * - Output after edge x
     - High exactly when
   * - ``dec_valid``, ``err_valid``
     - a symbol sampled at t = x-8 with ``tbl_busy`` low, ``rst_n`` high at edges t-1 to x-1, and a valid candidate
       in its region
   * - ``llr_valid``
     - a symbol sampled at t = x-11 with ``tbl_busy`` low and ``rst_n`` high at edges t-1 to x-1

The bench checks only the valid pipeline and its reset, which all three revisions share. With ``spare_in`` low the
ECO 2 lane keeps its threshold at 4095, so it drops no decision. A run takes under 0.7 us of simulated time, and
the bench has a 20 us watchdog. It stands as an ``[[extra_bench]]`` with seeds 1 to 3 in the lane's three sign-off
configurations.

For mutant 109 the ``noise`` test gets one more case at its end. With the override on at scale 5, the bench fills
the open window with exact points to three decisions short of 1024 and closes it with a single symbol. It then
sends ``LOAD`` with the override off, timed so that the address phase lies 11 to 14 edges after the closing
symbol. The window therefore closes with the override on, and the override is off at the edge at which the
quotient would load (24 edges after the closing symbol), so the scale must stay at 5. Traffic and two ``STATUS``
reads follow. The bench fails the run if the ``LOAD`` lands outside that span. With the first timing we tried, the
check failed as it should (``bench: LOAD at edge 16836, response 0, for the window closed by the symbol at edge
16830``). The scoreboard used to refuse any ``LOAD`` near a window end. It now accepts one that starts at least 11
edges after the closing symbol of a window closed with the override on, because such a window never loads its
quotient. The estimator closes the window 11 edges after that symbol. ``eco/eco1_tb.patch`` and
``eco/eco2_tb.patch`` were regenerated on the new bench with their content unchanged, and
``make eco1-sources eco2-sources`` applies them.

Hand runs of the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~

As before, each mutant was written into a copy of ``rtl/`` and built with Verilator and the sign-off bench's options.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lane bench, seeds 1 to 3
     - ``test=noise,seed=3``
   * - base
     - pass
     - pass
   * - ECO 1, ECO 2 (``build/eco1/src``, ``build/eco2/src``)
     - pass
     - pass
   * - mutant 92, ``stage_valid``
     - fail, 131, 129 and 131 errors
     -
   * - mutant 104, ``sym_valid_q``
     - fail, 30, 36 and 36 errors
     -
   * - ``dec_valid`` reset removed
     - fail, 12, 11 and 13 errors
     -
   * - mutant 109, ``apply_quotient`` stuck at 1
     -
     - fail

The first errors were these:

.. code-block:: text

   mutant 92, seed 1:   dec_valid 1 after edge 107, expected 0
   mutant 104, seed 1:  llr_valid 1 after edge 117, expected 0
   mutant 109:          symbol sampled at edge 16861, lane 0, 3868 in region 190 (copy 1, scale 5 or 5):
                        expected decision 1 3868, LLRs 8427df87d; got 1 3868 at edge 16870, LLRs 85f7df861 at edge 16873

Sign-off function checks
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff run signoff/sdm_top.toml --only bench,coverage,mutants -j 4 --out /var/cache/velveteen-sdm/h8/top
   PASS  bench        16 of 16 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 613 s
   109,control,caught,"test=noise,seed=3",rtl/sdm_noise_est.sv:166: u_noise.apply_quotient stuck at 1 ...

   signoff run signoff/sdm_lane.toml --only bench,coverage,mutants -j 4 --out /var/cache/velveteen-sdm/h8/lane
   PASS  bench        15 of 15 items passed, 324 s
   PASS  mutants      2 of 2 items passed, 480 s
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   92,control,caught,sdm_lane_tb.seed=1,"rtl/sdm_lane.sv:45: reset_n_q stuck at 1 as the condition of ...
   104,control,caught,sdm_lane_tb.seed=1,"rtl/sdm_lane_front.sv:33: reset_n_q stuck at 1 in ...

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run)
     - After (run)
   * - Top, lines and branches
     - 100 %, 468 and 137 (h1/final_base)
     - 100 %, 468 and 137 (h8/top)
   * - Top, drawn mutants
     - 30 of 30 (h1/final_base)
     - 30 of 30 (h8/top)
   * - Top, control mutants
     - 19 of 20, survivor 109 (h1/final_base)
     - 20 of 20 (h8/top)
   * - Lane, lines and branches
     - not recorded
     - 100 % (h8/lane)
   * - Lane, drawn mutants
     - 30 of 30
     - 30 of 30 (h8/lane)
   * - Lane, control mutants
     - 18 of 20, survivors 92 and 104
     - 20 of 20 (h8/lane), 18 of 20 by the top's bench alone

The "before" figures of the lane are those of the first section, and the runs named h1 and h8 are the output
folders under ``/var/cache/velveteen-sdm/``. Both levels now catch every drawn and control mutant, and no survivor
remains in either run. An ``[[extra_bench]]`` does not count at a release, so the lane's release figure for control
mutants stays at 18 of 20 (90 %), still above its bar of 70 %. At a release the two lane mutants are caught only if the
lane bench replaces the top's bench as the lane's own bench in its design description, which we did not do.

After ``make eco1-sources eco2-sources`` both regenerated patches applied, and the lane's ECO configurations
passed their bench check:

.. code-block:: text

   signoff run signoff/sdm_lane_eco2.toml --only bench -j 4 --out /var/cache/velveteen-sdm/h8/sdm_lane_eco2
   PASS  bench        15 of 15 items passed, 384 s
   signoff run signoff/sdm_lane_eco1.toml --only bench -j 4 --out /var/cache/velveteen-sdm/h8/sdm_lane_eco1
   PASS  bench        15 of 15 items passed, 182 s

The sign-off bench check runs only the design's own bench, so the lane bench ran in sign-off only in the lane's
mutants check on the base (three seeds, each passing twice with no mutant on). On the ECO 1 and ECO 2 lane sources
it passed in the hand runs above, and no sign-off mutants run of either ECO lane was made. The twelve top runs of
ECO 1 and ECO 2 (``signoff run signoff/sdm_top_eco1.toml --only bench`` and the same for ECO 2) were not run. Of
their bench, only ``test=noise,seed=3`` was run by hand on both revisions, and it passed.

The new case depends on the handshake delay of ``LOAD``. The bench places the address phase against the closing
symbol, while the override itself changes some edges later, out of the bench's sight. With another ``hclk`` phase
the span check may fail and the case then needs a new wait, but it cannot pass silently.
