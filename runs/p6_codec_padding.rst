P6 and K4: partition placement with cell padding
================================================

R1 showed that detailed routing of the partition fails where the placer
abuts cells. Its first two iterations left 98,675 and 73,673 violations,
mostly M3 and M2 shorts inside the packed regions, although global routing
had no overflow. P5, at a target density of 0.50, still packed the logic
into the west and middle and left the north-east empty.

P6 pads every cell by one site (54 nm) on each side, in global placement
and in every detailed placement after it. The padding does not count as
area, so the utilization stays at 46%, but the placer now spreads the logic
over the whole core outside the SRAMs and the legalizer keeps a free site
between neighbours for pin access on M1 and M2. The cost is about 15 ps of
setup and more failing endpoints after placement, most of which the clock
tree stage repairs.

=================================  ==============  ===============
figure                             P5, K3          P6, K4
=================================  ==============  ===============
WNS after placement (ps)           -5.9            -21.3
TNS after placement (ps)           -12.6           -875.0
failing endpoints, placement       6               127
utilization after placement        46.2%           46.3%
WNS after the clock tree (ps)      -18.5           -20.7
TNS after the clock tree (ps)      -149.0          -373.0
hold after the clock tree (ps)     +8.9            +9.2
hold buffers                       918             766
cells after the clock tree         78,239          78,395
=================================  ==============  ===============

K4's worst setup path starts at the `line_rd_req_valid` input, whose budget
leaves 348 ps for the request FIFO's write enables::

  -20.7  line_rd_req_valid  line_rd_req_ready_reg/D
  -13.8  line_rd_req_valid  u_read_back.u_request_fifo.entries[10][3]_reg/D

The clock reaches the registers at 299 to 349 ps at SS (mean 310 ps), and the
four SRAM clock pins 27 to 49 ps ahead of that mean.

Placement now runs at a fixed six threads, like the later stages at eight,
because global placement at another thread count gives a different database.

Global routing of K4
--------------------

Three sets of layer adjustments were tried on K4's database, each with at
most 20 congestion iterations. With R2's adjustments (0.50, 0.30, 0.30, 0.20
and 0.15 on M2 to M6) and with a middle set (0.40, 0.15, 0.20, 0.10 and 0.10)
the overflow was still there after the first iterations, and both runs were
stopped. K1's adjustments (0.25, 0, 0.15, 0 and 0.10) routed in one minute
with no overflow, and the usage shows why::

  Layer   Resource    Demand   Usage (%)
  M2        849342    359731      42.35%
  M3       1505457    903235      60.00%
  M4        978396    158275      16.18%
  M5       1236312    538552      43.56%
  M6        552644      8742       1.58%

The partition's data runs north and south between the DFI pins and the
line side, so the vertical layers M3 and M5 carry it, and any cut in their
capacity overflows. Only the horizontal layers are derated now.
