r02: lane count from the placed cell count
==========================================

The plan sets ``LANES`` to 4 or 5, whichever comes nearer 50,000 placed cells.
We ran the same flow, through detailed placement, on the same RTL with the
top's default at 4 and at 5 (the second in a scratch copy), and counted the
standard cells in the placed DEF, leaving out taps, end cells and macros.

========  ===========  =======  ================  =================  ===========
LANES     synthesis    flops    placed cells      die (um)           WNS, place
========  ===========  =======  ================  =================  ===========
4         37,460       7,751    44,880            304.56 × 77.76     +47.9 ps
5         42,598       8,571    51,927            315.36 × 80.46     +49.6 ps
========  ===========  =======  ================  =================  ===========

Five lanes lie 1,927 cells from the target and four lanes 5,120, so
``LANES`` is 5.

A first count, on an earlier state of the RTL while the units were still
changing, had given 48,256 placed cells at four lanes and 54,096 at five,
which would have chosen four. Both counts in the table come from the RTL of
this decision. The fifth lane also lowers the worst rebuild from 5,246 cycles
to about 4,300 in the RTL author's sweep, well inside the 5,520 budget; the
bench figures are in the runs table.
