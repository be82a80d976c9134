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

![Placement of run r19: standard cells coloured by unit, each bank controller in its own colour, the macro row and the pins](runs/r19_placement.png)

## Targets and results

The figures come from run r19, one `make signoff SIGNOFF_FLAGS=--record` on
a fresh clone of commit 872ecf6, which holds the RTL of a17571c and the
views of its layout (`runs/r19_record.rst`). Both configurations ended in SIGNOFF PASS, and the project's own checks of
both revisions passed, with the starting utilization listed as open.
Paths through the SRAMs rest on their typical-only views with a 10% derate,
so their slack is an estimate.

| Target (specification) | Limit | Base revision (r19) | ECO revision (r19) |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +55.0 ps | +14.8 ps |
| hold, func and shift, every corner | no negative slack | +11.0 ps at FF | +11.0 ps at FF |
| request and result budgets | 500 ps base, 680 and 625 ps ECO | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| clock skew, core clock | 80 ps | 74.2 ps (own check, SS) | 74.7 ps (own check, SS) |
| clock insertion delay | 350 ps | 340.2 ps (own check, SS) | 340.6 ps (own check, SS) |
| SLVT share of cells | 35% | 0% | 0% |
| starting utilization, scan flops swapped in | 48% (band 47.5% to 48.5%) | 51.21%, not met | the same netlist |
| die area (locked at freeze) | 33,794 um2 | 33,794 um2 | 33,794 um2 |
| router violations, DRC | 0 | 0 (sign-off `routing`), DRC passed | 0, DRC passed |
| cells | about 50,000 (ceiling 100,000) | 62,614 after synthesis | the same netlist |
| ECO disturbance | 2% of the frozen instances | | 0.56% (sign-off `goals`), 427 instances in three rounds |
| ECO clock tree and function | frozen, equivalent | | sign-off `frozen` and `equiv` passed |
| append interval, sustained (worst of 22 workload parts) | 4 cycles | 3.649 cycles (sign-off bench); 3.488 to 3.708 at seeds 1 to 4 over 8, 10, 16 and 24 walkers | the same RTL |
| append interval at 8, 16 and 24 walkers | 4 cycles | 3.670, 3.520, 3.708 (`make bench-walkers`, seed 1) | the same RTL |
| hops per pointer bank per cycle | at least 1 | 1.011 | the same RTL |
| first-hit latency | 8 cycles | 8 | 8 |
| added cycles per further hop | 2 | 2 | 2 |
| power on the workload | (reported) | 52.7 mW | 52.8 mW |

Coverage (99.6% of lines, 98.4% of branches) and the mutation draws (26 of 30 over all modules, 16 of 20 in control logic) come from the sign-off
command's function checks in run r19, the same in both configurations.

## Status

The RTL of a17571c (62,614 cells after synthesis) is laid out in both
revisions, and run r19 ended in SIGNOFF PASS in both configurations, with its figures in
`runs/signoff.csv` and `runs/r19_record.rst`. The starting utilization
stands in `signoff/pending`. The last release is release 6 (run rel6,
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit ed8fee4,
`runs/rel6_release.rst`), of the present RTL and layout: SIGNOFF PASS in
both configurations at release, every figure equal to r19's, and the own
checks of both revisions passed with the utilization listed. `make test`
passed its four steps on a fresh clone of 872ecf6.

Closed:

- A header returned to two receives. A claim given up to an older claim of
  the same entry could be killed in the cycle that broadcasts a claim of the
  next entry, and the walker then took that entry as live from its read
  ahead. The walker now folds that broadcast into the next entry's dead bit.
  `give-up-next-claimed` in the `order` run offers a probe and three
  receives that meet on one source chain, 1 to 4 edges apart, behind 0 to 3
  entries, in 512 rounds, and fails on the walker of 970fb8b at 8, 10 and 24
  walkers.
- Sustained append rate (Interface, Performance) on the workload's 22 parts,
  the five new ones among them (128 keys 60 behind, a new key for every
  header by tag 8 behind before and after the 128 keys, 2 keys by tag 20
  behind and by source 8 behind). At seed 1 the worst part runs at 3.649
  cycles an append at 10 walkers, 3.670 at 8, 3.520 at 16 and 3.708 at 24, and
  3.488 to 3.708 at seeds 1 to 4 over those counts, each part with its
  receives returning a result at least every 4 cycles. Each new part fails on
  the RTL of b33951c at 10 or 24 walkers or both. The fixes: tails back in the bucket memories' upper
  rows, taken by one read-first swap a memory; the append unit's head writes
  ahead of the next swap; the compactor's reads ranked above tombstones and
  appends once they have waited and its second read issued as the first
  returns; at most 6 searches on one chain, with a wait register in the
  dispatch; and appends in the prepare stage blocking the compactor's lock
  like those in the tail stage.
- No latency, hop-rate or ordering figure got worse: first hit 8, further
  hops 2, hops per bank 1.011, and the `order` run passes at 10, 16 and 24
  walkers at seeds 1 to 4. At 8 walkers it fails on two checks whose
  offers do not reach their case (Open).
- Starting utilization back to 51.21% (56.55% on 03d0a3e, 51.27% before it):
  the tail table's 3,328 flops are gone.
- Routing markers: the hold ECO stage and each ECO round move the cells at a
  router marker a site away and route their nets again
  (`flow/route_markers.tcl`). Run r19 left no router marker in either revision, and the sign-off
  `routing` check passed in both.
- Specification, Budgets: the splicer's bucket accesses rank below appends
  until they have waited 8 cycles.

Open:

- Starting utilization: the floorplan check counts the cells that
  placement receives, after every DFFHQNx* flop is swapped for the 0.27 um
  wider SDFHx* scan flop. The netlist of a17571c starts at 51.21% of the
  frozen core, outside the band of 47.5% to 48.5%, and the miss is listed
  in `signoff/pending`.
- The append intervals of the patterns with room in the log are 2.6 to 3.1
  cycles at seeds 1 to 4 (about 2 on the RTL with the tail table), within
  the limit of 4: every append takes a swap on both bucket memories and the
  compactor's reads rank above appends once they have waited.
- The `order` run fails at 8 walkers at seeds 1 to 4, and its checks
  assume 10 walkers. `probe-then-receive` does not get its two receives
  accepted in consecutive cycles, as on the RTL of b33951c and 03d0a3e.
  The watch part of `ages-wrap` finds no round that held a claim back on a
  position behind the oldest end; its result checks pass. That part could
  not be run on the older RTL, which lacks signals that the watch reads, so
  whether it failed there at 8 walkers is not known.
- `give-up-next-claimed` catches the fault in 2 of its 64 offer patterns, so
  a timing change of a cycle or two could move the case out of its grid.
- Neither protocol model holds the tail swap, the chain limit, the shared
  hops, the give-up to an older claim, the held read ahead or the splice
  ages (Protocol models chapter).
- Mutation: the draw of run r19 leaves eight survivors. Mutant 10, which
  keeps the scrub off the head rows, fails only `wrap`, which the sign-off
  command does not run; mutants 6, 29, 94, 104 and 109 are argued or proved
  equivalent at the ports; mutants 5 and 98 change only timing, and no test
  fails on 98 (Verification, Mutation results).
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
- The register port chapter allows `csr_ack` within four `csr_clk` edges
  of a core reset, while `reset-core-read-reload` and the older
  `reset-core-register-sweep` hold it to three, which the RTL meets at the
  ratios they run.
- The read-hold, tail, chain limit and live-window checks run in the watch
  build only, so the sign-off bench, gate-level runs and mutants do not see
  them. The live-window check does not cover the ordering check's 12-bit
  compares. The M25 check and the first form of M27 cannot fail at the
  ports (doc/model.rst). The walker ladder's log walk on walker 0 passes up
  to 4 edges slow. Searches hopping one bank pair in consecutive cycles can
  each lose cycles on any hop to an append, tombstone or compactor access
  that their hops have delayed. The scrub race checks reach their rows by
  forcing the scrub's word and timer in the watch build
  (doc/verification.rst).
- The hand-off SPEF is still written from the router's own extraction,
  which reads SRAM input hold about 4 ps better than the sign-off command's.
- Claimed entries behind a live entry of the chain that the claim's search
  did not walk are not spliced, and more than eight claims behind live
  entries plus more than 16 other claims before a front entry's own claim
  still leave tombstones.

No script or patch of an earlier ECO or metal change is left unused: the
hold ECO stage (`flow/eco_hold.tcl`) and every script in `eco/` build the
present layout, and the marker repair (`flow/route_markers.tcl`) runs in
both, where it found no marker to move in run r19.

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
