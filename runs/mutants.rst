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
