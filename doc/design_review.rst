Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second review worked the binning and replay
protocol through in the same way (cases S1 to S5). Changes to the
architecture after release 1.1 are listed in the same form, from row A1.
The cases E1 to E5 were found by working the clear-on-snapshot change of
release 1.3 through the release 1.2 RTL and layout before the change was
made.
Every fix below is in the plan, in *Coverage recorder interface* or in
*Coverage recorder specification*. A row is closed when the test or run that
covers it passes.

Bench runs are named by their ``+test`` argument. Model runs are described in
*Protocol models*. Layout checks are the floorplan check in CI and the first
placements.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 29 8 26 24 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The check for two free slots ran ahead of L but slots left the map in
       M. Two appends to new bins pass the check one cycle apart with two
       slots free, and the second reaches M with one slot or none. It takes a
       slot of another list, or stalls in M and blocks the take that would
       free slots.
     - critical
     - Reserve two slots at entry to L from a free count that excludes the
       reservations in L and M. M returns one when the bin was open. The
       allocator offers two ready slots a cycle.
     - Pipeline model with the fix removed. ``+test=store_full`` at two,
       three and four free slots while replay drains.
     - closed
   * - R2
     - A hold lost the landed-write bypass. A take reads a bin at the edge
       where an append to it writes. The pipeline then holds for a store bank
       conflict, and after the hold the take rebuilds the bin from its stale
       read. The walk misses the record and the reserved slot leaks.
     - critical
     - While the pipeline holds, M keeps its merged entry and goes on merging
       from W. Slots leave the allocator only when M advances.
     - Pipeline model with the W hold. ``+test=collisions`` with walk reads
       and appends on one store bank and same-bin appends and takes on
       consecutive cycles.
     - closed
   * - R3
     - A take of an empty bin freed slot 0, the cleared tail field. Slot 0 is
       usually a live head, so a later append overwrites another bin's record.
     - major
     - A take that finds a count of 0 sends nothing and frees nothing.
     - Both protocol models. ``+test=empty_replays`` with a never-written bin
       and one bin replayed twice back to back.
     - closed
   * - R4
     - The record store did not fit the hub. Four back-to-back pairs had
       eight pin edges for six columns, the end macros faced tiles that the
       top can reach only on M7, and 10 um columns left no room for taps.
     - critical
     - Four face-to-face pairs, each facing its own logic column of at least
       10 um, with taps placed by script. The die grows to about 650 x 130 um.
     - Floorplan check (macro orientation, pin sides, keep-outs, tap
       distance) and the routed top's sign-off placement check, both
       passed in run ``013-top-signoff``.
     - closed
   * - R5
     - The top's estimate left out about 8,400 hold buffers on the 1,680
       macro inputs and undercounted the free map.
     - major
     - Balance the SRAM clock pins to arrive no later than their driving
       registers and report hold buffers at each macro. Estimate the top at
       about 22,000 cells and correct it from the first synthesis.
     - Cell count of the first synthesis by unit and hold buffer count after
       the first clock tree. On the final outline every SRAM is clocked ahead
       of its earliest driving register, and the macros' inputs take 42 hold
       buffers after global route and 3 more in the ECO (*Floorplan*, Clocks;
       run ``014-outline``).
     - closed
   * - R6
     - The hub's 46 mW of SRAM power under about four bumps a rail gives 1.8%
       to 3.6% drop at full load, against a top share of 1.8%.
     - major
     - Share the drop as 0.4% in a tile and 2.0% at the top. Estimate the
       drop on the first floorplan and size the M8 and M9 straps over the
       hub from it.
     - Early IR estimate on the first top floorplan, the top's IR check
       (1.67% on VSS in run ``015-signoff``) and the summed-drop script.
     - closed
   * - R7
     - A 32x32 triangle 16 pixels into a bin gives the slice one record of
       2x2 stamps and at most 256 pixel tests a cycle. At eight stamps a
       record every change of bin must hide its take.
     - major
     - Take the next bin during the current walk. Primitives that straddle
       bin edges get no fix, because the walk sends one record a cycle
       (*Coverage recorder specification*, Throughput), so the target is
       missed for them.
     - In ``make rate-bench``, ``+test=straddle`` gives 196 pixel tests a
       cycle for such triangles. ``+test=workload``, ``+test=aligned`` and
       ``+test=small_bins`` give 512 with records of 16 and 8 stamps.
     - missed
   * - R8
     - A core reset alone after an even number of configuration transfers
       left both toggles at 0. The core saw no change and binned with the
       reset grid while APB read back the programmed one.
     - major
     - Restart both ends of each handshake from a known phase on either
       reset, and take the configuration again before the first transfer.
     - ``+test=core_reset`` and ``+test=apb_reset`` after even and odd
       numbers of writes, in mid-traffic, with an access in the first cycle
       after the reset.
     - closed
   * - R9
     - The tile clock gates were closed during reset, so tile flops saw no
       edge, ``cov_valid`` stayed unknown and a busy tile sent stale coverage
       after a reset in mid-traffic.
     - major
     - Open each tile's clock gate while its reset is asserted.
     - Four-state simulation with no unknown control output after reset.
       ``+test=core_reset`` with every tile busy.
     - closed
   * - R10
     - The ready outputs stayed high for the synchronizer delay after
       ``core_rst_n`` fell, and the accepted transfers were lost. An APB write
       in the first cycle after ``apb_rst_n`` rose completed and was lost.
     - major
     - Hold ``apb_pready`` low until the synchronized APB reset releases.
       State the core's reset window and that a transfer in it is discarded.
     - ``+test=core_reset`` and ``+test=apb_reset`` with transfers offered
       across each reset's assertion and in the first cycle after it.
     - closed
   * - R11
     - With 8x4 stamps a bin has eight stamp rows, the box needs 10 bits and
       the record grows to 258 bits.
     - minor
     - Keep the box in 8x8 units at both stamp sizes.
     - Reference model at both stamp sizes. ``+test=edges`` at the stamp size
       chosen after trial synthesis.
     - closed
   * - R12
     - The kit's RAM model ORs writes into the old word and drives unknowns
       with ``ce_in`` low, and its regfile model has one port and no mask. The
       bin table would never clear.
     - minor
     - Use the project's own models of both macros behind the wrappers.
     - Bench runs on RTL and on netlists, and the sign-off macro check,
       both passed in run ``013-top-signoff``.
     - closed
   * - S1
     - Two banks take the same slots. One bank holds for a cycle on a store
       conflict while another advances, and both had been offered the same
       two ready slots, so two lists own one slot.
     - critical
     - A record store conflict holds every bank's pipeline for that cycle.
     - Pipeline model with holds per bank. ``+test=collisions``.
     - closed
   * - S2
     - A replay can overtake accepted primitives. A command that arrives while
       a primitive is still being visited finds its bin without the record,
       and nothing tells fragment distribution to wait.
     - major
     - Add ``replay_binned``, and replay a bin for the last time in a frame
       only after it is high.
     - Message model. ``+test=random`` with replays during binning.
     - closed
   * - S3
     - A full store hangs the slice. Appends wait for slots that only replay
       frees, and fragment distribution is never told to replay before
       binning ends.
     - critical
     - Add ``replay_store_full`` and the rule that you replay bins while it
       is high. Appends wait ahead of L, so takes keep running.
     - Message model (deadlock). ``+test=store_full``.
     - closed
   * - S4
     - Fragment distribution cannot tell when a bin's replay has finished,
       so it cannot reuse the bin or close a frame.
     - major
     - Add the completion port ``replay_done_*``, one transfer for each
       command after its last stamp, in command order, empty and error
       commands included.
     - ``+test=random``, ``+test=empty_replays`` and ``+test=latency``.
     - closed
   * - S5
     - Bins of one record run at half the pixel rate. Each bin needs a take
       and two frees (its record and its tail), and one take every two cycles
       with one free a cycle sends a record every other cycle.
     - major
     - Take bins at one a cycle into a queue of four taken bins, and let the
       free map take two frees a cycle.
     - ``+test=small_bins`` with bins of one 8-stamp record, which prints the
       rate.
     - closed
   * - A1
     - The tile port is narrowed from 256 to 225 bits, and the top no longer
       sends the next pointer or C' bits 6 to 0. A tile that needs a dropped
       bit computes wrong masks and reports nothing. Examples are a tile
       variant that samples at offsets that are not multiples of 128, which
       needs C' bits 6 to 0, and one that walks the next pointer.
     - minor
     - None in the design. The drop is tied to the sampling grid, on which
       every pixel offset within a bin is a multiple of 128, and the
       specification now says so and names the bits that each such variant
       would need.
     - The top's bench on RTL and on netlists, both equivalence proofs,
       coverage and mutants, run again on the narrowed port. The tile's
       structure check runs with no unread input allowed.
     - closed (``022-signoff``)
   * - E1
     - An APB reset makes a hidden copy. The reset returns
       ``snapshot_request`` to 0 while the core's ``snapshot_acknowledge``
       keeps its phase. After an odd number of snapshots the core sees a new
       request and copies. With clear on snapshot held in the core, every
       counter restarts and the APB side never loads the copy, so the events
       since the last snapshot reach no reading. A snapshot in flight when
       the reset falls loses its events the same way.
     - major
     - An APB reset leaves both request toggles, and a wanted or awaited
       snapshot, as they stand while the core runs. A pending snapshot
       completes and loads after the reset. Only a core reset returns the
       toggles to 0.
     - ``+test=apb_reset_parity`` in the snapshot bench, after an odd and an
       even number of snapshots and with one in flight.
     - closed (``027-eco1``)
   * - E2
     - The first snapshot after a core reset. With ``CONTROL`` 0x7 landed, a
       core reset and a ``SNAPSHOT`` write in the first APB cycle after it,
       the set and the snapshot start at one ``apb_clk`` edge. The copy can
       then fall at the core edge at which the core takes its set, with the
       bit still at its reset value 0. The first reading holds the 128 cycles
       of the clear and the second holds them again.
     - major
     - A snapshot starts only while the core holds a set (``STATUS[2]``)
       and no set is on its way, so the copy comes after the core has taken
       its set.
     - ``+test=core_reset_first_cycle`` in the snapshot bench, with no traffic
       after the reset.
     - closed (``027-eco1``)
   * - E3
     - A ``SNAPSHOT`` write while one is pending. Release 1.2 takes one more
       snapshot after the pending one. With clear on snapshot, copy A
       restarts the counters, copy B follows about 40 cycles later and
       overwrites the APB copy before ``STATUS[1]`` falls, and A's events
       reach no reading.
     - major
     - With the bit at 1 in the pending snapshot's set, the write joins
       that snapshot. With it at 0, release 1.2's behaviour stands, which
       the release bench checks.
     - ``+test=join`` in the snapshot bench, and the release bench's
       snapshot burst with the bit at 0.
     - closed (``027-eco1``)
   * - E4
     - The clock of a new flop. Synthesis puts registers that share an
       enable behind one gate. A new flop on the wrong gate, such as the
       snapshot copy's, takes a new value only after the copy has used the
       old one.
     - major
     - Each new flop takes the gate that its group has in the patched
       netlist, found by query, or an ungated leaf with its hold mux where
       synthesis left the group ungated.
     - Equivalence of the placed ECO with the patched RTL before routing,
       and of the routed ECO at sign-off.
     - closed (``027-eco1``)
   * - E5
     - A start cell resized by repair may not fit between its locked
       neighbours. Detailed placement then moves it, which the frozen
       placement check fails.
     - minor
     - Repair buffers and sizes new cells. A start cell is resized only
       where the larger cell fits in place, and each such cell is listed.
     - The frozen placement check of ``ecr_top_eco1``.
     - closed (``027-eco1``)
