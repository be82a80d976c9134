# Pleat-UMQ

Pleat-UMQ is the unexpected-message queue of one matching slice of an HPC
NIC's tag-matching engine. Headers that arrive before a matching receive is
posted are appended to a 1,024-entry circular log and linked into a source
chain and a tag chain. Posted receives and probes search those chains with
10 walkers in flight, and the oldest live match is claimed and returned. A
compactor reclaims claimed entries from the log's oldest end, and a register
port on its own clock gives status and counters. The block is one flat level,
`pleat_umq`, built in ASAP7 at 800 MHz with ten fakeram macros in a row along
its north edge.

![Routed layout of run r6](runs/r6_layout.png)

## Targets and results

Figures come from run r6 (`make signoff` on a clean clone of commit f3b3da7)
unless another run is named. Paths through the SRAMs rest on their
typical-only views with a 10% derate, so their slack is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +63.3 ps | r6 |
| hold at FF, func and shift | no negative slack | +8.4 ps | r6 |
| shift mode, 100 MHz | no negative slack | +4,653 ps setup, +30.8 ps hold at SS | r6 |
| clock skew, core clock | 80 ps | 60.4 ps (own check, SS) | r6 |
| clock insertion delay | 350 ps | 316.1 ps (own check, SS) | r6 |
| static IR drop per rail | 3% | 1.10% | r6 |
| SLVT share of cells | 35% | 0% | r6 |
| starting utilization | 48% | 47.95% | r6 |
| router markers, DRC | 0 | 0 and 0 | r6 |
| cells | about 50,000 (ceiling 100,000) | 54,785 after synthesis, 63,055 placed | r6 |
| append interval, sustained | 4 cycles | 3.421 cycles | bench, lead_function2 |
| hops per pointer bank per cycle | at least 1 | 1.000 | bench, lead_function2 |
| first-hit latency | 8 cycles | 8 | bench, lead_function2 |
| added cycles per further hop | 2 | 2 | bench, lead_function2 |
| RTL coverage, lines and branches | 90% | 99.3% and 96.8% | mutants_debug |
| mutants caught, all and control | 85% and 70% | 70% (21 of 30), control passed | lead_function2 |

The bench figures were measured by the sign-off command's `bench` check on
commit 69b8bcc (run `lead_function2`). Coverage comes from the same check on
commit c62c176.

## Status

Not signed off. The last full sign-off run (r6) ended in `SIGNOFF FAIL`.
Timing in both modes at every corner, clocks, electrical rules, constraints,
exceptions, placement, grid, routing, DRC, LVS, equivalence, the RTL check,
gate-level simulation, power, IR drop and coverage passed there. The open
items are listed in `signoff/pending` and `tb/pending`, each with its
figure.

Closed:

- Specification, interface, register port, microarchitecture and review
  table (`doc/`).
- Full-size RTL with 10 walkers, testbench and reference model, all twelve
  bench runs passing in both simulators.
- Flow to GDS with the project's own floorplan, grid, clock, scan and check
  scripts, and the hand-off views.

Open:

- Mutants: 21 of 30 caught in the all-module draw, against 26.
- The compactor removes tombstones at the oldest end only. Splicing around
  interior tombstones is not built (doc/microarchitecture.rst, Open items).
- With one-entry chains alone, appends run at about 4.6 cycles. The
  sustained workload with mixed chains meets 4 cycles.
- The sequence-number wrap run (`make bench-wrap`) is outside the sign-off
  list because it takes minutes.
- The ECO revision has not been started.

## Running it

| Command | What it does |
|---|---|
| `make test` | the CI checks: function checks of the sign-off command, the flow through placement with its checks, equivalence, early sign-off |
| `make synth`, `make place` | synthesis, then floorplan and placement |
| `make signoff` | clean build to GDS and hand-off views, the sign-off command and the project's own checks |
| `make bench` | the twelve testbench runs in the simulator |
| `make bench-wrap` | the long sequence-number wrap run |
| `make model` | the protocol models in Murphi (outside CI) |

The project needs the `signoff` command, which is the project's sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions. `make model` also
needs Debian's `rumur` package.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/` | testbench, reference model, open testbench items |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and layout scripts |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `model/` | protocol models |
| `doc/` | specification and reference chapters |
| `runs/` | table of runs and run records |
| `tools/` | tool commands, synthesis script and tool notes |
