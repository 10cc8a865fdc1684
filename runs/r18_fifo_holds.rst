====================================================================
r18: release 1.8, a hold of its own for every core reset of the FIFO
====================================================================

A three-cycle core reset that began and ended while the core waited for
the last acknowledge of the input FIFO's hold to fall raised no hold. The
hold and release logic sampled the core's reset only at the edge at which
that acknowledge fell. On the write side the old hold had already ended and
the new reset's in-reset flag had not yet arrived, so a word sampled during
the new reset was written in the gap and crossed after the core had
stopped discarding. At the ports the block locked on a PSync spliced from
such a word and the frame's second word. With the second reset one to three
core cycles after the first, the first word kept after it was the one
sampled at the third ``clk_word`` edge after its release, where the
interface gives the fourth to sixth for three cycles.

Fix
===

The hold now crosses as a 2-bit step (01 and 10 are holds, 00 and 11
their releases), and the write side sends back the step that it has acted
on (189ef1a). Every core reset raises the next hold in the cycle after it
begins, also while the last hold or release is on its way, so an old
acknowledge is never taken for a new hold. The write side acknowledges the
hold of a new core reset as soon as that reset's in-reset flag rises, which
keeps the edges after a lone reset exactly as in release 1.7.

Two follow-ups came from runs of the whole bench set. The front unit bench
holds both resets for only four core cycles, and with a power-up clear of
the write side's step that had to cross first the core's step stayed
unknown in the four-state run (e61368e). The workload's netlist run (macro
edges) then showed that a step resolved only through the if-semantics of
RTL simulation stays unknown in the synthesized netlist, so while a core
reset meets a word reset the core now holds 01 and the write side clears
its step to 00 once it sees that hold (672fc3a). The new netlist also let
the placer's timing-driven repair put an inverter on the ``scan_en`` trunk,
which the tree step rejects; the repairs now leave that trunk alone
(c52b361, fc6162c).

Tests
=====

FIFO bench case 3 (``make unit-fifo-reset``): first core resets of 3 to 6
cycles, a second of 3 cycles falling 1 to 6 core cycles after the first
rises, also with a 4 ns word reset between them, 48 phases, both grades,
both simulators. It checks that no word of either reset is read and that
the first word kept after the second reset is sampled at edges 4 to 6
after its release. Case 4 measures the first word after overlapping and
close core and word resets.

.. list-table::
   :header-rows: 1

   * - Case (FIFO bench)
     - Release 1.7's FIFO
     - Release 1.8
   * - Case 3, 855.36 MHz
     - failed 860 of 2112 trials, words of the second reset read
     - pass in all trials
   * - Case 3, 1010.88 MHz
     - failed 1092 of 2112 trials
     - pass in all trials
   * - First word after the second of two close resets
     - edge 3 to 6 after its release
     - edge 4 to 6
   * - First word after overlapping core and word resets
     - up to edge 6 after the later release
     - up to edge 7 (case 4 at both grades)
   * - First word after a lone core reset
     - edges 4 to 6 after 3 cycles, 3 to 5 after 4, 3 to 4 after 5, 3 from
       6 cycles on
     - unchanged

``unit-fifo-reset-close-before`` runs the bench on release 1.7's FIFO
(``tests/cases/in_fifo_before_renew.patch``) and must fail case 3 with words
of the second reset read, in both simulators at both grades.

Layout
======

The whole flow was run again from synthesis with release 1.7's floorplan,
abstract and pins (7 minutes at 8 threads). The first run on the final RTL
stopped in the placement stage: the timing-driven repair had put an
inverter on the ``scan_en`` trunk, which the tree step rebuilds and does not
accept. With the trunk set dont_touch during that placement the tree step
found no buffers to take out and built its 16 branches and 256 leaves over
4,973 pins as before. The first global route had no gcell edge over capacity, detailed routing
ended with no violations, and the hold repair added 14 cells.

.. image:: ../doc/layout.png
   :alt: routed release 1.8

Figures
=======

The sign-off of the development build (commit c89c3d7, views committed
there) gave:

.. code-block:: text

   SIGNOFF FAIL dsfec (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   fail excepted_endpoints: 719, recorded as 711 (within 0.02)
   figures: ... synth_cells=38590 ... cell_area_um2=6097 wire_length_um=2.1898e+05 power_mw=32.122
            period_ns=0.9892 setup_slack_ns=0.12152 hold_slack_ns=0.011054 ...

The one failure is ``record``: ``runs/signoff.csv`` held release 1.7's
figures, and its ``excepted_endpoints`` figure moved from 711 to 719, which
was not traced to its endpoints. The clean-checkout run below records the
figures anew.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.7)
     - r18 (release 1.8)
   * - Setup at SS, sign-off
     - +127.0 ps
     - +121.5 ps
   * - Setup at SS with the reserve load (floor +10 ps)
     - +69.2 ps on 8,923 nets
     - +56.3 ps on 8,964 nets (+113.2 ps without)
   * - Hold at FF, sign-off
     - +11.0 ps (+12.20 ps in ``targets``)
     - +11.1 ps (+11.52 ps in ``targets``)
   * - Macro clock pins against their registers, SS / FF
     - 12.6 / 8.8 ps
     - 14.3 / 12.2 ps (slew 23.2 ps)
   * - ``power_mw``
     - 32.093 mW
     - 32.122 mW (logic 11.226 mW)
   * - IR under the top's feed at SS, VDD / VSS
     - 1.23 / 1.92%
     - 1.23 / 1.50%
   * - IR in sign-off
     - 1.71% (12.0 mV)
     - 1.12% (7.8 mV)
   * - Cells after routing (flow), LVT, SLVT
     - 44,549, 5,994, 0
     - 44,115, 5,641, 0
   * - Synthesized cells
     - 38,751
     - 38,590

The worst setup ends at SS after routing are the Chien stage's sums
(+113.2 to +133.7 ps in the flow's report), with one key-equation path
(+131.1 ps); the FIFO level compare of r17 no longer leads.

Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of c89c3d7,
with the locked files beside it, an empty ``HOME`` and a new build folder,
ran for 59 minutes and ended with exit 0:

.. code-block:: text

   figures: ... synth_cells=38590 die_area_um2=13418 core_area_um2=12410 cell_area_um2=6097
            wire_length_um=2.1898e+05 power_mw=32.122 period_ns=0.98923 setup_slack_ns=0.12152
            hold_slack_ns=0.011054 timed_endpoints=25510 exceptions=41 excepted_endpoints=719 ...
   SIGNOFF PASS dsfec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   power breakdown: the report's total of 32.122 mW matches power_mw in build/signoff/dsfec/report.json within 0.001 mW

The routed DEF was byte for byte the development build's. The ``lock``
check was not applicable in that run ("nothing was compared"), because
the command found no locked limits where it looks beside the checkout.
``make release`` on the same build, with the locked files where the
command looks for them, gave:

.. code-block:: text

   SIGNOFF PASS dsfec: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` in a fresh clone of 1ab534f (this commit's
``runs/signoff.csv``) with an empty ``HOME`` exited 0 in about 20 minutes.

What was run and what was not
=============================

In the clean-checkout run: every stage from synthesis, equivalence of the
routed netlist, scan flush, reset-X, targets, spares, port buffers,
floorplan, the unit benches with every failing case (the new
``unit-fifo-reset-close-before`` among them), ECO, abstract and power cases,
macro edges, reserve timing, cycle count, status timing, grade proofs (the
855.36 MHz grade equal to release 1.5's RTL with this source's FIFO and
ring files; the faster grade's case again ends undecided, exit 2, which
its target takes as not proved equal and the README lists), the 855.36 MHz grade's bench, the views and the
power agreement. In the development build: the sign-off above (record
failed only on the old ``runs/signoff.csv``), and ``signoff run --only
lock,design,bench,mutants,coverage``, which passed with the same two
surviving mutants as release 1.7. The sign-off's branch coverage misses one
branch, the renewal of a standing hold in ``raised_phase``, which the locked
bench never reaches; the FIFO unit bench's case 3 does. Not run: a model
check of the hold and acknowledge (the FIFO's crossings are judged by the
unit bench's 48 phases, not proved), and any bench with metastability
resolving late in the step synchronizers.
