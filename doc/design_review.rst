Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it.
A second pass over the plan and the requirements added three cases on the host crossing and the resets. The two
engineering changes changed the architecture, so their plan had the same review before any layout work (ER-1 to
ER-10). Each row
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
   * - ER-1
     - ECO 1 as first planned (product bit 11 carried to stage 12, an incrementer before the saturation) copies the
       saturation logic of all six LLRs: 425 cells against the lane's 2% of 366.
     - high
     - 2^11 is added to the multiplier's correction row instead, so the product leaving the multiplier is rounded
       and stages 11 and 12 are unchanged. Exact for all 2^30 pairs of difference and scale.
     - R12, R14: 77 cells added and none moved in the lane, of 374; ``make sdm_lane_eco1-equiv`` proves it
       equivalent; passes
   * - ER-2
     - ECO 2 in the top copied the rebuilt AHB read mux (about 100 cells) and a new clock gate: over the top's 116.
     - high
     - ``THRESHOLD`` is write-only, so the read mux is unchanged; its flops take a load enable on an existing
       ``hclk`` leaf instead of a new clock gate.
     - R13, R14: 108 cells added (64 copied, 28 trunk buffers and repeaters, 16 hold buffers) and none moved, of
       121; passes
   * - ER-3
     - The raw ``hresetn`` into a ``clk`` synchronizer falls under the one-period crossing bound with its 1,125 ps
       input delay, and fails by 261 ps.
     - high
     - the clear is taken from the ``hclk`` domain's synchronized ``hresetn`` (a flop), so the existing crossing
       bound holds and no constraint changes.
     - R14: ECO 2 top sign-off ``slack`` and ``crossings`` pass
   * - ER-4
     - ``hresetn`` resetting ``THRESHOLD`` changes data that a ``LOAD`` in flight may be reading (SR-2); the lanes'
       clear wins that race only while ``clk`` runs above about 800 MHz.
     - medium
     - ``THRESHOLD`` is not reset by ``hresetn``; it holds 4095 while the core is in reset as seen on ``hclk``, when
       no command can run. ``hresetn`` clears only the lanes' copy, through the synchronized clear.
     - ECO 2 bench ``test=host_reset``, ``test=core_reset`` and ``test=threshold``; pass in R14
   * - ER-5
     - ``LOAD`` also applies ``CONFIG``, which has no reset, so software that only sets the threshold loads an
       arbitrary override.
     - medium
     - none in hardware: the specification states that ``LOAD`` always takes ``CONFIG``, and the host writes
       ``CONFIG`` before any ``LOAD``, as the base revision already requires.
     - Interface specification, Engineering changes; the ECO 2 bench loads ``CONFIG`` with every ``LOAD``
   * - ER-6
     - New flops on an ungated ``clk`` leaf that also clocks port registers move that leaf's arrival and can break
       FF hold on the symbol inputs.
     - medium
     - each new flop joins the clock leaf net nearest to it, and the clock check and FF hold are rerun on the ECO
       layouts.
     - R12, R14: at most three new flops a leaf; ECO 2 lane port skew and FF hold (+7.7 ps) pass
   * - ER-7
     - Ties round toward plus infinity for both signs, so the LLRs are not symmetric at ties (+0.5 gives +1, -0.5
       gives 0), about one LLR in sixteen at scale 256.
     - medium
     - kept and stated with worked values in the specification. Half away from zero needs one more flop per LLR and
       rules out the constant of ER-1. The choice rests on the FEC team's acceptance, which this project cannot
       record.
     - model tests and ECO 1 bench ties of both signs pass; the FEC team's acceptance stays open
   * - ER-8
     - The first patches changed only the RTL, so the bench and the model still truncate and the ECO 2 behaviour has
       no test.
     - high
     - the specification came first; the model takes the revision; ``eco/`` holds bench patches with directed tests
       of both changes.
     - R14: bench, coverage (100% of lines and branches) and mutants of both revisions pass
   * - ER-9
     - The threshold's unit (32 distance units a step) is coarse at small errors.
     - low
     - kept, because 12 bits must cover distances up to 130,050 with 4095 dropping nothing; stated in the
       specification.
     - Interface specification, Engineering changes
   * - ER-10
     - Software serving both revisions can only find ``THRESHOLD`` by taking an ERROR response on the base.
     - low
     - none in hardware; the integration notes say so.
     - Integration notes, Revisions

Compact derivative
------------------

The specification's review of the derivative's goals gave CD-1 to CD-5. The derivative's plan then had a fresh
review of its own, which read only the requirements, the plan's section on the derivative and the limits files
(CR-1 to CR-11). Cases that needed the release's layout or run records, which that review did not have, were
answered from them here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover and result
   * - CD-1
     - The top's area goal missed the grid rounding of the top's floorplan rules.
     - high
     - the top goal derives from the lane goal through the same rules, with two sites of rounding (46,900 um2).
     - ``die_area_um2`` in the top's whole run: 46,457 um2 (R16)
   * - CD-2
     - The lane goal left no room for the changes' cells.
     - high
     - the lane goal is 7,700 um2, about 57.5% with the changes' cells.
     - ``die_area_um2`` in the lane's whole run: 7,642.3 um2; the floorplan check reads 58.08% (R15)
   * - CD-3
     - The power ceilings of the lane and the top contradicted each other.
     - high
     - lane at most 20.7 mW, top at most 4 x 20.7 + 16.3 + 1.0, rounded to 100.2 mW.
     - ``power_mw`` in both whole runs: 20.67 mW (R15) and 100.04 mW (R16)
   * - CD-4
     - 60% utilization was not founded, and the release's fullest tile would scale past 100%.
     - medium
     - 57.5% goal; the trees spread by the floorplan if needed; utilization confirmed at global routing first.
     - R15: no overflow at placement or routing, fullest area 98% and 96% of what detailed routing can fill, three
       placement densities compared, no violation after detailed routing
   * - CD-5
     - Publishing the lock would fail CI's ``lock`` check.
     - medium
     - the first commit of the derivative copies the lock in.
     - ``lock`` passes in both whole runs (R15, R16)
   * - CR-1
     - The plan said that a density target of 0.70 spreads the trees; a target is a bound for every bin and packs
       them like the rest. The fullest tile scales to 105 to 121%, and the plan gave no bars.
     - high
     - the plan states the bars (no overflow, no tile over what detailed routing can fill, no violation after
       detailed routing); lower targets were tried.
     - R15: 0.62, 0.66 and 0.70 all route clean, within 2 ps of each other; the fullest area was 98% (0.70), 93%
       (0.62) and 91% (0.66) at placement; 0.70 kept
   * - CR-2
     - The 82 um north of the label SRAM is really 63 um, because the coordinate SRAM fills the west 18.9 um over
       the whole height; the 21 rows above it are gone, and the east strip halves.
     - high
     - the plan derives the four regions and their areas.
     - R15, ``scripts/lane_regions.py``: every region's density rises by 1.2 to 1.3 times (crossbar 47.5 to 61.0%,
       north 49.3 to 60.2%, east 39.0 to 52.0%)
   * - CR-3
     - The lane's west and east margins were not stated; at 2.16 um a side the lane and top goals fail.
     - medium
     - the plan states 1.08 um west and east, 2.16 um south and north; the floorplan stops over 7,700 um2.
     - R15 floorplan log: core 82.080 x 86.400 um, die 84.24 x 90.72 um
   * - CR-4
     - 58% departs from the requirements' 46% starting utilization.
     - high
     - the derivative is asked for by its own specification, whose locked goals force the higher utilization;
       the release lanes keep 46%, and the plan and README state the departure.
     - floorplan check of each level at its own target: 45.89% (release), 58.08% (compact)
   * - CR-5
     - Pins: the ``scale`` span was ambiguous, every west pin now faces the coordinate SRAM, and about half of the
       LLR pins face the narrow east strip.
     - low
     - ``scale`` counts from the label SRAM's side; the spans stay, since the pitches hold.
     - R15: pin sides pass and the lane's port paths meet their budgets (setup +38.9 ps at SS); R16: the top's
       output paths have +46.2 ps (``dec_valid[3]``) at SS
   * - CR-6
     - The stage 9 compare of ECO 2 was not in the 460 ps placement reserve, and the threshold's crossing from
       ``hclk`` was not stated.
     - medium
     - the derivative synthesizes the compare in, so the valid path is timed from placement; the crossing is the
       release's (the ``LOAD`` handshake, a qualified crossing in the top's sign-off).
     - R15: the valid path has +308.0 ps at placement; R16: the ECO 2 bench, with a threshold change in traffic,
       and the top's ``crossings`` check pass
   * - CR-7
     - The ``sym_valid`` budget rests on the lane's clock latency at its port register, which the new tree changes.
     - low
     - checked by flat timing of the whole die.
     - R16: flat timing passes; the paths from the top into the lanes, ``sym_valid``'s among them, have +32.6 ps of
       setup at SS and +3.1 ps of hold at FF, and ``sym_valid`` is not the worst of them
   * - CR-8
     - At 94.23 um the block can see a single bump column of a rail if the chip's bump grid is not centred on it.
     - medium
     - the Integration notes require the grid centred on the block, which gives each rail two columns, and say
       that any other alignment needs the analysis repeated.
     - R16: IR drop 0.95% (VDD) and 1.23% (VSS) against 1.8%, with the bump sources of the compact top's grid
       script
   * - CR-9
     - The lane's power goal leaves 0.14 mW, 3.3% of its cells, and the SRAMs' power is an estimate.
     - medium
     - power is reported at TT on the workload run, with the SRAMs apart and marked as an estimate.
     - R15: 20.67 mW, 4.35 mW of it in cells; the goal holds by 0.03 mW
   * - CR-10
     - Moving the release lane's settings into a file changes the scripts of the frozen design.
     - medium
     - the settings keep the release's values, and the rebuilt release is compared with one built before the
       change.
     - R17: the release lane's databases from floorplan to final and its DEF and netlist are byte for byte those
       built at ``bb91f91``, before the change
   * - CR-11
     - Rounding: the plan's lane width, core and the release's east strip were off by up to 1.5 um, and the top's
       height terms were not given.
     - low
     - the plan gives the measured widths and each term of the top's height.
     - R15 and R16 floorplan logs

Speed grade
-----------

The specification's review of the speed grade's limits gave SG-1 to SG-4. The plan's section on the speed grade
then had a fresh review that read only the requirements and that section (FR-1 to FR-12). Cases that needed the
limits files or the release's run records, which that review did not have, were answered from them here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover and result
   * - SG-1
     - An area goal alone bounds no shape. A lane one site wider passes its own goal and fails the top's, and 46%
       with the changes' cells grows the lane past both.
     - high
     - the lane's core is a setting of the level (the release's 89.91 x 92.07 um); the start is reported and the
       pins are taken from the release's layouts.
     - R21: start 46.7% (0.7 point over 46%), die 92.07 x 96.39 um; R20 showed 289 of 348 pins moved by the pin
       placer, R21 and R22 keep every pin of the release at both levels (``make pins-fast``)
   * - SG-2
     - About 15 ps of OCV on the uncommon clock path does not shrink with the period, so a stage keeps 619 ps of
       logic against 672 ps, and the release lane's worst path would stand at about -27 ps.
     - high
     - 619 ps is the plan's bar; synthesis runs at the grade's period; the worst paths are read by stage at the
       first placement.
     - R21: every stage met at placement (worst +35.4 ps, stage 4), routed lane +31.4 ps in sign-off; no lever
       beyond the flow's repair was needed
   * - SG-3
     - The SRAM power of the requirements stands for a read every cycle at 1.125 GHz and scales with the clock.
     - medium
     - the limits scale it (6.4 and 4.27 mW); the goals allow the cells 15% more than the clock gives.
     - R21: lane 21.60 mW against 22.6 mW (17.39 mW SRAM, 4.21 mW cells, 0.28 mW of it leakage)
   * - SG-4
     - In R10 the top delivered ``sym_valid`` up to 119 ps after the budget point, which leaves the lane 146.6 ps
       at 662 ps.
     - medium
     - the lane takes ``sym_valid`` at 542 + 120 = 662 ps; the top's tree is read at its tree stage and the 30 ps
       minimum is measured again in flat timing at FF.
     - R21: the lane's ``sym_valid`` path has +49.5 ps at placement and is the lane's worst routed path (+33.2 ps in
       the flow); R22: flat timing with the flow's extraction gives it +45.8 ps of setup at SS and +37.6 ps of hold at FF at the lane registers
   * - FR-1
     - The 619 ps bar assumes a register launch; a stage launched by the SRAM keeps only 494 ps. The release lane's
       path would be at -29 ps, not -27.
     - high
     - the plan gives the SRAM-launched bar (494 ps) and keeps stage 3 to the wires from the macro; the SRAM's
       157 ps minimum period is far inside 833.3 ps.
     - R21: stage 3 (SRAM to read-word register) has +528.0 ps at placement; sign-off's slack check covers the
       macro's setup and minimum period
   * - FR-2
     - A floorplan check that takes the reported utilization compares it with itself.
     - high
     - the check holds the grade's start to the figure of its first floorplan within half a point and to the
       fixed outline; the excess over 46% is written down.
     - R21: ``lane_fast`` reads 46.72%; its damaged copies (a tenth of the rows dropped, a row added) fail
       (``floorplan_faults.py --level lane_fast``, 12 of 12)
   * - FR-3
     - Useful skew on a stage register breaks the hold of the scan stitch into it at FF.
     - high
     - hold is read in both modes at FF after every lever; no useful skew was used.
     - R21, R22: hold at FF in both modes after routing, lane +10.1 ps, top +7.9 ps in sign-off; flat FF +7.9 ps after R22's fix of the inputs' hold
   * - FR-4
     - The lane's power goal leaves almost nothing, and leakage does not scale with the clock.
     - medium
     - the first lane run is split into SRAM, switching and leakage power.
     - R21: 21.60 mW, 1.0 mW under the goal; leakage 0.28 mW at TT, so SLVT was not the bound
   * - FR-5
     - The locked bench runs the release's clocks: the clock ratio, the power activity and the synchronizers'
       settling time differ at the grade's period.
     - high
     - the workload runs at the grade's period through the bench's plusarg; sign-off's crossing check proves the
       crossings in every mode; the plan states the rest.
     - R21: the first whole run failed power until the workload ran at 0.83333 ns; then PASS. MTBF is not
       computed (listed in the README)
   * - FR-6
     - The north budget's split hides what the 330 ps to lane 3 contains.
     - medium
     - the plan states that it counts the 108 ps clock to output and gives the top's 376 ps; every north signal
       leaves a top register.
     - R22: the top's sign-off times these paths with the grade's constraints; SIGNOFF PASS with setup +19.4 ps, flat SS +35.4 ps
   * - FR-7
     - The ``sym_valid`` allowance of 120 ps keeps 1 ps over R10's tree, measured on another placement.
     - medium
     - the top's tree is read at its tree stage and rebuilt before the lane's budget is touched.
     - R22: the four lane pins within 0.7 ps at SS; flat ``sym_valid`` setup +45.8 ps at SS (flow extraction)
   * - FR-8
     - The west budget scales with the period, but the requirements give 578 ps.
     - medium
     - none: the specification's limits set the west edge at 65% of the period (541.7 ps).
     - the grade's limits files; sign-off's ``sdc`` check holds the constraints to them
   * - FR-9
     - IR drop is not addressed for the higher current.
     - medium
     - the plan states the shares (0.7% lane, 1.8% top) and the expected drop.
     - R21: lane 0.26%; R22: top 1.31%
   * - FR-10
     - The limits file does not hold the grade's own bars, and "at most" bounds admit a smaller die with moved pins.
     - medium
     - the lane port budgets live in the grade's sign-off configuration; the outline is fixed by the floorplan
       and its check; every pin is compared with the release's.
     - R21, R22: sign-off ``sdc`` with the grade's budgets, floorplan check and ``make pins-fast``
   * - FR-11
     - The shared constraints change the frozen release's files.
     - medium
     - the rounding rule gives the release exactly its figures; the rebuilt release is compared with one built
       before the change.
     - R20: every release and derivative level's final DEF byte for byte equal to the build of ``7ad2771``
   * - FR-12
     - The plan's own skew and equivalence scripts repeat sign-off's checks, and equivalence after a rebalance is
       undefined.
     - medium
     - the port-register skew and the equivalence of the routed netlists are the project's own checks that the
       speed grade's job asks for, beside sign-off's; no rebalance was made.
     - R22: ``make signoff-fast-port-skew``, ``sdm_lane_fast-equiv`` and ``sdm_top_fast-equiv`` EQUIVALENT
