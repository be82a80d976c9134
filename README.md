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

![Placement of run r14: standard cells coloured by unit, each bank controller in its own colour, the macro row and the pins](runs/r14_placement.png)

## Targets and results

The figures come from release 4 (run rel4), `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of commit 07fda04
(`runs/rel4_release.rst`), in which both configurations ended in SIGNOFF
PASS and every own check passed. Its layout, views and figures equal those
of run r14 (`runs/r14_splice_claims.rst`). The RTL on `main` has changed
since and is not laid out yet (Status). Paths through the SRAMs rest on
their typical-only views with a 10% derate, so their slack is an estimate.

| Target (specification) | Limit | Base revision (rel4) | ECO revision (rel4) |
|---|---|---|---|
| core clock, setup at SS, func | 1.25 ns, no negative slack | +71.5 ps | +28.1 ps |
| hold, func and shift, every corner | no negative slack | +11.1 ps at FF (SRAM inputs +11.3 ps) | +11.0 ps at FF |
| request and result budgets | 500 ps base, 680 and 625 ps ECO | met (sign-off `slack`, `sdc`) | met (sign-off `slack`, `sdc`) |
| clock skew, core clock | 80 ps | 65.9 ps (own check, SS) | 65.5 ps (own check, SS) |
| clock insertion delay | 350 ps | 326.0 ps (own check, SS) | 325.9 ps (own check, SS) |
| SLVT share of cells | 35% | 0% | 0% |
| starting utilization, scan flops swapped in | 48% (band 47.5% to 48.5%) | 50.89% (48.19% before the swap), not met | the same netlist |
| die area (locked at freeze) | 33,794 um2 | 33,794 um2 | 33,794 um2 |
| router violations, DRC | 0 | 0 and 0 | 0 and 0 |
| cells | about 50,000 (ceiling 100,000) | 61,790 after synthesis | 61,790 after synthesis |
| ECO disturbance | 2% of the frozen instances | | 0.43% (64 added, 107 resized, 151 moved) |
| ECO clock tree and function | frozen, equivalent | | sign-off `frozen` and `equiv` passed |
| append interval, sustained | 4 cycles | 3.386 cycles | 3.386 |
| hops per pointer bank per cycle | at least 1 | 1.011 | 1.011 |
| first-hit latency | 8 cycles | 8 | 8 |
| added cycles per further hop | 2 | 2 | 2 |
| claims dropped at the splicer's claim queue | (design review T1) | none in `splice` and `workload` at seeds 1 to 8 | the same RTL |
| power on the workload | (reported) | 52.8 mW | 52.9 mW |

Coverage (99.8% of lines, 99.2% of branches) and the mutation draws (27 of
30 over all modules, 15 of 20 in control logic) come from the sign-off
command's function checks in run r14.

## Status

Release 4 is commit 07fda04 (run rel4): the netlist frozen at 767cdbf,
laid out and recorded in run r14, with r14's views. Release 3 is commit
d04176c (run rel3).

Since release 4, `main` holds RTL mends that are not yet frozen or laid
out: receives behind an older receive of the same entry keep their next
read, claims of searches with both wildcards are spliced from both chains'
fronts, the register port's core side no longer carries out an access twice
across a core reset, and the compactor, splicer and bucket arbitration keep
reclaim at the pace of sustained receives. The testbench checks each of
these, and the figures in the table above do not yet include them. `make
test` was last run on a fresh clone of ec2b8a7 (4 passed).

Closed:

- Release 4 of the netlist frozen at 767cdbf, with the `rebuilt` check of
  the views renewed from r14 (run rel4).
- Design review finding T1: the splicer keeps up with its claims beside
  traffic. A log claim now waits at the ordering check while the claim queue
  is full, an inner splice waits for a free rewrite register, and a claim
  whose walker passed only claimed entries from the head is spliced at its
  chain's front. No claim is dropped in the `splice` and `workload` runs at
  seeds 1 to 8 (9.65% to 10.25% of the claims before), every `splice`
  traffic check passes at those seeds, and tombstones per chain search fell
  from 3.296 to 3.778 to 1.505 to 1.877 in the workload
  (`runs/r14_splice_claims.rst`). `make check-splice` runs both runs at the
  eight seeds and `make signoff` runs it.
- Hold correlation: the hold ECO stage and the ECO rounds extract with the
  sign-off command's extractor settings and repair to 11 ps, so every SRAM
  input meets at least the flow's 10 ps margin at sign-off (+11.3 ps at FF
  in r14, +4.2 ps in r13). The hold ECO stage also repairs slew on the
  extracted wires before its hold rounds, after the flow's hold repair left
  26 buffers over the slew limit on the new netlist.
- Floorplan against placement: the floorplan chapter (Strips and band,
  Channels) now describes what the placer does and why, with the wire
  lengths and delays from each bank controller and the header register to
  their SRAM pins (`make macro-wires`), and the placement picture draws each
  bank controller in its own colour. Fencing the controllers at their
  channels was measured and not kept.
- The walkers' 12-bit sequence compares are checked against the live window
  in every simulator run (watch build), and the check fails on a copy with a
  10-bit compare.
- Mutant 27 of r13's draw is caught by the `full` run's `log-walk-fifo` in
  the sign-off runs.
- Specification, interface, register port, microarchitecture, floorplan,
  integration and review tables (`doc/`), and every append pattern and
  workload part at or under 4 cycles an append at seeds 1 to 8.
- The sequence-number wrap run and the splice and workload runs are part of
  `make signoff` and fail it when they fail.

Open:

- Starting utilization: the floorplan check now counts the cells that
  placement receives, after every DFFHQNx* flop is swapped for the 0.27 um
  wider SDFHx* scan flop. The 11,908 chained flops add 868 um2, and the
  netlist of 767cdbf starts at 50.89% of the frozen core, outside the band
  (listed in `signoff/pending`). Run r14's 48.19% was counted before the
  swap.
- The draw of r14 leaves survivors 7, 10 and 29 over all modules and 94, 98,
  100, 102 and 108 in control logic. 98 (a recent-word valid bit of bank 1)
  and 100 (the compactor's relock term) are new to this draw and not yet
  analysed. 10 and 29 are caught only by `wrap` and `splice`, and no test of
  the sign-off list can catch them (doc/verification.rst).
- `make model` fails: with a claim queue of one entry, `pipeline_splice_three_slots`
  and `pipeline_inner` find a lone search whose claim waits a cycle for
  room and answers one edge late. The interface chapter now states the
  latency limits for a search that meets no burst that fills the claim
  queue; the models hold their latency check on, and no relaxed run shows the
  rewrite-register wait to be needed (doc/model.rst).
- `splice` at seeds 9 and 14 misses one round of
  `splice-behind-claimed-live-traffic`, where a run of claimed entries left
  the 16 recent claims while the live entry's claim waited in a full queue.
- Claimed entries behind a live entry of the chain that the claim's search
  did not walk are not spliced (1.5 to 1.9 tombstones per chain search
  remain in the workload).
- The hand-off SPEF is still written from the router's own extraction, which
  reads SRAM input hold about 4 ps better than the sign-off command's.
- The live-window check runs in the watch build only, and does not cover the
  ordering check's 12-bit compares.
- The M25 check and the first form of M27 cannot fail at the ports
  (doc/model.rst, Checks for the inner splice). `query-empty-log` meets
  mutant 17's case by its timing. The walker ladder's log walk on walker 0
  passes up to 4 edges slow. Searches hopping one bank pair in consecutive
  cycles can each lose cycles on any hop, the first one too, to an append,
  tombstone or compactor access that their hops have delayed. The scrub race
  checks reach their rows by forcing the scrub's word and timer in the watch
  build (doc/verification.rst).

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
