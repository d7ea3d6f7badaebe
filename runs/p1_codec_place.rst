P1: first full partition placement
==================================

The first complete RTL of menard_codec went through synthesis, floorplan, scan
and placement. Synthesis gave 71,066 cells (11,081 flops, 15,704 µm² with the
four SRAMs), 2.6 times the planned 27,000. The core came out 245.8 x 153.4 µm
at 46.3%, against the planned 200 x 125 µm.

Placed timing at SS::

  worst setup slack (ps)  -41.8
  total negative slack (ps)  -108.1
  setup violating endpoints  18
       -41.8   13  line_rd_req_valid  line_rd_req_ready_reg/D
       -33.2   33  u_read_back.u_engine0.step[4]_reg/QN  u_read_back.u_engine0.root_map[3]_reg/D

The worst path starts at the controller's late `line_rd_req_valid` (590 ps
input budget) and runs through the request count update, an 8-bit add and a
compare into the ready register. We compute the next ready for both values of
this cycle's push and select with the push last, which leaves a mux after the
input. The engine's Chien search into the root map is the deepest internal
path, 33 levels, and was left to repair.

=================  ======  ======
figure             P1      P2
=================  ======  ======
WNS (ps)           -41.8   -8.0
TNS (ps)           -108.1  -11.2
failing endpoints  18      5
=================  ======  ======
