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

After iteration 5 the violations were mostly on M3::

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
