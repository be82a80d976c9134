Run eco3: ECO revision on the frozen base
=========================================

The ECO revision of run r9: ``make eco-revision`` on the frozen base
revision of commit 9ef72a6 (``runs/r9_splice_closure.rst``), in the same
clean clone and build, then its own sign-off run::

    signoff run signoff/pleat_umq_eco.toml -j 4 --record --out build/signoff/rec_eco

It applies the late change of the Pleat-UMQ block implementation
specification (section "Late change"): 680 ps of input delay on the receive
request (500 ps in the base revision), 625 ps of output delay on the match
result (500 ps), and the match-result pins moved to the east half of the
north edge. The scripts are those of runs eco1 and eco2
(``runs/eco1_development.rst``, ``runs/eco2_development.rst``) with the
repair margins of commit f636199.

Rounds
------

Round 1 moves the 139 result pins onto M5 over the east strip and each
pin's port buffer into the row under it, reroutes those 278 nets and
extracts. Round 2 repairs on that extraction, with a slew margin of 20% and
10 ps of setup margin, legalizes the changed cells with every other cell
locked, and reroutes the 387 nets it touched. Each round is timed on its
extraction in both modes at both corners with the sign-off derates
(``eco/eco_timing.tcl``)::

    eco round 1 start: worst setup -11.4 ps, worst hold 8.0 ps (flow constraints, both corners)
    eco round 1: 0 cells added, 0 resized, 139 moved, 139 in all against 1402 (2% of 70131)
    eco round 1 routed: worst setup -28.1 ps, worst hold 8.0 ps (flow constraints, both corners)
    eco timing round1_func slow: worst setup -28.1 ps, worst hold 18.9 ps
    eco timing round1_func fast: worst setup 239.9 ps, worst hold 8.0 ps
    eco round 2 repaired: worst setup 10.4 ps, worst hold 8.0 ps (flow constraints, both corners)
    eco round 2: 139 cells added, 116 resized, 147 moved, 402 in all against 1402 (2% of 70131)
    eco round 2 routed: worst setup 23.0 ps, worst hold 8.2 ps (flow constraints, both corners)
    eco timing round2_func slow: worst setup 23.0 ps, worst hold 19.7 ps
    eco timing round2_func fast: worst setup 270.0 ps, worst hold 8.2 ps
    eco timing round2_shift slow: worst setup 4622.4 ps, worst hold 19.7 ps
    eco timing round2_shift fast: worst setup 4787.2 ps, worst hold 8.2 ps

At the start the ECO budgets leave the frozen block 11.4 ps short on the
reset synchronizer's path to ``res_valid``. Once the pins move, the result
outputs miss by up to 28.1 ps (``res_valid``, then ``res_data[54]`` at
-20.9 ps). After round 2 the worst result output is ``res_valid`` at
+23.1 ps and the next ``res_data[76]`` at +67.9 ps.

Disturbance
-----------

========================  =======  ===============================
Kind                      Cells    Note
========================  =======  ===============================
added                     139      buffers on the moved result nets
                                   and on the request and result
                                   paths
resized                   116      sized up, on the same paths
moved                     147      139 port buffers, the rest
                                   resized cells shifted by
                                   legalization
in all                    402      against 1,402 (2% of 70,131)
removed                   0
========================  =======  ===============================

A cell that is both resized and moved counts twice here, as in the sign-off
command's frozen figures, so the count is an upper bound. No clock net, clock
buffer, clock gate or register was touched: every clock net and clock cell is
held with ``set_dont_touch`` in each round, and the sign-off command's frozen
check keeps the clock tree, the logic, the outline and every pin but the
moved ones: ``PASS frozen 6 of 6 items passed``, with
``frozen.except allows 139 changes`` for the pins and their order).

Clock
-----

The project's clock check on the ECO database reads the same tree as the
frozen one::

    PASS clock insertion: 324.0 ps against 350
    PASS clock skew: 70.9 ps against 80

Derates
-------

``eco/derate_evidence.tcl`` times the worst setup path at SS and the worst
hold path at FF of the ECO database with the ECO constraints, once with the
derates and once with every derate set to 1.0, and prints each arc's delay
both ways and the factor. It fails on an arc whose factor is off the
expected one, and ``make eco-derates-bad`` shows it failing on constraints
without derates. From this run::

    derate setup_ss: u_core_reset_sync.second_stage$_DFF_PN0_ to res_valid at slow, 23.049 slack (MET)
    derate setup_ss launch_clock: 14 arcs, factors 1.050 to 1.050
    derate setup_ss launch_data: 12 arcs, factors 1.050 to 1.050
    derate setup_ss capture_clock: 13 arcs, factors 0.950 to 0.950
    derate hold_ff: u_result.u_spare.q[62]$_DFF_P_ to u_bank1.recent_word[181]$_SDFFE_PP0P_/SI at fast, 8.221 slack (MET)
    derate hold_ff launch_clock: 13 arcs, factors 0.950 to 0.950
    derate hold_ff launch_data: 1 arcs, factors 0.950 to 0.950
    derate hold_ff capture_clock: 15 arcs, factors 1.050 to 1.050

Lines of the setup table, with the delay derated and plain (ps)::

    derate setup_ss       launch_clock      ^     22.792     21.707   1.050    1.050  clkbuf_0_core_clk/Y
    derate setup_ss       capture_clock     ^     20.112     21.170   0.950    0.950  clkbuf_0_core_clk/Y

and of the hold table::

    derate hold_ff        launch_clock      ^     10.448     10.998   0.950    0.950  clkbuf_0_core_clk/Y

A third table, the worst setup path from an SRAM, shows the 10% derate of
the typical-only macro views on the read arc::

    derate sram_setup_ss  launch_data       v    239.800    218.000   1.100    1.100  u_bank0.u_pointer_ram.u_macro/rd_out[1]

The late factor reaches the launch clock and the data, and the early factor
the capture clock, on setup, and the reverse on hold, in cells and nets
alike (rows marked ``-`` are pin-to-pin wire steps with no delay of their
own at that precision).

Before and after
----------------

Both columns are the sign-off command's figures on extracted parasitics with
the sign-off derates: the frozen column from the base configuration of run
r9 (base budgets), the ECO column from this run (ECO budgets).

================================  ==========================  ==========================
Figure                            frozen base (r9)            ECO revision (eco3)
================================  ==========================  ==========================
setup, func                       +66.9 ps SS, +294.0 TT,     +37.6 ps SS, +192.7 TT,
                                  +372.6 FF                   +276.1 FF
hold, func and shift              +4.5 ps FF, +11.0 TT,       +4.4 ps FF, +11.1 TT,
                                  +18.4 SS                    +18.7 SS
setup, shift                      +4,640 ps SS                +4,640 ps SS
worst setup path at SS            ``walker[7]`` next hop      ``u_core_reset_sync`` to
                                                              ``res_valid`` (625 ps
                                                              budget), then ``req_valid``
                                                              to ``u_dispatch.req_ready_q``
                                                              at +49.1 ps (680 ps)
worst hold path at FF             ``scan_in[0]`` to           the same path, +4.4 ps
                                  ``u_ingress.hdr_q[96]`` SI
IR drop                           1.16% (8.1 mV)              1.18% (8.3 mV)
power, workload                   55.4 mW                     55.4 mW
clock, own check                  skew 70.9, insertion 324.0  skew 70.9, insertion 324.0
================================  ==========================  ==========================

With the ECO budgets on the frozen layout, before any change, the scripts'
own timing read -11.4 ps at SS (round 1 start above). The ECO's 402 cells
turn that into +37.6 ps by sign-off's timing, and +23.0 ps by the scripts'
own, whose extraction is the flow's.

Sign-off verdict
----------------

The ECO configuration ended in ``SIGNOFF PASS``::

    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       6 of 6 items passed
            note: pins: frozen.except allows 139 changes
            note: pin_order: frozen.except allows 139 changes
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pleat_umq_eco: 31 passed; not applicable: antenna, levels, record

Its goals include ``eco_changed_share`` at 0.0057 against 0.02 (139 added,
116 resized and 147 moved of the frozen instances, none removed, 798 nets
rerouted) and ``cells_removed`` at 0, with the locked ones. The fault run
plants ``tests/faults/eco_base_budgets.patch``, which puts the base budgets
back into the ECO constraints, and the ``sdc`` check fails on that copy.

Own checks
----------

``make eco-checks eco-checks-bad eco-derates-bad`` passed in the same run:
the moved result pins lie on the east half of the north edge, west to east
from ``res_valid`` and ``res_ready`` to ``res_data[136]``, every other pin is
where the frozen layout has it, the clock check above, and the rejections of
the base layout given as the ECO, of two swapped result pins and of
constraints without derates. The floorplan check's utilization line is the
same listed miss as the base revision's (50.48%).

Not run: ``signoff run --release`` on this configuration (see the README).

Pictures
--------

``eco3_layout.png`` shows the routed ECO layout. The moved result pins are
the row at the top right, over the east strip.
