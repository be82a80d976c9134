Run eco1: first ECO revision on the routed base block
=====================================================

The ECO revision tightens the receive-request budget to 680 ps and the
match-result budget to 625 ps, and moves the match-result pins to the east
half of the north edge. Run eco1 is the development run of ``make
eco-revision`` on the routed build of commit 9011c76, after ``make eco``.
The ECO scripts are those of this branch. The frozen database is that
build's ``6_final`` (64,457 cells, fill and taps aside).

The sign-off runs below read the build of the scripts at commit 80d8fc0.
``make eco-revision`` was run again with the scripts of commit 50fa09e,
which only add a stop at the 2% limit, and printed the same round and
timing lines.

Method
------

Each round reads the database and its extracted parasitics at both corners,
holds every clock net, clock cell and register (``set_dont_touch``), removes
the fill and opens an incremental global route. Round 1 places the 139
result pins on M5 over the east strip, one every 0.24 um from
x = 204.876 um to 240.684 um, and moves each pin's port buffer into the top
row under it. Repair then runs with the flow's constraints, which leave scan
enable free and so see both modes: ``repair_design`` buffers the wires from
the result registers, which lie across the west and middle of the walker
band, to the moved buffers, and setup repair sizes up and buffers only.
Hold is mended only where an end misses 4 ps. The changed cells are
legalized with every other cell locked, the nets of changed cells and moved
pins lose their wires, and the router reconnects them before the rows are
filled again. After each round the block is extracted and timed in both
modes at both corners (``eco/eco_timing.tcl``, with the mode files
``eco/pleat_umq_eco_func.sdc`` and ``eco/pleat_umq_eco_shift.sdc``).

The first attempts showed two causes of waste. Timed by the old routes of
the moved nets, round 1 read -1,808.8 ps, and repair spent 885 cells on it
while the routed result was +3.6 ps. Round 1 now times every net by
placement estimates before repair, which read -1,089.5 ps on the true new
geometry. Setup repair left free also sized down and swapped the threshold
of 11,783 cells, and hold repair padded 445 ends that already met hold; both
are now barred, which took round 1 from 7,459 changed cells to 1,153.

Rounds
------

Slack with the flow's constraints, worst over both corners::

    eco round 1 start: worst setup 37.2 ps, worst hold 8.0 ps (flow constraints, both corners)
    eco round 1 edited: worst setup -1089.5 ps, worst hold 9.9 ps (flow constraints, both corners)
    eco round 1 repaired: worst setup 48.3 ps, worst hold 9.9 ps (flow constraints, both corners)
    eco round 1: 382 cells added, 468 resized, 303 moved, 1153 in all against 1289 (2% of 64457)
    eco round 1 routed: worst setup 36.4 ps, worst hold -1.8 ps (flow constraints, both corners)
    eco round 2: 386 cells added, 468 resized, 303 moved, 1157 in all against 1289 (2% of 64457)
    eco round 2 routed: worst setup 36.4 ps, worst hold 6.0 ps (flow constraints, both corners)

The "edited" and "repaired" lines of round 1 are placement estimates; the
"routed" lines are extracted. Round 1 left three write-data pins of log bank
0 (``wd_in[51]``, ``wd_in[54]``, ``wd_in[38]``) up to 2.7 ps short of hold,
which round 2 mended with 4 buffers on the extraction. Detailed routing
ended with no violation in both rounds. Of the 303 moved cells, 139 are
the port buffers and the rest are resized cells that the legalizer shifted.

Timing before and after
-----------------------

Both columns are timed with the ECO constraints, derates and extracted
parasitics, in sessions of the ECO scripts. The frozen column is the base
database before the ECO.

===========================  =================  =================
Mode, corner, check          Frozen 6_final     eco1 round 2
===========================  =================  =================
func, SS, setup              +37.2 ps           +36.4 ps
func, FF, hold               +8.0 ps            +6.0 ps
func, SS, hold               +14.4 ps           +15.0 ps
func, FF, setup              +290.1 ps          +289.7 ps
shift, SS, setup             +4,607.9 ps        +4,609.2 ps
shift, FF, hold              +8.0 ps            +6.0 ps
worst result output, SS      +84.6 ps           +42.1 ps
                             (``res_data[6]``)  (``res_data[84]``)
===========================  =================  =================

The worst setup path in both is ``req_valid`` to
``u_dispatch.req_ready_q``, which the 680 ps request budget leaves 36 ps.
``make check-clock`` on the frozen database and ``make check-eco-clock`` on
the ECO database read an insertion delay of 313.2 and 314.1 ps and a skew of
63.4 and 63.8 ps, against 350 and 80 ps.

Derates
-------

``make eco-derates`` times the worst setup path at SS, the worst hold path
at FF and the worst setup path from an SRAM in the functional mode, then
times the same pins and edges again after setting every derate to 1.0, and
prints each arc's delay with and without derates. It fails if a path or an
arc cannot be read again, or if an arc of 1 ps or more is off its expected
factor by more than 0.002. ``make eco-derates-bad`` showed it failing on the
ECO constraints with every derate set back to 1.0 (``setup_ss: 41 arcs off
their derate``). Summary lines of eco1 (the full tables are in
``build/eco/derates_*.log``)::

    derate setup_ss: req_valid to u_dispatch.req_ready_q$_SDFF_PP0_/D at slow, 36.404 slack (MET)
    derate setup_ss launch_clock: 15 arcs, factors 1.050 to 1.050
    derate setup_ss launch_data: 11 arcs, factors 1.050 to 1.050
    derate setup_ss capture_clock: 15 arcs, factors 0.950 to 0.950
    derate hold_ff: u_append.u_prepare_header.q[53]$_DFF_P_ to u_bank0.u_log_ram.u_macro/wd_in[53] at fast, 6.041 slack (MET)
    derate hold_ff launch_clock: 14 arcs, factors 0.950 to 0.950
    derate hold_ff launch_data: 5 arcs, factors 0.950 to 0.950
    derate hold_ff capture_clock: 15 arcs, factors 1.050 to 1.050

    derate sram_setup_ss: u_bucket.u_source_ram.u_macro to u_bucket.scrub_word[1]$_SDFFE_PP0P_/D at slow, 78.302 slack (MET)
    derate sram_setup_ss launch_clock: 15 arcs, factors 1.050 to 1.050
    derate sram_setup_ss launch_data: 26 arcs, factors 1.050 to 1.100
    derate sram_setup_ss capture_clock: 15 arcs, factors 0.950 to 0.950

The 1.100 is the read arc of the source-bucket SRAM
(``rd_out[1]``, 239.800 ps against 218.000 ps). Net arcs under 1 ps are
printed without a factor.

Checks and sign-off
-------------------

The sign-off command was run on the ECO revision by groups, with its own
configuration ``signoff/pleat_umq_eco.toml``:

=======================================================  ==========================================
Run                                                      Result
=======================================================  ==========================================
``--only timing`` (``build/signoff/eco_timing``)         every check passed: slack, clocks,
                                                         electrical, sdc, constrained, exceptions,
                                                         parasitics, corners
``--only frozen,equiv`` (``build/signoff/eco_logic``)    both passed; the frozen pins and pin order
                                                         allow the 139 moved result pins
``--only placement,macros,grid,routing,antenna``         placement, macros, grid and routing passed;
(``build/signoff/eco_layout``)                           antenna N/A, the kit has no antenna rules
``--only frozen,goals`` (``build/signoff/eco_goals``)    frozen passed, and the two ECO goals passed
                                                         (``eco_cells_changed`` = 1,157, none
                                                         removed); the five locked goals failed for
                                                         want of figures that only the layout and
                                                         bench groups measure
``--only faults`` (``build/signoff/eco_faults``)         passed: the planted fault below failed the
                                                         sdc check, which passed on the clean copy
=======================================================  ==========================================

Figures of these runs::

    figures: period_ns=1.25 setup_slack_ns=0.046952 hold_slack_ns=0.003309 timed_endpoints=40708 exceptions=7 excepted_endpoints=1072 max_delays_ns=11.25
    cells_added 386, cells_removed 0, cells_resized 468, cells_moved 303, nets_rerouted 2991

Sign-off counts the same 1,157 changed cells as the ECO script. It reads
setup at SS 10.6 ps better than the ECO's own timing (+47.0 against
+36.4 ps) and hold at FF 2.7 ps worse (+3.3 against +6.0 ps), on the same
hold path to ``u_bank0.u_log_ram.u_macro/wd_in[53]``. The difference there
is in the capture clock: sign-off's extraction gives the SRAM clock buffer
``clkbuf_sram_0`` 42.7 ps where the flow's gives 34.7 ps. Shift mode reads
+4,635.5 ps of setup at SS and the same +3.3 ps of hold at FF. The run's
``clock_skew_ns`` figure is 0.031 and its ``port_skew_ns`` 0.021.

The planted fault (``tests/faults/eco_base_budgets.patch``) puts the base
budgets of 500 ps back into both ECO mode files, and the sdc check of the
planted copy failed as it must::

    FAIL  sdc          17 of 21 items passed, 2146 s
            fail input_delay/func: req_data[0], req_data[10], req_data[11] and 82 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.68); res_ready: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.625)
            fail output_delay/func: req_ready: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.68); res_data[0], res_data[100], res_data[101] and 135 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.625)

The same two lines stand for the shift mode.

``make check-eco-layout`` passed every floorplan rule, with the result pins
west to east on the north edge and the other 314 pins on their frozen layer
and place. ``make check-eco-pins-bad`` showed that the check fails on the
base DEF given as the ECO revision and on a copy with ``res_data[0]`` and
``res_data[1]`` swapped.

Not run
-------

No whole sign-off was run on the ECO revision. ``make eco-views`` wrote its
hand-off views into ``build/eco/handoff``, but no level above has read them.
The testbench, gate-level simulation, the scan and reset checks and the
project's other layout checks (SLVT share, routing-layer and utilization
bad inputs) were not run on the ECO netlist.
