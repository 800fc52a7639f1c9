Nakhodka-DRM design plan
========================

Nakhodka-DRM is the PDSCH repetition combiner and turbo de-rate-matcher of
the LTE-M modem. It is one flat block, ``nakhodka_drm``, on sky130hd with ten
SRAM macros, closed at 80 MHz to the long-life view of the kit. Everything
visible at the ports and registers is specified in "Nakhodka-DRM interface".

Data flow
---------

A hop window is ``n_sub`` subframes (1 to 16) with one scrambling sequence and
one redundancy version. Each subframe brings the same ``n_re`` REs in the same
order, at most 936 (13 symbols of 72 REs). Beats move through the core in this
order:

1. Ingress accepts a beat when a window descriptor is held and the LLR buffer
   has room for the beat's LLRs. It numbers the REs, delimits subframes by
   ``n_re`` and checks the last flag, the subframe index and the RE count.
2. The combiner keeps one 32-bit word ({Q, I}) per RE. RE n goes to macro
   C(n mod 2) at address floor(n / 2), so the two REs of a beat always use
   different macros. The first subframe writes, middle subframes read on
   port 1 and write on port 0, and the final subframe reads and passes the
   sum on. A one-subframe window bypasses the macros.
3. The gain table sums the gain of each RB and symbol (84 entries of 16 bits)
   in clock-gated flip-flops, because both ports of both macros are busy with
   REs.
4. The demapper forms the max-log LLRs of the final subframe, scales them by
   the window's shift and saturates them to 8 bits.
5. The descrambler negates each LLR whose Gold-sequence bit is 1, eight bits a
   cycle, from an x2 state loaded already advanced by 1,600 steps.
6. The LLR buffer (128 LLRs) absorbs the difference between the demapper's
   eight LLRs a cycle and the de-rate-matcher's positions, dummies included.
7. The de-rate-matcher walks the circular buffer from k0 in aligned groups of
   ``LANES`` positions, one group a cycle, skips dummy positions, and adds each
   LLR to the soft buffer with a saturating read-modify-write.
8. After a block's final window, readout streams D = K + 4 trellis steps, two
   per beat, in decoder order.

RTL partitions
--------------

The core (``clk`` domain) is split into two partitions, which the top module
``nakhodka_drm`` joins with the APB registers and the descriptor FIFO.
``symbol_path`` holds ingress, window control, the combiner, the gain table,
the demapper and the descrambler. ``soft_path`` holds the LLR buffer, the
de-rate-matcher, the soft buffer and readout. Both use the types of
``nakhodka_pkg``.

.. code-block:: systemverilog

   typedef struct packed {
     logic [30:0] c_init;
     logic [10:0] k;
     logic [9:0]  n_re;
     logic [3:0]  llr_shift;
     logic [4:0]  n_sub;
     logic        qam16;
     logic [1:0]  rv;
     logic        final_window;
     logic        new_block;
     logic        harq;
   } descriptor_t;

   typedef struct packed {
     logic        harq;
     logic        new_block;
     logic        final_window;
     logic [1:0]  rv;
     logic [10:0] k;
     logic [11:0] e;
   } window_t;

.. list-table:: ``symbol_path`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``eq_valid``, ``eq_ready``, ``eq_data``
     - in, out, in
     - 1, 1, 72
     - equalizer stream
   * - ``desc_valid``, ``desc``
     - in
     - 1, 67
     - head of the descriptor FIFO
   * - ``desc_pop``
     - out
     - 1
     - takes the head (only while ``desc_valid``)
   * - ``win_valid``, ``win``, ``win_ready``
     - out, out, in
     - 1, 28, 1
     - window hand-off to ``soft_path``, before the window's first LLR
   * - ``llr_valid``, ``llr_count``, ``llr_data``
     - out
     - 1, 4, 64
     - 1 to 8 LLRs, LLR 0 of the cycle in bits [7:0]
   * - ``llr_taken``
     - in
     - 4
     - LLRs freed from the LLR buffer this cycle (credit return)
   * - ``event_last``, ``event_index``, ``event_count``
     - out
     - 1
     - one-cycle pulses for the three beat faults

.. list-table:: ``soft_path`` ports (parameter ``LANES``, 4 or 8)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset
   * - ``win_valid``, ``win``, ``win_ready``
     - in, in, out
     - 1, 28, 1
     - window hand-off, queue of at least two windows
   * - ``llr_valid``, ``llr_count``, ``llr_data``
     - in
     - 1, 4, 64
     - LLR stream, always accepted
   * - ``llr_taken``
     - out
     - 4
     - LLRs freed from the LLR buffer this cycle
   * - ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_last``
     - out, in, out, out
     - 1, 1, 48, 1
     - decoder stream
   * - ``event_block_done``
     - out
     - 1
     - one-cycle pulse on the transfer of a block's last beat

``symbol_path`` keeps a credit count of free LLR buffer entries, 128 at reset.
It takes Qm LLRs of credit for every RE of a final subframe that it accepts,
and ``llr_taken`` returns credit each cycle. The LLR stream therefore cannot
overflow the buffer and needs no ready signal. The window's ``e`` is
Qm ``n_re``.

Pipeline
--------

Cycle counts are from the transfer of an equalizer beat. The macros launch
read data after the falling edge, so every macro read is registered in its
wrapper at the next rising edge and counts one cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ingress
     - transfer, RE number, subframe counters, fault checks, first beat of an
       RB and symbol
   * - 1
     - ingress
     - skid buffer output, LLR credit, window hand-off, descrambler bits
   * - 2
     - combiner, gain table
     - read address on port 1, gain-table read
   * - 3
     - combiner, gain table
     - macro read registered, gain sum
   * - 4
     - combiner
     - sums of I and Q, G, gain-table write
   * - 5
     - combiner, demapper
     - port-0 write-back, 16QAM threshold floor(81 G / 128)
   * - 6 to 8
     - demapper, descrambler
     - magnitudes, threshold minus magnitude, rounding, shift, saturation,
       negation, LLR output register

A combiner word is written back three cycles after it is read, well inside the
twelve cycles that the least ``n_re`` (24 REs) leaves before the next
subframe reads it again.

The de-rate-matcher prepares each window in two cycles while the previous one
is still walking, and then runs seven stages: walk (column starts and dummy
positions), count (LLRs remaining, lane assignment, flag lookup), issue,
port-1 address, read, saturating add and port-0 write. A write lands four
cycles after its issue. Readout runs five stages (step, column, product j R,
slot, launch) to the read addresses. The read, the crossbar and a five-entry
output buffer follow, and an output beat appears four cycles after launch.
From a block's last LLR to its first decoder beat takes 33 cycles at eight
lanes and 49 at four, measured on the partition alone.

.. list-table:: Storage
   :header-rows: 1

   * - Unit
     - Storage
   * - combiner
     - C0 and C1, sky130_sram_2kbyte_1rw1r_32x512_8
   * - gain table
     - 84 x 16 flip-flops, one sky130_fd_sc_hd__sdlclkp gate per entry
   * - descrambler
     - 62 flip-flops (x1 and x2)
   * - LLR buffer
     - 128 x 8 flip-flops
   * - written flags
     - 2 x 396 flip-flops at eight lanes, 2 x 792 at four
   * - soft buffer
     - B0 to B7, sky130_sram_1kbyte_1rw1r_8x1024_8
   * - descriptor FIFO
     - 4 x 67 flip-flops in the ``pclk`` domain

Soft buffer
-----------

For a block of size K, R = ceil((K + 4) / 32), K_pi = 32 R,
N_D = K_pi - K - 4 and N_cb = 3 K_pi. Because every K of the table is a
multiple of 8, N_D is 4, 12, 20 or 28. At K = 1,024, R = 33, K_pi = 1,056,
N_D = 28 and N_cb = 3,168, the full circular buffer of a category M1 device
with eight HARQ processes.

Position w < K_pi is systematic, in column j = floor(w / R) and row
r = w mod R of the subblock interleaver. A position w >= K_pi is in the
interlaced part, slot a = floor((w - K_pi) / 2), stream s = (w - K_pi) mod 2
(0 for d1, 1 for d2), column j = floor(a / R). The eight banks (B0 to B7, each
a 1024x8 macro) are assigned as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Bank
     - Word
   * - systematic
     - (w + 1 + 4 [j >= 16]) mod 8
     - {harq, floor(w / 8)}
   * - interlaced
     - 4 s + ((a + 2 [j >= 16]) mod 4)
     - {harq, floor(w / 8)}

The pattern changes only at w = 16 R, 32 R, 64 R and 96 R. These are all
multiples of 8, and an aligned group of eight positions therefore always covers
eight different banks.
The lane crossbar is then a compaction of the next LLRs onto the group's
non-dummy positions followed by one of four fixed lane-to-bank permutations.

A readout beat carries steps k and k + 1 (k even). With m = k + N_D,
r = floor(m / 32), c = m mod 32 and j = bit-reverse(c), step k sits in column
j and step k + 1 in column j + 16 of row r. The beat reads both systematic
entries and both interlaced slots of row r in columns j and j + 16. Slot
(j, r) holds d1 of step k and d2 of step k + 1, slot (j + 16, r) holds d1 of
step k + 1 and d2 of step k + 2, which is kept for the next beat. The first
beat's d2 of step 0 is fetched by a priming read. A test of the reference
model enumerates each K of the table and shows that the eight positions of
each aligned group, the four positions of each group at four lanes, and the
six reads of each readout beat land on distinct banks.

A new block starts from zero without a clearing pass. A written flag per lane
group and HARQ process (2 x 396 flags at K = 1,024 and eight lanes) records
whether the group has been written in the current block. The first write of a
group stores its LLRs and zeros its other positions, and readout returns zero
for a group whose flag is clear. A group whose flag is clear is stored without
a read, and during the first pass of a new block read port 1 stays free for
the readout of the other process. Where readout and the lanes both want
port 1 of a bank, they take turns cycle by cycle, and neither waits for the
whole pass of the other.

The de-rate-matcher does not start a window on a process until the readout of
that process has finished. It compares the word address of every group it
issues with the write-backs still in flight and stalls on a match. A window
may therefore start on words that the previous window is still writing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 12.5 ns
     - 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

``clk`` and ``pclk`` are asynchronous. Each crossing between them is a
two-flop synchronizer, a Gray pointer, data qualified by a synchronized
pointer, or an event toggle, and is bounded by ``set_max_delay`` rather than
cut by clock groups. Each reset is asserted asynchronously, is released
through a two-flop synchronizer of its clock, and clears only its domain. The
descriptor FIFO learns of the other domain's reset through a four-phase flush
handshake. A reset of either domain therefore empties the FIFO without moving
one pointer alone (design review, R11). In ``test_mode`` the reset
synchronizers pass the raw reset, which gives scan control of every
asynchronous reset.

Scan uses eight chains, stitched by location after placement, shifted at
25 MHz. The clock gates are sky130_fd_sc_hd__sdlclkp cells with SCE on
``scan_en``.

Long-life view
--------------

Because the meters are rated for fifteen years of continuous operation, the
block is closed to a view that only tightens the kit. The kit's DRC,
LVS and antenna decks therefore apply unchanged. ``flow/longlife.tcl`` writes
run-time copies of the kit's cell and SRAM Liberty files and SRAM abstracts,
and the trunk rule, at build time. The constraints add the derates. Nothing of
the kit is committed.

.. list-table::
   :header-rows: 1

   * - Item
     - Kit
     - Long-life view
   * - cell delay, slow corner, late
     - 1.0
     - 1.05 (OCV) x 1.06 (end of life) = 1.113
   * - cell delay, early
     - 1.0
     - 0.95
   * - net delay, late and early
     - 1.0
     - 1.05 and 0.95
   * - SRAM delay (typical view only), late
     - 1.0
     - 1.10 x 1.06 = 1.166
   * - max transition, data
     - 1.5 ns
     - 1.0 ns, lower kit values kept
   * - max transition, clock
     - 1.5 ns
     - 0.5 ns
   * - clock trunk, root to the last buffer before the leaf clusters
     - default rule
     - met4 and met5 at double width and spacing
   * - SRAM input pins, antenna gate area
     - none
     - 0.06 um2

The script compares every figure it derives with the kit's before it writes
anything: each ``max_transition`` against the kit's value on the same line,
each gate area against the kit's for the same pin, and the trunk width and
spacing against the layer minimum. A looser figure stops it with an error.
``make longlife-selftest`` feeds it a settings file that loosens the view and
expects that error. The view can be built alone with ``make longlife``, or
with ``tclsh flow/longlife.tcl OUT_DIR TECH_LEF`` into any folder.

The SRAM views set a 0.04 ns transition limit on the address and mask pins
that no cell meets, and ``repair_design`` stops on it at the slow corner. The
long-life view keeps that limit. The flow stages alone read copies written by
``flow/sram_lift.tcl`` (``make sram-lift``), in which those pins are at the
1.0 ns data limit, and this is the one flow setting that departs from the
view. Sign-off lists the same pins as macro pins held to the data limit. The
macros' timing rests on a typical-only model, so every macro slack in the
reports is an estimate, derated as above.

Timing budget
-------------

The core is closed at ss_100C_1v60 for setup and at ff_n40C_1v95 and ss for
hold, with the kit's RC extremes. Of the 12.5 ns period, 0.4 ns is setup
uncertainty, and the 1.113 derate leaves about 10.9 ns of slow-corner logic
per stage, or about nine levels of full adders at 1.2 ns each. Hold
uncertainty is 50 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - equalizer (``eq_*``)
     - west
     - 5.0 ns
     - 5.0 ns
   * - decoder (``dec_*``)
     - east
     - 6.0 ns
     - 6.0 ns
   * - APB (``apb_*``)
     - south
     - 16 ns
     - 18 ns
   * - scan (``scan_*``)
     - south
     - 16 ns
     - 18 ns

Port budgets count from the mean clock arrival at the registers, in both
modes. Each ``scan_out`` passes an and2 with ``test_mode`` after the chain's
last flip-flop, so case analysis on ``test_mode`` removes the chain path in
``func``, where no 18 ns budget could hold it at 12.5 ns. Every port is
driven by sky130_fd_sc_hd__buf_2 and loaded with 10 fF.

The SRAMs launch read data after the falling edge (0.36 to 0.51 ns at the
typical corner, about 0.6 ns derated), so read data has about 5.6 ns to the
next rising edge and is registered next to the macro as it arrives.

Floorplan
---------

Utilization is counted as OpenROAD and the sign-off placement figure count
it: standard cells with taps, plus macros, over the core area. The macros
alone take 2.195 mm2 (two 512x32 macros of 683.1 x 416.54 um and eight 1024x8
macros of 455.3 x 446.46 um). With the standard-cell area A of the first
synthesis, the core at 46% is (2.195 mm2 + A) / 0.46, and at 2:1 its width is
the square root of twice that area. The plan's estimate of A = 0.42 mm2 gives
a core of 5.69 mm2, about 3,370 x 1,690 um, of which the macros cover 39%.
Counting cells alone against the area the macros leave would give about
3.1 mm2, where a data-flow row of C0, four banks and four 60 um channels
(2,744 um) does not fit a 2:1 outline.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Orientation
   * - north
     - C1, B4, B5, B6, B7
     - FS (mirrored)
   * - south
     - C0, B0, B1, B2, B3
     - N

Bank i and bank i + 4 share a column, and both combiner macros sit at the
west end near the equalizer pins. Read port 1 of every macro faces the spine
between the rows, which carries the datapath from west to east in pipeline
order. Write-back is not timing-critical, because inside a window a word is
re-read no sooner than 24 groups later, the window-start compare covers a
change of window, and the least ``n_re`` accepted covers the combiner.

Every port-0 pin lies within about 190 um of the macro's port-0 corner, on the
west edge (addr0, clk0, csb0, web0 on met3) and along the outer edge (addr0,
wmask0 and din0 on met4, up to 296 um from the corner for the 512x32's din0).
Seven of a bank's ten addr1 bits, and five of a combiner's nine, sit on the
east edge near the port-0 end. All logic therefore sits in the spine, the
channels and the east bay, and every net to a port-0 pin comes down a channel
and turns under the macro's outer edge. The outer strips are routing
corridors only. A hard placement blockage keeps cells out of them, and no rows
are made there, which leaves them without taps or rails. Each macro input on
the outer half of a macro is driven by a buf_4 at the outer end of the channel
beside it, and each clk0 likewise by its clock buffer. Setup repair runs
without buffer removal in all stages to keep these buffers. A pin on the west
or east edge is then within 100 um of its driver. An outer-edge pin is on met4
and may lie up to 330 um away along the corridor. The net runs on met3 there
and joins the macro's gate only at met4, so the long run does not count
against the pin's antenna ratio. The floorplan check measures both limits.
The input buffers are fixed once placed, since a later legalization moved
one 8.3 um and past the 330 um limit (route_21).

.. list-table:: Outline (core inside a 10.12 x 10.88 um margin)
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 3,342.36 x 1,670.08 um, die 5,688,981 um2, aspect 1.988
   * - corridors
     - 54.40 um (20 rows), south and north, from the west core edge to the end of the macro rows
   * - macro rows
     - outer edge 0.15 um inside the corridor edge, which puts the met3 side pins on track
   * - spine
     - 511.74 to 1,180.10 um (668.36 um) between the banks' port-1 edges
   * - channels
     - 60 um west of C0/C1 and between the combiners and B0/B4, 100 um between the bank columns
   * - east bay
     - 2,936.08 um to the core edge (416 um)

Each channel carries the port-0 nets of the macro to its east, the east-edge
addr1 of the macro to its west, and in the south row the pins that enter
through it. A corridor carries, under each macro, the outer-edge inputs of
that macro. The supply in the table is the tracks left after the halos
(5 um each side), the met4 straps (two 1.6 um straps every 27.14 um) and the
global router's derating (met1 0.45, met2 0.35, met3 and met4 0.1).

.. list-table:: Routing demand against tracks, per macro half of each channel
   :header-rows: 1

   * - Channel or corridor
     - Nets
     - Tracks (met2 + met4, or met1 + met3)
   * - west of C0, C1 (60 um)
     - 48 (C0 port-0)
     - 70 + 43
   * - C0 to B0, C1 to B4 (60 um)
     - 29 (B0 port-0 22, C0 addr1 7)
     - 70 + 43
   * - B0 to B1 (100 um), south half
     - 76 (29, APB inputs 47)
     - 127 + 80
   * - B1 to B2 (100 um, trunk column), south half
     - 50 (29, clocks, resets and test 21) and the clock rise
     - 127 + 58 (20 um kept for the trunk)
   * - B2 to B3 (100 um), south half
     - 64 (29, APB outputs 35)
     - 127 + 80
   * - corridor under C0 or C1
     - 40 (38 from the west channel, 2 from the east)
     - 88 + 72
   * - corridor under a bank
     - 12
     - 88 + 72

The south pins come in through the three 100 um channels, so that no pin net
runs along a corridor. The APB inputs use the western channel, the clocks,
resets, test and scan pins the trunk channel, and the APB outputs the eastern
channel. clk and pclk are on met4 in the trunk column. The equalizer pins sit
on the west edge and the decoder pins on the east edge, both at spine height.
Soft placement blockages keep the placer out of the channel mouths. Every net
but the clock trunk is routed on met1 to met4, and met5 is left out of the
routers' grids, which keeps signals and leaf clocks off it. A floorplan or
routing change is judged at global route, which prints its overflow and the
number of nets outside the trunk with a met5 guide. In the route_4 global-route probe (met1 to met4
alone, trunk not yet pre-routed) both were zero after seven overflow passes.

Power grid
----------

Standard cells take met1 rails. Vertical met4 straps run outside the macros
and the corridors, and horizontal met5 straps run over the whole core in VPWR
and VGND pairs 1.6 um apart every 27.2 um. Each macro's met4 ring is
joined to met5 by a macro grid. The supply enters at the met5 strap ends on the
west and east edges, where the parent's ring meets the block, and static IR
drop is analysed with those points alone as sources. Each rail must stay within
2% of the supply (36 mV at the typical corner), counting 4 mW for each 512x32
macro and 2.5 mW for each 1024x8 macro, 28 mW in all on top of the logic.

Clock structure
---------------

The clock root enters on the south edge on met4 (clk, with pclk beside it in
the same column) and rises on met4 through the trunk channel to the spine. A
clkbuf_16 above the south corridor at the foot of the channel drives three
spine drivers at the top of the rise, one for each third of the taps in x.
The driver of the middle third, which lies beside the drivers, is a
clkbuf_8. Each spine tap covers at most 600 registers within 280 um in x (11 taps). The
registers more than 100 um beyond the spine band, at the outer ends of the
channels beside the SRAM inputs, have separate taps, one for each channel
end (5 taps), because a spine tap that also held them took their depth for
its whole tree. One more tap takes the clock gates and hangs on the rise
beside the spine drivers. The tree builder grows a tree below each tap, and
the flow then feeds its root buffer straight from the spine and puts it back
on the spine band where the tap stood.

The tree builder times each tap alone, which left the taps up to 0.6 ns apart
at ss. The flow then aligns them. A tap whose latest register arrives early
at ss gets clkbuf_4 stages (about 0.23 ns each) ahead of its root, as many as
keep that register at or below the latest register of the tree as built.
The latest arrival is aligned rather than the median, so that insertion
delay stays as built. The gates' tap is aligned last, with as many stages as
fit below the other taps' latest register less 0.1 ns. Placement
parasitics, by which the tree stage judges, overstate the routed arrivals
of the free taps by 0.16 to 0.40 ns at ss and those of the gated registers
not at all (route_12), and at global route the gated registers already come
0.04 to 0.10 ns later against the free ones. route_11's allowance of 0.2 ns, taken
when the gain table was dense, left the gated registers 0.4 ns early once
the gain table was spread, and set the skew.

The placer leaves the 84 clock gates of the gain table in one cluster beside
their enable logic, 100 to 450 um from their registers, so the tree stage
moves each gate to the centre of its 16 registers (spread over 357 um on
average) and legalizes the gates with 2 sites of padding at each side. A
clkbuf_16 in the row over the gate, its A pin on the gate's GCLK column
wherever the row has room, drives one clkbuf_16 for each group of registers,
and each group buffer stands 100 um from the gate towards its group. The
groups hold at most 4 registers, and each group's box with the gate spans at
most 250 um (width plus height). The clkbuf_16 cells are legalized with one
site of padding at each side, and both paddings are taken off once legalized.
The gates stay open to repair, which buffers their enable nets.

Global placement is routability-driven. Without that mode the gain table's
centre reached 85 to 97% cell density at global route, and the router sent
the group nets round detours. The arrangement was chosen from trials of the
tree stage, judged at global-route parasitics at tt against the 150 ps clock
slew limit (register clock pins over the limit on the global route stage's
database).

The gain table's centre is still the densest part of the block: in
route_19, 40 um windows there were 90 to 96% covered by cells, with up to
25 clock gates and clkbuf_16 in one window. The group buffers therefore
stand 100 um from their gates, out of the centre (tree_20, trial B: at
global route no clock pin over 150 ps at tt against one at 266 ps, and in
route_21 134.69 ps at sign-off). The global route stage repairs antennas
right after its first global route and then routes every net again in
full, before the timing repair. The antenna repair's diodes move their
neighbours, and its incremental route reroutes each net of a moved cell in
a gain table already full; in route_19, where it ran last, it lengthened
172 of the 696 leaf clock nets and left the two sign-off slew misses of
that run (route_19's run record).

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - groups of 8 driven from the gate cluster (route_10)
     - 111 register clock pins over
   * - group buffers driven by the gate itself
     - the gate's delay followed its number of groups (0.56 to 0.79 ns at ss)
   * - group buffers at the groups' centres
     - branch wire filled the gain table (124 over, tree database)
   * - group buffers 25 um from the gate (route_11)
     - 65 over
   * - group buffers 50 um from the gate
     - 37 over
   * - and gates and buffers padded while legalized
     - 35 over, skew 0.783 ns at ss
   * - and routability-driven global placement, 0.2 ns allowance
     - 13 over, skew 0.643 ns at ss
   * - and no allowance (route_12)
     - 9 over (0.17 ns at worst), skew 0.543 ns at ss, latest register
       3.612 ns at ss
   * - and groups within 250 um, SRAM clock buffers clkbuf_16 (trial A)
     - none over, skew 0.582 ns at ss, latest register 3.656 ns at ss
       (gated)
   * - group buffers 100 um from the gate (tree_20, trial B)
     - none over at the database's own guides, worst 143 ps against 266
       with 50 um; skew 0.421 ns, latest register 3.495 ns at ss
   * - group buffers clkbuf_8 (tree_20, trial A)
     - 22 over at the database's own guides; latest register 3.549 ns at
       ss

The APB clock has a root clkbuf_16 of its own above the south corridor,
beside the root of ``clk``, and the tree builder grows its tree from there.
The builder moves the driver of each net that it builds from, so the stage
puts the root back in its place afterwards, as it does the taps' roots; in
route_19 and route_21, before that, it stood 800 um from the pin and the
port net ran 868 um.
With the builder's own root 850 um from the ``pclk`` pin, the port net's
slew was 1.107 to 1.131 ns at ss against the 1.0 ns limit (route_16,
route_18). The builder also left the APB leaf buffers at the ends of the
macro channel that holds their registers, up to 250 um away, so each leaf
buffer more than 50 um from the centre of its registers is moved there
before legalization (worst APB register at tt 137 ps at global route,
against 149 ps).

Clock nets are routed on met3 and met4, where route_10 used 12% and 8% of the
tracks. On met1 to met4 the same tree had twice the pins over.

Registers that the tree builder hung on an inner net get added buffers down
to the depth of the other registers of their tap. Each SRAM clock pin gets a
separate clkbuf_16 fed from the net above the nearest leaf buffer of a tap's
tree. A clk1 buffer stands beside that leaf buffer, and a clk0 buffer at the
outer end of the channel beside the pin. A pin more than 250 um from its
buffer gets a clkbuf_8 beside it, outside the macro edge, and another
halfway, and its clkbuf_16 is fed one level higher, from the net into the
leaf buffer's driver. In route_10 the clk1 pin of bank 3, 515 um from its
buffer, had 193 ps of slew at tt. With one clkbuf_8 and the lower feed it came
0.26 ns after the latest register at global route, and set the insertion delay
over all sinks at 3.547 ns at ss in route_24.

Skew must stay within 0.6 ns and insertion delay within 3.5 ns at every
corner, over every sink of clk and pclk, register and macro clock pins alike.
At the global route of the tree stage's trial for route_25 the registers
arrived at 3.056 to 3.487 ns at ss and the SRAM clock pins at 3.023 to
3.421 ns. Bank 1's clk1 (3.023 ns) and bank 3's clk1 (3.051 ns) come just
before the earliest register, which is not intended and stays within both
limits.

Every clock net that does not drive registers, latches or macro clock pins is
a trunk net: the root and spine nets, the delay stages, every inner level of
each tap's tree, each gate's input net, the net from the gate to its
clkbuf_16 and the net from that buffer to the group buffers. The trunk stage
(``flow/trunk.py``) finds them from the netlist, locks their cells and keeps
them from repair. The trunk rule is twice the
minimum width and spacing on met4 and met5. A met5 trunk wire is 3.2 um
wide and keeps 3.2 um from its neighbours and the straps, and on the 3.4 um
met5 grid two trunk wires sit 6.8 um apart, so a strap gap of g um holds
floor((g - 9.6) / 6.8) + 1 of them. The met5 straps stand in pairs 1.6 um
apart, which leaves a 22.4 um gap of two trunk wires every 27.2 um, and a free
met5 band along the spine and a free met4 column in the trunk channel stay
clear of straps. The trunk report lists each segment and
via stack of every trunk net with its layer, width and spacing, over the
routed database.

The trunk is not yet drawn on met4 and met5. With ``TRUNK_PREROUTE=1`` the
stage draws each net as ordinary wiring with status FIXED on met4 and met5,
each pin rising to met4 through a generated via stack whose met3 landing is
0.25 um2 (the minimum is 0.24 um2), with no met1 to met3 wire. It reached
every pin of 85 of the 142 nets, but not the nets of the clock-gate cluster,
and the detailed router then stopped on a pin without access at a trunk
buffer (route_6). The setting is off by default, so the routers draw the
trunk nets on met3 and met4 like any clock net, and the trunk report fails. A
net whose search cannot reach every pin is listed in ``trunk_left.txt``.

The tool's routers were then tried on the trunk alone (trunk_25). The gain
table sets the demand. Its trunk crosses a vertical cut there on met5, the
only horizontal trunk layer, against the tracks that the straps leave over
its 740 um of height:

.. list-table::
   :header-rows: 1

   * - Gain table (x 560 to 1,000 um, y 280 to 1,020 um)
     - met5 trunk nets across a cut, max and mean
     - met5 trunk tracks
     - Global route overflow of the trunk alone
   * - route_24's tree and grid (trunk_25 trial 1)
     - 91, 38.0
     - 56
     - 930
   * - straps cut over the gain table, group buffers moved vertically
       (trial 4)
     - 45, 14.9
     - 108
     - 26

Trial 4 routed every trunk pin with no violation, but with 13.3 mm of jogs
on met1 to met3 at the pins and 7 nets over the antenna ratio, and its tree
missed the clock slew limit at tt on 11 pins. The flow therefore still leaves
the trunk to the routers. IR drop at route_24 was 0.68% of the 2% budget, so
the gain table's straps can give way once the cut has had its own analysis.

Verification
------------

A bit-exact Python model of "Nakhodka-DRM interface" is the reference. Its
tests include the enumeration of every code block size of the turbo
interleaver table, which shows distinct banks for every lane group at eight
and four lanes and for every readout beat, a circular buffer built directly
from the matrix description of "Multiplexing and channel coding" section
5.1.4.1, and the Gold sequence against its recursion. The model writes the
stimulus and expected output of the bench cases.

The self-checking testbench compares every decoder beat with the model and
checks the handshakes, the register map, every refusal cause, the events and
the interrupt. Its fifteen cases, in twelve runs, cover the following:

- the sustained workload, which prints the locked throughput and latency
  figures
- one-subframe windows in both modulations
- back-to-back one-subframe blocks
- every rv with K from 40 to 1,024
- the window-change cases of both design reviews
- RBs of 9 and 11 REs
- a short block behind a long one
- beat faults
- random traffic with back-pressure on both streams
- each reset alone in mid-traffic
- each reset alone at a sweep of phases against the other clock
- a window on one process during the readout of the other

The function checks of the sign-off command run the bench on the RTL, measure
coverage and draw mutants.

The sign-off command refuses a bench that reaches inside the design, so two
checkers run in a second build of the same bench (``make assertions``). One
requires that a lane read of a word of a soft-buffer bank comes after the
write of every earlier lane group to that word of that bank. Order is judged
per bank because with four lanes the two lane groups of a word own disjoint
banks and may be in flight together. The other requires that every signal one
clock domain reads from the other changes only on the reader's clock edge
while the other domain's reset falls.

The sign-off command's bench runs the package's lane count (eight). The
same build at four lanes (``make assertions-lanes``) compiles a run-time copy
of the package with ``DEFAULT_LANES`` at 4, runs all twelve runs with both
checkers, and holds the worst block latency to 980 cycles and the workload to
1,750 REs per 1,000 cycles. The bench's own limits follow the lane count,
including the rate of a QPSK window during the other process's readout
(1.03 REs per cycle at four lanes).

A four-state simulation in Icarus (tb/xcheck) checks that the control outputs
are known after reset.

RTL freeze
----------

The RTL is frozen from commit ``00fc1a2``. Its last change carried the
readout's block size as a row count alone, so that synthesis merges no
register and the sign-off rtl check proves the netlist. From then on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message.

Reset crossings
---------------

Each reset clears asynchronously only registers of its clock domain. The
descriptor FIFO and the event crossing learn of the other domain's reset
through a four-phase flush handshake, which "Nakhodka-DRM interface"
describes in section Resets. Flush signals cross in two stages and FIFO
pointers and event toggles in three, so that the flush is always seen no later
than the pointer or toggle that a reset changed.
