=======================================================
r09: M8/M9 mesh grid, post-route hold repair, release 1.1
=======================================================

Release 1.0 fed its logic from M1 and M2 rails tied by via stacks straight
to 15 VDD-VSS pairs of 0.4 um M9 straps, with M8 only over the SRAMs. Its
drop therefore hung on how the top fed each thin M9 pin: 2.27% on VDD with
the pins held at the supply, but 4.44% under the top level's real feed, Pad
straps every 20 um at their worst phase. This run replaces the grid with an
M8/M9 mesh over the whole core, adds a hold repair on the routed block's
extraction, and commits the hand-off reports. The RTL, the outline and
every other stage are those of release 1.0.

Grid trials
===========

Each trial took the release 1.0 clock-tree database, removed its grid, its
M9 pins and the M7 stripes, built the trial grid and stripes
(``make grid-trial``) and ran global routing and the quick IR case
(``make ir-quick``). The quick case spreads one activity over every net,
scaled so that the cells draw the 10.0 mW that the workload drew on the
routed release 1.0 block at SS, and gives each macro 2 mW. On the release
1.0 grid it read 14.33 mV on VDD with the pins held, the same as the full
report. The budget for each trial was no more than 5% of the global router's
resource lost on any of M2 to M6 and 10% on M7 against release 1.0, the top
level's third of M7 kept on top of that, and no overflow at the first
global route.

.. list-table:: Trials at SS, 20 um feed at its worst phase (4 um steps)
   :header-rows: 1

   * - Trial
     - Grid
     - VDD
     - VSS
     - Resource against 1.0 (M3, M4, M5, M6, M7)
     - Overflow
   * - release 1.0
     - 0.4 um M9 pairs every 9.12 um, M8 over the SRAMs only
     - 28.00 mV, 4.44%
     - 25.53 mV, 4.05%
     - 428,474, 334,557, 325,324, 227,398, 136,424
     - 0
   * - t1
     - 1.2 um M9 every 3.04 um alternating, M8 0.36 um on every eighth
       rail, rail stacks of four cut columns, SRAMs with two M5 and four M8
       straps a net
     - 8.26 mV, 1.31%
     - 9.75 mV, 1.55%
     - -4.5%, -2.5%, -5.5%, -5.6%, -16.9%
     - 1 edge
   * - t2
     - t1 with rail stacks of two cut columns
     - 8.26 mV, 1.31%
     - 9.75 mV, 1.55%
     - +2.4%, -1.3%, +0.6%, -3.1%, -6.3%
     - 0
   * - t3
     - t2 with 0.8 um M8 straps over the SRAMs
     - 10.04 mV, 1.59%
     - 9.11 mV, 1.45%
     - as t2
     - 0
   * - t4
     - t2 with 2.0 um M9 straps
     - 6.57 mV, 1.04%
     - 8.01 mV, 1.27%
     - +2.4%, -1.3%, +0.6%, -3.0%, -6.3%
     - 0

t1 met the drop but broke the budget: four-column stacks under 46 straps
closed vertical tracks on M3, M5 and M7. Two columns (t2) cost nothing in
drop, since each stack carries only a rail span's current, and gave back the
tracks. The worst point of t2 was a macro under the stub end of its M9 pair,
so t4 widened the M9 straps to 2.0 um (the deck's widest, 1.04 um apart
against the 1.0 um that such straps need), which moves no stack. Wider M8
over the SRAMs (t3) made VDD worse, because the straps fell off the M5 gaps.
t4 became the grid.

Routing the grid
================

The first route of t4 left 3,508 ``Cut Short`` markers on V8: where an M8
strap lies on a rail and crosses an M9 strap of its net, the rail's stack
and the strap's via array put cuts on top of each other. The grid script
now removes the stack's own V8 there (877 stacks a net), and the rail
reaches M9 through the strap. The second route left 88 markers in the bank's
channel, where the rails stop at the macros' halos under the M9 straps; the
match now takes any overlap instead of the same centre. The third route was
clean.

Hold repair after routing
=========================

The new stage reads the route stage's extraction in every scene and repairs
hold at FF to a 12 ps aim. On this layout it added 3 buffers, resized 2 and
routed 10 nets again.

.. code-block:: text

   hold: shift fast, worst 8.7 ps        (route stage)
   cells: 3 added, 2 resized, 0 others moved by the repair
   route: 0 violations after detailed routing, 0 opens or dead ends
   hold: func fast, worst 13.1 ps
   hold: shift fast, worst 13.1 ps
   setup: slow 85.2 ps before the repair, 85.2 ps after
   target hold_slack_ff +13.11ps >=+10.0ps PASS

The five worst hold paths of each mode at FF (``make hold-paths``, the project's own
timing of the final netlist and extraction):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - Start
     - End
   * - func
     - 13.11
     - ``u_chien_forney.omega_term[1][4]``
     - ``u_syndrome.syndrome_value[2][1]/SI``
   * - func
     - 13.22
     - ``dsp_data[27]``
     - ``u_in_fifo.in_data[27]/D``
   * - func
     - 13.26
     - ``dsp_data[28]``
     - ``u_in_fifo.in_data[28]/D``
   * - func
     - 13.29
     - ``u_chien_forney.omega_term[2][4]``
     - ``u_syndrome.syndrome_value[4][1]/SI``
   * - func
     - 13.29
     - ``dsp_data[29]``
     - ``u_in_fifo.in_data[29]/D``
   * - shift
     - 13.11
     - ``u_chien_forney.omega_term[1][4]``
     - ``u_syndrome.syndrome_value[2][1]/SI``
   * - shift
     - 13.29
     - ``u_chien_forney.omega_term[2][4]``
     - ``u_syndrome.syndrome_value[4][1]/SI``
   * - shift
     - 13.44
     - ``u_delay_line.rd_addr[2]``
     - ``u_chien_forney.cf_error[15]/SI``
   * - shift
     - 13.95
     - ``u_out_stage.fs_data[27]``
     - ``u_chien_forney.odd_inverse[3][7]/SI``
   * - shift
     - 14.00
     - ``u_out_stage.fs_data[28]``
     - ``u_chien_forney.odd_inverse[1][1]/SI``

The scan hops are a flop's output wired straight to the next flop's scan
input, whose clock arrives about 16 ps later (118.2 against 102.3 ps); the
``dsp_data`` inputs have the port's zero minimum delay. All sit above the
12 ps aim, so the repair left them. The sign-off reads 0.6 ps less on its
own extraction (+12.5 ps on ``rd_addr[2]`` to ``cf_error[15]/SI``).

IR drop
=======

From the IR report of the routed block (``views/dsfec_ir.rst``), at SS
with the sustained workload on the routed netlist and 2 mW a macro:

.. list-table::
   :header-rows: 1

   * - Feed at SS
     - 1.0 VDD
     - 1.0 VSS
     - 1.1 VDD
     - 1.1 VSS
   * - every 0.27 um (ideal)
     - 2.27%
     - 1.88%
     - 0.73%
     - 1.11%
   * - every 5 um, even
     - 2.70%
     - 2.34%
     - 0.74%
     - 1.11%
   * - every 10 um, even
     - 3.27%
     - 2.86%
     - 0.77%
     - 1.12%
   * - every 20 um, even
     - 4.08%
     - 3.60%
     - 0.96%
     - 1.18%
   * - every 20 um, worst phase
     - 4.44%
     - 4.05%
     - 1.04% (phase 0)
     - 1.27% (phase 12 um)
   * - pin ends alone
     - 25.05%
     - 24.80%
     - 4.24%
     - 4.48%

The worst points are the SRAMs of slot 0 (VDD) and slot 3 (VSS) and, with
the pins held, the SRAM clock buffers in the bank's channel. The sign-off's drop check, at TT with the
pins held and each macro at 4.43 mW, read 0.78% (5.5 mV) on VDD and 0.94%
(6.6 mV) on VSS; the report's own case with that load at TT reads 1.31% and
1.72%. On release 1.0 the same comparison gave 1.99% against 4.08%. The
gap is not explained.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
323e50b with the locked files beside it, an empty ``HOME`` and a new build
folder. It rebuilt the block, its views and reports (64 minutes) and ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  macros       7 of 7 items passed, 150 s
   PASS  bench        17 of 17 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  crossings    12 of 12 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        36 of 36 items passed, 357 s
   PASS  corners      11 of 11 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 473 s
   PASS  rtl          7 of 7 items passed, 743 s
   PASS  routing      6 of 6 items passed, 745 s
   PASS  gatesim      24 of 24 items passed, 750 s
   PASS  clocks       22 of 22 items passed, 750 s
   PASS  constrained  19 of 19 items passed, 750 s
   PASS  exceptions   3 of 3 items passed, 750 s
   PASS  sdc          24 of 24 items passed, 751 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  power        5 of 5 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1063 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own scripts passed on the same layout: routed equivalence,
the scan flush through the eight chains, the reset check on RTL and
netlist, the targets with the hold floor (``hold_slack_ff +13.11ps``), the
LEF, Liberty and pin-plan checks, and the latency and IR reports.
``runs/signoff.csv`` was recorded from this run. ``make release`` on the
same build then gave ``SIGNOFF PASS dsfec: 30 passed; not applicable:
frozen, antenna, levels, faults``, with ``record`` 17 of 17 against the
figures just recorded and ``lock`` and ``rebuilt`` (9 of 9) passing.

The routed DEF of this build is identical to that of the working
checkout's build, on which an earlier ``make signoff`` (with the tree that
became commit 210d291, the views of this layout copied into ``views/``)
also gave SIGNOFF PASS with ``record`` 17 of 17 against release 1.0's
figures.

The first clean build of 323e50b's parent stopped in the route stage on a
missing congestion report (see below). The ``make release`` that the same
script then started left files in ``build/signoff/release``, which were
removed before the release run above.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r08)
     - Release 1.1 (r09)
   * - IR at SS, 20 um feed, worst phase
     - VDD 4.44%, VSS 4.05%
     - VDD 1.04%, VSS 1.27%
   * - IR at SS, pins held
     - VDD 2.27%, VSS 1.88%
     - VDD 0.73%, VSS 1.11%
   * - IR in sign-off (TT, pins held)
     - 1.99%
     - 0.94%
   * - M7 tracks kept for the top
     - 767 of 2,271 (16 stripes)
     - 792 of 2,271 (48 stripes)
   * - Setup slack, func SS
     - +86.3 ps
     - +91.1 ps
   * - Hold slack at FF (func, shift)
     - +12.5 ps, +2.4 ps
     - +12.5 ps, +12.5 ps
   * - Edges over capacity, first global route
     - 5 gcell edges
     - 0
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - DRC markers in stock rules (not judged)
     - 23,059 in 14 rules
     - 18,260 in 16 rules
   * - Power (TT, workload)
     - 47.9 mW
     - 48.0 mW
   * - Placed cells, cell area
     - 43,885, 6,149 um2
     - 43,879, 6,154 um2

Not checked or left open
========================

* The M8 straps stand 50 nm from the other net's rail stacks, as the
  technology LEF allows. The kit's deck asks 1 um beside any M8 edge longer
  than 1 um (``M8.S.8``), a rule that stock blocks break too and that the
  sign-off does not judge. The new markers of M8 fall in such rules.
* The quick IR case spreads its activity evenly. It matched the full
  report on the macros (which draw fixed power) and came within 0.7 mV on
  the cells.
* The sign-off's hold is 0.6 ps below the project's own timing of the same netlist,
  since each extracts on its own.
* The gap between the sign-off's drop and the IR report's stays open.
* The route stage's count of gcell edges over capacity has always been that
  of the first global route, since the repair's incremental route writes no
  report (r08's 5 edges included). With none over capacity the router
  writes no report at all, and the first clean build of this layout stopped
  on the missing file; the stage now removes an old report first and counts
  none when the router wrote none.
