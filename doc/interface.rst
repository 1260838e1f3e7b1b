Hit readout engine interface
============================

The hit readout engine (``hre_top``) samples the strip levels of four RPC
layers, tags each hit with its crossing number and fine time, keeps it for the
trigger latency, and on each accept sends one CRC-protected event frame on the
readout stream. Each layer is handled by one copy of the lane ``hre_lane``.
This document specifies what is seen at the ports and registers of both
levels. Where two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free.

Clocks and timing references
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_lhc``
     - port
     - 8.3167 ns (120.24 MHz)
     - lanes and top core logic
   * - ``clk_cfg``
     - divide by 2 of ``clk_lhc`` inside the block, forwarded on ``clk_cfg_out``
     - 16.6334 ns
     - AXI4-Lite slave
   * - ``clk_ro``
     - port, asynchronous to the others
     - 10.0 ns
     - readout side of the derandomizer, ``ro_*``
   * - ``clk_scan``
     - port
     - 40.0 ns
     - every flop, scan shift only

A crossing lasts three ``clk_lhc`` cycles, called phases 0, 1 and 2. Let E0 be
the ``clk_lhc`` rising edge at which ``acc_bcr`` is sampled high at the block
pins. Crossing *n* (0 to 3563) of that orbit then consists of the cycles that
begin at the edges E(n,p) = E0 + 1 + 3n + p, for phase p = 0, 1, 2. The count
wraps from 3563 to 0 and continues until the next counter reset.

Every strip is sampled on both edges of ``clk_lhc``. The level at edge E(n,p)
is bin 2p of crossing *n*, and the level at the falling edge that follows is
bin 2p+1, so bins 0 to 5 are the fine time within the crossing (4.16 ns
each). The sampling reference is the block's ``clk_lhc`` pin, and a strip
transition closer than the setup and hold window to a sampling edge may fall
into either bin. In the layout every strip is sampled later than the pin edge
by the clock insertion delay less the strip's input delay. Only the spread of
that difference within a lane is specified (0.4 ns).

Block ports
-----------

Every input is driven by ``sg13g2_buf_4`` and every output is loaded with
20 fF. Budgets are given against the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``strip0`` .. ``strip3``
     - in
     - ``STRIPS`` each
     - asynchronous
     - south, under lanes 0 to 3
     - strip discriminator levels, active high
   * - ``coin_data``
     - in
     - 32
     - ``clk_lhc``, 3.7 ns input delay
     - north
     - coincidence result of one crossing
   * - ``coin_valid``
     - in
     - 1
     - ``clk_lhc``, 3.7 ns
     - north
     - ``coin_data`` is valid in this cycle
   * - ``acc_strobe``
     - in
     - 1
     - ``clk_lhc``, 3.3 ns
     - north
     - accept, one cycle per accepted crossing
   * - ``acc_bcid``
     - in
     - 12
     - ``clk_lhc``, 3.3 ns
     - north
     - crossing number of the accepted crossing, with ``acc_strobe``
   * - ``acc_bcr``
     - in
     - 1
     - ``clk_lhc``, 3.3 ns
     - north
     - counter reset, one cycle
   * - ``clk_lhc``, ``rst_lhc_n``, ``stop_lhc_req``, ``stop_lane_req[3:0]``
     - in
     -
     -
     - north
     - core clock, its reset and stop requests
   * - ``ro_data``
     - out
     - 32
     - ``clk_ro``, 5.0 ns output delay
     - east
     - readout stream word
   * - ``ro_valid``
     - out
     - 1
     - ``clk_ro``, 5.0 ns
     - east
     - ``ro_data`` holds a word
   * - ``ro_ready``
     - in
     - 1
     - ``clk_ro``, 4.5 ns input delay
     - east
     - the receiver takes the word
   * - ``clk_ro``, ``rst_ro_n``, ``stop_ro_req``
     - in
     -
     -
     - east
     - readout clock, its reset and stop request
   * - ``s_axi_*``
     - in/out
     -
     - ``clk_cfg``, 6.6 ns in and out
     - west
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - west
     - forwarded ``clk_cfg`` for the AXI master
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - west
     - reset of the AXI slave
   * - ``clk_scan``, ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - west
     - scan clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - ``clk_scan``, 10 ns
     - west
     - chains 0 to 3 are the top's, chain 4+2i+k is chain k of lane i

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[15:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[15:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. AWPROT and ARPROT are not
present.

Inputs on ``clk_lhc`` are sampled on every rising edge. ``acc_strobe`` is
asserted at most once per crossing, and ``coin_valid`` at most once per
crossing. ``scan_mode`` and ``scan_en`` are 0 in functional operation.

Hit function
------------

For each strip *s* of lane *i* the bins are scanned in time order.

- A leading edge is a bin with level 1 whose previous bin has level 0, seen
  while the strip is neither masked nor dead.
- The width of a hit is the number of consecutive level-1 bins from its
  leading edge, saturating at 6 (one crossing). Widths 1 to 6 are reported.
- The strip is dead from the leading edge to the first level-0 bin after it,
  that bin included, or to the bin in which the width saturates if that comes first, and then
  for ``DEAD_TIME`` further bins. A leading edge in a dead bin is ignored and
  not counted.
- Every leading edge that is not ignored increments the strip's rate counter.

After ``rst_lhc_n`` the lane takes every strip as 0 in the bin before the
first one that it samples, so a strip that is high when the lane leaves reset
gives one leading edge, which its rate counter counts. The first bin sampled
depends on the phase of the release at the lane, so a strip that changes in
the first cycle after the release may count one leading edge more or fewer.
Before a lane joins, the grouping of its bins into crossings, and so the
``HIT_OVERFLOW`` count of that time, are not specified.

A crossing's hits are the leading edges in its six bins, and with a short
``DEAD_TIME`` one strip can give up to three of them. Up to three hits of a
crossing are recorded, in increasing strip order, and the hits of one strip in
the order of their bins. When a crossing has more than three, the others are
dropped, the crossing's third record carries the overflow flag, and the lane's
``HIT_OVERFLOW`` counter increments by one. A crossing that a counter reset
ends early keeps fewer (Crossings ended early).

Hit record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - 1 in every record sent in a frame
   * - 30
     - overflow
     - hits of this crossing were dropped
   * - 29:18
     - bcid
     - crossing number of the hit
   * - 17:11
     - strip
     - strip index within the lane
   * - 10:8
     - fine
     - bin of the leading edge, 0 to 5
   * - 7:5
     - width
     - width in bins, 1 to 6
   * - 4:0
     -
     - zero

Strip-to-write latency
~~~~~~~~~~~~~~~~~~~~~~

Each lane writes its ring at a fixed delay after sampling. The first record of
crossing *n* is written at the lane clock edge 11 cycles after E(n,0), and the
second and third at the next two edges. A strip that rises just after the
falling edge of phase 2 of crossing *n*-1 is sampled in bin 0 of crossing *n*,
so its record is written 11.5 cycles (95.6 ns) after the transition. The
specification's bound is 12 cycles (99.8 ns).

Crossings ended early
~~~~~~~~~~~~~~~~~~~~~

A counter reset sampled at E0 in phase 0 or 1 of crossing X ends X after L = 1
or 2 phases, and crossing 0 begins at E0 + 1. Crossing X then has 2L bins
(bins 0 and 1, or 0 to 3) and L slots in the ring. The lane groups bins into
crossings by the phases at the block pins, not by its own count, which it
realigns 2 cycles after E0. Every record of these crossings therefore carries
the crossing number and fine time of its hit as defined at the block pins.
Crossing X keeps up to L hits, chosen as in any crossing. When it has more,
the others are dropped, its last record carries the overflow flag and
``HIT_OVERFLOW`` increments by one. Every other crossing is recorded as in
normal operation, and the first record of X is written 11 cycles after
E(X,0) like that of any crossing.

.. list-table::
   :header-rows: 1

   * - counter reset sampled in
     - crossings up to X-1
     - crossing X
     - crossings from 0
   * - phase 0 of X
     - up to three records each, true number and fine time
     - bins 0 and 1, one record at most, its overflow flag set when X has
       more hits
     - up to three records each
   * - phase 1 of X
     - up to three records each
     - bins 0 to 3, two records at most, the second with the overflow flag
       when X has more hits
     - up to three records each
   * - phase 2 of X
     - up to three records each
     - up to three records, X is not ended early
     - up to three records each

``acc_bcr`` high in two consecutive cycles ends crossing 0 of the first
counter reset after its phase 0, as in the first row. Each counter reset of a
closer series applies the table in turn, so a crossing is never shorter than
one phase.

The table holds in every lane whose clock runs through the counter reset,
whatever its state:

- A lane that joins at the counter reset has its history mark set at it, so
  its slots of X and the crossings before X lie before the mark and are never
  sent. A window that reaches them is absent. Its records from crossing 0 on
  follow the table, also when its own count was at another phase before the
  counter reset.
- A lane whose stop request is seen at or near the counter reset keeps
  running until the oldest queued accept has read its fragment, and that
  fragment follows the table. The lane is absent from every later frame, and
  a lane whose clock gate has closed before the counter reset reaches it
  never sees it.
- While ``acc_clear`` is high at the counter reset (a lane stopped or
  rejoining that this counter reset does not join), the lane realigns its
  count and its grouping of bins, but its mark stays clear and frames show it
  absent. ``acc_clear`` falling with the counter reset is the join above.
- A counter reset sampled while ``rst_lhc_n`` is asserted reaches no lane. A
  counter reset sampled less than 11 ``clk_lhc`` cycles after the release
  joins no lane, whether or not it reaches them, so their records of those
  crossings are never sent, and the lanes join at the first one sampled at
  least 12 cycles after it. From its crossing 0 on their records follow the
  table.

Release 1.5 did not specify these records. It could give a hit of X-2 a record
numbered X-1, drop the hits of phase 0 of X-1 or record a hit of phase 2 of
X-1 twice, shift the fine time of hits in X-1 and X, and set or lose the
overflow flag of X-2 and X-1.

Accepts and windows
-------------------

An accept sampled with ``acc_strobe`` in crossing *a* asks for the event of
crossing B = ``acc_bcid``. Each lane copies its records of crossings S to
S+L-1, with S = (B + ``WINDOW.offset``) mod 3564 and L = ``WINDOW.length``.

The lane reads its ring as a stream, one slot per cycle, 509 cycles after the
slot was written. A window is complete when (a - S) mod 3564 is at most 168
crossings. It is late, with the late flag set and the records in the slots
that the stream read before the lane opened the window missing, when
(a - S) mod 3564 is from 172 to 1781. The outcome for 169 to 171 is either of these. With ``WINDOW.offset``
at -8 this allows a trigger latency of 160 crossings (4.0 us). A window that
starts after the accept, (S - a) mod 3564 from 1 to F = 7, is held open until
the stream has read its last crossing, and is then complete. A window that
starts F + 1 to 1,782 crossings after the accept is closed at once, late and
with no records. The lane compares S with the crossing of the accept itself,
so there is no crossing at which either outcome can occur, with one
exception. When a renumbering counter reset is sampled in the accept's cycle
or in the next cycle, a window that starts F + 1 crossings after the accept
may also be held, and it then closes with no records when the stream reaches
the slots written after the counter reset (History marks).

The bound F follows from the ``WINDOW.offset`` range. An accept for a past or
current crossing has B at or before a, so its window starts at most
``WINDOW.offset`` = +7 crossings after a. A window that starts further ahead
can only come from an accept whose ``acc_bcid`` lies in the future, for
example after the trigger and the chip have lost counter reset alignment.
Fragments leave a lane in accept order, so the accepts after a held window
wait behind it, for at most about 190 crossings from the held window's accept.
The window closes when the stream reads the slot after its range, which ends
F + 7 crossings after the accept, and the stream reads a slot 520 cycles (173
crossings) after the start of its crossing.

A window that starts at or before its accept, (a - S) mod 3564 from 0 to
1,781, must start at or after the lane's history mark, that is (a - S) mod
3564 must not exceed the crossings elapsed since the mark. When it does not,
the lane sends no records for the accept and sets its absent flag. A window
that starts after its accept is never absent while the mark is set.

Admission
~~~~~~~~~

The top admits an accept only when every joined lane can take it. The top
holds up to 8 admitted accepts whose frames it has not built, and an accept
that finds 8 is not admitted. A lane holds
up to 8 admitted accepts whose fragments have not yet been read by the top.
Each has a window, a descriptor and 24 words of the lane's 256-word record
store reserved. An accept that is not admitted is counted in ``LOST_COUNT``
and in the lost-event count of the next frame header, and its event number is
used up. The top also does not admit accepts while ``stop_lhc_req`` is
asserted or the top is in reset. An accept and a counter reset in one cycle
are both taken. The accept's ``acc_bcid`` is used as given, and the counter
reset applies to the following cycles.

Each admitted accept carries a lane participation mask, which holds the lanes
that were joined when it was admitted. When a lane's stop request is seen, its
bit is cleared in every queued accept except the oldest, which keeps the lane.
The lane's clock gate closes after that accept has read its fragment of the
lane and no register access to the lane is in progress.

Coincidence results
~~~~~~~~~~~~~~~~~~~

A coincidence result sampled with ``coin_valid`` in crossing *m* belongs to
crossing (m - ``COIN_LATENCY``) mod 3564. It is stored in phase 0 of crossing
m+1 in the 256-entry coincidence pipeline, which holds the last 256 crossings
counted across counter resets. An accept sampled in crossing *a* for crossing
B reads it when d = (a - B) mod 3564 lies from ``COIN_LATENCY`` to 200, B is
at or after the top's history mark, and a result for B was sampled. Otherwise
the frame's coincidence word is 0 and its coincidence-invalid flag is set.

The accept reads the pipeline as it stood at the end of its own crossing,
whatever is written later. ``COIN_LATENCY`` may be written at any time. When a
change of it gives crossing B two results, the accept reads the one sampled
last up to the end of its own crossing.

History marks
~~~~~~~~~~~~~

The top and each lane keep a history mark. It is cleared by ``rst_lhc_n``, by
a ``clk_lhc`` stop request, and, for a lane, by a lane stop. It is set at the
first counter reset after that, to crossing 0. A counter reset that arrives
while the mark is set, in a cycle where the count would not have wrapped to
crossing 0 anyway, renumbers the crossings and sets the mark anew at crossing
0. Reads that reach before the mark are flagged and never sent as data. A
frame is flagged unaligned while the top's mark is clear.

A window belongs to the numbering in force in its accept's cycle, so a
renumbering counter reset sampled in that cycle or later comes after it. The
first renumbering counter reset after the accept ends the window's records.
The window takes only the records of crossings that began before that counter
reset, whose last slots are written up to 11 cycles after it. Its crossings
from the counter reset on have no records and set no flag. The window closes
at the latest when the stream reaches the first slot written after the
counter reset, 521 cycles after the edge at which the block pins sample it
(about 173 crossings), so a held
window that the counter reset overtakes never waits for the new crossing
numbers, and it takes no record written after the counter reset, whatever
counter resets follow.

The lane follows the stream back across two renumbering counter resets.
``acc_bcr`` high in two consecutive cycles gives two counter resets, and the
counter reset at which a lane joins counts as one of them. The outcome by
case, with the distances counted in ``clk_lhc`` cycles between the edges at
which the block pins sample the counter resets:

.. list-table::
   :header-rows: 1

   * - counter resets
     - window opened
     - outcome
   * - one
     - before it
     - records of the crossings before it, closed at the slots after it
   * - two, less than 520 cycles apart
     - before the first
     - records of the crossings before the first, closed at the slots after
       the first
   * - two, less than 520 cycles apart, and no third less than 520 cycles
       after the first
     - between the two
     - records of the crossings from the first to the second, closed at the
       slots after the second
   * - a chain, each less than 520 cycles after the one before and at least
       520 after the one two before
     - between any two of them, or before the first
     - as for two, with respect to the first counter reset after the accept
   * - a third less than 520 cycles after the one two before it
     - before the middle one, whether before or after the first
     - records of the slots that the stream reads up to 1 cycle after the
       edge at which the third is sampled, and no others. Closed within 3
       cycles after that edge, with the incomplete flag if still open then
   * - a third less than 520 cycles after the one two before it
     - between the middle one and the third
     - as for two, with respect to the third

In the last two rows the lane no longer knows where the stream reaches the
slots after the oldest of the three, so it closes the windows that could
still need that place. Let E3 be the edge at which the block pins sample the
third counter reset. A window of the next to last row takes the records of
the slots that the stream reads at E3 + 1 or earlier and none that it reads
at E3 + 2 or later. The slot at which the window would otherwise close is the
first slot written after its last crossing or after the first renumbering
counter reset after its accept, whichever is written first. When the stream
reads that slot at E3 + 1 or earlier, the window has closed with all its
records and no flag. When it reads it at exactly E3 + 2, the window has also
taken every record, since the slots before its closing slot were read by
E3 + 1, and it closes at E3 + 2 with no flag. When it reads it at E3 + 3 or
later, the lane closes the window and sets its incomplete flag, because the
records of crossings whose slots the stream had not yet read may be missing.
The flag is also set when those crossings had no hits. A window opened
between the first and the middle counter reset waits for the slots after the
first, so it takes no record and is always flagged. Such a chain needs three
counter resets within 173 crossings, where the orbit has 3,564.

The closing slot is read at E3 + 2 in two ways: the first slot after the
window's last crossing is read then, or the window was opened before the
first counter reset and the third is sampled 519 cycles after the first, so
that the first slot written after the first is read then. Only the flag
differs between releases:

.. list-table::
   :header-rows: 1

   * - closing slot read at
     - release 1.5
     - release 1.6
     - release 1.7
   * - E3 + 1 or earlier
     - no flag
     - no flag
     - no flag
   * - E3 + 2
     - no flag, that slot's records taken or not
     - incomplete
     - no flag
   * - E3 + 3 or later
     - no flag, records missing
     - incomplete
     - incomplete
   * - opened between the first and the middle counter reset
     - no flag, no records
     - incomplete
     - incomplete

Each lane records such a close in ``LANE_STATUS`` bit 1 (Registers).

Hits close before a counter reset that ends a crossing early are recorded
with their own crossing numbers and fine times (Crossings ended early).

After ``rst_lhc_n`` a counter reset sampled less than 11 ``clk_lhc`` cycles
after the release joins no lane, and the lanes join at the first one sampled
at least 12 cycles after it. Frames before that show every lane absent. A
``clk_lhc`` stop request stops every lane as a lane stop request does. A
counter reset sampled less than 11 ``clk_lhc`` cycles after the fall of
``stop_lhc_req`` joins no lane, and the lanes rejoin at the first one sampled
at least 12 cycles after it. The cycles are ``clk_lhc`` periods from the
release or fall at the pin. A coincidence result sampled in a crossing that a
counter reset ends before its phase 2 is not stored. The unaligned flag of a
frame is decided when its accept is admitted. Its coincidence word is read at
the end of the accept's crossing, so a result sampled later in that crossing
counts.

Event frame
-----------

Frames are sent on ``ro_*`` back to back, one word per ``clk_ro`` cycle while
``ro_ready`` is high. ``ro_valid``, once high, stays high with ``ro_data``
unchanged until ``ro_ready`` is sampled high. The receiver finds frame
boundaries from the word count in the first word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - 4'hA
   * -
     - 27:16
     - crossing number B of the accept
   * -
     - 15:8
     - lost-event count since the previous frame, saturating at 255
   * -
     - 7
     - partial: the frame was closed early by a ``clk_lhc`` stop request
   * -
     - 6:0
     - word count N of the frame, this word and the trailer included
   * - 1
     - 31:20
     - event number, the count of accepts sampled since ``rst_lhc_n`` modulo 4096, this one excluded
   * -
     - 19:16
     - lane absent, one bit per lane
   * -
     - 15:12
     - lane late, one bit per lane
   * -
     - 11:8
     - lane overflow: some record of the lane's fragment has the overflow flag
   * -
     - 7
     - coincidence invalid
   * -
     - 6
     - unaligned: the top's history mark was clear
   * -
     - 5:4
     - zero
   * -
     - 3:0
     - lane incomplete: the lane closed its window before the stream had
       read its range, so records may be missing (History marks)
   * - 2
     - 31:20
     - zero
   * -
     - 19:0
     - record counts of lanes 3 to 0, five bits each, lane 0 in bits 4:0
   * - 3
     - 31:0
     - coincidence word of crossing B
   * - 4 to N-2
     -
     - the records of lane 0, then lanes 1, 2 and 3, each lane in stream order
   * - N-1
     -
     - CRC-32

A frame holds 5 words and up to 24 records per lane, so N is at most 101. A
lane that is absent sends no records and its count is 0. A lane that is
incomplete sends the records it took, and its late bit is clear even when
the window was also late. Release 1.5 sent bits 3:0 of word 1 as zero.

The CRC uses the polynomial 0x04C11DB7, starts from 0xFFFFFFFF, shifts each
word in from bit 31 down to bit 0, and is sent without reflection or final
inversion. It covers words 1 to N-2 in order and then word 0.

A partial frame has the partial flag set, holds words 1 to 3 and the records
written before the close, and ends with a trailer over those words, so N is
at least 5. Its word 2 keeps the counts that the lanes declared, so the
records present are fewer than word 2 says. The partial flag is set only when
records are missing. Lane fragments that the partial frame does not hold are
read and dropped, so the next frame stays aligned.

The lost-event count of a frame holds the accepts lost and the frames
discarded up to the cycle in which its word 0 is formed, two cycles before
word 0 is written. The lost-event counts that frames discarded by
``rst_ro_n`` carried are not counted again; each discarded frame counts as one
lost event in the next header, and ``LOST_COUNT`` holds every loss.

Registers
---------

Addresses are byte addresses on ``s_axi_*``. Bits 1:0 of an address are
ignored. A write with ``s_axi_wstrb`` other than 4'hF, or an access to an
address that is not listed, or to a lane that is stopped, gets SLVERR and has
no effect, and such a read returns 0. An access cut short by ``rst_lhc_n`` gets
SLVERR and reads 0. A write to a read-only register gets OKAY and has no
effect, except where the register is cleared by a write. Every other access
gets OKAY. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x48524531
     - identification
   * - 0x0004
     - ``CONFIG``
     - RO
     - ``STRIPS``, 4 lanes
     - 7:0 strips per lane, 11:8 lanes
   * - 0x0008
     - ``COIN_LATENCY``
     - RW
     - 0
     - 5:0 crossings from a crossing to its coincidence result at ``coin_*``
   * - 0x000C
     - ``STATUS``
     - RO
     -
     - 3:0 lane joined, 4 top history mark set, 5 derandomizer write side
       running (out of reset and its reset handshake done)
   * - 0x0010
     - ``EVENT_COUNT``
     - RO
     - 0
     - accepts sampled since ``rst_lhc_n``, modulo 2^32
   * - 0x0014
     - ``LOST_COUNT``
     - RO
     - 0
     - accepts not admitted and frames discarded by ``rst_ro_n``, since
       ``rst_lhc_n``, saturating
   * - 0x1000 + 0x400 i + 4 k
     - ``MASK[k]`` of lane i
     - RW
     - 0
     - strip 32k+j is masked when bit j is 1; k below ``MASK_WORDS`` =
       ceil(``STRIPS`` / 32); bits that name no strip are reserved
   * - 0x1010 + 0x400 i
     - ``DEAD_TIME``
     - RW
     - 0
     - 3:0 dead bins after a hit
   * - 0x1014 + 0x400 i
     - ``WINDOW``
     - RW
     - 0
     - 3:0 offset in crossings, two's complement; 6:4 length minus one
   * - 0x1018 + 0x400 i
     - ``LANE_STATUS``
     - RO, write clears bit 1
     - 0
     - 0 lane history mark set; 1 incomplete seen: the lane has closed a
       window with the incomplete flag since the bit was last cleared
   * - 0x101C + 0x400 i
     - ``HIT_OVERFLOW``
     - RO, write clears
     - 0
     - 15:0 crossings with dropped hits, saturating
   * - 0x1100 + 0x400 i + 4 s
     - ``RATE[s]``
     - RO, write clears
     - 0
     - 15:0 leading edges on strip s, saturating at 0xFFFF

Bit 1 of ``LANE_STATUS`` is set on the edge at which the lane closes a
window with the incomplete flag, which comes before the top can read that
window's fragment. A read that follows the frame whose word 1 shows the
lane incomplete therefore returns 1, unless a write cleared the bit after
the close. A lane that is stopping closes the windows of accepts that no
longer take it, and such a close sets the bit too, although no frame shows
the lane incomplete. Every write to ``LANE_STATUS`` that gets OKAY clears the
bit, whatever its data, and leaves bit 0 as it is, and so does a write that
``rst_cfg_n`` cuts after it has been passed to the ``clk_lhc`` side (Resets).
``rst_lhc_n`` clears the bit, and the first read that the slave accepts after
the reset returns 0. ``rst_cfg_n`` and ``rst_ro_n`` leave it as it is
otherwise. A lane stop, ``acc_clear`` and a lane join leave it as it is too:
the windows that ``acc_clear`` removes are dropped, not closed, so they never
set it, and a window is not closed in a cycle in which ``acc_clear`` is high.
While a lane is stopped its bit holds, and a write to it gets SLVERR and does
not clear it.

Access order
~~~~~~~~~~~~

- A write and a read accepted in the same cycle: the read is performed first
  and returns the value before the write. Each transaction gets its own
  response. Accesses accepted in different cycles take effect in the order of
  their acceptance.
- A rate counter increment and a read of that counter in one cycle: the read
  returns the value before the increment.
- A rate counter increment and a clear in one cycle: the counter holds 1 after
  the cycle. ``HIT_OVERFLOW`` behaves the same, and so does bit 1 of
  ``LANE_STATUS``: a window closed with the incomplete flag in the cycle of
  the clear leaves the bit set. Seen from the block's pins,
  the clear takes effect in a ``clk_lhc`` cycle between the acceptance of the
  write on ``s_axi_*`` and its response, so the edges of those cycles may or
  may not be counted.
- A write to ``MASK``, ``DEAD_TIME`` or ``WINDOW`` takes effect in a
  ``clk_lhc`` cycle between its acceptance on ``s_axi_*`` and its response.
  Bins and accepts sampled in that span, or up to 11 cycles before it, may see
  either value.
- A counter reset and an accept in one cycle: both are taken, see Admission.
- The ring write and the stream read of one slot never fall in one cycle,
  because the stream reads the slot 509 cycles after it was written and the
  ring has 510 slots.
- An accept when a lane's window table is full is not admitted and is counted
  lost. An accept never reaches a lane whose window table is full.
- A frame is started only when all of its words fit in the derandomizer, so a
  commit never finds it full.
- A lane stop during a fragment read: the lane's clock gate closes only after
  the read ends and no register access to that lane is in progress.
- A register access to a stopped lane, from the cycle its stop request is seen
  until the cycle its gate opens again, gets SLVERR.
- A stop request against a reset: the reset wins. The request is sampled anew
  after the reset ends, and a lane whose stop request is high then is stopped
  before it joins.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
the block. The clock of the domain must run during the last cycles given
below while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_lhc_n``
     - 16 ``clk_lhc`` cycles
     - Clears the lanes, the accept queue, the coincidence pipeline marks,
       the builder, the write side of the derandomizer and every register.
       The lane clock gates are open during the reset. The frame in progress
       on ``ro_*`` is sent to its end. A committed frame whose first word is
       shown on ``ro_*`` up to 8 ``clk_ro`` cycles after the assertion counts
       as in progress too. The other committed frames are discarded. The write side starts again once the read side has cleared
       its pointers. ``s_axi_*`` accepts no request while
       the reset or its release is in progress.
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - Clears the AXI slave. An access whose response has not been given is
       dropped without a response, but a write that has already been passed
       to the ``clk_lhc`` side takes effect. The registers keep their values.
       The clock divider stops only while ``rst_lhc_n`` is asserted too, and
       ``clk_cfg_out`` then stays low after whole pulses alone: a high phase
       in progress ends on its ``clk_lhc`` edge, and an assertion in a low
       phase may be followed by one more whole pulse. ``clk_cfg_out`` rises first at the fourth or fifth rising
       edge of ``clk_lhc`` after the release of the first of the two resets,
       so the synchronizer of ``rst_cfg_n`` releases on its edges.
   * - ``rst_ro_n``
     - 16 ``clk_ro`` cycles
     - Clears the read side of the derandomizer and ``ro_*`` at once
       (``ro_valid`` low), so a frame in progress is cut and not resent. The
       write side discards every committed frame not sent whole, the cut one
       included, counts them in the next frame header, and starts again at a
       frame boundary once the read side is out of reset.

An accept, counter reset or coincidence result sampled less than 5
``clk_lhc`` cycles after the release of ``rst_lhc_n`` may be ignored.

Stop and restart
----------------

The chip's reset controller raises a stop request before it stops a clock and
lowers it after the clock runs again.

.. list-table::
   :header-rows: 1

   * - Request
     - Request to stop
     - Restart to release
     - Behaviour
   * - ``stop_lhc_req``
     - at least 64 ``clk_lhc`` cycles
     - at least 4 ``clk_lhc`` cycles
     - The frame in progress is closed with the partial flag, its trailer and
       its word count, and committed. No accept is admitted until the request
       falls. A counter reset sampled while the request is high, or less
       than 1 cycle after it falls, leaves frames flagged unaligned, and the
       first one sampled at least 2 cycles after the fall ends the flag.
   * - ``stop_ro_req``
     - at least 16 ``clk_ro`` cycles
     - at least 4 ``clk_ro`` cycles
     - The read side starts no new frame, and the frame in progress goes on
       while ``ro_ready`` allows. A frame whose first word is shown on
       ``ro_*`` up to 7 ``clk_ro`` cycles after the request rises may still
       start. Frames and fragments are held and new accepts are admitted while
       room remains.
   * - ``stop_lane_req[i]``
     - none, because the block gates the lane clock itself. A request or
       release lasts at least 4 ``clk_lhc`` cycles.
     - none
     - The lane's clock gate closes after the oldest queued accept has read
       the lane's fragment and no register access to the lane is in
       progress. The lane is absent from every frame after that. When the
       request falls the gate opens, the lane's windows, fragments and record
       store are cleared, and the lane joins at the first counter reset
       sampled at least 8 cycles after the gate opened. A request that falls
       before the gate has closed still closes it once that fragment has been
       read, and the gate then opens again at once.

Lane ports
----------

Each lane port is registered inside the lane and on the top side, except the
clock and reset. Signals from the top to a lane are driven by flops on
``clk_lhc``, and those from a lane are registered in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_lhc``
     - in
     - 1
     - the lane's gated clock, or ``clk_scan`` in shift
   * - ``rst_lhc_n``
     - in
     - 1
     - reset from the lane's release flop in the top
   * - ``strip``
     - in
     - ``STRIPS``
     - strip levels
   * - ``acc_valid``
     - in
     - 1
     - an admitted accept, one cycle
   * - ``acc_bcid``
     - in
     - 12
     - its crossing number
   * - ``acc_bcr``
     - in
     - 1
     - counter reset, one cycle, 2 cycles after the block pins
   * - ``acc_clear``
     - in
     - 1
     - level: clear windows, descriptors and record store, and hold the history mark clear
   * - ``cfg_req``
     - in
     - 1
     - register access, one cycle
   * - ``cfg_write``
     - in
     - 1
     - the access is a write
   * - ``cfg_addr``
     - in
     - 8
     - word address within the lane (byte address bits 9:2)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - access done, one cycle, 2 to 4 cycles after ``cfg_req``
   * - ``cfg_error``
     - out
     - 1
     - with ``cfg_ack``: the address is not a lane register
   * - ``cfg_rdata``
     - out
     - 32
     - read data, with ``cfg_ack``
   * - ``frag_ready``
     - out
     - 1
     - the oldest fragment is complete
   * - ``frag_count``
     - out
     - 5
     - its record count, with ``frag_ready``
   * - ``frag_flags``
     - out
     - 3
     - its flags, with ``frag_ready``: bit 0 overflow, and bits 2:1 at 01
       late, 10 absent, 11 incomplete
   * - ``frag_take``
     - in
     - 1
     - one cycle: read the oldest fragment and free it
   * - ``frag_valid``
     - out
     - 1
     - a record of the fragment being read
   * - ``frag_data``
     - out
     - 32
     - the record
   * - ``stat_aligned``
     - out
     - 1
     - the lane's history mark is set
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the lane's scan chains

An absent window never has the late or overflow flag, and an incomplete one
is never absent, so the lane sends the incomplete flag as code 11 of bits 2:1
without a port of its own, and its late flag is then not sent.

After ``frag_take`` the lane sends the fragment's records with ``frag_valid``
on consecutive cycles, starting 2 to 4 cycles after it registers the take.
``frag_ready`` falls in the cycle after the lane registers the take and
stays low until the last record has been sent, so the top ignores
``frag_ready`` for one cycle after each take. ``frag_take`` is asserted only
while ``frag_ready`` is high.

The lane registers an admitted accept on ``acc_valid`` 2 to 11 cycles after
``acc_strobe`` was sampled at the block pins, and the complete and late bands
of the windows hold inside that range.

The lane registers ``acc_bcr`` two cycles after E0 and aligns its crossing
and phase count so that its records carry the crossing numbers defined at the
block pins.
