# Velveteen-SDM

Velveteen-SDM is a four-lane soft demapper for 64-point geometric-shaped constellations, built in ASAP7 for a core
clock of 1.125 GHz. Each cycle every lane takes one equalized symbol (8-bit I and Q), returns the nearest
constellation point to carrier recovery as a hard decision nine cycles later, and sends six 6-bit max-log LLRs to the
FEC. The lane partition is hardened once and placed four times. The top holds the AHB-Lite slave, the shadow tables
that are copied into all lanes in one burst, and the noise estimator that sets the LLR scale.

![Placed top with its four lanes](doc/images/sdm_top_placed.png)

## Status

STATUS_TABLE

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | structure, pipeline, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, cycle behaviour, resets: the specification the testbench follows |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and covering tests |
| [runs/](runs/) | run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The flow needs the tools named in `tools/README.rst`, OpenROAD and OpenSTA, KLayout, Verilator, Python 3 and the
machine's sign-off command `signoff`, which judges every level. ASAP7 is read from the ORFS platform at
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`). `build/` holds every output and is never committed.

| Command | What it does |
|---|---|
| `make ci THREADS=8` | the test command: the sign-off function checks of both levels, the lane flow through placement with its checks, equivalence, the early sign-off of both levels and the floorplan check |
| `make synth` | synthesis of both levels |
| `make sdm_lane-place`, `make sdm_top-place` | floorplan and placement of a level |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make cases` | regenerates the test tables in `tests/cases/` from the model |

`make` rebuilds a stage when the content of its inputs changes. `THREADS` sets the thread count (4 by default).
