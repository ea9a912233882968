# Velveteen-SDM

Velveteen-SDM is a four-lane soft demapper for 64-point geometric-shaped constellations, built in ASAP7 for a core
clock of 1.125 GHz. Each cycle every lane takes one equalized symbol (8-bit I and Q), returns the nearest
constellation point to carrier recovery as a hard decision nine cycles later, and sends six 6-bit max-log LLRs to the
FEC. The lane partition is hardened once and placed four times. The top holds the AHB-Lite slave, the shadow tables
that are copied into all lanes in one burst, and the noise estimator that sets the LLR scale.

<img src="doc/images/sdm_top_routed.png" width="110" alt="Routed top: the strip with the shadow SRAMs at the north, then lanes 0 to 3">

## Status

The base revision is signed off at commit `92ed496`: one `make signoff` from a clean checkout rebuilt both levels
to GDS, gave SIGNOFF PASS at the lane and at the top, and the project's own checks (flat timing of the whole die,
port-register skew, scan shift through all 52 chains, the four-state reset run, SLVT share, floorplan check)
passed on those layouts (R09, 33.5 minutes). Its figures equal those of R06 (lane) and R08 (top). RTL is frozen at
commit `eaeed4f`.

The two functional ECOs (LLR rounding, decision threshold) are specified and their RTL patches are in `eco/`. Their
layout stages, sign-off and hand-off are not finished, so release 1.0 is not yet made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, lane | 888.9 ps | setup +28.5 ps | R06, sign-off PASS |
| Core clock, top (lanes by their views) | 888.9 ps | setup +6.5 ps (`sym_valid` into lane 0) | R08, sign-off PASS |
| Core clock, whole die flat | 888.9 ps | setup +13.5 ps (SS), hold +8.0 ps (FF) | R08, `make flat-timing` |
| Hold at FF | 0 ps | lane +8.0 ps, top +8.0 ps | R06, R08 |
| Fabric clock `hclk`, asynchronous | 2.5 ns | met; crossings check passes | R08 |
| Scan shift, both clocks | 10 ns | setup +4.2 ns flat; 52 chains, 15,941 flops shift clean | R08, `make scan-shift-top` |
| Uncertainty, derates, port budgets (west 578 ps, east 400 ps, north 1.125 ns) | specification | sign-off `sdc` passes at both levels | R06, R08 |
| Port registers from the mean arrival | 44.4 ps | 12.0 ps, lanes 12.8 ps apart (flat, SS) | R08, `make port-skew` |
| Clock-pin slew at TT | 60 ps | lane 39.0 ps, top 39.3 ps | R06, R08 |
| Lane utilization at the start | 46% | 45.9% | R06, `scripts/check_floorplan.py` |
| Channels between partitions | 12 um | 8 um | R08 |
| Routing layers | lane M6, top M7, power M8/M9 | as set; routing check passes | R06, R08 |
| Static IR drop, lane share | 0.7% | 0.25% | R06 |
| Static IR drop, top share | 1.8% | 1.25% (VDD) | R08 |
| SLVT share | 35% | 5.7% lane, 7.0% whole die | R08, `make vt-share-final` |
| Throughput | 4 symbols, 24 LLRs a cycle | 4, 24 | bench `test=workload` |
| Decision latency, symbol pin to decision pin | 9 cycles | 9 | bench `test=workload` |
| DRC, LVS | clean | clean at both levels | R06, R08 |
| Placed cells, plan | about 98,000 | 79,194 (4 x 18,342 lane, 5,826 top) | R06, R08 |
| SRAMs | 10 | 10 | |

What is open:

- The end-to-end `make signoff` from a clean checkout.
- The two ECOs (LLR rounding, decision threshold) and their sign-off.
- Thin margins: `sym_valid` has 6.5 ps of setup at the top, and between placements it moved by about 20 ps. The
  lanes' hold at FF is 8 ps. Sign-off's DRC samples windows of the die (115 of 572 in R08) rather than all of it.
- The cell counts are below the plan. K = 8 is the largest allowed, and the lane synthesizes to 15,767 cells and the
  top to 2,100 (plan 22,000 and 10,000). Nothing was added to reach a size.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | structure, pipeline, floorplan, clocking, budgets and derived sizes |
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
| `make ci THREADS=8` | the test command: the sign-off function checks of both levels (bench, coverage, mutants), the four-state run, the lane flow through placement with its layout and floorplan checks, equivalence and scan shift of the placed lane, and the early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make sdm_lane-gds`, `make sdm_top-gds` | a level from synthesis to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/` |
| `make cases` | regenerates the test tables in `tests/cases/` from the model |

`make` rebuilds a stage when the content of its inputs changes. `THREADS` sets the thread count (4 by default).
