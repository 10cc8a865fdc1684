=====================================
dsfec specification
=====================================

``dsfec`` is the downstream FEC block of the ONU. It takes the line from the
receiver DSP as 32-bit words on the recovered word clock, finds the PHY frame,
descrambles the payload and decodes every RS(248,216) codeword with errors and
erasures. The corrected payload goes to the framing sublayer as a valid-only
32-bit stream, with parity stripped, per-byte marks and a status for each
codeword. The block is one flat level on ASAP7 with eight ``fakeram_32x46``
macros and runs its decoder on ``clk_core`` in one of two speed grades,
855.36 MHz or 1010.88 MHz (see Speed grades).

The ports and ring registers are specified in the interface document
(dsfec interface). This document gives the line format, the units, the cycle
schedule, the memories, clocking and resets, test, and the floorplan.

Line format
===========

A PHY frame lasts 125 us, which is 97,200 words of 32 bits (388,800 bytes).
The first bit on the line is bit 31 of ``dsp_data``, and within a byte the
first bit is the most significant one.

.. list-table:: PHY frame
   :header-rows: 1

   * - Part
     - Bytes
     - Words
     - Content
   * - PSync
     - 8
     - 2
     - 0xC5E51840FD59BB49, first bit is the MSB
   * - Superframe counter structure
     - 8
     - 2
     - 51-bit counter, 12 check bits, 1 parity bit
   * - PON-ID structure
     - 8
     - 2
     - not used by this block
   * - Codewords 0 to 1566
     - 248 each
     - 62 each
     - RS(248,216), scrambled
   * - Codeword 1567 (shortened)
     - 160
     - 40
     - RS(160,128), scrambled

The first 24 bytes are the PSBd, which is neither scrambled nor coded. The
remaining 388,776 bytes are the payload.

Superframe counter structure
----------------------------

Bits 63 to 13 of the structure hold the superframe counter ``sfc`` (MSB
first), bits 12 to 1 hold the check bits and bit 0 holds the parity. Bits 63
to 1, read as a polynomial whose highest term is bit 63 (degree 62), are a
multiple of g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1. Bit 0 makes the
number of ones in all 64 bits even. The structure passes its check when both
hold. The counter increments by one from frame to frame and wraps at 2^51.

Scrambler
---------

The payload is scrambled with the sequence s(n) of x^58 + x^39 + 1:

* s(n) = P[57 - n] for n = 0 to 57, where P = {sfc[50:0], 7'b1111111}, using
  the counter of the frame's own PSBd;
* s(n) = s(n - 58) XOR s(n - 19) for n >= 58.

Payload bit n (n = 0 is the first bit after the PSBd) is XORed with s(n). The
sequence runs without a break across all 1,568 codewords of the frame, so the
shortened codeword's first bit is payload bit 3,108,992 (1567 x 248 x 8).

Code
----

The field is GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and alpha
is 0x02. The generator has the roots alpha^0 to alpha^31. A codeword of n bytes
(n = 248, or 160 for the shortened codeword) is c(x) = c_0 x^(n-1) + ... +
c_(n-1), where c_0 is the first byte on the line. The last 32 bytes are parity
and the first n - 32 bytes are data. Byte i of a codeword has the locator
X_i = alpha^(n-1-i).

The code corrects e errors and f erasures when 2e + f <= 32.

Erasures
--------

A byte is an erasure candidate when its 2-bit quality mark is below the
programmed ``erase_threshold``. The first 16 candidates of a codeword, in
arrival order, become erasures; later candidates are ignored and the status
says that there were more than 16. A threshold of 0 turns erasures off.
The default is 1, so bytes marked 0 are erasures from power-up or a ring
reset on, before the ring is first written.

Payload bytes are not aligned with the DSP's words at most bit offsets. An
aligned byte that spans two received bytes takes the lower of their two marks.

Decoding
========

Each codeword passes through the same fixed schedule. The syndromes are

    S_j = r(alpha^j),  j = 0 to 31,

computed by Horner's rule over four bytes a cycle. The erasure list holds the
locators X of the first 16 candidates, X_0 first. Let f be its length.

Key-equation solver
-------------------

The solver is a reformulated inversionless Berlekamp-Massey array of 57
elements, delta_0 to delta_56, with a second array theta_0 to theta_56 and the
scalars gamma and k. It is loaded with

* delta_i = theta_i = S_i for i = 0 to 31, delta_56 = theta_56 = 1, all others 0;
* gamma = 1, k = 0.

It then runs exactly 32 iterations r = 0 to 31, one a cycle. Iterations 0 to
f - 1 multiply in the erasure factors, one each:

* delta_i <- delta_(i+1) + X_r delta_i (delta_57 is taken as 0);
* theta_i <- the new delta_i;
* gamma and k are unchanged.

Iterations f to 31 are ordinary riBM steps:

* delta_i <- gamma delta_(i+1) + delta_0 theta_i;
* if delta_0 != 0 and k >= 0: theta_i <- delta_(i+1), gamma <- delta_0,
  k <- -k - 1;
* otherwise theta_i is unchanged, gamma is unchanged and k <- k + 1.

After 32 iterations the errata locator is Lambda_j = delta_(24+j) for j = 0 to
24, and the high-order evaluator is Omega_j = delta_j for j = 0 to 23. Both
carry the same nonzero scale factor, which cancels in the error values. The
locator's degree is L = (32 + f - k) / 2. The array is seeded at x^56 rather than
x^48 because an errata locator reaches degree 24 (f = 16, e = 8); with 49
elements the evaluator and locator would overlap.

Keeping k at 0 through the erasure steps makes the ordinary steps behave as
a plain riBM on the Forney syndromes, which starts at k = 0. The length
condition is then 2L <= r + f, as in the errors-and-erasures form of the
Berlekamp-Massey algorithm. Counting k down through the erasure steps
instead would lose the locator's degree whenever e >= 1 and e + f > 16, which
includes both cases f = 16, e = 8 and f = 2, e = 15.

The solver declares the codeword uncorrectable when 2L - f > 32.

Chien search and Forney
-----------------------

With x_i = X_i^(-1) = alpha^(256 - n + i), byte i is an errata position when
Lambda(x_i) = 0. Its error value is

    e_i = x_i^32 Omega(x_i) / Lambda_odd(x_i),

where Lambda_odd holds the odd-degree terms of Lambda. The inverse of 0 is
taken as 0 (alpha^254 raised from 0), which matters only for a codeword whose
root count fails. The search covers only
the codeword's own positions i = 0 to n - 1, four per cycle, and counts the
roots over those positions alone. Positions of the full-length code beyond the
shortened codeword are never tested, so a root there is not counted.

A codeword is correctable when it was received whole, the solver did not flag
it and the number of roots found equals L. Then e = L - f errors and f
erasures were corrected. Data bytes at roots are XORed with e_i as they leave
the delay line.

Outcome of a codeword
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Data out
     - ``fs_fixed``
     - Status
   * - correctable
     - corrected
     - bytes whose value changed
     - errors L - f, erasures f
   * - solver flag (2L - f > 32), or codeword not received whole
     - as received
     - 0
     - uncorrectable, errors 0, erasures f
   * - root count differs from L
     - corrected at the roots found
     - bytes whose value changed
     - uncorrectable, errors 0, erasures f

The last case is only known after the parity positions have been searched,
when the data is already out. The framing sublayer discards every codeword
whose status says uncorrectable.

Frame delineation
=================

Delineation has three states, HUNT, PRESYNC and SYNC. It works on raw words
from the input FIFO and a window of the last three raw words (96 bits). A lane
compares the 64-bit PSync at one bit offset o (0 to 31) and matches when at
most two bits differ. Offset o means that the PSync's first bit is bit 31 - o
of the first raw word.

HUNT
   The FIFO is read whenever it holds a word, and ``PSYNC_LANES`` lanes
   search one group of offsets. With 32 lanes every offset is searched in
   every cycle. With fewer lanes the group moves on after 97,200 raw words
   without a match, so acquisition can take 32 / ``PSYNC_LANES`` frames (four
   at 8 lanes). When a lane matches and the superframe counter structure that
   follows passes its check, the lowest matching offset is locked, the local
   superframe counter is loaded from the line, and delineation enters
   PRESYNC. The codewords of that frame are decoded.
PRESYNC
   Codewords are decoded and output. After ``enter_count`` correctable
   codewords in a row, delineation enters SYNC. An uncorrectable codeword, or
   a PSync miss at the next frame start, returns it to HUNT.
SYNC
   At each frame start the PSync is compared at the locked offset only. A
   miss is a PSync with more than two bit errors. After ``miss_limit`` misses
   in a row, or ``uncorr_limit`` uncorrectable codewords in a row,
   delineation returns to HUNT and ``sync_losses`` counts one. A limit of 0
   turns that rule off. ``fs_sync`` is high in SYNC.

In PRESYNC and SYNC the descrambler is preset at each frame from the local
superframe counter, which increments at every PSBd. The counter read from the
line is used only in HUNT, so a single bit error in the PSBd costs no
codeword.

A codeword whose burst has removed all its words is always finished and
output, so a return to HUNT never cuts a codeword at the output. A burst
that is under way when a status or a PSync miss returns delineation to HUNT
still removes all its words, and a codeword that it reads is finished and
output. A codeword whose burst runs dry is dropped before any of it reaches
the output. No codeword starts in HUNT. The statuses of codewords that
started before the last lock are not counted by the sync rules. Every return
from SYNC to HUNT counts in ``sync_losses``, whatever its cause (misses,
uncorrectable codewords, a burst that ran dry or a word reset).

Superframe counter departures
-----------------------------

``sfc_mismatches`` counts departures of the line's superframe counter from
the local one. A checked frame is a frame in PRESYNC or SYNC whose counter
structure passes its check and at which delineation does not leave. A
checked frame counts when its counter differs from the local count and the
checked frame before it matched, or when it is the first checked frame since
delineation last entered PRESYNC. A run of differing checked frames
therefore counts once. A frame whose structure fails its check neither
starts nor ends a run, and a return to HUNT or a core reset forgets the last
checked frame. The register ``sfc_run`` in ``frame_sync`` holds whether the
last checked frame differed, and it is cleared in reset and outside PRESYNC
and SYNC.

Release 1.3 counted every differing checked frame, so a departure that
lasted counted once a frame (every 125 us), while software wants the number
of departures. In the examples below the frames after a lock are written M
(counter matches the local count), D (differs) and B (structure fails its
check).

.. list-table::
   :header-rows: 1

   * - Frames after a lock
     - Count
     - Release 1.3
   * - D M
     - 1
     - 1
   * - D D D M
     - 1
     - 3
   * - D M D D M
     - 2
     - 3
   * - D B D M
     - 1
     - 2
   * - D D, return to HUNT, new lock, D
     - 2
     - 3

The descrambler is preset from the local count, so a real departure of the
line's counter also breaks the descrambling. With the uncorrectable rule on,
SYNC then ends within ``uncorr_limit`` codewords of that frame, and the next
lock takes the line's count. Runs longer than one frame therefore come only
from a structure whose counter differs while the payload still decodes, or
from a block run with ``uncorr_limit`` at 0.

Input FIFO and read bursts
==========================

The FIFO holds 32 entries of 40 bits (32 data bits and eight mark bits). The
write side runs on ``clk_word``, the read side on ``clk_core``, and the
pointers cross as 6-bit Gray counts through two-flop synchronizers. The read
side sees the level

    level = gray_to_binary(write pointer after its synchronizer) - read pointer

and never removes a word when the level is 0. The head entry is visible
without removing it.

In PRESYNC and SYNC the FIFO is read in bursts. A burst of N words (6 for the
PSBd, 62 for a codeword, 40 for the shortened one) removes a word in each of
its cycles 0 to N - 1 and reads the head once more in cycle N without removing
it. At a nonzero offset the last aligned word of the burst needs that word,
which is also the first raw word of the next part. The next burst removes it
again in its own cycle 0, and when it starts in cycle N of the previous one
that single read serves both.

The DSP's inputs are registered at the port, and a word is written into
the FIFO at the ``clk_word`` edge after the one that samples it.

The read side decides one cycle ahead, to keep the level compare off the
read pointer's path. In each cycle it takes the level that remains after
that cycle's removal (the level less one if a word is removed, else the
level). A burst's cycle 0 is the cycle after the first cycle in which that
remaining level is at least the grade's start level S (9 at 855.36 MHz, 18
at 1010.88 MHz, see Speed grades) and

* a codeword burst starts no earlier than 62 cycles after the previous
  codeword burst started, so the shortened codeword keeps a full 62-cycle
  slot;
* every burst starts no earlier than cycle N of the previous burst.

A burst therefore never finds fewer than S - 1 words at its cycle 0.

The order is PSBd, codewords 0 to 1567, PSBd of the next frame.

In HUNT, once it reads, a word is removed in each cycle that follows a cycle
whose remaining level is nonzero. Suppose a lane matches in the window of raw
words r to r + 2, and raw word r + 2 was removed in cycle c. Raw words r + 3
to r + 5 (the rest of the PSBd) are then removed as in HUNT, except that
nothing is removed in cycles c + 2 and c + 3, where the match is taken. Raw
word r + 6 is the first raw word of codeword 0. If the superframe counter
structure passes its check, codeword 0's burst starts in the cycle after the
first cycle that is at least c + 8 in which raw words up to r + 5 have been
removed and the remaining level is at least S, so no earlier than c + 9.
Otherwise delineation stays in HUNT and goes on reading. A lane matches only
in a window of three raw words that HUNT has removed while searching, so
after a burst, a return to HUNT or a failed check the window fills again
before a match.

If the level drops to 0 before a codeword burst has removed its last word
(``dsp_valid`` low, or a word reset), the codeword is dropped. Its slot ends
in that cycle, delineation returns to HUNT and reads again at once, and
nothing of the codeword reaches the outputs (no data words, no ``fs_first``
or ``fs_last`` and no status). It counts in neither ``codewords`` nor
``uncorrectable``, and a return from SYNC counts in ``sync_losses``. The
next codeword burst can start as soon as delineation allows, because the
62-cycle rule counts from the last codeword that was not dropped, which
started at least 62 cycles before the dropped one. A PSBd burst that runs dry
also returns delineation to HUNT.

In cycles relative to the dropped codeword's cycle 0, with b the cycle in
which the missing removal was due (0 to 61, or 0 to 39 for the shortened
codeword):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - b
     - the burst and its slot end at the edge that ends cycle b; aligned
       words 0 to b - 1 have gone on, and the rest are never sent
   * - b + 1
     - delineation leaves PRESYNC or SYNC (in cycle b + 1 for a word reset,
       which acts on the state directly), and a sync loss is counted
   * - b + 2
     - HUNT; the first HUNT removal is in cycle b + 3 at the earliest, and
       not before the core sees the word reset end
   * - b + 4
     - the syndrome unit sees the gap, clears its sums and erasure list and
       hands nothing over
   * - b + 5
     - ``era_drop`` gives the slot back to the delay line
   * - b + 14
     - earliest start of the next codeword burst, by the rule of
       acquisition with c = b + 5

We drop the codeword rather than finish its slot with zero words to keep the
FIFO from filling up. With a word reset early in a burst and a PSync in the
first words after the reset, codeword 0 of the new frame would otherwise wait
up to 62 cycles while 0.909 words (at 855.36 MHz) arrive in each, and the FIFO would reach its
32 entries.

A missing look-ahead word matters only at a nonzero offset, where the last
aligned word needs it, and never for a PSBd. By then the codeword's slot has
run out, so that codeword is finished on its schedule with the missing bits
as 0 and their marks as 0, flagged uncorrectable and output, and delineation
returns to HUNT at the edge that ends cycle N + 1 of the burst (cycle N for a
word reset). With erasures on, as they are by default, the missing bytes are
erasure candidates.

A PSync miss that ends PRESYNC or SYNC acts at the edge that ends cycle 4 of
the PSBd burst, where ``fs_sync`` falls if SYNC ends. HUNT reads again from
cycle 7 of that burst, after the burst's six removals and its look-ahead
read.

FIFO size
---------

The write side adds r = T_core / 1.286 ns words per core cycle while a burst
reads one: 0.909 at 855.36 MHz and 0.769 (exactly 1 / 1.3) at 1010.88 MHz. A
62-word burst removes a word in its cycles 0 to 61 and reads the look-ahead
word in cycle 62, so it adds about 63 r words and removes 62. The start
level and the peak level of each grade are derived in Speed grades. In both
grades the FIFO peaks in the PSBd after the shortened codeword, at 21 words
in the reader's view and at most 25 in the writer's view, below its 32
entries. One frame needs 1,568 slots of 62 cycles plus the PSBd, 97,222 core
cycles, against 106,920 (855.36 MHz) or 126,360 (1010.88 MHz) core cycles in
125 us, so bursts keep up with the line. The sustained-workload run asserts
the peak level.

Speed grades
============

The block is built for one of two core clocks, selected by the text macro
``DSFEC_GRADE_1010`` at elaboration (set: 1010.88 MHz, unset: 855.36 MHz).
``clk_word`` stays at 777.6 MHz in both, so the core runs 1.1 cycles per
word at 855.36 MHz and exactly 1.3 at 1010.88 MHz. Two rules follow from
that ratio and differ by grade: the burst start level S and the cycle at
which a codeword's status acts on delineation. Everything else, the
latency in core cycles included, is the same.

.. list-table::
   :header-rows: 1

   * - Item
     - 855.36 MHz
     - 1010.88 MHz
   * - ``clk_core`` period
     - 1.16909 ns (5.5 x 155.52 MHz)
     - 0.98923 ns (6.5 x 155.52 MHz)
   * - Core cycles per word
     - 1.1
     - 1.3
   * - Least start level that never runs dry
     - 6
     - 15
   * - Start level S
     - 9
     - 18
   * - Least words at the look-ahead read
     - 4
     - 4
   * - Peak level, reader's view / writer's view
     - 21 / 25
     - 21 / 24
   * - Status acts on delineation (62-word codeword, 40-word codeword)
     - cycle 164, 142
     - cycle 168, 146
   * - Nearest state change to a burst start
     - 16 cycles
     - 5 cycles
   * - Latency, FIFO to ``fs_data``
     - 102 cycles, 119.25 ns
     - 102 cycles, 100.90 ns
   * - Delay, ``dsp_data`` to ``fs_data``
     - 134.3 to 148.8 ns
     - 127.0 to 130.2 ns

The figures come from the cycle count (``make cycle-count``), a cycle model
of the FIFO's write side, its pointer synchronizers and the read side's
burst rules over three whole frames, at 16 phases of ``clk_word`` against
``clk_core``, the testbench's own phase and the testbench's slow word clock
(``clk_word`` 0.01% slow and ``clk_core`` 0.01% fast), each without and with
the synchronizer's spread (a pointer that changes within 5 ps of a core edge
taken old, new or either). The figures hold with ``clk_word`` and
``clk_core`` each within 0.01% of nominal.

Start level
-----------

A burst decides in the cycle before its cycle 0 on the remaining level, so
it starts with about S words seen and adds about 63 r words while it removes
62. The look-ahead read in its cycle 62 needs one word. At 855.36 MHz that
holds from S = 6 on (6 + 57.3 - 62 = 1.3), and at 1010.88 MHz from S = 15
(15 + 48.5 - 62 = 1.5), at every phase in the cycle count. The
synchronizer's spread does not move either figure, because a pointer seen
one edge late acts as a small change of phase, which the phases already
cover.

On top of that the level keeps release 1.5's margin at the look-ahead read. With
S = 9 at 855.36 MHz at least 4 words are seen there in the worst phase, 3
more than the read needs, so a word clock that runs a little slow or a word
that the synchronizer shows one edge late cannot make the burst run dry.
The faster grade takes the least level that leaves the same 4 words, which
is S = 18. A higher level only holds more words in the FIFO and adds to the
delay from ``dsp_data``. Codeword 0 after an acquisition waits for the same
level.

The FIFO peaks in the PSBd after the shortened codeword. That codeword
removes 40 words, but the next codeword burst waits for the end of its
62-cycle slot. At 855.36 MHz the level climbs by about 10 words over the
shortened codeword's slot and the PSBd. At 1010.88 MHz the PSBd waits for S
after the shortened codeword, and codeword 0 follows when the slot ends.
The cycle count gives a peak of 21 words in the reader's view (synchronized
write count less read count) at both grades, and 25 and 24 in the writer's
view (write count less synchronized read count), which is the view in
which the write side's full flag acts. The words actually held (written
and not yet removed) peak at 22 or 23. The testbench asserts the words
held and the writer's view below 32.

Status and burst starts
-----------------------

Codeword k's status is registered on ``fs_status`` after edge 101 + n/4.
At 855.36 MHz delineation takes it at the next edge, so a state change
that it causes (PRESYNC to SYNC, PRESYNC to HUNT, or the loss of SYNC by the
uncorrectable rule) acts in cycle 164 after k's cycle 0 (142 for the
shortened codeword). Codeword bursts start at least 62 cycles apart and at
855.36 MHz about 68 cycles apart, so codeword k + 2 starts near cycle 136
and k + 3 near 205, and the state change falls at least 16 cycles from any
burst start.

At 1010.88 MHz codeword bursts wait for the level and start 62 words apart,
80.6 cycles, so codeword k + 2 starts in cycle 161 or 162. A status taken
at cycle 164 would act 2 or 3 cycles after that burst start at almost every
codeword. The faster grade therefore takes the status 4 cycles later,
through a delay line of 4 registers in ``frame_sync``, and acts in cycle
168 (146 for the shortened codeword). The nearest burst start is then 5
cycles away, at the start of codeword 1 after the shortened codeword's
status. A delay of 3 is the least that keeps 4 cycles clear, and 4 leaves a
cycle to spare. The outputs and the ring counters still take the status
from ``fs_status`` at edge 101 + n/4 in both grades. The statuses that
count toward the sync rules after a lock are those of codewords that
started after the lock, as before, since the delay line is part of what the
count of outstanding codewords covers.

No state change that a status causes falls within three cycles of a burst
start in either grade, at any phase of the two clocks, while the line
arrives at its rate. A word gap or reset inside a burst drops the codeword
and returns delineation to HUNT, after which bursts start again only from a
new lock.

Latency and delay at the pins
-----------------------------

The latency is 102 core cycles from a codeword's cycle 0 in both grades,
100.90 ns at 1010.88 MHz against 119.25 ns at 855.36 MHz. Ranging sees the
delay from the DSP's word to the first corrected word, which also holds the
codeword's wait in the FIFO. It is counted from the ``clk_word`` edge at which
the port register samples the raw word that holds the codeword's first bit
to the ``clk_core`` edge that registers the first corrected word on
``fs_data``. The cycle count gives 134.3 to 148.8 ns at 855.36 MHz and 127.0
to 130.2 ns at 1010.88 MHz. The spread comes from the wait for the level,
which depends on where the codeword falls in the frame and on the phase.
The faster grade is about 7 ns faster at the pins, less than the 18.3 ns of
the latency, because its higher start level keeps about 9 more words in the
FIFO. The testbench measures the same delay on every codeword it checks and
gives its least and greatest value.

Codeword schedule
=================

Cycle 0 is the core cycle in which a codeword's first raw word leaves the
FIFO, and edge c is the rising edge of ``clk_core`` at the end of cycle c. Word
w of the codeword (w = 0 to 61, or 0 to 39 for the shortened codeword) moves
as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0 to 62
     - raw words into the window (the last is the look-ahead read)
   * - 2 + w
     - aligned word w registered (window and barrel shift)
   * - 3 + w
     - descrambled word w registered
   * - 4 + w
     - syndromes updated with word w; word w and its erasure marks registered
       for the delay line
   * - 6 + w
     - word w written into the delay line
   * - 65
     - syndromes and erasure list complete (also for the shortened codeword)
   * - 66
     - solver loaded
   * - 67 to 98
     - solver iterations 0 to 31
   * - 99 + w
     - Chien and Forney sums for word w (four positions)
   * - 100 + w
     - roots and inverse of Lambda_odd
   * - 101 + w
     - error values registered, delay-line read of word w issued
   * - 102 + w
     - corrected word w registered on ``fs_data``

The first corrected word is on ``fs_data`` after edge 102, which is the
block's latency in core cycles, one cycle inside the limit of 103. It does not
depend on the codeword, the offset or the number of errors and erasures.
Parity words are searched but not output. The status of a codeword is
registered on ``fs_status`` after edge 101 + n/4, which is 8 cycles after its
``fs_last`` word for both codeword lengths. Delineation takes it one edge
later at 855.36 MHz and five edges later at 1010.88 MHz (see Speed grades).

A new codeword may start every 62 cycles. The syndrome unit hands over at
edge 65 while the next codeword enters, the solver is busy in 33 cycles of
62, and the Chien lanes run back to back.

Memories
========

The delay line holds four codeword slots. Codeword k is written to slot
k mod 4, where k counts the codewords since the last core reset that were
not dropped, so a dropped codeword gives its slot to the next one. Slot s is a pair of ``fakeram_32x46`` macros: ``u_dl[s].lo`` holds
words 0 to 31 at addresses 0 to 31, ``u_dl[s].hi`` holds words 32 to 61 at
addresses 0 to 29. A macro word holds the 32 data bits in bits 31 to 0 and the
four erasure marks (one per byte, bit 32 for byte 0) in bits 35 to 32. Bits 45
to 36 are written as 0.

Word w of a codeword is written at edge 6 + w and, if it is a data word,
read at edge 101 + w. Parity words are written but never read. A macro's
chip enable is high only in the cycles that end at those edges, so for a
codeword with cycle 0 as above:

.. list-table:: Chip enable of the macros of slot s
   :header-rows: 1

   * - Macro
     - Writes (chip and write enable)
     - Reads (chip enable)
   * - ``u_dl[s].lo``
     - edges 6 to 37 (words 0 to 31)
     - edges 101 to 132 (words 0 to 31)
   * - ``u_dl[s].hi``, 62-word codeword
     - edges 38 to 67 (words 32 to 61)
     - edges 133 to 154 (words 32 to 53)
   * - ``u_dl[s].hi``, shortened codeword
     - edges 38 to 45 (words 32 to 39)
     - none

In no other cycle is an enable high, so each macro has at most one access a
cycle. The first cycle of a core reset can still carry an access that was
registered before it. A dropped codeword writes the words that it removed
and is never read. The next codeword that uses slot k mod 4 is k + 4, which
starts at edge 248 or later, so a write and a read never meet in one macro.

A macro is clocked only in the cycles in which its chip enable is high,
through a clock gate of its own (see Clock gates). The kit's model charges
1.345 pJ to the clock pin on every edge, whatever the chip enable, so at
line rate the gates take the macros' clock power from about 18.4 mW to about
3.9 mW. That saving is the kit model's figure. What a real SRAM saves from a
gated clock depends on its compiler's standby clock power.

The build takes the memory list from the installed kit and leaves out both
128x64 macros (``fakeram7_128x64`` and ``fakeregfile_128x64``). The macro's
Liberty view is typical only, so its arcs carry a 10% derate and timing
figures that rest on it are estimates. For IR analysis each macro draws 2 mW
at one access per cycle at 855.36 MHz, and in proportion to the core clock
in the faster grade (2.364 mW at 1010.88 MHz).

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk_core``
     - 855.36 MHz or 1010.88 MHz
     - 1.16909 ns or 0.98923 ns
     - FIFO read side, delineation, decoder, delay line, output, core side of the ring crossings
   * - ``clk_word``
     - 777.6 MHz
     - 1.28600 ns
     - FIFO write side
   * - ``clk_ring``
     - 100 MHz
     - 10 ns
     - register ring

The three clocks are asynchronous to each other. Each reset is asserted low
at its pin without regard to the clock, passes through a two-flop
synchronizer in its own domain, and acts as a synchronous reset there. A
reset must be held for at least three cycles of its clock. Each domain also
sends a synchronized in-reset flag to the domains that need it.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Delineation returns to HUNT, codewords in flight are dropped and
       ``fs_valid`` stays low. The FIFO write side drops words until the core
       releases it after the reset, and the core discards every word written
       before then. Counters
       clear, and the ring-domain copy keeps the old counts until the
       cleared ones are copied after the reset ends. The active thresholds are kept, and an update that reaches the
       core during the reset is taken as usual.
   * - ``rst_word_n``
     - Writes stop and words are dropped. The core discards the words up to
       the synchronized write pointer, drops a codeword whose burst runs dry
       and returns to HUNT. Codewords already read from the FIFO are
       finished and output.
   * - ``rst_ring_n``
     - The ring segment and held thresholds return to their defaults
       (``erase_threshold`` 1), and the core holds its active thresholds at
       the defaults while the ring is in reset. The defaults are sampled as
       an update would be (see Register ring). The ring-domain copy of the
       counters clears. Decoding goes on.

While the core discards, its read pointer copies the synchronized write
pointer. Each core reset raises a hold of its own to the write side, which
blocks writes while it sees the core's reset or a hold. The holds are
numbered by a 2-bit step that counts 00, 01, 11, 10, in which 01 and 10 are
holds and 00 and 11 their releases, and the write side acknowledges by
sending back the step that it has acted on. A hold is acknowledged once the
write side is blocked and out of word reset, and a release once the write
side no longer sees the core's reset. The core raises the next hold in the
cycle after its reset begins, even while an earlier hold or release is still
on its way, and renews a standing hold to the other hold code. It drops a
hold when the hold's acknowledge arrives outside a word reset, and goes on
discarding, with the level shown as 0, until the release is acknowledged.
Every word written before the block and every write-pointer reset has then
crossed, and the first word written after the reset lands in an empty FIFO.
The write side acknowledges the hold of a new core reset as soon as its
in-reset flag rises, so a core reset close behind another is handled as one
alone, unless the release between them lasts one core cycle: the flag need
not show it, and the second reset's hold is then acknowledged once it has
crossed. While a core reset meets a word reset, the core holds 01, since the
write pointer is reset only while the write side is both in word reset and
blocked, and the write side clears its step to 00 once it sees that hold.
This gives both steps a known value at power-up.

A step changes both bits only from one hold to the other or from one release
to the other: when a core reset renews a standing hold or meets a word reset
in hold 10, when the write side acknowledges a hold right after the other
hold or a release right after the other release, and when it clears its step
from 11. A synchronizer can then deliver a mixed value for one edge, a
release in place of a hold or a hold in place of a release. The core takes
an acknowledge only when it equals its own step, and it is at a hold
whenever either step goes from one hold to the other, so it takes no release
read in this way. A word that the write side lets in at such an edge is
written before the hold is acknowledged and is discarded. A hold read in
place of a release can at most end the core's hold early, and the core still
discards until its release is acknowledged.

The handshake toggles between the core and the ring reset only while both
of their domains are in reset. A toggle can reset just as its own side hears
that the other side's reset has ended, so each seen flop goes on following
the other side's toggle for a while after its reset. The ring's counter-copy
seen flop follows for three ring edges after a ring reset, and the core sends
no copy request until it hears that the first of them has passed. The core's
threshold seen flop follows for two core cycles after it hears that a ring
reset has ended. These rely on a ring period of more than five core cycles.

Power-up
--------

Once after power-up, the SoC must hold the three resets low together for at
least 40 ns while the three clocks run. The recovered word clock may start
only when the receiver locks, so the SoC keeps ``rst_core_n`` and
``rst_word_n`` low until ``clk_word`` has run for 40 ns. After that, a reset
of one domain alone needs no other reset, and a clock that stops and starts
again leaves the pointers and toggles consistent.

If the rule is broken, for example when the core reset ends while
``clk_word`` is still stopped and only ``rst_word_n`` is pulsed once it runs,
the pointers and toggles start from arbitrary values. In silicon the FIFO
then shows up to 63 stale words, which HUNT reads out, and a handshake can
make one extra copy of the thresholds or counters. The block then acquires
the next PSync as usual. A four-state simulation keeps the pointers unknown
until both domains are reset together.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer to ``clk_core``, read pointer to ``clk_word``
     - Gray code through two-flop synchronizers, bounded by one core period
   * - FIFO entries to ``clk_core``
     - held data, read only below the synchronized write pointer
   * - Threshold update from the ring to the core
     - request toggle through a two-flop synchronizer, held threshold word
       qualified by it
   * - Counter copy from the core to the ring
     - request toggle and acknowledge toggle through two-flop synchronizers,
       held counter word qualified by the request
   * - FIFO hold and acknowledge
     - 2-bit steps through two-flop synchronizers; a change of both bits,
       read mixed for one edge, is harmless (Clocks and resets)
   * - In-reset flags, the end of the ring's after-reset following
     - two-flop synchronizers

During and after a reset of either side, each handshake's seen flop takes
the synchronized value of the other side's toggle until any toggle reset
has crossed (Clocks and resets), so a reset never creates a false request.

Register ring
=============

The ring is a chain of shift segments across the SoC, one of them in this
block. ``ring_capture`` loads the segment from the ring-domain copy of the
counters and the held thresholds in the capture cycle itself, so a master can
shift from the next ring edge. ``ring_update`` copies the threshold fields of
the segment into the held thresholds and sends them to the core. The counter
copy in the ring domain is refreshed through the handshake above at the
events that the interface document lists. The layout of the segment is given
in the interface document.

The core acts on any change of the synchronized request toggle, whatever its
polarity, and copies the held thresholds into its active thresholds within
four core cycles, long before the next ring edge. Two updates at consecutive
ring edges are therefore both taken, in order, and the later one is kept. A
core reset leaves the active thresholds and the request's seen flop alone, so
an update that reaches the core during its reset is taken as usual, and the
first codeword after the reset uses the last thresholds that reached the
core. A ring reset sets the held thresholds to their defaults, and the core
keeps its active thresholds at the defaults while the ring's in-reset flag is
set, taking no request in that time.

``erase_threshold`` is sampled at edge 4 of a codeword, with word 0's marks,
and a codeword finishes with it. ``enter_count``, ``miss_limit`` and
``uncorr_limit`` are sampled at the edge that begins each codeword's cycle 0
(and in HUNT in every cycle), and each status and PSync check is judged with
the values sampled last.

The interface document gives the counters and their rules, under which
``sync_losses`` and ``sfc_mismatches`` stop at 255. The top-level testbench
takes ``sync_losses`` past 255 through repeated word resets from SYNC. The
saturation of ``sfc_mismatches`` is tested in the back end's unit bench
only, which drives the register ring directly. Two counted departures need a
matching checked frame or a new lock between them, so reaching 255 takes at
least 509 frames, about 54 M core cycles, far beyond the time of any bench.
No bench counts 255 runs through, at the top level or in a unit. The front
end's unit bench checks the run rule frame by frame on the examples of the
delineation section, and the top-level bench's workload run holds a run of
two differing frames, which counts once.

Test
====

Scan uses mux-D flip-flops in eight chains: five in ``clk_core``
(``scan_in[4:0]``), two in ``clk_word`` (``scan_in[6:5]``) and one in
``clk_ring`` (``scan_in[7]``). With about 3,340 core flops, 1,349 word
flops and 200 ring flops, the longest chain holds 675 flops, so a load takes
6.75 us at 100 MHz (the first layout had six core chains and one word chain
of 1,349). Each chain stays in one clock domain, so no lockup latches are
needed, and no chain ends on a synchronizer's first stage. The RTL carries
the scan ports, and the chains are stitched in placement order after a first
placement.

In the ``shift`` mode every clock runs at 100 MHz. ``scan_en`` is not held
there but timed as an input with the tester's 5 ns budget against each of the
three clocks, so its buffer tree to every scan flop and the clock gates
has setup and hold checks, and so has the switch between shift and capture.
The tree is built at global placement (a root, 16 branch and 256 leaf
buffers of at most 20 loads). In ``func`` it is held at 0.

Clock gates
-----------

Every clock gate is the kit's integrated clock-gating cell, with
``scan_en`` on its test input, so in ``shift`` every flop and macro behind a
gate is clocked. A gate passes an edge when its enable is high in the cycle
that ends at that edge. No register behind a gate has a synchronous reset.
A group that had one would need the reset in its gate's enable, so that a
core reset in mid-traffic still cleared it; the delay line's write and read
positions, which must clear so, stay on the free clock.

.. list-table:: Clock gates and their enables
   :header-rows: 1

   * - Gate
     - Clock
     - Registers behind it
     - Enable
   * - ``u_kes.u_array_gate``
     - ``clk_core``
     - the solver's element array and step control
     - ``syn_done`` or ``running``
   * - ``u_kes.g_group[g].u_theta_gate`` (8)
     - the solver's array clock
     - ``theta`` of the elements of group g
     - ``syn_done``, an erasure step or an update of group g
   * - ``u_syndrome.u_word_gate``
     - ``clk_core``
     - the syndrome accumulators
     - the words of a codeword (``accept``)
   * - ``u_chien_forney.u_lane_gate``
     - ``clk_core``
     - the Chien lanes
     - a word in the search or in either later stage
   * - ``u_frame_sync.u_lane_gate``
     - ``clk_core``
     - the 32 PSync lanes
     - HUNT reads, or the PSBd of a frame in a burst
   * - ``u_frame_sync.u_sfc_hi_gate``, ``u_sfc_lo_gate``, ``u_sfc_line_gate``
     - ``clk_core``
     - ``sfc_upper``, ``sfc_lower``, ``sfc_line`` and ``sfc_ok``
     - the cycles that stage the superframe counter structure or take its check
   * - ``u_frame_sync.u_frame_sfc_gate``
     - ``clk_core``
     - ``frame_sfc``
     - a passed check, or the start of a frame's burst
   * - ``u_reg_ring.u_count_hold_gate``
     - ``clk_core``
     - ``count_hold``
     - ``count_take``
   * - ``u_in_fifo.u_entry[i].u_gate`` (32)
     - ``clk_word``
     - entry i of the FIFO
     - a write to entry i
   * - ``u_delay_line.u_dl[s].lo.u_clock_gate``, ``.hi.u_clock_gate`` (8)
     - ``clk_core``
     - the macro's clock pin
     - the macro's chip enable

The macros' gates (``macro_clock_gate``) are low-threshold cells, since their
delay adds to the macro's clock latency. The clock tree stage hangs each of
them one level above the nearest leaf buffer of the register tree and puts
the macro's own strong clock buffer behind it, so a macro's clock pin stays
within 30 ps of the registers that launch its address and data and capture
its read data, at SS and FF, with a slew of at most 40 ps at SS.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Input FIFO
     - ``in_fifo``
     - 32 x 40 bits in flip-flops, Gray pointers, level and head entry to the core
   * - Frame delineation
     - ``frame_sync``, ``psync_lane``
     - window, lanes, burst control, barrel shift, superframe counter, sync states
   * - Descrambler
     - ``descrambler``
     - 32 bits of the sequence a cycle, preset at each frame
   * - Syndromes
     - ``syndrome``
     - 32 syndromes at four bytes a cycle, erasure marks and list
   * - Key-equation solver
     - ``kes``, ``kes_pe``
     - 57 elements, one iteration a cycle
   * - Chien search and Forney
     - ``chien_forney``
     - four lanes, roots, error values, root count, status
   * - Delay line
     - ``delay_line``, ``dl_ram``
     - four slots in eight macros, write and read control
   * - Output stage
     - ``out_stage``
     - 8-to-1 read mux, correction, parity strip, marks and status
   * - Register ring
     - ``reg_ring``
     - segment, held thresholds, counters and their copy, crossings
   * - Wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - clock gate cell, two-flop synchronizer, reset synchronizer

Unit interfaces
---------------

All signals below are in ``clk_core`` and are driven from registers. Times are
edges relative to the codeword's cycle 0, for word w.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Timing
   * - ``in_fifo`` to ``frame_sync``
     - ``fifo_level[5:0]``, ``fifo_data[31:0]``, ``fifo_mark[7:0]`` (head entry)
     - level as seen in the current cycle
   * - ``frame_sync`` to ``in_fifo``
     - ``fifo_pop``
     - removes the head entry at the edge
   * - ``frame_sync`` to ``descrambler``
     - ``align_valid``, ``align_data[31:0]``, ``align_mark[7:0]``,
       ``align_first``, ``align_last``, ``align_short``, ``align_sof``,
       ``align_abort``, ``align_preset[57:0]``
     - edge 2 + w. ``align_abort`` is valid with ``align_last``. The words
       of a dropped codeword stop without ``align_last``.
       ``align_preset`` is valid with the first word of a frame's first
       codeword (``align_first`` and ``align_sof``).
   * - ``descrambler`` to ``syndrome``
     - ``dsc_valid``, ``dsc_data[31:0]``, ``dsc_mark[7:0]``, ``dsc_first``,
       ``dsc_last``, ``dsc_short``, ``dsc_sof``, ``dsc_abort``
     - edge 3 + w
   * - ``syndrome`` to ``delay_line``
     - ``era_valid``, ``era_first``, ``era_data[31:0]``, ``era_flags[3:0]``,
       ``era_drop``
     - edge 4 + w. ``era_drop`` is high for one cycle when a codeword is
       dropped (below) and gives its slot back.
   * - ``syndrome`` to ``kes``
     - ``syn_done``, ``syn_value[255:0]`` (S_j in bits 8j+7 to 8j),
       ``syn_era_x[127:0]`` (X_0 in bits 7 to 0), ``syn_era_count[4:0]``,
       ``syn_era_over``, ``syn_short``, ``syn_sof``, ``syn_abort``
     - ``syn_done`` high for the one cycle after edge 65; the rest hold from
       edge 65 to edge 66 at least
   * - ``kes`` to ``chien_forney``, ``delay_line``
     - ``kes_done``, ``kes_lambda[199:0]`` (Lambda_j in bits 8j+7 to 8j),
       ``kes_omega[191:0]``, ``kes_degree[5:0]``, ``kes_fail``,
       ``kes_era_count[4:0]``, ``kes_era_over``, ``kes_short``, ``kes_sof``
     - ``kes_done`` high for the one cycle after edge 98; the rest hold from
       edge 98 to edge 99 at least
   * - ``chien_forney`` to ``out_stage``
     - ``cf_valid``, ``cf_error[31:0]`` (byte 0 in bits 31 to 24),
       ``cf_first``, ``cf_last``, ``cf_sof``, ``cf_status_valid``,
       ``cf_status[11:0]``
     - ``cf_valid`` at edge 101 + w for data words only; ``cf_last`` on the
       last data word; ``cf_status_valid`` at edge 100 + n/4
   * - ``delay_line`` to ``out_stage``
     - ``dl_rd_data[287:0]`` (36 bits of each macro's read port, macro m in
       bits 36m+35 to 36m, m = 2s for lo and 2s+1 for hi), ``dl_rd_sel[2:0]``
     - read issued at edge 101 + w; ``dl_rd_sel`` registered at the same edge
   * - ``out_stage`` to ``frame_sync``, ``reg_ring``
     - ``cw_status_valid``, ``cw_status[11:0]``, ``cw_fixed_count[2:0]``
       (bytes changed in the current output word)
     - with ``fs_status_valid`` and ``fs_valid``
   * - ``frame_sync`` to ``reg_ring``
     - ``sync_loss``, ``sfc_mismatch``
     - one-cycle pulses at the event
   * - ``reg_ring`` to ``frame_sync``, ``syndrome``
     - ``thr_erase[1:0]``, ``thr_enter[3:0]``, ``thr_miss[3:0]``,
       ``thr_uncorr[5:0]``
     - may change in any cycle; ``syndrome`` samples ``thr_erase`` with
       ``dsc_first`` and ``frame_sync`` samples the others, at the edges
       given in Register ring

The status word is laid out as in the interface document. ``kes_lambda`` and
``kes_omega`` follow the Decoding section. ``dl_rd_data`` carries the
macro bits 35 to 0.

Floorplan
=========

Data flows from west to east, and the floorplan follows it.

.. code-block:: text

               north: clk_ring rst_ring_n ring_*
      +----------------------------------------------------------------+
    w | FIFO | delineation | descr. | syndromes | solver | M M out M M | e
    e |      | lanes and   |        | erasures  | array  | M M     M M | a
    s |      | window      |        |           |        | Chien lanes | s
    t +----------------------------------------------------------------+ t
               south: clk_core rst_core_n scan_*

The eight macros stand in two columns of four at about two thirds of the
width. Their pin edges face a channel of about 12 um that holds the write
registers, the read mux and the correction, because the read path has no
cycle to spare. The Chien lanes sit just west of the bank. Each macro has a
halo, and the rows beside the macros keep a tap within 30 um.

The outline is a 1.6:1 rectangle (width to height) sized for 52%
utilization from the synthesized cell area with scan, plus the macros. The
plan's estimate of 6,800 um2 of cells and 545 um2 of macros gave a core of
about 150 by 94 um. The first synthesis measured 5,559 um2 of cells, 356 um2
more for the scan flops and 545 um2 of macros, so

    core area = (5,559 + 356 + 545) / 0.52 = 12,423 um2,

which is a core of 140.99 by 88.02 um (1.602:1) on the row and track grid,
inside a die of 145.31 by 92.34 um. The run records give the figures and
the commit that froze them.

Every pin has the layer, size and place that it had in release 1.3, so a
top built around release 1.3's abstract takes this block as it stands. The
floorplan places each pin from release 1.3's pin list (``flow/pins_1_3.csv``,
written by ``scripts/pin_order.py`` from release 1.3's routed DEF) and stops
if any pin lands elsewhere. Since the east and north pins then sit on the
die's edge only on release 1.3's outline, that stop also holds the outline.

Release 1.3 found those places as follows. Pins were spread evenly along
their edge in the order of the interface document, except ``clk_core`` and
the ring pins. The ``clk_core`` tree has about 3,500 sinks spread over the
whole core, so the pin entered the south edge at the x of their centre,
measured after a first placement, and the other south pins kept their order
on either side. This shortened the tree's insertion delay at SS from 205 to
180 ps and its skew from 26 to 21 ps. ``clk_word`` stays at the north end of
the west edge: its sinks are the FIFO's write side next to it, and moving
the pin to their centre shortened insertion by 20 ps but did not improve its
skew of 3.5 ps. The seven ring pins stand 2.16 um apart on the north edge,
in their order and centred over the ring's 200 flops (x = 30.4 um in
release 1.3). The run records give the figures.

The global placement stage still holds both centring steps, but they are
off (``pin_centring`` in the flow settings), because they move pins with
every change of placement. Run again on release 1.3's own netlist, the
first placement came out differently, and with centring on it would have
put ``clk_core`` 0.19 um and the ring pins 10.8 um east of release 1.3's
places. ``scripts/check_abstract.py`` compares a LEF, or a placed DEF,
with an extract of release 1.3's LEF (``flow/abstract_1_3.lef``): the
outline, every pin's direction, use, layer and shapes, and the M7
obstructions. It prints each difference and fails on any.

Every port but the three clocks has one ``BUFx2_ASAP7_75t_R`` of its own:
an input drives it and nothing else, an output is driven by it alone. Each
is placed on the free site nearest its pin inside the core and fixed there
before the timing-driven placement, within 5 um of the pin (2.4 um at most
in release 1.3), and marked ``dont_touch`` with its port net, so that no
repair puts a cell between the pin and its buffer. The timing model then
holds the whole wire from the buffer into the block, and the top sees one
short stub and one known pin load at every port.

Spare cells
-----------

Spare cells let a later change be made in metal alone. They come in
clusters of 13: two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, an
``AO21x1``, an ``OA21x2``, an ``XOR2x1``, a ``BUFx2``, an ``SDFHx1`` (the
scan stage's flop), a ``TIEHIx1`` and a ``TIELOx1``, all RVT. The gates'
inputs are on the cluster's tie nets (``NAND2`` and ``OA21`` on the high one,
the rest on the low one) and their outputs are open. The flop's D, scan
input and scan enable are tied low and its output is open. It is clocked by
the clock of the flops around it (most of the 16 nearest), so a change that
needs a register takes one without touching the clock tree. It is a sink of
that clock's tree and on no scan chain.

The clusters sit on a 20 um grid over the standard-cell area. The register
ring and the output stage's status registers, where late changes most often
fall, get closer sets: a 6 um grid over the box round the ring's registers
(less the farthest 5% on each side) and a 12 um grid over the middle 30% of
the status registers. The 6 um pitch follows from release 1.2's change,
whose 16 ``AO21`` gates must each find a spare within 20 um of the counter
registers that they drive. The spares are named ``spare_DOMAIN_NN_KIND``
(``spare_ring_03_ao21``, say) and are created at global placement, after the
chains are stitched and before the clock trees, on the free site nearest
each grid point, fixed. The gates and tie cells are ``dont_touch``. The
flops are not, since a ``dont_touch`` flop stops the clock tree builder.

The flow's own checks leave ``spare_*`` out of the constrained-endpoint and
chain checks by name, and check instead that every spare input sits on a tie
net of its cluster and every spare flop's clock reaches its domain's clock
port through buffers only.

The macros of a column are 11.28 um apart, 80 nm more than their height.
Their M4 obstruction covers the whole macro, and two stacked macros need the
M4 spacing of 72 nm between them.

Signals route on M1 to M7. M7 runs vertically, and a third of its tracks is
kept free for routes of the top level across the block, by routing
blockages in vertical stripes between the grid's via columns.

Power grid
----------

The grid is a mesh of M8 and M9 over the whole core, fed from above. The
cells' M1 rails carry M2 rails on top, and every rail reaches the M9 straps
of its net through via stacks. The table gives the layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Pitch
   * - M9
     - straps of 2.0 um, VDD and VSS alternating, the block's supply pins
     - 3.04 um between neighbours, 6.08 um per net
   * - M8
     - straps of 0.36 um, each on a rail of its own net
     - every eighth rail for VDD, VSS three rails above it
   * - M5 and M8 over each macro
     - M5 straps of 0.216 um across the macro's M4 supply pins, M8 straps of
       0.48 um
     - 3.04 um for M5, 2.8 um for M8
   * - M1 and M2
     - rails along every row
     - 0.27 um

A VDD-VSS pair of M9 straps is centred on each macro column. The columns
stand 18.24 um apart, six steps of 3.04 um, so the straps cover the core
from edge to edge at one step. The M7 stripes lie between neighbouring
straps, 1.088 um wide, which keeps 792 of the 2,271 M7 tracks.

Over the rows an M8 strap passes a row height (0.27 um) from the other
net's rail stacks, so it stays 0.36 um wide. The rail stacks have two
columns of cuts, whatever the width of the M9 strap above them, because a
stack as wide as the strap would close every vertical track under it on M3
to M7. Where an M8 strap lies on a rail and crosses an M9 strap of its net,
the rail's stack ends on the M8 strap, whose via array joins it to M9.

The M5 straps over a macro stand in the spaces between the M7 stripes, so
that no grid via reaches into a stripe.

Power interface
---------------

The top level feeds the block through its M9 straps. It crosses them with
Pad-layer straps at 20 um pitch per net and puts V9 cuts at each crossing.
The phase of that pattern follows the SoC's bumps and can be any, so an end
of each M9 strap can be a stub of up to 20 um fed from one side.

The kit's Pad layer sets the pattern. Pad straps narrower than 12 um need
2 um between them, and the layer's density must stay between 20% and 80% in
every 100 um window. A 4 um strap of each net every 20 um, the two nets
10 um apart, gives 40% density and 6 um of spacing. The crossing of such a
strap with a 2.0 um M9 strap holds an array of V9 cuts, well above the two
cuts that the kit asks for on M9 wider than 1.8 um.

Static IR drop must stay within 3% on each rail for the block and the top
level together, since their drops add. The block takes 2.0% of it, with
the sustained workload at SS (0.63 V), each macro at its power for IR
analysis (see Memories), and the feed
above at its worst phase. The top level keeps 1.0% up to the block's pins.

Releases
========

Release 1.8
-----------

This specification describes release 1.8, which numbers the input FIFO's
holds so that every core reset has a hold of its own, also one that begins
while the hold or release of the last is still on its way (see Clocks and
resets). No word sampled during either of two close core resets reaches
delineation, and writes after a lone core reset resume at the same edges as
in release 1.7. The block is laid out anew at 0.98923 ns with release 1.7's
flow, floorplan and abstract.

Release 1.7
-----------

Release 1.7 mends the reset handling of
the input FIFO and of the ring's handshake toggles in both grades (see Clocks
and resets). No word written before a core reset's end reaches delineation,
and a write-pointer reset always crosses before the core reads again. Writes
resume later after a core reset of fewer than six cycles, and the counter
copy after a ring reset lands one ring edge later (interface). The block is
laid out anew at 0.98923 ns with release 1.6's flow, floorplan and abstract.

Release 1.6
-----------

Release 1.6 adds the 1010.88 MHz speed grade for an SoC that clocks the core
at 6.5 times the 155.52 MHz reference. Its 855.36 MHz grade is release 1.5's
RTL with the reset mends of releases 1.7 and 1.8, which an equivalence proof
against release 1.5's sources with the mended FIFO and ring files shows (``make
equiv-grade``). The
faster grade changes the burst start level from 9 to 18 and takes a
codeword's status into the sync rules 4 cycles later (see Speed grades).
It is laid out at 0.98923 ns inside release 1.3's abstract, with the same
floorplan, grid, scan chains, clock gates and spare cells as release 1.5.
Setup at SS keeps at least +10 ps with the reserve load of a later
metal-only change (release 1.5 kept +30 ps), and hold at FF keeps +10 ps in
both modes. The SoC gives the grade 35.0 mW on the workload at TT.

Release 1.5
-----------

Release 1.5 was a new layout from RTL with
release 1.4's function. The RTL carries release 1.4's rule of
``sfc_mismatches``. Release 1.5 adds clock gates for the macros and for
register groups that load only under an enable (see Clock gates), and keeps
release 1.3's abstract: outline, pin order and every pin's layer, shape and
place. No port, crossing or segment bit differs from release 1.4.

Release 1.4
-----------

Release 1.4 was a metal-only ECO on the routed release 1.3 block. Its one
change of function is the rule of ``sfc_mismatches``, which counts each run
of differing checked frames once where release 1.3 counted every such frame.
The change added the register ``sfc_run`` and a few gates in ``frame_sync``,
all taken from the spare cells of release 1.3.

Release 1.3
-----------

Release 1.3 is a new layout from RTL that later changes start from as ECOs.
Its function is release 1.2's. Release 1.1 reset ``erase_threshold`` to 0,
so erasures were off until the ring was written, and let ``sync_losses`` and
``sfc_mismatches`` wrap. Release 1.2 changed those three rules by an ECO on
the routed release 1.1 block, and release 1.3 carries them in the RTL.
Release 1.3 adds the spare cells and the port buffers at their pins and
moves the ring pins; no port, flop, clock, crossing or segment bit differs
from release 1.2.
