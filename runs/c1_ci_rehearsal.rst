C1: CI rehearsal on a fresh clone
=================================

`.ci/run` ran on a fresh clone of b7f055a with an empty HOME and the
environment cut down to the tools' paths. The model tests, both levels'
function checks and the top's early check passed. The codec's mutant check
ended OPEN on its `tb/pending` row (25 of 30 caught). The partition's flow
stopped in the global-placement stage, three times, each on a real fault that
the stage's own checks are there to find::

  [ERROR PSM-0069] Check connectivity failed on VDD.
  CHECK FAIL: place8042/VSS is on no supply net
  CHECK FAIL: scan_out_inverter_7/VDD is on no supply net

The grid check ran after global placement, where cells that are placed but not
yet legal sit off the rails; it now runs before placement. The buffers that
timing-driven placement adds and the inverters at the chains' ends had no
supply connection; the stage now runs `global_connect` after both. The same
missing `global_connect` is in the placement stage's database (P3), where the
routing stage adds it.

In parallel with `make -j 4`, the function checks took about 10 minutes (each
bench build about 4) and the codec's mutants 9 more; the partition's global
placement took 7 to 10 minutes on the loaded machine.
