F1: flat timing of the top with its partitions
==============================================

Sign-off times each level alone, so the top sees a partition only through its
Liberty view and never times the paths inside it against the top's clock
tree. ``scripts/flat_timing.sh`` fills that gap. It runs one ``sta`` session
for each mode (func, scan_shift) and corner (SS, FF), links `menard_top` with
its eight `menard_codec` instances as hierarchical netlists, reads the top's
SPEF and then the partition's SPEF once for each instance with ``-path``, and
reads the top's SDC for the mode. Setup is judged at SS, hold at SS and FF.
Each session reports worst slack, TNS, the five worst paths overall and across
a partition boundary, and clock insertion and skew at register and SRAM clock
pins inside and outside the partitions. The session fails on anything it
can't account for: a missing tool or file, an unlinked cell, a SPEF net that
the netlist lacks, a loaded driver without parasitics, an unconstrained
endpoint, a clock crossing not bounded by ``set_max_delay``, an unexpected log
line, a missing report section, a crash or a time-out.

``make flat-timing`` reads what sign-off leaves for each level, the netlist
``build/signoff/NAME/layout/final.v`` and the parasitics
``build/signoff/NAME/parasitics/SS.spef`` and ``FF.spef``, so each corner's
session reads that corner's SPEFs. ``make flat-timing-placed`` is a
development run that writes the netlists and placement-estimated SPEFs from
both ``3_place.odb`` databases itself, with ideal clocks. On placed data a
slack miss is reported as a figure and only a check that could not run fails.

Placed run
----------

The run used T8's top database (commit 7fab8d6) and P6's partition database
(160e8b6), on the scripts of commit 03ce9f9::

  scripts/flat_timing.sh /var/cache/menard-work/f1/placed2 --placed
  flat timing: func.SS exit 0, 202 s, 4.1 GB
  flat timing: func.FF exit 0, 222 s, 4.1 GB
  flat timing: scan_shift.SS exit 0, 206 s, 4.1 GB
  flat timing: scan_shift.FF exit 0, 230 s, 4.1 GB
  FLAT TIMING RAN CLEAN ON PLACED DATABASES: setup -31.4 ps (func.SS), hold 1.0 ps (func.FF) (development run, not a sign-off result)

The flat design holds 633,988 leaf cells, 75,592 in each partition, and
14,288 partition pins. Every loaded driver has parasitics, and no endpoint is
unconstrained. The 19 endpoints that ``check_timing`` lists are reset
synchronizer inputs whose only path starts at ``rst_n`` under
``set_max_delay``, and the session counts them apart.

=================  ========  ===========  ==========  =========  ================
session            WNS (ps)  TNS (ps)     endpoints   hold (ps)  boundary setup
=================  ========  ===========  ==========  =========  ================
func, SS           -31.4     -5,031.1     630         +40.9      -11.0
func, FF           +137.5    0            0           +1.0       +190.0
scan_shift, SS     +36.3     0            0           +40.9      +2,387.4
scan_shift, FF     +187.9    0            0           +1.0       +2,786.1
=================  ========  ===========  ==========  =========  ================

The worst path is the top's own, and flat timing gives it the figure of T8's
placement report, as it should with ideal clocks::

  -31.4 u_ring_node.g_power_sync[5].u_power_sync.data_in_reg/QN g_control[0].u_control.clocks_on_reg/D
  -21.3 u_codec0/_125611_/QN u_codec0/u_read_back.engine0_count[2]_reg/D

The partition paths repeat P6's -21.3 ps in all eight instances. The one
failing path across a boundary is partition 7's idle report into its control
block. The partition reaches its pin at 304 ps, inside its budget, and the top
then spends 591 ps on the clamp, the idle AND and eight repeaters across the
strip, against the 590 ps that the partition's SDC leaves it::

  -11.0 u_codec7 top u_codec7/idle_reg/QN g_control[7].u_control.idle_q_reg/D

FF hold of +1.0 ps is an SRAM write-data pin (``u_sram0.u_macro/wd_in[182]``)
at ideal clocks, before the partition's hold repair.

Faults found on the way
-----------------------

The first run failed in scan_shift with 74 unconstrained endpoints. The
session sets the SE pin of every clock gate that ``test_mode`` holds at 1 to
don't care, because OpenSTA otherwise drops the gate's rising arc, and those
pins then had no path at all. They are static in the mode, so the session now
leaves exactly those pins out of the count and reports how many it freed.
Writing the netlists with ``write_verilog -remove_cells`` for the masters
without signal pins replaced the first version's filtering of tap cells out
of the netlist text.

Bad input
---------

``tests/cases/flat_timing_stale.spef`` is a partition SPEF from another
netlist. Read in place of the partition's own, it must fail::

  FLAT_PARTITION_SPEF=tests/cases/flat_timing_stale.spef scripts/flat_timing.sh /var/cache/menard-work/f1/stale --placed
  flat timing: func.SS exit 0, 145 s, 2.8 GB
  flat timing: func.SS: 24 unexpected log lines, first: Warning 1650: tests/cases/flat_timing_stale.spef line 19, net _999001_ not found.
  flat timing: func.SS: unannotated loaded drivers '100'
  flat timing: func.SS: partially annotated drivers '14176'
  ...
  FLAT TIMING FAIL: setup -31.4 ps (func.SS), hold -5.9 ps (func.FF)

Every session failed the same three ways and the script exited 1. The first
attempt at this run was stopped by hand after five minutes in its first
session, which was walking the loads of every unannotated driver in the eight
partitions. The session now stops counting at 100, and each session of the
run above, on this record's commit, took under three minutes.

Not run
-------

The final mode has not run, because neither level has a sign-off run yet, so
no insertion or skew figure exists for the routed design. Its propagated
clocks were tried on the placed top with P6's partition after its clock tree
(4_cts). The session was killed by the kernel's out-of-memory handler at 9.2
GB while the SDC took its first clock arrivals, where the same design with
ideal clocks peaks at 4.1 GB. With clock reconvergence pessimism removal
turned off, in a copy of the session script that was not kept, the same
inputs ran to the end at 5.4 GB and gave every section of the report,
insertion included, so the cost is the timer's reconvergence bookkeeping. The
committed script keeps it on, as sign-off's timing does, so a final run
needs more than 9.2 GB free, and how much more was not measured. The figures of that copy, with an unbuffered top
clock, mean nothing and are not given.
