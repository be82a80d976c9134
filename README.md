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

![Placement of run r13: standard cells coloured by unit, the macro row and the pins](runs/r13_placement.png)

## Targets and results

The figures come from run r13, one `make signoff SIGNOFF_FLAGS=--record` on
a fresh clone of commit e5871d2, whose sign-off runs of both configurations
ended in `SIGNOFF PASS` (`runs/r13_area_recovery.rst`). Release 3 is commit
d04176c: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of it (run
rel3, `runs/rel3_release.rst`) ended in `SIGNOFF PASS` at release for both
configurations, with every figure equal to r13's to the digits given here
and the hand-off views byte-identical to the committed ones.
Paths through the SRAMs rest on their typical-only views with a 10% derate,
so their slack is an estimate.

| Target (specification) | Limit | Base revision (r13) | ECO revision (r13) |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +111.9 ps | +16.7 ps |
| hold, func and shift, every corner | no negative slack | +4.2 ps at FF | +4.9 ps at FF |
| request and result budgets | 500 ps base, 680 and 625 ps ECO | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| clock skew, core clock | 80 ps | 62.5 ps (own check, SS) | 62.7 ps (own check, SS) |
| clock insertion delay | 350 ps | 320.9 ps (own check, SS) | 321.0 ps (own check, SS) |
| SLVT share of cells | 35% | 0% | 0% |
| starting utilization | 48% (band 47.5% to 48.5%) | 48.13% | the same netlist |
| die area (locked at freeze) | 33,794 um2 | 33,794 um2 | 33,794 um2 |
| router violations, DRC | 0 | 0 and 0 | 0 and 0 |
| cells | about 50,000 (ceiling 100,000) | 61,243 after synthesis, 73,814 placed | 61,243 after synthesis |
| ECO disturbance | 2% of the frozen instances | | 0.45% (94 added, 96 resized, 144 moved) |
| ECO clock tree and function | frozen, equivalent | | sign-off `frozen` and `equiv` passed |
| append interval, sustained | 4 cycles | 3.635 cycles | 3.635 cycles |
| hops per pointer bank per cycle | at least 1 | 1.011 | 1.011 |
| first-hit latency | 8 cycles | 8 | 8 |
| added cycles per further hop | 2 | 2 | 2 |
| power on the workload | (reported) | 53.1 mW | 53.1 mW |

Coverage (100.0% of lines, 99.4% of branches) and the mutation draws (26 of
30 over all modules, 17 of 20 in control logic) come from the sign-off
command's function checks on this RTL (runs fn13 and r13). The recovery
took the cell area at the floorplan check's count from 9,837 to 7,753 um2
(r12 to r13); the table in `runs/r13_area_recovery.rst` gives each change.

## Status

Release 3 is commit d04176c, the netlist frozen at e5871d2 with the
`runs/signoff.csv` of run r13. In run rel3, `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of d04176c ended with exit status
0: the base configuration passed the sign-off command at release (30
checks), the ECO configuration passed it at release (32 checks, its planted
fault for the base budgets caught), every `record` figure lay within the
tolerance of r13, and every own check of both revisions passed, the
floorplan check's utilization line (48.13%) included. Run r13 recorded the
same netlist with `--record` (29 and 31 checks passed). `make test` on a
fresh clone of ec2b8a7 (the release's RTL, flow and configuration) passed its
four steps in 23 minutes. Release 2 (commit 7185213, run rel2) is the earlier netlist at
54.61% starting utilization, and release 1 (commit 72e1711, run rel1) the
netlist without inner splices or tail filter, with the scrub race listed
below.

The base revision's netlist is frozen at commit e5871d2, 61,243 cells by
the sign-off command's count. `make views` rebuilds its routed database,
`build/flow/results/asap7/pleat_umq/base/6_final.odb`, and `make
eco-revision` builds the ECO revision from it into `build/eco`. The
committed hand-off views of both revisions, rebuilt from this netlist, are
in `views/`.

Closed:

- Release 3 (commit d04176c, run rel3): both revisions of the recovered
  netlist pass the sign-off command at release.
- Starting utilization: 48.13% of the frozen core after the area recovery
  of run r13 (clock gates for register groups, no reset on data registers
  that a valid bit covers, walker sequence numbers in 12 bits, the result
  header's upper part from the walker key, the fractional-drive cells in
  synthesis and repair). Every testbench figure is unchanged, cycle counts
  included.
- Specification, interface, register port, microarchitecture, floorplan,
  integration and review tables (`doc/`), with the reviews of the splicer
  (P1 to P5), its inner splices (I1 to I10) and the tail filter (T1 to T4).
- The compactor's splicer with head and inner splices (three designs in
  `runs/splice_attempts.rst`), and the inner splice in both protocol models
  (runs `messages_inner_links`, `pipeline_inner` and `pipeline_inner_links`,
  with relaxed runs for rules M24 to M28; doc/model.rst).
- Every append pattern of the `append` run and each part of the sustained
  workload at or under 4 cycles an append at seeds 1 to 8, with the same
  figures before and after the recovery (doc/verification.rst).
- A scrub race in which an append could write a bucket row between the
  scrub's read and its zero write is closed by the scrub hold. Release 1
  (commit 72e1711) has the race.
- The sequence-number wrap run is part of `make signoff` and fails it when
  it fails. Counterexample M5 is reached from the ports.
- The ECO revision, rebuilt from the r13 netlist by the same scripts, with
  its derate tables and its planted fault for the base budgets.
- Hand-off views of both revisions, compared by the sign-off command
  (`rebuilt`).
- The walker ladder's misses at `full` seeds 2, 3, 5 and 8 were traced to
  edges spent while the testbench held `res_ready` low, not to the design.

Open:

- The `splice` run's traffic checks lose one round at seeds 1, 2, 4, 6 and
  7, because claims are dropped at a full claim queue in bursts (design
  review finding T1): 9.65% to 10.25% of the claims at seeds 1 to 8, the same
  before and after the recovery (`make splice-figures`). The `splice` run is
  outside the sign-off runs.
- Tombstones that the splicer leaves, most of all claimed entries behind a
  live entry of the chain that the claim's search did not walk: 3.296 to
  3.778 tombstones stepped per chain search in the workload at seeds 1 to 8,
  and 2.08 to 2.21 (head splices) and 2.82 to 2.94 (inner splices) in the
  `splice` run, unchanged by the recovery (doc/microarchitecture.rst, Open
  items).
- Mutants 10 and 29 of the recovered RTL are caught only by the `wrap` and
  `splice` runs, outside the sign-off list, and no test of that list can
  catch them (doc/verification.rst, Mutation results on the recovered RTL).
  Mutant 27 is caught by the `full` run's `log-walk-fifo`, added after the
  draw.
- The M25 check and the first form of M27 cannot fail at the ports. A copy
  of the RTL without the tombstone's takeover passes `inner-splice-restart`,
  and `inner-splice-below-hops` fails its copy at one offset only
  (doc/model.rst, Checks for the inner splice).
- `query-empty-log` meets mutant 17's case by its timing, which a change to
  the stream can move.
- The walker ladder's log walk on walker 0 passes up to 4 edges slow, and
  where the testbench returns `res_ready` after edge 56 it is seen only
  through the result port (doc/verification.rst, Failing checks).
- The latency limits are stated for a search that meets no other search. A
  third search hopping a bank pair in the cycle after two others can take
  one more edge (doc/interface.rst, Performance).
- The scrub race checks reach their rows by forcing the scrub's word and
  timer in the watch build (doc/verification.rst).
- Hold at FF is +4.2 ps in the base revision, on the log SRAMs' write data
  from the append unit's header register, against +9.4 ps in r12.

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
| `make splice-figures` | the splice run at seeds 1 to 8 with a monitor of the splicer's dropped claims and the tombstones stepped per chain search |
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
| `sim/` | simulation models of the macros and the clock-gate cell, and the splicer's claim monitor |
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
