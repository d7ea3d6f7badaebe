S1: four-state power cycles in mid-traffic
==========================================

``scripts/sim_power_cycle.sh`` simulates `menard_top` with its eight
`menard_codec` partitions as gate netlists in Icarus. The partitions' flops,
clock gates and SRAM macros take models that lose their state while VDD_MC is
down, and every partition output is forced unknown for as long as the rail is
off. The list of forced outputs is read from the partition netlist (17 ports,
876 bits). A regulator model drives `vreg_mc_good` from `vreg_mc_en` and can
also lose the rail on its own. A controller and PHY model runs reads and
writes on all eight subchannels and checks every returned line and every DFI
write word.

The park sequence in the specification's Power intent section starts once the
controller has stopped traffic, so a power cycle can meet traffic in two ways,
and the simulation runs both:

* Supply loss. The regulator drops VDD_MC, and `vreg_mc_good` 50 ns later,
  while 96 lines are in flight and `vreg_mc_en` is high. The top runs on in RUN
  with its clamps open, because nothing in the design watches `vreg_mc_good`
  outside park and wake. The host then asserts `rst_n` and `ring_rst_n`, which
  puts the sequencer in POWER_ON and bypasses every ring segment (interface
  document, Resets), and the sequencer's wake brings the partitions back. This
  runs once with the reset while the rail is down and once after it has
  returned.
* Park with lines in flight. The controller stops presenting requests in the
  cycle in which it raises `ctl_park_req`, with reads and writes outstanding,
  and its line side then holds the returned lines for 150 cycles. The
  sequencer must stay in WAIT_IDLE until every read has returned and every
  issued write has both codewords on DFI, then park and drop `vreg_mc_en`.
  Filled slots that were never issued are given up, since the partitions keep
  nothing over a park.

After each power cycle the ring configures every partition again and a phase
of checked traffic follows. On every `clk` cycle once reset has acted, except
between a supply loss and the host's reset, every top control output
(`dfi_wrdata_en`, the four readies and valids, `ctl_parked`, `ctl_err_irq`,
`vreg_mc_en`, `ring_out`) and all 876 watched top control registers must be
known, and with VDD_MC down every clamp must be closed and every clamped top
output zero. The 1,074 top registers that hold only data and have no reset
(log entries, snapshots, error reports) are not watched.

Inputs
------

``make sim-power`` runs on the final netlists, ``build/menard_top/6_final.v``
and ``build/menard_codec/6_final.v``. Sign-off's netlists go in through
``--top`` and ``--partition``, and ``--placed`` writes both netlists from the
placed databases with ``write_verilog``. Taps, fill and decaps are dropped
before Icarus reads a netlist.

The partitions stay netlists rather than black boxes. While the rail is down
their outputs are forced, so their insides do not matter, but after the rail
returns the partition's own synchronous reset must bring every output register
to a known value before OPEN releases the clamps. A black box that drove zero
would hide a partition register without reset behind a ready or a ring output.
This costs memory: Icarus' compiler peaks at 5.7 GB and the simulation holds
3.0 GB, for about 11 minutes of wall time. A run stops 1,000 cycles after its
first failure, because on a broken netlist the waits for readies and lines
run to their limits and would take about an hour.

Runs
----

The placed databases were T8's top (commit 7fab8d6) and P6's partition
(160e8b6). The first run took the scripts of commit 77272cd on netlists written
from those databases with ``write_verilog``::

  FAIL 3. every clamp closed and every clamped top output zero on every clk cycle with VDD_MC down, outside the loss windows (0 passed, 1223 failed)
  FAIL 5. vreg_mc_en, vreg_mc_good, ctl_parked and the sequencer's wake as specified, every clamp open after wake (8 passed, 1 failed)
  FAIL 9. parked with VDD_MC down, every clamp closed and every clamp input unknown (0 passed, 1 failed)

None of these was a fault of the design. Scan insertion ends the top's nine
chains in top registers, so `scan_out` carries a top register and was wrongly
counted as a clamped output. Timing repair had swapped the AND inputs of five
clamps (``g_clamp[4].g_core[14]``, ``[18]`` to ``[20]`` and
``g_clamp[6].g_core[14]``), so the script, which took pin B as every clamp's
control, read five known controls as clamp data and three data bits as closed
controls. The script now takes each clamp's data pin to be the one on a
partition output and fails on a clamp with no such pin or with two, and
`scan_out` has left the list.

The scripts of commit 7836b2c then passed on the same databases::

  scripts/sim_power_cycle.sh --placed --work /var/cache/menard-work/h25/final
  watching 876 top control registers and 7008 clamp controls (5 with swapped inputs); 1074 top data registers not watched
  forcing 17 outputs (876 bits) of each of 8 partitions unknown while VDD_MC is down
  1119.3 ns: loss with reset while down: VDD_MC lost with 96 lines in flight
  2455.0 ns: loss with reset after return: VDD_MC lost with 96 lines in flight
  4105.6 ns: park requested with 48 reads and 8 writes in flight
  4298.9 ns: vreg_mc_en low
  4298.9 ns: park with lines in flight: 96 read lines and 192 DFI write words checked
  sim_power_cycle: PASS

The park request stayed in WAIT_IDLE for the 150 cycles in which the line side
held its lines, and `vreg_mc_en` fell 193 ns after the request with nothing
left in flight. Every top control output and watched register was known on all
5,546 sampled cycles, and all 7,008 clamps were closed with zero at every
clamped output on the 1,223 cycles with VDD_MC down outside the loss windows.
240 of the unwatched data registers were still unknown at the end, the first of
them ``u_error_log.snapshot_dropped[0]_reg``, which only a log freeze loads.

============================  ========  ==========  ==========  ==========  ==========
check                         before    after       no reset    clamp open  samples
============================  ========  ==========  ==========  ==========  ==========
1. control outputs known      pass      pass        fail        fail        every cycle
2. control registers known    pass      pass        fail        pass        every cycle
3. clamps closed, outputs 0   fail      pass        fail        fail        VDD_MC down
4. loss injected              pass      pass        pass        pass        each loss
5. sequencer and wake         fail      pass        pass        pass        each step
6. configuration              pass      pass        pass        pass        each wake
7. read lines                 pass      pass        not run     not run     every line
8. DFI write words            pass      pass        not run     not run     every word
9. park                       fail      pass        not run     not run     each park
verdict                       FAIL      PASS        FAIL        FAIL
============================  ========  ==========  ==========  ==========  ==========

"Before" is the old scripts with their own park check, which ran without
traffic. "Not run" means the run stopped before the check's first sample, and
the script counts that as a failure.

The check was then run on two broken copies of the placed top netlist, made
with ``tests/cases/power_cycle_reconnect.awk``. In the first, the D pin of
partition 2's clamp control register (``g_control[2].u_control.clamp_open_reg``)
takes the register's own output, so that reset never reaches it. In the second,
the control pin of the clamp on ``line2_rd_valid`` (``g_clamp[2].g_core[536]``)
is tied high, so that clamp is always open.

Both failed in the first cycle that the checks sample, at 60 ns during
power-up with VDD_MC still down, and stopped at 998 ns::

  work=/var/cache/menard-work/h25
  awk -v instance='g_control[2].u_control.clamp_open_reg' -v pin=D -v net=.QN \
    -f tests/cases/power_cycle_reconnect.awk $work/placed/menard_top.v > $work/bad/unreset_top.v
  awk -v instance='g_clamp[2].g_core[536].u_clamp.u_clamp' -v pin=B -v net="1'b1" \
    -f tests/cases/power_cycle_reconnect.awk $work/placed/menard_top.v > $work/bad/open_top.v
  scripts/sim_power_cycle.sh --top $work/bad/unreset_top.v --partition $work/placed/menard_codec.v \
    --work $work/bad_unreset

  top: /var/cache/menard-work/h25/bad/unreset_top.v
  FAIL  60.0 ns: power-up, VDD_MC down: control outputs 00000x0000000x0000000x0000000x0000000x000x100000000
  FAIL  60.0 ns: power-up, VDD_MC down: 127 registers unknown, first ctl_err_irq_reg/QN
  FAIL  60.0 ns: power-up, VDD_MC down: 0 clamps open, clamped outputs not zero: dfi2_wrdata dfi2_wrdata_en line2_rd_req_ready line2_rd_valid line2_rd_data line2_rd_tag line2_rd_poison line2_wr_ready line2_wr_issue_ready
  sim_power_cycle: FAIL

  top: /var/cache/menard-work/h25/bad/open_top.v
  FAIL  60.0 ns: power-up, VDD_MC down: control outputs 000000000000000000000x00000000000000000000100000000
  FAIL  60.0 ns: power-up, VDD_MC down: 1 clamps open, clamped outputs not zero: line2_rd_valid
  sim_power_cycle: FAIL

With the unknown clamp control, the unknown partition outputs pass the clamps
into the error log, which is why 127 top registers follow.

Not checked
-----------

* The final netlists do not exist yet: the top's clock tree, routing and GDS
  have not run, and partition detailed routing has not converged. Every figure
  here is from placed netlists without clock trees, and ``make sim-power`` has
  not run.
* The simulation has no delays. Registers update 10 ps after their clock edge,
  and no timing across the power cycle is checked.
* While VDD_MC is down only the partitions' outputs and state are unknown.
  Their combinational cells still compute on unknown values, which is harmless
  here because every output is forced.
* The interface document does not say what the host must do when VDD_MC is
  lost outside park. The simulation assumes both resets. By the interface
  document's reset table, with `rst_n` alone the ring segments stay switched
  in and the partitions' ring registers are never reset. That case was not
  simulated.
* Between a supply loss and the host's reset the top's outputs are unknown, and
  the check skips that window.
* Scan shift and test mode are not exercised, and the ring carries only the
  configuration packets, no background traffic, during the power cycles.
