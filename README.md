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

![Placement of run r16: standard cells coloured by unit, each bank controller in its own colour, the macro row and the pins](runs/r16_placement.png)

## Targets and results

The figures come from run r17, one `make signoff SIGNOFF_FLAGS=--record` on
a fresh clone of commit 777952e, which holds the netlist frozen at 24be1dc
and the views of its layout (`runs/r17_record.rst`). Both configurations
ended in SIGNOFF PASS, and the project's own checks of both revisions
passed. Its routed layouts are byte-identical to those of run r16
(`runs/r16_snapshot_mend.rst`), whose pictures are shown.
Paths through the SRAMs rest on their typical-only views with a 10% derate,
so their slack is an estimate.

| Target (specification) | Limit | Base revision (r17) | ECO revision (r17) |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +105.5 ps | +29.9 ps |
| hold, func and shift, every corner | no negative slack | +9.6 ps at FF | +10.6 ps at FF |
| request and result budgets | 500 ps base, 680 and 625 ps ECO | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| clock skew, core clock | 80 ps | 57.5 ps (own check, SS) | 57.8 ps (own check, SS) |
| clock insertion delay | 350 ps | 339.0 ps (own check, SS) | 339.2 ps (own check, SS) |
| SLVT share of cells | 35% | 0% | 0% |
| starting utilization, scan flops swapped in | 48% (band 47.5% to 48.5%) | 51.27% (48.49% before the swap), not met | the same netlist |
| die area (locked at freeze) | 33,794 um2 | 33,794 um2 | 33,794 um2 |
| router violations, DRC | 0 | 0 and 0 | 0 and 0 |
| cells | about 50,000 (ceiling 100,000) | 62,278 after synthesis | the same netlist |
| ECO disturbance | 2% of the frozen instances | | 0.47% (sign-off `goals`), 82 cells added and 126 resized in its rounds |
| ECO clock tree and function | frozen, equivalent | | sign-off `frozen` and `equiv` passed |
| append interval, sustained (worst of eleven workload parts, inputs A and B included) | 4 cycles | 3.617 cycles | the same RTL |
| hops per pointer bank per cycle | at least 1 | 1.011 | the same RTL |
| first-hit latency | 8 cycles | 8 | 8 |
| added cycles per further hop | 2 | 2 | 2 |
| power on the workload | (reported) | 53.5 mW | 53.5 mW |

Coverage (99.8% of lines, 99.0% of branches) and the mutation draws (26 of
30 over all modules, 17 of 20 in control logic) come from the sign-off
command's function checks in run r17, the same in both configurations.

## Status

The netlist is frozen at commit 24be1dc (62,276 cells after synthesis) and
laid out in both revisions, and run r17 signed off both (SIGNOFF PASS),
with its figures in `runs/signoff.csv` (commit e5830c6). Release 5 is
commit d0fe085 (run rel5, `runs/rel5_release.rst`): `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone ended in SIGNOFF PASS in both
configurations, and the project's own checks passed with the starting
utilization listed as not met. The commits after d0fe085 change documents,
run records and the protocol models only. `make test` passed on a fresh
clone of a949d40 (4 passed).

Closed:

- Sustained append rate (Interface, Performance): with one receive of the
  oldest header every 4 cycles on one key (input A) appends run at 3.115
  cycles and every receive within its bound, and with random keys and a
  receive of the header 8 before (input B) at 3.60 to 3.84 cycles at seeds
  1 to 8. The figure that
  sign-off reads is the worst of eleven parts of the `workload` run, these
  two included (`runs/r15_sustained_receives.rst`).
- A receive one edge behind an older receive of the same entry keeps the
  next entry's read and answers in 10 edges, and a pile of six one edge
  apart in 8 to 18 edges. The read ahead is kept only for a next entry
  inside the search's snapshot (`snapshot-behind-older`).
- Claims by searches with both wildcards are spliced from both chains'
  fronts: the first live entry behind three of them is reached in 8 edges,
  and the Interface's splice paragraph states the offset on each chain.
- The register port across a core reset: the core side carries out each
  access once, so `read_hold` is still around the edge that loads
  `read_data` and no stale acknowledge completes a later access. The
  crossing table, the sign-off crossing entries and the constraints'
  reasons say so, and `reset_core` checks both inputs at the ports.
- `make check-splice` passes at seeds 1 to 8, with eight waiting claims in
  the splicer for runs of claimed entries behind a live front entry.
- Both revisions of the netlist of 24be1dc signed off and recorded (run
  r17) and released (release 5, run rel5), the ECO revision with 0.47% of
  its instances changed, its clock tree frozen, equivalence and derate
  evidence on its worst paths.
- Exact walker counts in the `full` and `backpressure` runs, and the
  Interface, Register port and Integration chapters' corrections.
- The checks `R2-dense-chains` and `waiting-tail` catch mutants that an
  earlier draw left. No earlier ECO or metal-change script is left out
  of the present flow: every script in `eco/` builds the ECO revision.

Open:

- Starting utilization: the floorplan check counts the cells that
  placement receives, after every DFFHQNx* flop is swapped for the 0.27 um
  wider SDFHx* scan flop. The 12,267 scan flops add 894 um2, and the
  netlist of 24be1dc starts at 51.27% of the frozen core (48.49% before the
  swap), outside the band of 47.5% to 48.5%. No area was recovered, and the
  miss is listed in `signoff/pending`.
- The append run's same-bank and equal-tails patterns run at 3.591 and
  3.136 cycles an append (2.333 and 2.323 at release 4), under the limit of
  4, because the backlog rule and the compactor's second read-ahead take
  more of the bucket and bank slots that those patterns use.
- Both protocol models hold the walkers' read ahead and the log claims' head
  reads, and the message model fails, as it must, with the read ahead's
  snapshot test taken out. The pipeline model finds no error without that
  test at the sizes it runs, so the rule rests on the message model there.
  Neither model holds the splicer's waiting claims, the compactor's second
  read-ahead entry or the backlog rule at the shared head rows. `make model`
  on the model files of 1340a93 fails, as before, on
  `pipeline_splice_three_slots` and `pipeline_inner`, where a lone search
  loses a cycle beyond its latency limit (doc/model.rst), and passes every
  other run.
- Mutation survivors of r17's draw: 5, 7, 10 and 30 over all modules and
  94, 101 and 108 in control logic, each argued in the Verification
  chapter (Mutation results); 10 and 30 are caught only by `wrap` and
  `splice`, outside the sign-off list, and 103 was set aside by rule.
- The register port chapter allows `csr_ack` within four `csr_clk` edges
  of a core reset, while `reset-core-read-reload` and the older
  `reset-core-register-sweep` hold it to three, which the RTL meets at the
  ratios they run.
- The read-hold check of a core reset runs in the watch build only, so the
  sign-off bench, gate-level runs and mutants do not see a mixed
  `read_hold` load.
- The hand-off SPEF is still written from the router's own extraction,
  which reads SRAM input hold about 4 ps better than the sign-off command's.
- Claimed entries behind a live entry of the chain that the claim's search
  did not walk are not spliced, and more than eight claims behind live
  entries plus more than 16 other claims before a front entry's own claim
  still leave tombstones.
- The live-window check runs in the watch build only, and does not cover the
  ordering check's 12-bit compares. The M25 check and the first form of M27
  cannot fail at the ports (doc/model.rst). The walker ladder's log walk on
  walker 0 passes up to 4 edges slow. Searches hopping one bank pair in
  consecutive cycles can each lose cycles on any hop to an append, tombstone
  or compactor access that their hops have delayed. The scrub race checks
  reach their rows by forcing the scrub's word and timer in the watch build
  (doc/verification.rst).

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
| `make splice-figures` | the splice and workload runs at seeds 1 to 8 with a monitor of the splicer's dropped claims, its rewrites and the tombstones stepped per chain search (`make check-splice` runs the same as a check) |
| `make macro-wires` | wire length, delay and slack from each bank controller and the header register to their SRAM pins, placed and routed |
| `make bench-wrap` | the long sequence-number wrap run, which `make signoff` also runs |
| `make bench-walkers` | the workload run with 8, 16 and 24 walkers (outside CI) |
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
