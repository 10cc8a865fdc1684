============================================
r08: closure, hand-off views and release 1.0
============================================

After r07 signed off, a reading of the design found the cases F-1 to F-9 of
the design review, and the second review's cases R2-2 and R2-3 had no run.
Two of them changed the RTL (``runs/rtl_freeze.rst``): a codeword whose burst
runs dry is now dropped at once, so the FIFO can no longer fill behind an
aborted slot, and the delay line's assertions wait for the first reset. The
rest changed the bench, the scan stage, the shift constraints, the clock pin
and the documents, and ``make views`` now builds the hand-off views and
reports. This record is of the closing build, made by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 3efdfe6 with an
empty ``HOME`` and a new build folder, and of ``make release`` on the same
build.

Sign-off
========

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  macros       7 of 7 items passed, 125 s
   PASS  bench        17 of 17 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  crossings    12 of 12 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   13 of 13 items passed, 276 s
   PASS  slack        36 of 36 items passed, 284 s
   PASS  corners      11 of 11 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  clocks       22 of 22 items passed, 601 s
   PASS  constrained  19 of 19 items passed, 601 s
   PASS  sdc          24 of 24 items passed, 601 s
   PASS  exceptions   3 of 3 items passed, 601 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  routing      6 of 6 items passed, 663 s
   PASS  rtl          7 of 7 items passed, 689 s
   PASS  drc          3 of 3 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 728 s
   PASS  power        5 of 5 items passed, 795 s
   PASS  ir           2 of 2 items passed, 901 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsfec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

One line is left out above: ``lock`` was not applicable, because the clean
checkout has no locked limits beside it to compare with. The same check
passes in the working checkout (LOCK PASS), where the locked copy is.

The project's own scripts passed on the same layout:

.. code-block:: text

   check_memories: PASS, 1 file, no withdrawn macro
   equiv-final: Verdict: EQUIVALENT (exit 0)
   SCAN PASS: 8 chains flushed
   reset-x-rtl: RESET PASS: 2527 core and 294 ring samples after reset, no control output unknown
   reset-x-netlist: RESET PASS: 2527 core and 294 ring samples after reset, no control output unknown
   targets: PASS, 0 of 5 failed

Changes and their figures
=========================

The layout is the same as the development build's, byte for byte (DEF,
netlists), so the flow repeats at a fixed thread count.

.. list-table:: Before (r07, commit 57dbd8e) and after
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup slack, func, SS (sign-off)
     - +76.1 ps
     - +86.3 ps
   * - Hold slack, func, FF (sign-off)
     - +11.6 ps
     - +12.5 ps
   * - Hold slack, shift, FF (sign-off)
     - +12.4 ps
     - +2.4 ps
   * - ``clk_core`` insertion (mean) and skew, SS (flow)
     - 204.9 ps, 25.9 ps
     - 184.3 ps, 14.3 ps
   * - ``clk_core`` insertion (mean) and skew, FF (flow)
     - 125.0 ps, 15.0 ps
     - 106.1 ps, 11.5 ps
   * - ``clk_word`` insertion (mean) and skew, SS (flow)
     - 127.5 ps, 3.5 ps
     - 125.6 ps, 3.6 ps
   * - Longest scan chain
     - 1,349 flops (13.5 us a load)
     - 675 flops (6.75 us a load)
   * - ``scan_en`` tree in shift: worst setup, hold at FF
     - not timed (case analysis); timed, hold -11.1 ps at 22 ends
     - +4,178 ps, +53.2 ps
   * - ``scan_en`` insertion, SS and FF
     - up to 1,611 ps (a chain of up to 13 buffers)
     - 234 to 333 ps, 123 to 192 ps (274 buffers)
   * - Cells after synthesis
     - 41,620
     - 41,433
   * - Static IR drop, worst rail (sign-off)
     - 1.99%
     - 1.99% (13.9 mV) at TT in sign-off; the IR report gives 2.27% on VDD and 1.88% on VSS at SS
   * - Power at TT, workload (sign-off)
     - 48.4 mW
     - 47.9 mW (35.5 mW macros, 1.04 mW leakage)
   * - Mutants caught
     - 30 of 30, 19 of 20 (survivor: unused macro reads)
     - 30 of 30, 19 of 20 (survivor: ``!start_burst`` stuck at 1)

``clk_core`` now enters the south edge at x = 75.85 um, over the centre of
its 3,336 sinks measured after the first placement, instead of at the
south-west corner. ``clk_word`` stays where it was: moved to the centre of
its sinks its insertion fell by 20 ps, but its skew rose from 3.5 to 4.4 ps,
so the change was not kept.

The ``scan_en`` figures are the flow's. In r07 the enable reached its 4,889
pins through chains of buffers that repair had left, and timed as an input
in ``shift`` it missed hold by 11.1 ps at FF. The global placement stage now
builds a root, 16 branch and 256 leaf buffers of at most 20 loads.

The mutant that survived r07 (reads of a macro that no output uses) is
caught by the bench's check of every macro's enables against the
specification's schedule. The new survivor makes the read side's abort flag
ignore a burst start in the same cycle. A burst can start only with 9 or
more words in the FIFO and no word reset, and in that cycle no read can
fail, so no known input shows it. The sign-off's proof of that ran out of
time, so it stays listed.

Release run
===========

``make release`` (``signoff run signoff/dsfec.toml --release``) then ran on
the same build in 16 minutes and compared the figures with the
``runs/signoff.csv`` just recorded (the ``lock`` line is left out for the
same reason as above):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  bench        17 of 17 items passed, 122 s
   PASS  macros       7 of 7 items passed, 129 s
   PASS  crossings    12 of 12 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  electrical   13 of 13 items passed, 288 s
   PASS  corners      11 of 11 items passed, 296 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 364 s
   PASS  routing      6 of 6 items passed, 603 s
   PASS  clocks       22 of 22 items passed, 626 s
   PASS  constrained  19 of 19 items passed, 626 s
   PASS  exceptions   3 of 3 items passed, 626 s
   PASS  sdc          24 of 24 items passed, 627 s
   PASS  rtl          7 of 7 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 652 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  power        5 of 5 items passed, 824 s
   PASS  ir           2 of 2 items passed, 927 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsfec: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Worst paths
===========

Five worst setup paths of ``clk_core``, ``func``, SS, and five worst hold
paths, ``func``, FF, on the sign-off's parasitics, from
``scripts/worst_paths.tcl`` (OpenSTA, one corner a session):

.. list-table:: Setup, func, SS
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Limited by
   * - ``u_frame_sync.frame_sfc[1]``
     - ``u_frame_sync.frame_sfc[50]``
     - +86.3 ps
     - the local superframe counter's 51-bit increment, 24 gates deep
   * - ``u_kes.g_element[0].u_pe.delta[0]``
     - ``u_chien_forney.omega_value[1][4]``
     - +92.3 ps
     - the evaluator's sum at one Chien position, constant GF multiplies
       and an XOR tree of full adders
   * - ``u_kes.g_element[11].u_pe.delta[0]``
     - ``u_chien_forney.omega_value[3][2]``
     - +104.8 ps
     - as above, fourth lane
   * - ``u_frame_sync.frame_sfc[1]``
     - ``u_frame_sync.frame_sfc[48]``
     - +110.1 ps
     - the counter's increment
   * - ``u_kes.g_element[6].u_pe.delta[4]``
     - ``u_chien_forney.omega_value[3][1]``
     - +112.3 ps
     - the evaluator's sum

.. list-table:: Hold, func, FF
   :header-rows: 1

   * - Start
     - End
     - Slack
     - Limited by
   * - ``dsp_data[31]``
     - ``u_in_fifo.in_data[31]``
     - +12.5 ps
     - the port register: input delay 0 against the mean clock arrival,
       one hold buffer
   * - ``u_descrambler.state[38]``
     - ``u_descrambler.state[6]``
     - +13.2 ps
     - a direct flop-to-flop step of the descrambler's shift
   * - ``u_syndrome.free_slot[1]``
     - ``u_syndrome.next_locator[5]``
     - +13.3 ps
     - one gate between flops
   * - ``u_delay_line.wr_data[23]``
     - ``u_chien_forney.omega_held[2][4]``
     - +13.5 ps
     - flops placed side by side in the SRAM channel
   * - ``u_kes.era_x[6][6]``
     - ``u_syndrome.era_x[5][7]``
     - +14.1 ps
     - one gate between flops

Each of these was repaired to the flow's hold target of 15 ps before
routing and lost 1 to 3 ps to extraction. The worst hold in ``shift`` is a
scan input's path, ``scan_in[6]`` to ``u_in_fifo.entry[19][12]/SI`` with one
hold buffer, whose capturing flop is clocked 13 ps after the clock's mean
arrival that the budget counts from.

Hand-off views
==============

``make views`` built the views into ``build/dsfec-views`` and its checks
passed:

.. code-block:: text

   lef size: PASS, macro dsfec of 145.314 by 92.34 um, die 145.314 by 92.34 um
   lef pins: PASS, 127 signal pins equal in name, direction, edge, layer and shape
   lef supplies: PASS, VDD and VSS as POWER and GROUND on 30 M9 straps
   lef m7: PASS, 16 reserved stripes (767 of 2271 M7 tracks) clear of the 16 M7 obstructions
   lef cover: PASS, 1319277 shapes of the block on M1 to M9 under the obstructions or pins
   lef: PASS
   liberty SS: setup largest difference -0.64 ps at ring_shift fall (model 490.93, block 491.57)
   liberty SS: hold  largest difference +0.46 ps at ring_shift fall (model -82.82, block -83.28)
   liberty SS: late  largest difference +0.31 ps at fs_data[29] rise (model 389.69, block 389.38)
   liberty SS: early largest difference -0.38 ps at fs_data[19] rise (model 328.38, block 328.76)
   liberty SS: PASS, within 2.0 ps or 1%
   pin plan: PASS, 127 pins on the planned edge, layer and place, in the planned order
   latency: PASS, 9247 codewords in 12 runs, 102 cycles, limit 103; report build/dsfec-views/dsfec_latency.rst
   ir: PASS, VDD 2.27%, VSS 1.88% at SS, limit 3.0%; report build/dsfec-views/dsfec_ir.rst

The timing model's check failed twice on the way. First the ring inputs'
setup in the model was 12 ps over the block's own timing, because the
model's timer took the inputs of an OA332 and an AO33 that share one net
as switching together; the model session now times them one by one, as
OpenSTA does. Then, after the outline was fixed (below), the check was off
by 3 to 6.5 ps on the ring inputs and on every framing output. The model was
right: the check had timed the block with the constraints' driving cells,
which take the wire from a pin to its first cell into the driver, while the
model keeps it. The pins are now driven by the recorded slews; the largest
difference is 0.64 ps.

Failures and fixes on the way
=============================

* The first rebuild sized the core from the new netlist's area and came out
  54 nm narrower (140.94 um), which moved the die area off the frozen
  outline. The floorplan now takes the frozen core from the configuration
  and reports what the netlist alone would give.
* With ``scan_en`` timed in ``shift``, the crossing check found the three
  reset pins and the in-reset flags unlisted in that mode; the reset
  entries now name both modes.

Not checked
===========

* The timing model is checked against the block's own timing at SS only.
* The three SPEF files are one extraction, since the kit has one set of RC
  rules.
* The IR report's macro drop may be understated: the analysis joins the part
  of each macro's M4 pins that has no via to the nearest metal inside the
  macro.
