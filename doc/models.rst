Bin list models
===============

The bin lists are the protocol state of the block: the bin table entries, the
free map and the records with their next pointers. Two Murphi models check
them before the writer and dispatcher RTL is written. The first checks the
messages between the writer, the bin table, the free map and the dispatcher.
The second checks the L/M/W bin table pipeline cycle by cycle. Both run at the
smallest size at which requests collide, two bins and four record slots.

You run both with ``make model``, which calls ``model/murphi/run_models.sh``.
The script builds every model and every fault variant with rumur, compiles the
verifiers, runs each with a limit of five minutes and at most four threads,
prints each counterexample and a summary, and exits nonzero when the design as
planned fails or when a fault variant does not give a counterexample. Scratch
files go to ``build/murphi`` (``MODEL_BUILD`` overrides it).

Message model
-------------

``model/murphi/ecr_list_messages.m`` models each unit as a set of rules that
take one message at a time from a channel. The messages are appends (writer to
bin table), takes and take results (dispatcher and bin table), slot grants
(free map to bin table), record reads and record data (dispatcher and record
store) and frees (dispatcher to free map). The bin table writes a record in the
same step as the entry, so a record write is not a message.

Every slot carries a checker state (free, granted, list tail, list record,
taken record, taken tail, read). Each message names the states in which it may
arrive, and any other arrival is an error. The model also checks that a replayed
record is the next one appended to its bin (each append carries a sequence
number modulo 4 for its bin), that the free map holds exactly the free slots,
that every record slot of a list holds a record, and that the store can drain
from every state (a liveness property: all slots free again).

Pipeline model
--------------

``model/murphi/ecr_table_pipeline.m`` has one rule, one clock cycle. It holds
every table of the list unit group.

.. list-table:: State of the pipeline model
   :header-rows: 1
   :widths: 30 70

   * - State
     - Content
   * - bin table
     - head, tail and count of bins 0 and 1, bin b in bank b
   * - stages L, M, W
     - one set a bank, for two banks: operation, bin, read or merged entry,
       record slot and next pointer
   * - landed write
     - the entry that each bank wrote at the last edge
   * - free map, ready slots
     - four map bits and the allocator's two ready slots
   * - record store
     - bin, sequence number and next pointer of each written slot
   * - dispatcher
     - one command, a queue of two take results, the walk register

Inputs change at each edge: the writer may offer an append to either bin, and
the command register may load a replay of either bin. An offer stays until it
is taken, as on a valid/ready port. Only the plan's stalls and bypasses are in
the model:

* A take wins stage L of its bank over an append.
* An append enters L only when the free count (map and ready slots) is at
  least two more than two for each append in L and M. In M it takes two ready
  slots for an empty bin and one for an open bin.
* The walk reads one record a cycle. When its store bank is the bank of an
  append's record write in W, the read wins and every bank's L, M and W hold.
* While held, M keeps its merged entry and merges the W entry again.
* M merges from its read, then from the landed write, then from W, newest
  last. Slots leave the ready registers only in the cycle that M advances.
* A take of an empty bin sends nothing and frees nothing. A walk frees each
  slot it reads and, with its last read, the tail.

The checks are these:

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - every slot is in the map, in a ready register or in exactly one list
       (a bin's newest entry, a queued take result or the rest of the walk),
       and no slot is freed while free or ready
   * - data and order
     - every record the walk reads was written and is the next sequence number
       appended to its bin
   * - slots
     - an append in M finds its ready slots, and no two appends take them in
       one cycle
   * - resources
     - at most one take result and one record write a store bank each cycle
   * - deadlock
     - no state in which the only successor is the state itself (rumur's
       stuttering check), and from every state the store can drain to all
       slots free with an idle walk (liveness)

The liveness run is cut down, because rumur's liveness pass over the full
space takes longer than five minutes. It runs with one sequence number
(``SEQS=1``), so the data and order check is empty there. Drain does not
depend on the record contents, so the run still covers every control state.

Decisions in the models
-----------------------

The specification must state the following, which the plan leaves open.

.. list-table:: Decisions
   :header-rows: 1
   :widths: 5 95

   * - 1
     - M bypasses from two writes: the entry in W, which lands at the end of
       this cycle, and the entry that landed at the edge at which M's own read
       took place. The regfile returns the old word for that read, so the
       second bypass is a register that holds the last write for one cycle.
       The plan's "the write that lands this cycle" reads as the W entry alone.
   * - 2
     - L reads the bin table only at the edge at which it advances to M. While
       the pipeline holds, the read is not enabled.
   * - 3
     - The free count for the slot check is the map plus the ready registers,
       all registered. Freed slots reach the map at the edge of the free and
       the allocator sees them from the next cycle.
   * - 4
     - An append in M that lacks a ready slot has no stall in the plan, so the
       model treats it as an error. The reservation rule guarantees the slots.
   * - 5
     - A take result enters the taken queue at the edge at which its take
       leaves M, and a take enters L only when the queue has room for it and
       for the takes in L and M. The queue takes one result a cycle.
   * - 6
     - A take wins L only in its own bank. An append to another bank enters in
       the same cycle.
   * - 7
     - The walk frees the tail at the edge of its last read, which gives two
       frees in that cycle.

The models leave out the following.

* The record store has two banks (slot bit 0) instead of four. With four
  banks and four slots each slot has a bank of its own, so a record read never
  meets a record write and no hold occurs.
* Two of the four bin table banks, with one bin each. Two bins in one 64-bit
  word and the masked write are not modeled.
* The taken queue holds two results instead of four, and the command queue one
  command.
* Tiles, credits, retirement, completions, error commands, the table clear,
  resets and configuration.

Results
-------

The times below are from one run of ``run_models.sh`` with four threads for
the design as planned and one thread for the fault variants, so that their
traces are the shortest.

.. list-table:: Runs
   :header-rows: 1
   :widths: 30 20 12 14 10 14

   * - Case
     - Setting
     - Expected
     - States
     - Seconds
     - Result
   * - message model
     - ``VARIANT=0``
     - pass
     - 10,922,544
     - 109
     - pass
   * - message model, R3
     - ``VARIANT=3``
     - fail
     - 258
     - 0
     - counterexample
   * - pipeline model
     - ``VARIANT=0``
     - pass
     - 2,278,513
     - 64
     - pass
   * - pipeline model, drain
     - ``VARIANT=0 SEQS=1 CHECK_DRAIN=1``
     - pass
     - 142,408
     - 18
     - pass
   * - pipeline model, R1
     - ``VARIANT=1``
     - fail
     - 12,664
     - 0
     - counterexample
   * - pipeline model, R2
     - ``VARIANT=2``
     - fail
     - 17,956
     - 2
     - counterexample
   * - pipeline model, R3
     - ``VARIANT=3``
     - fail
     - 2,008
     - 0
     - counterexample
   * - pipeline model, per-bank hold
     - ``VARIANT=4``
     - fail
     - 23,104
     - 2
     - counterexample

The design as planned passes every check in both models. The whole script
takes about four minutes on one machine.

Counterexamples
---------------

Cycles count edges from the end of reset with an empty store. "Append bin b"
is an append transfer at that edge, "replay b" the take of a replay command
for bin b. Bins 0 and 1 lie in bin table banks 0 and 1. Slots are allocated
lowest first, and slots 0 and 2 share a store bank in the model. Each sequence
is a test for the testbench, at the block's own slot numbers, with the bins
chosen in two banks.

R1, slot check ahead of L
  Edges 2, 3 and 4: append bin 0, append bin 0, append bin 1. The first append
  takes slots 0 and 1 in M at edge 3. The third append is checked at edge 4
  against two free slots (2 and 3) while the second, still in M, has not taken
  slot 2. It reaches M with slot 3 alone. Replays of the empty bin 1 at edges
  2 and 3 in the trace do not matter.

R2, hold that drops the merged entry
  Edge 2: append bin 0 (slots 0 and 1). Edge 3: replay 0. Edge 4: append bin 1
  (slots 2 and 3). Edge 5: replay 0 again. In the next cycle the walk reads
  slot 0 while bank 1's W writes slot 2 in the same store bank, so every bank
  holds. The second take of bin 0 is in M with the old entry and the landed
  clear of the first take. It drops the merged entry and, one cycle later with
  no write landing, rebuilds from the old entry. It returns bin 0's record a
  second time after the walk has freed its slots. The review's case, an append
  lost in place of a clear, is the same fault with an append landing.

R3, empty take frees slot 0
  Edge 2: replay 0 of a bin that was never written. The take finds count 0 and
  the walk frees the tail field, slot 0, which is a ready slot of the
  allocator. In the message model the free of slot 0 reaches the free map
  while slot 0 is granted to the bin table.

Per-bank hold with one allocator
  Edge 2: append bin 0 (slots 0 and 1) and replay 1. Edge 3: replay 0.
  Edge 4: append bin 0 (slots 2 and 3). At edge 6 replay 0 enters L while the
  walk reads slot 0 and bank 0's W writes slot 2, so bank 0 alone holds. At
  edge 7 replay 1 enters bank 1's L. Both takes enter M at edge 8 and deliver
  their take results in one cycle, into a queue that takes one a cycle. A
  separate run at six slots with replays of bin 0 only gave two record writes
  on one store bank in one cycle, when bank 0's W is held and bank 1's W
  arrives. Both come from the lost spacing of one operation a cycle. The
  review's form of the fault, two M stages taking the same two ready slots,
  needs more free slots than four and was not reproduced. The model checks
  for it (two appends take the same ready slots).
