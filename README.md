# Pleat-UMQ

Pleat-UMQ is the unexpected-message queue of one matching slice of an HPC
NIC's tag-matching engine. Headers that arrive before a matching receive is
posted are appended to a 1,024-entry circular log and linked into a source
chain and a tag chain. Posted receives and probes search those chains with
10 walkers in flight, and the oldest live match is claimed and returned. A
compactor splices claimed entries out of their chains, at a chain's front and
behind the entry that the claiming search came from on the chain it walked,
and reclaims them at the log's oldest end. A register port on its own clock
gives status and counters. The block is one flat level, `pleat_umq`, built in
ASAP7 at 800 MHz with ten fakeram macros in a row along its north edge. It is
delivered in two revisions: the base revision, and an ECO revision with
tighter request and result budgets and the result pins on the north edge.

![Routed layout of run r10](runs/r10_layout.png)

## Targets and results

The base revision's figures come from run r10, one `make signoff
SIGNOFF_FLAGS=--record` on a fresh clone of commit beea2ab, whose sign-off
runs of both configurations ended in `SIGNOFF PASS`
(`runs/r10_inner_splice.rst`). Later commits change only documents, run
records, the protocol models and the testbench, which adds the directed
checks `inner-splice-walked`, `inner-splice-in-log` and
`inner-splice-link-merge` to the `compact` run after r10 (see Status). Paths
through the SRAMs rest on their typical-only views with a 10% derate, so
their slack is an estimate.

| Target (specification) | Limit | Base revision (r10) | ECO revision (r10) |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +40.1 ps | +19.8 ps |
| hold, func and shift, every corner | no negative slack | +3.3 ps at FF | +3.0 ps at FF |
| shift mode, 100 MHz | no negative slack | +4,646 ps setup at SS | +4,646 ps setup at SS |
| request and result budgets | 500 ps base, 680 and 625 ps ECO | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| clock skew, core clock | 80 ps | 64.2 ps (own check, SS) | 64.8 ps (own check, SS) |
| clock insertion delay | 350 ps | 313.9 ps (own check, SS) | 314.7 ps (own check, SS) |
| static IR drop per rail | 3% | 1.32% | 1.37% |
| SLVT share of cells | 35% | 0% | 0% |
| starting utilization | 48% | **52.65%, open** (listed in `signoff/pending`) | the same netlist |
| die area (locked at freeze) | 33,794 um2 | 33,794 um2 | 33,794 um2 |
| router violations, DRC | 0 | 0 and 0 | 0 and 0 |
| cells | about 50,000 (ceiling 100,000) | 64,936 after synthesis, 76,494 placed | 64,936 after synthesis, 76,624 placed |
| ECO disturbance | 2% of the frozen instances | | 0.52% (130 added, 111 resized, 160 moved, none removed) |
| ECO clock tree | frozen | | unchanged (sign-off `frozen`) |
| ECO function | equivalent to the frozen netlist | | proved (sign-off `equiv`, `frozen`) |
| append interval, sustained | 4 cycles | 3.689 cycles | 3.689 cycles |
| hops per pointer bank per cycle | at least 1 | 1.011 | 1.011 |
| first-hit latency | 8 cycles | 8 | 8 |
| added cycles per further hop | 2 | 2 | 2 |
| RTL coverage, lines and branches | 90% | 99.8% and 99.0% | 99.8% and 99.0% |
| mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 85% (17 of 20); 19 of 20 on 260634c (run fn6) | 90% and 85% |
| power on the workload | (reported) | 57.1 mW | 57.2 mW |
| tombstones stepped per chain search | (reported) | 3.372 in `workload` (3.676 without inner splices) | the same netlist |

## Status

The base revision with inner splices is signed off by run r10: both
configurations passed the sign-off command with `--record` in one `make
signoff` on a fresh clone of beea2ab, the base revision with 29 checks passed
and the ECO revision with 31, and the project's own checks of both
revisions passed but for one listed line. The block is nevertheless not
signed off in full: the floorplan check's starting utilization is 52.65% of
the frozen core against the 48% target, because the splicer and its inner
splices added 9,320 cells after the outline was frozen. That miss stands in
`signoff/pending`, and the outline and the locked die area are kept. No
release run (`--release`) has been made of this netlist. Release 1.0 (tag
`v1.0`, run rel1) is the earlier netlist without inner splices. `make test` on a
fresh clone of 5336516, whose later commits change only documents, passed
its four steps (function checks, flow through placement, equivalence, early
sign-off). The sign-off command's gate-level check with the testbench
of a03abc9, which adds the `compact` run's inner splice checks, passed 24 of
24 on the netlists of r10 (`signoff run --only gatesim` in the r10 build).

The base revision's netlist is frozen at commit beea2ab (RTL of 646bdf6),
64,936 cells by the sign-off command's count. `make views` rebuilds its
routed database, `build/flow/results/asap7/pleat_umq/base/6_final.odb`, and
`make eco-revision` builds the ECO revision from it into `build/eco`. The
committed hand-off views of both revisions, rebuilt from this netlist, are
in `views/`.

Closed:

- Specification, interface, register port, microarchitecture, floorplan,
  integration and review tables (`doc/`), with the reviews of the splicer's
  plan (findings P1 to P5) and of its inner splices (I1 to I10).
- The compactor's splicer: claims move their chains' heads past claimed
  entries, pending moves are forwarded to search starts, and a claimed entry
  behind a live entry of the chain that its search walked is spliced out
  behind the last entry before it that the search did not find claimed, by a
  rewrite of that entry's next pointer in idle bank cycles. Tombstones
  stepped over per chain search in the workload fell from 3.995 without a
  splicer to 3.676 with head splices and 3.372 with inner splices
  (`runs/splice_attempts.rst`, three designs).
- The inner splice checks of the `splice` run: claimed entries behind a live
  entry are spliced while appends and searches run, and a later search takes
  only the hops of the live entries in its way (`inner-splice-walked`,
  `-tag`, `-back-to-back`, `-queued`, `-queued-other`, `-passed` and
  `-unwalked` pass at seeds 1 to 8, the two traffic variants 127 of 128
  rounds each, see Open).
- The message model holds the inner splice (run `messages_inner_links`,
  `make model` within its limit), and its four
  counterexamples M24 to M27 have directed checks in the `compact` run
  (`inner-splice-in-log`, `inner-splice-link-merge`), added after r10.
- Every append pattern of the sign-off runs stays at or under 4 cycles an
  append at seed 1 (3.183 to 3.932 cycles, doc/verification.rst).
- The sequence-number wrap run is part of `make signoff` and fails it when
  it fails. The model's counterexample M5 is reached from the ports.
- The ECO revision: budgets of 680 ps and 625 ps, the result pins on the
  east half of the north edge in the order of doc/integration.rst, rebuilt
  from the r10 netlist by the same scripts, with its derate tables and its
  planted fault for the base budgets (`runs/r10_inner_splice.rst`).
- Hand-off views of both revisions, built by `make views-base` and `make
  views-eco`, with LEF, Liberty, SDC and pin order committed and compared by
  the sign-off command (`rebuilt`).
- The two control mutants of the r10 draw in the inner splice logic (90 and
  105) are caught by the `compact` run's `inner-splice-walked` after r10.

Open:

- Starting utilization of 52.65% in the frozen core (listed in
  `signoff/pending`).
- Tombstones that the splicer leaves: claimed entries behind a live entry of
  the chain that the claim's search did not walk (most of the 3.372 per
  search), claimed entries reached through leading tombstones, tails and
  entries whose link was still pending when their search read them, claims
  dropped at a full claim queue in bursts of traffic (both inner splice
  traffic checks miss one round of 128 over seeds 1 to 8 for this reason),
  and a search on a claimed entry's other chain accepted in the cycle of the
  claim's result transfer (doc/microarchitecture.rst, Open items).
- The `append` run's pattern beside source probes measures 4.032 cycles an
  append at `+seed=3`, over its limit of 4, on this netlist and on release
  1.0 alike. It is bound by the source bucket memory's four accesses for a
  header on a one-entry chain with its receive, and it also keeps a head
  splice through leading tombstones (1.8 tombstones per search in a scratch
  copy) from being taken (doc/verification.rst, Failing checks).
- Mutant survivors of the r10 draw: 7 (equivalent, by proof), 11 (caught by
  the wrap run only), 17 (timing only) and 109 (equivalent at the ports);
  doc/verification.rst, Mutation results. The traffic, back-to-back,
  queued and passed inner splice checks run only in the `splice` run,
  outside the sign-off runs and their mutation check.
- The check for counterexample M25 (no margin on the in-log test) and the
  first form of M27 cannot fail at the ports, and the link-merge sweep meets
  its case in a narrow window (doc/model.rst). The pipeline model does not
  hold the inner splice.
- Hold slack is thin: +3.3 ps at FF in the base revision, on bank 3's log
  macro data inputs, and +3.0 ps at FF in the ECO revision, on bank 1's.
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
