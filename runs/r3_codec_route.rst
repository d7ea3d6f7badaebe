R3: partition routing on the padded placement
=============================================

R3 routes K4's database (P6's padded placement and its clock tree) with only
the horizontal layers derated (0.25, 0, 0.15, 0 and 0.10 on M2 to M6).
Global routing had no overflow, and on its parasitics the partition stood at
-84.9 ps of setup and +2.9 ps of hold. Detailed routing started at half the
violations of R1, whose unpadded placement left 98,675 after the first pass,
but it then slowed down::

  iteration   violations   minutes
  0           45,278       18.7
  1           16,941       20.5
  2           16,009       21.8
  3            7,103       15.2
  4            6,075        6.8
  5            5,658        5.5
  6            5,382        6.4
  7            5,268        5.7
  8            5,207        ~10
  9            4,911        ~10
  10           3,865        ~10
  11           3,304        ~6
  12           2,819        ~10
  13           2,543 (at 90%, stopped after 19 minutes)

R3 was stopped in its fourteenth iteration. After iteration 5 the
violations were mostly on M3::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0    241      0    137      0
  EOL                 80      0    278      0     61      0     47
  Metal Spacing       89      0    542      0     53      0     47
  Short              270     58   1385     20    192     14    140
  eolKeepOut         405      0    936      0    459      0    198

The router peaked at 35.6 GB with eight threads, so no second routing run
can share the machine with it.

M3 is the lowest vertical layer and takes 518 mm of the 1,160 mm of wire
(M5 317 mm, M4 121 mm, M2 193 mm). A global-route trial on K4 with M3
derated by 0.12 and M5 left free still had no overflow, with M3's demand down
from 904,108 to 805,671 and M5's up from 538,118 to 635,343, so the next run
can move about a tenth of the vertical wiring off M3.

The router's report after iteration 10 places the 3,865 violations on a
20 um grid. Nearly all lie in two cells of it, just east of the read buffer's
SRAMs, where the macros' pins face the logic (x from 40 to 80 um, y from 40
to 80 um; the SRAM pin faces stand at x = 36 um)::

   y \ x    20    40    60    80
   60       158  2368   398     1
   40         9   854    76     0
   20         1     0     0     0

The nets in them are the read buffer's read data (`rdata_read1[*]`) and the
buffers that repair put on it. Each fakeram7_64x256 has about 770 pins on its
46.8 um face, and with a halo of 2.16 um the logic that reads them sat right
against the face, so the pins' escapes on M3 and M5 competed with the cells'
own pin access.

P7 (commit a3eb7e7) widens the SRAM halo to 8.64 um (four rows), which cuts the rows in front
of every pin face and between the stacked macros. Placement timing improved
too, since the read-back logic no longer crowds the buffer's face:

=================================  ==============  ===============
figure after placement             P6 (160e8b6)    P7
=================================  ==============  ===============
WNS (ps)                           -21.3           -3.4
TNS (ps)                           -875.0          -22.4
failing endpoints                  127             11
cells                              75,588          75,606
utilization                        46.3%           46.3%
WNS after the clock tree (ps)      -20.7 (K4)      -33.3 (K5)
TNS after the clock tree (ps)      -373.0          -273.4
failing endpoints, clock tree      57              39
hold after the clock tree (ps)     +9.2            +9.0
hold buffers                       766             853
=================================  ==============  ===============

K5's failing endpoints all start at the `line_rd_req_valid` input, which
reaches the request count and the ready register through the count's
adder inside the 590 ps input budget::

  -33.3  line_rd_req_valid  line_rd_req_ready_reg/D
  -32.9  line_rd_req_valid  u_read_back.request_count[4]_reg/D

Every cell on that path is already SLVT, so the next step is in the RTL: a
request register at the pin, with the ready worked out for one request in
flight, takes the input off the count.

R4 routes K5. Global routing had no overflow again, with about the same
layer usage (M3 59.8%, M5 41.1%, M4 16.3%), and on its parasitics setup was
-51.9 ps against R3's -84.9 ps, with hold at -5.2 ps before the routing
stage's repair.

Detailed routing of R4 began at 43,123 violations after iteration 0 (R3:
45,278). In its second iteration the process was killed when the machine ran
out of memory, with the router at 33 GB beside two mutant runs, so R4 has no
result. Commit 6ec49e1 then registered `line_rd_req_valid` at the pins, so
the next routing run starts again from synthesis.
