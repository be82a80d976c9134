Integration
===========

Pleat-UMQ is delivered as a hard macro, ``pleat_umq``, for placement in the
NIC's matching-slice partition. The port behaviour is given in the Interface
chapter. This chapter gives what chip integration needs to place, supply,
clock and time the macro.

Views
-----

``make`` builds every view from the routed database into ``build/handoff``.

========================  =====================================================
File                      Content
========================  =====================================================
``pleat_umq.gds``         layout, merged with the kit's cells and the macros
``pleat_umq.lef``         abstract: outline, pins, supply straps, obstructions
``pleat_umq.v``           netlist of the routed block, scan chains included
``pleat_umq.spef``        parasitics of the routed block
``pleat_umq_ss.lib``      timing view at the slow corner
``pleat_umq_tt.lib``      timing view at the typical corner
``pleat_umq_ff.lib``      timing view at the fast corner
``pleat_umq_func.sdc``    constraints of the functional mode
``pleat_umq_shift.sdc``   constraints of the scan shift mode
``pleat_umq.pins``        pin order by edge, with layer and position
========================  =====================================================

Each timing view is written in a session that loads its own corner only, and
from constraints without the input driving cell, so that a fast view carries
fast clock-to-output delays and the driving cell is not counted twice at the
level above. Timing through the SRAMs rests on the macros' typical-only
views with a 10% derate, so those arcs are estimates.

Placement
---------

The macro is a rectangle with its long side east-west. It is placed R0 or MX
so that the header pins stay on the west side, next to the receive pipeline,
and the request and result pins on the east side, next to the host-side
receive engine. The outline is fixed at RTL freeze, and the README gives the
frozen die size. Signals use M1 to M7. M8 and M9 carry only the supply grid,
so the level above may route over the macro on M8 and M9 only where it keeps
to the supply pattern.

=======================  =====================================
Pins                     Edge
=======================  =====================================
header ingress           west
receive request          east, south half
match result             east, north half (north, east half
                         after the ECO)
register port            south, west half
scan                     south
``core_clk``,            southwest corner
``core_rst_n``
=======================  =====================================

In the ECO revision the match-result pins stand on the east half of the
north edge, over the strip east of the macro row, in this order from west to
east: ``res_valid``, ``res_ready``, ``res_data[0]``, ``res_data[1]`` and so
on up to ``res_data[136]``. They are on M5, one every 0.24 um, from
x = 204.876 um to x = 240.684 um in the run eco1, with the M5 supply straps
left clear. Every other pin keeps its layer, place and order from the base
revision. ``build/eco/checks/pleat_umq.pins`` gives the pin order of the ECO
revision by edge.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps over the whole outline. The
level above must join every strap. The block's own static drop was 1.1% of
the supply in run r6, fed at its M9 pins, with 3 mW for each log bank and
1 mW for each other SRAM. The specification's 3% limit holds per rail for
the block as fed by the chip's grid, so the drop of the grid above the block
adds to that figure and the two levels must share the 3% between them.

Clocks and resets
-----------------

``core_clk`` runs at 800 MHz and enters at the southwest corner, where the
clock spine of the NIC ends. The block's insertion delay is within 350 ps
and its skew within 80 ps at the slow corner, to balance with the other
slices on the spine. ``csr_clk`` runs at 100 MHz and is asynchronous to
``core_clk``. Each reset is asynchronous and is synchronized inside the
block in its own domain. Either reset may be asserted alone, with the
effects given in the Interface and Register port chapters.

Budgets
-------

The port budgets are counted from the mean arrival of ``core_clk`` (or
``csr_clk``) at the block's registers. Inputs are registered at the pins and
the match result leaves from registers beside its pins, so the figures below
leave the rest of each cycle to the neighbouring blocks.

========================================  ======================  ======================
Ports                                     Base revision           ECO revision
========================================  ======================  ======================
``hdr_valid``, ``hdr_data`` (in)          560 ps                  560 ps
``hdr_ready`` (out)                       560 ps                  560 ps
``req_valid``, ``req_data`` (in)          500 ps                  680 ps
``req_ready`` (out)                       500 ps                  680 ps
``res_valid``, ``res_data`` (out)         500 ps                  625 ps
``res_ready`` (in)                        500 ps                  625 ps
register port, both directions            5 ns                    5 ns
========================================  ======================  ======================

Test
----

The block has eight scan chains. Chains 0 to 6 are clocked by ``core_clk``
and chain 7 by ``csr_clk``, and ``scan_in[n]`` and ``scan_out[n]`` are the
ends of chain ``n``. ``scan_en`` is 0 in functional operation and 1 while
the chains shift at 100 MHz. Flip-flops on the chains hold their data
inverted between neighbours, because the kit's scan flop has only an
inverted output, so a pattern shifted in appears at ``scan_out`` inverted
once for every flop in the chain. The two reset synchronizers are the only
flops off the chains. The SRAMs are idle while ``scan_en`` is 1.
