==========================
Own checks on bad inputs
==========================

Every check that the project writes was run once on a bad input and seen to
fail. Up to release 1.2 the inputs were kept in ``build/`` only; from
release 1.3 they are in ``tests/cases/`` and a make target shows each
failure. The table gives the input and what the check printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``model/check.py``
     - ``--corrupt-forney`` (one Forney value corrupted); the specification's
       first solver rule
     - exit 1, "corrected data differ"; exit 1 with 997 problems
   * - unit benches (``make unit``)
     - 13 to 27 single changes each in scratch RTL copies (a constant, a
       tap, a threshold, a timing offset)
     - every change failed in both simulators, except four in the back end
       that change no output
   * - top-level bench
     - ``GF_POLY`` 0x11F in place of 0x11D; default ``enter_count`` 3
     - BENCH FAIL, status 800 against 000; segment after reset differs
   * - ``scripts/check_memories.py``
     - a netlist naming ``fakeram7_128x64``; a GDS cell
       ``fakeregfile_128x64``; a list without ``fakeram_32x46``; a missing file
     - exit 1 with the offending line in each case
   * - flow stops through placement
     - ``scan_out`` bound removed; a misspelt synchronizer name; a macro
       moved onto its neighbour; an SRAM ``VDD`` pin disconnected
     - "8 unconstrained endpoints"; "constraint matches nothing"; "overlaps";
       "1 supply pins unconnected"
   * - ``scripts/check_floorplan.py``
     - a DEF with one macro flipped and ``dsp_valid`` on the east edge
     - orientation and pin-side checks fail
   * - scan flush (``make scan-flush``)
     - a cut link in chain 3; a bypassed flop in chain 4; a chain list one
       flop too long; a wrong polarity table
     - "pattern not seen within 2828 shifts"; "after 555 shifts, expected
       556"; "557 vs 556"; chain 7 fails
   * - reset check (``make reset-x``)
     - a floating D on the ``fs_valid`` flop; no reset on the ring segment
     - ``fs_valid x``; ``ring_out x``
   * - ``scripts/targets.py``
     - every RVT cell renamed SLVT; an edited floorplan record; one M7
       stripe removed; a 128x64 instance; a missing DEF
     - 94.1%; 56.41%; 30.9%; memory check fails; "unread FAIL"
   * - route-stage stop and GDS merge
     - a router violation left in; a missing cell layout
     - the stage stops; the merge stops
   * - spare cell check (``make spares-check-cases``)
     - 9 DEFs in ``tests/cases/spares/``, each with one fault (an input
       tied from logic, an open input, a loaded output, a tie net in use, a
       flop behind a clock gate or on the wrong clock, a missing kind, a
       wrong master, a spare not fixed); release 1.1's routed DEF
     - each fails with its expected fault; "no spare cells"
   * - port buffer check (``make port-buffers-check-cases``)
     - 5 DEFs in ``tests/cases/spares/`` (no buffer, two loads, a
       non-buffer, a buffer 5 um away or more, a buffer not fixed);
       release 1.1's routed DEF
     - each fails with its expected fault; 0 of 124 ports pass, up to
       66.78 um at ``ring_shift``
   * - timing model check (``make check-liberty-bad``)
     - ``tests/cases/liberty_setup_high/``: ``ring_shift`` setup 11 ps high
       at SS, TT and FF; a model or port timing of another corner
     - exit 1 at each corner, "ring_shift setup rise: model 507.59 ps,
       block 496.55 ps, +11.04 ps (allowed 4.97)" at SS; "cannot check"
   * - counter copy bench (``make unit-count-copy-early``)
     - each stated edge one earlier (``+early``)
     - fails in both simulators with 38 errors, "still shows the old
       counts, allowed up to edge 3"
   * - counter wraps (``make unit-back-counters-stop``)
     - ``tests/cases/reg_ring_counters_stop.patch``
     - fails in both simulators, "codewords after its wrap: count 16777215,
       model 1"
   * - IR report against the hand case (``make ir-hand-doubled``)
     - M9's resistance doubled
     - the two far-feed figures miss by 4.24 mV, exit 1
   * - ``scripts/check_floorplan.py``, spare flops
     - a copy of the release 1.3 placed DEF with a spare flop stitched into
       a chain, kept outside the repository because it needs a whole
       placed DEF and floorplan record
     - the chains check fails, naming the spare flop on the chain
   * - build lock
     - two ``make model`` started 0.3 s apart
     - the second waits: "build/dsfec is in use, waiting for the make that
       holds build/dsfec.lock"
