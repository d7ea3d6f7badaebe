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
