M1: mutant baseline failed on the RTL as Yosys reads it
=======================================================

The first `signoff run --only mutants` on menard_codec stopped before drawing a
mutant::

  error run: with no mutant on, run test=workload of menard_tb does not pass
  on the RTL as Yosys reads it: BENCH FAIL (2418 errors) ...
  seen tag 00 poison 1, expected poison 0, 13 bytes differ

The engine's unit bench, run on `codec_engine` as read and written back by
Yosys, failed 2,580 of 5,816 cases while the RTL passed all of them. Every
failure had the right count but only the first position and value: the result
registers were written as ``position[6 * written[1:0] +: 6] <= ...``. A
four-line reproduction showed that the Verilog that Yosys writes for such a
variable part-select on the left side keeps only entry 0 when simulated. The
ring node's staged registers used the same form.

Both now write each entry under a compare with a constant index. The
Yosys-read engine then passes all 5,816 cases, and the Yosys-read read back end
passes its 915-line bench. The whole bench passes on the RTL as before.
