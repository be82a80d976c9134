Simulation models
=================

The RTL instantiates two kinds of kit objects, the fakeram macros and the
ASAP7 clock-gating cell. The project keeps its own behavioural models of
them under ``sim/``. They are used in simulation only and are never read by
synthesis.

===========================  =====================  ===================================================
File                         Replaces               Behaviour
===========================  =====================  ===================================================
``sim/fakeram_256x128.v``    ``fakeram_256x128``    log bank, 256 words of 128 bits
``sim/fakeram7_256x32.v``    ``fakeram7_256x32``    pointer bank or bucket memory, 256 words of 32 bits
``sim/ICGx1_ASAP7_75t_R.v``  ``ICGx1_ASAP7_75t_R``  clock gate, latch and AND
===========================  =====================  ===================================================

Memories
--------

On an enabled write the addressed word is replaced by ``wd_in``. The read is
read-first: in a cycle with ``ce_in`` and ``we_in`` high, ``rd_out`` returns
the word as it was before the write. This is what the kit's behavioural view
does, and the Liberty view times ``rd_out`` from ``clk`` alone, with no arc
from ``wd_in``. While ``ce_in`` is low, ``rd_out`` keeps its last value.

The kit's own behavioural models differ in two ways. They OR the write data
into the stored word, which breaks the bucket sweep, and they drive
``rd_out`` to X in every cycle with ``ce_in`` low, which spreads unknowns
through four-state runs after scan shift and on idle cycles.

The models have no initial content. A four-state run starts with every word
unknown, and a two-state run with whatever the simulator chooses, as the
silicon does. Logic must not use a word before it has been written, which is
why the bucket memories are swept after a core reset.

Clock gate
----------

The cell's enable latch is open while ``CLK`` is low and takes ``ENA`` or
``SE``. ``GCLK`` is ``CLK`` ANDed with the latch, so an enable that changes
while ``CLK`` is high acts from the next cycle on.

Listing the models
------------------

For the simulator and for a plain Verilator build, the three files in
``sim/`` are listed after the RTL files. Neither tool finds a model of a kit
cell by itself.

For ``signoff``, the macro models are named in the configuration, one
``[[macro]]`` entry for each macro with ``model`` set to its file. The
clock-gate model is not listed, because signoff builds its bench and gate
simulations with cell models made from the kit's Liberty. None of the files
in ``sim/`` belongs in the design's RTL file list.
