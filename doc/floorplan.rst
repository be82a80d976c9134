Floorplan
=========

The block is a rectangle with its long side east-west. The ten SRAM macros
stand in one row along the north edge, and the walkers, the crossbar, the
ordering check and the request and result registers fill the band below them.
The ingress sits in a strip at the west end beside the header pins, and the
append unit, the compactor and the four bank controllers sit in a strip at
the east end beside the bucket memories. The floorplan is built by
the flow's own scripts (``flow/floorplan.tcl``, ``flow/macros.tcl``,
``flow/pins.tcl`` and ``flow/pdn.tcl``), which find the macros and ports by
their names, and ``make check-floorplan`` holds every placed database to the
rules below.

Outline
-------

The core is sized from the synthesized netlist at the start of the floorplan
step, before any tap, buffer or scan flop is added:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.48},
   \qquad
   H = \left\lceil \sqrt{A_\mathrm{core} / 1.8} \right\rceil_{2.16\,\mu m},
   \qquad
   W = \left\lceil A_\mathrm{core} / H \right\rceil_{0.054\,\mu m}

The height is rounded up to a whole number of eight-row steps (2.16 um). That
step is also a whole number of M4 tracks (0.048 um), so macros that are flush
with the north edge have their M4 pins on track. The width is rounded up to
the placement site (0.054 um). A margin of 2.16 um on every side separates
the core from the die edge, where the pins are. The figures of each run are
written to ``reports/.../outline.txt``.

==============  ====================  =======================  =======================  ==============================
Quantity        Plan (50,000 cells)   16 walkers (67,386)      10 walkers (54,785)      Formula
==============  ====================  =======================  =======================  ==============================
macro area      7,724.6 um2           7,724.6 um2              7,724.6 um2              4 x 16.72 x 84 + 6 x 8.36 x 42
cell area       about 7,600 um2       9,213.5 um2              7,642.5 um2              from the netlist
core area       about 31,900 um2      35,292 um2               32,022 um2               (cells + macros) / 0.48
core height     133.92 um             140.40 um                133.92 um                steps of 2.16 um
core width      238.3 um              251.37 um                239.11 um                area / height, on the site
core aspect     1.78                  1.79                     1.79                     width / height
die             242.6 x 138.2 um      255.69 x 144.72 um       243.43 x 138.24 um       core + 2 x 2.16 um
==============  ====================  =======================  =======================  ==============================

The 16-walker column is the netlist of runs r0 to r5 and the 10-walker column
that of run r6 (commit f3b3da7).

The outline is fixed at RTL freeze from the frozen netlist of commit
e111272 (55,903 cells): a core of 240.138 x 133.92 um
(32,159 um2, 1.79 to 1) and a die of 244.458 x 138.24 um. ``flow/config.mk``
holds it as ``FLOORPLAN_CORE_SIZE``, and the floorplan step then uses it in
place of the formula. The design fits that core through clock gates in
place of the hold multiplexers of register groups, no reset on data
registers that a valid bit covers, walker sequence numbers in 12 bits, the
result header's upper part taken from the walker key, and synthesis with the
fractional-drive cells (``runs/r13_area_recovery.rst``). The records of
runs r8, r9, r12 and r13 give the starting utilization of each netlist.

The floorplan check counts the cells that placement receives, after every
DFFHQNx* flop is swapped for an SDFHx* scan flop, which is 0.27 um wider in
a 0.27 um row. The netlist of commit 24be1dc (62,276 cells, 12,267 scan
flops) starts at 48.49% before the swap and at 51.27% after it, outside the
band. The miss is listed in ``signoff/pending``.

Macro row
---------

The log banks are 84 um tall, so with a core of about 133 um the ten macros
fit in one row only. The row is flush with the north edge, and every macro is
placed R0 or MY. All fakeram pins are on the west edge of the macro in M4, so
the orientation decides which way a macro faces.

===============  ======================  ===========  ===========================
Position         Macro                   Orientation  Faces
===============  ======================  ===========  ===========================
1                log bank 0              MY           east, to pointer bank 0
2, upper         pointer bank 0          R0           west, to log bank 0
2, lower         pointer bank 1          MY           east, to log bank 1
3                log bank 1              R0           west, to pointer bank 1
4                log bank 2              MY           east, to pointer bank 2
5, upper         pointer bank 2          R0           west, to log bank 2
5, lower         pointer bank 3          MY           east, to log bank 3
6                log bank 3              R0           west, to pointer bank 3
7, upper         source buckets          MY           east, to dispatch
7, lower         tag buckets             MY           east, to dispatch
===============  ======================  ===========  ===========================

Each log bank faces its own pointer bank across a routing channel, so one
channel carries the pins of one bank pair. Where two macros turn their backs to each other (log
banks 1 and 2, log bank 3 and the buckets) they stand 4.05 um apart, which is
the two row halos of 2 um rounded up to the site, so no row sliver is left
between them.

The two 256x32 macros of a column stand 0.096 um apart (two M4 tracks). The
lowest read data pin of that macro lies 0.048 um above its south edge, and
with the lower macro abutting it the router could reach that pin only by
breaking M4 spacing to the lower macro's obstruction (three markers in run
r2). The gap is a whole number of M4 tracks, so the lower macro's pins stay on
track.

Channels
--------

A channel holds the pins of a log bank (128 read data, 128 write data, 8
address, write enable, chip enable and clock: 267) and of the pointer bank
that faces it (75), so 342 nets leave each channel to the south. The
north-south layers give 64 tracks per um (M3 at 0.036 um, M5 at 0.048 um and
M7 at 0.064 um pitch). The global router keeps 75% of them, and the M5 and M7
supply straps take about 15% of what is left, so one um of channel carries
about 40 nets and the nets alone need about 8.5 um.

Every SRAM input needs about 50 ps of hold at every corner, which costs about
five hold buffers an input. The 180 inputs of a channel's two macros then
need about 71 um2 of buffers, or about 1.7 um of channel width at half
density. Routing and buffers together need about 10 um. The channel is 20 um
(20.03 um on the site grid), which leaves the rest for the crossbar's fan-out
into the walker band.

The channels carry soft placement blockages over their full height. Global
placement leaves them empty, and repair can still put its hold and slew
buffers there, next to the pins.

The bank controllers are placed in the east strip (Strips and band), so the
address, enable and pointer wires of a bank leave its channel at the south
mouth and run east along the top of the band. The log write data comes from
the append unit's header register (``u_append.u_prepare_header``) at the west
end, and each of its 128 nets runs the length of the row to all four log
banks. The log write enables are made at the top level. The figures below are
those of the routed base block of the release 3 netlist and flow, measured by
``make macro-wires`` (``flow/macro_wires.tcl``) before the hold ECO stage.
Distance is from the output pin of the driving cell to the SRAM pin, with the
buffers of repair walked through. Wire is the routed length of those nets, and
delay is the time from the driving cell's output to the SRAM pin at SS.

=====================  =========  ====  ==============  =========  =======  =============  ============
Driver                 SRAM       Pins  Distance (um)   Wire (um)  Delay    Setup at SS    Hold at FF
                                        mean, max                  (ps)     (ps)           (ps)
=====================  =========  ====  ==============  =========  =======  =============  ============
bank controller 0      log 0      8     205, 213        1,667      156      +191           +54
bank controller 0      pointer 0  41    138, 193        6,186      180      +192           +24
bank controller 1      log 1      8     188, 190        1,726      197      +137           +61
bank controller 1      pointer 1  41    117, 168        5,825      249      +153           +11
bank controller 2      log 2      9     146, 149        1,360      162      +191           +56
bank controller 2      pointer 2  42    75, 129         3,845      163      +192           +16
bank controller 3      log 3      9     105, 107        1,134      156      +204           +41
bank controller 3      pointer 3  42    72, 97          3,938      227      +187           +25
header register        log 0      128   72, 120         19,677     316      +741           +20
header register        log 1      128   121, 168        30,016     426      +625           +5.6
header register        log 2      128   158, 206        29,977     436      +604           +9.2
header register        log 3      128   207, 254        29,988     441      +583           +12
=====================  =========  ====  ==============  =========  =======  =============  ============

A net that feeds several SRAMs is counted in full under each of them. The
write enables, and the few address pins whose last gate repair has rebuilt at
the top level, are left out of the controller rows. Every SRAM input meets
setup with at least 136 ps to spare, against +101.7 ps for the whole block in
the same session, so the long wires cost no timing. The write data of log bank 1 holds the block's least
hold slack at FF (+5.6 ps before the hold ECO stage), on the nets that run
from the west strip past log bank 0.

Strips and band
---------------

With the row at its width of 4 x 16.72 + 3 x 8.36 + 4 x 20.03 + 2 x 4.05 =
180.2 um, the rest of the core width is split one third to the west strip and
two thirds to the east strip (20.0 um and 39.9 um in the frozen core).
Placement inside the strips and the band is left to the placer, which places
the units as the table gives. The places are the tenth and ninetieth
percentiles of the cell positions on the placed database, from ``make
macro-wires``. The core runs from 2.16 um to 242.3 um east-west and from
2.16 um to 136.08 um south-north, and the macro row stands above 52.08 um.
The figures of this section and the next were taken on the netlist of
e5871d2 (run r13). The netlist frozen at 767cdbf places every unit in the
same strip (``runs/r14_placement.png``). Its figures were not taken again
for this chapter.

=======================  ======  ================  ================  ========================================
Unit                     Cells   East-west (um)    South-north (um)  Beside
=======================  ======  ================  ================  ========================================
ingress                  6,169   6 to 61           11 to 56          header pins, west strip and band
header register          262     11 to 33          23 to 126         ingress, west strip
register port            977     6 to 23           4 to 16           register pins, southwest corner
walkers                  17,662  16 to 154         7 to 57           band, under log bank 0 to pointer bank 3
ordering check           3,836   89 to 135         14 to 34          middle of the band
request register         84      48 to 173         3 to 31           walkers it loads, along the south edge
result register          277     18 to 175         26 to 82          walkers it collects from
result unit (the rest)   650     7 to 171          17 to 90          mostly at the west end
bucket logic             653     173 to 207        24 to 46          below the bucket memories
compactor and splicer    8,746   175 to 237        8 to 49           east strip, south part
append unit (the rest)   8,111   205 to 236        35 to 123         east strip, north part, bucket memories
bank controller 0        1,731   195 to 220        44 to 131         east strip beside the source buckets
bank controller 1        1,744   163 to 219        31 to 51          band below log bank 3
bank controller 2        1,758   187 to 220        46 to 108         east strip beside the tag buckets
bank controller 3        1,756   194 to 237        36 to 76          east strip beside the result pins
=======================  ======  ================  ================  ========================================

The units go where most of their nets go. The header register is loaded from
the ingress queue over 264 nets and drives the log banks over 128, so it
stays with the ingress. The append unit and the compactor read and write the
bucket memories, and the worst paths of the placed block run inside the
append unit and the bucket's scrub logic, so both units stay at the bucket column. A bank controller shares
only 26 to 60 nets with its own two SRAMs, against 166 to 271 with the append
unit, 259 to 341 with the compactor and 95 to 205 with the walkers. The four
controllers also take the same broadcast inputs, so each shares 274 to 395
nets with each other controller. The placer therefore draws all four to the
append unit and the compactor in the east strip, and gives the few SRAM wires
their length. The request and result registers are spread along the band
among the walkers that they serve, and their port paths cross the east strip
within their budgets.

Fencing each bank controller at its channel's south mouth, as an earlier plan
of this floorplan had it, was tried once on the same netlist
(``BANK_REGIONS = 1`` in ``flow/config.mk``: a region 23 um wide and 24 um
tall below each channel, held by global and detailed placement). It shortened
the SRAM wires of the controllers and lost elsewhere. The address and enable
pins of a log bank stand at the north end of its edge, about 80 um above the
channel's mouth, so even the fenced controllers were 46 to 113 um from their
SRAM pins on average.

========================================  ===========  ==================
Figure                                    Placer only  Controllers fenced
========================================  ===========  ==================
setup at SS, placed, ideal clocks         -19.9 ps     -282.2 ps
setup at SS, routed                       +101.7 ps    +48.3 ps
hold at FF, routed                        +5.6 ps      +6.0 ps
router violations                         0            3
routed wire length (the router's total)   706,464 um   725,966 um
instances after placement                 74,433       75,585
bank controller 0 to pointer 0, wire      6,186 um     3,507 um
bank controller 1 to log 1, delay at SS   197 ps       109 ps
========================================  ===========  ==================

With the controllers held in the band, the placer moved the append unit to
the west strip and the walkers and the ordering check east, and the worst
paths ran through the compactor's splicer in the northeast corner. The
controllers are therefore left to the placer, and ``BANK_REGIONS`` is 0. The
timing figures of both columns come from ``make macro-wires`` on each build,
before the hold ECO stage, so they differ from the sign-off figures of a
release.

Standard-cell rows stop 2 um from every macro edge. Tap cells are inserted at
the platform's distance of 25 um, which keeps every cell within the kit's
30 um of a tap.

Pins
----

=================  ==========================================  ==========================
Interface          Ports                                       Edge
=================  ==========================================  ==========================
header ingress     ``hdr_valid``, ``hdr_ready``, ``hdr_data``  west
receive request    ``req_valid``, ``req_ready``, ``req_data``  east, south half
match result       ``res_valid``, ``res_ready``, ``res_data``  east, north half
register port      ``csr_*``, with ``csr_clk`` and             south, west half
                   ``csr_rst_n``
scan               ``scan_en``, ``scan_in``, ``scan_out``      south, east half, in chain
                                                               order
clock and reset    ``core_clk``, ``core_rst_n``                south, within 6 um of the
                                                               southwest corner
=================  ==========================================  ==========================

Pins are on M4 on the west and east edges and on M5 on the south edge.
The ECO revision moves the match-result pins to the east half of the north
edge. The macro row is flush with that edge and the fakeram LEFs obstruct
M1 to M4, so those pins are on M5 over the east strip, one on every fifth
M5 track (0.24 um) and clear of the M5 supply straps, and each has a free
track down to the rows. ``eco/eco_round.tcl`` places them from the ordered
list of ports, and ``check_floorplan.py --revision eco`` holds them to that
order and every other pin to the base revision's place.

Power grid
----------

========  ==================  ========  ========  ======================================
Layer     Use                 Width     Pitch     Note
========  ==================  ========  ========  ======================================
M1, M2    rails               0.018     0.54      follow the rows
M5        straps              0.12      5.4       north-south
M6        straps              0.288     5.4       east-west
M7        joining straps      0.544     21.6      under the M9 straps only
M8        mesh                1.6       21.6      east-west, no signal
M9        mesh and pins       1.6       21.6      north-south, no signal
M5        SRAM grid           0.12      2.7       over each macro, on its M4 supply bars
========  ==================  ========  ========  ======================================

M6 and M8 both run east-west, so they cannot be joined where they cross.
Short M7 straps under the M9 straps join them, and take about 7% of the M7
tracks. The vias from M6 to M8 are set to a cut pitch of 0.078 um and those
from M8 to M9 to 0.114 um, because vias at the default pitch break the cut
spacing rules of V6, V7 and V8.

Signals are routed on M2 to M7, and the router reaches cell pins on M1. M8
and M9 carry only supply.

Clock tree
----------

``core_clk`` enters within 6 um of the southwest corner, and the farthest
sinks are the bucket memories in the northeast corner. The tree is built as
one tree over every register and clock gate, with a skew bound of 40 ps for
the builder and BUFx4, BUFx8 and BUFx12f cells of the LVT flavour. Clock nets
that reach no register run on M5 to M7, and the tree is estimated with M5
wire values while it is built.

The SRAM clock pins are taken off the clock before the tree is built, because
the builder would otherwise put the macros on a tree of their own that is
clocked well ahead of the registers. After the tree is built, each SRAM gets a
copy of the register leaf buffer nearest to its clock pin. The copy is fed
from the same net as that leaf buffer and stands beside the SRAM pin, so the
SRAM is clocked with the registers around it and the long wire is on the
stronger net. The constraints are then read again, because the port budgets
count from the mean clock arrival of the built tree, and setup and hold are
repaired at both corners.

``make check-clock`` measures the late clock arrival at the slow corner, with
the constraints' derates and extracted wires, at every register clock pin and
every SRAM clock pin of ``core_clk``. Insertion delay is the latest arrival
and skew is the latest less the earliest. The limits are 350 ps and 80 ps.

Routing and finishing
---------------------

Global routing uses the platform's adjustment of 0.25 on M2 to M7. After
detailed routing the rows are filled with plain filler cells of both
flavours, since decap cells placed after routing can break spacing to wires.
The GDS is merged from the cell and macro layouts by KLayout. ``make views``
writes the hand-off views into ``build/handoff/base``: GDS, netlist, abstract
LEF, Liberty at the slow, typical and fast corners (each written in a session
of its own, from constraints without the boundary driving cell), SPEF, the
constraints of each mode and the pin order. The Integration chapter lists
them for both revisions.

Scan
----

Every flop but the reset synchronizers is swapped to a scan flop of the same
drive right after the floorplan, and the chains are stitched after global
placement, by place. The seven ``core_clk`` chains each take a band of equal
flop count from west to east, climb the west half of their band and come back
down the east half, so they start and end near the south edge. The one
``csr_clk`` chain runs the same way over the register port. A chain never ends
on the first stage of a synchronizer. Each scan output is the chain's last
output gated by ``scan_en`` (an AND2x2 and a BUFx4 of its own, both kept from
repair), so it is low and known in functional operation whatever the last
flop of its chain holds. The scan flops of the kit have only an
inverted output, so the shifted data inverts at every stage.

Layout checks
-------------

The flow's own checks cover what sign-off does not measure. Each runs on the
routed block, and each has a bad input under ``tests/cases`` that it must
reject (``make checks-bad``). A miss is listed in ``signoff/pending`` under a
key without a colon.

=====================  ======================  =====================================  ==========================
Check                  Target                  Rule                                   Bad input
=====================  ======================  =====================================  ==========================
``check-layout``       utilization             48% within 0.5 points at the           ``wide_rows.awk``
                                               floorplan, scan flops swapped in
``check-layout``       pin sides and order     edges as in Pins, scan pins west to    ``header_pin_east.awk``,
                                               east in chain order                    ``scan_pins_swapped.awk``
``check-layout``       routing layers          signal wires on M1 to M7 only          ``wire_on_m8.awk``
``check-clock``        skew and insertion      80 ps and 350 ps at SS                 ``late_sram_clock.tcl``
``check-vt``           SLVT share              at most 35% of standard cells          ``all_slvt.sed``
``check-scan``         scan shift              a pattern through every chain to its   ``scan_in_tied.sed``
                                               scan output, inverted once per stage
``check-reset``        four-state reset        no control output unknown for 400      ``reset_cut.sed``
                                               cycles after reset
``check-eco-layout``   ECO revision pins       result pins west to east on the east   base DEF as the ECO,
                                               half of the north edge, every other    ``result_pins_swapped.awk``
                                               pin on its frozen layer and place
``check-eco-clock``    ECO skew and insertion  80 ps and 350 ps at SS on the ECO      that of ``check-clock``
                                               database
=====================  ======================  =====================================  ==========================

The scan and reset checks simulate the routed netlist in four states with
the kit's cell models and timing off. The scan check shifts twice as many
cycles as the block has scan flops, so it does not depend on the chain
lengths. The control outputs are ``hdr_ready``, ``req_ready``, ``res_valid``,
``csr_ack`` and ``scan_out``.
