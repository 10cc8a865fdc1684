=====================================================================
r15: release 1.6, step one, the function of the 1010.88 MHz grade
=====================================================================

The next SoC clocks the core at 1010.88 MHz (0.98923 ns) and keeps the word
clock at 777.6 MHz, so the core runs 1.3 cycles per word instead of 1.1.
Two rules rested on the old ratio. With a burst start level of 9 almost
every codeword burst runs dry, and a codeword's status would act on
delineation 2 or 3 cycles after the burst start of the codeword two later.
This step changes those two rules, and nothing else, for a grade chosen by
the text macro ``DSFEC_GRADE_1010``: the start level becomes 18 and the
status reaches the sync rules 4 cycles later (cycle 168). The 855.36 MHz
grade keeps 9 and 164 and is proved equal to release 1.5's RTL. The figures
below are from commits a578e1e to 87a39d8 (87a39d8 changes only
documents after them) on the development build and on a fresh clone of
87a39d8.

Before the change
=================

Release 1.5's RTL with the grade's level of 18 (the RTL of commit a578e1e
with ``tb/`` of 7ce5233) fails every run of the bench at 0.98923 ns, since the bench's
read model still starts bursts at 9:

.. code-block:: text

   fail run/test=workload,seed=1: BENCH FAIL: 35 errors in workload, after: [2449.864 ns] ERROR workload:
        u_dl[0].lo: no write of address 0 at edge 6 of the codeword that started in cycle 2470
   SIGNOFF FAIL dsfec (not signed off): 1 passed; failed: bench

Cycle count
===========

``make cycle-count`` runs ``scripts/cycle_count.py``, a cycle model of the
FIFO's write side, the pointer synchronizers and the read side's burst
rules in integer femtoseconds, over one settling frame and three counted
frames. Each grade runs 72 cases: 16 phases of ``clk_word`` against
``clk_core``, the bench's own phase and its slow word clock, each without
the synchronizer's spread and with a pointer that changes within 5 ps of a
core edge taken old, new or either. A check of the model's shortcut (it
computes each burst start rather than stepping every cycle) against a
cycle-by-cycle copy on 12 cases gave the same burst starts, least levels
and peaks; that copy was run on an earlier machine in this step's first
try, is not committed and was not run again.

.. code-block:: text

   855.36 MHz at level 9 and status delay 0: 72 cases, 0 of 338904 bursts dry, least look-ahead level 4, peak 21 reader
        25 writer 22 held of 32, nearest status 16 cycles, dsp_data to fs_data 134.31 to 148.82 ns, write to fs_data 133.03 to 147.53 ns
   1010.88 MHz at level 18 and status delay 4: 72 cases, 0 of 338904 bursts dry, least look-ahead level 4 against the
        855.36 MHz grade's 4, peak 21 reader 24 writer 22 held of 32, nearest status 5 cycles, dsp_data to fs_data 127.00 to 130.18 ns,
        write to fs_data 125.72 to 128.90 ns
   CYCLE COUNT PASS
   level_9_at_1010: CYCLE COUNT FAIL: 1010.88 MHz at level 9: 338599 of 338904 bursts run dry (338536 at a removal,
        63 at the look-ahead read); 1010.88 MHz at level 9: least look-ahead level -5 is below the 855.36 MHz grade's 4
   status_delay_0_at_1010: CYCLE COUNT FAIL: 1010.88 MHz at status delay 0: 338256 statuses act within 3 cycles of a
        burst start (nearest 1)

The search mode (``--search``, 106 s at 87a39d8 on the development
machine, not in a make rule) gave the least level that
never runs dry as 6 and 15, with or without the spread, and the nearest
distance from a status's state change to a burst start for status delays 0
to 8 as 16 to 8 cycles at 855.36 MHz and 1 to 9 cycles at 1010.88 MHz.
Delay 3 is the least that keeps the three-cycle window clear; the RTL takes
4, as the plan did, for one cycle more. The worst case at 1010.88 MHz is the
shortened codeword's status against the start of codeword 1 of the next
frame. The plan's figure of 16 for the least level with the spread did not
hold (15), and its FIFO-write-to-``fs_data`` delays were one core period
short of the schedule's edge 102.

The model starts in SYNC at a frame start with the line arriving without a
gap. Acquisition from HUNT and the recovery after a dropped codeword are
not modelled; the bench runs cover them.

RTL and equivalence
===================

``rtl/dsfec.sv`` sets ``START_LEVEL`` and ``STATUS_DELAY`` of
``frame_sync`` from the grade macro. ``frame_sync`` compares the level with
``START_LEVEL`` (and ``START_LEVEL + 1`` while a removal is pending) and,
for a nonzero ``STATUS_DELAY``, takes the status valid flag and its
uncorrectable bit through a delay line whose valid flag is reset with the
core; the outstanding-codeword count and the stale count read the delayed
flag. At delay 0 the status path is wires.

``make equiv-grade`` synthesizes the source without the macro and proves it
equal to release 1.5's RTL, taken from commit 7ce5233 by ``git archive``,
with the project's usual proof (registers free, ``scan_en`` held low):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   equiv-grade: the 855.36 MHz grade equals release 1.5's RTL (7ce5233)

``make grade-proofs`` in a fresh clone of 87a39d8 with an empty ``HOME``
gave both results (exit 0, 417 s in all, synthesis of both grades
included). The proof of the 855.36 MHz grade took 13 s.
``make equiv-grade-case`` runs the same proof on the faster grade's
synthesis. It does not end with a trace of a difference: after 6.5 minutes
the checker gives up finding a relation between the registers (exit 2),
which the case accepts, since the 855.36 MHz grade passes the same job. A difference at the outputs would need a
trace from reset through an acquisition and a codeword's 102 cycles, which
this checker does not search for. Two other forms were tried and left: the
resets named (the 855.36 MHz grade passed, the faster grade ran out of its
900 s budget without an answer) and registers paired one to one (stopped
on clock gates without a partner), both on an earlier machine in this
step's first try, not repeated. Both rules need the commit in
the clone's history, so they run in ``make signoff`` and not in CI.

Testbench
=========

Only the limits and the bench's cases (``tests/cases``) are locked in this
step, so ``lock`` passes with the bench changed. The bench learns the grade
from ``+period_ns`` (below 1.08 ns the 1010.88 MHz grade). Its diff against
release 1.5's bench (``git diff 7ce5233 -- tb/``) touches only
``tb/dsfec_tb.sv``; ``tb/line_pkg.sv`` and the model in ``model/`` do not
change, since the model carries no burst rule or status timing. No check is
removed or loosened, and the runs stay twelve.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Hunk
     - Lines
     - Change and reason
   * - 1
     - ``-64,7 +64,6``
     - ``BURST_LEVEL = 9`` goes; the read model's start level follows the grade (hunk 2).
   * - 2
     - ``-114,11 +113,23``
     - The grade constants, each written once: below 1.08 ns the 1010.88 MHz grade, start levels 9 and 18, status delays 0 and 4; the run's ``grade_name``, ``burst_level`` and ``status_delay``.
   * - 3 to 7
     - ``-201 to -730``
     - A pause of the line for a segment (``seg_pause_at``, ``seg_pause_length``): ``dsp_valid`` low with no line word lost. Stimulus for hunk 25.
   * - 8 to 12
     - ``-763 to -876``
     - Each FIFO entry keeps the time of the ``clk_word`` edge at which the port register sampled it, and the model keeps the time of the latest ``clk_core`` edge, for the pin-to-pin delay.
   * - 13
     - ``-935,10 +968,13``
     - Counters for the two new cases (``presync_rejects``, ``resets_in_flight``); the comment on status events now gives edge 164 plus the grade's delay.
   * - 14, 15
     - ``-960, -1014``
     - The sampling time of each codeword's first raw word, a count of back-to-back burst starts, and the core edge's time.
   * - 16
     - ``-1118,6 +1157,11``
     - A core reset counts a status that has left the decoder and not yet acted (always none without a status delay).
   * - 17
     - ``-1139,6 +1183,7``
     - The codeword's first raw word gives its sampling time to the record.
   * - 18
     - ``-1239,7 +1284,7``
     - The start decision compares the remaining level with the grade's level instead of 9.
   * - 19
     - ``-1252,6 +1297,7``
     - A burst that starts in or one cycle after the look-ahead cycle of the one before is counted.
   * - 20
     - ``-1375,6 +1421,7``
     - A return from PRESYNC to HUNT on an uncorrectable status is counted.
   * - 21
     - ``-1571,7 +1618,7``
     - A status acts at edge 101 + n/4 + 1 plus the grade's delay, so the sync windows and both three-cycle guards follow the grade.
   * - 22 to 24
     - ``-1597 to -1868``
     - The pin-to-pin delay is taken wherever the latency is, at each codeword's first output word, and kept as a running least and greatest value.
   * - 25
     - ``-2445,6 +2502,16``
     - ``dr6``, faster grade only: a pause of 22 - S words in frame 1's PSBd, so that codeword 0 starts just after the PSBd's look-ahead read, a case that no run reached at 1.3 cycles a word (mutant 107 survived the first run). The length was found by trial and reaches the case for levels 16 to 20.
   * - 26
     - ``-2452,6 +2519,7``
     - ``dr6``, both grades: fails when no burst started back to back, so hunk 25's case cannot be lost unseen.
   * - 27
     - ``-2508,6 +2576,18``
     - ``sync``, both grades: an uncorrectable codeword 0 sends PRESYNC back to HUNT after codeword 2 has started and before codeword 3 can; checks one such return, codeword 2 out, codeword 3 not out. No run reached this before.
   * - 28
     - ``-2595,8 +2675,10``
     - ``core_reset``: in the faster grade the second mid-burst reset falls at burst word 2 instead of 33, while the status of the codeword two before is on its way to the sync rules. It is still a mid-burst reset with the same checks; at 855.36 MHz it stays at word 33.
   * - 29
     - ``-2627,6 +2709,7``
     - ``core_reset``: fails in the faster grade if no reset cut off a status in flight.
   * - 30
     - ``-2855,6 +2938,13``
     - The grade from ``+period_ns``, printed once per run on a ``GRADE`` line.
   * - 31
     - ``-2906,19 +2996,26``
     - ``FIGURE pin_delay_min_ns`` and ``pin_delay_max_ns`` and the pin delay in the SUMMARY line, for a run with a checked codeword; the ``LATENCY`` lines stay as the latency report parses them.

Every run passes in both grades, in the sign-off's runner (``make bench``,
17 of 17 items each) and in the four-state simulator (``make
bench-four-state`` with each design file: 16 s for ``design.json`` and
19 s for ``design_855.json`` on the development build of 87a39d8). At 855.36 MHz every
SUMMARY line equals release 1.5's but for the new pin delay field, except
the ``sync`` run, which gains its new case: three codewords, one of them
uncorrectable, one acquisition and one loss from the word reset that starts
the case. At 1010.88 MHz:

.. code-block:: text

   workload   3176 codewords (187 uncorrectable), latency 102..102, pin delay 127.018..129.584 ns, FIFO peak 22 (writer 24), errors 0
   boundary     39 codewords (7 uncorrectable, 4 root-count failures), latency 102..102, FIFO peak 20 (writer 22), errors 0
   sync       3411 codewords, 260 acquisitions, losses 2+257, pin delay 127.018..129.390 ns, FIFO peak 22 (writer 24), errors 0
   slow_word   421 codewords, pin delay 127.011..127.998 ns, FIFO peak 21 (writer 23), errors 0
   figures: bench_line_mbps=24883 bench_latency_cycles=102 bench_pin_delay_min_ns=127.02 bench_pin_delay_max_ns=129.58

.. list-table::
   :header-rows: 1

   * - Figure
     - 855.36 MHz
     - 1010.88 MHz
   * - Line rate (workload)
     - 24,883.2 Mb/s
     - 24,883.2 Mb/s
   * - Latency, every codeword of every run
     - 102
     - 102
   * - FIFO peak, bench's count (writer's view)
     - 22 (24)
     - 22 (24)
   * - Pin-to-pin delay, workload
     - 134.497 to 148.526 ns
     - 127.018 to 129.584 ns
   * - Pin-to-pin delay, all runs
     - 134.321 to 148.526 ns
     - 127.011 to 129.584 ns
   * - Twelve runs in the four-state simulator, development build of 87a39d8
     - 19 s
     - 16 s
   * - Sign-off ``rtl_simulation_s``, CI's fresh clone of 87a39d8
     - 10.0 s
     - 13.0 s

The boundary run decodes up to 2e + f = 32 and flags the codewords beyond
it uncorrectable in both grades. On ``design.json`` (the faster grade)
``signoff run --only lock,design,bench,mutants,coverage`` passed in CI's
fresh clone of 87a39d8 (bench 33 s, coverage 36 s, mutants 135 s): mutants 30 of 30 and 19 of 20 in control logic, coverage 757 of
757 lines and 284 of 284 branches. The first such run left mutant 107
(``burst_free_next``'s second term stuck at 0) alive, because at 1.3 cycles
a word no burst started right after the look-ahead read of the one before
(the highest level seen there was 16); hunk 25 answers it. Mutant 102
(``!start_burst`` stuck at 1 in ``read_abort_next``) survives as in
release 1.5.

The bench does not pin the status delay exactly. Copies of the RTL with
start levels 9, 15, 17 and 19 and with status delays 0, 2 and 3 fail the
faster grade's bench, but delays 5 to 7 pass it: a later status shows at
the pins only through ``fs_sync``, which the bench lets follow a state
change by up to three cycles, because the specification leaves that cycle
open. Two of the failing copies are committed cases (``make
bench-grade-cases``, in CI, 93 s in CI's fresh clone of 87a39d8), and the rule was seen failing on a
copy with delay 5:

.. code-block:: text

   start_level_17: [2459.756 ns] ERROR workload: u_dl[0].lo: write of address 0 in cycle 2486, none planned
   status_delay_3: [2700.141 ns] ERROR workload: fs_sync is 1, expected 0
   bench-grade-cases: tmp_delay_5 did not fail with 'fs_sync is 1, expected 0' (exit 0)

Trial placement at 0.98923 ns
=============================

The new source was placed in the 1010.88 MHz grade through release 1.5's
unchanged flow (commit 87a39d8, whose sources and flow are a578e1e's and
f8c15ce's, ``DSFEC_GRADE_1010`` in the design file, the
three constraint files at 989.23 ps, RVT and LVT only, eight threads) and timed it
at SS in func mode with scan, the clock gates, the 5% derates and 35 ps of
setup uncertainty in. Placement is timed with ideal clocks on the placer's
wire estimate, so the clock tree stage was also run to see what the tree
takes. The figures come from the stage logs and reports in
``build/dsfec/{synth,floorplan,global,place,cts}`` (``synth.log``,
``stage.log``, ``reports/``). The 20 paths and the unit counts come from
``make trial-timing`` (``scripts/trial_timing.tcl`` on ``placed.odb`` and
``cts.odb`` with each stage's own settings). The placement of CI's fresh clone of the same commit is byte for byte the
development build's (the same placed DEF and timing reports, +83.67 ps).

Every endpoint meets at both stages. The slack did not fall by the 180 ps
between the two periods, because synthesis now maps for 989 ps. It gives
39,342 cells against 37,971 for the 855.36 MHz grade, and the placement
repair leaves 1,976 LVT cells against 573. For the comparison the same
flow ran once on the 855.36 MHz grade, with the three constraint files at
1169.09 ps in a build folder of their own. The gate for the grade's
RTL freeze (placed slack no worse than -49 ps, 5% of the period) holds with
133 ps to spare, so no RTL change is needed for it.

.. list-table::
   :header-rows: 1

   * - Grade, stage
     - Setup WNS (SS)
     - Setup TNS
     - Ends below 0
     - Hold WNS (FF)
     - Cells
     - LVT cells
   * - 855.36 MHz, placed
     - +76.5 ps
     - 0
     - 0
     - +4.5 ps
     - 42,168
     - 573
   * - 855.36 MHz, clock tree
     - +67.8 ps
     - 0
     - 0
     - +15.0 ps
     - 43,299
     - 1,531
   * - 1010.88 MHz, placed
     - +83.7 ps
     - 0
     - 0
     - +3.5 ps
     - 43,766
     - 1,976
   * - 1010.88 MHz, clock tree
     - +53.5 ps
     - 0
     - 0
     - +14.9 ps
     - 44,881
     - 2,817

Cell counts leave out the eight macros. No unit has an endpoint below 0 at
either stage. The next table therefore
counts the ends within 100 and 150 ps of failing, by the first level of the
endpoint's name, at 1010.88 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst, placed
     - Below +150, placed
     - Worst, clock tree
     - Below +100, clock tree
     - Below +150, clock tree
   * - ``u_chien_forney``
     - +83.7
     - 30
     - +53.5
     - 43
     - 75
   * - ``u_kes``
     - +133.6
     - 20
     - +94.6
     - 1
     - 93
   * - ``u_frame_sync``
     - +141.7
     - 1
     - +97.1
     - 1
     - 47
   * - ``u_syndrome``
     - +173.6
     - 0
     - +123.5
     - 0
     - 6
   * - ports
     - +196.4
     - 0
     - +174.7
     - 0
     - 0
   * - ``u_reg_ring``
     - +189.7
     - 0
     - +184.0
     - 0
     - 0
   * - ``u_in_fifo``
     - +231.0
     - 0
     - +230.8
     - 0
     - 0
   * - ``u_out_stage``
     - +266.0
     - 0
     - +254.5
     - 0
     - 0
   * - ``u_delay_line`` (with ``u_dl*``)
     - +313.8
     - 0
     - +300.6
     - 0
     - 0
   * - ``u_descrambler``
     - +375.7
     - 0
     - +334.3
     - 0
     - 0
   * - other
     - +649.2
     - 0
     - +648.8
     - 0
     - 0

Worst paths
~~~~~~~~~~~

The 20 worst ends after placement all run from the solver's final
coefficients (``delta`` of a processing element) into the Chien stage-1
sums of word 0. Each path goes through the ``kes_done`` and ``kes_short``
selection and two constant multiplications, then through an XOR tree of 24
terms (``omega_value``) or 12 terms (``odd_value``). Wire is 3 to 16 ps of
each path and the widest fan-out is 14, so logic depth limits every one. No
macro or port budget is among them. Cells count from the launch flop's
output, and the launch flop's clock-to-output is given apart.

.. list-table::
   :header-rows: 1

   * - #
     - Slack
     - Start (``u_kes.g_element[i].u_pe``)
     - End (``u_chien_forney``)
     - Clock to Q
     - Cells, delay
     - Wire
     - Fan-out
   * - 1
     - +83.7
     - ``[16].delta[7]``
     - ``omega_value[3][5]``
     - 110.6
     - 15, 725.0 (1 FA, 5 XOR)
     - 5.0
     - 10
   * - 2
     - +87.0
     - ``[1].delta[0]``
     - ``omega_value[2][4]``
     - 81.3
     - 14, 748.7 (1 FA, 8 XOR)
     - 5.8
     - 5
   * - 3
     - +90.6
     - ``[8].delta[6]``
     - ``omega_value[3][2]``
     - 118.2
     - 13, 699.5 (10 XOR)
     - 4.4
     - 11
   * - 4
     - +93.9
     - ``[10].delta[2]``
     - ``omega_value[3][4]``
     - 111.9
     - 13, 711.8 (8 XOR)
     - 5.9
     - 8
   * - 5
     - +97.9
     - ``[16].delta[0]``
     - ``omega_value[3][7]``
     - 112.2
     - 14, 709.2 (1 FA, 6 XOR)
     - 4.9
     - 6
   * - 6
     - +103.1
     - ``[10].delta[2]``
     - ``omega_value[2][7]``
     - 111.9
     - 13, 692.6 (8 XOR)
     - 5.0
     - 8
   * - 7
     - +107.3
     - ``[19].delta[4]``
     - ``omega_value[3][1]``
     - 108.1
     - 12, 698.2 (1 FA, 8 XOR)
     - 10.0
     - 10
   * - 8
     - +111.8
     - ``[8].delta[5]``
     - ``omega_value[2][5]``
     - 127.3
     - 11, 671.2 (1 FA, 7 XOR)
     - 2.7
     - 11
   * - 9
     - +112.5
     - ``[4].delta[0]``
     - ``omega_value[2][6]``
     - 80.1
     - 14, 703.4 (1 FA, 7 XOR)
     - 8.5
     - 7
   * - 10
     - +115.8
     - ``[4].delta[5]``
     - ``omega_value[1][5]``
     - 84.6
     - 14, 705.7 (8 XOR)
     - 7.3
     - 11
   * - 11
     - +118.9
     - ``[10].delta[2]``
     - ``omega_value[3][3]``
     - 111.9
     - 13, 677.9 (8 XOR)
     - 5.3
     - 8
   * - 12
     - +123.0
     - ``[17].delta[0]``
     - ``omega_value[3][0]``
     - 110.8
     - 14, 673.6 (8 XOR)
     - 5.8
     - 8
   * - 13
     - +125.1
     - ``[25].delta[6]``
     - ``odd_value[2][4]``
     - 101.4
     - 12, 683.9 (6 XOR)
     - 14.1
     - 10
   * - 14
     - +125.1
     - ``[25].delta[5]``
     - ``odd_value[0][0]``
     - 132.4
     - 8, 626.5 (3 FA, 1 XOR)
     - 16.4
     - 12
   * - 15
     - +126.7
     - ``[9].delta[1]``
     - ``omega_value[1][6]``
     - 102.7
     - 12, 690.3 (1 FA, 7 XOR)
     - 3.9
     - 7
   * - 16
     - +127.3
     - ``[2].delta[2]``
     - ``omega_value[2][0]``
     - 114.5
     - 12, 667.4 (1 FA, 7 XOR)
     - 4.3
     - 7
   * - 17
     - +127.9
     - ``[6].delta[6]``
     - ``omega_value[2][1]``
     - 73.1
     - 15, 706.0 (9 XOR)
     - 5.8
     - 8
   * - 18
     - +127.9
     - ``[17].delta[0]``
     - ``omega_value[1][4]``
     - 110.8
     - 14, 667.8 (8 XOR)
     - 6.1
     - 8
   * - 19
     - +131.2
     - ``[17].delta[7]``
     - ``omega_value[2][3]``
     - 122.4
     - 13, 655.0 (8 XOR)
     - 5.4
     - 10
   * - 20
     - +132.5
     - ``[27].delta[6]``
     - ``odd_value[2][7]``
     - 72.3
     - 12, 699.6 (1 FA, 5 XOR)
     - 8.9
     - 14

Times are in ps. The cells ahead of the XOR tree are inverters, AO and OA
gates of the selection and the multiplications. A full adder (``FAx1``)
serves as a three-input XOR and costs 95 to 120 ps.

Clock tree and macro read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree takes 30 ps off the worst slack (+83.7 to +53.5 ps). On the
worst path after the tree, the solver's flop is clocked at 228.6 ps (late)
and the Chien flop at 192.7 ps (early), with 9.8 ps of pessimism removed,
so the tree costs that path 26.1 ps. About 15 ps of that is real skew
between the solver's gated registers and the Chien stage's, and the rest is
the derates on the clock paths below their common point. After the tree,
six of the 20 worst paths start at ``u_kes.kes_short`` or
``u_kes.kes_done``, whose nets reach 21 to 29 loads through a chain of four
buffers and inverters (16 to 33 ps of wire).

The macro read path is far from critical. Its worst end, from
``u_delay_line.u_dl[0].hi.u_macro`` through ``rd_out[17]``, the read mux and
the correction XOR into ``u_out_stage.fs_data[17]``, meets with +379.3 ps
after placement. Of its 532 ps arrival, 239.8 ps is the macro's own
clock-to-output (10% derate in) and 292.3 ps is the mux and correction
(AO32, OR4, XNOR2, AND2). After the tree it meets with +367.3 ps, with the
macro's clock pin at 240.1 ps. No path runs from a macro to the ``fs_data``
ports, which leave from the output registers. The macro figures rest on
the kit's typical-only SRAM model and are estimates.

RTL fixes that the groups call for
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Chien word-0 sums in ``chien_forney`` (every one of the 20 paths, and the
  Forney evaluator's sum at one Chien position). The
  ``kes_short`` selection can move behind the sum (a long and a short sum for each
  lane, one mux level at the end), and the start and lane
  constants can fold into one constant for each term and lane, so that each output
  bit is a single XOR tree of the solver's bits. Both keep the cycle. The
  tree adds copies of ``kes_short`` and ``kes_done`` for each lane group,
  which removes the 21 to 29 loads. This group sets the grade's slack
  (+53.5 ps after the tree).
- The solver's discrepancy broadcast in ``kes`` (``broadcast``, ``theta``
  and ``delta`` of the elements): +133.6 ps placed and +94.6 ps after the
  tree, at the same slack as in the 855.36 MHz grade (+103.9 ps to
  ``broadcast`` after the tree), since synthesis absorbed the shorter period.
  It needs no change now. If it does later, more copies of ``broadcast``
  for fewer elements each are the fix that keeps one iteration a cycle.
- The local superframe counter in ``frame_sync`` (``frame_sfc``): +269.1 ps
  placed and +253.7 ps after the tree, against +113.8 and +116.6 ps in the
  855.36 MHz grade. Synthesis built a faster incrementer for the shorter
  clock, and no change is needed. The nearest ``frame_sync`` ends after the
  tree are ``sfc_ok`` (+97.1 ps, the compare of ``sfc_lower``) and the PSync
  lane matches (+101.7 ps).

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - 1010.88 MHz
     - 855.36 MHz
   * - Synthesis
     - 13 s
     - 15 s
   * - Floorplan
     - 3 s
     - 3 s
   * - Global placement
     - 13 s
     - 16 s
   * - Detailed placement
     - 13 s
     - 14 s
   * - Clock tree
     - 53 s
     - 57 s
   * - Equivalence of the placed netlist
     - 23 s
     - not run
   * - Early sign-off on the placed DEF
     - 140 s
     - not run

Left out of the trial
~~~~~~~~~~~~~~~~~~~~~

Routing, hold repair and the reserve-load check were not run. The grade's
binding floor is therefore unchecked: +10 ps of setup at SS after routing
with 4 fF on every register output and D net. On release 1.5's routed block
the route stage's repair with the load in left +131.8 ps without it and
+74.0 ps with it. Every figure
here uses ideal clocks or placement estimates, not extracted wires.

Configurations
==============

``signoff/dsfec.toml`` is the 1010.88 MHz grade: ``design.json`` with
``DSFEC_GRADE_1010`` and ``clk_core`` at 0.98923 ns as period and target,
constraints at 989.23 ps, goals ``power_mw`` at most 35.0 mW and
``bench_latency_cycles`` exactly 102. Release 1.5's goal on the logic power
left with its reason in a comment. ``signoff/dsfec_855.toml`` with
``design_855.json`` runs the 855.36 MHz grade's bench; CI and ``make
signoff`` give each its own ``--out``. The locked limits still carry
release 1.5's period of 1.16909 ns as the longest core period and the
longest ``set_max_delay``, which the grade's 0.98923 ns meets; nothing was
listed as pending against them.

Not run
=======

Routing, hold repair, the reserve-load check, the power and IR figures and
the sign-off of the faster grade belong to the next step. The committed
views are release 1.5's, so the sign-off's ``rebuilt`` check fails on this
commit's build until the grade's views are made. ``make signoff`` was not
run in this step.
