Design review
=============

The architecture plan was reviewed against the requirements before design work
began. Each finding below was shown with a concrete failing case. The table
keeps the case, its severity, the fix taken into the plan and the test or run
that covers it. Bench cases are named as ``+test`` takes them, and one run
may list several.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - K = 1,024, 580 REs, 16QAM, rv 1 then rv 0 in one-subframe windows: the
       second window re-reads lane groups 8 and 9 two cycles after the first
       wrote them, before the write-backs land. Also K = 864, 816 REs, rv 2
       then rv 3, and K = 1,024 QPSK, 772 REs, rv 0 then rv 2.
     - high
     - The de-rate-matcher compares the word address of every group it issues
       with the write-backs still in flight and stalls on a match.
     - ``r1_window_change`` (the three cases, then random back-to-back
       one-subframe windows at K = 40 and 1,024)
   * - R2
     - K = 1,024, 936 REs, 16QAM, one-subframe windows: 482 lane cycles per
       468 input beats, and one-subframe blocks on alternating processes made
       readout and the next block's lanes share read port 1.
     - high
     - A lane group whose written flag is clear is stored without a read, so a
       new block's first pass leaves port 1 to readout. The remaining rates
       (1.94 and 1.82 REs per cycle) are stated in the interface
       specification as limits of the design.
     - ``onesub_16qam``, ``onesub_qpsk``, ``b2b_blocks`` (own rate figures)
       and ``workload`` (``re_per_kcycle``)
   * - R3
     - Transmission mode 9 leaves 9 REs per RB in some symbols, so a beat held
       RE 8 of RB 0 and RE 0 of RB 1 under RB 0's gain, giving wrong 16QAM
       thresholds for the second RE.
     - medium
     - Bit 70 of the beat marks the second RE valid, a beat never spans an RB
       or symbol, the subframe index is three bits, and the combiner addresses
       by RE number.
     - ``odd_rb`` (9-RE and 11-RE RBs at 1, 3 and 6 PRBs, different gains
       per RB)
   * - R4
     - With both Gray pointers at 6, a reset of one domain alone moved one
       pointer by two bits at once, so the core could run stale descriptors or
       see six entries in a four-entry FIFO, and a push just before a core
       reset was answered OKAY and lost.
     - medium
     - Both pointers and their synchronizers are reset by ``presetn`` and
       ``rst_n`` together, asserted asynchronously and released by each
       domain's own synchronizer. Pushes and pops wait until both sides are
       out of reset. The interface specification states the fate of a push
       that completes as ``rst_n`` falls.
     - ``reset_core`` and ``reset_apb`` (each reset alone in mid-traffic with
       the pointers at 6, an access in the first cycle after release)
   * - R5
     - A one-subframe window after a window that left non-zero sums met two
       rules at once: as a final subframe it added the old sums, as a first
       subframe it passed nothing on.
     - medium
     - A one-subframe window bypasses the combiner macros and the gain table,
       and each RE is demapped with its own beat's gain.
     - ``odd_rb`` (one-subframe window right after a sixteen-subframe window)
   * - R6
     - Block A (K = 1,024, 936 REs, 16QAM) then a one-subframe block B
       (104 REs, QPSK) on the other process: B waits for A's 514 output
       beats, 530 to 560 cycles after its last RE.
     - medium
     - Latency is counted from the later of the block's last RE and the
       previous block's last output beat, because the blocks share one decoder
       port. Read port 1 is shared by turns (R12).
     - ``short_after_long`` (prints ``block_latency_cycles``), and the worst
       block of every run held by the locked latency goal
   * - R7
     - At 46% utilization counted as the tools count it, the core is
       5.7 mm2 with the macros covering 39%, against the requirements'
       statement that the macros fill most of the outline.
     - medium
     - None to the plan. The 2:1 and 46% targets are met together only under
       the tools' definition, because a data-flow row of C0, four banks and
       four 60 um channels is 2,744 um wide. The definition is stated in the
       design plan and measured at placement.
     - the floorplan check (``make flow-check``) and the placement figures
   * - R8
     - At four lanes the workload's 16QAM windows take 3 x 468 + 962 cycles,
       about 1,770 REs per 1,000 cycles against a fixed 1,990.
     - medium
     - The locked throughput and latency goals depend on the lane count.
     - ``workload`` (figures ``lanes`` and ``re_per_kcycle``)
   * - R9
     - Seven of ten addr1 pins of a 1024x8 bank and five of nine of a 512x32
       macro sit on the east edge, and C0 and C1 have their port-0 pins on
       the west edge facing the core boundary.
     - low
     - Read addresses are budgeted as channel traffic of about 400 um, and a
       60 um channel separates C0 and C1 from the west core edge.
     - the placement run's timing and congestion map (runs/)

Second review
-------------

A second reading of the plan against the requirements gave three more cases.
Each was checked against the design as built, with a directed bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R10
     - K = 1,024, a QPSK rv 2 window of about 780 REs, then the same block in
       a 16QAM rv 0 one-subframe window that starts a few lane groups before
       the first one ended. A compare made only at window start would let the
       second and third shared groups read before their write-backs land.
     - high
     - None needed. The de-rate-matcher compares every group it issues, not
       only the first of a window, with the lane, read and add stages, which
       hold every write not yet presented to the bank.
     - ``window_change_groups``, and an assertion in every run that a lane
       read of a word follows the write of each earlier group to it
   * - R11
     - ``presetn`` falling alone just before a ``clk`` edge cleared the core
       side of the descriptor FIFO asynchronously, so the core could take a
       mix of two descriptors, and ``rst_n`` did the same to the full flag
       in the ``pclk`` domain.
     - high
     - Each reset clears asynchronously only its own domain. The FIFO and the
       event crossing learn of the other reset through a four-phase flush
       handshake. Pointers and event toggles cross in three stages and flush
       signals in two, so the flush is seen first.
     - ``reset_crossing`` (each reset alone at a sweep of phases, with an
       assertion that signals read across the domain change only on the
       reader's clock edge), ``reset_core``, ``reset_apb``
   * - R12
     - A QPSK retransmission on one process while the other process's block
       was read out waited for the whole readout, because readout always won
       read port 1, and ran at about one RE per cycle.
     - high
     - Readout and the lanes take turns on port 1, one cycle each, for as long
       as both ask. QPSK keeps two REs per cycle, and 16QAM groups that read
       every bank issue every second cycle while the readout lasts.
     - ``readout_overlap`` (prints the window's REs per cycle), ``b2b_blocks``
