===================
Bluff-TST interface
===================

Bluff-TST receives strip hits from eight serial links, one for each layer of the x and y views
of a tracker tower. It forms clusters per layer, seeds straight tracks in each view, and votes
every accepted track into a 32 x 32 direction array per view. When both views of an event pass
their thresholds, the chip raises ``trig_req`` and sends a primitive frame with the two peak cells
on ``trig_data``. An SPI slave holds the configuration, the counters and the MBIST controls.

This note gives what can be seen at the ports and registers. How the chip does it is in the
Bluff-TST specification.


Ports
=====

Every signal port is a pad. Input and output delays are given at the pads, as minimum and
maximum, relative to the rising edge of the clock in the Clock column. They hold in the
functional and MBIST modes at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 26 8 24 14 14 24

   * - Port
     - Dir
     - Pad cell
     - Edge
     - Clock
     - Timing budget
   * - ``hit_x0_clk`` .. ``hit_x3_clk``, ``hit_y0_clk`` .. ``hit_y3_clk``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - own, 10 ns
     - period 10 ns
   * - ``hit_x0_data[1:0]`` .. ``hit_y3_data[1:0]``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``hit_<v><l>_clk``
     - input 0 to 4.5 ns
   * - ``clk_core``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - own
     - period 7.407 ns (135 MHz grade) or 6.666 ns (150 MHz grade)
   * - ``trig_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north, east end
     - ``clk_core`` / 2
     - period twice ``clk_core`` (14.814 or 13.332 ns), 10 pF load
   * - ``trig_req``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north, east end
     - ``trig_clk``
     - output 0 to 6 ns, 10 pF load
   * - ``trig_data[1:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north, east end
     - ``trig_clk``
     - output 0 to 6 ns, 10 pF load
   * - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - north, west end
     - own
     - period at least 100 ns
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - north, west end
     - ``spi_sclk``
     - input 0 to 40 ns
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - north, west end
     - ``spi_sclk``
     - input 0 to 40 ns
   * - ``spi_miso``
     - out, tri-state
     - ``sg13g2_IOPadTriOut16mA``
     - north, west end
     - ``spi_sclk``
     - output 0 to 40 ns
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - asynchronous, low for at least 100 ns
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - static
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``clk_core`` in test mode
     - static in functional mode

``clk_core``, the eight hit clocks and ``spi_sclk`` are asynchronous to each other. ``trig_clk``
is the core clock divided by two and forwarded with the trigger outputs. ``spi_miso`` is driven
while ``spi_cs_n`` is low, and always while ``test_mode`` is 1. Otherwise it is high impedance.

The die also holds 18 supply pads without a port. Five ``sg13g2_IOPadVdd`` and five
``sg13g2_IOPadVss`` pads alternate along the south and north edges (five on each), and one
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` pair sits on each edge. That gives 31 pads on the
south edge, 18 on the north, 3 on the west and 2 on the east. Pad instances are named
``u_pad_<port>``, with the bit appended for a bus (``u_pad_hit_x0_data_0``).

In test mode four scan chains share pads with functional ports. They shift in on
``hit_x0_data[0]``, ``hit_x2_data[0]``, ``hit_y0_data[0]`` and ``hit_y2_data[0]`` and out on
``trig_data[0]``, ``trig_data[1]``, ``trig_req`` and ``spi_miso``.


Hit links
=========

Word format
-----------

Each link carries 16-bit words on two data wires, sampled on the rising edge of its own
``hit_<v><l>_clk``. A word takes 8 cycles and is sent MSB first, with ``data[1]`` carrying the
higher bit. Cycle 0 carries word[15:14] and cycle 7 carries word[1:0]. Words may follow back to
back. The line is idle when both wires are 0.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Bits
     - Strip
     - Header
     - Trailer
   * - 15
     - 1 (start bit)
     - 1
     - 1
   * - 14:13
     - 00
     - 01
     - 10
   * - 12:11
     - 0
     - 0
     - 0
   * - 10:8
     - strip address [10:8]
     - 0
     - 0
   * - 7:0
     - strip address [7:0]
     - event tag
     - event tag

Type 11 is reserved. A reserved word is discarded and counted as a link error. This holds on every
link that is not in reset, enabled or not. Bits shown as 0
must be sent as 0, and the result of other values is not specified.

The sender must keep these rules:

* At least 8 all-zero cycles precede every header.
* An event is a header, its strips in ascending address order, and a trailer with the header's
  tag.
* Every link sends the events in the same order, and a tag is not reused while an older event
  with that tag can still be in the chip.

Framing
-------

After its reset (``rst_n`` or the link's bit in ``LINK_RESET``) a receiver waits for 8
consecutive all-zero cycles before it looks for words. It is then idle. In the idle state a cycle
with ``data[1]`` = 1 starts a word and carries word[15:14]. A cycle with ``data`` = 00 or 01 is
ignored. After the eighth cycle of a word the receiver is idle again, so the next word can start
in the following cycle.

Because every header is preceded by the 8-cycle gap, a receiver that is reset in mid-traffic
finds the word boundary again at the latest at the next header. The layer then discards words
until that header, so a link always rejoins at the start of an event.

Clusters
--------

The strips between a header and its trailer form clusters. Strips and trailers outside an event
(after a lost header) are discarded and are not link errors. A strip whose address is exactly one
more than the previous strip's extends the open cluster. Any other address closes it and opens a
new one. An address that is equal to or lower than the previous one is not an error.

For a cluster with first strip ``first`` and last strip ``last``::

    centroid = first + last                        (12 bits, half-strip units)
    width    = min(last - first + 1, 15)           (4 bits)

A layer keeps at most 128 clusters per event, in the order they close. Further clusters are
dropped, the layer's overflow flag is set for the event, and the overflow is counted once in
``ERROR_COUNT``.


Events
======

Halves and drops
----------------

Each layer list holds two event buffers (halves), common to all eight layers. A half is claimed
per event tag, so every layer of an event writes into the same half. The chip tracks two half
records and a drop record for each of the 256 tags (events refused or abandoned). Header and
trailer reports are handled one per core cycle, taking the links in round-robin order.

A header of tag T on an enabled link that is not in reset is handled as follows:

#. If a half holds T and this link has not joined it, the link joins it and writes its clusters
   there.
#. Otherwise, if the drop record of T is set and this link has not passed it, the link passes it
   and discards words until its next header.
#. Otherwise T is new. A free half is claimed for T and the link joins it. If no half is free, the
   drop record of T is made, the drop is counted and the link discards. A record of T that this
   link had already passed belonged to an older event with the same tag: the refused event's
   record takes its place, and a claimed half holds a later event than it (see below).
#. Then every half holding an event older than T (every other busy half, if T was new) in which
   this link has not yet received its trailer is dropped. The drop is counted, the drop record of
   its tag is made, and links still writing into the half discard until their next header.

Events are ordered by the claims of their halves. A drop record keeps the place of the half it
was made from, and the record of a refused event is younger than both halves.

A trailer on a link that has joined the event sets that layer's done flag. A trailer whose tag
differs from its header's is a link error, and the event is dropped.

A link passes a drop record with its own header of that tag, or once the chip sees that the link
has sent an event that comes after the record's event. Every link sends the events in the same
order, so an event comes after another when a link has sent both in that order. The chip sees it
in these cases:

* Links that had joined an event before it was dropped have passed its record.
* A half that a link claims or joins after passing a record holds an event after the record's
  event. Every link that has joined the half, or joins it later, passes the record.
* A half that a link claims or joins after joining the other half holds the later of the two
  events, since rule 4 would otherwise have dropped the other half. When the earlier half is
  dropped, or its links pass a record in the way above, every link that has joined the later half,
  or joins it later, passes that record too.

A drop record is cleared once every enabled link has passed it. No record is replaced, so a lead
or a lag of any length that the tag range allows loses no event beyond the drops of rules 3 and 4.
A link that lost a whole event gets its record at the first later event that it shares with a
link that had passed the record. If it sends that tag again before it shares such an event, its
header passes the record and is discarded.

A half whose event is not complete is dropped between ``TIMEOUT`` x 256 and (``TIMEOUT`` + 1) x
256 core cycles after its claim. ``TIMEOUT`` = 0 disables the timeout.

Every drop increments ``DROP_COUNT``. An event dropped before its start gives no trigger and no
frame, and its half is free at once. An event can be dropped after its start only when a link is
enabled while it runs. It then still runs its votes and reports its result, and its half is free
after them.

Start
-----

An event is complete when every enabled layer has joined it and received its trailer. A layer is
enabled when its ``LINK_ENABLE`` bit is set and its ``LINK_RESET`` bit is clear. Complete events
start in the order their halves were claimed. An event starts as soon as it is complete and every
older event has started, unless a ``COMMIT`` or MBIST holds it. At the start, each layer's cluster
count is taken (0 to 128, and 0 for a layer that is not enabled), and ``EVENT_COUNT`` increments.
Both views seed the event. A half is free again when both views have finished counting its votes.

Error flags
-----------

Every event carries six error flags, which appear in its frame.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when
   * - 0
     - a layer enabled at this event's start had more than 128 clusters
   * - 1
     - a layer of this event was disabled or in reset at its start
   * - 2
     - an event was dropped after the start of the event of the previous frame
   * - 3
     - a frame was lost since the previous frame
   * - 4
     - a link error occurred after the start of the event of the previous frame
   * - 5
     - never (reads 0)

Bits 2 and 4 report drops and link errors in the first frame of an event that started after
them. Bit 3 is set in the first frame that is queued after a lost frame.


Seeding and votes
=================

Each view v (x or y) seeds two three-layer groups from its layers L0 to L3. A group has outer
layers A and C and a middle layer M:

* group 1: A = L0, M = L1, C = L2
* group 2: A = L1, M = L2, C = L3

Each group has its own set of configuration registers (see `Registers`_). For an outer pair
(a, c) and a middle cluster b, with ``a``, ``b`` and ``c`` the 12-bit unsigned centroids and
``wb`` the width of b, the chip computes::

    d         = c - a
    pred      = a + ((R * d) >>> 8)
    win       = WIN_BASE + wb * WIN_SCALE
    window_ok = |pred - b| <= win
    angle     = ((K * d) >>> ASHIFT) + AOFF
    t         = (Q * d) >>> 8
    vertex    = ((b - t) >>> VSHIFT) + VOFF
    cone_ok   = 0 <= angle <= 31  and  0 <= vertex <= 31
                and AMIN <= angle <= AMAX  and  VMIN <= vertex <= VMAX
    accept    = window_ok and cone_ok
    cell      = angle * 32 + vertex

All products are signed, ``>>>`` is an arithmetic right shift (rounding toward minus infinity),
and intermediate results are wide enough never to overflow. ``R``, ``K``, ``Q``, ``WIN_BASE``,
``WIN_SCALE``, ``ASHIFT`` and ``VSHIFT`` are unsigned, ``AOFF`` and ``VOFF`` are signed.

Every accept is one vote for its cell. The votes of an event come in this order, where ``nA``,
``nM`` and ``nC`` are the cluster counts of the group's layers, clusters are indexed in list
order, and ``LANES`` is the number of residual lanes per view (16 unless set otherwise in the
build)::

    for group in (group 1, group 2):
        for batch in 0 .. ceil(nM / LANES) - 1:
            # lane i holds middle cluster batch * LANES + i, if it exists
            group 1: for ci in 0 .. nC - 1, for ai in 0 .. nA - 1: pair (a[ai], c[ci])
            group 2: for ai in 0 .. nA - 1, for ci in 0 .. nC - 1: pair (a[ai], c[ci])
                for each pair, lanes in ascending order: vote if the lane accepts

A group with no cluster in A, M or C gives no pair.

Each view counts the votes of an event in 1,024 eight-bit cells that start at 0 for every event
and saturate at 255. At the end of the event each view reports:

* above, set if any cell reached the view's threshold (``THRESHOLD_X`` or ``THRESHOLD_Y``)
* the peak count, which is the highest count in the array
* the peak cell, which is the first cell in vote order that reached the peak count

An event without votes reports above = 0, peak count 0 and peak cell 0. Note that the peak cell
of a tie depends on the vote order and therefore on ``LANES``.


Trigger output
==============

Events finish in start order. When both views have reported an event and both are above
threshold, ``trig_req`` is high for exactly one ``trig_clk`` cycle, ``TRIGGER_COUNT`` increments,
and the event's frame is queued. ``trig_req`` reaches its pad at most 6 core cycles (44.4 ns)
after the event's last vote enters the vote pipeline. Two trigger pulses are always separated by
at least one low ``trig_clk`` cycle.

``trig_req``, ``trig_data`` and ``trig_clk`` are launched together on the rising edge of the
half-rate clock. The board samples ``trig_req`` and ``trig_data`` on the next rising edge of
``trig_clk``.

The frame queue holds 4 frames. A frame that finds the queue full is lost, counted in
``FRAME_LOST_COUNT``, and reported by bit 3 in the next queued frame.

A frame takes 28 ``trig_clk`` cycles and carries 56 bits, MSB first, with ``trig_data[1]``
carrying the higher bit of each pair. ``trig_data`` is 0 between frames, and frames may follow
back to back.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - 55:54
     - 11 (frame start)
   * - 53:46
     - event tag
   * - 45:36
     - x peak cell
   * - 35:28
     - x peak count
   * - 27:18
     - y peak cell
   * - 17:10
     - y peak count
   * - 9:4
     - error flags [5:0]
   * - 3:0
     - frame sequence number, 0 for the first frame after reset, then one more (modulo 16) per frame sent


SPI
===

The SPI slave works in mode 0 (CPOL 0, CPHA 0), MSB first. A transaction is exactly 32 ``spi_sclk``
cycles while ``spi_cs_n`` is low, a 16-bit command followed by 16 bits of data.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command bits
     - Content
   * - 15
     - 1 write, 0 read
   * - 14:8
     - register address
   * - 7:0
     - ignored

``spi_mosi`` is sampled on the rising edge of ``spi_sclk``. ``spi_miso`` is 0 during the command.
For a read, the chip drives bit 15 of the register after the 16th rising edge and each further
bit after the next rising edge, so the master samples every bit on the rising edge that follows
its launch, a whole period later. ``spi_miso`` holds the previous bit for at least the pad's
clock-to-output delay after each rising edge. The value is taken in the core
clock domain once the address is complete, between the 8th and the 16th rising edge. For a write,
``spi_miso`` in the data phase is not specified. For a read, ``spi_mosi`` in the data phase is
ignored.

A write takes effect after its 32nd rising edge, within 4 core cycles. A read in the next
transaction therefore returns the written value. A transaction that ends before its 32nd rising
edge is discarded.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Timing
     - Limit
   * - ``spi_sclk`` period
     - at least 100 ns
   * - ``spi_sclk`` level when ``spi_cs_n`` falls
     - low
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk``
     - at least 50 ns
   * - last rising ``spi_sclk`` to ``spi_cs_n`` rising
     - at least 50 ns
   * - ``spi_cs_n`` high between transactions
     - at least 100 ns
   * - ``rst_n`` rising to ``spi_cs_n`` falling
     - at least 200 ns


Registers
=========

All registers are 16 bits wide. Unlisted addresses and unused bits read 0, and writes to them are
ignored. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - r
     - 0xB75E
     - identification
   * - 0x01
     - ``CONTROL``
     - rw
     - 0x0000
     - bit 0 ``COMMIT``, bit 1 ``MBIST_START``. Writing 1 starts the action. ``COMMIT`` reads 1
       until the copy is made, and ``MBIST_START`` always reads 0. Writing 0 has no effect.
   * - 0x02
     - ``LINK_ENABLE``
     - rw
     - 0x00FF
     - bit l enables link l (bits 0 to 3 for x0 to x3, 4 to 7 for y0 to y3)
   * - 0x03
     - ``LINK_RESET``
     - rw
     - 0x0000
     - bit l holds link l in reset
   * - 0x04
     - ``THRESHOLD_X``
     - rw
     - 0x0008
     - [7:0] vote threshold of view x, committed
   * - 0x05
     - ``THRESHOLD_Y``
     - rw
     - 0x0008
     - [7:0] vote threshold of view y, committed
   * - 0x06
     - ``TIMEOUT``
     - rw
     - 0x0100
     - event timeout in units of 256 core cycles, 0 for none
   * - 0x07
     - ``REVISION``
     - r
     - 0x0050
     - [7:4] base-layer revision, [3:0] metal revision (5 and 0 at release 5.0). The value is set
       by metal wiring, not by reset (see below).
   * - 0x08
     - ``STATUS``
     - r
     - 0x0000
     - bit 0 commit pending, bit 1 MBIST busy, bit 2 MBIST done, bit 3 an MBIST fail bit is set
   * - 0x09
     - ``MBIST_FAIL``
     - r
     - 0x0000
     - bit m set when macro m failed (0 to 3 list x0 to x3, 4 to 7 list y0 to y3, 8 vote x,
       9 vote y)
   * - 0x0A
     - ``EVENT_COUNT``
     - rw
     - 0x0000
     - events started
   * - 0x0B
     - ``DROP_COUNT``
     - rw
     - 0x0000
     - events dropped
   * - 0x0C
     - ``ERROR_COUNT``
     - rw
     - 0x0000
     - link errors and cluster overflows
   * - 0x0D
     - ``TRIGGER_COUNT``
     - rw
     - 0x0000
     - trigger requests
   * - 0x0E
     - ``FRAME_LOST_COUNT``
     - rw
     - 0x0000
     - frames lost
   * - 0x20 + 16s + i
     - group set s
     - rw
     - below
     - s = 0 x group 1, 1 x group 2, 2 y group 1, 3 y group 2, committed

The counters saturate at 0xFFFF, and any write clears a counter.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - i
     - Field
     - Reset
     - Use
   * - 0
     - ``R`` [7:0]
     - 0x80
     - prediction slope
   * - 1
     - ``K`` [7:0]
     - 0x40
     - angle slope
   * - 2
     - ``Q`` [7:0]
     - 0x00
     - vertex slope
   * - 3
     - ``WIN_BASE`` [7:0]
     - 0x08
     - window base, half-strips
   * - 4
     - ``WIN_SCALE`` [3:0]
     - 0x1
     - window per unit of width
   * - 5
     - ``AOFF`` [7:0], signed
     - 0x10
     - angle offset
   * - 6
     - ``ASHIFT`` [3:0]
     - 0x8
     - angle shift
   * - 7
     - ``VOFF`` [7:0], signed
     - 0x00
     - vertex offset
   * - 8
     - ``VSHIFT`` [3:0]
     - 0x7
     - vertex shift
   * - 9
     - ``AMAX`` [12:8], ``AMIN`` [4:0]
     - 0x1F00
     - angle bin limits
   * - 10
     - ``VMAX`` [12:8], ``VMIN`` [4:0]
     - 0x1F00
     - vertex bin limits

The group sets and the two thresholds form the committed set. Reads return the value written,
but the datapath works on a copy. Writing ``COMMIT`` makes the chip hold the next event start
until both views are idle, copy the whole set, and clear ``COMMIT``. The copy is made as soon as
both views are idle, whether or not an event is waiting. ``LINK_ENABLE``, ``LINK_RESET`` and
``TIMEOUT`` act at once.

``REVISION`` reads 0x0050 at release 5.0 whenever the registers can be read over SPI, that is
after the first reset, in the functional mode and during MBIST. Its eight bits are wired in metal
and do not depend on reset or on any write. A write to 0x07 is ignored and changes no register,
and a read after it still returns 0x0050. The base-layer revision in bits [7:4] rises when the
base layers change, and the metal revision in bits [3:0] rises with each change made in metal
alone, so a chip is identified from its ``REVISION`` and ``ID`` together.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - Scope
     - Minimum length
   * - ``rst_n`` low
     - everything. Assertion is asynchronous. Each domain with a free-running clock (core,
       half-rate, hit) leaves reset on the second edge of its own clock after ``rst_n`` rises.
     - 100 ns, with ``clk_core`` and every hit clock running
   * - ``LINK_RESET`` bit l
     - receiver l, both sides of its FIFO and the partial event of its clusterer. The layer counts
       as not enabled. The receiver leaves reset on the second rising edge of its hit clock after
       the core cycle that follows the clearing write.
     - 1 us
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - 100 ns
   * - MBIST start
     - puts every link in reset and, after the test, clears the half records and vote maps
     - internal

No port accepts a transfer while the logic behind it is in reset. A link in reset discards
everything on its wires, and the SPI slave in reset ignores ``spi_sclk``. The ``LINK_RESET``
minimum is met by any two SPI writes, which are at least 3.2 us apart.

The core and half-rate domains have no reset of their own, and only ``rst_n`` resets them. A hit
domain whose clock is stopped stays in reset until its clock runs again. The first SPI transaction
may start 200 ns after ``rst_n`` rises, and link words are accepted after the 8-cycle gap.

A reset of link l alone has these effects:

* Words on link l are lost from the moment the bit is set, and clusters of the partial event are
  discarded.
* Events not yet started no longer wait for layer l. At their start the layer's count is 0 and
  error flag 1 is set. Events already started are not affected.
* When the bit is cleared, the receiver waits for the 8-cycle gap and layer l rejoins at its next
  header. An event in progress that layer l has not joined now waits for it, and is dropped when
  that header arrives (or by the timeout).

A transaction cut short by ``spi_cs_n`` is discarded and changes no register.


MBIST and test
==============

Writing ``MBIST_START`` sets ``STATUS`` bit 1 and clears the done and fail bits. The chip puts
every link in reset, drops every event that has not started (each drop is counted), lets started
events finish with their triggers and frames, and waits until both halves are free and both views
idle. It then runs March C- on all ten macros, 10 operations on each of the 256 addresses, in about
2,600 core cycles. At the end
it clears the half records and vote maps, releases the links, clears bit 1 and sets bit 2.
``MBIST_FAIL`` and ``STATUS`` bit 3 hold the result until the next start. The links rejoin at
their next header, and the next event is counted from clean arrays. ``MBIST_START`` has no effect
while MBIST is busy.

With ``test_mode`` = 1 every clock domain runs on ``clk_core``, every reset comes straight from
``rst_n``, ``spi_miso`` is driven, and ``scan_en`` selects shift (1) or capture (0). Scan runs at
up to 25 MHz.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Votes to one cell or one array word within a few cycles
     - Every vote counts exactly once, in vote order. The final counts do not depend on spacing.
   * - Last votes of one event and first votes of the next to the same word
     - The events are kept apart. The next event starts from 0 in every cell.
   * - Headers of one new tag on two links in one cycle
     - One link claims the half and the other joins it. The order is free.
   * - Headers of two different new tags in one cycle with one half free
     - The links are served in round-robin order. The first claims the half, the second makes a
       drop record. The round-robin position is not specified, so a test must accept either.
   * - SPI write to a group set or threshold during an event
     - No event sees the value until a commit. Events started before the copy use the old set,
       events started after it the new set.
   * - ``COMMIT`` while events run
     - The next start waits until both views are idle. No event sees a partly copied set.
   * - Two triggered events ending close together
     - Each gives its own ``trig_req`` pulse, with at least one low ``trig_clk`` cycle between.
   * - Frames faster than they can be sent
     - Up to 4 wait. Any further frame is lost, counted, and flagged in the next queued frame.
   * - ``MBIST_START`` during traffic
     - As in `MBIST and test`_. No trigger comes from the test patterns, and the first event
       after it is counted correctly.
   * - SPI read of a counter while it increments
     - The read returns the value of one core cycle, before or after the increment, never a mix.
   * - Counter clear and increment in the same core cycle
     - The counter reads 0 or 1 afterwards. The order is free.
   * - ``LINK_ENABLE`` bit cleared during an event
     - Acts at once. An event not yet started no longer waits for the layer, which counts 0 and
       sets error flag 1. Started events are not affected.
   * - ``LINK_ENABLE`` bit set during an event
     - Acts at once. The link joins at its next header. An event in progress that it has not
       joined waits for it and is dropped when a later header arrives, or by the timeout. The
       link can also join a started event, whose counts stay as taken at its start. A started
       event that it does not join still reports its result and is counted as dropped.
