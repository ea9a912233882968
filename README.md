# Velveteen-SDM

Velveteen-SDM is a four-lane soft demapper for 64-point geometric-shaped constellations, built in ASAP7 for a core
clock of 1.125 GHz. Each cycle every lane takes one equalized symbol (8-bit I and Q), returns the nearest
constellation point to carrier recovery as a hard decision nine cycles later, and sends six 6-bit max-log LLRs to the
FEC. The lane partition is hardened once and placed four times. The top holds the AHB-Lite slave, the shadow tables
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

Figures below come from R19. Later commits changed documents only.

| Target | Limit | Base | ECO 2 | Compact | Run |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, lane | 888.9 ps | setup +26.5 ps | +26.6 ps | +38.9 ps | R19, sign-off PASS |
| Core clock, top (lanes by their views) | 888.9 ps | setup +33.1 ps | +39.5 ps | +30.6 ps | R19, sign-off PASS |
| Core clock, whole die flat | 888.9 ps | setup +35.0 ps (SS), hold +7.8 ps (FF) | +32.3 ps, +6.3 ps | +32.6 ps, +3.1 ps | `make flat-timing` |
| Hold at FF | 0 ps | lane +7.8 ps, top +8.1 ps | +7.7 ps, +8.5 ps | +9.4 ps, +8.5 ps | sign-off |
| Fabric clock `hclk`, asynchronous | 2.5 ns | met; crossings check passes | same | same | sign-off |
| Scan shift, both clocks | 10 ns | 52 chains, 15,941 flops shift clean | 16,004 flops | 16,004 flops | `make scan-shift-top` |
| Uncertainty, derates, port budgets (west 578 ps, east 400 ps, north 1.125 ns) | specification | sign-off `sdc` passes | same | same | sign-off |
| Port registers from the mean arrival | 44.4 ps | 17.0 ps (flat, SS) | 17.0 ps | 19.2 ps (SS), 23.7 ps (FF) | `make port-skew` |
| Outline, lane | 8,880 um2; compact 7,700 um2 | 8,874.6 um2 | same | 7,642.3 um2 | sign-off goals |
| Outline, die | 52,610 um2; compact 46,900 um2 | 52,605 um2 | same | 46,457 um2 | sign-off goals |
| Power on the workload, lane / top | compact 20.7 / 100.2 mW | 20.53 / 99.41 mW | 20.56 / 99.56 mW | 20.67 / 100.04 mW | sign-off (SRAM power estimated) |
| Lane utilization at the floorplan | 46%; compact by its outline | 45.9% | same | 58.1% | floorplan check |
| Routing layers | lane M6, top M7, power M8/M9 | as set; routing check passes | same | same | sign-off |
| Static IR drop, lane share | 0.7% | 0.25% | 0.25% | 0.25% | sign-off |
| Static IR drop, top share | 1.8% | 1.24% (VDD) | 1.24% | 1.23% (VSS) | sign-off |
| SLVT share | 35% | 4.6% lane, 6.5% whole die | 4.7%, 6.6% | 6.0%, 7.8% | `make vt-share-final` |
| Throughput | 4 symbols, 24 LLRs a cycle | 4, 24 | 4, 24 | 4, 24 | bench `test=workload` |
| Decision latency, symbol pin to decision pin | 9 cycles | 9 | 9 | 9 | bench `test=workload` |
| DRC, LVS | clean | clean | clean | clean | sign-off |
| Cells added plus moved by a change, lane / top | under 2% (374 / 121) | | 77 and 89 / 0 and 108 | not a change | `make sdm_lane_eco2-count` |
| Placed cells | requirements' estimate about 98,000; plan 80,973 | 80,973 (4 x 18,721 lane, 6,093 top) | 81,686 (4 x 18,887 lane, 6,142 top) | 80,744 (4 x 18,412 lane, 7,096 top) | R10, R14, R19 |
| SRAMs | 10 | 10 | 10 | 10 | |

The plan's size is the measured one: K = 8 is the largest allowed, every unit is at full function, and the plan's
Derived sizes section says which units came out smaller than the requirements' estimate and why. Nothing was
added or cut.

What is open:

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
| [doc/plan.rst](doc/plan.rst) | structure, pipeline, floorplan, clocking, budgets, derived sizes, the engineering changes and the compact derivative |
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
| `make ci THREADS=8` | the test command: the sign-off function checks of both levels (bench, coverage, mutants), the revisions' benches, the cone copy's self-test, the four-state run, the lane flow through placement with its layout and floorplan checks, equivalence and scan shift of the placed lane, the derivative's lane through placement with its floorplan check, and the early sign-off of all four levels |
| `make synth`, `make eco-synth` | synthesis of both levels, and of each revision's patched RTL |
| `make sdm_lane-gds`, `make sdm_top-gds` | a level of the base from synthesis to GDS |
| `make sdm_lane_eco2-gds`, `make sdm_top_eco2-gds` | the engineering changes on the routed databases, ECO 1 first |
| `make signoff SIGNOFF_FLAGS=--release` | every level of every revision from a clean checkout to GDS, the sign-off command on each, the project's own checks and the hand-off |
| `make sdm_lane_compact-gds`, `make sdm_top_compact-gds` | the compact derivative from synthesis to GDS, in `build/compact/` |
| `make handoff` | the hand-off views of the base, of ECO 2 and of the derivative in `build/handoff/base/`, `build/handoff/eco2/` and `build/handoff/compact/` |
| `make cases` | regenerates the test tables in `tests/cases/` from the model |

`make` rebuilds a stage when the content of its inputs changes. `THREADS` sets the thread count (4 by default).
