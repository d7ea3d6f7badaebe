M7: the top's function checks on the one-register engine
========================================================

M7 is ``signoff run signoff/menard_top.toml --only
lock,design,bench,coverage,mutants`` with its own ``--out``, at f6356b8,
whose RTL is 9d55a40's (each engine keeps one register for each pair of
equal step decodes, ``runs/v9_codec_signoff.rst``). It took 35 minutes at
four jobs::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PARTIAL menard_top (not signed off): 5 passed

The bench figures are M4's: 2 cycles a line for reads and writes, 8 cycles
of read latency, 6 of write latency and 23 cycles held per device-fault
line. The mutants that survive are M6's five (4, 8, 96, 97 and 109,
``runs/m6_top_survivors.rst``); survivor 97 now reads line 344 of
``codec_engine.sv``, since the change moved the engine's code.
