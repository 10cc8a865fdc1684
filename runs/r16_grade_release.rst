=====================================================================
r16: release 1.6, the 1010.88 MHz grade laid out and signed off
=====================================================================

Step one (r15) gave the grade its function and a trial placement. This
step lays the grade out at 0.98923 ns with release 1.5's flow, inside
release 1.3's outline and abstract, and signs it off against the locked
testbench. The first full layout met every floor, so no RTL change and no
flow setting was needed for timing. The RTL is the grade's freeze, the
source of 410be8a.

Figures are those of the clean-checkout run of commit 3b61808
(make signoff with the locked files beside it, an empty ``HOME`` and a new
build folder, 115 minutes), whose routed DEF is byte for byte
the development build's (SHA-256 ``74e17461...bbba``):

.. code-block:: text

   SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   power breakdown: the report's total of 32.046 mW matches power_mw in build/signoff/dsfec/report.json within 0.001 mW
   signoff exit 0 in 6878 s
   SIGNOFF PASS dsfec: 30 passed; not applicable: frozen, antenna, levels, faults

The last line is ``make release`` on the same build.

Layout
======

The whole flow ran from synthesis to GDS at eight threads in about eight
minutes in the development build of 410be8a, and again after af8c15f (the
reserve floor's commit) with a byte-identical routed DEF. It builds the
scan chains, the clock gates with the macros' own gates, the spares, the
clock trees, global routing with setup repaired under the reserve load,
detailed routing, the hold repair on the extracted wires, fill and GDS.
Each stage saves its database and DEF.

At global route the first routes overflowed 1,161 gcell edges, and the
router's extra passes left one edge on M5 at (14.3, 59.9) um, 109% of what
detailed routing can fill, with 22.1% of the tracks in use overall (M4
27.7%, M3 26.1%). Setup at SS on the global routes read +43.9 ps with no
endpoint below 0, and +61.4 ps after the repair with the reserve load in,
so detailed routing was started. It ended with 0 violations, 0 opens and
0 antenna violations, and the hold repair added 18 cells and rerouted 36
nets.

.. image:: ../doc/layout.png
   :alt: routed release 1.6

Floors
======

.. list-table::
   :header-rows: 1

   * - Floor
     - Limit
     - r16
     - Source
   * - Setup at SS with the reserve load
     - at least +10 ps
     - +75.2 ps on 8,899 nets, 0 ends below +10 ps
     - ``make reserve-timing``
   * - Setup at SS without the load
     - met with 35 ps of uncertainty
     - +125.3 ps (sign-off), +118.2 ps (flow), TNS 0
     - sign-off ``slack``, flow report
   * - Hold at FF, ``func`` and ``shift``
     - at least +10 ps
     - +11.6 ps in both (sign-off), +12.14 ps (``targets``)
     - sign-off ``slack``, ``scripts/targets.py``
   * - Macro clock pins, slew
     - at most 40 ps at SS and FF
     - 23.3 ps
     - flow report ``sram_latency.rpt``
   * - Macro clock pins, latency against their registers
     - within 30 ps at SS and FF
     - within 14.0 ps at SS and 9.8 ps at FF
     - flow report ``sram_latency.rpt``
   * - ``power_mw`` on the workload at TT
     - at most 35.0 mW
     - 32.046 mW
     - sign-off ``power``, ``goals``
   * - IR drop of the block under the top's feed at SS
     - at most 2.0% per rail
     - 1.23% on VDD, 1.50% on VSS, macros at 2.364 mW
     - ``views/dsfec_ir.rst``
   * - SLVT share
     - at most 35% of cells
     - 0% in every unit
     - ``views/dsfec_power.rst``, flow report

The reserve case still judges release 1.3's layout at its own period of
1169.09 ps, where it passes without the load (+182.2 ps) and fails with it
(-13.7 ps), so the floor of +10 ps still fails it. The Chien stage's word-0
sums did not limit any floor, so the RTL fix named in r15 (the
``kes_short`` selection behind the sum, one folded constant a term, copies
of ``kes_short`` and ``kes_done`` by lane group) was not made, and no cell
was swapped to SLVT.

Worst paths
===========

The ten worst setup ends at SS after routing (``scripts/worst_paths.tcl``
on the routed netlist and its extraction, ``func``):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - What limits it
   * - +119.9
     - ``u_in_fifo.u_wr_sync.stage2[4]``
     - ``u_frame_sync.outstanding[1]``
     - the synchronized write pointer through its Gray decode, the level
       and the compare with the start level to the burst start and the
       count of outstanding codewords, 21 cells; launched 39 ps later than
       the capture flop's clock
   * - +128.4, +130.9
     - ``u_kes.g_element[22].u_pe.delta[7]``
     - ``u_chien_forney.omega_value[1][3]``, ``[1][4]``
     - the solver's final coefficient into the word-0 sum of the Chien
       stage, an ``FAx1`` and an XOR tree
   * - +134.6
     - ``u_kes.g_element[6].u_pe.delta[4]``
     - ``u_chien_forney.omega_value[1][2]``
     - as above
   * - +134.9, +137.5
     - ``u_in_fifo.u_wr_sync.stage2[4]``
     - ``u_frame_sync.outstanding[0]``, ``[2]``
     - as the first
   * - +139.9, +141.4
     - ``u_kes.g_element[22].u_pe.delta[7]``
     - ``u_chien_forney.omega_value[2][1]``, ``[3][1]``
     - the word-0 sums
   * - +141.8
     - ``u_kes.kes_short``
     - ``u_chien_forney.omega_value[2][2]``
     - the shortened-codeword selection, fanned out to 17 and 21 loads
       through three buffers, ahead of the sum
   * - +144.1
     - ``u_in_fifo.u_wr_sync.stage2[4]``
     - ``u_frame_sync.miss_limit[1]``
     - the burst start into delineation's miss count

In r15's trial every one of the 20 worst paths ended at the Chien stage's
sums. After routing the FIFO's level compare leads by 8.5 ps, with its
launch flop clocked 39 ps later than its capture flop.

Against r15 and r14
===================

r15 is the trial of this RTL at the grade (placement and clock tree, no
routing), and r14 is release 1.5 at 855.36 MHz. Release 1.5's figures
were repeated on this machine from a clone of 7ce5233 through the flow
(reserve +74.0 ps, as in r14).

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 1.5, 855.36 MHz)
     - r15 trial (1010.88 MHz)
     - r16 (release 1.6, 1010.88 MHz)
   * - Setup at SS, sign-off
     - +143.7 ps
     - +83.7 ps placed, +53.5 ps after the tree (flow)
     - +125.3 ps
   * - Setup at SS with the reserve load
     - +74.0 ps (floor +30 ps)
     - not routed
     - +75.2 ps (floor +10 ps)
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Hold at FF, ``func`` / ``shift`` (sign-off)
     - +11.7 / +11.2 ps
     - +14.9 ps after the tree (flow)
     - +11.6 / +11.6 ps
   * - Standard cells after routing (flow)
     - 43,372
     - 44,889 after the tree
     - 45,047
   * - Standard cells, sign-off's count
     - 41,273
     - not run
     - 42,948
   * - LVT cells
     - 2,854 (6.9%)
     - 2,817 after the tree
     - 5,111 (11.9%)
   * - SLVT cells
     - 0
     - 0
     - 0
   * - Cell area (sign-off)
     - 5,995.9 um2
     - not run
     - 6,195.0 um2
   * - Wire length
     - 215,458 um
     - not routed
     - 219,171 um
   * - ``clk_core`` insertion at SS, min / mean / max (flow)
     - 177.4 / 185.0 / 196.7 ps
     - 206.6 / 212.6 / 224.1 ps
     - 194.8 / 200.9 / 212.7 ps
   * - ``clk_core`` skew at SS / FF (flow)
     - 19.2 / 15.6 ps
     - 17.5 / 12.0 ps
     - 17.8 / 12.6 ps
   * - ``clk_word`` insertion mean and skew at SS (flow)
     - 155.2 ps, 15.6 ps
     - 169.5 ps, 15.5 ps
     - 158.4 ps, 15.4 ps
   * - Macro clock pins against their registers, SS / FF
     - 9.4 / 7.5 ps
     - 13.9 / 9.5 ps (slew 22.9 ps)
     - 14.0 / 9.8 ps (slew 23.3 ps)
   * - ``power_mw``
     - 31.573 mW
     - not run
     - 32.046 mW
   * - Logic power (``power_mw`` less ``macro_power_mw``)
     - 10.680 mW (12.622 mW scaled to 1010.88 MHz)
     - not run
     - 11.151 mW
   * - ``clock_power_mw``
     - 1.621 mW
     - not run
     - 1.750 mW
   * - IR drop under the top's feed at SS, VDD / VSS
     - 1.05 / 1.27% (macros at 2 mW)
     - not run
     - 1.23 / 1.50% (macros at 2.364 mW)
   * - IR drop in sign-off, worst rail
     - 0.83%
     - not run
     - 0.60% (VSS)
   * - DRC, LVS, antenna (sign-off)
     - 0 markers judged, LVS clean, no antenna rules in the kit
     - not run
     - 0 markers judged (258 rules), LVS clean (0 shorts, 0 of 46,373
       nets open), no antenna rules in the kit
   * - Router violations
     - 0
     - not routed
     - 0

The insertion delay and skew come from the flow's own report
(``flow/report.tcl``, latest less earliest register), the sign-off's means
are in the integration notes. The flow's cell counts include the port
buffers, spares, tap cells and the tree; the sign-off's count leaves out
tap cells.

Power by unit
=============

``views/dsfec_power.rst`` sets each unit beside release 1.5's report
(``r14_dsfec_power.rst``), scaled by the clock ratio of 1.1818. The logic
grew from 10.680 to 11.151 mW (+4.4%), 1.471 mW below the scaled 12.622 mW,
and no unit grew beyond its scaled figure:

.. code-block:: text

   Unit                           Ref mW  Scaled   Cells     mW  Over scaled (mW)
   Syndromes                       1.676   1.981    3286  1.657  -0.324
   Solver                          2.032   2.401   19007  2.088  -0.313
   Chien search and Forney         2.546   3.009    7909  2.648  -0.361
   Clock tree                      1.621   1.916     364  1.750  -0.166
   Logic                          10.680  12.622  235329 11.151  -1.471

Most of the logic switches with the line's words, which the faster clock
does not multiply: the gated FIFO entries, the gated macros and the units
that load once a word or a codeword. What the faster clock added is the
clock tree (+0.129 mW, 13 cells more, switching 18% more often), the
Chien stage (+0.102 mW, 486 cells more) and the delineation lanes
(+0.090 mW, 239 cells more), which synthesis and the setup repair built
larger at the shorter period, and 2,257 cells more on LVT (5,111 against 2,854). The LVT share is
highest in the clock tree (99.2%), the Chien stage (22.1%) and the
register ring (18.2%); no unit has an SLVT cell.

Status timing
=============

The locked bench passes RTL copies of the faster grade with status delays
of 5 to 7 (r15). ``make status-timing`` now runs the whole block in each
grade and times every state change that a status causes from its
codeword's cycle 0:

.. code-block:: text

   status_timing_855: pass in both simulators
   status_timing_1010: pass in both simulators
   5 state changes checked: 2 PRESYNC to SYNC, 1 PRESYNC to HUNT, 2 SYNC to HUNT by the uncorrectable rule (1 after a shortened codeword)
   status_delay_3: ERROR ... PRESYNC to SYNC acts at edge 167 after the cycle 0 of codeword 1 of frame 0, expected 168
   status_delay_5: ERROR ... PRESYNC to SYNC acts at edge 169 after the cycle 0 of codeword 1 of frame 0, expected 168

Every change acts at edge 164 (142 after a shortened codeword) at
855.36 MHz and 168 (146) at 1010.88 MHz. The shortened codeword is seen
only for the loss of SYNC, since a lock restarts the codeword count and
PRESYNC lasts at most 15 codewords. It runs in CI and in ``make
signoff``. Built on the delay-5 copy as a one-off, the locked bench's
workload, sync and core reset runs passed, which is the gap that the
check closes.

Sign-off excerpts
=================

From the clean-checkout run of 3b61808 (the development build's run,
started at af8c15f on the same routed DEF, gave the same lines):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   ir drop/VSS | 0.60443 % (at most 3), 4.23 mV at rebuffer366 (91.449, 41.04)
   goals power_mw | 32.046 (at most 35)
   goals bench_latency_cycles | 102 (at most 103)
   mutants all | 100 % (at least 85), 30 of 30 caught
   mutants control | 95 % (at least 70), 19 of 20 caught
   rtl registers | 4832 of 4902 registers' next states proved equal to the RTL
   rtl random | 0 differences from the RTL in 64 random runs of 20000 cycles
   figures: setup_slack_ns=0.1253 hold_slack_ns=0.011631 power_mw=32.046 period_ns=0.98923

The development run failed ``rebuilt``, because the views were copied
into ``views/`` after it had started, and ``record``, because it ran
without ``--record`` against release 1.5's rows; ``rebuilt`` passed 11 of
11 on its own once the views were committed, and both passed in the clean
run.

In the same clean run the project's own scripts passed: the 855.36 MHz
grade's bench (17 of 17, pin delay 134.5 to 148.53 ns), ``grade-proofs``
(``equiv-grade: the 855.36 MHz grade equals release 1.5's RTL (7ce5233)``
and the failing case), the cycle count and status timing with their cases,
``reserve-timing`` (+75.2 ps, PASS), ``targets`` (hold +12.14 ps), the
spare, port-buffer, floorplan and abstract checks, the scan flush of eight
chains, the unit benches, the IR hand case, the macro edge count (260,055
core cycles) and ``power-agree``.

What failed or went unchecked
=============================

* The sign-off's drop check keeps the locked 2 mW a macro; only the
  project's IR report takes the grade's 2.364 mW.
* The IR report's worst points are now macros, whose current the analysis
  puts on one node near each macro's middle; the worst standard cells read
  0.59% and 0.73%.
* The reserve load is a capacitor at each driver; the tap's resistance is
  not modelled, and only ``func`` at SS is checked.
* Leakage is scaled with the clock in the power report's comparison so
  that the lines add up, although it does not follow the clock.
* The status timing bench runs at one clock phase with default thresholds
  and no gaps or resets, and reads the state register and burst flags by
  name.
* 70 of 15,181 compare points of the sign-off's ``rtl`` check rest on
  random cycles rather than a proof (76 in release 1.5).
