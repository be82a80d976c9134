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

![Routed layout of run r12](runs/r12_layout.png)

## Targets and results

The figures come from run r12, one `make signoff SIGNOFF_FLAGS=--record` on
a fresh clone of commit 23dec6c, whose sign-off runs of both configurations
ended in `SIGNOFF PASS` (`runs/r12_tail_filter.rst`). The release runs rel2,
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of 7185213, gave the
same figures and the clock tree figures of each revision
(`runs/rel2_release.rst`). Later commits change only the testbench, the
protocol models, documents and run records. Paths through the SRAMs rest on their
typical-only views with a 10% derate, so their slack is an estimate.

| Target (specification) | Limit | Base revision (r12) | ECO revision (r12) |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +66.3 ps | +29.1 ps |
| hold, func and shift, every corner | no negative slack | +9.4 ps at FF | +8.7 ps at FF |
| request and result budgets | 500 ps base, 680 and 625 ps ECO | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| clock skew, core clock | 80 ps | 52.7 ps (own check, SS, rel2) | 53.3 ps (own check, SS, rel2) |
| clock insertion delay | 350 ps | 305.6 ps (own check, SS, rel2) | 306.4 ps (own check, SS, rel2) |
| SLVT share of cells | 35% | 0% | 0% |
| starting utilization | 48% | **54.61%, open** (listed in `signoff/pending`) | the same netlist |
| die area (locked at freeze) | 33,794 um2 | 33,794 um2 | 33,794 um2 |
| router violations, DRC | 0 | 0 and 0 | 0 and 0 |
| cells | about 50,000 (ceiling 100,000) | 69,106 after synthesis, 80,452 placed | 69,106 after synthesis |
| ECO disturbance | 2% of the frozen instances | | 0.45% (111 added, 93 resized, 159 moved) |
| ECO clock tree and function | frozen, equivalent | | sign-off `frozen` and `equiv` passed |
| append interval, sustained | 4 cycles | 3.635 cycles | 3.635 cycles |
| hops per pointer bank per cycle | at least 1 | 1.011 | 1.011 |
| first-hit latency | 8 cycles | 8 | 8 |
| added cycles per further hop | 2 | 2 | 2 |
| power on the workload | (reported) | 58.4 mW | 58.4 mW |

Coverage (100.0% of lines, 99.3% of branches) and the mutation draws (28 of
30 over all modules, 19 of 20 in control logic) come from the sign-off
command's function checks in run fn9, on a fresh clone of 6eb6c05 with the
`full` run's `query-empty-log`. The `mutants` checks of r12 and rel2, on the
earlier testbench, passed on both configurations with 27 of 30 and 19 of 20.

## Status

The base revision with the append tail filter is signed off by run r12: both
configurations passed the sign-off command with `--record` in one `make
signoff` on a fresh clone of 23dec6c (29 checks passed in the base
revision, 31 in the ECO revision), and the project's own checks passed but
for one listed line. Run r11 on 7f4519b failed the `electrical` check on an
unbuffered scan input, which the flow now buffers (`runs/r12_tail_filter.rst`).
The release runs rel2 of this netlist, one `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of 7185213, ended in `SIGNOFF PASS`
for both configurations at release (30 checks passed in the base revision,
32 in the ECO revision), with views and pictures rebuilt byte for byte. This
is release 2 of the block, at commit 7185213. The block is nevertheless not
signed off in full: the starting utilization is 54.61% of the frozen core
against the 48% target. Release 1 (commit 72e1711, run rel1) is the earlier
netlist without inner splices or tail filter, and has the scrub race listed
below as a known issue. `make test` on a fresh clone of 3b4697e passed its
four steps, and its function step gave the coverage and mutation figures of
fn9 again. The gate-level runs of the sign-off command passed on both
revisions' netlists with the testbench of 44c6fae (`runs/rel2_release.rst`).

The base revision's netlist is frozen at commit 23dec6c (RTL of 16bdf49),
69,106 cells by the sign-off command's count. `make views` rebuilds its
routed database, `build/flow/results/asap7/pleat_umq/base/6_final.odb`, and
`make eco-revision` builds the ECO revision from it into `build/eco`. The
committed hand-off views of both revisions, rebuilt from this netlist, are
in `views/`.

Closed:

- Specification, interface, register port, microarchitecture, floorplan,
  integration and review tables (`doc/`), with the reviews of the splicer
  (P1 to P5), its inner splices (I1 to I10) and the tail filter (T1 to T4).
- The compactor's splicer with head and inner splices (three designs in
  `runs/splice_attempts.rst`), and the inner splice in both protocol models
  (runs `messages_inner_links`, `pipeline_inner` and `pipeline_inner_links`,
  with relaxed runs for rules M24 to M28; doc/model.rst).
- Every append pattern of the `append` run and each part of the sustained
  workload at or under 4 cycles an append at seeds 1 to 8, fixed at the cause
  by the append unit's tail filter (the pattern beside source probes was
  4.032 at seed 3 before it, 3.624 to 3.846 after; doc/verification.rst).
- A scrub race in which an append could write a bucket row between the
  scrub's read and its zero write is closed by the scrub hold
  (`scrub-holds-append` in the `append` run failed on the RTL before it).
  Release 1 has the race.
- The sequence-number wrap run is part of `make signoff` and fails it when
  it fails; it passed in r12. Counterexample M5 is reached from the ports.
- The ECO revision, rebuilt from the r12 netlist by the same scripts, with
  its derate tables and its planted fault for the base budgets.
- Hand-off views of both revisions, compared by the sign-off command
  (`rebuilt`).
- Mutant 17 (query arbiter) is caught by the `full` run's
  `query-empty-log` in the sign-off mutation check (run fn9), and mutant 11
  (scrub word) fails the wrap run's `R8-wrap-revival` on the RTL of 16bdf49
  (doc/verification.rst, Mutation results).
- The walker ladder's misses at `full` seeds 2, 3, 5 and 8 were traced to
  edges spent while the testbench held `res_ready` low, not to the design;
  its bound counts from the first transfer since ea8926c, and `full` passes
  at seeds 1 to 16.

Open:

- Starting utilization of 54.61% in the frozen core (listed in
  `signoff/pending`).
- The `splice` run's traffic checks lose one round at seeds 1, 2, 4, 6 and
  7 on this RTL, because a claim is dropped at a full claim queue in a burst
  (design review finding T1; doc/verification.rst, Failing checks). The
  `splice` run is outside the sign-off runs.
- Tombstones that the splicer leaves, most of all claimed entries behind a
  live entry of the chain that the claim's search did not walk: 3.296 to
  3.778 tombstones stepped per chain search in the workload at seeds 1 to 8
  (doc/microarchitecture.rst, Open items). A head splice through leading
  tombstones was tried and not kept (`runs/splice_attempts.rst`).
- The M25 check and the first form of M27 cannot fail at the ports. The
  pipeline model's traces of M27 with a tombstone and of M28 have the checks
  `inner-splice-restart` and `inner-splice-below-hops`, but a copy of the RTL
  without the tombstone's takeover passes the first, and the second fails
  its copy at one offset only (doc/model.rst, Checks for the inner splice).
- Mutant survivors 7 (equivalent, by proof), 11 (caught by the wrap run,
  which the sign-off bench cannot hold) and 109 (equivalent at the ports);
  doc/verification.rst, Mutation results. `query-empty-log` meets mutant
  17's case by its timing, which a change to the stream can move.
- The walker ladder's log walk on walker 0 passes up to 4 edges slow, and
  where the testbench returns `res_ready` after edge 56 (9 of seeds 1 to 16)
  it is seen only through the result port (doc/verification.rst, Failing
  checks).
- The latency limits are stated for a search that meets no other search. A
  third search hopping a bank pair in the cycle after two others can take
  one more edge (doc/interface.rst, Performance).
- The scrub race checks reach their rows by forcing the scrub's word and
  timer in the watch build (doc/verification.rst).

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
