# Velveteen-SDM

Velveteen-SDM is a four-lane soft demapper for 64-point geometric-shaped constellations, built in ASAP7 for a core
clock of 1.125 GHz and, as a speed grade, 1.2 GHz. Each cycle every lane takes one equalized symbol (8-bit I and Q),
returns the
nearest constellation point to carrier recovery as a hard decision nine cycles later, and sends six 6-bit max-log
LLRs to the FEC. The lane partition is hardened once and placed four times. The top holds the AHB-Lite slave, the shadow tables
that are copied into all lanes in one burst, and the noise estimator that sets the LLR scale.

<img src="doc/images/sdm_top_routed.png" width="110" alt="Routed top: the strip with the shadow SRAMs at the north, then lanes 0 to 3">

## Status

Release 1.1 is commit `6ac1c87`. One `make signoff SIGNOFF_FLAGS=--release` in a clean checkout rebuilt every level
of four revisions from synthesis to GDS: the base, ECO 1 (LLR rounding), ECO 2 (decision threshold, with ECO 1) and
the compact derivative. Every one of the eight levels gave SIGNOFF PASS with the release bars, and the project's
own checks passed on every revision: flat timing of the whole die, port-register skew, scan shift through all 52
chains, the four-state reset runs, SLVT share, the floorplan checks, the ECO cell counts, the equivalence proofs and
the ECO 1 top's byte compare. It wrote the hand-off views of the base, ECO 2 and the derivative (R19, 50 of 50 steps,
88 minutes). Release 1.0 is commit `7032d08` (R14), and its layouts rebuild unchanged. RTL is frozen at commit
`eaeed4f`; the changes are the patches in `eco/`, applied by `make` to a copy.

The compact derivative is the revision with both changes implemented again from synthesis in a smaller outline:
a lane of 84.24 x 90.72 um (13.9% smaller) and a die of 94.23 x 493.02 um (11.7% smaller), at the same clock,
budgets and limits (R15, R16). The ECO 1 revision's top has a whole sign-off run of its own since this release
(R17). CI passed 19 of 19 in 979 s on a clean clone of `6ac1c87` with an empty HOME.

The speed grade is the revision with both changes implemented again from synthesis at 1.2 GHz (833.3 ps) in the
release's outline, with every pin where release 1.0 has it. Both its levels, `sdm_lane_fast` and `sdm_top_fast`,
gave SIGNOFF PASS against their locked limits and were recorded (R21, R22, at `a8ac72d`), and the project's own
checks passed on them: flat timing in both modes at SS and FF, port-register skew, scan shift, the four-state runs,
SLVT share, the floorplan checks, the pin compare with release 1.0 and the equivalence proofs. Release 1.2 is not
made yet: the clean-checkout `make signoff SIGNOFF_FLAGS=--release` over all ten levels has not been run. The
constraint change that the grade needed left every earlier level byte for byte as it was (R20, R22). CI passed 24
of 24 in 1,477 s on a clean clone of `a8ac72d` with an empty HOME, beside a whole sign-off run on the same machine.

Figures below come from R19, and the speed grade's from R21 and R22.

| Target | Limit | Base | ECO 2 | Compact | Speed grade | Run |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, lane | 888.9 ps | setup +26.5 ps | +26.6 ps | +38.9 ps | +31.4 ps at 833.3 ps (R21) | R19, sign-off PASS |
| Core clock, top (lanes by their views) | 888.9 ps | setup +33.1 ps | +39.5 ps | +30.6 ps | +19.4 ps (R22) | R19, sign-off PASS |
| Core clock, whole die flat | 888.9 ps | setup +35.0 ps (SS), hold +7.8 ps (FF) | +32.3 ps, +6.3 ps | +32.6 ps, +3.1 ps | +35.4 ps, +7.9 ps | `make flat-timing` |
| Hold at FF | 0 ps | lane +7.8 ps, top +8.1 ps | +7.7 ps, +8.5 ps | +9.4 ps, +8.5 ps | +10.1 ps, +7.9 ps | sign-off |
| Fabric clock `hclk`, asynchronous | 2.5 ns | met; crossings check passes | same | same | same | sign-off |
| Scan shift, both clocks | 10 ns | 52 chains, 15,941 flops shift clean | 16,004 flops | 16,004 flops | 16,004 flops | `make scan-shift-top` |
| Uncertainty, derates, port budgets (west 578 ps, east 400 ps, north 1.125 ns) | specification | sign-off `sdc` passes | same | same | west 542 ps (65%); passes | sign-off |
| Port registers from the mean arrival | 44.4 ps | 17.0 ps (flat, SS) | 17.0 ps | 19.2 ps (SS), 23.7 ps (FF) | 15.3 ps (SS), 20.7 ps (FF) of 41.7 ps | `make port-skew` |
| Outline, lane | 8,880 um2; compact 7,700 um2 | 8,874.6 um2 | same | 7,642.3 um2 | 8,874.6 um2, 92.07 x 96.39 um (goal 8,880) | sign-off goals |
| Outline, die | 52,610 um2; compact 46,900 um2 | 52,605 um2 | same | 46,457 um2 | 52,605 um2, 102.06 x 515.43 um (goal 52,610) | sign-off goals |
| Power on the workload, lane / top | compact 20.7 / 100.2 mW | 20.53 / 99.41 mW | 20.56 / 99.56 mW | 20.67 / 100.04 mW | 21.60 / 104.90 mW (goals 22.6 / 109.1) | sign-off (SRAM power estimated) |
| Lane power split: SRAMs / cells (leakage) | | not split | 16.32 / 4.24 (0.28) mW | not split | 17.39 / 4.21 (0.28) mW | sign-off power (ECO 2 run again in this work on the release's layout) |
| Top power split: SRAMs / top cells (leakage) | | not split | not split | not split | 103.79 / 1.11 (0.30) mW | sign-off power, R22 |
| Lane utilization at the floorplan | 46%; compact by its outline | 45.9% | same | 58.1% | 46.7%, by the release outline | floorplan check |
| Routing layers | lane M6, top M7, power M8/M9 | as set; routing check passes | same | same | same | sign-off |
| Static IR drop, lane share | 0.7% | 0.25% | 0.25% | 0.25% | 0.26% | sign-off |
| Static IR drop, top share | 1.8% | 1.24% (VDD) | 1.24% | 1.23% (VSS) | 1.31% | sign-off |
| SLVT share | 35% | 4.6% lane, 6.5% whole die | 4.7%, 6.6% | 6.0%, 7.8% | 5.8%, 7.7% | `make vt-share-final` |
| Throughput | 4 symbols, 24 LLRs a cycle | 4, 24 | 4, 24 | 4, 24 | 4, 24 | bench `test=workload` |
| Decision latency, symbol pin to decision pin | 9 cycles | 9 | 9 | 9 | 9 | bench `test=workload` |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off |
| Cells added plus moved by a change, lane / top | under 2% (374 / 121) |  | 77 and 89 / 0 and 108 | not a change | not a change | `make sdm_lane_eco2-count` |
| Placed cells | requirements' estimate about 98,000; plan 80,973 | 80,973 (4 x 18,721 lane, 6,093 top) | 81,686 (4 x 18,887 lane, 6,142 top) | 80,744 (4 x 18,412 lane, 7,096 top) | 80,636 (4 x 18,466 lane, 6,772 top) | R10, R14, R19 |
| SRAMs | 10 | 10 | 10 | 10 | 10 |  |

The plan's size is the measured one: K = 8 is the largest allowed, every unit is at full function, and the plan's
Derived sizes section says which units came out smaller than the requirements' estimate and why. Nothing was
added or cut.

What is open:

- Release 1.2 is not made. The clean-checkout `make signoff SIGNOFF_FLAGS=--release` over all ten levels (about two
  hours) has not been run, so no commit is named release 1.2. The speed grade's two whole runs passed and were
  recorded (R21, R22). From a clean checkout of `a8ac72d` both gave SIGNOFF PASS again with the release bars, and
`record` passed (R23).
- The speed grade's lanes start at 46.7% utilization, 0.7 point over the requirements' 46%, which is the cost of
  keeping the release's outline with the changes' cells and synthesis at the faster clock.
- The speed grade's lanes are clocked 12 to 19 ps before the top's registers at FF (0 to 6 ps in the release), because
  the lane's deeper tree shrinks more from SS to FF than the top's. The top's hold repair therefore counts the
  core-clock inputs from the lanes' mean (R22); the skew itself is not corrected. Flat hold at FF is +7.9 ps and the
  top's setup +19.4 ps, against +33.1 ps in the release.
- The locked bench runs the release's clock ratio; only the power workload gets the grade's period (plusarg).
  Crossings are judged by sign-off's structural check, and no synchronizer MTBF is computed at either clock.

- The derivative's lanes start at 58% utilization, not the requirements' 46%, because its locked outline goal
  allows no less; the release lanes keep 46%.
- Thin margins in the derivative: power 0.03 mW under the lane's goal and 0.16 mW under the top's, and flat hold at
  FF +3.1 ps (a symbol input into lane 1).
- The ECO 1 top's whole run has no frozen check, because sign-off refuses a frozen start equal to the final layout;
  the byte compare of its DEF with the base's (`make sdm_top_eco1-same`) is the evidence that nothing moved.
- ECO 1 rounds ties toward plus infinity for both signs, so the LLRs are not symmetric at exact ties. The FEC team's
  acceptance of that rule is assumed, not recorded (review item ER-7).
- Thin hold margins: 6 to 9 ps at FF at every level of the release. Sign-off's DRC samples windows of the die (115 of
  572 at the top) rather than all of it. The fakeram SRAMs are empty cells in the GDS, and their power is an
  estimate.
- A release counts only the main bench for mutants, so the lane reads 18 of 20 control mutants there; the lane's own
  bench (`tb/sdm_lane_tb.sv`) catches the other two in a normal run (R11).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | structure, pipeline, floorplan, clocking, budgets, derived sizes, the engineering changes, the compact derivative and the speed grade |
| [doc/interface.rst](doc/interface.rst) | ports, registers, cycle behaviour, resets: the specification the testbench follows |
| [doc/integration.rst](doc/integration.rst) | outline, views, pins, clocks and the supply model for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and covering tests |
| [runs/index.rst](runs/index.rst) | run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The flow needs the tools named in `tools/README.rst`, OpenROAD and OpenSTA, KLayout, Verilator, Python 3 and the
machine's sign-off command `signoff`, which judges every level. ASAP7 is read from the ORFS platform at
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`). `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | the test command: the sign-off function checks of both levels (bench, coverage, mutants), the revisions' benches, the cone copy's self-test, the four-state run, the lane flow through placement with its layout and floorplan checks, equivalence and scan shift of the placed lane, the derivative's and the speed grade's lanes through placement with their floorplan checks, the grade's pin compare, and the early sign-off of all six levels |
| `make synth`, `make eco-synth` | synthesis of both levels, and of each revision's patched RTL |
| `make sdm_lane-gds`, `make sdm_top-gds` | a level of the base from synthesis to GDS |
| `make sdm_lane_eco2-gds`, `make sdm_top_eco2-gds` | the engineering changes on the routed databases, ECO 1 first |
| `make signoff SIGNOFF_FLAGS=--release` | every level of every revision from a clean checkout to GDS, the sign-off command on each, the project's own checks and the hand-off |
| `make sdm_lane_compact-gds`, `make sdm_top_compact-gds` | the compact derivative from synthesis to GDS, in `build/compact/` |
| `make sdm_lane_fast-gds`, `make sdm_top_fast-gds` | the 1.2 GHz speed grade from synthesis to GDS, in `build/fast/`, with its constraints joined in `build/fast/constraints/` |
| `make pins-fast` | compares every pin of the speed grade's routed lane and top with the release's |
| `make handoff` | the hand-off views of the base, of ECO 2, of the derivative and of the speed grade in `build/handoff/base/`, `build/handoff/eco2/`, `build/handoff/compact/` and `build/handoff/fast/` |
| `make cases` | regenerates the test tables in `tests/cases/` from the model |

`make` rebuilds a stage when the content of its inputs changes. `THREADS` sets the thread count (4 by default).
