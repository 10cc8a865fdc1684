=============
Design review
=============

The plan was reviewed before design work started, by readers who had only
the requirements and the plan. Each row is a failing case that they could
show, the fix that the specification now carries, and the bench run or flow
run that covers it. Runs are named as the testbench's plusargs
(``+test=NAME``). A second review of the plan added R2-1. The result column
gives the state at the commit that last changed this table; every bench run
named there passes in the sign-off's runner at that commit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - The shortened codeword keeps a 62-cycle slot. During it 56.4 words
       arrive and 46 leave, so a 16-entry FIFO overflows at every frame
       boundary and sync is lost in every frame.
     - serious
     - 32 entries with 6-bit Gray pointers; the peak level is derived in the
       specification (Input FIFO and read bursts).
     - ``workload``, ``slow_word``
     - pass
   * - DR-2
     - At a nonzero offset codeword k ends in a raw word that also holds the
       start of codeword k + 1. Removing it with k's burst makes k + 1
       misaligned or late by several cycles, and the latency varies.
     - serious
     - Each burst removes 62 words and reads a 63rd without removing it; the
       next burst removes that word in its cycle 0.
     - ``offsets``, ``workload``
     - pass
   * - DR-3
     - With f = 16 and e = 8 the errata locator has degree 24. In a
       49-element array the evaluator and locator overlap and both are wrong
       (also f = 2, e = 15).
     - serious
     - 57 elements seeded at x^56; evaluator from elements 0 to 23, locator
       from 24 to 48; the Chien lanes take 25 and 24 coefficients.
     - ``boundary``, reference model cross-check
     - pass
   * - DR-4
     - A core reset alone clears the request-seen flop while the ring's
       toggle stays, so after an even number of updates the core runs with
       defaults. A ring reset alone after an odd number of captures shows a
       false acknowledge.
     - serious
     - Toggles reset only while both domains are in reset; after its own
       reset each side's seen flop takes the synchronized toggle of the
       other. The core reloads the held thresholds after its reset and uses
       defaults while the ring is in reset.
     - ``core_reset``, ``ring_reset``
     - pass
   * - DR-5
     - ``ring_capture`` toggled a request into the core and the answer came
       two or three ring edges later, so a master shifting from the next edge
       read stale bits and the late load overwrote passing bits.
     - serious
     - The ring domain keeps a copy of the counters, refreshed once per
       codeword; a capture loads the segment from it in the capture cycle.
     - ``ring``
     - pass
   * - DR-6
     - A 17-error pattern in the shortened codeword at distance 16 from a
       full-length codeword whose locator has a root among the 88 absent
       positions. A search over 248 positions finds 16 roots and passes it.
     - minor
     - The search covers only the codeword's own positions and counts roots
       there.
     - ``dr6``, reference model cross-check
     - pass
   * - DR-7
     - ``dsp_valid`` falls in mid-burst or a word reset empties the FIFO; the
       read side reads stale entries, and a reset pointer jump is seen as a
       false level.
     - minor
     - Never read past the synchronized write pointer; finish the codeword
       with zero words as uncorrectable and return to HUNT; Gray pointers
       reset only while both domains are in reset.
     - ``valid_drop``, ``word_reset``
     - pass
   * - DR-8
     - Starting a burst at 8 seen words leaves the 63rd read about 0.5 ns
       ahead of its write becoming visible.
     - minor
     - Bursts start at 9 seen words.
     - ``slow_word``
     - pass
   * - DR-9
     - The memory section read codeword k in cycles 100 to 161 while the
       schedule issued the first read in cycle 101.
     - minor
     - Reads are issued at edges 101 to 155; macro access, read mux and
       correction fit one cycle.
     - read-path timing in the placed and signed-off layout; fixed latency
       in every bench run
     - flow timing met; sign-off open
   * - R2-1
     - In SYNC, one bit error in the uncoded superframe counter gives a
       wrong descrambler preset, and all 1,568 codewords of the frame become
       uncorrectable.
     - serious
     - The descrambler is preset from a local superframe counter that
       increments every frame; the line's counter is loaded only at
       acquisition, after its check bits pass.
     - ``sync``
     - pass
