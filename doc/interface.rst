==================
dsfec interface
==================

This document gives what is seen at the ports and registers of ``dsfec``. The
line format, the code and the cycle schedule are in the specification. All
inputs are sampled and all outputs are launched on the rising edge of the
clock named in the table.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``clk_word``
     - in
     - 1
     -
     - west
     - recovered word clock, 777.6 MHz
   * - ``rst_word_n``
     - in
     - 1
     -
     - west
     - word domain reset, active low, asynchronous at the pin
   * - ``dsp_valid``
     - in
     - 1
     - ``clk_word``
     - west
     - ``dsp_data`` and ``dsp_mark`` hold a line word
   * - ``dsp_data``
     - in
     - 32
     - ``clk_word``
     - west
     - line bits, first bit in bit 31
   * - ``dsp_mark``
     - in
     - 8
     - ``clk_word``
     - west
     - quality mark of byte b (bits 31 - 8b to 24 - 8b of ``dsp_data``) in
       bits 2b + 1 and 2b; 0 is the worst quality, 3 the best
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 855.36 MHz or 1010.88 MHz by speed grade
   * - ``rst_core_n``
     - in
     - 1
     -
     - south
     - core domain reset, active low, asynchronous at the pin
   * - ``fs_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - ``fs_data`` holds a corrected payload word
   * - ``fs_data``
     - out
     - 32
     - ``clk_core``
     - east
     - payload bytes, first byte in bits 31 to 24
   * - ``fs_fixed``
     - out
     - 4
     - ``clk_core``
     - east
     - bit 3 - b: byte b of ``fs_data`` was changed by the correction
   * - ``fs_erased``
     - out
     - 4
     - ``clk_core``
     - east
     - bit 3 - b: byte b was one of the codeword's erasures
   * - ``fs_first``
     - out
     - 1
     - ``clk_core``
     - east
     - first data word of a codeword
   * - ``fs_last``
     - out
     - 1
     - ``clk_core``
     - east
     - last data word of a codeword
   * - ``fs_sof``
     - out
     - 1
     - ``clk_core``
     - east
     - with ``fs_first`` on the first codeword of a frame
   * - ``fs_status_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - ``fs_status`` holds the status of the last codeword; exactly 8 cycles
       after that codeword's ``fs_last``
   * - ``fs_status``
     - out
     - 12
     - ``clk_core``
     - east
     - codeword status, below
   * - ``fs_sync``
     - out
     - 1
     - ``clk_core``
     - east
     - delineation is in SYNC
   * - ``clk_ring``
     - in
     - 1
     -
     - north
     - register ring clock, 100 MHz
   * - ``rst_ring_n``
     - in
     - 1
     -
     - north
     - ring domain reset, active low, asynchronous at the pin
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - north
     - serial data from the previous segment
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - north
     - shift the segment by one bit
   * - ``ring_capture``
     - in
     - 1
     - ``clk_ring``
     - north
     - load the segment from the counters and held thresholds
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - north
     - copy the segment's threshold fields into the held thresholds
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - north
     - serial data to the next segment, bit 0 of the segment
   * - ``scan_en``
     - in
     - 1
     - each chain's clock
     - south
     - scan shift enable, also the test enable of every clock gate, the macros' among them; timed in ``shift`` with the scan budget against every chain clock
   * - ``scan_in``
     - in
     - 8
     - each chain's clock
     - south
     - chain inputs: bits 4 to 0 ``clk_core``, bits 6 and 5 ``clk_word``, bit 7 ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - each chain's clock
     - south
     - chain outputs, numbered as ``scan_in``

Output stream
=============

``fs_valid`` is high for each data word: 54 words for a full codeword and 32
for the shortened one. The words of one codeword come on consecutive cycles,
from ``fs_first`` to ``fs_last``. There is no backpressure. Between codewords
``fs_valid`` is low for at least 8 cycles. While ``fs_valid`` is low,
``fs_data``, ``fs_fixed``, ``fs_erased``, ``fs_first``, ``fs_last`` and
``fs_sof`` are 0, and while ``fs_status_valid`` is low, ``fs_status`` is 0.

The first data word of a codeword is on ``fs_data`` 102 core cycles after
the codeword's first raw word leaves the input FIFO, in both speed grades.
The specification's codeword schedule defines that instant.

The delay from the ``clk_word`` edge that samples a codeword's first raw
word on ``dsp_data`` to the ``clk_core`` edge that puts its first corrected
word on ``fs_data`` also holds the codeword's wait in the FIFO for the
grade's burst start level. It is not fixed.

.. list-table::
   :header-rows: 1

   * - Grade
     - Latency from the FIFO
     - ``dsp_data`` to ``fs_data``
   * - 855.36 MHz
     - 102 cycles, 119.25 ns
     - 134.3 to 148.8 ns
   * - 1010.88 MHz
     - 102 cycles, 100.90 ns
     - 127.0 to 130.2 ns

Codeword status
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11
     - ``uncorrectable``
     - the codeword could not be corrected, or was not received whole
   * - 10
     - ``erase_over``
     - the codeword had more than 16 erasure candidates
   * - 9:5
     - ``errors``
     - errors corrected (L - f), 0 when uncorrectable
   * - 4:0
     - ``erasures``
     - erasures used (f, 0 to 16)

The specification's table "Outcome of a codeword" gives the data and
``fs_fixed`` for each case.

Register ring
=============

The segment has 96 bits. Bit 0 drives ``ring_out`` through a flip-flop, so it
is the first bit that a master reads after a capture. On each ``clk_ring``
edge:

.. list-table::
   :header-rows: 1

   * - ``ring_capture``
     - ``ring_shift``
     - Segment
   * - 1
     - any
     - loaded from the counter copy and the held thresholds
   * - 0
     - 1
     - {``ring_in``, bits 95 to 1}
   * - 0
     - 0
     - held

``ring_update`` copies bits 15 to 0 of the segment as they stand before the
edge into the held thresholds, whatever the other controls do at that edge.
The held thresholds reach the core within 40 ns, and the units sample them at
the edges that the specification gives (Register ring). The read-only fields
are ignored by an update.

.. list-table:: Segment
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Default
     - Meaning
   * - 1:0
     - ``erase_threshold``
     - read, write
     - 1
     - a byte whose mark is below this is an erasure candidate; 0 turns erasures off
   * - 5:2
     - ``enter_count``
     - read, write
     - 2
     - correctable codewords in a row to go from PRESYNC to SYNC; 0 acts as 1
   * - 9:6
     - ``miss_limit``
     - read, write
     - 2
     - PSync misses in a row that end SYNC; 0 turns the rule off
   * - 15:10
     - ``uncorr_limit``
     - read, write
     - 8
     - uncorrectable codewords in a row that end SYNC; 0 turns the rule off
   * - 39:16
     - ``codewords``
     - read
     - 0
     - codewords with a status on ``fs_status``
   * - 55:40
     - ``uncorrectable``
     - read
     - 0
     - codewords with the uncorrectable status
   * - 79:56
     - ``corrected_bytes``
     - read
     - 0
     - bytes changed by the correction
   * - 87:80
     - ``sync_losses``
     - read
     - 0
     - returns from SYNC to HUNT
   * - 95:88
     - ``sfc_mismatches``
     - read
     - 0
     - runs of checked frames whose superframe counter differed from the local count

With the default ``erase_threshold`` of 1, a byte marked 0 is an erasure
candidate from power-up or a ring reset on, so codewords are decoded with
erasures before the ring is first written. They stay on until 0 is written.

``sync_losses`` and ``sfc_mismatches`` stop at 255, and a further event
leaves them at 255. ``codewords``, ``uncorrectable`` and ``corrected_bytes``
wrap. The two that stop count rare events that software reads seldom, where
a wrap would show 256 events as none, while software takes the differences
of the other three between reads.

The specification's section on superframe counter departures defines a
checked frame and a run, with examples. A frame whose structure fails its
check neither starts nor ends a run, and a return to HUNT or a core reset
ends it.

The counters count in the core and are copied to the ring domain after
every codeword status, sync loss and counter mismatch, so a capture shows
them as they were about 50 ns earlier. ``corrected_bytes`` counts the
changed bytes of each output word as it leaves, and the other counters count
at the status or the event, so a copy made at a sync loss or a counter
mismatch while a codeword is leaving can hold part of that codeword's bytes
before ``codewords`` counts it. A core
reset clears them, saturated ones included, but not the ring-domain copy,
which keeps the counts from before the reset while the reset lasts. The
cleared values are copied once the reset has ended and any copy that was
under way has been acknowledged. With no copy under way, the request leaves
the core at the third ``clk_core`` edge after ``rst_core_n`` rises, and the
copy lands at the third ring edge after the request. Counting ring edges
from the rise of ``rst_core_n``, a capture at up to the fourth edge can
still show the old counts, and from the fifth edge on it shows the cleared
ones. If a copy was under way when the reset began and the reset lasted less
than about 20 ns, the old counts can show up to the sixth edge.

A ring reset clears the ring-domain copy and loads the segment with the
defaults, so ``ring_out`` is 1 until the first shift. A capture at the
first to fourth ring edge after the reset ends shows the cleared copy
(counters 0 and the default thresholds, with ``erase_threshold`` 1), and
from the fifth edge on the copy holds the core's counters again.

A ring reset alone also sets the core's thresholds to the defaults within
40 ns after ``rst_ring_n`` falls, and they stay there until the next update
reaches the core.

This describes release 1.8, which is release 1.7 with the input FIFO's
holds numbered so that every core reset has one of its own. It differs from
release 1.7 at the ports only after a core reset that begins close behind
another, whose words are now dropped, and in when writes resume after such
a reset or after a core reset that meets a word reset (given above). Release 1.7 is release
1.6 with the reset handling of the input FIFO and the ring toggles mended.
It differs from release 1.6 at the ports only in when writes resume after a
core reset of fewer than six cycles and when the counter copy lands after a
ring reset (both given above). Release 1.6 adds the 1010.88 MHz grade. Its
855.36 MHz grade is release 1.5 at the ports and registers. The faster
grade differs only in the burst start level and in the cycle at which a
status acts on delineation, and so in when codewords start and when
delineation changes state (specification, Speed grades); every port,
register and rule of the ring is the same. Release 1.5 is release 1.4 at
the ports and registers. Its clock gates (specification, Clock gates) change no port,
register or timing budget; in ``shift`` ``scan_en`` opens every gate.
Release 1.3 counted every checked frame whose counter differed in
``sfc_mismatches``, so three such frames in a row count one from release
1.4 on and counted three in release 1.3. The two are otherwise the same at
the ports and registers, and release 1.3 is the same as release 1.2. Release 1.1 reset ``erase_threshold`` to 0 and let ``sync_losses`` and
``sfc_mismatches`` wrap, and is otherwise the same.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ring_update`` while a codeword is in flight
     - a codeword past its edge 4 finishes with the ``erase_threshold`` it
       sampled; new limits, once sampled, judge every later status and PSync
       check, the statuses of codewords that started before them included
   * - a ring reset while a codeword is in flight
     - as for ``ring_update``, with the defaults
   * - ``ring_capture`` while counters increment
     - the capture shows the last copy that has landed; later increments
       show at the next capture
   * - ``ring_capture`` and ``ring_shift`` at one edge
     - the capture wins, no bit is shifted
   * - ``ring_update`` and ``ring_capture`` or ``ring_shift`` at one edge
     - the update takes the segment before the edge; a capture at that edge
       loads the thresholds as updated
   * - a word reset or ``dsp_valid`` low inside a codeword burst
     - the codeword is dropped, with no words and no status, and delineation
       returns to HUNT; codewords already read from the FIFO are output
   * - a core reset in mid-burst
     - every codeword in flight is dropped
   * - a core reset between ``ring_update`` and the core taking the update
     - the core takes it during the reset as usual; the first codeword after
       the reset uses it
   * - ``ring_update`` at two consecutive ring edges
     - both reach the core in order, and the later one is kept
   * - delay-line slot reuse
     - codeword k and k + 4 share a slot; k's reads end before k + 4 writes,
       so no order needs to be chosen
   * - ``dsp_valid`` during a word or core reset
     - the word is dropped
   * - a codeword's status and a burst start
     - the status acts on delineation in cycle 164 (855.36 MHz) or 168
       (1010.88 MHz) after the codeword's cycle 0, 142 or 146 for the
       shortened codeword, which keeps every state change it causes at
       least 16 or 5 cycles from any burst start while the line runs at
       its rate; ``fs_status`` itself comes at edge 101 + n/4 in both grades
   * - ring controls during a ring reset
     - ignored

Once after power-up the three resets must be low together for at least
40 ns while the three clocks run, so that the FIFO pointers and the
handshake toggles, which reset only while both of their domains are in
reset, start from a known value. If ``clk_word`` starts only when the
receiver locks, ``rst_core_n`` and ``rst_word_n`` must stay low until
``clk_word`` has run for 40 ns. The specification says what the block does
when this rule is broken.

No port accepts a transfer while the logic behind it is in reset. A reset
ends at the second edge of its own clock after its pin rises, when the
synchronizer releases it. From the next edge on, a ring control acts on the
segment. After a word reset, the first word written is the one sampled at
the next ``clk_word`` edge, the third after ``rst_word_n`` rises. After a
core reset held for six core cycles or more, the first word written is the
one sampled at the third ``clk_word`` edge after the core's release. A
shorter core reset ends before the write side's acknowledge of it has
returned, so writes resume later: the first word written is sampled at the
third or fourth edge after the release of a five-cycle reset, the third to
fifth after four cycles and the fourth to sixth after three. This holds for
a core reset that begins soon after another too, except that if
``rst_core_n`` is high at only one ``clk_core`` edge between the two, the
first word can come one edge later. When a core reset and a word reset
overlap, or a word reset begins before the first word after a core reset is
written, the first word written is sampled up to the seventh ``clk_word``
edge after the later of the two releases.
