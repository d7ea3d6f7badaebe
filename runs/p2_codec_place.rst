P2: partition placement after the ready fix
===========================================

With the request ready selected by the push last, the partition placed at a
WNS of -8.0 ps and a TNS of -11.2 ps over 5 endpoints::

     -8.0    9  rst_n  line_rd_req_ready_reg
     -1.5   20  u_read_back.u_engine0.lower_marked[1]_reg  u_read_back.u_engine0.window[0][29]_reg

`repair_timing` with its last-gasp phase took the TNS of the earlier netlist
from -108 ps to -732 ps at an unchanged WNS, so the placement stage skips that
phase. A repeat of the run gave identical figures, so the flow repeats exactly
at four threads.

Global routing on P1's placement, in a scratch run, had no overflow, with
usage of 30% on M2, 56% on M3, 17% on M4, 39% on M5 and 3.7% on M6 (the
reserved bands excluded). It was not repeated on P2.

Not checked: clock tree, hold, routing and anything after it.
