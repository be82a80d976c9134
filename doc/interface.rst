Interface
=========

Pleat-UMQ has four interfaces on two clocks. Header ingress, the receive
request and the match result run on ``core_clk``. The register port runs on
``csr_clk``, which is asynchronous to ``core_clk``. Everything a user of the
block can observe is defined here, and the testbench checks against this
page.

Ports
-----

===============  =========  =====  ========  ============================================
Port             Direction  Width  Clock     Use
===============  =========  =====  ========  ============================================
``core_clk``     in         1                core clock, 800 MHz
``core_rst_n``   in         1      async     core reset, active low
``hdr_valid``    in         1      core_clk  header offered
``hdr_ready``    out        1      core_clk  header accepted when valid is high
``hdr_data``     in         128    core_clk  header
``req_valid``    in         1      core_clk  receive request offered
``req_ready``    out        1      core_clk  request accepted when valid is high
``req_data``     in         84     core_clk  receive request
``res_valid``    out        1      core_clk  match result offered
``res_ready``    in         1      core_clk  result taken when valid is high
``res_data``     out        137    core_clk  match result
``csr_clk``      in         1                register port clock, 100 MHz
``csr_rst_n``    in         1      async     register port reset, active low
``csr_req``      in         1      csr_clk   register access offered
``csr_ack``      out        1      csr_clk   register access completed
``csr_write``    in         1      csr_clk   1 for a write, 0 for a read
``csr_addr``     in         8      csr_clk   word address
``csr_wdata``    in         32     csr_clk   write data
``csr_rdata``    out        32     csr_clk   read data, valid while ``csr_ack`` is high
``scan_en``      in         1                scan shift enable, 0 in functional mode
``scan_in``      in         8                scan chain inputs
``scan_out``     out        8                scan chain outputs
===============  =========  =====  ========  ============================================

Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``csr_clk``. The
scan ports are declared in the RTL and joined to the chains in the layout, so
``scan_out`` is 0 in RTL simulation.

Valid/ready transfers
---------------------

A transfer happens on a rising ``core_clk`` edge where valid and ready are
both high. Valid never waits for ready, and the data must hold its value from
the cycle in which valid rises until the transfer. No ready output depends on
its valid input in the same cycle. The block obeys the same rules as the
source of ``res_valid`` and ``res_data``.

Header
------

=============  =========  ==================================
Field          Bits       Meaning
=============  =========  ==================================
context        127:112    communicator context
source         111:88     sending rank
tag            87:56      message tag
length         55:24      payload length in bytes
handle         23:8       buffer handle
flags          7:0        message flags
=============  =========  ==================================

The block compares only context, source and tag. The other fields are stored
and returned unchanged.

Receive request
---------------

=============  =========  ==================================
Field          Bits       Meaning
=============  =========  ==================================
id             83:76      request ID, returned in the result
context        75:60      context to match
source         59:36      source to match
tag            35:4       tag to match
any_source     3          source wildcard
any_tag        2          tag wildcard
op             1:0        operation
=============  =========  ==================================

====  ===========  ==========================================================
op    Name         Action
====  ===========  ==========================================================
0     receive      returns the oldest live matching header and claims it
1     probe        returns the oldest live matching header and leaves it live
2, 3  reserved     answered as a miss without a search, 3 edges after
                   acceptance if it meets no other result at the result port
====  ===========  ==========================================================

The block never interprets ``id``. The host keeps the IDs of requests in
flight distinct if it needs to tell their results apart.

Match result
------------

=============  =========  ==================================
Field          Bits       Meaning
=============  =========  ==================================
id             136:129    ID of the request
found          128        1 if a header matched
header         127:0      the matching header, 0 on a miss
=============  =========  ==================================

Matching and order
------------------

A header matches a request when the contexts are equal, the sources are equal
or ``any_source`` is set, and the tags are equal or ``any_tag`` is set.

Each accepted header gets the next sequence number, counted from 0 at the
header port after a core reset. Its age is its sequence number. A request
sees exactly the headers accepted in earlier cycles than its own acceptance.
A header accepted in the same cycle as the request is not seen by it.

The results are those of carrying out the accepted requests one at a time, in
the order of acceptance:

* A receive returns the oldest live header that it sees and that matches it.
  That header is then claimed and no later request sees it.
* A probe returns the same header as a receive would and leaves it live.
* A request with no such header returns a miss.

Results leave in completion order, which can differ from request order. Every
accepted request gets exactly one result unless a core reset discards it.

Cases that meet on one header
-----------------------------

======================================================  ===============================================================
Case                                                    Outcome
======================================================  ===============================================================
header and matching receive accepted in the same cycle  the receive does not see the header
header accepted one cycle before a matching receive     the receive sees it and can claim it
two receives that match the same oldest header          the older receive claims it; the younger one gets the next live match or a miss
a probe older than a receive, both matching one header  the probe returns it, then the receive claims it
a receive older than a probe, both matching one header  the receive claims it; the probe returns the next live match or a miss
a matching receive while the header waits in the FIFO   the receive claims it there; it is logged already claimed
a header appended to a chain while the compactor        the header is seen by every later request on that chain
removes the chain's oldest entry
a header appended behind a claimed entry at the front   the header is seen by every later request on that chain
of its chain
======================================================  ===============================================================

Capacity and flow control
-------------------------

The header log holds 1,024 entries, live or claimed but not yet reclaimed,
and the header FIFO holds 8 more. Claimed entries are reclaimed from the
oldest end in the background. A live header at the oldest end stops
reclamation, so the log can fill behind it. The FIFO then fills and
``hdr_ready`` stays low until that header is claimed. Requests are still
accepted and searched in that state, and a request can claim a header that
waits in the FIFO.

The block has 10 search walkers (parameter ``WALKERS``), so at most 10
searches are in flight, and the busy walker count in STATUS reaches 10 when
every walker is busy. At most 6 searches walk one source or tag chain at a
time. A search beyond that waits in the block, and ``req_ready`` is low while
it and one more request wait. ``req_ready`` is also low while every walker is busy or held, and while an append,
compactor or scrub access has waited 16 cycles for a bank or bucket memory.
It is also low in the cycle after one in which the log holds more than 768
entries and a head write of the oldest end waits for its bucket memory.
These rules keep a stream of searches from starving appends and reclamation.
Searches already accepted go on normally. Splices of claimed entries never
hold ``req_ready`` low.

``res_ready`` may be held low for any time. The result register and its
spare entry each hold a finished result and free its walker, so up to
``WALKERS`` + 2 requests (12) are accepted before ``req_ready`` falls.
Further finished searches then wait in their walkers, and ``req_ready``
falls once every walker waits.

Performance
-----------

Latency is counted in ``core_clk`` edges from the edge that accepts a request
to the edge that transfers its result, with ``res_ready`` high.

============================================================  ==========================================
Figure                                                        Limit
============================================================  ==========================================
latency, match on the first entry of its chain                8 edges
added latency for each further chain entry walked             2 edges
latency, miss                                                 8 edges plus 2 for each chain entry walked
append interval, headers offered back to back, sustained      4 cycles
hops per pointer bank per cycle, at least 2 walkers waiting   1
============================================================  ==========================================

The hop figure holds while appends, tombstone writes and reclaims leave the
bank idle, and the miss figure while no header is in flight, because a miss
waits until every header accepted before it has been linked. The other
figures hold with appends, tombstone writes and reclaims running at full
rate. The latency figures hold for a search that meets no other search on
its bank pairs, at the ordering check or at the result port. A receive behind
an older search on the same entry is granted in the cycle after the older
one, so it meets the limits when the older search does. Searches that hop one
bank pair in consecutive cycles share it with the append unit, and each can
lose cycles on any hop to an append, tombstone or compactor access that their
hops have delayed. A search with a source walks the source chain, a search
with only a tag walks the tag chain, and a search with both wildcards walks
the log from its oldest entry, so for it the first entry is the log's oldest
entry.

Claimed entries at the front of a chain are spliced out in the background,
and a spliced entry no longer counts as an entry walked, so the first live
entry of the chain is then reached in 8 edges. With no other request or
header in flight and no earlier claim still waiting in the splicer, the
claimed entries ahead of a chain's first live entry are spliced out within
8 cycles for each of them after the result of the last is transferred. Each
earlier claim that still waits delays this by the cycles it holds the
splicer, at least one, two when it needs an inner splice and four when it
reads a chain's head. This includes up to 15 claimed entries that stood
behind a live entry until that entry was claimed. A search that starts while
the splice is still pending is given the spliced head, and so reaches the
first live entry in 8 edges, if it is accepted no earlier than one cycle
before the claim's result transfer and walks the chain that the claim's
search walked. On the claimed entry's other chain this holds from the cycle
after the transfer. A search with both wildcards walks neither chain, so for
an entry that it claimed this holds on both the source and the tag chain from
the cycle after the transfer. A search accepted earlier steps over the
claimed entries at 2 edges each. With other traffic a splice can wait, or
find its run of claimed entries longer than those 15, and the entries it
leaves are then walked until the oldest end or a later splice passes them.
In a burst of claims that fills the splicer's claim queue, a receive's result
waits for room in the queue, so the latency figures hold for a search that
meets no such burst, as for one that meets no other search. A claimed
entry at a chain's end is walked until the oldest end passes it.

A claimed entry behind a live entry of the chain that its search walked is
spliced out behind the last entry before it that the search did not find
claimed, in bank cycles that searches, tombstones and reclaims leave idle.
With no other request or header in flight, a search that starts 40 cycles
after the claim's result transfer no longer walks it. On the claimed entry's other chain it is walked
until the live entries ahead of it are claimed, and so it is on both chains
for an entry claimed by a search with both wildcards.

Chain placement
---------------

Chain placement changes only timing, never a result, but tests need it to
build collisions and bank loads. Slot ``s`` of a header is its sequence
number modulo 1,024, and it lives in bank ``s mod 4``. The source chain index
is the XOR of the 7-bit groups of ``x = {context, source}`` (40 bits)::

   x[6:0] ^ x[13:7] ^ x[20:14] ^ x[27:21] ^ x[34:28] ^ {2'b0, x[39:35]}

The tag chain index is the XOR of the 7-bit groups of ``y = {context, tag}``
(48 bits)::

   y[6:0] ^ y[13:7] ^ y[20:14] ^ y[27:21] ^ y[34:28] ^ y[41:35] ^ {1'b0, y[47:42]}

Resets
------

Each reset passes a two-flop synchronizer in its own domain. It asserts at
once and releases on the second edge of its clock. A reset of any width, even
one with no clock edge in it, acts as described below.

``core_rst_n`` alone:

* ``hdr_ready``, ``req_ready`` and ``res_valid`` fall at once, so no transfer
  happens on any edge while ``core_rst_n`` is low.
* The log, the FIFO and every search in flight are discarded. No result is
  given for a discarded search.
* The counters and SCRATCH clear, and the sequence number restarts at 0.
* After release the bucket memories are swept (256 cycles), then
  ``hdr_ready`` and ``req_ready`` rise together, so that the first transfer
  can take place on the 260th rising edge of ``core_clk`` after
  ``core_rst_n`` rises. STATUS bit 20 reads 1 from then on.
  A transfer offered before that waits and is accepted when ready rises.
* What a core reset does to a register access in flight is given in the
  Register port chapter.

``csr_rst_n`` alone:

* ``csr_ack`` falls at once.
* A register access in flight is abandoned. Its write may or may not take
  effect, and it gets no acknowledge.
* Core traffic is not disturbed.
* An access offered in the first cycle after the release completes normally.

Register port
-------------

The register port's protocol, its register map and the behaviour of each
reset at that port are given in the Register port chapter.

Boundary conditions
-------------------

Timing assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each
output. The port budgets are counted from the mean arrival of the clock at
the registers.

==========================================  ==============  ===================
Ports                                       Direction       Budget (base, ECO)
==========================================  ==============  ===================
``hdr_valid``, ``hdr_data``                 input delay     560 ps, 560 ps
``hdr_ready``                               output delay    560 ps, 560 ps
``req_valid``, ``req_data``                 input delay     500 ps, 680 ps
``req_ready``                               output delay    500 ps, 680 ps
``res_valid``, ``res_data``                 output delay    500 ps, 625 ps
``res_ready``                               input delay     500 ps, 625 ps
register port inputs                        input delay     5 ns
``csr_ack``, ``csr_rdata``                  output delay    5 ns
==========================================  ==============  ===================

The ready signals are not budgeted by the specification. Each takes the
budget of its own interface, because it runs between the same two blocks.
