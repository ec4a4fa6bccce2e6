Input port registers of the partition
=====================================

The top's sign-off missed setup by 68.6 ps at the slow corner on 1,457 endpoints that start at the
partitions' ``dm_`` inputs (TNS -26.7 ns, listed in ``signoff/pending``). In the partition,
``dm_valid`` went through the push term into the enables of the input queue's two clock gates, the
queue count and the wake register. Those gates see the clock ahead of their flops, so these were
the tightest paths of the port. The new check of the synthesized netlist reads them at the RTL
before the change (commit 0d7abf3, ``make THREADS=2 synth-channel``, then
``make check-port-registers``)::

  dm_valid reaches flop u_input.queue_count[1]$_DFF_P_/D through 3 cells
  dm_valid reaches clock gate pin u_input.u_head_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) through 3 cells
  dm_valid reaches clock gate pin u_input.u_skid_gate.u_cell/ENA (ICGx1_ASAP7_75t_R) through 3 cells
  dm_valid reaches flop wake_q$_DFF_P_/D through 3 cells
  FAIL  90 input ports reach 180 flops through at most 3 cells (limit 2), one port each, 4 faults

Fix
---

The input queue was changed so that every ``dm_`` input lands in a flop at the pin (commit
72d950c):

- The head register loads whenever it is free and ``dm_ready`` is high, and the skid register
  whenever the head stays and ``dm_ready`` is high. Both enables come from registered state and the
  pop. The head takes the skid register or the pin, selected by the skid valid flop.
- The head and skid valid bits are plain flops, each with ``dm_valid`` behind one select.
- ``dm_ready`` keeps its timing. Only where the head stays and the skid is empty does ``dm_valid``
  pick the next value, through one select.
- The root gate opens on the head valid flop as well as on the wake register, so the gearbox takes a
  beat in its first cycle at the head without a wake term from the pin.

No cycle is added, and the ports behave as before. The idle head register now loads on every cycle
while ``dm_ready`` is high, since no registered state tells that a beat is arriving. That adds its
89 flops and gate to the idle clock load of each partition, which the next layout run's idle power
will show.

Synthesis leaves three of the selects in two cells, the select and its consensus term, for
``head_header``, ``head_valid`` and ``ready_q``. The selects and hold values are kept nets, without
which the queue logic moved in behind ``dm_valid`` and ``ready_q`` sat three cells from the pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (0d7abf3)
     - After (72d950c)
   * - Cells, synthesis
     - 29,105
     - 29,755
   * - Registers
     - 11,332
     - 11,332
   * - Area, synthesis
     - 16,311.2 um2
     - 16,330.7 um2
   * - Synthesis estimate of the clock
     - met by 1 ps
     - met by 4 ps
   * - ``check-port-registers``
     - FAIL, 4 faults
     - PASS, 181 flops, at most 2 cells
   * - First-word latency (bench, ``test=latency``)
     - 12 cycles
     - 12 cycles

The cell count moved more than the queue does, because synthesis mapped other logic differently. The
registers are the same in number, with the two valid flops in place of the queue count.

On the RTL after the change, ``signoff run signoff/dint_channel.toml --only lock,design,bench,mutants,coverage -j 2``
passed every bench run, caught 26 of 30 mutants and 18 of 20 control mutants, and covered 802 of
802 lines and 325 of 325 branches. The top's bench passed its 16 items. Both runs failed ``lock``
only, since the locked limits file of the partition differs from the lock in this checkout.

Not run: the layouts of both levels and their sign-off, so the top's setup on the ``dm_`` inputs and
the idle power are still to be read. The hold padding of the ``dm_`` inputs (40 ps, from the
partition's constraints) is unchanged.
