Register port
=============

The register port gives the host access to an identifier, a status word,
five event counters, a control register and a scratch register. It runs on
``csr_clk`` (100 MHz), which is asynchronous to ``core_clk``. The registers
themselves live in the core domain, so every access is carried across the
clock boundary and back by a four-phase handshake. The unit is ``umq_csr``.

Ports
-----

=============  =========  =====  =============================================
Port           Direction  Width  Use
=============  =========  =====  =============================================
``csr_clk``    in         1      register port clock
``csr_rst_n``  in         1      register port reset, active low, asynchronous
``csr_req``    in         1      access offered
``csr_ack``    out        1      access completed
``csr_write``  in         1      1 for a write, 0 for a read
``csr_addr``   in         8      word address
``csr_wdata``  in         32     write data
``csr_rdata``  out        32     read data
=============  =========  =====  =============================================

Every input is sampled and every output is driven on the rising edge of
``csr_clk``.

Protocol
--------

An access is offered by holding ``csr_req`` high with ``csr_write``,
``csr_addr`` and ``csr_wdata`` stable. The access completes on the rising
edge of ``csr_clk`` where ``csr_req`` and ``csr_ack`` are both high. The
offer must be held until that edge. ``csr_ack`` is high for exactly one cycle
per access and is never high while ``csr_req`` is low.

In the cycle where ``csr_ack`` is high, ``csr_rdata`` holds the read value for
a read and 0 for a write. In every other cycle ``csr_rdata`` is 0.

The requester can keep ``csr_req`` high and present the next access right
after the completing edge. Accesses are carried out in the order they are
offered, one at a time. With ``core_clk`` at 800 MHz, ``csr_ack`` rises on the
third ``csr_clk`` edge after the edge that takes the offer, and back-to-back
accesses complete once every six ``csr_clk`` cycles.

``csr_clk`` may be stopped between accesses, and the core side is not
affected.

Every access completes, whatever its address. Reads of an unused address
return 0, and writes to a read-only or unused address are ignored.

Register map
------------

Addresses are word addresses. Every register is 32 bits wide.

=======  ===========  ======  ===========================================================
Address  Name         Access  Content
=======  ===========  ======  ===========================================================
0x00     ID           RO      0x504C_0001
0x01     STATUS       RO      see below
0x02     HEADERS      RO      headers accepted at the header port
0x03     REQUESTS     RO      receive requests accepted
0x04     MATCHES      RO      results transferred with found = 1
0x05     MISSES       RO      results transferred with found = 0
0x06     RECLAIMED    RO      log slots reclaimed by the compactor
0x07     CONTROL      WO      bit 0: writing 1 clears HEADERS to RECLAIMED; reads 0
0x08     SCRATCH      RW      any value, no effect on the block
=======  ===========  ======  ===========================================================

STATUS fields:

=======  ===============  =============================================================
Bits     Field            Content
=======  ===============  =============================================================
10:0     log occupancy    slots from the oldest end of the log to the tail, 0 to 1,024
14:11    FIFO level       headers in the 8-entry header FIFO, 0 to 8
19:15    busy walkers     walkers holding a search
20       ready            1 once the bucket sweep after a core reset is done
31:21    reserved         0
=======  ===============  =============================================================

The five counters count from 0 and wrap at 2^32. A counter event in the
same ``core_clk`` cycle as a clear through CONTROL is lost. Writes of 0 to
CONTROL bit 0, and to the other CONTROL bits, have no effect. A core reset
clears the counters and SCRATCH.

A read samples the register in one ``core_clk`` cycle between the offer and
the acknowledge. STATUS and the counters can therefore change before the
value reaches ``csr_rdata``.

Resets
------

Each reset passes its own two-flop synchronizer, so it is asserted at once
and released on the second rising edge of its clock.

While ``csr_rst_n`` is low:

* ``csr_ack`` is low, from the moment ``csr_rst_n`` falls.
* ``csr_rdata`` keeps a read value that was on it when the reset fell until
  the next rising edge of ``csr_clk``.
* An access in flight is abandoned and gets no acknowledge. Its write may or
  may not take effect. An abandoned access never writes another register.
* Core traffic and the registers are not disturbed.
* An access that is offered while the reset is asserted, or in the first
  cycle after it is released, completes normally after the release.

While ``core_rst_n`` is low:

* The counters and SCRATCH are cleared.
* The core carries out no access. An access that it had not carried out when
  ``core_rst_n`` fell waits, and is carried out after the core reset is
  released, so a write then takes effect after the reset and a read returns
  the value after the reset.
* An access that the core had already carried out when ``core_rst_n`` fell
  is acknowledged with its old read value and is not carried out again. Its
  acknowledge can reach the port side just after the fall, so ``csr_ack``
  comes within four rising edges of ``csr_clk`` after the fall. Its write
  has been undone by the reset. No other access is acknowledged while
  ``core_rst_n`` is low.

Crossing
--------

The port side captures ``csr_write``, ``csr_addr`` and ``csr_wdata`` into
holding registers and raises a request level. The core side sees the request
through a two-flop synchronizer, reads or writes the addressed register in
one cycle, loads a read-data holding register, and raises an acknowledge
level. The port side sees the acknowledge through its own synchronizer,
takes the read data, gives ``csr_ack`` and lowers the request. The core side
then lowers the acknowledge, and the port side starts the next access only
once it sees the acknowledge low.

=================  ============  ======================================
Signal             Domain        Qualified by
=================  ============  ======================================
``hold_write``     ``csr_clk``   request level, seen on ``core_clk``
``hold_address``   ``csr_clk``   request level, seen on ``core_clk``
``hold_data``      ``csr_clk``   request level, seen on ``core_clk``
``read_hold``      ``core_clk``  acknowledge level, seen on ``csr_clk``
``request_level``  ``csr_clk``   synchronized by ``u_request_sync``
``acknowledge``    ``core_clk``  synchronized by ``u_acknowledge_sync``
=================  ============  ======================================

The holding registers load only on the edge that raises the request level,
and the core side first uses them on the second ``core_clk`` edge after its
synchronizer's first stage takes that level. ``read_hold`` loads on every
core edge where the request is seen and the acknowledge is low, last on the
edge that raises the acknowledge. The port side takes it into ``read_data``
two ``csr_clk`` edges after its synchronizer's first stage sees the
acknowledge, so ``read_hold`` has then been still for at least two
``csr_clk`` periods. It next changes only after the request has fallen, on
that same edge, and a new request has been seen, at least two ``csr_clk``
periods later. Each word is therefore launched at least two ``core_clk``
periods before the edge that captures it and does not change for at least
two ``core_clk`` periods after that edge.

The core reset leaves ``u_request_sync`` and the acknowledge running and
only keeps the acknowledge from rising. An access whose acknowledge is high
when ``core_rst_n`` falls completes on that acknowledge. One that the core
sees during the reset waits, reloading ``read_hold`` on every cycle with its
write overridden by the reset's clear, and is carried out on the first core
edge after the core reset synchronizer releases. Clearing the handshake on a
core reset would carry out again an access that the port side may already
be completing, reload ``read_hold`` close to the edge that takes it, and
raise a second acknowledge that the next access could take. The load of
``read_hold`` does not depend on the core reset, so the edge that raises the
acknowledge loads ``read_hold`` even where the reset asserts at that edge.

A port reset acts on at least two ``csr_clk`` edges. The request falls on the
first of them, and the first access after the release can start two edges
later. The core side lowers its acknowledge within four ``core_clk`` cycles
of the request falling, so a stale acknowledge is never taken for the new
access. This relies on ``core_clk`` running more than twice as fast as
``csr_clk``.
