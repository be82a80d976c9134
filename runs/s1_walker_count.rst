Run s1: first synthesis and the walker count
============================================

The first full-size synthesis (commit 2ded3a3, ``WALKERS`` = 16, the
synthesis script of ``tools/``, slow corner, LVT and RVT) gave 67,386 cells
and 10 macros, about a third above the planned 50,000. The cell count by
module (``make synth``, ``cells_by_module.txt``) was:

=====================  =======
Unit                   Cells
=====================  =======
``walker[*]`` (16)     37,024
top (crossbar, glue)   9,140
``u_order``            8,567
``u_ingress``          5,307
``u_result``           1,868
``u_csr``              995
``u_append``           981
``u_compact``          702
``u_bank0`` to ``3``   2,125
``u_bucket``           503
``u_dispatch``         168
total                  67,386
=====================  =======

Each walker with its crossbar slice cost about 2,300 cells, against the
plan's 1,500, and the ordering check, which grows with the square of the
walker count, about 8,600. The rest of the design is about 21,000 cells.

The specification allows 8 to 24 walkers once trial synthesis gives the area,
and asks for the count nearest 50,000 cells. After the RTL fixes of commits
a923909 to 8c4eace, synthesis of the same script at two counts gave:

=========  =======  =========
WALKERS    Cells    Registers
=========  =======  =========
10         50,711   8,500
11         54,191   8,954
=========  =======  =========

``WALKERS`` was set to 10 in commit 07dd55c. Ten walkers still give every
pointer bank at least two waiting walkers, which the hop-rate measurement
needs, and the workload run then measured a hop rate of 1.000 per bank. The
later RTL changes for the append rate (commit b4aca11, eight recent pointer
words in each bank) raised the count to about 54,800, which is within the
locked ceiling of 100,000 and is recorded with the layout runs.

Not checked here: timing. The synthesis slack figures rest on fan-out wire
estimates before any repair, and placed timing is judged in the layout runs.
