Run eco2: ECO revision on the base with the compactor's splicer
===============================================================

The ECO revision keeps the budgets and pin moves of eco1 (680 ps for the
receive request, 625 ps for the match result, result pins on the east half
of the north edge). With the splicer in the RTL, the frozen layout holds
about 71,000 cells, and the 2% limit of the Pleat-UMQ block implementation
specification (section "Late change") allows 1,421 changed cells. The
scripts of eco1 changed 1,467 and stopped in round 1.

Run eco2 is ``make eco-revision`` with the scripts of this branch on two
routed bases: the base of the r11 build (71,072 cells, fill and taps aside,
copied into ``build/flow``) and the final base of commit 7a626cf (70,131
cells, copied into ``build/pre/flow`` and run with ``ECO_DIR=build/pre_eco``).

Cause
-----

Round 1 of eco1 moved the pins and port buffers and then timed every net by
placement estimates before repair. On the r11 base that read -223.2 ps,
while the same moves, routed and extracted, read -35.5 ps::

    eco round 1 start: worst setup -35.5 ps, worst hold 8.1 ps (flow constraints, both corners)
    eco round 1 edited: worst setup -223.2 ps, worst hold 8.0 ps (flow constraints, both corners)
    eco round 1 routed: worst setup -35.5 ps, worst hold 8.0 ps (flow constraints, both corners)

The first line is the frozen layout, the second the eco1 scripts and the
third this branch. Repair acted on the estimates. ``repair_design`` found
129 slew violations and added 165 buffers, and the first sizing pass of
setup repair resized 824 cells at once on paths that met when extracted.
The list of changed cells (``round1_changed_cells.txt`` in the reports)
showed where the 454 moved cells came from. They were the 139 port buffers,
234 resized cells that repair or the legalizer shifted (3 of them port
buffers), and 84 unchanged neighbours.

Fix
---

Round 1 now only moves the result pins and their port buffers, reroutes
their 278 nets (incremental global and detailed routing), extracts and
writes the SPEF. Round 2 reads that SPEF, so repair times every net by its
extracted wires and sees only the real misses. After round 1 the
functional timing listed slew violations at the inputs of 100 moved port
buffers and at the outputs of 87 cells that drive them, and none elsewhere
(``repair_design`` counted 97), and five setup ends: ``u_dispatch.req_ready_q`` from ``req_valid`` (-35.5 ps),
``res_data[124]``, ``u_result.u_output.q[114]``, ``q[47]`` and ``q[39]``,
and ``req_ready``. Hold repair found nothing to mend on the r11 base.
Each round writes every changed cell against the frozen layout, with its
masters and shift, to ``round<N>_changed_cells.txt``.

Results
-------

Changed cells against the frozen layout, r11 base:

==============================  =====================  ===================
Kind                            eco1 scripts, round 1  eco2, round 2
==============================  =====================  ===================
added by ``repair_design``      165                    26
added by setup repair           268                    31
added by hold repair            8                      0
resized only                    338                    81
resized and moved               234                    27
moved only, port buffers        136                    138
moved only, neighbours          84                     0
in all (limit 1,421)            1,467 (stopped)        330
==============================  =====================  ===================

A resized and moved cell counts in both figures. Of the 27 in eco2, one is
a port buffer (``output387``), 25 are inverters and buffers shifted one to
three sites after a size-up, and one is the request input buffer
``input307``, which repair moved 79 um (the legalizer after it shifted
nothing).

Summary lines of the two runs::

    eco round 2: 57 cells added, 108 resized, 165 moved, 330 in all against 1421 (2% of 71072)
    eco round 2 routed: worst setup 20.7 ps, worst hold 8.1 ps (flow constraints, both corners)
    eco round 2: 44 cells added, 107 resized, 172 moved, 323 in all against 1402 (2% of 70131)
    eco round 2 routed: worst setup 2.4 ps, worst hold 8.2 ps (flow constraints, both corners)

Timing of round 2 by ``eco/eco_timing.tcl``, with the ECO constraints and
their derates on the extraction:

=======================  =============  ==============
Mode, corner, check      r11 base       7a626cf base
=======================  =============  ==============
func, SS, setup          +20.7 ps       +2.4 ps
func, FF, hold           +8.1 ps        +8.2 ps
func, SS, hold           +24.2 ps       +19.4 ps
func, FF, setup          +272.9 ps      +240.1 ps
shift, SS, setup         +4,650.7 ps    +4,623.1 ps
shift, FF, hold          +8.1 ps        +8.2 ps
=======================  =============  ==============

On the 7a626cf base, setup repair stops as soon as the worst end meets, so
the +2.4 ps there is the margin that repair was given, not a limit of the
method.

``make eco-derates`` on the r11 run read 20.719 ps on ``res_ready`` to
``u_result.u_output.q[114]`` at SS, with factors 1.050 launch and 0.950
capture, and 8.052 ps of hold at FF. ``make eco-checks-bad`` and ``make
eco-derates-bad`` passed. ``make check-eco-clock`` passed (327.9 ps
insertion, 62.7 ps skew).

Open items
----------

``make check-eco-layout`` fails on utilization alone (50.51% against a
target of 48%). The frozen ``6_final`` of the r11 base reads the same
50.51%, and that of 7a626cf 50.48% on base and ECO alike, so the figure
comes from the grown netlist and not from the ECO. Every pin, macro and
routing rule passed on both ECO layouts.

``signoff run signoff/pleat_umq_eco.toml --only timing,logic --out
build/signoff/eco2 -j 4`` on the r11 run passed size, structure, crossings,
frozen, equiv, parasitics, slack and corners, and failed two checks::

    fail slew/func/SS: 3 pins over; worst output373/A 0.3508 ns (at most 0.32), output457/A 0.3429 ns (at most 0.32)
    fail registers: 105 of 10903 registers' next states differ from the RTL: u_compact.u_splice.busy, ...

The slew check's extraction reads three moved result nets above the
320 ps limit that ``repair_design`` met on the flow's extraction. A round 2
with ``repair_design -slew_margin 20`` on the same round 1 changed 416 cells
and routed at +19.5 ps setup and +7.4 ps hold (flow constraints), but it was
not taken through ``make eco-revision`` or the sign-off command, so it is not
in the scripts. The register check compares the r11 build's netlist with the
RTL of this branch, which differs from the r11 RTL in the splicer. It says
nothing about the ECO, whose equivalence with that netlist passed, and it
must be run again on a build of this branch's RTL.
