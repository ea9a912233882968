Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it.
A second pass over the plan and the requirements added three cases on the host crossing and the resets. Each row
gives the failing case, its severity, the fix, and the test or run that covers it. The result column names the run
that last exercised it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover and result
   * - DR-1
     - After power-up the lanes read SRAMs that were never written and report valid decisions and LLRs, or unknown
       valids in four-state simulation. The scale is unknown for the first window.
     - high
     - ``tables_loaded`` holds the table bus busy from reset until the first complete copy; the scale resets to 256.
     - bench ``test=powerup`` (random start, traffic from the first cycle) and the four-state run
       ``make four-state``: both pass
   * - DR-2
     - The busy flag ran one cycle ahead of the lane write, so a symbol in the cycle after busy fell met the write of
       region 255.
     - high
     - busy and write enable come from one register in the top; a symbol that would meet a write is dropped; the
       interface specification gives the 258-cycle window.
     - bench ``test=copy``: 258 dropped cycles, region 255 at the burst's end, old tables before and new after;
       passes
   * - DR-3
     - With ``hresetn`` through a second synchronizer, the transfer in the first cycle after release was lost while
       the slave answered OKAY.
     - high
     - the ``hclk`` domain resets only while the pin and its synchronized copy are both low, so release acts at once.
     - bench ``test=host_reset``: a write and a read in the first cycle after ``hresetn`` rises, alone and with
       ``rst_n``; passes
   * - DR-4
     - Output valids stayed high for an unstated number of edges after ``rst_n`` fell, and symbols were dropped for an
       unstated number after release.
     - medium
     - the interface specification gives both counts in ``clk`` edges.
     - bench ``test=core_reset`` (two seeds), valids checked edge by edge on both sides of ``rst_n``; passes
   * - DR-5
     - A command pending when ``rst_n`` fell was answered ERROR but ran after the core's reset, and a retry met it.
     - medium
     - the core's reset crosses to ``hclk``; a command in flight is withdrawn with ERROR; the core acts only on a
       request that rose after its reset; ``rst_n``'s minimum length (48 cycles) covers both synchronizers.
     - bench ``test=handshake`` (two seeds): ``rst_n`` at 48 cycles starting 0 to 27 cycles after a command's
       address phase, 28 trials, each ending with the core idle and the next command working; passes
   * - DR-6
     - A reset in mid-copy left mixed tables with symbols accepted and status showing idle.
     - high
     - the ``tables_loaded`` flag of DR-1, visible in ``STATUS``; the host resends its configuration and a copy.
     - bench ``test=core_reset``: ``rst_n`` in mid-burst, no valid output until a new copy completes, the flag read
       over AHB; passes
   * - DR-7
     - Stage clock gates kept the SRAM clock off during the burst, so no table word was written.
     - medium
     - SRAM clock pins are never gated; ``ce_in`` is the read valid OR the registered table write.
     - every bench run on the RTL, and on the synthesized and final netlists of both levels in the sign-off
       gate-level simulation (R04, R05); all pass
   * - DR-8
     - One source point a bump gave 2.7% static drop at the top, above its share.
     - high
     - bumps modelled as source points on the M9 straps under each 16 um bump, each rail's bumps 50 um apart; the
       drop is split 1.8% top, 0.7% lane.
     - the sign-off IR check: the lane reads 0.25% of its 0.7% (R06) and the top 1.25% of its 1.8% (R08), after
       R05 had read 2.04% at the label SRAM and the grid over the strip's SRAMs was made denser; both pass
   * - DR-9
     - A 9-bit subtract, a squarer and the symbol fan-out in one stage came to about 690 ps against 670.
     - medium
     - stage 4 ends with the squares in carry-save form and stage 5 adds.
     - per-stage slack at SS after placement (R02: stage 4 +44.2 ps, stage 5 +35.7 ps) and after extraction
       (R04: lane setup +21.5 ps); passes
   * - SR-1
     - A ``COMMIT`` during a copy burst collides with the burst's shadow reads. Either the read or the host's word is
       lost, after an OKAY. A second ``COPY`` during a burst is undefined.
     - high
     - the core runs ``COMMIT`` and ``COPY`` only once the running copy has made its last shadow read; the transfer
       waits with ``hreadyout`` low, and both complete.
     - bench ``test=copy``: a ``COMMIT`` and a second ``COPY`` during a burst both complete, accepted at c0+257;
       passes
   * - SR-2
     - ``hresetn`` alone clears command data that the core may still sample, so the core loads a mixture.
     - high
     - command data sit in registers that ``hresetn`` does not clear and that are written only while no command is
       in flight; ``hresetn`` clears only the request.
     - bench ``test=host_reset``: ``hresetn`` during a ``COMMIT``, a ``COPY`` and a held ``COMMIT``, each run intact
       or not at all; passes
   * - SR-3
     - The asynchronous assertion of a reset reaches synchronous-reset logic mid-cycle, so some flops of a shadow
       write reset and others do not.
     - medium
     - ``sdm_reset_sync`` retimes the assertion through two plain flops; the ``hclk`` domain resets only while
       ``hresetn`` and its synchronized copy are both low.
     - the sign-off crossings check of the top (passes in R05 after the test-mode bypass left the synchronized
       resets), and the reset edge counts in ``test=core_reset`` and ``test=host_reset``; pass
