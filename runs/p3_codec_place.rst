P3: partition placement on the constant-index RTL
=================================================

After the engine and ring node were rewritten with constant-index writes (see
M1), the partition placed at::

  worst setup slack (ps)  -14.7
  total negative slack (ps)  -31.5
  setup violating endpoints  6
  slew and capacitance violations  8 0
       -14.7   23  _126577_/QN  u_read_back.head_device_reg/D
       -10.4    9  rst_n  line_rd_req_ready_reg/D

That is within the 47 ps (5% of the period) set for placement. The region
lookup into `head_device` and the reset input into the request ready are the
paths to take up after the clock tree. Eight slew violations remain after
repair. `scripts/check_floorplan.py` passes on this database.
