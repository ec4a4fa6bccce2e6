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

The survivors left change no port, and are listed with the reason:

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

The whole sign-off runs of build 0d7abf3 gave the same counts: the partition 26 of 30 and 18 of
20, the top 28 of 30 (one more proved equivalent) and 14 of 20.

Survivors of the frozen RTL
---------------------------

The check ran again on commit 0d7abf3, with ``signoff run signoff/dint_channel.toml --only
lock,design,bench,mutants -j 2`` and the same for ``signoff/dint_top.toml``, each with its own
``--out``. The draw was the one of build 0d7abf3. The run after the new case is commit bc8ac4b
with ``--only lock,design,bench,mutants,coverage -j 2``. Both runs fail ``lock`` only, because the
locked partition limits have gained a die-area goal that signoff/dint_channel.limits.toml does not
have yet.

.. list-table::
   :header-rows: 1

   * - Level and commit
     - General
     - Control
     - Survivors
   * - Partition, 0d7abf3
     - 26 of 30
     - 18 of 20
     - 0, 9, 10, 19 and 93, 106
   * - Partition, bc8ac4b
     - 26 of 30
     - 18 of 20
     - the same
   * - Top, 0d7abf3
     - 28 of 30 (one proved equivalent)
     - 14 of 20
     - 7, 27 and 93, 97, 98, 99, 104, 107
   * - Top, bc8ac4b
     - 28 of 30 (one proved equivalent)
     - 14 of 20
     - the same

No new case kills a survivor. Each one changes no port, or changes one only in a state that the
design never reaches, as listed below. The exception is 97 at the top, which needs 2^30 events.

To check the reachability arguments, a copy of the RTL outside the repository was built with counters
in the bank writers, the gearbox and the reader, and the twelve runs of commit bc8ac4b ran on it, with
the new case swept over header distances of 0 to 9 cycles (stops occur at 0 to 3). The copy is not
kept, and the bench itself reads only ports.

.. list-table::
   :header-rows: 1

   * - Condition, summed over all channels and runs
     - Count
   * - Cycles with two groups waiting for bank 0
     - 1,541
   * - Cycles with two groups waiting for bank 1
     - 0
   * - Writes stopped by a discard, banks 0 and 1
     - 26 and 38
   * - Stopped writes while another group waits for the bank
     - 0
   * - Cycles with a bank writer busy and no closed group in its bank, outside a stop
     - 0
   * - Beats that end exactly on a group boundary inside a part
     - 1,900
   * - Of those, followed by a beat while the next buffer still holds an unwritten group
     - 0
   * - Cycles with words in the reader's pipeline, the reader idle and ``cw_valid`` low
     - 0

Partition survivors:

- 0 and 10 make a stop (``abort``) or a reset of bank 1's writer load the start value of slice 1 or 2
  of buffer 2 instead of zero. That select then adds word 1 of buffer 2 to the first word of the
  next write. It is set only when buffer 2 holds a closed odd group of the other slot at the stop. A
  stop ends a write of the open codeword. The other slot's groups are older, and the age pick writes
  them first, or younger, and a younger codeword can't close a group before the discard that starts
  it. A reset lasts 32 cycles, and its last edges see no closed group. The counters above saw no such
  stop.
- 9 holds the root clock gate open while the channel is idle. That costs idle power. The extra edges
  reach only idle units, whose valid flags then load zero, so no port changes.
- 19 sets bit 0 of the bank writer's one-hot ``word`` register. That bit takes four shifts to reach
  bit 4, which ends the write, and a write has only four, so ``last`` keeps its cycle. It is the
  same class as 107 at the top.
- 93 marks the group after a beat that ends exactly on a group boundary as started. ``started`` is
  read only by the staging-room check and the age pointer, and both differ only while the next buffer
  still holds its unwritten group from two groups earlier. A full group of 360 positions, at least 26
  beats, lies between, and a bank finishes a group in at most about 15 cycles, because the reader holds
  a bank for at most five cycles in a row.
- 106 sets the gearbox's ``info_end_valid`` for the two gated edges after a reset. It writes a slot
  record that every later codeword writes again before its commit, and the first header after a
  reset is allocated on the third edge at the earliest.

Top survivors: 7 (a lane gate's reset term), 27 (``busy_writing`` in the write-data gate enable,
which a busy writer's own closed group always keeps open), 93 (``staged_valid`` after a reset, as 106
above), 97 (bit 30 of a counter, 2^30 events), 98 (``load_head`` on a queue that becomes empty),
99 (the reader's credit compare, which keeps the root gate open while idle and would close it only
with words in the reader's pipeline and ``cw_valid`` low, which never occurs), 104 (bank 1's age
pick, with no second group ever waiting there) and 107, for the reasons above.

The new case of ``test=errors`` ends an open codeword with a header 0 to 4 cycles after the beat that
completed its group 1, on every channel. The discard then stops bank 1's write of that group before
each of words 1 to 4 in turn, and the next codeword's group 1 is the next write of that bank. Before
it, only the resets run stopped a bank 1 write (6 times). It adds 3,337 cycles, and the twelve runs
now simulate 177,164 cycles, in 26.1 s (partition) and 31.8 s (top) of simulator time in the checks,
against the limit of 40 s.

The checks of commit bc8ac4b with coverage took 13 min 8 s at the partition and 53 min 36 s at the
top, at ``-j 2``. The top's mutant check alone took 3,213 s. Coverage is 100% of lines and branches at
both levels (802 and 321 at the partition, 1,057 and 397 at the top).

The control bar at the top is met at exactly 14 of 20, and six of its survivors can't be caught by
any stimulus, so a change that moves the draw can leave it one short.

With the crossbar of first stages A0 and A1 and the three-entry stage B, and the bench cases of the
crossbar review, the sign-off runs of build 5acdb6a and of release 1.0 read 26 of 30 and 18 of 20 at the partition,
and 27 of 30 (one more proved equivalent) and 14 of 20 at the top. The top's new general survivor is
``grant_valid`` stuck at 1 in ``grant_valid & grant_port[p]`` at stage A0: the arbiter raises a port's
grant only with ``grant_valid``, so the term changes nothing that the ports can show. On the crossbar's
own branch, before those cases, the top's draw held 13 of 20 control mutants; the survivors there were
partition mutants and the long counter bit, not the crossbar's.
