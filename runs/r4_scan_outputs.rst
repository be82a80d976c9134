Run r4 and r5: scan outputs
===========================

Both runs used the 16-walker netlist in a scratch build folder.

Run r4 (commit 74e2b6a) gave each scan output a kept BUFx4 in the stitch, in
answer to sign-off's electrical check on r2::

    fail port_buffers: 3 ports meet logic with no buffer or pad between:
    scan_out[3], scan_out[4], scan_out[7]

It routed with no marker. The four-state reset check, run on the 16-walker
netlist before that, still read::

    unknown at ...: hdr_ready 0 req_ready 0 res_valid 0 csr_ack 0 scan_out x1111xxx
    FAIL reset: control outputs unknown in 400 of 400 cycles

The last flop of a chain is a data register without a reset, so its output
is unknown until the first functional write. Ending each chain on a flop with
a synchronous reset was tried first, by looking for a gate on the D pin that
reads the reset tree. On the next netlist of the RTL (73,148 cells) one band
had no flop that this search recognised, and the stitch stopped, so that
approach depended on how synthesis shaped the reset logic.

Run r5 gated each scan output with scan enable ahead of its buffer. The
reset and scan shift checks then passed, but the flow's repair met a path
that exists only under the flow's own constraints, where scan enable is
free::

    final |  0 | 5373 | 0 | 0 | 90 | +0.4% | -4805.279 | -7613.0 | 8 | scan_out[7]

Scan enable is an input of ``core_clk`` and ``scan_out[7]`` an output of
``csr_clk``, so the new path was timed as a crossing with its one-period
bound. Both sign-off modes hold scan enable constant, so the path never
switches within a mode. The flow's constraints now mark it false, in the
flow's file only, with that reason. The next build (scratch, commit 5cb445d)
routed with no marker and passed every own check:

=========================  =========================  =========================
Figure                     r4                         after the false path
=========================  =========================  =========================
setup at global route      +14 ps                     +20 ps
reset check                unknown scan outputs       pass
scan shift check           pass                       pass
clock skew / insertion     70.8 / 344.3 ps            51.6 / 315.8 ps
router markers             0                          0
=========================  =========================  =========================
