Markdalen-BSP interface
=======================

This manual gives what is seen at the ports of ``bsp_top`` and of the
partition ``bsp_beamformer``, the configuration registers, the report
messages and the arithmetic of every output, fully enough to verify the
design from. The design, its pipeline and its physical plan are described
in the specification. All multi-bit values are two's complement where
they are called signed, and ``>>>`` is an arithmetic shift right (floor
division by a power of two).

Names used below: ``U`` is ``MAC_UNITS`` of the package ``bsp_pkg``
(2 as built, 4 legal), ``SL = 16/U`` is the number of slots per channel,
and ``t0`` is the rising edge of ``clk`` at which the top's input register
captures the last channel word of a vector. Edges are counted from ``t0``.


Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - west
     - Clock, 135 MHz in operation, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - 1
     - west
     - A word is present
   * - ``smp_cfg``
     - in
     - 1
     - west
     - The word is a configuration word, not a sample
   * - ``smp_first``
     - in
     - 1
     - west
     - The sample is channel 0 of a vector
   * - ``smp_last``
     - in
     - 1
     - west
     - The sample is channel 31 of a vector
   * - ``smp_data``
     - in
     - 16
     - west
     - Sample ``{I[7:0], Q[7:0]}``, signed, or a configuration word
   * - ``trk_valid``
     - out
     - 1
     - east
     - A tracked sample is present, for one cycle
   * - ``trk_data``
     - out
     - 96
     - east
     - ``{sum_i, sum_q, daz_i, daz_q, del_i, del_q}``, 16 bits each, signed
   * - ``rpt_valid``
     - out
     - 1
     - east
     - A report word is offered
   * - ``rpt_last``
     - out
     - 1
     - east
     - The word is the last of its message
   * - ``rpt_data``
     - out
     - 32
     - east
     - Report word
   * - ``rpt_ready``
     - in
     - 1
     - east
     - The receiver takes the word
   * - ``acq_pwr_on``
     - in
     - 1
     - west
     - Board request for VDD_ACQ on (high) or off (low); asynchronous
   * - ``acq_clamp``
     - out
     - 1
     - west
     - The acquisition region's outputs are clamped; VDD_ACQ may be removed
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - west
     - Test mode (shift and capture)
   * - ``scan_in``
     - in
     - 8
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - Scan chain outputs

Every input other than ``rst_n`` and ``acq_pwr_on`` is sampled at the
rising edge of ``clk``. Every output is driven from a register. In
operation ``scan_en`` and ``test_mode`` are held low.


Sample port
-----------

A vector is 32 sample words, channel 0 marked by ``smp_first`` and
channel 31 by ``smp_last``, with ``smp_cfg`` low. Sample words must be at
least ``SL`` cycles apart (8 as built). Configuration words may occupy any
other cycle, also between the words of a vector, and never delay a sample.

A word is taken when ``smp_valid`` is high at a rising edge. The receiver
keeps the channel count and the cycle of the last accepted sample word.
It handles each sample word as follows, in this order.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Fewer than ``SL`` cycles after the previous accepted sample word
     - Dropped, and the vector in progress is abandoned. ``RX_ERRORS.early``
       counts it.
   * - ``smp_first`` and ``smp_last`` together
     - Dropped, and any vector in progress is abandoned.
       ``RX_ERRORS.malformed`` counts it.
   * - ``smp_first``
     - Starts a vector at channel 0. A vector in progress is abandoned and
       counted in ``RX_ERRORS.malformed``.
   * - No vector in progress
     - Dropped and counted in ``RX_ERRORS.malformed``.
   * - ``smp_last`` on a channel other than 31, or channel 31 without ``smp_last``
     - Dropped, the vector is abandoned and counted in ``RX_ERRORS.malformed``.
   * - Otherwise
     - Accepted as the next channel. Channel 31 completes the vector.

An abandoned vector produces no beams, powers or tracked sample, and does
not count towards a dwell. A page swap that travelled with its first word
still takes effect. A dropped word does not move the time of the last
accepted sample word. Both counters saturate at 255.

Configuration words
~~~~~~~~~~~~~~~~~~~

A configuration word has ``smp_cfg`` high. ``smp_first`` and ``smp_last``
are ignored on it. The first configuration word of a command is a header.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Meaning
   * - 15
     - 1 for a read, 0 for a write
   * - 14:8
     - Ignored
   * - 7:0
     - Register address

A write header is followed by one data word, which is the next
configuration word, however many sample words lie between them. A read
header alone is a read. The read's response is a report message. Writes
take effect in the order in which their data words arrive. A read that
follows a write to the same address returns the value that the write left
in the register.

Reset
~~~~~

While the internal reset is asserted every word is ignored. The internal
reset is released at the second rising edge of ``clk`` after ``rst_n``
rises, and the first word that can be taken is the one present at the
third rising edge. The partitions leave reset two edges after the top,
before a word taken at that edge reaches them, so the word is handled as
at any other time.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` falls during a vector
     - The vector is abandoned and produces no beams, powers or tracked
       sample.
   * - ``rst_n`` falls after a vector's last channel and before its tracked
       sample leaves
     - No tracked sample is given for the vector.
   * - ``rst_n`` falls after a write header and before its data word
     - The write is lost. The first configuration word taken after the
       reset is a header.
   * - Word at the first or second edge after ``rst_n`` rises
     - Ignored. A sample word there does not count as the last accepted
       sample word.
   * - Sample word at the third edge
     - Taken with no vector in progress, and never early.
   * - Configuration word at the third edge
     - Taken as a header. The write, read or status request it starts is
       handled as at any other time, and the registers hold their reset
       values until it takes effect.


Tracked stream
--------------

Every complete vector gives one tracked sample, whatever the steering
state, unless ``rst_n`` falls before the sample leaves. ``trk_valid`` is
high in the cycle that follows edge ``t0 + 9 + SL`` (17 as built), and for
that cycle only. The cluster is the 2 x 2 group of beams whose origin
``(cx, cy)`` is held in ``ORIGIN``:

.. list-table::
   :header-rows: 1

   * - Name
     - Beam
   * - ``b00``
     - ``(cx, cy)``
   * - ``b01``
     - ``(cx + 1, cy)``
   * - ``b10``
     - ``(cx, cy + 1)``
   * - ``b11``
     - ``(cx + 1, cy + 1)``

Beam coordinates ``(gx, gy)`` run from 0 to 7, west to east and north
to south. For each of the I and Q parts:

.. code-block:: text

   sum = (b00 + b01 + b10 + b11 + 2) >>> 2
   daz = ((b00 + b10) - (b01 + b11) + 2) >>> 2
   del = ((b00 + b01) - (b10 + b11) + 2) >>> 2

Beam values never exceed 32512 in magnitude (see the partition's beam
arithmetic), so the three results always fit 16 bits.

The cluster origin used by a vector is the value of ``ORIGIN`` in force
at edge ``t0``. A write or a handover that takes effect at ``t0`` is
therefore used by that vector.


Report port
-----------

The report port carries messages of one or more 32-bit words. The last
word of a message has ``rpt_last`` high. A word is transferred at a rising
edge at which both ``rpt_valid`` and ``rpt_ready`` are high. Once
``rpt_valid`` is high it stays high, with ``rpt_data`` and ``rpt_last``
unchanged, until the word is transferred or ``rst_n`` is asserted. While
the internal reset is asserted ``rpt_valid`` is low. Messages never
interleave, and only whole messages are offered.

Bits 31:28 of the first word give the message type.

.. list-table::
   :header-rows: 1

   * - Type
     - Message
     - Words
     - Source
   * - 1
     - Peak report
     - 9
     - Acquisition region, after each searched frame
   * - 2
     - Status
     - 3
     - Steering control, on each state change and on a write to ``STATUS_REQ``
   * - 3
     - Read response
     - 2
     - Configuration registers, for each read that is not dropped

Peak report
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:28
     - 1
   * - 0
     - 18:16
     - Number of steps of the frame, minus one
   * - 0
     - 15:0
     - Frames searched since the region's reset, this one included, modulo 65536
   * - 1, 3, 5, 7
     - 10:8
     - Scan step of peak 0 to 3
   * - 1, 3, 5, 7
     - 5:0
     - Global beam ``gy * 8 + gx`` of peak 0 to 3
   * - 2, 4, 6, 8
     - 31:0
     - Integrated power of peak 0 to 3

Bits not listed are 0. Peaks are listed strongest first (see the
acquisition region below for the order of equal powers).

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:28
     - 2
   * - 0
     - 27:26
     - Steering state: 0 idle, 1 scan, 2 track
   * - 0
     - 25
     - Acquisition region on (clamps released)
   * - 0
     - 24:22
     - Scan step last issued
   * - 0
     - 21:19
     - ``cy``
   * - 0
     - 18:16
     - ``cx``
   * - 1
     - 31:16
     - Steering azimuth slope last issued
   * - 1
     - 15:0
     - Steering elevation slope last issued
   * - 2
     - 31:16
     - Azimuth error of the last filter update
   * - 2
     - 15:0
     - Elevation error of the last filter update

The words hold the values at the cycle in which word 0 is written to the
message FIFO.

Read response
~~~~~~~~~~~~~

Word 0 has type 3 in bits 31:28 and the address in bits 7:0. Word 1 holds
the register's value in bits 15:0. An unmapped address reads as 0.

Sources, room and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Messages pass through a FIFO of 16 words on VDD. A message is committed
when its last word is written, and only committed words are offered. The
word offered on the port is held in an output register and counts among
the 16. A word is offered from the edge after its message is committed,
or from the edge at which the word before it is transferred if that is
later, so the first word of a message committed at edge ``C`` is
transferred at ``C + 2`` at the earliest. Each
source holds at most one message waiting for the FIFO. When the FIFO is
free of a writer, it grants the waiting source of highest priority:
status, then read response, then peak report. A source that is granted
writes its whole message in consecutive cycles, word 0 at the grant,
except the peak report, whose word 0 follows two edges after its grant. If
the FIFO has fewer free words than the message needs at the grant, the
message is dropped instead and counted in its source's drop counter, at
the grant's edge for a status message or read response and at the next
edge for a peak report. The free words are those before the grant's edge,
so a word that leaves the port at that edge makes no room for it.

A read requests its response at the edge at which its header enters the
distribution register, and the response can be granted from the next edge
on. A write to ``STATUS_REQ`` requests a status message one edge after its
data word enters the distribution register, so the message can be granted
from the second edge after that entry. An assertion of ``rst_n``
discards every word in the FIFO, committed or not, and every waiting
request.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Status request while a status message waits
     - Merged into the waiting message, which takes its values when written
   * - Status request at the edge at which the waiting status message is
       granted
     - Another status message follows, with the values of its own word 0
   * - Read while a read response waits
     - The new read is dropped and counted in ``RPT_DROPS.read``
   * - Read at the edge at which the waiting read response is granted
     - Taken. It waits in place of the granted one.
   * - Search ends while the previous peak report waits for its grant
     - The new report takes the waiting one's place. The replaced report is
       never offered and is counted in ``ACQ_STATUS`` at the search's edge.
   * - Search ends at the edge at which the waiting peak report is granted
     - The grant writes the new report. The waiting one is counted as
       replaced at that edge.
   * - Search ends at the edge at which the waiting peak report is dropped
     - The drop takes the new report too. The waiting report is counted as
       replaced at that edge and the new one as dropped at the next, and
       neither is offered.
   * - Replacement at the edge at which a read of ``ACQ_STATUS`` enters the
       distribution register
     - The read returns both counts as they were before that edge, without
       the replacement and without the new frame. A read at the next edge
       sees both.
   * - Replacement or drop that is the 255th count
     - The count becomes 255 at that edge and stays there through every
       later replacement and drop until the region's reset. At most one
       report is counted per edge, since a search at the edge at which a
       dropped report is counted finds no report waiting.
   * - Replacement at the edge at which the clamps engage
     - Neither report is offered, and the count is lost with the region's
       state. A read entering at that edge returns the count before it, and
       reads from the next edge on return 0.
   * - Search ends at an edge of the region's reset
     - The reset wins. Nothing is counted or requested, and ``ACQ_STATUS``
       counts from 0 after the clamps release.
   * - Status request while a status message is being written
     - Another status message follows, with the values of its own word 0
   * - Status, read and peak report waiting together
     - Written in priority order; the order between sources is otherwise free
   * - ``rpt_ready`` held low
     - Committed messages wait. New messages are written while room lasts and
       dropped and counted after that. The sample port, the tracked stream
       and steering are unaffected.
   * - Clamps engage while the peak report source holds the grant
     - A report whose last word is written at the edge at which the clamps
       engage is committed and offered. Otherwise its uncommitted words are
       discarded, nothing of the message is offered, and the grant is
       released at the next edge, so another source can be granted from the
       second edge after the clamps engage.
   * - Clamps engage while status or read response holds the grant
     - The message is written and committed as usual.
   * - Clamps engage while a peak report waits for its grant
     - The report is discarded and never offered.
   * - Search ends at the edge at which the clamps engage
     - Nothing of it is requested or handed over, and its count is lost with
       the region's state. A search that ends one edge earlier hands over as
       usual.

The five error and drop counters saturate at 255 and hold there until they
are reset. They are both fields of ``RX_ERRORS``, both fields of
``RPT_DROPS`` and the peak reports dropped in ``ACQ_STATUS``. ``rst_n``
clears the first four, and the region's reset clears the fifth. The frames
searched in ``ACQ_STATUS`` count modulo 256.


Acquisition power
-----------------

``acq_pwr_on`` passes a two-stage synchronizer. ``acq_clamp`` is high
while the region's outputs are clamped.

.. list-table::
   :header-rows: 1

   * - Event
     - Sequence
   * - ``rst_n``
     - The controller enters its off state: region clock stopped, clamps
       engaged, ``acq_clamp`` high.
   * - ``acq_pwr_on`` found high in the off state (also right after a reset)
     - The region's clock runs and its synchronous reset is held for 16
       rising edges. At the next edge the clamps release, and ``acq_clamp``
       falls one edge later. The clamps release at the 19th edge after the
       first edge at which the synchronizer samples ``acq_pwr_on`` high
       (``R``), and ``acq_clamp`` falls at the 20th. After ``rst_n`` the
       synchronizer samples from the third edge after ``rst_n`` rises.
   * - ``acq_pwr_on`` found low in the on state
     - At one edge the region's clock stops and the clamps engage together,
       so that the region receives no edge after its outputs are clamped.
       ``acq_clamp`` rises one edge later, at most three edges after the
       synchronizer's output falls.
   * - ``acq_pwr_on`` found low during the reset sequence
     - The sequence runs to its end and the clamps release. At the next
       edge the low request is found in the on state, so ``acq_clamp`` is
       low for one cycle.
   * - ``rst_n`` during the reset sequence
     - The sequence is abandoned for the off state, and starts again from
       its first edge after the reset if ``acq_pwr_on`` is high.

The board removes VDD_ACQ only while ``acq_clamp`` is high and raises
``acq_pwr_on`` only after VDD_ACQ is back. Nothing in the region is
retained. After its reset the region integrates from the next frame start.

The region takes no transfer while its reset is held or its clamps are
engaged. Register writes, reads and status requests are served on VDD
and are handled as usual throughout. With ``R`` the edge at which the
clamps release:

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Power entering the region at ``R`` or earlier
     - Not taken. A vector whose beam 0 powers enter by ``R`` starts no
       frame, and its later powers are not integrated.
   * - Power entering the region at ``R + 1``
     - Taken. It is the first power that can start a frame.
   * - Read of ``STATE`` or ``ACQ_STATUS`` whose header enters the
       distribution register at ``R`` or earlier
     - The region reads as off, and ``ACQ_STATUS`` as 0.
   * - The same read at ``R + 1``
     - The region reads as on, and ``ACQ_STATUS`` counts from 0.
   * - Status message whose word 0 is written at ``R`` or earlier
     - Bit 25 of word 0 is 0.
   * - Status message whose word 0 is written at ``R + 1`` or later
     - Bit 25 of word 0 is 1.
   * - Write of ``PWR_SHIFT`` or ``THRESH_*`` during the region's reset
     - Stored as usual, and in force for the region's first frame.


Configuration registers
-----------------------

Registers ``0x00`` to ``0x21`` are written to all four partitions and
mirrored in the top, which answers their reads. The others are the top's.
Values are unsigned unless said otherwise. Phase slopes and spacings are
signed, in units of ``2**-16`` of a full turn per element. A register
write takes effect at the edge at which its data word enters the
distribution register, and the value it stores is in force from that edge
on. A read takes the value that the register holds just before the edge
at which its header enters it. A partition stores a write two edges after
the top, at the edge after its input register captures it.

The port carries one word per cycle, so a write and a read never meet at
one edge. A read that meets a change made by the logic at its edge (a
state change, a counter, the handover's ``ORIGIN``) returns the value
before the change. A handover and a write of ``ORIGIN`` that take effect
at one edge leave the handover's origin.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00-0x1F
     - ``TAPER[c]``
     - RW
     - 7:0
     - 255
     - Amplitude taper of channel ``c``
   * - 0x20
     - ``SPACING_AZ``
     - RW
     - 15:0
     - 0x2000
     - Azimuth slope between adjacent beam columns
   * - 0x21
     - ``SPACING_EL``
     - RW
     - 15:0
     - 0x4000
     - Elevation slope between adjacent beam rows
   * - 0x40
     - ``CTRL``
     - RW
     - 1:0
     - 0
     - Steering command: 0 idle, 1 acquire, 2 track. A write starts the
       command. A write of 3 is ignored and leaves ``CTRL`` as it was.
   * - 0x41
     - ``SCAN_STEPS``
     - RW
     - 2:0
     - 0
     - Steps per frame ``S``, minus one
   * - 0x42
     - ``DWELL``
     - RW
     - 7:0
     - 2
     - Vectors per step ``D``; values below ``DMIN`` act as ``DMIN``
   * - 0x43
     - ``PWR_SHIFT``
     - RW
     - 4:0
     - 0
     - Right shift of each power before it is integrated
   * - 0x44
     - ``THRESH_LO``
     - RW
     - 15:0
     - 0
     - Handover threshold, bits 15:0
   * - 0x45
     - ``THRESH_HI``
     - RW
     - 15:0
     - 0xFFFF
     - Handover threshold, bits 31:16
   * - 0x46
     - ``KP``
     - RW
     - 15:0
     - 0
     - Proportional gain of the loop filter
   * - 0x47
     - ``KI``
     - RW
     - 15:0
     - 0
     - Integral gain of the loop filter
   * - 0x48
     - ``SCAN_AZ``
     - RW
     - 15:0
     - 0
     - Azimuth slope of scan step 0
   * - 0x49
     - ``SCAN_EL``
     - RW
     - 15:0
     - 0
     - Elevation slope of scan step 0
   * - 0x4A
     - ``SCAN_DAZ``
     - RW
     - 15:0
     - 0x0800
     - Azimuth increment between scan steps
   * - 0x4B
     - ``SCAN_DEL``
     - RW
     - 15:0
     - 0x2000
     - Elevation increment between rows of scan steps
   * - 0x4C
     - ``TRACK_AZ``
     - RW
     - 15:0
     - 0
     - Azimuth slope at which a track command starts
   * - 0x4D
     - ``TRACK_EL``
     - RW
     - 15:0
     - 0
     - Elevation slope at which a track command starts
   * - 0x4E
     - ``ORIGIN``
     - RW
     - 6:4, 2:0
     - 0x33
     - Cluster origin ``cy`` (6:4) and ``cx`` (2:0), each 0 to 6; a handover
       overwrites it
   * - 0x4F
     - ``STATUS_REQ``
     - W
     - none
     - none
     - A write requests a status message; reads as 0
   * - 0x60
     - ``STATE``
     - R
     - 6:0
     - 0
     - Steering state (1:0), region on (2), last scan step (6:4)
   * - 0x61
     - ``STEER_AZ``
     - R
     - 15:0
     - 0
     - Azimuth slope last issued
   * - 0x62
     - ``STEER_EL``
     - R
     - 15:0
     - 0
     - Elevation slope last issued
   * - 0x63
     - ``ERR_AZ``
     - R
     - 15:0
     - 0
     - Azimuth error of the last filter update, signed
   * - 0x64
     - ``ERR_EL``
     - R
     - 15:0
     - 0
     - Elevation error of the last filter update, signed
   * - 0x65
     - ``RX_ERRORS``
     - R
     - 15:0
     - 0
     - ``early`` (15:8) and ``malformed`` (7:0) sample words
   * - 0x66
     - ``RPT_DROPS``
     - R
     - 15:0
     - 0
     - Dropped read responses (15:8) and status messages (7:0)
   * - 0x67
     - ``ACQ_STATUS``
     - R
     - 15:0
     - 0
     - Peak reports dropped (15:8), for want of room or replaced by the next
       search while waiting, saturating at 255 until the region's
       reset, and frames searched (7:0), modulo 256, from the region; 0 while
       the clamps are engaged. A frame counts from the edge at which its
       search ends. Its report is requested at that edge, or at the last
       word of the region's previous report if that report is still being
       written.

A write to ``ORIGIN`` with ``cx`` or ``cy`` of 7 stores 6. Unused bits
read as 0. ``DMIN`` is 2 at U = 4 and 1 at U = 2.

A write can take effect at the very edge at which the logic uses the
register. The value that this one use takes is given below, where
"either" means that it can be the value before or the value after the
write. Every later use takes the new value.

.. list-table::
   :header-rows: 1

   * - Registers
     - Use
     - Value taken at the edge of the write
   * - ``ORIGIN``
     - Edge ``t0`` of a vector
     - New
   * - ``PWR_SHIFT``
     - Edge at which a power enters the region
     - New
   * - ``SCAN_STEPS``, ``DWELL``
     - Step 0 of a frame is issued
     - Either
   * - ``THRESH_LO``, ``THRESH_HI``
     - A handover is decided
     - Either
   * - Scan and track slopes
     - A page is issued
     - Either
   * - ``KP``, ``KI``
     - Edge ``t0 + 51 + SL`` of the vector whose errors a loop filter update
       uses (``t0 + 59`` as built)
     - Old
   * - ``TAPER``, spacings
     - A rebuild starts, at the edge at which the partition stores the write
       (two edges after it takes effect at the top)
     - New


Steering, scan and tracking
---------------------------

The steering control issues steering updates to the partitions, decides
when a rebuilt page is swapped in, tags each page with its origin, and
runs the loop filter. Its state is idle, scan or track.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``CTRL`` written with 0
     - State idle. No further updates are issued.
   * - ``CTRL`` written with 1
     - State scan. Step 0 of a new frame is issued at once, with ``S`` and
       ``D`` taken from ``SCAN_STEPS`` and ``DWELL``.
   * - ``CTRL`` written with 2
     - State track. ``TRACK_AZ`` and ``TRACK_EL`` are issued at once as a
       track page, and the loop filter's integrators are cleared.
   * - ``CTRL`` written with 3
     - Ignored, and requests no status message.
   * - Handover in state scan
     - State track. ``ORIGIN`` takes the handover origin, the loop
       filter's integrators are cleared, and the steering of the peak's step
       is issued as a track page.
   * - Handover in another state
     - Ignored.

Every change of state, and every write of ``CTRL`` with 0, 1 or 2,
requests a status message. A command changes the state and requests its
status message at the edge at which it is issued, one edge after its data
word enters the distribution register. A handover does the same at the
edge at which its track page is issued. At most one steering update is
issued per edge. Where several fall on one edge, the first of a ``CTRL``
command, a handover, a scan step and a loop filter update is issued and
the others are not. A handover that is not issued changes nothing,
``ORIGIN`` included.

Scan steps
~~~~~~~~~~

Scan step ``k`` (0 to ``S - 1``) is steered to

.. code-block:: text

   az = SCAN_AZ + (k mod 4) * SCAN_DAZ    (modulo 2**16)
   el = SCAN_EL + (k div 4) * SCAN_DEL    (modulo 2**16)

Step ``k + 1`` is issued one cycle after the swap of step ``k``'s page
leaves the distribution register, provided that step ``k`` is the scan
step issued last (so that a page superseded by a new ``CTRL`` command
never advances the scan), and after step ``S - 1`` the next frame
starts with step 0, taking ``S`` and ``D`` anew. A step's page stays in
use until it has formed ``D`` complete vectors and the next page is
ready. Powers of the first ``D`` complete vectors of a step are
integrated under that step, and those of any later vector of the step are
not integrated.

Page swap
~~~~~~~~~

The top asserts ``wgt_swap`` to all four partitions with ``smp_first`` of
a forwarded vector when all of the following hold at that edge: every
partition's ``wgt_ready`` has been seen high (through one top register),
no swap has been issued since ``wgt_ready`` was last seen low, and, in
state scan with a scan page in use, that page has formed at least ``D``
complete vectors. In other states, and when the page in use is not a
scan page, a ready page is swapped in at the first vector. The vector
that carries the swap, and every vector after it, is formed with the new
page.

Loop filter
~~~~~~~~~~~

In state track the filter advances once per track page, on the first
complete vector formed with that page, if the page was issued by the last
command or handover or by a loop filter update since then. The errors of
other vectors, of vectors formed with a scan page, and of vectors formed
with a track page issued before the last command or handover are not
used, so one track page is in flight at a time. With ``sum``, ``daz`` and
``del`` of that vector's tracked sample, for each axis (``d = daz`` for
azimuth, ``d = del`` for elevation):

.. code-block:: text

   num = d_i * sum_i + d_q * sum_q              (signed)
   den = sum_i**2 + sum_q**2                    (unsigned)
   e   = 0                                      if den == 0
   e   = sign(num) * min(floor(|num| * 2**15 / den), 32767)   otherwise
   integ = clamp(integ + KI * e, -2**31, 2**31 - 1)
   delta = (KP * e + integ) >>> 15
   steer = (steer - delta) mod 2**16

On the right, ``steer`` is the slope of the track page that formed the
vector, which is also the slope issued last. The new steering is issued
as a track page at edge ``t0 + 60 + SL`` of that vector (``t0 + 68`` as
built), where the steering control's state must still be track. A
command, or a handover that is not ignored, at any edge after the one at
which the vector's page was issued, up to ``t0 + 60 + SL``, cancels the
update. An update is therefore never held behind another page. ``ERR_AZ``
and ``ERR_EL`` take ``e``. A cancelled update leaves them unchanged. A
positive azimuth error
means the target lies west of the cluster's centre, and a positive
elevation error north of it, so both reduce the slope. The stable range
of the gains is given in the specification.

Handover
~~~~~~~~

After each frame's search the region reports the four strongest beams.
If the strongest power is greater than ``THRESH_HI:THRESH_LO``, the
region hands over its step ``k`` and global beam ``(gx, gy)``. The new
origin is ``(min(gx, 6), min(gy, 6))`` and the steering is that of step
``k``, with the scan registers as they are at the handover. The
handover's track page is issued two edges after the frame's search ends,
at edge ``t0 + 32 + 15 * 32/U + 32 * S`` of the frame's last vector
(``t0 + 272 + 32 * S`` as built) unless the search waited for the one
before it. A scan page that is being built or waits for
its swap at the handover is swapped in at the first vector after it is
ready, and the handover page follows. The filter does not advance on
the scan page.


Acquisition region
------------------

The region integrates the powers of scan pages in one of two banks
while the other bank holds the last finished frame for the peak search.
A bank word holds the sums of one beam of a pair of partitions, for one
step: the address is ``{step[2:0], pair, beam[3:0]}``, bits 31:0 belong to
partition ``2 * pair`` and bits 63:32 to partition ``2 * pair + 1``.

For a power ``p`` of an integrated vector, with the ``PWR_SHIFT`` in
force at the edge at which the power enters the region:

.. code-block:: text

   first vector of the step:  bin = p >> PWR_SHIFT
   later vectors:             bin = min(bin + (p >> PWR_SHIFT), 2**32 - 1)

After the region's reset, integration starts at the first vector of step
0 of a frame whose beam 0 powers enter the region after its clamps are
released. Scan pages are integrated in every steering state, so a frame
that completes after a handover is still searched and reported. The
powers of beam ``k`` of a vector enter the region at edge
``t0 + 14 + k * 32/U``. When the last power of the ``D``-th vector of step ``S - 1``
has been integrated, the banks swap, and the search passes over the
``32 * S`` words of steps 0 to ``S - 1`` in the bank just filled. The
search starts at edge ``t0 + 19 + 15 * 32/U`` of the frame's last vector
and ends ``32 * S + 11`` edges later, at ``t0 + 30 + 15 * 32/U + 32 * S``
(``t0 + 270 + 32 * S`` as built), two edges before a handover's track page
is issued. It reads only the steps whose words a vector has
written since the banks last swapped or the region's reset, whichever
frame that vector belonged to. The other steps give no power. A power
from partition ``p`` and beam ``k`` belongs to the global beam
``gx = 4 * (p mod 2) + (k mod 4)``, ``gy = 4 * (p div 2) + (k div 4)``.

The search's result is taken for the peak report at its end, or, while the
peak report source writes a message, at the edge at which that message's
last word is written. A frame that completes before the search of the
frame before it has ended and had its result taken waits, with its bank
already swapped in. Its search starts at the edge at which that result is
taken, and its end, report and handover follow from there as above. Only
a one-step frame whose last power enters less than 276 edges after the
last power of an eight-step frame can wait, and its search starts at most
20 edges late.

The search considers the powers in address order, bits 31:0 of a word
before bits 63:32. A power enters the list of four only when it is greater
than the fourth entry, and it is placed below every entry that is greater
than or equal to it. The list starts with four entries of power 0, step 0
and beam 0.


Partition ``bsp_beamformer``
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, captured by the input register
   * - ``part_id``
     - in
     - 2
     - Quadrant, static: 0 north-west, 1 north-east, 2 south-west, 3 south-east
   * - ``smp_valid``, ``smp_first``, ``smp_last``
     - in
     - 1 each
     - A sample word, channel 0, channel 31
   * - ``smp_data``
     - in
     - 16
     - Sample ``{I[7:0], Q[7:0]}``
   * - ``cfg_valid``
     - in
     - 1
     - A register write
   * - ``cfg_addr``
     - in
     - 8
     - Register address (``0x00`` to ``0x21``; others are ignored)
   * - ``cfg_data``
     - in
     - 16
     - Register value
   * - ``steer_valid``
     - in
     - 1
     - A steering update
   * - ``steer_az``, ``steer_el``
     - in
     - 16 each
     - Steering slopes of the grid centre
   * - ``wgt_swap``
     - in
     - 1
     - Use the shadow page from this word on; qualified by ``smp_valid`` and ``smp_first``
   * - ``wgt_ready``
     - out
     - 1
     - The shadow page is complete and waits for its swap
   * - ``beam_valid``
     - out
     - 1
     - Beams of one slot are present
   * - ``beam_slot``
     - out
     - ``log2(SL)``
     - Slot ``s``
   * - ``beam_data``
     - out
     - ``32 * U``
     - Beam ``u * SL + s`` of unit ``u`` in bits ``32u + 31 : 32u`` as ``{I[15:0], Q[15:0]}``
   * - ``pwr_valid``
     - out
     - 1
     - A beam power is present
   * - ``pwr_beam``
     - out
     - 4
     - Beam ``k``
   * - ``pwr_data``
     - out
     - 32
     - Power of beam ``k``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable, test mode
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs

The words reaching a partition have been checked by the top's receiver:
a vector is 32 words, channel 0 with ``smp_first`` and channel 31 with
``smp_last``, and words are at least ``SL`` cycles apart. Every input
is registered in the partition, and every output leaves from a register.
While the registered ``rst_n`` is low, the partition takes no word,
configuration or steering update, ``wgt_ready``, ``beam_valid`` and
``pwr_valid`` are low, page 0 is the active page, and the weight
generator is idle with no update held.

Timing at the partition's pins, with ``a`` the edge at which its input
register captures the last channel (``a = t0 + 2``):

.. list-table::
   :header-rows: 1

   * - Output
     - Edge after which it is valid for one cycle
   * - ``beam_valid`` with slot ``s``
     - ``a + 5 + s``
   * - ``pwr_valid`` with beam ``k``
     - ``a + 10 + k * 32/U`` (``a + 10 + 16k`` as built)
   * - ``wgt_ready`` rising
     - ``g + 131``, where ``g`` is the edge at which a rebuild starts

Beams and powers
~~~~~~~~~~~~~~~~

Beam ``k`` (0 to 15) of partition ``p`` is served by unit ``u = k div SL``
in slot ``s = k mod SL`` and points at the grid position
``gx = 4 * (p mod 2) + (k mod 4)``, ``gy = 4 * (p div 2) + (k div 4)``.
With ``w`` the weight of beam ``k`` and channel ``c`` from the active page
and ``x`` the sample of channel ``c``:

.. code-block:: text

   p_i  = w_i * x_i - w_q * x_q
   p_q  = w_i * x_q + w_q * x_i
   acc  = sum of p over channels 0 to 31       (22 bits)
   beam = (acc + 16) >>> 5                     (16 bits, I and Q alike)
   pwr  = beam_i**2 + beam_q**2                (32 bits, unsigned)

Weight parts are at most 127 in magnitude, so each beam part stays within
32512 in magnitude and its power below ``2**31``.

Weights
~~~~~~~

Channel ``c`` sits at column ``xc = c mod 8`` and row ``yc = c div 8`` of
the array. Its position is measured from the array centre, in doubled
units: ``dx = 2 * xc - 7`` and ``dy = 2 * yc - 3``. For beam ``(gx, gy)``,
with the slopes ``az``, ``el`` of the update and the latched spacings:

.. code-block:: text

   sx  = 2 * az + (2 * gx - 7) * SPACING_AZ
   sy  = 2 * el + (2 * gy - 7) * SPACING_EL
   P   = (sx * dx + sy * dy) mod 2**18
   idx = ((2**18 - P + 512) mod 2**18) >> 10        (0 to 255)
   w_i = (TAPER[c] * COS[idx] + 128) >>> 8
   w_q = (TAPER[c] * SIN[idx] + 128) >>> 8

``COS[i]`` and ``SIN[i]`` are ``127 * cos(2 * pi * i / 256)`` and
``127 * sin(2 * pi * i / 256)``, rounded to the nearest integer. ``P`` is
four times the phase of the incoming wavefront at the channel in units of
``2**-16`` of a turn, and the weight rotates it back, so that the four
beams of a cluster add in phase at lock.

A weight is stored as ``{w_i[7:0], w_q[7:0]}``. At U = 4, memory ``m``
(0 or 1) holds at address ``{page, c[4:0], s[1:0]}`` the weights of units
``2m`` (bits 15:0) and ``2m + 1`` (bits 31:16) for slot ``s``. At U = 2,
memory ``m`` holds unit ``m``, with slot ``2j`` in bits 15:0 and slot
``2j + 1`` in bits 31:16 of address ``{page, c[4:0], j[1:0]}``.

Weight generator and page protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event at the partition
     - Outcome
   * - ``steer_valid`` while idle
     - A rebuild starts at the edge after the input register captures it.
       It latches the slopes, ``TAPER`` and the spacings, writes the whole
       shadow page, and raises ``wgt_ready`` 131 edges after it started.
   * - ``steer_valid`` while rebuilding or while ``wgt_ready`` is high
     - Held. A later update replaces a held one.
   * - ``wgt_swap`` with ``smp_first`` while ``wgt_ready`` is high
     - The shadow page becomes active for this vector. ``wgt_ready`` falls at
       the next edge. A held update starts a rebuild at that same edge.
   * - ``wgt_swap`` while ``wgt_ready`` is low
     - Ignored.
   * - ``wgt_swap`` and ``steer_valid`` in one word while ``wgt_ready`` is high
     - The swap takes effect, and the update starts a rebuild (replacing any
       held update).
   * - Register write during a rebuild
     - Stored, and used from the next rebuild on.
   * - Register write at the edge of a swap
     - The page swapped in keeps the values it was built with.

Port A of a memory only writes the shadow page and port B only reads the
active page, so the two never meet on one address.
