# Pleat-UMQ

Pleat-UMQ is the unexpected-message queue of one matching slice of an HPC
NIC's tag-matching engine. Headers that arrive before a matching receive is
posted are appended to a 1,024-entry circular log and linked into a source
chain and a tag chain. Posted receives and probes search those chains with
10 walkers in flight, and the oldest live match is claimed and returned. A
compactor splices claimed entries out of the front of their chains and
reclaims them at the log's oldest end, and a register port on its own clock
gives status and counters. The block is one flat level, `pleat_umq`, built in
ASAP7 at 800 MHz with ten fakeram macros in a row along its north edge. It is
delivered in two revisions: the base revision, and an ECO revision with
tighter request and result budgets and the result pins on the north edge.

![Routed layout of run r9](runs/r9_layout.png)

## Targets and results

All figures come from run rel1, one `make signoff SIGNOFF_FLAGS=--release`
on a fresh clone of commit 72e1711, whose sign-off runs of both
configurations ended in `SIGNOFF PASS` with `--release`
(`runs/rel1_release.rst`). Its build inputs are those of the netlist freeze
(9ef72a6), and its routed base and ECO layouts are byte-identical to those
of runs r9 and eco3, whose records (`runs/r9_splice_closure.rst`,
`runs/eco3_release.rst`) give the paths and pictures. Later commits change
only documents, run records, the protocol models and, after `v1.0`, the
testbench, which adds the check `splice-forward-compare` (see Status). Paths
through the SRAMs rest on their typical-only views with a 10% derate, so
their slack is an estimate.

| Target (specification) | Limit | Base revision (rel1) | ECO revision (rel1) |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +66.9 ps | +37.6 ps |
| hold, func and shift, every corner | no negative slack | +4.5 ps at FF | +4.4 ps at FF |
| shift mode, 100 MHz | no negative slack | +4,640 ps setup at SS | +4,640 ps setup at SS |
| request and result budgets | 500 ps base, 680 and 625 ps ECO | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| clock skew, core clock | 80 ps | 70.9 ps (own check, SS) | 70.9 ps (own check, SS) |
| clock insertion delay | 350 ps | 324.0 ps (own check, SS) | 324.0 ps (own check, SS) |
| static IR drop per rail | 3% | 1.16% | 1.18% |
| SLVT share of cells | 35% | 0% | 0% |
| starting utilization | 48% | **50.47%, open** (listed in `signoff/pending`) | the same netlist |
| die area (locked at freeze) | 33,794 um2 | 33,793.9 um2 | 33,793.9 um2 |
| router violations, DRC | 0 | 0 and 0 | 0 and 0 |
| cells | about 50,000 (ceiling 100,000) | 59,893 after synthesis, 70,121 placed | 59,893 after synthesis, 70,260 placed |
| ECO disturbance | 2% of the frozen instances | | 0.57% (139 added, 116 resized, 147 moved, none removed) |
| ECO clock tree | frozen | | unchanged (sign-off `frozen`) |
| ECO function | equivalent to the frozen netlist | | proved (sign-off `equiv`, `frozen`) |
| append interval, sustained | 4 cycles | 3.685 cycles | 3.685 cycles |
| hops per pointer bank per cycle | at least 1 | 1.011 | 1.011 |
| first-hit latency | 8 cycles | 8 | 8 |
| added cycles per further hop | 2 | 2 | 2 |
| RTL coverage, lines and branches | 90% | 99.7% and 99.1% | 99.7% and 99.1% |
| mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 95% (19 of 20) | 90% and 95% |
| power on the workload | (reported) | 55.4 mW | 55.4 mW |

## Status

Release 1.0 is tag `v1.0`, the commit that records run rel1. Both
configurations passed the sign-off command's release run in one `make
signoff SIGNOFF_FLAGS=--release` on a fresh clone of 72e1711: the base
revision with 30 checks passed and the ECO revision with 32, including its
planted fault with the base budgets, which the `sdc` check caught. The
project's own checks of both revisions, which the target runs after the
verdicts, passed as well but for one listed line. The block is nevertheless
not signed off in full: the floorplan check's starting utilization is 50.47%
of the frozen core against the 48% target, because the splicer added 4,287
cells after the outline was frozen. That miss stands in `signoff/pending`,
and the outline and the locked die area are kept.

The base revision's netlist is frozen at commit 9ef72a6 (RTL of 1fd0f0a),
59,893 cells by the sign-off command's count. `make views` rebuilds its
routed database, `build/flow/results/asap7/pleat_umq/base/6_final.odb`,
exactly, and `make eco-revision` builds the ECO revision from it into
`build/eco`. The committed hand-off views of both revisions are in `views/`.

Closed:

- Specification, interface, register port, microarchitecture, floorplan,
  integration and review tables (`doc/`), with the review of the splicer's
  plan (findings P1 to P5).
- The compactor's splicer: claims move their chains' heads past claimed
  entries, pending moves are forwarded to search starts, and a search for
  the first live entry just after a claim on the chain it walked answers in
  8 cycles. Tombstones stepped over per chain search in the workload fell
  from 3.995 to 3.676 (`runs/splice_attempts.rst`).
- Every append pattern, one-entry chains included, runs at or under 4
  cycles an append while the log has room (3.465 to 3.896 cycles in the
  simulator, doc/verification.rst).
- The sequence-number wrap run is part of `make signoff` and fails it when
  it fails. The model's counterexample M5 is reached from the ports.
- The ECO revision: budgets of 680 ps and 625 ps, the result pins on the
  east half of the north edge in the order of doc/integration.rst, 402
  changed cells against 1,402, the clock tree untouched, the derate factors
  on its worst paths in `runs/eco3_release.rst`, its own sign-off
  configuration with a planted fault for the base budgets.
- Hand-off views of both revisions, built by `make views-base` and `make
  views-eco`, with LEF, Liberty, SDC and pin order committed and compared by
  the sign-off command (`rebuilt`).
- The release runs of both configurations (run rel1), and release 1.0.
- Directed testbench checks for the splicer's model counterexamples: M19 to
  M22 of the message model (`splice-walked-flag`, `splice-other-compare`,
  `splice-passed`, `splice-forward-passed`) in the `compact` run of the
  release, each seen to fail on a copy of the RTL with its rule relaxed.
- The pipeline model holds the splicer as built (`pipeline_splice` at 2
  slots with 2 walkers, `pipeline_splice_three_slots` at 3 slots with one
  walker and the recent claims), and `make model` passes within its limit
  on commit 82329f4 (doc/model.rst). It found no fault of the splicer.
- The pipeline model's counterexample M23 (the forward of the other
  chain's head read, gated by its compare) has the directed check
  `splice-forward-compare` in `compact`, added after v1.0. It fails on a
  copy of the RTL whose forward skips the compare, and `make test` on a
  fresh clone of 55fb6df passed with it (bench 16 of 16, mutants 27 of 30
  and 19 of 20), as did the gate-level check on the netlists of rel1 (24 of
  24, commit a8d3327). The release runs predate it.
- Mutant 104 is caught by `P4-front-claim-reclaim` in the `compact` run, a
  claim at a chain's front beside a reclaim on other rows (19 of 20 control
  mutants caught in rel1).

Open:

- Starting utilization of 50.47% in the frozen core (listed in
  `signoff/pending`).
- The splicer leaves some claimed entries in the way: tombstones behind a
  live entry are not spliced until the entries ahead are claimed, a search
  on the claimed entry's other chain accepted in the cycle of the claim's
  result transfer still takes 10 cycles, a search that starts before a
  claim is broadcast steps over it, and claims can be dropped at a full
  queue under traffic (doc/microarchitecture.rst, Open items).
- Four mutants survive: 11 is caught only by the wrap run, 17 changes timing
  only, and 7 and 105 are equivalent (doc/verification.rst, Mutation
  results). Mutant 104's same-row case has no check of its own.
- The splice rule checks meet their cases in narrow windows of their sweeps,
  so a timing change in the splicer or the compactor could move a case out
  of its sweep unseen. No pipeline-model run steps over a recent claim or
  drops a queued claim that the oldest end has passed, and none has 2
  walkers at 3 slots (doc/model.rst).
- Hold slack is thin: +4.5 ps at FF in the base revision and +4.4 ps in the
  ECO revision, on a scan input (doc/integration.rst, Budgets).
- The latency limits are stated for a search that meets no other search. A
  third search hopping a bank pair in the cycle after two others can take
  one more edge (doc/interface.rst, Performance).

## Running it

| Command | What it does |
|---|---|
| `make test` | the CI checks: function checks of the sign-off command, the flow through placement with its checks, equivalence, early sign-off |
| `make synth`, `make place` | synthesis, then floorplan and placement |
| `make signoff` | both revisions from a clean build, with the hold ECO stage, the ECO revision and the hand-off views, then the sign-off command on both configurations side by side and the project's own checks of each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` makes the release runs) |
| `make eco` | the hold ECO stage on the routed base block, then the GDS again |
| `make eco-revision` | the ECO revision from the routed base block into `build/eco`, with its derate tables (`make eco-derates`) |
| `make views-base`, `make views-eco` | the hand-off views of a revision (GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF, SDC by mode, pin order) into `build/handoff/base` or `build/handoff/eco` |
| `make views-commit-base`, `make views-commit-eco` | the same, then a copy of the committed views into `views/base` or `views/eco` |
| `make checks`, `make eco-checks` | the project's own checks of each revision (`checks-bad`, `eco-checks-bad` and `eco-derates-bad` give them bad inputs) |
| `make bench` | the twelve sign-off testbench runs and the splice run in the simulator |
| `make bench-wrap` | the long sequence-number wrap run, which `make signoff` also runs |
| `make model` | the protocol models in Murphi (outside CI) |

A release is `make signoff SIGNOFF_FLAGS=--release` on a fresh clone, after
a run with `SIGNOFF_FLAGS=--record` whose `runs/signoff.csv` is committed.
The sign-off command refuses the two flags together.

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
| `signoff/` | sign-off configuration of each revision, locked limits, open items |
| `model/` | protocol models |
| `doc/` | specification and reference chapters |
| `runs/` | table of runs and run records |
| `tools/` | tool commands, synthesis script and tool notes |
| `views/` | committed hand-off views of each revision |
