=====================
Design review results
=====================

The plan was reviewed before design work by reviewers who had no part in
it and who worked concrete cases through it. A second review read the plan
and the requirements again later. Each fault below was shown with a
failing case, and the plan was changed as the fix column says. The last
column names the testbench run or flow run that covers it (testbench runs
are named by their ``+test`` plusarg).

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At L = 5 one bank holds 8 of each bin's 36 entries, so at full rate its read port is busy every cycle and an
       evaluation or a host read never gets a cycle. Four lanes at L = 6 need 9 cycles a snapshot and drop about one
       snapshot in five.
     - high
     - L is 6 or 7. A ``LANE_ENABLE`` value with fewer than five lanes is refused with ``apb_pslverr``.
     - ``workload``, ``lanes``
   * - R2
     - At L = 6 the write-backs of a bin fall in the cycles that the lanes leave free for reads. A host read granted
       there can hit the row that port B writes, and the macro has no conflict handling. An evaluation starting in
       that cycle can read some entries before their write-back and some after.
     - high
     - The arbiter never grants a port A read of the row port B writes in that cycle. A bin counts as being updated
       from its first lane read until its last write-back.
     - assertion in the bank wrapper, ``sharing``
   * - R3
     - A host read takes about 16 core cycles, so 36 single reads of a bin span several updates and the assembled
       matrix is not positive semidefinite. Weight writes of one bin span about 380 cycles, so an evaluation can mix
       old and new beams.
     - high
     - ``CAPTURE`` copies one bin from one completed update into the capture rows. Weights are staged and
       ``WEIGHT_COMMIT`` copies them into the bin between two evaluations of it.
     - ``capture``
   * - R4
     - A ``FORGET_SHIFT`` write between cycles 0 and 1 of a snapshot updates one pair with the old shift and the rest
       with the new one. A ``LANE_ENABLE`` write right after ``ENABLE`` falls lands while two buffered snapshots are
       still being processed.
     - high
     - The shifts and ``BIN_SELECT`` are sampled per snapshot when it is accepted. ``LANE_ENABLE`` is accepted only
       with ``ENABLE`` at 0 and the buffer, scheduler and lanes empty.
     - ``arith``, ``lanes``
   * - R5
     - ``presetn`` pulses while a covariance read waits in the core. The bridge raises a new request, and the old
       acknowledge completes the new access.
     - high
     - The bridge waits for a synchronized *core idle* level before it raises a request (see S1, which replaced the
       sequence tag first chosen here).
     - ``resets``
   * - R6
     - A weight write in the first cycle after ``rst_n`` reaches the core during the clear and is then zeroed. An
       evaluation start in the same window reads rows still being cleared.
     - medium
     - Memory accesses, ``CAPTURE``, ``WEIGHT_COMMIT`` and evaluation starts are refused until ``STATUS.READY``. The
       interface specification names the first accepted cycle of every port.
     - ``resets``, ``capture``
   * - R7
     - With ``FORGET_SHIFT`` = 10 and every element at I = Q = 64, each update adds 512/1,024 rounded to even, which
       is 0. R stays 0 and every error word reports power not positive.
     - high
     - ``PRODUCT_SHIFT`` (left shift 0 to 7, saturating) places the product in Q1.15. The dead band is tabulated in
       the design plan.
     - ``arith``
   * - R8
     - If L = 6 synthesizes near 29,400 cells, the sizing rule picks L = 7, which adds a macro and no throughput.
       Tie cells on the BIST pins also move the count.
     - medium
     - The rule counts logic cells without buffers and ties. L = 7 stays allowed, and the floorplan is redrawn if it
       is chosen.
     - run 002 (first synthesis at L = 6 and 7)
   * - R9
     - With write multiplexers beside each bank, the channel of bank 0 would carry about 305 wires, about 70% of its
       Metal3 and Metal5 tracks.
     - high
     - The write and read-row multiplexers are registered at the band end, so about 52 wires go up to each bank and
       32 come back.
     - runs 003 to 005 (global-route congestion by region)
   * - R10
     - Macro inputs need about 1 ns of hold at the slow corner and 0.45 ns at the fast one. A register beside the pin
       misses hold on about 430 pins.
     - high
     - Registers that drive macro inputs sit in the band, and hold is repaired at both corners. One or two delay cells
       a pin are budgeted.
     - run 010: hold repaired at the slow and fast corners with sign-off's wire corners (1,762 hold buffers after the
       tree, 8 at global route, 4 in the ECO); hold at every corner is judged by the sign-off runs of runs 010 and
       011 (met, +0.016 ns at fast in run 011)
   * - R11
     - Without reading ahead, a 16-bin evaluation at full load takes 1,110 to 1,200 cycles.
     - medium
     - The evaluation fetches the next bin's covariance while it finishes the current one.
     - ``workload`` (``eval_cycles``)
   * - R12
     - The south stack alone is 695 um tall, so the clock trunk from the south pin to the band is at least 0.7 mm.
     - low
     - The clock budget uses 0.7 mm.
     - ``make insertion`` on the routed layouts of runs 008 to 013; the planned trunk is 1.8 mm long, and the
       insertion limit is still missed, by 7 ps in run 013

Findings of the second review
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A live read waits in the core when ``presetn`` pulses. With a one-bit sequence tag, a mismatched acknowledge is
       ignored while the core holds it until the request falls, so ``apb_pready`` never rises. A matching tag, which
       is as likely, answers the new access with the old data.
     - high
     - The tag is removed. The core drives *core up* and *core idle* levels, and the bridge raises a request only while
       the synchronized *core idle* is high. Both synchronizers restart at zero after ``presetn``, so a leftover access
       holds the bridge off until it has finished.
     - ``resets``
   * - S2
     - A ``WEIGHT_COMMIT`` or ``CAPTURE`` copy outlasts the APB write that starts it. The next staging write or capture
       window read can land in the middle of the copy, and the plan gave no completion rule.
     - high
     - ``STATUS.CAPTURE_BUSY`` and ``STATUS.COMMIT_BUSY`` show each copy. While a bit is set, the accesses that would
       touch that copy are refused with ``apb_pslverr``.
     - ``capture``
   * - S3
     - A partial weight update commits the staging rows whole, so another bin's old staged weights overwrite the
       unwritten ones. After reset the staging rows are not cleared.
     - high
     - Each staged weight has a written flag. A commit copies only flagged weights with the bit mask and clears the
       flags. Staging for a second bin is refused while any flag is set. The clear covers the staging rows.
     - ``capture``
   * - S4
     - One bin updated every 8 cycles is always inside an update interval, so an evaluation or a capture that may
       read only outside it never finishes.
     - high
     - The fetch buffer also takes every write of the bin's rows that passes on the band write registers. A bin is
       complete once every entry is filled and no write-back window is open, which a bin updated every 8 cycles
       reaches between two snapshots.
     - ``eval``
   * - S5
     - No outcome was defined for an evaluation start while one runs, or for a full error queue during an evaluation.
     - medium
     - One start is kept pending and later ones merge into it. The evaluation waits while the queue is full and never
       drops a word.
     - ``eval``, ``chain``

Findings of the review of the synchronized core reset
=====================================================

The core's reset was later made to follow ``rst_n`` on ``clk`` edges, so
that the error chain, which runs one edge longer, never samples a register
cleared between edges. The plan's reset scheme and the interface
specification's Resets section were then reviewed again in the same way.
The review worked through the reset of one instance in a chain of eight,
pulses shorter than three cycles and falls within a setup time of an edge,
both resets together, power-up, scan shift, the first accepted cycles and
the timing of the reset net. It showed the faults below and none in the
error chain.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A read that the core acknowledges at the first ``clk`` edge after ``rst_n`` falls holds the acknowledge for
       only about 8.5 ns before the reset clears it, so whether the bridge sees it depends on the ``pclk`` phase.
       The specification promised a normal completion.
     - medium
     - The specification says that such an access ends with ``apb_pslverr`` or normally, and that a write has no
       lasting effect either way.
     - ``resets`` (one phase)
   * - T2
     - With ``clk`` stopped and ``rst_n`` low, as at power-up, nothing clears *core up*, so ``BRIDGE_STATUS`` can
       read ``CORE_IN_RESET`` = 0 and an access can wait until ``clk`` starts.
     - medium
     - None in the logic, because ``clk`` must run while ``rst_n`` is low. The specification says that
       ``CORE_IN_RESET`` is undefined until ``clk`` has run for two edges with ``rst_n`` low.
     - not tested
   * - T3
     - *Core up* rises after ``clk`` edge 3 after release, up to 22.5 ns later, and then passes two ``pclk`` flops,
       so an access at ``pclk`` edge 4 can still be refused. The specification said two to three edges.
     - low
     - The specification gives two to four ``pclk`` edges, five when a synchronizer stage settles late.
     - ``resets`` (one phase)
