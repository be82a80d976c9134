Run r1: first clock tree and routing
====================================

The first pass beyond placement, on the 16-walker trial netlist (67,386
cells), with the flow of commit 803ddcf plus the clock tree, routing and fill
settings that were committed afterwards in 55d1edd. The SRAM clock pins were
taken off the clock before the tree was built and then connected straight to
the nearest leaf net of the register tree. The run stopped in the fill step,
and its GDS was never written.

Findings
--------

The tree itself met its bound, but the SRAMs came out late. The tree builder
reported::

    [INFO CTS-0901]  Latency 281.2 - 303.8 ps, skew 22.6 ps, largest slew at a register 50.0 ps

and the clock check on the placed tree (placement estimates) read::

    sram u_bank1.u_log_ram.u_macro/clk 467.2 ps
    earliest 295.1 ps at walker[8].u_walker.u_key.q[78]$_DFF_P_/CLK
    FAIL clock insertion: 467.2 ps against 350
    FAIL clock skew: 172.1 ps against 80

Each SRAM clock pin loads its leaf with 25 fF at the end of a wire of 10 to
60 um, and three SRAMs shared one leaf, so those leaves became the slowest of
the tree. The fill step stopped with ``DPL-0050 No fillers found for LVTN``,
because the rows take fillers of the flavour of their neighbours and only the
RVT fillers were listed. Detailed routing left three M4 spacing markers at the
upper macros of the stacked 256x32 pairs.

Fixes
-----

Each SRAM now gets a copy of its nearest leaf buffer, fed from that buffer's
input net and placed at the SRAM clock pin. The filler list names the LVT and
RVT fillers. The M4 markers were carried into r2 and fixed in r3.

=====================  ==========================  ==========================
Figure                 r1                          r2 (copies of leaf buffers)
=====================  ==========================  ==========================
SRAM clock arrival     326 to 467 ps (estimate)    303 to 335 ps (extracted)
clock skew             172 ps (estimate)           50.5 ps (extracted)
clock insertion        467 ps (estimate)           334.8 ps (extracted)
stage reached          detailed route              GDS
=====================  ==========================  ==========================

The r1 figures rest on placement estimates with the platform's clock wire
values, and those of r2 on extracted wires, so the comparison is only
indicative. Timing of r1 was not judged by sign-off.
