Hit readout engine implementation plan
======================================

The hit readout engine samples the strip levels of four RPC chamber layers,
tags each hit with its crossing number and fine time, holds it for the trigger
latency, and sends one CRC-protected event frame for each accept. It is built
in IHP SG13G2 at 120.24 MHz as two levels. The lane ``hre_lane`` serves one
layer and is hardened once and placed four times. The block ``hre_top``
contains the four lanes, the common logic and three SRAMs. What is seen at the
ports and registers is specified in Hit readout engine interface, and this
plan does not repeat it. Sizes and margins given here are derived from the
PDK's data and the specification's limits. Where a figure can only come from a
run, the table says so.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Block top
   * - Module
     - ``hre_lane``, instances ``u_lane0`` to ``u_lane3``
     - ``hre_top``
   * - SRAMs
     - ring 2P 512x32, record store 2P 256x32
     - coincidence pipeline 1P 256x32, derandomizer 2 x 2P 512x32
   * - Cells, the specification's estimate
     - 15,000
     - 13,000 (top logic only)
   * - Cells, planned: about 274 per strip and 4,600 fixed per lane
     - 4,600 + 48 x 274 = 17,750
     - 11,500 (lanes as blocks)
   * - Cells after synthesis at ``STRIPS`` = 48, SRAMs included, release
       1.0 (R018)
     - 17,974, of which 3,774 flops
     - 11,507, of which 2,767 flops (lanes as blocks)
   * - Cells after synthesis, release 1.1 (R023)
     - 16,939, of which 3,774 flops
     - 11,409, of which 2,767 flops (lanes as blocks)
   * - Cells after routing, release 1.0 (R018) and 1.1 (R023)
     - 21,265 and 20,142
     - 15,812 and 15,710 (lanes as blocks)
   * - ``STRIPS``
     - 48 (64 planned, 48 to 80 accepted)
     -
   * - Outline, plan estimate
     - 820 x 1,020 um
     - 3,450 x 1,360 um
   * - Outline, release 1.0 (R018)
     - 866.40 x 1,099.98 um
     - 3,635.52 x 1,470.42 um
   * - Outline, release 1.1 (R023)
     - 873.60 x 1,073.52 um
     - 3,548.64 x 1,406.58 um
   * - Sign-off configuration
     - ``hre_lane``
     - ``hre_top``

The specification estimates the block at about 73,000 placed cells and 11
SRAMs. ``STRIPS`` in the package ``hre_pkg`` is the sizing parameter, and the
lane is instantiated with no parameter override. At the first synthesis the
cells were counted and ``STRIPS`` was set to bring the block nearest the
estimate.

A lane costs about 274 cells per strip on top of about 4,600 fixed cells
(22,176 cells at 64 strips and 17,795 at 48 in the lane's own synthesis runs
of R001). At 64 strips the block would synthesize to about 100,000 cells. The
nearest accepted value is the lowest, 48, which gives 4 x 17,974 + 11,507 =
83,403 cells after synthesis and 4 x 20,195 + 14,252 = 95,032 after
placement in the layouts of release 1.0. Release 1.1 synthesizes at a higher
effort, which gives 4 x 16,939 + 11,409 = 79,165 cells after synthesis and
4 x 20,142 + 15,710 = 96,278 after routing (R023), against 100,872 in
release 1.0. The block is planned at this measured size, about 30% over the
specification's estimate. The per-strip cost is the function that the
specification asks for (per-strip rate counters, dead time and width logic,
and the per-phase hit map), and the fixed part is the record and window
pipelines, so no function is cut and none is added. The synthesis counts are
those of sign-off's size check in R018, and the placement counts those of the
cell breakdown in R012, on the same layouts.

The SRAMs are the PDK's ``RM_IHPSG13_2P_512x32_c2_bm_bist``,
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``.
Each sits behind a wrapper (``hre_sram_*``) that ties ``A_DLY`` and ``B_DLY``
to 1 and the BIST inputs off. Clock gates, clock muxes and synchronizers are
also instantiated only through wrappers (``hre_clock_gate``,
``hre_clock_mux``, ``hre_sync``, ``hre_gray_sync``, ``hre_reset_sync``).

Clocks and modes
----------------

Periods and sources are given in Hit readout engine interface, section Clocks
and timing references. Every clock root passes a clock mux (``hre_clock_mux``
around ``sg13g2_mux2_2``) that selects ``clk_scan`` when ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root in the top
     - Loads
   * - ``clk_lhc``
     - port ``clk_lhc``, then its mux
     - top core registers, and each lane through its clock gate
   * - lane clock *i*
     - ``hre_clock_gate`` (``sg13g2_slgcp_1``) on the muxed ``clk_lhc``, test
       enable tied to ``scan_mode``
     - pin ``clk_lhc`` of lane *i*
   * - ``clk_cfg``
     - divide-by-2 flop on ``clk_lhc``, then its own mux, with the generated
       clock defined at the mux output
     - AXI4-Lite slave, and port ``clk_cfg_out`` as a generated clock on the
       port
   * - ``clk_ro``
     - port ``clk_ro``, then its mux
     - derandomizer read side and readout
   * - ``clk_scan``
     - port ``clk_scan``, selected by every mux in shift
     - every flop

The modes are ``func`` (``scan_mode`` and ``scan_en`` at 0) and ``shift``
(both at 1), each with its own constraints. The lane has one clock pin, which
carries its gated ``clk_lhc`` in ``func`` and ``clk_scan`` in ``shift``.
``clk_cfg`` leaves the block on ``clk_cfg_out`` so that the AXI master runs on
the same edges as the slave. ``clk_lhc`` and ``clk_cfg`` are timed together as
related clocks, and ``clk_ro`` is asynchronous to both. Register banks that load on
an enable are clock gated in the RTL (``hre_clock_gate``, see Power), and
synthesis adds no gates of its own.

The PDK has no falling-edge flop. Every falling-edge stage is a rising-edge
scan flop on the inverted clock, and the inverter is part of the clock tree.

The samplers' first stages have a branch of their own, built after the tree.
For each group of four strips one leaf buffer clocks the four rising-edge
stages, and an inverter and an equal leaf buffer, on the same branch net,
clock the four falling-edge stages. The falling edge runs ahead of the rising
one through the tree's buffers, and the inverter's delay makes up for it: of
two leaf buffer and three inverter sizes the flow keeps the pair whose edges
meet best at the slow corner. The branch's root is tapped on the tree where
the stages arrive with the latest of the other registers, which leaves the
lane's clock spread as it is and gives the falling-edge stages the most time
for their recovery from the reset. No clock gate lies on the branch.

Resets and stop requests
------------------------

Each of ``rst_lhc_n``, ``rst_cfg_n`` and ``rst_ro_n`` is asserted
asynchronously and released through a two-flop ``hre_reset_sync`` in the top
on its own clock. The ``clk_lhc`` release then passes one retiming flop for
each of five regions (the top and the four lanes). Each retiming flop is
cleared at once by the raw reset, and the one for lane *i* drives that lane's
``rst_lhc_n`` pin. Recovery from the retiming flops to every flop of their
region is timed in one cycle, so every ``clk_lhc`` flop leaves reset on the
same edge.

The clock divider stops only while both ``rst_lhc_n`` and ``rst_cfg_n`` are
asserted, so that neither reset alone can cut a ``clk_cfg`` pulse. It has no
reset of its own. The output of its synchronizer, which falls at once when
both resets are asserted, passes one more ``clk_lhc`` stage, which has a whole
cycle to settle, and the divider runs only while that stage is high, so it
ends a high phase on an edge and then stays low. The configuration registers
are in the ``clk_lhc`` domain, so ``rst_cfg_n`` alone clears only the bus
interface. The AXI slave sees the
``clk_lhc`` side's state through a synchronizer whose reset is asserted at
once by either reset and released on ``clk_cfg`` (``u_axi_reset``), so it
takes no request from the assertion of ``rst_lhc_n`` until the ``clk_lhc``
side has left its reset. The lane clock gates are forced open while
``rst_lhc_n`` is asserted, so that the lanes are clocked through their reset.
In ``scan_mode`` every internal reset is held inactive, so that shift is never
disturbed. The outcome of each reset at the ports is given in Hit readout
engine interface, section Resets.

``stop_lhc_req`` and every ``stop_lane_req[i]`` are synchronized on the muxed
``clk_lhc`` ahead of the lane gates, and ``stop_ro_req`` on ``clk_ro``. The
synchronized ``stop_lhc_req`` stops admission, clears the top's history mark,
and makes the builder close the frame in progress as described under
Derandomizer crossing. The chip stops and restarts ``clk_lhc`` and ``clk_ro``
itself. The lane clocks are stopped by the block, through a state machine for
each lane in ``top_accept``.

.. list-table::
   :header-rows: 1

   * - Lane state
     - Clock gate
     - ``acc_clear``
     - Credits
     - Next state when
   * - joined
     - open
     - low
     - up to 8
     - the stop request is high, no fragment read of the lane is in progress
       and no register access to the lane is in progress. The lane's bit is
       then cleared in every queued accept.
   * - stopped
     - closed
     - high
     - 0
     - the stop request falls
   * - rejoining
     - open
     - high
     - 0
     - a counter reset is sampled at least 8 cycles after the gate opened.
       The credits return to 8.

While ``acc_clear`` is high the lane clears its windows, descriptors and
record store pointers and holds its history mark clear. The lane sets its mark
at a counter reset that it receives with ``acc_clear`` low. The top lowers
``acc_clear`` together with the counter reset that joins the lane, so that
this counter reset also sets the lane's mark. The top keeps its own mark,
cleared by ``rst_lhc_n`` and by the synchronized ``stop_lhc_req`` and set at
the next counter reset.

Lane pipeline
-------------

A crossing is three core cycles, phases 0 to 2. The lane keeps its own
crossing and phase counters and aligns them on ``acc_bcr``, which it registers
2 cycles after the block pins, so that its records carry the crossing numbers
defined at the block pins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lane_sampler``
     - For each strip a first stage on each clock edge, then a second stage on
       the rising edge. Each first stage drives only its second stage, which
       is placed beside it.
   * - ``lane_strip``
     - For each strip, two bins a cycle: mask, leading edge and its fine time,
       width saturating at six bins, dead time and the 16-bit rate counter.
   * - ``lane_selector``
     - Find-and-clear over the hit map of one crossing (a bit for each strip
       and phase), lowest strip first, one hit a cycle and three a crossing.
       Further hits are dropped and counted, and the third record carries the
       overflow flag.
   * - ``lane_ring``
     - 2P 512x32 ring of 170 crossings of three slots. The slot count runs
       free and the counter reset never moves it. A slot is written only with
       a valid record, in a scrub lap or after a realignment, and read only
       while a window needs the stream, as described under Ring access.
   * - ``lane_window``
     - Reads port B of the ring as a stream and matches each slot against
       every open window (up to 8), as described under Window selection.
   * - ``lane_buffer``
     - 2P 256x32 record store. A record inside any open window is written
       once, and each fragment is a range (start and count) in a descriptor
       FIFO. Port B serves the ``frag_*`` read.
   * - ``lane_regs``
     - Lane registers on the ``cfg_*`` bus, with the rate counter readback
       pipelined.

The find-and-clear stays a single-cycle step, because three hits must leave
the selector in the three cycles of a crossing.

The chain from the phase-0 edge of crossing *n* to the port-A write of its
first record is fixed at 11 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - sampler (first and second stage)
     - 2
   * - bin assembly
     - 3
   * - width to saturation
     - 3
   * - hit map load
     - 1
   * - select
     - 1
   * - ring write
     - 1
   * - total, phase-0 edge to first record written
     - 11

The width stage takes bins of the next crossing for a hit in bin 5, which its
3 cycles allow. The write phase runs one cycle ahead of the sampling phase, so
the first slot of a crossing is written on the eleventh edge and does not wait
for the next phase-0 slot.

Strip-to-write latency is measured from the strip transition at the block pin
to the port-A write edge of the crossing's first record. The worst case is a
transition just after the falling edge that ends the previous crossing, which
waits half a cycle for bin 0. The latency is then 11.5 cycles against the
specification's 12. It is fixed rather than bounded, because the window
selector reads each crossing at a fixed delay after its write. An assertion in
the ring holds the first write of every crossing to exactly 11 cycles after
its phase-0 edge.

Window selection
----------------

The ring uses 510 slots, the largest multiple of three in the 512-word macro,
so it holds 170 crossings. At 24.95 ns a crossing this is 4.24 us against the
specification's 4.0 us trigger latency. Port B reads slot (write slot + 1)
modulo 510, which is the slot that port A rewrites on the next edge. Each slot
is therefore read exactly 509 cycles after its write. The write and the read
of one slot never meet on one edge, which matters because the macro does not
arbitrate between its ports.

The stream passes every slot once and compares it with every open window,
so any number of open windows costs one read a cycle. The comparison uses the
distance *d* from the window's first crossing *S* to the slot's crossing,
modulo 3564. The slot is inside the window when *d* is below the window
length, past it when *d* is from the length to 1,781, and ahead of it
otherwise. A valid record inside any window is written once into the record
store, and windows that overlap share it. A window closes when the stream
reads the first slot after its range.

The latency budget follows from the stream. The first slot of crossing *S* is
written 11 cycles after E(S,0) and read 520 cycles after it. At the
specification's 4.0 us latency (160 crossings) and a window offset of -8, the
accept comes in crossing S+168, at the latest 506 cycles after E(S,0). Its
window must therefore be open in every lane within 14 cycles of the edge that
sampled the accept. A later accept makes the window late as specified in Hit
readout engine interface, section Accepts and windows.

The read must stay a single-cycle access. The writes take one slot each cycle,
and a stream that needed two cycles per slot would fall behind them. A deeper
ring in a 2P 1024x32 macro would buy latency but does not fit the cycle (see
Timing budgets).

The lane counts cycles since its history mark and matches a slot only when it
was written at or after the mark. A window that starts before the mark
completes at once with the absent flag.

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_clocks``
     - Clock muxes, divider, lane clock gates, reset synchronizers and
       release retiming flops, stop request synchronizers.
   * - ``top_accept``
     - ``acc_*`` input registers, crossing and phase counters, event
       counters, admission, the accept queue of 8 with a lane participation
       mask in each entry, the lane state machines, the top history mark,
       ``LOST_COUNT``, and the flops that drive ``acc_*`` to the lanes.
   * - ``top_coin``
     - 1P 256x32 coincidence pipeline with a 256-entry valid array, written in
       phase 0 of every crossing and read for accepts in phases 1 and 2.
   * - ``top_builder``
     - For each event: header, coincidence word, the fragments of lanes 0 to
       3, trailer with CRC-32. Word 0 is written last, and the frame is then
       committed.
   * - ``top_derand``
     - Two 2P 512x32 as one 1,024-word FIFO, written on ``clk_lhc`` and read
       on ``clk_ro``.
   * - ``top_readout``
     - ``clk_ro`` frame sequencer and the ``ro_*`` stream, with a small output
       FIFO so that the read latency never breaks the valid and ready rule.
   * - ``top_axi``
     - AXI4-Lite slave on ``clk_cfg``, bridged to the ``clk_lhc`` register bus
       by a four-phase level handshake. It holds the top registers and
       forwards lane addresses to ``cfg_*``.

An accept is registered at the block pins, admitted or counted lost, and
driven to the joined lanes from top flops. The counter reset reaches each lane
on the same path (top input register, top output flop, lane input register),
2 cycles after E0.

Each lane has 8 credits in ``top_accept``. An accept is admitted only when
every joined lane has a credit. It then takes a credit from each and enters
the queue with the mask of those lanes. A credit returns when the builder takes
that lane's fragment. A credit stands for one window, one descriptor and 24
reserved words of the record store (8 x 24 = 192 of 256), so a lane never
refuses an admitted accept and every lane keeps the same events.

The coincidence result sampled in crossing *m* is written in phase 0 of
crossing *m*\ +1, with its valid bit set, at the entry of crossing *m* -
``COIN_LATENCY``. Entries follow a count of crossings that counter resets do
not reset, modulo 256, and an accept finds its entry from its distance *d*
back from its own crossing. The history mark keeps every readable crossing in
the accept's own numbering, so a renumbering puts no new crossing on the entry
of a crossing that a queued read still takes. A crossing without a result
writes nothing. At the end of each crossing *m*, cut short or not, the entry
of crossing *m*\ +16 is cleared: no result belongs to it yet, since a result
belongs to a crossing at or before its own, and no accept reads it any more,
since it is 240 crossings behind, a read reaches back at most 200 crossings
and a read waits at most a few crossings in the read queue.

A read waits until its accept's crossing has ended, and the reads take the
SRAM one per cycle in order, never in the write cycle, so a burst of accepts
leaves reads queued for a few crossings. A write in that time can still reach
the entry of a queued read when ``COIN_LATENCY`` is raised after its accept,
since the crossing then gets a second result. In the cycle before each write cycle, the entry about
to be written is therefore read once for every queued read that takes it and
whose crossing has ended. Its word and valid bit are kept beside each such
read, which is answered from the copy. The copies and their read stage take
about 360 flops, and the numbering tags that they replace took 512. Every read thus returns what its entry held at the end of its
accept's crossing, and simulation assertions check that no entry is written
or cleared under a queued read without a copy.

Derandomizer crossing
---------------------

The two macros form one FIFO of 1,024 words. Address bit 9 selects the macro,
and the read data goes straight into a flop. The builder writes a frame at the
write pointer plus an offset, only when the whole frame fits, and writes word
0, which holds the word count, last. The commit then advances the write
pointer and steps a Gray count of committed frames by one. The read side reads
word 0 first to learn the frame's length.

.. list-table::
   :header-rows: 1

   * - Crossed value
     - From
     - To
     - Step
     - Use
   * - committed-frame count
     - ``clk_lhc``
     - ``clk_ro``
     - one per frame
     - the read side starts a frame only when a committed frame waits
   * - read word pointer
     - ``clk_ro``
     - ``clk_lhc``
     - one per word
     - the write side computes the free words
   * - finished-frame count
     - ``clk_ro``
     - ``clk_lhc``
     - one per frame
     - the write side counts the frames discarded at a read-side reset

Every crossed value is a Gray code that changes by one bit per step, and an
assertion in the source domain holds it to that. The only exception is the
return to zero during the reset handshake, while the receiving side ignores
the value. The finished-frame count has no reset: ``rst_ro_n`` leaves it as
it is, and the read side clears it only once the write side has left (at the
end of a drain, or in the wait before it arms again), so that the write side
reads every frame finished before the reset. The word pointer is never
crossed from the write side, because a commit moves it by a whole frame and a
multi-bit Gray change can be caught half old and half new. Each crossed count
passes three flops, one more than the reset synchronizers, so that the other
side's reset is always seen no later than a count change. Each crossing is a
flop-to-flop path with no logic before the first synchronizer stage, and no
data word crosses except through the SRAM.

A reset of either side clears both sides' pointers and synchronizers, and each
side leaves reset through its own synchronizer. A side ignores the crossed
counts while it sees the other side in reset.

- After ``rst_lhc_n`` alone the read side finishes the frame it is sending,
  which is committed and whole in the SRAM, then clears its pointers and
  discards the rest. The write side waits for this before it starts again, so
  the link keeps its framing.
- After ``rst_ro_n`` alone the read side clears at once, but for its
  finished-frame count. The write side finishes the frame it is building,
  takes the finished-frame count after five cycles, when its longer crossing
  has settled, discards the frame it built with every committed frame not
  finished, counts them for the next header, and starts again at a frame
  boundary once the read side is out of reset.
- ``rst_lhc_n`` clears the builder's write enable to the macros at once, but
  not the address and data, which change only with a write, since the clock
  runs through the reset and the read side may still be sending a committed
  frame from the same macros. An edge that the assertion meets writes the
  builder's own word of its uncommitted frame or nothing.
- The write side holds a level from a read-side reset until it has counted
  the discarded frames, and the read side clears its finished-frame count and
  arms again only once it sees that level low.

On the synchronized ``stop_lhc_req`` the builder stops reading lanes, writes
the trailer over the words written so far, writes word 0 with the partial flag
and the actual count, and commits. The read side sends only committed frames,
so after a ``clk_lhc`` stop it drains whole frames and the partial one. The
specification's minimum time from the request to the stop covers the
synchronizer and this close.

Data rates
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - accept rate
     - 1.002 MHz
     - one accept per 120 cycles of 120.24 MHz
   * - frame of 24 hits
     - 29 words
     - 5 fixed words and 24 records
   * - write load
     - 0.24 words per core cycle
     - 29 / 120
   * - link load
     - 29.1 Mword/s, 29% of 100 Mword/s
     - 29 x 1.002 MHz
   * - derandomizer depth
     - about 35 frames of 29 words, 10 of the largest (101 words)
     - 1,024 / 29 and 1,024 / 101
   * - derandomizer drain time
     - 10.2 us
     - 1,024 words at 100 Mword/s
   * - record store reserved
     - at most 192 of 256 words
     - 8 accepts x 24 words

Floorplan
---------

The block is a rectangle of 3,548.64 x 1,406.58 um (2.52:1, 4,991,446
um\ :sup:`2`). The four lanes stand in a row along the south edge, lanes 0 to
3 from west to east, with 14.88 um channels (31 sites) between them. Lane 0
and lane 3 stand on the core's west and east edges, so that no rows lie beside
the lanes. Under the lanes one row holds the port buffers of the strip pins,
below the lanes' 15 um halo. The top band, 310 um tall, runs along the north
edge. The sizes below are derived from the macro sizes and the synthesized
cell area, and the band height from the routing demand measured at placement
and global routing (runs R022 and R023). Release 1.0 had a 340 um band,
29.76 um channels, 40.32 um margins beside the lanes and three rows under
them, and a 1,785-site lane; its block was 3,635.52 x 1,470.42 um
(5,345,741 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Level
     - Orientation
   * - ring, 2P 512x32
     - 685.49 x 219.77 um
     - lane
     - R0, pins facing south
   * - record store, 2P 256x32
     - 702.83 x 136.97 um
     - lane
     - MX, pins facing north
   * - coincidence pipeline, 1P 256x32
     - 416.64 x 118.78 um
     - top
     - R0, pins facing south
   * - derandomizer, 2P 512x32, two
     - 685.49 x 219.77 um each
     - top
     - R0, pins facing south

Lane
~~~~

The lane is 873.60 x 1,073.52 um and is arranged from south to north along its
data flow.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Contents
   * - south edge
     - ``strip[*]`` pins in strip order across the lane width
   * - sampler row
     - each strip's four sampling stages in a column over its pin, in the
       four lowest rows: the rising-edge and the falling-edge first stage,
       then their second stages
   * - per-strip logic
     - ``lane_strip`` in strip order
   * - centre
     - ``lane_selector`` and ``lane_window``
   * - ring
     - R0, pins facing south toward the centre
   * - record store
     - MX, pins facing north toward the fragment reader
   * - fragment reader
     - port B logic of ``lane_buffer``
   * - north edge
     - ``clk_lhc`` at the centre, then ``rst_lhc_n``, ``acc_*``, ``cfg_*``,
       ``frag_*``, ``stat_*`` and ``scan_*`` grouped by interface

Both macros are almost as wide as the lane, so all vertical traffic between
the south band and the north edge runs in the side channels beside them. From
release 1.6 the channels beside the macros hold no logic cells, and their
blockage is cut round the spare islands that stand there (section Spare
cells). With the window selector's logic placed in the east channel, the route
of release 1.6's netlist overflowed there by 1 to 20 tracks (run R050). The
blockage takes about 55,500 um\ :sup:`2` of rows, so the other rows hold the
scan netlist at about 61% in place of 56%. The floorplan check's utilization
does not count the blockage.

A strip's column of sampling stages is 35 sites wide, on the pitch of 37 sites
between the strip pins. Every strip then has the same wire from its pin to
its two first stages, and each second stage stands next to its first. The
falling-edge first stages take the reset through a net of their own, a buffer
from the pin's net and one buffer for each group of eight strips, because they
check recovery half a cycle after its release.

- Width. The record store, 702.83 um, is the widest macro. With a 10 um halo
  on each side it takes 722.83 um. The lane is 1,800 sites wide (864.00 um of
  core), which leaves two side channels of 70.6 um. The width is the one that
  makes the block about 2.5:1 with the band below, and the height then
  follows from the netlist.
- Side channel tracks. 70.6 um at the 0.48 um pitch of Metal2 and Metal4 is
  147 vertical tracks per layer and side, about 590 in all. The nets that must
  cross are about 160: about 100 north-edge port signals other than
  ``frag_*``, the record store's write port, and the descriptor hand-off to
  the fragment reader.
- Height. The core height is the number of whole rows that holds the scan
  netlist's cell area at 56% beside the macros and their halos. At 360,948
  um\ :sup:`2` of cells and 275,541 um\ :sup:`2` of macros and halos this is
  282 rows, 1,065.96 um of core and 1,073.52 um of die. The chip's
  floorplan keeps this outline, so from release 1.6 the lane's rows are
  fixed at 282 (``core_rows``) and the floorplan reads the utilization that
  follows from them. Sized from its own cell area, release 1.6's netlist
  would have taken 283 rows (run R051).
- Area. The outline is 937,827 um\ :sup:`2`, against 953,023 um\ :sup:`2` in
  release 1.0. The cell area fell by 7,816 um\ :sup:`2` (2.1%) because
  synthesis now maps at its higher effort, which gives 16,937 cells in place of
  17,974 from the same RTL (run R022).

Lane utilization is the standard-cell area after global placement of the scan
netlist, before the clock tree and repair, over the core area less the macros
and their halos. The lane is sized for 56% on this basis. The placer's figure,
which counts the macros, is then (360,948 + 246,917) / 920,989 = 66.0%. The
floorplan check prints both figures and the flop share.

Block
~~~~~

- Width. Four lanes and three channels take 4 x 873.60 + 3 x 14.88 =
  3,539.04 um, and the core margins 4.80 um at each end, so the block is
  3,548.64 um wide. The channels hold no rows. At 9.60 and 12.48 um the power
  grid could not reach the rails of the band's first rows above the lanes
  (PDN-0179), at 14.88 um it can.
- Height. The core margin of 3.78 um, the row of strip buffers (3.78 um), the
  lanes' halo (15 um), a lane of 1,073.52 um and the band of 310 um give
  1,406.20 um, 1,406.58 um on the 0.42 um grid. 3,548.64 / 1,406.58 is 2.52.
  The sign-off's port buffer check wants a buffer between each strip pin and
  the lane, and the buffer belongs beside the pin. The grid reaches that row
  past the lanes because the lanes' own grid keeps a halo of 2 um, not 15.
- Band contents. The top's scan netlist has 252,314 um\ :sup:`2` of
  cells. The band's core is 3,539.04 x about 291 um above the lanes' halos,
  less the macros and their halos (the derandomizers 1,405.98 x 234.77 um
  with their south halo, the coincidence SRAM 446.64 x 133.78 um), which
  leaves 653,868 um\ :sup:`2` of rows with the strip buffers' row, so the
  band starts at 38.6%.
  The clock tree and repair add about 15%.
- Macros. The derandomizer pair stands flush with the core's north-east corner,
  20 um apart, pins facing south. The coincidence SRAM stands flush with the
  north edge at the centre, under the ``coin_*`` pins. Their halos beyond the
  core edge cost no rows.
- Corridor. Between the lanes' north edge (y 1,096.20 um) and the
  derandomizers' south edge (y 1,182.30 um) lies a corridor of 86.10 um, east
  of x 2,152 um. All of lane 3's 142 north signal pins and 101 of lane 2's lie
  under the derandomizers, and each derandomizer spreads its data pins over
  the macro's width. In the placed block 285 signal nets cross the line x =
  2,160 um at the derandomizers' west end, 359 cross x = 1,000 um over the
  open band and 148 cross x = 3,300 um.
- Corridor tracks. 86.10 um holds 205 horizontal tracks on each of Metal3 and
  Metal5. The corridor's 14 rows have 15 rails, and at each crossing of a
  TopMetal1 strap a rail's via stack takes three tracks of each layer, which
  leaves about 160 through-tracks a layer, and about 256 on both after the
  router's reserve (0.25 on Metal3, 0.15 on Metal5). The rest, at least 29
  nets at the cut, must cross over the derandomizers on Metal5.
- Over the derandomizers. The SRAMs block Metal1 to Metal3 over their whole
  area, and Metal4 with obstructions and their supply pins. Metal5, 523
  tracks over a macro's height, is free but for the supply straps, which stand
  48 um apart instead of 16 (ten straps take about 70 tracks). A net reaches
  it on TopMetal1, at the PDK's pitch of 3.28 um (about 209 tracks over one
  macro's width, less the grid's straps), or on Metal4 in the 20 um gap
  between the macros and past their west end.
- Band height. The band is the derandomizer height, 219.77 um, the core margin
  and the corridor. It was chosen from global routes of the placed block (run
  R022): at 280 and 290 um the placement's route overflowed on 1,742 and 442
  tracks with the wider strap pitch, at 300 um on 59, and the route stage then
  still left 2 tracks over at the derandomizers' south edge. At 310 um the
  placement's route left 5 tracks over and the route stage none. Those routes
  counted TopMetal1 at a pitch of 2.28 um, which overstates its tracks by half.
  At the PDK's 3.28 um and in the final floorplan the placement's route
  leaves 6 tracks over and the route stage none, and detailed routing ends
  without a violation (R023).

The top band holds the coincidence SRAM at the north centre near ``coin_*``,
the two derandomizer macros side by side at the east end near ``ro_*``, the
AXI slave at the west end, and the accept, coincidence and frame logic between
the AXI slave and the derandomizers, above lanes 0 to 2. The block pins are on
the edges given in Hit readout engine interface, section Block ports. The
block's strip pins for each lane are placed under that lane, each aligned with
the lane's own strip pin, and each passes a port buffer in the row under the
lanes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Extent
   * - north
     - 54: ``coin_*`` (33) over 0.42 to 0.58 of the width, ``acc_*`` (14),
       ``clk_lhc``, ``rst_lhc_n``, ``stop_lhc_req`` and ``stop_lane_req`` (7)
       over 0.20 to 0.40
     - 563 and 703 um
   * - east
     - 37: ``ro_*``, ``clk_ro``, ``rst_ro_n``, ``stop_ro_req``
     - 60 um facing the corridor, not the derandomizers
   * - west
     - 143: ``s_axi_*`` (114), ``clk_cfg_out``, ``rst_cfg_n`` and the scan
       ports (29)
     - the band, 306 um
   * - south
     - 192 strips, 48 under each lane
     - the lanes' strip pitch

Top placement
~~~~~~~~~~~~~

The top's units stand along the band in the order of the data. The lanes'
ports enter the band over each lane, and the accept and coincidence inputs
on the north edge over lanes 0 to 2. The matcher, the merge of the fragments, the frame
builder with its CRC, the derandomizers at the north-east corner and the
readout port on the east edge follow from west to east. The register bridge
stands apart at the west edge, under its ``s_axi_*`` pins. The outline, the
pins and the macros are those of the floorplan above.

.. list-table::
   :header-rows: 1

   * - Order
     - Unit
     - Inputs from
     - Outputs to
     - Centre, x (um)
   * - 1
     - ``top_accept``
     - ``acc_*`` on the north edge over 0.20 to 0.40 of the width (14),
       coincidence responses (37)
     - the lanes' accept port registers, events to the builder (64)
     - 1,231
   * - 2
     - ``top_coin``, with the matcher
     - ``coin_*`` over 0.42 to 0.58 (33), requests (16), the SRAM's read data
     - the SRAM's write port, responses (37)
     - 964
   * - 3
     - ``top_builder``: merge, frame and CRC
     - the lanes' fragment port registers (4 x 42), events (64)
     - ``frag_take`` (4), the derandomizers' write port (51)
     - 1,720
   * - 4
     - ``top_derand``
     - write port, the SRAMs' read data (2 x 32)
     - read data and frame counts to the readout (37)
     - 2,255
   * - 5
     - ``top_readout``
     - read data
     - ``ro_*`` on the east edge, facing the corridor (34)
     - 3,073
   * - apart
     - ``top_axi``
     - ``s_axi_*`` on the west edge (114), the lanes' read port registers
     - the lanes' configuration port registers, top registers
     - 1,014

The widths count the nets of each bus at the unit's boundary. The centres
are those of a routed block of run R042 (trial H). ``top_coin`` stands west
of ``top_accept``. ``top_axi`` reaches from the west edge (x 39 um, the 10th
percentile of its cells) to its port registers over lane 3 (x 2,814 um, the
90th), which puts its centre between the bridge and the lanes.

Lane port registers
^^^^^^^^^^^^^^^^^^^

Every lane port except the clock and reset is registered on the top side
(section Lane port budgets). These registers are placed over the lane that
they serve, in the band's first rows above the lanes' halo. The nets at the
lanes' north pins then stay short within the top share of the period, and the
long haul along the band to the shared units runs from register to register
with a full cycle. Each lane has 130 of them.

.. list-table::
   :header-rows: 1

   * - Direction
     - Pins of each lane
     - Registers
   * - top to lane
     - ``acc_valid``, ``acc_bcid`` (12), ``acc_bcr``
     - 14, in ``top_accept``
   * - top to lane
     - ``cfg_req``, ``cfg_write``, ``cfg_addr`` (8), ``cfg_wdata`` (32)
     - 42, in ``top_axi``
   * - lane to top
     - ``cfg_rdata`` (32)
     - 32, in ``top_axi``
   * - lane to top
     - ``frag_ready``, ``frag_valid``, ``frag_count`` (5), ``frag_flags``
       (3), ``frag_data`` (32)
     - 42, in ``top_builder``

The registers are found in the netlist, not by name. A register drives a lane
input when its Q net, followed through buffers and delay cells, reaches the
pins of exactly one lane and otherwise only its own hold multiplexer (a chain
of single loads back to its D). A register captures a lane output when the
pin's net, followed the same way, has its D as the only load. A register that
reached several lanes would be left to the placer. The netlist has none.

``cfg_ack`` and ``cfg_error`` are captured by registers that stay with the
bridge, because the read multiplexer selects on them. Standing over lane 3
they made the block's worst setup path, from ``lane_error_q[3]`` into the
select and on to ``bridge_rdata``, with 0.145 ns of slack in place of 0.604
(run R042). Four more lane pins have no port register of this kind and are
left to the placer. ``frag_take`` comes from a builder register whose Q also drives six
gates of the builder and of ``top_accept``, so the register stays with them
and its net remains the longest at the lanes. ``acc_clear`` and ``rst_lhc_n``
are driven by gates, and ``stat_aligned`` has no load in the top.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Rows
     - 4, from the first row above the lanes' halo
     - Lanes 2 and 3 lie under the corridor, which has 14 rows. Packed at
       their pins over 4 to 16 rows, the registers left 16 to 55 congested
       gcell edges at placement. Over three rows they fill 80 to 95% of the
       rows over each lane, and the route stage overflowed by one or two
       tracks at lane 3's west end, x 2,700 to 2,920 um, whenever the
       lane's views changed (run R042). Over four rows they left one
       congested edge at placement and a clean route.
   * - Span
     - the lane's pins widened by 300 um on each side, within the block
     - so that lanes 2 and 3's wires leave the registers at more places
       along the corridor. The hold multiplexers and delay cells of the
       short capture nets go into the rows above.
   * - Order
     - the order of the pins, column by column
     - Of the 304 registers that the same query still finds in the routed
       block, the mean distance along x from register to pin is 67 um and the
       largest 158 um.

The registers are held in place through global placement and freed for
legalization, repair and the rest of the flow.

Units
^^^^^

The units have no box. With the port registers over the lanes, the placer
puts the units in the order of the table, with ``top_coin`` west of
``top_accept``, and the builder's merge lies between lanes 1 and 2, at the
median of the four lanes' fragment registers. Boxes for every unit filled the
band's neck under the coincidence SRAM (x 1,551 to 1,998 um, 157 um of rows)
with the units' own wiring and left 210 to 1,195 congested gcell edges at
placement (run R042, trials A to C). Boxes were not tried with the port
registers.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure (run R042)
     - Release 1.3
     - Placer only
     - Port registers over the lanes
   * - Lane to top, routed total (mm)
     - 228.5
     - 232.6
     - 78.3
   * - per lane 0 / 1 / 2 / 3 (mm)
     - 27.9 / 20.3 / 41.4 / 138.9
     - 32.8 / 21.5 / 42.5 / 135.9
     - 16.8 / 16.3 / 21.1 / 24.2
   * - Longest (um)
     - 2,357, lane 3 ``frag_take``
     - 2,450, lane 3 ``frag_take``
     - 2,228, lane 3 ``cfg_error``
   * - Corridor, horizontal usage over capacity
     - 0.788
     - 0.790
     - 0.824
   * - Block setup, slow, the flow's figure (ns)
     - +0.446
     - +0.604
     - +0.593
   * - Cells after routing
     - 15,978
     - 16,155
     - 16,982

The wire at the lanes' pins falls by two thirds. The haul to the shared units
moves onto the port registers' own nets, and the hold repair of the short
capture nets adds about 800 delay cells. The corridor is fuller, because lanes
2 and 3's hauls now leave from its lowest rows.

Power grid
----------

The lane grid is on Metal5 and TopMetal1, with its supply pins on TopMetal1.
Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``). The lane routes signals on Metal1 to Metal5.

The top routes signals on Metal1 to TopMetal1, and TopMetal2 carries power
only. The top grid joins each lane's TopMetal1 supply pins from TopMetal2 and
the top SRAMs' Metal4 pins by Metal5 straps. TopMetal2 shapes wider than 5 um
keep 5 um from a neighbour over any run longer than 50 um (the PDK's TM2.bR),
in straps and rings too.

The specification's 3% static drop on each rail is divided between the levels,
because their drops add. The lane and the top each have 1.5%.

Timing budgets
--------------

Setup is timed at the slow corner (1.08 V, 125 C) with 5% derates on cells and
nets, and hold at the slow and fast (1.32 V, -40 C) corners. Extracted wires
are timed 11% over nominal at the slow corner and 11% under it at the fast
corner, as the sign-off command times them (run R015), with the factors set in
``flow/corners.tcl``. The PDK's SRAM fast model is at -55 C, the nearest it
has. SRAM access times below are read from the PDK's slow Liberty at light
load.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - ring port B read, 2P 512x32 on ``clk_lhc``
     - access 6.56 to 6.62 ns, about 0.6 to 0.8 ns margin
     - 8.32 - 1.05 x 6.62 - 0.25 = 1.12 ns before the capture flop's setup,
       which is 0.3 to 0.5 ns for the scan flop at the slow corner
   * - record store read, 2P 256x32 on ``clk_lhc``
     - access 5.25 ns
     - 8.32 - 1.05 x 5.25 - 0.25 = 2.55 ns before setup
   * - coincidence read, 1P 256x32 on ``clk_lhc``
     - access 5.13 ns
     - 8.32 - 1.05 x 5.13 - 0.25 = 2.68 ns before setup
   * - derandomizer read, 2P 512x32 on ``clk_ro``
     - access 6.62 ns
     - 10.0 - 1.05 x 6.62 - 0.3 = 2.75 ns before setup
   * - 2P 1024x32, not used
     - 7.85 ns with derate
     - 8.32 - 7.85 - 0.25 = 0.21 ns, less than any flop's setup
   * - SRAM write inputs
     - hold of 0.45 to 1.2 ns at the slow corner on ``A_DIN``
     - hold repair adds delay cells on every write input
   * - falling-edge first stage to second stage
     - half cycle, 4.16 ns
     - less 0.25 ns uncertainty, second stage placed beside the first
   * - reset release
     - one cycle from each region's retiming flop, half a cycle to the
       falling-edge first stages
     - recovery across five regions, see Lane port budgets
   * - ``clk_lhc`` and ``clk_ro`` crossings
     - ``set_max_delay`` 8.0 ns with ``-ignore_clock_latency``, hold false
       path in each named direction
     - Gray counts and synchronized levels only
   * - ``clk_lhc`` tree
     - insertion at most 5.1 ns from the block pin, skew 0.7 ns across lanes
       and top
     - the top's tree allows for the lanes' own latency
   * - ``clk_ro`` tree
     - insertion at most 2.7 ns, skew 0.5 ns
     -
   * - sampling spread within a lane
     - 0.4 ns
     - strip pin to sampler, with the clock's arrival on both edges
   * - window selector's registers
     - setup slack at least 0.5 ns at the slow corner
     - one spare stage at 140 um costs about 0.5 ns (section Spare cells)

The layout flow repairs the window selector's registers against a setup
uncertainty 0.5 ns larger than the constraints' 0.25 ns, and takes it off
again before any figure is read. The signed-off constraints are unchanged.

Every SRAM read goes straight into a flop at the macro pins. The ring read is
the tightest path. Its margin comes from placement and from clocking the macro
early or its capture flops late, and it is judged after the clock tree,
because setup reads worse at placement.

Lane port budgets
-----------------

Every lane port except the clock and reset is registered inside the lane and
again on the top side (Hit readout engine interface, section Lane ports). A
path between the two registers has one launching flop, the wire and buffers on
both sides of the lane pin, and one capturing flop. The 8.3167 ns period is
split into a lane share and a top share.

.. list-table::
   :header-rows: 1

   * - Path
     - Lane constraint
     - Lane share
     - Top share
   * - top to lane (``acc_*``, ``cfg_*`` inputs, ``frag_take``)
     - input delay 40%, 3.33 ns
     - 60%, 4.99 ns from the pin to the lane's input register, less 0.25 ns
       uncertainty and setup
     - 40%, 3.33 ns for the top flop's clock to output, the wire through the
       channel and the skew between the two flops
   * - lane to top (``cfg_*`` outputs, ``frag_*``, ``stat_aligned``)
     - output delay 40%, 3.33 ns
     - 60%, 4.99 ns from the lane's output flop to the pin, less 0.25 ns
       uncertainty, so 4.74 ns
     - 40%, 3.33 ns for the wire, the top register's setup and the skew
   * - ``rst_lhc_n`` from the top's retiming flop
     - input delay 20%, 1.66 ns
     - 80%, 6.65 ns to the rising-edge flops, and 30%, 2.50 ns, to the
       falling-edge first stages, which check recovery half a cycle later
     - 20%, 1.66 ns
   * - ``strip[*]``
     - ``set_max_delay`` 1.5 ns from the pin to the first stages
     - sampling spread 0.4 ns
     - a short wire from the block's strip pin directly below

0.4 x 8.3167 = 3.33 ns, 0.6 x 8.3167 = 4.99 ns, 0.2 x 8.3167 = 1.66 ns and
0.3 x 8.3167 = 2.50 ns. The lane side of each path
is one flop and the buffers to its pin, so it needs much less than its share.
The top side is longest for lane 3, whose pins lie under the derandomizers:
from its easternmost pin (x 3,384 um) to the frame and register logic above
lanes 0 to 2 is up to about 2.5 mm of buffered wire, about 1.3 ns of the 3.33
ns at the slow corner. As for the block's ports, the budgets count
from the mean clock arrival at the port registers. The top is timed against
the lane's Liberty model, which holds the lane's real pin timing, so the split
is a planning figure and the full paths are checked by ``make flat-timing``.

Power
-----

Block power is taken from the sign-off's power check on the final layouts, at
the typical corner in ``func``, with the activity of the bench's sustained
workload (one accept every 120 cycles, 24 hits an event). Release 1.1 draws
161.5 mW, of which each lane draws 35.40 mW and the top's own logic 19.89 mW
(run R026, ``scripts/power_breakdown.py``). The block's goal is 120 mW.

.. list-table:: Release 1.1 power by group, mW (R026)
   :header-rows: 1

   * - Group
     - Lane
     - Top
     - Block
   * - SRAMs
     - 9.47 (ring 9.43)
     - 1.26
     - 39.14
   * - flops
     - 18.94
     - 12.57
     - 88.33
   * - clock tree
     - 6.21
     - 5.21
     - 30.05
   * - combinational logic
     - 0.77
     - 0.83
     - 3.91
   * - leakage (included above)
     - 0.005
     - 0.004
     - 0.024

Two causes stand out. The ring is written and read on every cycle, at 42.3 pJ
a write and 36.0 pJ a read in the PDK's typical Liberty, which is 9.4 mW a
lane. Every flop is clocked on every cycle, at about 5 uW a flop with its data
still, and 3,537 of the lane's 3,774 flops and 2,515 of the top's 2,767 change
less than once in 20 cycles. The largest banks are the rate counters (768
flops, 3.61 mW a lane), the rest of the per-strip state (1,056 flops, 5.47
mW), the selector's hit map (720 flops, 3.73 mW), the window table, the lane
and bridge registers, the coincidence valid bits (256 flops, 1.19 mW) and the
accept queue (about 480 flops, 2.0 mW).

.. list-table:: Power levers, estimated from R026
   :header-rows: 1

   * - Lever
     - Lane, mW
     - Top, mW
     - Block, mW
   * - ring written only with a record, in a scrub lap or after a
       realignment (18% of cycles), and read only while a window needs the
       stream (about 36% at the bench's offset of -8 and length of 8)
     - -6.9
     -
     - -27.6
   * - clock gates on the per-strip state, one gate a strip (enable duty
       about 2.4%)
     - -8.4
     -
     - -33.6
   * - clock gates on the hit map (a gate for each group of eight strips),
       lane registers and window table
     - -5.8
     -
     - -23.2
   * - clock gates on the coincidence valid bits, accept queue, bridge and
       frame word registers (not the port registers of the lanes' read data,
       which load every cycle)
     -
     - -5.0
     - -5.0
   * - clock tree below the gates
     - -3.0
     - -1.5
     - -13.5
   * - total
     - -24.1
     - -6.5
     - -102.9

The estimate takes a gated flop at no power and a gate (``sg13g2_slgcp_1``,
30.8 um\ :sup:`2`, about 2 uW with its clock running) at the power of its
enabled cycles, and it rests on the bench's activity. It leaves about 59 mW,
and the block stays under 120 mW even at half of these gains. The layouts of
release 1.2 measure 8.29 mW a lane and 46.11 mW for the block (run R032),
of which the ring takes 0.71 mW. That ring figure is low: the sign-off's power
check weighs each state of an SRAM's enables by the product of the pins'
duties, as if pins on one net switched apart (run R035). With the enables in
their joint states the ring draws 2.44 mW, as its accesses at the Liberty's energies give, the
lane 10.30 mW and the block 56.3 mW (``make sram-power``).

Ring access
~~~~~~~~~~~

Port A writes a slot only in one of three cases: the selector gives a valid
record, the lap is a scrub lap, or the write count has just been realigned by
a counter reset. Port B reads only while a window needs the stream, or for one
lap after a realignment. The stream seen by the window selector is the same,
slot for slot, as that of release 1.1, in which every slot was written.

A slot that is not written keeps its older record, which may be from an
earlier lap, from before a counter reset or from before a lane stop. Two
fields of the record, which release 1.1 left at zero, serve the ring alone.
The lap tag rejects such a record, and the head bit loads the stream count.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - lap tag
     - 4
     - the write's lap count modulo 16
   * - head
     - 1
     - written in phase 0 of the write count

The lap count is a 4-bit count of the slot count's wraps, cleared only by
``rst_lhc_n``. Every lap with count 0 is a scrub lap, in which every slot is
written, so every slot is written at least once in any 16 consecutive laps. A
read of a slot expects the tag of the lap in which that slot was last due, one
lap before its next write. A stale record was written at least 2 and at most
16 laps before its next write, so its tag differs from the expected one by 1
to 15 modulo 16 and never equals it. The record is then taken as an empty slot
(valid at 0). The argument counts laps of the lane's own slot count, which
stops with the lane clock, so it holds across a lane stop of any length. After
``rst_lhc_n``, whose first lap is a scrub lap, no read counts as fresh until
the slot count has wrapped once, because the slots then hold records from
before the reset.

The window selector also needs the crossing number of an empty slot, to close
a window once the stream has passed it. The ring keeps a stream count of
crossing and phase that steps like the write count, one slot a cycle. A fresh
record with the head bit loads it with the record's crossing and phase 0.
Because a realignment forces the write of its first slot, which is a head
slot, and opens the reads for 520 cycles, the stream count follows every
realignment exactly one lap, 510 cycles, after the write count. A second
realignment within that time starts the 520 cycles again, so the head slots of
both are read. In
simulation a full shadow ring, written on every cycle as in release 1.1, is
compared with the stream on every slot that the window selector uses.

The stream is needed from the cycle an accept reaches the lane's port
register until the last window is closed. The read enable is therefore the OR
of the accept pipeline's valid bits and every window that is pending or open,
taken two cycles ahead of the stage that compares the stream. In simulation
an assertion fails where a compared stage was not read. An accept whose window
starts after the accept keeps the reads open until the stream has passed its
range, as any open window does.

The tags and the head bit never leave the lane. The record store takes the
record with these fields at zero, so fragments and frames are unchanged.

The coincidence pipeline is written once a crossing and read only on accepts,
and the derandomizers and the record store are accessed only for words that
are used, so their ports stay as they are.

Clock gating
~~~~~~~~~~~~

A bank whose flops load only on an enable is clocked through a clock gate
(``hre_clock_gate`` around ``sg13g2_slgcp_1``). The gate's enable is the OR of
every condition under which the RTL assigns any flop of the bank, clears
included, so the gated bank holds the same values as an ungated one on every
cycle. Each gated bank has its next state in combinational logic, and in
simulation an assertion fails on any cycle in which the enable is low and the
next state differs from the state. The banks are grouped so that each gate
serves at least about 16 flops.

A gate whose bank always loads whole when it opens takes the bank's new
value without a hold path, which saves a multiplexer a flop. The rate
counters, the hit map's odd and width fields, the window entries' range and
first-record fields, the mask words, the readback and the fragment read data
are built this way, so that the lane's cell area stays within its outline at
56%.

.. list-table:: Clock gates of release 1.2
   :header-rows: 1

   * - Level
     - Bank
     - Gates
     - Enable
   * - lane
     - per-strip line, edge, run and dead-time state, 22 flops a strip
     - 48
     - a bin at the strip's line input or any bit of that state
   * - lane
     - rate counter, 16 flops a strip
     - 48
     - a counted edge below saturation, or a rate clear
   * - lane
     - hit map bits, 24 a group of eight strips
     - 6
     - in phase 0 a hit in the group or a hit still in its map, else a grant
       in the group
   * - lane
     - hit map odd and width fields, 96 a group
     - 6
     - phase 0 with a hit in the group (read only under their hit bit)
   * - lane
     - window entry state, count and flags
     - 8
     - the entry written, pending, matched, closed, passed or taken, a
       renumbering counter reset, or ``acc_clear``
   * - lane
     - window entry range and flags written with the accept, first record
       place
     - 16
     - the accept written to the entry; its first match
   * - lane
     - mask words, dead time and window registers, overflow count, rate
       readback, fragment read data
     - 6
     - the register's write; a dropped hit; a register read; a store read
   * - top
     - coincidence valid bits, 16 entries a group; request and pending
       registers; held coincidence word
     - 19
     - a write into the group; a request; a sampled result
   * - top
     - accept queue entry, 63 flops
     - 8
     - the admit, the coincidence response for its tag, or a lane's release
   * - top
     - event and lost counts, lanes' crossing numbers
     - 3
     - an accept; a loss; an admit
   * - top
     - builder fragment flags, CRC, header word; readout places
     - 7
     - a fragment start, a CRC step, the seal; a readout load or shift

The register bridge is not gated. Its banks pass between ``clk_cfg`` and
``clk_lhc``, and with gates in them the sign-off's gate-level runs from a
random start read a register written in the same access (run R029), so the
bridge stays as in release 1.1.

Never gated are the samplers' first and second stages, the reset and stop
synchronizers, the release retiming flops, the derandomizer's pointer
synchronizers and every flop that loads on every cycle (port registers, phase
and crossing counts, the ring's address and data registers).

Every bank gate's test enable is ``scan_en``. In ``shift`` each gate passes
``clk_scan``, so every chain keeps its length and the stitching is unchanged.
In capture (``scan_mode`` at 1, ``scan_en`` at 0) each gate follows its
functional enable, so the enable logic and the gate are seen by the patterns.
Capture timing is not part of the sign-off, whose modes are ``func`` and
``shift``. The lane gates in ``top_clocks`` keep ``scan_mode``, as before.
While ``rst_lhc_n`` is asserted the gated flops are cleared asynchronously,
and they leave reset on the same edge as the rest of their region, because
the recovery check is made at each gated clock pin. A bank gate whose clock is
stopped low by the lane's own gate keeps its latch transparent, and its enable
comes only from flops of the stopped lane, which do not change. The first
pulse after the restart is therefore whole.

Each gate is placed beside its bank, and the tree builder builds a short tree
below it. The gate's clock then arrives only the depth of that short tree
ahead of the bank's, and its enable has nearly the whole cycle. A gate at the
root would see the clock up to 3.3 ns earlier than its bank and lose that time
from its enable path at the slow corner. The tree is built with the gates in
it, and the ``clk_lhc`` skew, insertion and the shift-mode balance are judged
with them.

Scan
----

Every flop is a mux-D scan flop. The lane has 2 chains and the top has 4. The
chains are stitched by location after the first global placement, and the scan
ports are declared in the RTL. The lane chains pass through the top to block
ports ``scan_in`` and ``scan_out`` 4 to 11, chain 4 + 2i + k being chain *k*
of lane *i*, and the top's own chains use ports 0 to 3.

- Falling-edge flops head their chains, so that a chain changes clock edge
  only once, from falling to rising, and shifts one bit a cycle.
- A lockup latch (``sg13g2_dllrq_1``, reset tied inactive) joins a chain
  wherever it passes from one clock tree to another.
- No chain ends on a synchronizer's first stage.
- ``clk_scan`` has a 40 ns period (25 MHz), and every port budget in
  ``shift`` is 10 ns.

The placement stage lists every chain with its flops in
``build/LEVEL/scan_chains.txt``, and ``make scan-shift`` flushes every chain
in simulation.

Spare cells
-----------

Both levels have spare cells, so that a later change of function can be
made in the metal layers alone. They stand in islands on a lattice over each
level's placed logic. The lattice's pitch p is the same in x and in y, its
rows stand p/2 apart, and every other row is offset by p/2. No point is then
more than p/2 from a node, counted as the Manhattan distance that a route
runs.

The pitch follows from the wire that a metal-only change may add without
repair. Such a change moves a net to a spare gate and back, so it adds two
legs of wire, each up to the distance to the nearest island. No diode can be
added in the metal layers, so the leg into a spare's input must meet the
antenna rule on its own. The smallest spare input, that of
``sg13g2_nand2_1``, has 0.2418 um\ :sup:`2` of gate, and the kit's limit of
200 for the ratio of metal to gate area without a diode allows about 240 um
of minimum-width wire on it. Routed legs run about 1.3 times their Manhattan
length (R044: 346 to 353 um for two legs of 259 to 282 um), so a leg of 140 um
routes to about 180 um, and keeps a margin of a quarter. The greatest
distance from a logic cell to an island is therefore 140 um, and the pitch
280 um, at both levels. Slew and capacitance do not bind: 180 um and a few
pins load a gate of drive 1 with about 40 fF, against its limit of 300 fF.

The timing cost of one spare was measured on release 1.4's final lane
(R044), with one spare put into a register's D net on a copy of the layout
and the new nets timed on their global routes at the slow corner:

.. list-table::
   :header-rows: 1

   * - distance to the island
     - added wire, both legs
     - added delay, ``buf_2`` / ``nand2_1`` spare
   * - 69 um
     - 130 to 166 um
     - 0.27 / 0.22 ns
   * - 138 um
     - 346 to 353 um
     - 0.45 / 0.49 ns
   * - 268 to 322 um (window selector)
     - 504 to 706 um
     - 0.43 to 0.54 / 0.56 to 0.65 ns

Most of the cost is the spare's own delay and the old driver's at their new
loads, not the wire. A change through one spare at the greatest distance
therefore needs an endpoint with about 0.55 ns of setup slack. In release
1.4's final lane 3,961 of its 3,969 setup endpoints had at least 0.6 ns, and
the 8 others were registers of the window selector (0.44 to 0.59 ns).

Placement of the islands
~~~~~~~~~~~~~~~~~~~~~~~~

Every logic cell of both levels lies within 140 um of an island, but for two
slew repair buffers of release 1.9's top, on the net of ``rst_lhc_n`` along
the north edge near the west corner, at 278.3 um and 177.3 um (run R063).
The islands are placed for 135 um, because legalization still moves cells after them, so
the lattice is laid at 270 um. A lattice node gets an island where logic lies
within reach of it and a free row segment lies within a quarter pitch. Where
macros, keep-outs and guards break the lattice, an island is added beside
the point farthest from every island until every point is within reach. The
points are the globally placed logic cells and the signal ports, whose
buffers come after the islands. A cell that global placement left over a
macro counts at the nearest edge of the macro's keep-out, where legalization
puts it. The islands are made by the placement stage after global placement
and before legalization, from a script that finds the logic, macros, guards
and registers by query, and legalization places the cells around them.

.. list-table::
   :header-rows: 1

   * - Region
     - Islands
     - Reason
   * - macros and their halos
     - none
     - no rows
   * - lane side channels
     - small ones, and full ones for the window table, in gaps cut in the
       channels' blockage
     - the channels hold no logic cells and carry the lane's vertical
       traffic; a full island takes 70.08 of their 70.6 um
   * - lane sampler rows
     - any, at least 2 um clear of each first sampling stage
     - the first stages' strip wires make the sampling spread; the second
       stages may move
   * - top, first 30 um above the lanes
     - none
     - the lanes' north pins leave there, and their port registers stand
       there
   * - top, row of strip buffers
     - small ones, between two strip pins and 1.44 um clear of each
     - no strip buffer leaves its pin
   * - top, corridor under the derandomizers
     - any
     - the block's route stage stays clean with them (R049)

A full island holds gates and a flop, a small one five gates. An island is
full where one fits and its region allows it, else small, and an island added
where fewer than 50 cells were left out of reach is small.

.. list-table::
   :header-rows: 1

   * - Island
     - Lane
     - Top
   * - full
     - two ``sg13g2_buf_2``, three ``sg13g2_nand2b_1``, four
       ``sg13g2_and2_1``, three ``sg13g2_nand2_1``, two ``sg13g2_a21o_1``,
       two ``sg13g2_inv_2``, one ``sg13g2_nand3_1``, one
       ``sg13g2_sdfrbpq_1``, one ``sg13g2_antennanp``, five ``sg13g2_tielo``
       and one ``sg13g2_tiehi``: 25 cells, 70.08 um
     - as the lane with three ``sg13g2_and2_1`` and two ``sg13g2_nand2_1``:
       23 cells, 65.76 um
   * - small
     - one each of ``sg13g2_buf_2``, ``sg13g2_nand2b_1``, ``sg13g2_and2_1``,
       ``sg13g2_nand2_1``, ``sg13g2_inv_2``, ``sg13g2_antennanp`` and
       ``sg13g2_tielo``: 7 cells, 14.40 um
     - as the lane without the diode, which leaves no room between two strip
       pins: 6 cells, 12.96 um

The gates follow what the changes of releases 1.3 and 1.5 mapped to. Of
release 1.3's 102 cells (section Functional ECO), 29 were buffers, 18
``nand2b``, 10 ``nand3``, 9 ``nand2``, 9 ``and2``, 8 ``a21o`` and 7 inverters,
and the remaining 12 were of seven kinds used once to three times. Release
1.5's change (section Chained counter resets) mapped to 83 cells, 23 ``and2``,
18 ``nand2b``, 16 ``nand2``, 11 inverters, 11 ``a21o``, one ``nand3`` and
three flops, and one inverter more read renumber beside them (Hit readout
engine releases, section Release 1.5). Most of release 1.3's buffers were its
repair's, so the island weighs ``and2``, ``nand2b`` and ``nand2`` most. The
rarer kinds are made from these by De Morgan's rules. The top keeps fewer
``and2`` and ``nand2``, because with the lane's mix the clock tree stage's
shift clock balance ended with the ``clk_ro`` tree 0.27 ns late (R049).

The antenna diode serves a later leg that runs beyond the budget of the input
that it ends on. The reach is derived from ``sg13g2_nand2_1``'s input (about
240 um of wire at the kit's ratio of 200), while ``A_N`` of
``sg13g2_nand2b_1`` allows about 181 um and the inputs of ``sg13g2_and2_1``
about 192 um, and it is counted to the island's centre (DR50). A change in
the metal layers joins the island's diode to such a leg.

Every input is tied low by the island's own ``sg13g2_tielo`` cells, at most
eight pins each, since the library's fanout limit is 8. A full island's
``sg13g2_tiehi`` is left with its output open for a change that needs a 1. The
spare flop's reset pin is tied low, so it is held in reset and its output is 0
in every simulation, and its clock pin is tied low, so it is no sink of a
clock tree. It sits in no scan chain. The cells are named ``spare_II_CC``
(island and cell), take their row's orientation, and are marked firm and
don't-touch, as are their tie nets, so that no later stage (repair, clock
tree, hold repair, the repair on the routed wires, decap and fill) sizes,
moves, buffers or removes them. Spare outputs carry no net, so they hold no
wire and no antenna.

The window table
~~~~~~~~~~~~~~~~

The islands within 140 um of the window table's registers that the changes
of releases 1.3 and 1.5 moved hold at least the 84 cells of release 1.5's
change by kind. These registers are each entry's state, late, fresh and
previous registers and the stage in-range and past registers, 56 in all.
Islands are added beside the register with the fewest island cells within
140 um until every kind is there. In release 1.6 the entries' registers stand
along the north band above the record store and the stage registers south of
the ring, and the islands on the lattice and those added for reach already
hold every kind, so none is added for the table (R052).

Checks
~~~~~~

``make spare-report`` reads both levels' layouts at the stage that
``LAYOUT_STAGE`` names and lists the islands' capacity by kind and the
islands and the reach of the logic cells by region: in the lane the sampler
rows, the side channels, the window selector's band and the rest, in the top
the corridor, the row of strip buffers and the rest. The window selector's
band spans the rows of its cells outside the side channels, from the tenth
percentile of their height up. The report fails when a logic cell lies more
than 140 um from an island's centre, or when the window table's
neighbourhood holds fewer cells of a kind than release 1.5's change. The
floorplan check reports the lane's utilization with and without the spares.

A spare flop that a later change uses must be joined to its region's reset
release tree and to a scan chain in the same change: its scan enable to the
scan enable net, and its scan input and output spliced between two
neighbours on the same clock tree, with the new chain length recorded. The
project's checks leave out a spare flop only while its clock and its scan
enable are both tied, so a clocked spare that is not stitched fails flat
timing in ``shift``.

Release 1.9's layouts have these islands (R063):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - islands: on the lattice, added, for the window table
     - 42: 23, 19, 0 (15 small)
     - 57: 47, 10, 0 (23 small)
   * - spare cells, area
     - 795, 8,078 um\ :sup:`2`
     - 920, 9,578 um\ :sup:`2`
   * - utilization of the free area after global placement, without and
       with spares
     - 56.4%, 57.7%
     -
   * - farthest logic cell from an island, final layout
     - 134.9 um
     - 278.3 um and 177.3 um (two repair buffers), 133.6 um for every other
       cell

What the spares can carry
~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-report`` gives the capacity of each level by kind. A change of
release 1.5's size, mapped onto the islands beside the window selector by
``make spare-probe`` on the final lane, meets setup at the slow corner
(+0.485 -> +0.483 ns) and keeps hold at the fast corner at +0.072 ns, but 71
of its 198 legs run beyond 140 um, the longest 586 um (R051, and the same on
the release's layout in R052). The change joins the entries' flags along the north band
above the record store to the stage registers south of the ring, about 430
um apart across the macros, and repeaters run out of free buffers between
them. Such a change therefore still needs legs beyond the budget, each with
an island's diode, or new cells.

Verification
------------

A reference model and a self-checking testbench of ``hre_top`` are written from
Hit readout engine interface alone. The sign-off command runs the testbench on
the RTL and on the netlists, once for each run below, and ``reset_all`` and
``random`` with two seeds each.

.. list-table::
   :header-rows: 1

   * - Testbench run
     - Cases
   * - ``+test=workload``
     - One accept per 120 core cycles, 24 hits per event across the four lanes,
       4.0 us latency, at least 150 events, all lanes and the readout busy. It
       prints ``FIGURE event_interval_cycles`` (at most 120),
       ``FIGURE hits_per_event`` (at least 24) and ``FIGURE events_lost``
       (0), and gives the activity for power.
   * - ``+test=resets``
     - Each reset alone at its minimum length in mid-traffic, an access in the
       first cycle after it, ``rst_lhc_n`` alone with ``ro_*`` mid-frame, and
       each reset in each cycle of a pointer transfer.
   * - ``+test=join_bounds``
     - A counter reset sampled at the last edge less than 11 periods after
       the release of ``rst_lhc_n``, and one after the fall of
       ``stop_lhc_req``, which join no lane, and one at the first edge at
       least 12 periods after each, which joins every lane. ``STATUS`` and
       three accepts with hits in every lane show the lanes joined or absent.
       It runs after ``+test=resets`` and ``+test=lhc_reset`` in the same
       run.
   * - ``+test=reset_all``
     - All resets together at their minimum lengths from a random state.
   * - ``+test=overflow``
     - More than three hits in a crossing, accepts in three consecutive
       crossings at 4.0 us latency with offset -7 and three hits in every
       crossing of every lane, and full buffers with the readout held until
       accepts are lost and counted.
   * - ``+test=buffers``
     - Full buffers with lane 0 far busier than the others, once with
       ``ro_ready`` held low and once with ``clk_ro`` stopped, until accepts
       are lost and counted.
   * - ``+test=fine``
     - A strip rising 0.1 ns after a rising and after a falling sampling edge,
       and leading edges at the dead-time boundary of every strip.
   * - ``+test=registers``
     - Reset values, write and read back, the effects of ``MASK``,
       ``DEAD_TIME``, ``WINDOW`` and a non-zero ``COIN_LATENCY``, rate counter
       read and clear against increments, a write and a read in one cycle,
       and every SLVERR case, a stopped lane included.
   * - ``+test=marks``
     - A counter reset and an accept in one cycle, accepts before the first
       counter reset, an accept in the first cycle after ``rst_lhc_n``, and a
       restart with a wrong count realigned 1,000 crossings later.
   * - ``+test=future``
     - Release 1.3: accepts for crossings 1, 7, 8, 1,607 to 1,617, 1,781 and
       1,782 ahead between normal accepts, in each phase, with each window's
       flags and records; the wait of the accept behind a far window; an
       accept in each of the first cycles after a far window closes; every
       credit taken behind a held window; a held window at a lane stop, at a
       renumbering counter reset and at an accept with a counter reset in one
       cycle. It runs after ``+test=marks`` in the same run.
   * - ``+test=stops``
     - Lane stop and rejoin with a counter reset soon after the gate opens and
       accepts for 200 crossings after it, a lane stop with events queued
       behind readout backpressure, a ``clk_ro`` stop, and a ``clk_lhc`` stop
       with its partial frame.
   * - ``+test=random``
     - Random settings of every lane and random traffic, accept spacing and
       readout backpressure.

The project's own checks cover what the sign-off command does not measure.
``make own-checks`` runs them all on the final layouts.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make stop-restart``, ``make stop-restart-netlist``
     - Stops and restarts each clock domain and each lane five times at random
       phases within 50,000 core cycles with traffic running, and fails on any
       event lost or corrupted beyond those flagged. The first target runs on
       the RTL, the second on the netlists, five seeds each.
   * - ``make sync-delay``
     - The workload on the RTL with each synchronizer bit arriving a cycle late
       at random, three seeds of 1,000 events. A seed fails unless the
       derandomizer's crossings saw late bits.
   * - ``make scan-shift``
     - Shift simulation through every chain.
   * - ``make reset-check``
     - Short four-state simulation, in which no control output may be unknown
       after reset, on the RTL and the netlists.
   * - ``make flat-timing``
     - Timing of the top with the four lanes' netlists and parasitics, both
       modes, slow and fast corners.
   * - ``make clock-check``
     - ``clk_lhc`` insertion and skew across lanes and top, ``clk_ro``
       insertion and skew, both modes, slow, typical and fast corners.
   * - ``make sampling-spread``
     - Strip pin to sampler spread within each lane.
   * - ``make sampling-parts``
     - The sampling spread's parts in each lane: spread of the strip delay,
       spread of the clock's arrival, and the offset between the stages of
       the two edges, with the top's share of it at the lane's clock pin.
   * - ``make window-slack``
     - Setup slack of the window selector's registers by group (window
       entries, stream match, marks and ages, descriptors), at least 0.5 ns at
       the slow corner. A register whose D is tied is counted apart.
   * - ``make supply-pins``
     - The layer and every shape of each level's ``VDD`` and ``VSS`` pins
       against the start of the frozen check (section RTL status), which
       the sign-off's frozen check leaves out.
   * - ``make spare-report``
     - Reach of the logic cells to the spare islands by region, and the
       window table's neighbourhood by kind (section Spare cells).
   * - ``make chains``
     - The bench's runs ``chains``, ``incomplete``, ``chain_join`` and
       ``early_crossings`` (chained counter resets, incomplete windows, a
       lane joining in a chain and crossings ended early) on the RTL and the
       netlists.
   * - ``make reset-release``
     - Recovery and removal from each region's release flop, which must reach
       every register of its region and no other.
   * - ``make latency``
     - Strip-to-write latency at most 12 cycles, on the RTL and the netlist.
   * - ``make ring-stale``
     - Lane bench on the RTL and the lane netlist: stale ring slots past the
       crossing alias of 908,820 cycles, after renumbering counter resets
       (two of them one lap apart among them) and after a lane stop and
       rejoin never reach a fragment.
   * - ``make check-floorplan``
     - Utilization on both bases, halos, channel widths, pin sides, macro
       orientations, routing layers, scan chains. Runs in continuous
       integration on the lane's placement.
   * - ``make check-channels``
     - Lane utilization at placement and the channels between the lanes in the
       top's layout.
   * - ``make tm2-spacing``
     - TopMetal2 spacing (TM2.bR) on the final layout.
   * - ``make regressions``
     - The bench's runs ``coin_latency``, ``absent_bound``, ``ro_reset_lost``,
       ``axi_lhc_reset``, ``divider_reset``, ``derand_write`` and
       ``ring_latency`` (release 1.8's faults) and ``coin_queue`` (release
       1.9's) on the RTL and the netlists, one test a run. ``derand_write``
       watches the derandomizer macros' write pins through a bind that only
       these runs compile.
   * - ``make release-1.7-tests``, ``make release-1.8-tests``
     - Each release's runs on the RTL of the release before, each of which
       must end in a failure of the testbench, or of an assertion with a
       nonzero exit, with error lines.

Clock-path slew at the clock pins is judged by the sign-off command's clock
check, so the project has no check of its own for it.

The block's sign-off simulates each lane as its final netlist (the model of
the hardened lane), and the lane's own sign-off runs the same testbench on
the lane's RTL and netlists with the top's RTL around them. In continuous
integration, which builds no layout, the block's checks simulate the lanes
from their RTL.

Continuous integration (``make ci``) runs the sign-off command's lock,
design, bench, coverage and mutants checks on both levels, the lane's
synthesis with its equivalence check, the lane flow through placement with
its checks and ``make check-floorplan``, the equivalence check of the placed
netlist against the RTL, the sign-off command's early checks on the lane's
placement and the top's synthesized netlist, every bad-input case
(``make ci-cases``) and ``make sync-delay``. ``make signoff`` builds both
levels to GDS from the RTL, runs the whole sign-off of the lane and then of
the top, each with the frozen check of section RTL status, and then the own
checks. Every check that the project writes must be seen to fail
once on a bad input, which is kept under ``tests/cases/``.

Windows ahead of their accept
-----------------------------

Release 1.2 held a window open until the stream reached its first crossing,
however far ahead of the accept that crossing lay. An accept whose
``acc_bcid`` lies in the future, as after a loss of counter reset alignment
between the trigger and the chip, could then hold a lane's later fragments
for up to about 1,780 crossings, and the top lost every accept beyond the 8
credits meanwhile. Release 1.3 bounds the wait.

The bound is F = 7 crossings. An accept for a past or current crossing has B
at or before its own crossing a, and the largest ``WINDOW.offset`` is +7, so
S lies at most 7 crossings after a. A window that starts 1 to 7 crossings
after its accept is held as before. One that starts 8 to 1,782 crossings
after it is closed when the accept enters the window table, with the late
flag and no records, which is the outcome that release 1.2 already gave from
1,617 to 1,782.

The lane already computes the age of each accept two cycles after it
arrives, for the absent check, from the lane's crossing count in the cycle
that carries the accept. The accept and the counter reset reach the lane
through the same register stages, but the lane's count loads phase 2 of
crossing 0 at a counter reset, so that records carry the crossing numbers
defined at the pins. It reads the accept's crossing a only when the accept
came in the count's phase 2, and a + 1 in phases 0 and 1. By the age stage
the count has moved on two cycles, so phase 1 there marks an exact age. A
window is far ahead when the age is from 1,782 to 3,556, one more at both
ends when the count was a crossing on, so no crossing exists at which either
outcome can occur. A renumbering counter reset in the accept's cycle or the
next moves the count's phase. The age is then taken as exact, and a window 8
crossings ahead of an accept that came in phase 0 or 1 is held instead, until
the counter reset closes it (below). This is the one case where either outcome
can occur.

A held window can still be overtaken by a renumbering counter reset. Its
first crossing is then never written under its old number, and the stream
reaches the new numbers about 175 crossings later, which could again be far
behind the window. The lane therefore closes every window opened before such
a counter reset at the first slot written after it. The slots written after
the counter reset are marked by the same count that marks fresh history
(Window selection), so the change costs a gate on each window's two stream
match flags. The same rule keeps a window whose range spans the counter reset
from taking a record of a new crossing number that falls inside its range.
In release 1.4 the count marked only the latest counter reset, so a window
opened before the first of two renumbering counter resets less than 520
cycles apart was closed only at the slots after the second, and could take
records written between the two (design review, DR27). From release 1.5 the
lane follows the stream back across two counter resets (section Chained
counter resets).

RTL change
~~~~~~~~~~

The change lies in the window selector alone. Release 1.3 made it as a patch
on a copy of the release 1.2 RTL and an ECO on the routed lane (Hit readout
engine releases, section Release 1.3), and from release 1.4 it stands in the
RTL. Each part of it moves the next state of a few registers of each window
table entry.

.. list-table::
   :header-rows: 1

   * - change
     - registers whose next state changes
     - new next state
   * - far ahead
     - entry state bit 1, entry late flag
     - state bit 1 or (setup enable and far ahead and state bit 0); late or (setup enable and far ahead and not absent), with far ahead from the age, the count's phase and the age stage's renumber flag
   * - renumbering counter reset
     - stage in-range and past flags of each entry
     - in range and not cut; past or cut, with cut = next previous flag and stream fresh and not renumber

The setup enable is the enable of the entry's setup clock gate, which loads
the window range when the accept enters that entry. Under it the state's next
value is CLOSED or PENDING, whose bit 0 is 1 in both, unless the entry's
fragment is taken in the same cycle, which returns the entry to FREE (bit 0
is 0). Bit 0 in the formula keeps that case. The late flag's next value under
the setup enable is 0 in release 1.2. Both formulas therefore equal the RTL's
next state in every state, reachable or not.

Functional ECO
~~~~~~~~~~~~~~

Release 1.3 made this change on its routed lane by a functional ECO, and the
spare islands' mix of gates draws on it (section Spare cells). The new logic
was synthesized as a small module with the lane's libraries and settings and
mapped to 67 cells. With the buffers and delay cells of its setup and hold
repair, release 1.3 added 102 cells to the lane and removed, resized or moved
none (Hit readout engine releases, section Release 1.3). The flow stage that
made it stands in release 1.3's commit (8f76bfc).

Chained counter resets
----------------------

The lane closes every window at the slots written after the first
renumbering counter reset that follows its accept, whatever counter resets
come after it (Hit readout engine interface, section History marks). It
counts two marks back: the mark count follows the latest counter
reset, and the previous mark's count takes over the one before when a new
one comes, so that windows opened between them find the older slots. Both
counts reach 519 exactly when the stream reaches the first slot written after
their counter reset.

A window can see two renumbering counter resets before the stream reaches the
slots after the first only when they are less than 520 cycles apart. At the
second, the window's own end is the first one's slots, which the previous
mark's count now follows. Each entry therefore needs to know whether it has
passed its second counter reset. Its fresh flag carries this: a window that
has passed two counter resets has already passed its own start (the stream
reached the slots of the mark before the first, or the window was not fresh),
so its fresh flag is cleared then, and a window that is not fresh and sees
the previous mark's count reach its end is cut. A third counter reset less
than 520 cycles after the first leaves no count for the first, so the windows
opened before the middle one are cut at once. Two registers record which case
stands, and a third one records two counter resets in the accept's own
pipeline, where the entry is loaded.

Register change
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - release 1.4
     - release 1.5
   * - ``chain`` (new)
     - none
     - at a renumbering counter reset, set when the stream has not reached
       the slots after the one before; cleared by ``acc_clear`` and while the
       lane is not aligned; held otherwise
   * - ``lost`` (new)
     - none
     - at a renumbering counter reset, set when the stream has not reached
       the slots after the one before the one before; cleared and held as
       ``chain``
   * - ``age_twice`` (new)
     - none
     - renumbering counter resets in both of the accept's first two cycles,
       loaded every cycle beside ``age_previous``
   * - entry ``fresh``
     - loaded with not ``age_fresh`` when the accept enters the entry, on
       the entry's setup clock gate
     - on the entry's own clock gate: at the entry's setup, not
       ``age_fresh`` and not (``age_twice`` or ``age_previous`` and
       renumber); cleared by a renumbering counter reset while the entry's
       previous flag is set; held otherwise
   * - ``stage_in_range``, ``stage_past`` of each entry
     - cut = next previous flag and stream fresh and not renumber
     - cut also when the entry is not fresh and the older cut holds: ``chain``
       and not stream fresh and (previous mark's count at its end or
       ``lost``)

The entry's clock gate is enabled by every renumbering counter reset and by
the entry's setup, so the fresh flag can move to it. Every register of
release 1.4 keeps its next state except these, so the change lies in the
window selector alone. Release 1.5 made it by an ECO on release 1.4's routed
lane (Hit readout engine releases, section Release 1.5). From release 1.6
it stands in the RTL, and both levels are synthesized and laid out with it.

Crossings ended early and incomplete windows
--------------------------------------------

Release 1.6 makes two changes to the lane and one to the builder, so that no
record is lost or corrupted without a flag (Hit readout engine interface,
sections Crossings ended early and History marks). Both lane changes are made
in the RTL, and the lane and the block are built again from it.

Bin grouping
~~~~~~~~~~~~

The hit map of release 1.5 loads at the end of every cycle in which the
lane's phase count reads 0. It then holds the bin pairs that the strip line
sampled 6, 5 and 4 cycles earlier (line stages 5 to 3) as phases 0, 1 and 2,
the selector picks one hit a cycle until the next load, and the pick in the
load cycle carries the overflow flag. The ring's write count follows the block
pins nine cycles late, because the counter reset reaches it through seven
delay stages, so the k-th pick after a load (k = 0, 1, 2) is stamped with the
crossing of the cycle 6 - k cycles before the load. Map, picks and stamps
agree while the count runs in step with the pins. The lane realigns its count
2 cycles after E0, so the two cycles E0 + 1 and E0 + 2 keep the old phases.
When the counter reset lands in phase 2 of crossing X these are the same. When
it lands in phase 0 or 1, the count's phase-0 cycles around it are 4 or 2
cycles apart, and release 1.5 gives these records:

.. list-table::
   :header-rows: 1

   * - counter reset in
     - load at
     - bins loaded as phases 0, 1, 2
     - picks and stamps
     - records that go wrong
   * - phase 0 of X
     - E0
     - X-2 phases 0, 1, 2
     - 4, stamped X-2, X-2, X-2, X-1
     - a fourth hit of X-2 comes out numbered X-1 with the fine time of its
       own crossing, the third record has no overflow flag, and a fifth hit
       sets it on the fourth
   * - phase 0 of X
     - E0 + 4
     - X-1 phases 1, 2, X phase 0
     - 3, stamped X-1, X-1, X
     - fine times of X-1 phases 1 and 2 read 2 bins early and those of X 4
       bins late, a hit of X numbered X-1 when it is picked first or second
       and one of X-1 numbered X when picked third
   * - phase 0 of X
     - none
     - X-1 phase 0
     -
     - hits in bins 0 and 1 of X-1 are lost with no flag
   * - phase 1 of X
     - E0 + 2
     - X-1 phases 0, 1, 2
     - 2, stamped X-1, X-1
     - a third hit of X-1 is dropped and the second record carries the
       overflow flag, which ``HIT_OVERFLOW`` counts
   * - phase 1 of X
     - E0 + 4
     - X-1 phase 2, X phases 0, 1
     - 3, stamped X-1, X, X
     - hits of X-1 phase 2 come out a second time with fine time 0 or 1,
       those of X 2 bins late, and the numbers follow the pick order

Crossing 0 of the new numbering loads at E0 + 7 in both cases and is right.
The width of a hit is taken from the strip line at the load, so it is right
in every case.

Release 1.6 groups the line by the phases at the pins. A six-stage shift
register in the sampler (``line_delay[2:0]`` then ``line_start[5:3]``) holds,
for each of the last six cycles, whether that cycle began a crossing at the
pins, bit k for the cycle k + 1 cycles back. Its first stage loads the
count's phase 0. The lane sees the counter reset in the cycle that begins at
E0 + 2, and it then knows that E0 + 1 began crossing 0 and that E0 + 2 did
not, so it sets the second stage and clears the first. The hit map loads
when ``line_start[5]`` is set, that is when line stage 5 holds the first bin
pair of a crossing, and masks the bins of line stage 4 when ``line_start[4]``
is set and those of line stage 3 when ``line_start[4]`` or ``line_start[3]``
is set, since a later crossing began there. The selector marks the overflow
at the pick in its next load cycle. A crossing of L phases therefore gets
exactly L picks, made in L cycles and written to its own L slots, each
stamped with its own crossing and carrying its own fine time. The line and
its widths, the write count, the ring and the latency are those of release
1.5. The count's phase still serves the window selector, whose accept and
mark logic are unchanged.

Incomplete windows
~~~~~~~~~~~~~~~~~~

A third renumbering counter reset less than 520 cycles after the one two
before it still closes the windows opened before the middle one at once,
because the lane keeps no count for the oldest mark and a further count would
only move the limit to four counter resets. Each window table entry instead
records that it was closed this way, and the fragment carries the flag to the
frame. The older cut of release 1.5 is the OR of two cases. With the previous
mark's count at its end it is the window's own end, and with ``lost`` it is
the early close. Only the second sets the flag. The stage register
``stage_lost`` takes that case for each entry beside ``stage_past``, and the
entry's ``incomplete`` flag is set when the entry closes with it, so a window
that passes its range at the same slot is flagged too.

A window opened between the first and the middle counter reset waits for the
previous mark with its fresh flag set. The third counter reset clears that
flag, and in release 1.5 the cut reached the window's stage one cycle later.
The slot classified in the counter reset's own cycle, which belongs to the
older numbering, was then matched against the window as if it had been
reached, so the window could take a record of another crossing or close on
it without a cut (the bench's chains test saw such windows close with no
records one cycle early). Release 1.6 cuts these windows in the counter
reset's own cycle (``lost_start``: a renumbering counter reset while the
previous mark's count has not reached its end, which is the condition that
sets ``lost``), and flags them like the others.

The lane's ``frag_flags`` has three bits and its pins are frozen. An absent
window never has the late or overflow flag, so the code 11 in bits 2:1, which
release 1.5 never sent, carries the incomplete flag, and the late flag of an
incomplete window is not sent. The builder decodes the code into the lane
incomplete bits of word 1.

Register change
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - release 1.5
     - release 1.6
   * - ``line_delay[2:0]``, ``line_start[5:3]`` in ``lane_sampler`` (new)
     - none
     - stage 0 loads phase 0 and no counter reset, stage 1 loads stage 0 or
       the counter reset, the others shift. Reset by ``rst_lhc_n`` alone
   * - hit map bits of each group
     - load the hits when the phase reads 0, else clear the granted hit
     - load the hits when ``line_start[5]`` is set, phase 1 only without
       ``line_start[4]`` and phase 2 only without ``line_start[4]`` or
       ``line_start[3]``, else clear the granted hit
   * - map and field clock gates of each group
     - enabled for a load when the phase reads 0
     - enabled for a load when ``line_start[5]`` is set
   * - ``select_overflow``
     - phase 0 and a hit found and more left
     - ``line_start[5]`` and a hit found and more left
   * - ``stage_lost`` of each entry (new)
     - none
     - the entry's lost cut, loaded every cycle beside ``stage_past`` and
       cleared with it. The lost cut is ``chain`` and not stream fresh and
       ``lost`` for an entry that is not fresh, and ``lost_start`` and the
       previous flag for one that is fresh
   * - ``stage_in_range``, ``stage_past`` of each entry
     - cut = next previous flag and stream renumbered, or not fresh and the
       older cut
     - cut also on the entry's lost cut
   * - entry ``incomplete`` (new)
     - none
     - on the entry's own clock gate: cleared at the entry's setup, set when
       a pending or open entry closes through the stream stage with
       ``stage_lost``, held otherwise; in a cycle that does both, the setup's
       clear wins, so an absent window or one far ahead set up in a freed
       entry is never flagged incomplete (DR47)
   * - ``frag_flags``
     - absent, late and overflow of the head entry
     - absent or incomplete, late or incomplete, and overflow
   * - builder ``absent``, ``late`` of each lane
     - absent when the lane is not in the accept or bit 2 is set, late when
       in the accept and bit 1 is set
     - absent when the lane is not in the accept or bits 2:1 read 10, late
       when in the accept and bits 2:1 read 01
   * - builder ``incomplete`` of each lane (new)
     - none
     - in the accept and bits 2:1 read 11, on the start clock gate with the
       other flags

The new registers are 6 in the sampler, 16 in the window selector and 4 in
the builder, each a scan flop on the reset of its neighbours. In the window
selector ``stage_lost`` reads the terms that the older cut already computes,
the entry's fresh and previous flags and renumber, and the cut takes it as
one more early input, and ``incomplete`` reads the entry's close, which
its state already uses, so no path through the stream's compare gets longer.
In the selector the load select comes from a flop instead of a compare of the
phase, and the mask adds a gate on the hits from the strip line, whose paths
are short. The find-and-clear path does not change.

Release 1.7
-----------

Release 1.7 changes two things in the lane (Hit readout engine interface,
sections History marks and Registers). It made both in the metal and via
layers of release 1.6's routed lane (section Metal-only mapping). Release 1.8
folds them into the RTL and lays both levels out from it.

Closing slot at E3 + 2
~~~~~~~~~~~~~~~~~~~~~~

The third counter reset of a chain cuts the windows opened before the middle
one from the first slot that the stream classifies after it, the slot read
at E3 + 2. A window that this slot closes on its own has every record, in two
ways. The slot lies past the window's range, or it is the first slot after
the oldest counter reset, which happens when the third comes exactly 519
cycles after the first. The lane keeps each case apart:

- ``older_due`` is loaded every cycle with a renumbering counter reset and the
  previous mark's count at 518, one short of its end. In the next cycle the
  count would have reached the oldest mark's slots, so the lost cut is held
  off for every entry that is not fresh and whose ``stage_lost`` is clear.
  The older cut still closes those windows at that slot.
- ``stage_keep`` of each entry is loaded every cycle beside ``stage_lost``
  with NOT (``start_previous`` and the slot past the entry's range and the
  entry not fresh and its ``stage_lost`` clear). ``start_previous`` marks the
  first cycle after a renumbering counter reset, the first cycle of the cut.
  The entry's ``incomplete`` flag is set by a close with ``stage_lost`` and
  ``stage_keep``.

A window still fresh in that cycle was opened after the first counter reset
and keeps its flag. So does one whose ``stage_lost`` is already set: the
third's own cut took it in its cycle (``lost_start``) while it was pending,
and cleared its fresh flag after (DR57). ``stage_keep`` takes the entry's
past term before the cut, so the flag is decided from the stage registers in
the cycle of the close, as in release 1.6.

Incomplete seen
~~~~~~~~~~~~~~~

``incomplete_seen`` in the lane's registers is set in the cycle in which a
window closes with the incomplete flag (a close with ``stage_lost`` and
``stage_keep``, not in a cycle of ``acc_clear``) and cleared by a write to
the status word, which the lane already acknowledges. A set wins over a
clear in the same cycle, as for ``HIT_OVERFLOW``. The top's register block
passes every access in a lane's range to the lane, so it does not change.

Register change
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - release 1.6
     - release 1.7
   * - ``older_due`` (new)
     - none
     - each cycle: a renumbering counter reset and ``previous_cycles`` at 518
   * - ``stage_lost`` of each entry
     - the entry's lost cut
     - the same, with the lost cut of an entry that is not fresh held off
       while ``older_due`` is set and ``stage_lost`` is clear
   * - ``stage_keep`` of each entry (new)
     - none
     - each cycle: NOT (``start_previous`` and the slot past the range and
       not fresh and ``stage_lost`` clear)
   * - entry ``incomplete``
     - set at a close with ``stage_lost``
     - set at a close with ``stage_lost`` and ``stage_keep``
   * - ``incomplete_seen`` (new)
     - none
     - set at a close that sets an entry's ``incomplete``, else cleared by an
       accepted write of the status word; reset by ``rst_lhc_n``

Metal-only mapping
~~~~~~~~~~~~~~~~~~

Release 1.7 mapped its change onto 117 spare cells of release 1.6's routed
lane, with no cell added, removed, resized or moved, and changed Metal1 to
Metal5 and Via1 to Via4 alone. The patches (``eco/``), the ECO stage
(``flow/spare_eco.tcl``, ``flow/lane_eco.mk``) and their scripts stay in the
tree and run at commit 18b27b2; the build no longer includes them. The
mapping loaded drive-1 gates of the window selector's match stage and left
its stream match at 0.211 ns against the 0.5 ns of section Spare cells (run
R058). The synthesized change of release 1.8 is timed as any other logic.

Release 1.8
-----------

Release 1.8 mends seven faults of release 1.7 (Hit readout engine design
review, DR67 to DR73), and lays both levels out again from the RTL for a full
mask set. The interface keeps every port and register. Each fault has a test
of the testbench (section Verification) that fails on release 1.7's RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``top_coin``
     - Entries are written only with a result, cleared 16 crossings ahead of
       the count, and tagged with their numbering modulo 4 (section Top
       pipeline).
   * - ``lane_window``
     - The absent test's half-orbit bound takes the count's lead into
       account, as the far-ahead test does, so a window 1,781 crossings
       behind its accept is absent in every phase.
   * - ``top_derand``
     - The finished-frame count outlives ``rst_ro_n`` until the write side
       has read it (section Derandomizer crossing).
   * - ``top_axi``, ``top_clocks``
     - The slave's view of the ``clk_lhc`` side is cleared at once by
       ``rst_lhc_n``; the divider stops on a ``clk_lhc`` edge (section Resets
       and stop requests).
   * - ``top_builder``
     - The derandomizer's write enable clears at once and its address and
       data hold, so no edge sees an address that the builder did not set.
   * - ``lane_ring``
     - The latency assertion of the testbench compares each first slot with
       the sampling count of its own numbering.

Release 1.9
-----------

Release 1.9 changes ``top_coin`` so that accepts closer than the one per
crossing that the interface allows for ``acc_strobe`` also get their
crossing's result (Hit readout engine design review, DR81, which also closes
DR80); the interface still forbids them, and release 1.8 meets the interface.
In release 1.8 a read queued behind such a burst of accepts could find its
entry written after its accept's crossing had ended. Entries follow a crossing count that counter resets do not reset, and
a queued read whose entry is about to be written takes a copy first (section
Top pipeline). The interface keeps every port and register, and the lane's
RTL is that of release 1.8. Both levels are built from the RTL again, and
the test ``coin_queue`` fails on release 1.8's RTL.

Open points
-----------

- Bin boundaries at the strip pins. Bins are referred to the block's
  ``clk_lhc`` pin, but the samplers see the clock after its insertion delay
  and the strips after their own input path. The offset between the two moves
  every bin boundary at the strip pins. ``make sampling-spread`` reports this
  offset with the spread.

RTL status
----------

The RTL was frozen at the first whole sign-off runs of both levels. A later
RTL change needs a reason from a report, a review or a failing test, written
in its commit. Line and branch coverage run in the continuous integration
from the freeze on. Release 1.1 changed no RTL. Release 1.2 reopened the RTL
with the power report as its reason (ring access and clock gates), and with
one failing test of the window selector found on the way; each change is
listed in Hit readout engine releases, and the RTL is frozen again at release
1.2. Release 1.3 kept that RTL as it was, and its change of function was a
patch on a copy (section Windows ahead of their accept), made in the layout by
an ECO. Release 1.4 folded the patch into the RTL and the testbench and built
both levels from them again. Release 1.5 made its change (section Chained
counter resets) in the same way, as a patch and an ECO on release 1.4's
routed lane. Release 1.6 folded that patch into the RTL and the testbench and
reopened the RTL for two faults, DR46 and DR38 of Hit readout engine design
review, whose changes are those of section Crossings ended early and
incomplete windows. Release 1.7 made its change as a patch and a metal-only
ECO on release 1.6's routed lane. Release 1.8 folds that patch into the RTL
and the testbench and reopens the RTL for the seven faults of section
Release 1.8. Release 1.9 reopens it for the fault of section Release 1.9. Both levels are built from the RTL alone for a full mask set,
and no change is made on the routed layout of an earlier release.

The die area limits of each level hold the outlines of release 1.0, and the
block's sign-off configuration adds the goals of release 1.1 (at most
5,000,000 um\ :sup:`2` and an outline between 2.4:1 and 2.6:1) and of release
1.2 (at most 120 mW at the bench's workload). The configurations keep the
ports, pins, pin order and outline of release 1.5 at both levels. The frozen check starts from a DEF of each level that holds release
1.5's outline, rows, macros and pins, written by ``scripts/outline_def.py``
and kept in the tree, so that no earlier release is rebuilt for it. ``make
frozen-start`` writes both DEFs again from release 1.5 rebuilt from its
commit (e6fca81). The frozen check compares signal pins only, so ``make
supply-pins`` compares each level's supply pins with the same start.
