Nakhodka-DRM interface
======================

Nakhodka-DRM sits between the channel equalizer and the turbo decoder of the
LTE-M modem. It accepts equalized resource elements (REs) on a 72-bit
valid/ready stream, combines the repetitions of each hop window, demaps and
descrambles the final subframe of each window, de-rate-matches the LLRs into a
soft buffer of two HARQ processes, and streams each finished code block to the
decoder on a 48-bit valid/ready stream. Software describes every window with a
descriptor written over APB. The arithmetic follows "Physical channels and
modulation" sections 6.3.1, 7.1 and 7.2 and "Multiplexing and channel coding"
sections 5.1.3.2 and 5.1.4.1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - 
     - APB reset, active low, asynchronous assertion
   * - ``eq_valid``, ``eq_ready``
     - in, out
     - 1
     - ``clk``
     - equalizer stream handshake
   * - ``eq_data``
     - in
     - 72
     - ``clk``
     - equalizer beat
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1
     - ``clk``
     - decoder stream handshake
   * - ``dec_data``
     - out
     - 48
     - ``clk``
     - decoder beat, two trellis steps
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - final beat of a code block
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 response
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, level
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - 
     - held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chains stitched by the flow (``scan_out`` is 0 while ``test_mode``
       is 0)

Both streams follow the usual valid/ready rules. A transfer happens on a rising
``clk`` edge where valid and ready are both high. Once ``dec_valid`` is high,
``dec_data`` and ``dec_last`` hold until the transfer. ``eq_ready`` does not
depend on ``eq_valid`` in the same cycle, and ``dec_valid`` does not depend on
``dec_ready``.

Equalizer beat
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [11:0]
     - RE 0, I
     - two's complement
   * - [23:12]
     - RE 0, Q
     - two's complement
   * - [35:24]
     - RE 1, I
     - two's complement
   * - [47:36]
     - RE 1, Q
     - two's complement
   * - [59:48]
     - gain of the beat's RB and symbol
     - unsigned
   * - [63:60]
     - OFDM symbol, 0 to 13
     - unsigned
   * - [66:64]
     - resource block in the narrowband, 0 to 5
     - unsigned
   * - [69:67]
     - subframe index in the window, modulo 8
     - unsigned
   * - [70]
     - RE 1 valid
     - 
   * - [71]
     - last beat of the subframe
     - 

A beat carries two REs of one resource block and symbol, or one RE (bit 70
clear) where the RB holds an odd count in that symbol. The one-RE beat may be
any beat of that RB and symbol. A beat never spans two RBs, two symbols or two
subframes. The REs of a subframe are numbered in arrival order from 0, and
every subframe of a window brings the same N_RE REs in the same order. The
beats of one RB and symbol are consecutive, each RB and symbol appears at most
once in a subframe, and every beat of one RB and symbol carries the same gain.
The symbol field must be 0 to 13 and the RB field 0 to 5. A beat outside these
ranges shares a gain-table entry with another RB and symbol, so the LLRs of
both are undefined, but nothing else is affected.

Decoder beat
------------

A code block of size K gives D = K + 4 trellis steps, sent as D / 2 beats in
decoder order. Step k is in bits [23:0] and step k + 1 in bits [47:24] of the
beat that carries steps k and k + 1 (k even). Each step is {d2, d1, d0}, with
d0 (systematic) in the low byte. Each value is an 8-bit two's complement LLR
in the range -127 to 127, positive meaning bit 0. ``dec_last`` is high on the
beat that carries steps D - 2 and D - 1.

Descriptor
----------

Every hop window needs one descriptor, pushed through the APB registers
``DESC0`` to ``DESC2`` and ``PUSH``. Windows are processed in push order.

.. list-table::
   :header-rows: 1

   * - Field
     - Register and bits
     - Range
     - Meaning
   * - ``harq``
     - DESC0[0]
     - 0, 1
     - HARQ process of the soft buffer
   * - ``new_block``
     - DESC0[1]
     - 
     - first window of a code block (the process starts from zero)
   * - ``final_window``
     - DESC0[2]
     - 
     - last window of the code block (readout follows)
   * - ``rv``
     - DESC0[4:3]
     - 0 to 3
     - redundancy version
   * - ``qam16``
     - DESC0[5]
     - 
     - 16QAM when set, QPSK when clear
   * - ``n_sub``
     - DESC0[10:6]
     - 1 to 16
     - subframes in the window
   * - ``llr_shift``
     - DESC0[15:12]
     - 0 to 15
     - right shift applied to the LLRs
   * - ``n_re``
     - DESC1[9:0]
     - 24 to 936
     - REs per subframe
   * - ``k``
     - DESC1[26:16]
     - see below
     - code block size
   * - ``c_init``
     - DESC2[30:0]
     - any
     - scrambling initialization

``k`` must be a size of the turbo interleaver table of "Multiplexing and
channel coding" section 5.1.3.2.3 from 40 to 1,024, which means 40 to 512 in
steps of 8 or 528 to 1,024 in steps of 16. A push with ``n_sub``, ``n_re`` or
``k`` out of range is refused. The lower bound on ``n_re`` keeps each combiner
read-modify-write ahead of the next subframe's read of the same word.
Unused descriptor bits are ignored. Every window of a block must carry the same
``harq`` and ``k``.

APB registers
-------------

The slave is APB3 with 32-bit registers at word addresses. ``apb_pready`` is
high except while the APB logic leaves reset (see Resets), and accesses
complete without wait states. A read returns the registers as they were in its
setup phase. An access to an address not in the table, or to an address that
is not a multiple of 4, completes with ``apb_pslverr`` high, a read of it
returns 0 and a write has no effect. Writes to read-only registers are ignored
and complete without error. Bits that the table does not name read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``DESC0``
     - RW
     - 0
     - descriptor word 0, bits [15:0]
   * - 0x004
     - ``DESC1``
     - RW
     - 0
     - descriptor word 1, bits [9:0] and [26:16]
   * - 0x008
     - ``DESC2``
     - RW
     - 0
     - descriptor word 2, bits [30:0]
   * - 0x00C
     - ``PUSH``
     - WO
     - 
     - any write pushes the staged descriptor, reads return 0
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - [2:0] descriptors in the FIFO as seen from ``pclk``, [3] FIFO full,
       [4] core ready, [7:5] cause of the last refused push
   * - 0x014
     - ``EVENTS``
     - W1C
     - 0
     - [0] block done, [1] last-flag error, [2] subframe-index error,
       [3] RE-count error, [4] push refused
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for the ``EVENTS`` bits, same positions

``apb_irq`` is high while any ``EVENTS`` bit and its enable are both set.
An event that arrives in the same cycle as a write of 1 to its ``EVENTS`` bit
leaves the bit set. Core events cross to ``pclk`` with an acknowledge, and
none is lost. A core event (a beat fault, or the transfer of a block's last
decoder beat) sets its ``EVENTS`` bit within one ``clk`` and four ``pclk``
cycles, unless an earlier event of its kind is still crossing. Events of one
kind that arrive while an earlier one is crossing set the bit again together,
one round trip (about four ``pclk`` and two ``clk`` cycles) after it.

``STATUS[4]`` (core ready) is set when both sides of the descriptor FIFO are
out of reset and the flush that follows a reset of either side has ended (see
Resets). While it is clear, ``STATUS[3:0]`` reads 0. ``STATUS[7:5]`` holds the
cause of the most recent refused push and is cleared only by ``presetn``.

.. list-table::
   :header-rows: 1

   * - Cause
     - Meaning
   * - 0
     - no push refused since reset
   * - 1
     - FIFO full
   * - 2
     - core not ready (either reset active or not yet released)
   * - 3
     - ``n_sub`` out of range
   * - 4
     - ``n_re`` out of range
   * - 5
     - ``k`` not in the table

A write to ``PUSH`` either takes the staged descriptor into the FIFO and
completes with ``apb_pslverr`` low, or is refused, completes with
``apb_pslverr`` high, sets ``EVENTS[4]`` and records its cause. Where several
causes apply, the lowest cause number is recorded. The staging registers keep
their contents after a push, so a descriptor that differs in one field needs
one register write. ``STATUS[2:0]`` counts a descriptor from its push until
the core side takes it, plus up to three ``pclk`` cycles of synchronization.

Descriptor FIFO
---------------

The FIFO holds four descriptors. A descriptor reaches the core side at the
third ``clk`` edge after the ``pclk`` edge that completes its push. The core
takes the next descriptor when it has accepted the last beat of the current
window, or at once when it holds none. With a descriptor waiting, the first
beat of the next window is accepted in the cycle after the last beat of the
previous one, unless a refusal caused by the previous window falls on it (see
Equalizer stream).

Operation
---------

Equalizer stream
~~~~~~~~~~~~~~~~

``eq_ready`` is low while the core holds no window descriptor. Otherwise the
core accepts two REs per cycle, and only final subframes cause back-pressure.
Back-pressure is applied while the LLR buffer (128 LLRs) is too full for the
LLRs of a final-subframe beat, while the de-rate-matcher waits on a HARQ
process that is still being read out (see Ordering rules), and, for the first
beat of a final subframe, while the de-rate-matcher already holds as many
windows as it can queue. ``eq_ready`` is registered behind a skid buffer, so
the beat that has to wait is accepted and the refusal reaches the port up to
two beats late. It can therefore fall on combining beats and on the first
beats of the next window.

The core delimits the subframes with its subframe and RE counters. A
subframe ends with the beat on which its RE count reaches ``n_re``, whatever
that beat's last flag says, and the window ends with its ``n_sub``-th
subframe. Three faults are checked on every accepted beat and reported in
``EVENTS``. None of them changes how the beat is processed, except as stated.

.. list-table::
   :header-rows: 1

   * - Fault
     - Event
     - Outcome
   * - last flag set on a beat that does not end the subframe, or clear on one
       that does
     - ``EVENTS[1]``
     - beat processed normally
   * - subframe index not equal to the subframe number in the window modulo 8
     - ``EVENTS[2]``
     - beat processed normally
   * - second RE valid on a beat whose first RE is RE ``n_re`` - 1
     - ``EVENTS[3]``
     - the second RE is dropped and the beat ends the subframe

Combining and demapping
~~~~~~~~~~~~~~~~~~~~~~~

Within a window of ``n_sub`` subframes the core sums, for each RE index n,
the I and Q values of all subframes (16-bit two's complement sums, exact for
16 subframes). It also sums, for each RB and symbol, the gain taken from the
first beat of that RB and symbol in each subframe (16-bit unsigned). The first
beat of an RB and symbol is the first beat of the subframe, or a beat whose RB
or symbol differs from that of the previous beat. In a window of one subframe
the sum is the value of the RE itself and the gain G is the gain field of its
beat.

The final subframe of the window is demapped RE by RE with the totals I, Q and
G. The LLRs of RE n are, in order:

.. list-table::
   :header-rows: 1

   * - Modulation
     - b0
     - b1
     - b2
     - b3
   * - QPSK
     - I
     - Q
     - 
     - 
   * - 16QAM
     - I
     - Q
     - floor(81 G / 128) - abs(I)
     - floor(81 G / 128) - abs(Q)

81 / 128 = 0.633 stands for 2 / sqrt(10). Each value x is then scaled by the
window's ``llr_shift`` s as y = floor((x + 2^(s-1)) / 2^s) for s > 0 and
y = x for s = 0, and saturated to the range -127 to 127.

Descrambling
~~~~~~~~~~~~

LLR i of the final subframe (i = Qm n + b for bit b of RE n, Qm = 2 or 4) is
negated where the scrambling bit c(i) is 1. c is the length-31 Gold sequence
of "Physical channels and modulation" section 7.2 with x2 initialized from
``c_init``, restarted at c(0) for the final subframe of every window. The
window therefore gives E = Qm ``n_re`` LLRs e_0 to e_(E-1).

De-rate-matching
~~~~~~~~~~~~~~~~

For a block of size K, R = ceil((K + 4) / 32), K_pi = 32 R,
N_D = K_pi - K - 4 and N_cb = 3 K_pi. The circular buffer w_0 to
w_(N_cb-1) of "Multiplexing and channel coding" section 5.1.4.1.2 holds the
subblock-interleaved d0 stream in w_0 to w_(K_pi-1) and the interlaced d1 and
d2 streams after it, with N_D dummy positions in each stream. Starting at
k0 = R (24 rv + 2), the window walks the positions (k0 + j) mod N_cb for
j = 0, 1, 2 and so on, skips dummy positions, and gives e_0, e_1 and so on to
the positions in turn until all E are placed. A position may receive several
LLRs of one window where E exceeds the buffer.

Each LLR is added to the value stored at its position in the window's HARQ
process, saturating to -127 to 127. The first window of a block (``new_block``
set) starts the process from zero, and positions that no window of the block
has touched read as 0. After the final window of a block has been placed, the
block is read out in decoder order, step k of stream i being the value at the
position that holds d_k of stream i.

Ordering rules
~~~~~~~~~~~~~~

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - readout and the de-rate-matcher on read port 1 of one soft-buffer bank
     - they take turns, one cycle each, for as long as both ask, and data are
       unaffected
   * - a window on a HARQ process whose previous block is waiting for or in
       readout
     - the combining subframes of the window proceed. Its LLRs wait in the LLR
       buffer as far as it has room, and the remaining beats wait at the port,
       until the readout of that process has finished
   * - a window whose first positions are still being written by the previous
       window
     - the de-rate-matcher holds the new window until the writes have landed,
       and the result equals strictly sequential processing
   * - two finished blocks waiting for the decoder port
     - read out in the order their final windows finished
   * - ``new_block`` on a process whose current block has no final window yet
     - the partial block is discarded
   * - a window with ``new_block`` clear on a process whose block has been
       read out
     - the window adds onto that block's values, as a retransmission would
   * - a push to a full FIFO, or while the core is not ready
     - refused with ``apb_pslverr``, nothing is queued
   * - beats with no window descriptor held
     - not accepted (``eq_ready`` low)

No result depends on timing. The stream of decoder beats is a function of the
descriptors and beats alone, and back-pressure affects only when beats move.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Eight lanes, REs per cycle
     - Four lanes, REs per cycle
   * - combining subframes
     - 2
     - 2
   * - QPSK final subframes, K = 1,024, 936 REs
     - 2
     - 1.93 to 1.98
   * - QPSK final subframes that add onto written positions while the other
       process's block is read out, K = 1,024, 936 REs
     - 2
     - about 1.03
   * - 16QAM final subframes back to back (one-subframe windows), K = 1,024,
       936 REs
     - 1.938, set by eight circular-buffer positions a cycle, dummies included
     - 0.97, set by four positions a cycle
   * - 16QAM final subframes that add onto written positions while the other
       process's block is read out, K = 1,024, 936 REs
     - 1.01
     - 0.64
   * - QPSK one-subframe blocks back to back on alternating processes,
       K = 1,024, 936 REs
     - 1.82, set by the decoder port (514 beats per 468 input beats)
     - 1.82, set by the decoder port
   * - QPSK and 16QAM one-subframe blocks in turn on alternating processes,
       K = 1,024, 936 REs, from the third block on
     - 1.671, see below
     - 1.26
   * - sustained workload (K = 1,024, 936 REs, four-subframe windows, QPSK
       and 16QAM in equal number)
     - at least 1.99
     - 1.78

A lane group that adds onto written positions reads its banks on port 1.
While the block of the other process is read out, readout asks for six of the
eight read ports in every cycle and the two take turns. Such groups then issue
at most every second cycle. With eight lanes and K = 1,024, QPSK needs a
group only about every second cycle and keeps two REs per cycle. A 16QAM window of 936 REs at
K = 1,024 gives 3,744 LLRs against 3,084 non-dummy positions. About 85 lane
groups of its second pass therefore need a read of every bank, and those run
at one group every second cycle while the readout lasts. Readout itself slows
to about one beat every second cycle while the lanes ask for port 1. Blocks in
turn on alternating processes also wait, from the third block on, for the
readout of their own process's previous block (see Ordering rules). At
smaller K more of the positions are dummies, so QPSK final subframes fall
below two REs per cycle where four lanes place them or where their lane groups
take turns with readout (1.46 REs per cycle at K = 40, and 0.85 where both
apply).

Latency is counted from the transfer of the last RE of a block's final window
(the window's last beat at the equalizer port) to the first cycle in which the
block's first decoder beat is presented (``dec_valid`` high). The limit is 520
cycles with eight lanes and 980 with four. Because the blocks share one
decoder port, a block whose final window ends before an earlier block's
readout has ended waits for that readout, and the limit then counts from that
readout's last beat.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``presetn`` the APB logic
(``pclk`` domain). Each is asserted asynchronously, is released through a
two-stage synchronizer on its own clock, and clears asynchronously only the
registers of its domain. No port accepts a transfer while the logic behind
it is in reset.

A reset of one side reaches the other side of the descriptor FIFO and of the
event crossing only through synchronizers, as a flush. The side that was reset
holds a flush request until the other side has answered it. The answering side
stops transfers, clears its FIFO pointer synchronously and holds its answer
until the request is withdrawn. While a flush is in progress the core takes no
descriptor, each push is refused with cause 2, ``STATUS[4]`` is clear and
core events are not recorded. Each FIFO pointer crosses through three stages and
each flush signal through two, so a pointer that a reset has changed is never
seen before the flush that explains it. A descriptor is therefore taken whole
or not at all, whenever either reset falls.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - ``eq_ready`` and ``dec_valid`` go low. Every window and queued block is
       discarded, readout stops, and the soft buffer reads as zero for both
       processes. The descriptor FIFO is emptied, ``STATUS[4]`` clears and
       every push is refused (cause 2). The APB registers keep their contents.
   * - ``presetn`` low
     - the APB registers return to their reset values and the descriptor FIFO
       is emptied. The core finishes the window it already holds and any
       queued readout, and then waits for descriptors. A descriptor that the
       core takes within two ``clk`` cycles of the fall is one that was pushed
       whole.
   * - either reset released
     - pushes are accepted once both sides of the FIFO are out of reset and
       the flush has ended, within ten cycles of the slower clock. The core
       accepts beats once it holds a descriptor pushed after the release.
   * - ``presetn`` released
     - ``apb_pready`` is low for an access in the first two ``pclk`` cycles
       after the release, which completes once the APB logic has left reset.

With ``test_mode`` high the reset synchronizers pass ``rst_n`` and
``presetn`` straight through, so a reset pulse that falls between two clock
edges still clears every register of its domain.

A push that completes just before ``rst_n`` falls is discarded with the rest
of the FIFO. Software must treat every descriptor pushed before a core reset as
lost and push again after ``STATUS[4]`` is set. After a ``presetn`` reset,
software pushes again, in order and once ``STATUS[4]`` is set, every
descriptor that the core had not taken. The core has taken the descriptor of
every window that it has started, and can also hold that of the next window
before the window starts (see Descriptor FIFO).

The SRAM contents are not cleared by either reset. Combiner words are always
written before they are read within a window, and the soft buffer relies on its
written flags, which the core reset clears.
