Mutants of the top-level bench
==============================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the
twelve bench runs must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - Bench
     - General
     - Control
     - Runs, total time
   * - First bench
     - 24 of 30
     - 12 of 20
     - 15 to 21 s
   * - Extended bench
     - 28 of 30
     - 14 of 20
     - 27 to 38 s
   * - Extended bench, RTL after the partition's timing work
     - 28 of 30
     - 12 of 20
     - 54 s in the check
   * - Directed cases of the changed plan's review, shared capture register
     - 28 of 30
     - 13 of 20
     - 47 to 59 s on a loaded machine
   * - RTL after the freeze's two changes (stage B load select, assertion guards)
     - 28 of 30
     - 14 of 20
     - 1,671 s for the whole check

The first run left 14 survivors. Nine were made to fail by new stimulus written from the
specification: short codewords that end in every lane residue on all channels (gearbox and
first-word path), a one-bit codeword committed just as the reader starts (slot order), a core reset
while every channel holds codewords (reset pipeline), a sweep of every profile-mask bit of every
channel (configuration relay) and a counter driven past 65,535 (carry into the upper half).

The survivors left change no port, and we list them with the reason:

- a lane clock gate's reset term, for a lane register that has no reset and is rewritten before it
  is read or sits in a restored position;
- the gearbox's ``staged_valid`` reset value, cleared when the slot is next allocated;
- the input queue's ``load_head`` on an empty queue;
- the readout credit compare, which only keeps the clock running while idle;
- ``allocate_parity_empty``, whose slot field is overwritten before commit;
- bit 30 of a counter, which needs 2^30 events.

Control mutants were caught at exactly the bar (14 of 20), and the run on the RTL after the
partition's timing work drew new mutants there: 12 of 20, below the bar. Three of the new survivors
(the stage's discard of a staged group, the bank writer's age pick, the first-word select) need
directed cases that are not written yet; the rest change no port. The miss stands in
signoff/pending. The check at the partition level (its modules only, the same bench) passes.

The directed cases added next (a disable of every channel while a cut codeword waits, with the cut
group in each staging buffer in turn) catch the stage-discard mutant, 101, which was stuck on buffer
1 of channel 4 only. The partition then gives 26 of 30 and 18 of 20, the top 28 of 30 and 13 of 20.
Of the seven control survivors at the top:

- 104 inverts bit 0 of the bank writer's one-hot ``word`` register, which is always zero. Inverting
  it never moves bit 4, so ``last`` keeps its timing and no port changes; the proof stopped undecided.
- 102 changes bank 1's age pick between two waiting groups. Odd groups close at least 26 beats apart
  and the reader holds a bank for at most five cycles in a row, so bank 1 never has two groups
  waiting: a monitor over all runs, and the random run with seeds 3 and 4, counted 130 write starts
  with two waiting groups in bank 0 and none in bank 1.
- 92, 95, 96, 97 and 107 change no port or need 2^30 events, as listed above.

No further bench case can reach them, so the control bar stayed missed at 13 of 20.

The two RTL changes after the freeze changed the draw. The check of build/so/top_mut then caught 28
of 30 and 14 of 20, which meets both bars, and the pending row for the control bar was dropped. Its
control survivors are again a lane gate's reset term, the gearbox's ``staged_valid`` reset value,
bit 30 of a counter, the input queue's ``load_head``, the readout credit compare, bank 1's age pick
(104) and bit 0 of the bank writer's ``word`` register (107), for the reasons above.

The whole sign-off runs of the README's build give the same counts: the partition 26 of 30 and 18 of
20, the top 28 of 30 (one more proved equivalent) and 14 of 20.
