Pleat-UMQ block specification
=============================

Pleat-UMQ is the unexpected-message queue of one of the four matching slices
of an HPC NIC. A message header that arrives before any receive has been
posted for it is kept here, in arrival order, until the host posts a receive
that matches it. Posted receives search the queue, claim the oldest live
match and return it. The block is one flat level, ``pleat_umq``, built in
ASAP7 at 800 MHz with ten SRAM macros placed beside the logic.

The port-level behaviour is given in the Interface chapter, and the register port
in the Register port chapter. The pipeline as built is described in
the Microarchitecture chapter. This page gives the structure, the memories, the
budgets and the physical plan. The requirements are the Pleat-UMQ block
implementation specification, which this page follows.

Function
--------

Accepted headers are appended to a circular log of 1,024 entries. Each header
is also linked into two hash chains, one keyed by context and source and one
by context and tag, each kept oldest first. A receive with a source walks its
source chain, a receive with only a tag walks its tag chain, and a receive
with both wildcards walks the log from its oldest entry. The first live match
is tombstoned and returned. A background compactor reclaims tombstones at the
oldest end of the log, moves the head of each chain that held the reclaimed
entry past it, and advances the oldest end. It runs only in bank slots that
appends and searches leave idle, and never frees a slot that a search in
flight still stands on.

The compactor also splices chains around tombstones, driven by claims alone.
Each claim carries the next pointers that its walker read, and the splicer
steps over claimed entries through a table of recent claims. A head splice
moves a chain's head word past the claimed entries at the front of the chain,
so a search that starts after it reaches the first live entry at once. An
inner splice takes a claimed entry out of the chain that its receive walked,
behind its predecessor, the last entry before it that the walker read and
did not find claimed. The predecessor's next pointer on that
chain is rewritten to name the claimed entry's next entry. The rewrite is a read-modify-write of the
predecessor's pointer word in its bank, in a cycle that no hop, tombstone or
compactor read asks for, ahead of appends once it has waited 8 cycles, and
only while the predecessor is in the log. A set next pointer therefore moves, but only forward along its chain
past claimed entries, and a splice frees no slot. On a chain that the
receive did not walk (both chains for a receive with both wildcards), a
tombstone behind a live entry stays linked until the live entries ahead of it
are claimed, and is then spliced out with them if it is still among the
recent claims. The Microarchitecture chapter lists the
tombstones that are not spliced and the reasons.

Units
-----

=================  ======================  ===========================================================
Unit               Module                  Function
=================  ======================  ===========================================================
ingress            ``umq_ingress``         8-entry header FIFO, sequence numbers, chain hashes,
                                           match against headers not yet linked
append             ``umq_append``          slot allocation at the tail, log and pointer writes,
                                           tail swaps, chain linking
bank controller    ``umq_bank`` (4)        arbitration of one log bank and its pointer bank,
                                           read-modify-write sequencing, held tombstones
bucket controller  ``umq_bucket``          both bucket memories, chain-index locks, initial sweep,
                                           scrub
dispatch           ``umq_dispatch``        request register, hash, head read, walker allocation
walker             ``umq_walker``          key, snapshot, current slot, hop register, compare
                   (``WALKERS``)
crossbar           ``umq_crossbar``        read return from the four bank pairs to every walker
ordering check     ``umq_order``           age comparison, claim grant, claim broadcast, entries
                                           given up to an older claim
compactor          ``umq_compact``         tombstone reclaim and oldest-end advance
splicer            ``umq_splice``          claim queue, recent-claim table, head splices and
                                           inner splices, within the compactor
result             ``umq_result``          arbitration of finished walkers, output register
register port      ``umq_csr``             ``csr_clk`` handshake, crossing, registers, counters
wrappers           ``umq_sram_log``,       macros, clock gate cell, synchronizers
                   ``umq_sram_pointer``,
                   ``umq_clock_gate``,
                   ``umq_sync``,
                   ``umq_sync_reset``
=================  ======================  ===========================================================

``WALKERS`` is 10, chosen from the cell count, and may be set from 8 to 24
with the define ``UMQ_WALKERS``.
Search concurrency scales with it, and the ordering check grows with its
square.

Memories
--------

===============================  ====================  =====  ===================================================
Memory                           Macro                 Count  Word
===============================  ====================  =====  ===================================================
header log                       ``fakeram_256x128``   4      one header
chain pointers and slot state    ``fakeram7_256x32``   4      source next, tag next (10 bits and a null flag
                                                              each), tombstone, unlinked from source, unlinked
                                                              from tag
source buckets                   ``fakeram7_256x32``   1      rows 0 to 127 hold chain heads, rows 128 to 255
                                                              their tails
tag buckets                      ``fakeram7_256x32``   1      the same for tag chains
===============================  ====================  =====  ===================================================

Slot ``i`` lives in log bank and pointer bank ``i[1:0]`` at row ``i[9:2]``, so
consecutive appends rotate over the four banks, and a log bank and its
pointer bank are always addressed together. A sequence number is 20 bits and
the slot is its low 10 bits. The head of chain ``i`` is bucket row ``i`` and
its tail is row ``128 + i``. Head and tail words hold a valid bit and the
sequence number of the chain's first or last entry.

An append takes each tail by a swap, one access on each bucket memory. It
writes its own sequence number and the valid bit to the tail row, and the
macro returns the row's old word in the next cycle, because a write is
read-first (Simulation models). A chain is empty when its tail word is not
valid or its sequence number lies outside the live window, which runs from
the oldest end to the append, so emptying a chain costs no write. A scrub
rewrites every bucket word whose sequence number has left the live window as
invalid, and visits each word about every 264,000 cycles, so a dormant word
cannot alias into the window after the 20-bit sequence number wraps.

Each macro has one port and no write mask. Only its own controller writes it,
and a controller runs one read-modify-write on an address at a time. SRAM
content at power-up is random, so after a core reset both bucket memories are
swept to invalid (256 cycles, all rows) before the ports become ready. Log
and pointer words need no sweep because no search reaches a slot outside the
live window. Each macro sits behind a wrapper that holds chip enable low in
scan shift, and logic uses the read data only in the cycle after an enabled
read or, for a tail swap, an enabled write.

Budgets
-------

Append rate
~~~~~~~~~~~

The specification asks for one append every four cycles, sustained, with
tombstone writes and reclaims at full rate and ``WALKERS`` anywhere from 8 to
24. In steady state the oldest end must reclaim one entry for each append, or
the log fills and ``hdr_ready`` paces appends at the reclaim rate, so its head
writes count in the budget. The count below takes one search start per
append, all on one bucket memory, which is the sustained receive workload
(every receive names a source and claims the oldest entry of its chain).

==========================================  ==========
Access on the busier bucket memory          Per append
==========================================  ==========
search start                                1
tail swap                                   1
head write, oldest end's or empty chain's   1
total for appends and the oldest end        3
==========================================  ==========

An append swaps one tail on each memory and writes only the head of a chain
that it starts. A head write for an empty chain replaces the oldest end's
head write, because a one-entry chain's oldest entry is its tail and leaves
no head to write. The oldest end never reads a head. Appends and the oldest
end therefore use three of every four cycles of the busier memory, which
leaves one for the splicer and the scrub.

The splicer's head write (and, for each chain that the claim's walker did not
walk, a head read) comes on top of the count. Its accesses rank below appends
until they have waited 8 cycles and never hold ``req_ready`` low, so they take
the slots that the other users leave idle and, once aged, an append's slot.
Where none is left, splices wait, and once the claim queue is full the
ordering check grants no further claim of a log entry until it has room, so
a burst of claims is slowed to the splicer's pace and none is lost. Searches
step over the tombstones that stay meanwhile. That costs hops and, in such a
burst, result time. The scrub adds under 1%. No bucket access of an append
waits for a read, because the swap returns the old tail in the same access
and head writes are unread.

For each entry the pointer banks serve at most five append accesses (three
when both tails are the same slot), the claim's read-modify-write and the
compactor's read. A link or tombstone needs no read when its row is among the
bank's last eight pointer writes, which is the usual case for a tail. That is
about eight of the sixteen bank cycles in four cycles, so with appends at full
rate about half of the pointer-bank cycles remain for hops. Append accesses
queue at the bank controllers and may run into the next append's four cycles.
A bank's update engine starts its next update in the cycle in which its write
is granted, so back-to-back updates take it 3 cycles each when the word is
read and 1 cycle when it comes from the bank's recent words, with the port
granted at once. An inner splice that has waited 8 cycles ranks above append
accesses, because back-to-back appends would otherwise leave it no cycle.

Hops are the other half of the pointer-bank budget. Each receive in flight
walks past the entries that older receives are claiming. A younger search
gives up an entry that an older search is claiming as soon as it reaches it,
and a hop read serves every walker that asks for the same row in that cycle,
because the crossbar returns the bank's words to every walker. Equal receives
that step together over claimed entries therefore cost one read where they
meet. At most 6 searches walk one source or tag chain at a time, so the
claims of one chain cost no more hops at 24 walkers than at 10, and a
compactor read that has waited ranks above tombstones, appends and, after 4
cycles, hops. The workload run checks the append rate with these rules at
8, 10, 16 and 24 walkers (Verification, Sustained receive workload).

Latency
~~~~~~~

A search accepted at edge 0 hashes its key and reads its head word in
cycle 1, loads the head into a free walker in cycle 2, issues its first hop
in cycle 3, has the log and pointer words in cycle 4, compares and passes the
ordering check in cycle 5, and loads the result register in cycle 6. The
result is transferred at edge 7, one cycle inside the limit of 8. Each further
hop takes one cycle from the walker's pointer register through the bank
arbiter to the SRAM, and one cycle from the SRAM through the crossbar back to
the walker, which meets the limit of two. The compare of one hop overlaps the
issue of the next.

Walker hops rank above append accesses on a bank pair, and an append access
that has waited two cycles at the front of its bank's queue ranks above hops.
A lone walker uses a bank pair at most every other cycle, so it delays such
an access by one cycle at most and never meets the ageing rule, and both
latency limits hold with appends at full rate. This needs two rules that the
pipeline model found. Tombstone reads and writes rank below hops, like append
accesses, and an access ages only in a cycle in which it loses its bank to a
hop. Otherwise the tombstone write of an earlier claim, or an access that
aged while waiting behind it, takes a lone search's hop.

Clock cycle
~~~~~~~~~~~

======================================================  ==========
Item                                                    ps
======================================================  ==========
period                                                  1,250
setup uncertainty                                       35
SRAM clock to data, typical view plus 10% derate        240
SRAM setup, typical view plus 10% derate                55
hold buffers on an SRAM input at SS                     about 150
======================================================  ==========

The binding loops are the walker's pointer register through the bank arbiter
to the SRAM address, and the SRAM output through the crossbar to the
walker's register. The first leaves 1,250 - 35 - 55 - 150 = 1,010 ps for the
arbiter and the wire from the west end of the walker row to the farthest
bank, about 1,050 ps in the plan's estimate with 80 ps of skew, so it binds.
The second leaves 1,250 - 35 - 240 = 975 ps for the 4-to-1 selection and the
wire to the walker. Figures on SRAM paths rest on the macros' typical-only
views and are estimates.

Floorplan
---------

The outline is a rectangle of about 1.8 to 1, long side east-west, sized for
48% starting utilization (cell and macro area over core area at the
floorplan, with the scan flops swapped in). It is fixed at RTL freeze. The Floorplan chapter derives its size from
the synthesized netlist.

The ten macros stand in one row flush with the north edge, because the 84 um
log banks fit the core's height only once. From west to east the row holds
log bank 0, pointer banks 0 and 1 stacked, log bank 1, log bank 2, pointer
banks 2 and 3 stacked, log bank 3, and at the east end the two bucket
memories stacked. Every fakeram pin lies on the macro's west edge, so each log
bank faces its own pointer bank across a routing channel of about 20 um, and
the channel carries that bank pair's pins. Orientations are R0 and MY only.
The bucket memories face east, toward dispatch. The channels carry soft
placement blockages.

Below the macro row a band of about 45 um holds the walkers under the bank
pairs, with the crossbar between them and the channels. The west strip holds
ingress and the append unit's header register beside the header pins. The
east strip holds the rest of the append unit, the compactor and the bank
controllers beside the bucket memories, and the ordering check lies in the
middle of the band (Floorplan, Strips and band).

============================  ========================  =========================
Interface                     Base revision             ECO revision
============================  ========================  =========================
header ingress                west edge                 west edge
receive request               east edge, south half     east edge, south half
match result                  east edge, north half     north edge, east half
register port                 south edge, west half     south edge, west half
scan                          south edge                south edge
``core_clk``, ``core_rst_n``  southwest corner          southwest corner
============================  ========================  =========================

Clocks, power and test
----------------------

``core_clk`` enters at the southwest corner, where the NIC's clock spine ends,
and the farthest sinks are the northeast macros about 370 um away. Insertion
delay within 350 ps and skew within 80 ps, SRAM clock pins included, are
measured at SS by the project's own script and bind the tree. It is one tree
with the SRAM clock pins on the register tree and an upper-layer trunk. Clock
gates (the kit's ICG cell, test enable on ``scan_en``) gate the walker
registers, the FIFO entries, the splicer's claim queue and recent table, the
bank controllers' recent words and the register groups.

The grid has rails on M1 and M2, straps on M5 and M6 and a mesh on M8 and M9
that carries no signal. Signals use M1 to M7. The macros' M4 supply pins join
the straps through a macro grid. Static IR drop within 3% per rail is
computed with 3 mW for each log bank and 1 mW for each other macro (18 mW of
macro power in all).

Each reset passes a synchronizer of two asynchronous-clear flops in its own
domain. Its output gates ``hdr_ready``, ``req_ready``, ``res_valid`` and
``csr_ack``, so no port completes a transfer once its reset is asserted, and
it drives the synchronous reset of every other flop in its domain but the
register port's request synchronizer and acknowledge, which the core reset
leaves running so that no access is carried out twice (Register port,
Crossing). Full scan uses the kit's scan flops, which have no asynchronous
reset. The reset synchronizers are the only flops off the chains. Seven
chains run on ``core_clk`` and one on ``csr_clk``. Flops are swapped to scan
flops after the floorplan and stitched by location after global placement,
and no chain ends on a synchronizer's first stage. Cells are LVT and RVT,
with SLVT at most 35% of cells.

Revisions
---------

The base revision is frozen after sign-off. The ECO revision starts from its
routed database, moves the match-result pins to the east half of the north
edge, applies the 680 ps request and 625 ps result budgets, and repairs
timing by sizing and buffering only. It changes no function, adds no clock
buffer or gate, and changes at most 2% of the instances. Both revisions
deliver GDS, netlist, SDC by mode, LEF, Liberty by corner and the pin order.
