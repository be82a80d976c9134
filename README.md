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

![Routed layout of run r8](runs/r8_layout.png)

## Targets and results

Layout figures come from run r8 (`make signoff` on a clean clone of commit
3d8c764, on the outline frozen with the RTL). Testbench figures come from run
r8b, the function checks of commit 728efe4 on the same build. Paths through
the SRAMs rest on their typical-only views with a 10% derate, so their slack
is an estimate.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +48.0 ps | r8 |
| hold, func and shift, every corner | no negative slack | +7.3 ps at FF | r8 |
| shift mode, 100 MHz | no negative slack | +4,652 ps setup at SS | r8 |
| clock skew, core clock | 80 ps | 53.2 ps (own check, SS) | r8 |
| clock insertion delay | 350 ps | 309.7 ps (own check, SS) | r8 |
| static IR drop per rail | 3% | 1.10% | r8 |
| SLVT share of cells | 35% | 0% | r8 |
| starting utilization | 48% | 48.00% | r8 |
| router violations, DRC | 0 | 0 and 0 | r8 |
| cells | about 50,000 (ceiling 100,000) | 55,616 after synthesis, 64,100 placed | r8 |
| append interval, sustained | 4 cycles | 3.696 cycles | r8b |
| hops per pointer bank per cycle | at least 1 | 1.011 | r8b |
| first-hit latency | 8 cycles | 8 | r8b |
| added cycles per further hop | 2 | 2 | r8b |
| RTL coverage, lines and branches | 90% | 99.7% and 98.9% | r8b |
| mutants caught, all and control | 85% and 70% | 90 (27 of 30)% and 90 (18 of 20)% | r8b |

## Status

Run r8 ended in `SIGNOFF PASS`, with every check of the sign-off command
passed in both modes and at every corner, and the project's own checks
passed. Run r8b then passed the function checks with the testbench of
728efe4 on the same build. `signoff/pending` is empty. The RTL was frozen at
commit e111272 with `WALKERS` = 10 and a core of 240.138 x 133.92 um (run
record `runs/r7_freeze_and_eco.rst`). Two later RTL changes, each for a
failing check, are listed in `runs/r8_latency_fixes.rst`.

Closed:

- Specification, interface, register port, microarchitecture, floorplan,
  integration and review tables (`doc/`), with both review rounds.
- Protocol models in Murphi (`make model`), with each counterexample
  reproduced by a directed testbench check (doc/model.rst).
- Full-size RTL with 10 walkers, testbench and reference model, all twelve
  bench runs passing in Verilator and in the simulator, coverage and
  mutation checks in CI.
- Flow to GDS with the project's own floorplan, grid, clock, scan, hold ECO
  and check scripts, and the hand-off views.

Open:

- The splicer moves chain heads past claimed entries from claims alone and
  forwards pending moves to search starts. A search that starts before the
  claim is broadcast, or on the claimed entry's other chain in the cycle of
  the claim's transfer, still steps over the claimed entry, and with traffic
  a claim can be dropped at a full claim queue (runs/splice_attempts.rst,
  doc/microarchitecture.rst, Open items). The RTL with the splicer has not
  been through the layout flow.
- Three mutants survive (doc/verification.rst, Mutation results).
- The latency limits are stated for a search that meets no other search. A
  third search hopping a bank pair in the cycle after two others can take
  one more edge (doc/interface.rst, Performance).
- The ECO revision (680 ps request and 625 ps result budgets, result pins
  on the east half of the north edge) is built by `make eco-revision` from
  the routed base block. Its development run eco1
  (`runs/eco1_development.rst`) met setup at SS (+36.4 ps) and hold at FF
  (+6.0 ps) in both modes with 1,157 changed cells against 1,289. It has
  not had a whole sign-off run, and its hand-off views are not built.

## Running it

| Command | What it does |
|---|---|
| `make test` | the CI checks: function checks of the sign-off command, the flow through placement with its checks, equivalence, early sign-off |
| `make synth`, `make place` | synthesis, then floorplan and placement |
| `make signoff` | clean build to GDS with the hold ECO stage and the hand-off views, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco` | the hold ECO stage on the routed block, then the GDS again |
| `make views-base`, `make views-eco` | the hand-off views of a revision from its routed database, into `build/handoff/base` or `build/handoff/eco` |
| `make views-commit-base`, `make views-commit-eco` | the same, then a copy of the committed views into `views/base` or `views/eco` |
| `make eco-revision` | the ECO revision from the routed block of `make eco` into `build/eco`, with its derate tables (`make eco-derates`) |
| `make eco-checks`, `make eco-checks-bad` | pin and clock checks of the ECO revision, and the bad inputs that the pin check must reject |
| `make bench` | the twelve testbench runs and the splice run in the simulator |
| `make bench-wrap` | the long sequence-number wrap run, which `make signoff` also runs |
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
| `tb/` | testbench and reference model |
| `constraints/` | SDC by mode |
| `eco/` | ECO revision: its SDC by mode and its scripts |
| `flow/` | flow settings and layout scripts |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `model/` | protocol models |
| `doc/` | specification and reference chapters |
| `runs/` | table of runs and run records |
| `tools/` | tool commands, synthesis script and tool notes |
| `views/` | committed hand-off views of each revision |
