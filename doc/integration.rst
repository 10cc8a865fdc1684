=================
Integration notes
=================

``dsfec`` is delivered as one hardened block of 145.314 by 92.340 um. It
takes the DSP's words on the west edge, sends the corrected stream to the
framing sublayer on the east edge, joins the register ring on the north edge
and has its clock, reset and scan pins on the south edge. These notes are for
the engineer who places it in the SoC.

These notes cover release 1.8, the 1010.88 MHz speed grade, laid out from
RTL at a ``clk_core`` period of 0.98923 ns. The top sees release 1.3's
abstract: the outline, the pin order and every pin's layer, shape and
place, the grid, the M7 stripes and the M8/M9 mesh are unchanged, so a top
built around release 1.3, 1.4, 1.5, 1.6 or 1.7 takes it as it stands. The
clock trees, the placement and the timing models are new. Figures come
from run r18 (see ``runs/``), the sign-off of the development build of
this layout, and the README gives the result of the sign-off from a clean
checkout. Release 1.5, the 855.36 MHz grade, builds from commit 7ce5233,
and its figures are those of run r14.

Speed grades
============

The two grades have the same function, ports, registers, latency in core
cycles and abstract. The faster grade starts a codeword burst at a higher
FIFO level and takes a codeword's status into the sync rules 4 cycles
later (the specification, Speed grades). The delay from ``dsp_data`` to
``fs_data`` is what ranging sees at the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - 855.36 MHz (release 1.5)
     - 1010.88 MHz (release 1.8)
   * - ``clk_core`` period
     - 1.16909 ns
     - 0.98923 ns
   * - Latency, FIFO to ``fs_data``
     - 102 cycles, 119.25 ns
     - 102 cycles, 100.90 ns
   * - ``dsp_data`` to ``fs_data``, least to greatest
     - 134.3 to 148.8 ns
     - 127.0 to 130.2 ns
   * - Burst start level
     - 9 words
     - 18 words
   * - FIFO peak of 32, reader's view / writer's view
     - 21 / 25
     - 21 / 24
   * - Power budget on the workload at TT (``power_mw``)
     - 34.0 mW (31.573 mW measured)
     - 35.0 mW (32.122 mW measured)
   * - Abstract
     - release 1.3's
     - release 1.3's
   * - Commit
     - 7ce5233
     - this release

The pin delays come from the cycle count over whole frames at 16 phases and
a slow word clock (``make cycle-count``), and the testbench measures the
same delay on each codeword it checks (``FIGURE pin_delay_min_ns`` and
``pin_delay_max_ns``: 127.018 to 129.584 ns on the workload at
1010.88 MHz, 134.497 to 148.526 ns at 855.36 MHz).

Power
-----

On the sustained workload at TT the sign-off reads 32.122 mW, of which the
logic takes 11.226 mW. Release 1.5's logic at 855.36 MHz was 10.680 mW, or
12.62 mW scaled to the new clock, so the faster clock's cells cost less
than the clock's own increase. The power report (``views/dsfec_power.rst``)
splits the figure by unit and group and sets each unit beside release
1.5's, scaled to the new clock.

.. list-table:: Power budget of the block at TT, mW
   :header-rows: 1

   * - Part
     - Budget for the top
     - Kit model on the workload
   * - Logic (cells, clock tree, leakage)
     - 11.23
     - 11.23
   * - Eight macros
     - 16.00 (2 mW each, the sign-off's allowance)
     - 4.90 (clock pins, leakage)
   * - Total
     - 27.23
     - 16.12

The budget takes each macro at the specification's 2 mW, which holds at one
access per cycle at 855.36 MHz; at 1010.88 MHz one access per cycle draws
2.364 mW, 18.9 mW for the eight, which the IR report uses. The kit model's
figure rests on a Liberty view that charges 1.345 pJ on every clock edge
whatever the chip enable, and the gated clocks follow the line's words, not
the core clock, so the macros' model power hardly changes with the grade.
The sign-off's ``power_mw`` adds the 16 mW allowance to the kit model's
figure, which is how it reads 32.122 mW.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/dsfec-views/dsfec.gds``
     - merged final GDS. The kit ships no layout of ``fakeram_32x46``, so
       its eight instances are empty cells; LVS takes them by their LEF pins.
   * - Abstract
     - ``views/dsfec.lef`` (committed)
     - size, 127 signal pins, ``VDD`` and ``VSS`` on M9 as POWER and GROUND,
       obstructions by layer that leave the reserved M7 stripes open
   * - Timing models
     - ``views/dsfec_SS.lib``, ``_TT.lib``, ``_FF.lib`` (committed)
     - functional mode only, each written with only its corner loaded and
       without driving cells, and each checked against the block's own
       flat port timing at its corner
   * - Netlist
     - ``build/dsfec-views/dsfec.v``
     - final Verilog without taps and fillers
   * - Parasitics
     - ``build/dsfec-views/dsfec.spef``
     - the flow's own extraction, one file for every corner, since the kit
       has one set of RC rules
   * - Constraints
     - ``build/dsfec-views/dsfec_func.sdc``, ``dsfec_shift.sdc``
     - each reads on its own: clocks, uncertainty, derates, port budgets as
       numbers, case analysis and the crossing exceptions with their reasons
   * - Pin order
     - ``views/dsfec_pins.csv`` (committed)
     - edge, order from the west or south end, port, direction, layer,
       centre and size of every signal pin
   * - Latency report
     - ``views/dsfec_latency.rst`` (committed)
     - every codeword of every bench run with its latency
   * - IR report
     - ``views/dsfec_ir.rst``, ``dsfec_ir_VDD.png``, ``dsfec_ir_VSS.png``
       (committed)
     - static drop of each rail at the sustained workload, under the top's
       feed at its worst phase and against the feed spacing
   * - Spare cells
     - ``views/dsfec_spares.csv`` (committed)
     - name, master and lower-left corner of every spare cell
   * - Power report
     - ``views/dsfec_power.rst`` (committed)
     - the sign-off's power on the workload at TT by group and unit, with
       the macros' IR allowance and energy per clock edge, each unit beside
       release 1.5's scaled to the clock, and the cells by threshold
       flavour

``make views`` builds them from the routed block, ``make power-report``
builds the power report from a run of the sign-off's power check, and
``make update-views`` copies the committed ones into ``views/``. Each of
those names its generator in its first lines, and none holds a commit or a build
path, so the sign-off can compare the committed files with the ones just
built.

Clocks
======

The three clocks are asynchronous to each other. The top must balance its
own tree to the block's insertion delay. The table gives the mean clock
arrival at the block's registers from its clock pin in the sign-off of r18,
with the 5% on-chip variation and the ``BUFx2`` driver at the pin. The
timing models give the same insertion as minimum and maximum clock tree
paths by input transition, without the variation.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 0.98923 ns
     - 192.4 ps
     - 142.3 ps
     - 114.3 ps
   * - ``clk_word``
     - 1.28600 ns
     - 157.1 ps
     - 115.9 ps
     - 93.2 ps
   * - ``clk_ring``
     - 10 ns
     - 68.7 ps
     - 50.0 ps
     - 39.6 ps

The flow's own report of the same layout gives a skew (latest less
earliest register) of 18.3 ps on ``clk_core`` at SS and 17.6 ps at FF,
10.7 ps on ``clk_word`` and 2.1 ps on ``clk_ring``, and the sign-off's
largest offset of a port register from its clock's mean is 10.9 ps.
``clk_core`` arrives about 9 ps earlier than in release 1.7 (201.5 ps at
SS). The tree was built anew on the new placement, and the top must
balance to the new figures.

``clk_core`` enters the south edge at x = 77.00 um, as in release 1.3. The
eight SRAMs hang on the register tree, each behind its own clock gate and
buffer, and are clocked within 14.3 ps at SS and 12.2 ps at FF of the
registers that launch their inputs and capture their read data. In
``shift`` all three clocks run at 100 MHz from the tester, and every gate
is open. The spare flops are sinks of their domain's tree, so a change that
takes one needs no clock-tree edit.

Resets and power-up
===================

Each reset is active low, asynchronous at the pin and synchronized in its
own domain. A reset must be held for at least three cycles of its clock.
Once after power-up the three resets must be low together for at least 40 ns
while the three clocks run, because the FIFO pointers and the handshake
toggles between domains reset only while both of their domains are in
reset. If ``clk_word`` starts only when the receiver locks, the SoC must keep
``rst_core_n`` and ``rst_word_n`` low until ``clk_word`` has run for 40 ns.
After that, any reset may be asserted alone. The specification's section on
clocks and resets gives what a reset of one domain alone does and what
happens when the power-up rule is broken.

Release 1.8 differs from release 1.7 at the pins only after core resets. No
word sampled during either of two close core resets reaches delineation, and
writes can resume at other edges than in release 1.7 after a core reset
close behind another and after overlapping core and word resets. Release 1.7
differed from release 1.6 after a core reset of fewer than six core cycles,
after which writes resume later, and after a ring reset, after which the
counter copy lands one ring edge later. The interface document gives the
edges of each case.

The timing models carry setup and hold arcs on ``rst_core_n``,
``rst_word_n`` and ``rst_ring_n``, because the model leaves out the block's
own exceptions. They are asynchronous at the pin, and the top should not
time them as synchronous inputs.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Contents
   * - west
     - 43
     - M4
     - ``clk_word``, ``rst_word_n``, ``dsp_valid``, ``dsp_data[31:0]``,
       ``dsp_mark[7:0]``
   * - east
     - 58
     - M4
     - every ``fs_*`` output
   * - north
     - 7
     - M5
     - ``clk_ring``, ``rst_ring_n`` and the ring ports, 2.16 um apart from
       x = 23.772 to 36.732 um, over the ring's flops (release 1.2: 19.788
       to 125.532 um)
   * - south
     - 19
     - M5
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``

The pin order file is generated from the routed DEF by
``scripts/pin_order.py`` and checked against the pins that the flow placed.
Every pin has release 1.3's layer, shape and place: the floorplan places
it from release 1.3's pin list and stops if one lands elsewhere, and ``make
check-abstract`` holds the LEF's outline, pins and M7 obstructions to
release 1.3's.
Port budgets are those of the interface document: 580 ps from the DSP,
470 ps to the framing sublayer, 5 ns on the ring and on the scan ports, each
port driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

Every port but the three clocks has one ``BUFx2_ASAP7_75t_R`` of its own
inside the block, fixed at most 2.36 um from the pin (``make
port-buffers-check`` writes each distance), and no other cell sits on the
port net. The top therefore sees one buffer's input pin or output pin at
every port, and the Liberty model holds every wire beyond it.

Routing over the block
======================

The block routes its signals on M1 to M7 and keeps a third of M7 free for
the top. Forty-eight vertical stripes, 1.088 um wide and one between each
pair of neighbouring M9 straps, hold 792 of the 2,271 M7 tracks (34.9%)
and carry no shape of the block. The LEF obstructs M1 to M6 whole, M7 in
bands that leave the stripes open, and M8 with the exact rectangles of the
block's straps and via pads, which now cover the whole core. M9 carries
only the supply pins.

Power
=====

The supply pins are 23 ``VDD`` and 23 ``VSS`` straps on M9, 2.0 um wide and
running the height of the core (y = 2.15 to 90.19 um). They alternate
every 3.04 um, from x = 3.464 um (``VDD``) to 140.264 um (``VSS``). An M8
mesh under them joins straps of the same net, so the block is one grid per
net whatever the top does. The grid itself is described in the
specification (Power grid).

The top must cross the M9 straps with Pad-layer straps of each net at a
20 um pitch or closer and put V9 cuts at every crossing. The phase of that
pattern is free. A 4 um Pad strap of each net every 20 um, the nets 10 um
apart, meets the kit's Pad spacing (2 um) and density (20 to 80% in every
100 um window) with 40% density. M9 straps wider than 1.8 um need at least
two V9 cuts where a Pad strap lands on them.

The specification allows 3% of static IR drop on each rail for the block
and the top together, since their drops add. The block takes 2.0% of it
under the feed above at its worst phase, and the top keeps 1.0% from its
bumps to the block's pins. The IR report (``views/dsfec_ir.rst``) gives the
block's drop at SS (0.63 V) with the activity of the sustained workload on
the routed netlist, each SRAM at 2.364 mW (the specification's 2 mW at
one access per cycle, scaled from 855.36 to 1010.88 MHz), and the layer
resistances of the
flow's own settings (the kit's values for M1 to M7 and vias, 8.4 and
8.9 mOhm per um on M8 and M9).

.. list-table::
   :header-rows: 1

   * - Feed at SS
     - ``VDD``
     - ``VSS``
   * - Pins held at the supply over their length
     - 5.4 mV, 0.86%
     - 8.7 mV, 1.37%
   * - Pad straps every 20 um, worst phase (the budget)
     - 7.8 mV, 1.23%
     - 9.5 mV, 1.50%
   * - Pin ends alone
     - 4.99%
     - 5.26%

Against the 3%, the budget row leaves 1.77% on ``VDD`` and 1.50% on ``VSS``
for the top, which is given 1.0%. Release 1.7 read 1.23% and 1.92%. The
worst points are the macros of the upper halves (``u_dl[0].hi`` on
``VDD``, ``u_dl[3].hi`` on ``VSS``), whose current the analysis puts on one
node near each macro's middle, and the worst standard cells read 0.71% and
1.40%.

The IR report was run on a case whose drop is worked out by hand: one
0.4 um M9 strap a rail, one inverter at a fixed 0.015 mW, a single-cut
stack and one feed at the strap's far end (``make ir-hand``). Its six
figures match the hand figures within 1% and half its last digit, and with
M9's resistance doubled the far-feed figures miss by 4.2 mV, as they
should. The report therefore stays the budget figure.

The sign-off's own drop check reads a lower figure, 7.8 mV (1.12%) on the
worse rail. It feeds every M9 pin over its whole length at TT (0.70 V),
takes the layer resistances from the kit, and loads each macro with its
Liberty power plus the 2 mW (2.56 to 2.66 mW a macro now that the macros'
clocks are gated, 20.9 mW in all). The IR report repeats that load at TT
with its own resistances, with 2.364 mW in place of the 2 mW (23.8 mW in
all), and reads 6.2 mV (0.89%) on ``VDD`` and 9.7 mV (1.39%) on ``VSS``.
That
difference is listed and not explained further. The analysis behind the
report spreads a macro's current over all its pin shapes, joins pin metal
that no via reaches (14% of each macro's ``VDD`` pin area and 20% of its
``VSS`` area), and counts a 4 by 4 cut array as about 13 cuts; each can
move its figure, and none was measured.

The M8 mesh breaks the kit deck's M8.S.8, which asks 1 um beside an M8
edge of 1 um or more, by its own geometry. Its 0.36 um straps stand 0.45 um
(a ``VDD`` strap to the ``VSS`` strap three rows above) and 0.99 um (that
``VSS`` strap to the next pair's ``VDD``) apart, and the macros' M8 straps
0.92 um. They also pass 50 nm from the other net's rail stacks, as the
technology LEF allows. The sign-off does not judge the rule. In run r12 its
deck, on 36 of the die's 150 windows, marked these M8 rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - M8.S.8
     - 259
   * - M8.S.6
     - 799
   * - M8.W.2
     - 2,536
   * - V7.M8.AUX.2
     - 3,762

Meeting M8.S.8 needs a new M8 pattern with its own IR and track budget,
which is left to a later release.

Scan
====

Eight mux-D chains, each in one clock domain, stitched in placement order:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``scan_in[4:0]`` to ``scan_out[4:0]``
     - ``clk_core``
     - 671, 671, 671, 671, 672
   * - ``scan_in[6:5]`` to ``scan_out[6:5]``
     - ``clk_word``
     - 678, 679
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_ring``
     - 203

A load takes 679 shifts, 6.79 us at 100 MHz. Chains 0 to 3, 6 and 7 invert
their data between ``scan_in`` and ``scan_out`` (the scan flops have only
an inverted output), and chains 4 and 5 do not. The chains hold 4,916
flops, 8 more than release 1.7's (the input FIFO's numbered holds), and are
stitched anew on this placement, so a pattern set must be generated from
this netlist. ``make scan-flush`` writes the flops of each chain in order
to ``build/checks/scan/expected.txt``. The 47 spare flops are
on no chain; their scan inputs and scan enables are tied low. ``scan_en``
drives the scan flops and the 57 clock gates' test inputs through its own
tree, so in ``shift`` every gated register and macro is clocked. It is
timed against all three clocks with the 5 ns budget, so the top can switch
it from the tester at 100 MHz. In ``func`` it must be held at 0.

Register ring
=============

The block is one 96-bit segment of the SoC's register ring, with
``ring_in`` from the previous segment and ``ring_out`` to the next. The
interface document gives the segment's fields, defaults and what a capture,
shift and update do. ``erase_threshold`` resets to 1, so bytes marked 0
are erasures until software writes the field, and ``sync_losses`` and
``sfc_mismatches`` stop at 255 (release 1.2's rules, now in the RTL). The ring ports have 5 ns budgets at 100 MHz. A master can
shift from the ring edge after a capture.

Latency
=======

A codeword's first corrected word leaves 102 core cycles after its first raw
word leaves the input FIFO, the same for every codeword and in both speed
grades. The latency report lists every codeword of every bench run. A
codeword whose burst runs dry (the DSP drops ``dsp_valid`` in mid-codeword)
is dropped and produces no output.

The delay that ranging sees at the pins, from the ``clk_word`` edge that
samples a codeword's first raw word on ``dsp_data`` to the ``clk_core``
edge that puts its first corrected word on ``fs_data``, also holds the
codeword's wait in the FIFO. That wait depends on where the codeword falls
in the frame and on the phase of the two clocks, so the delay has a spread.
The faster grade waits for a higher burst start level, so it gains about 7
ns at the pins rather than the 18.3 ns of the latency.

The table in Speed grades gives the delay of each grade.

Spare cells
===========

The block holds 47 clusters of spare cells for metal-only changes, 611
cells in all: 37 clusters clocked by ``clk_core``, 7 over the register ring
clocked by ``clk_ring`` and 3 by ``clk_word``. They follow release 1.3's
rules on the new placement (release 1.7: 53 clusters, 689 cells; release
1.6: 46 clusters, 598 cells; release 1.5: 47 clusters, 611 cells; release
1.3: 54). The specification (Spare cells) gives a cluster's contents and
the grid. ``views/dsfec_spares.csv`` lists every spare with its master and
place. No standard cell stands farther than 19.3 to 20.1 um from a spare
of any one master, measured between cell centres (``make
spares-distances``; release 1.7: 19.5 to 20.4 um, release 1.6: 19.8 to
20.5 um, release 1.5: 19.3 to 20.3 um, release 1.3: 19.8 to 20.5 um). A
trial mapping of release 1.2's change (its 25 gates written as 36 spare
cells) found a free spare within 20 um of the registers for every cell,
the farthest 18.3 um away. The spares that release 1.4 took are free again,
since its change is now in the RTL. The spares are fixed and ``dont_touch``
(the flops only fixed), so a later ECO finds them where the list says.

SRAM views
==========

The kit gives ``fakeram_32x46`` a typical Liberty view only, no slow or fast
view and no layout. Its arcs carry a 10% derate in the block's constraints,
and every figure through it (the read path's slack, the macros' share of the
power, the IR drop) is an estimate.

What the top must allow for
===========================

* Hold inside the block at FF is +11.1 ps in ``func`` and in ``shift`` at
  sign-off, after a hold repair on the routed block's
  extraction with a 12 ps aim. Flat timing at the top can read 4 to 6 ps
  less. The top should time the block flat, with its netlist and
  parasitics, before tape-out.
* The hand-off SDC's port budgets are exact at the corner that binds each
  check (SS for setup, FF for hold) and can be off by tens of ps at the
  other corners.
* Through the Liberty model a top reads every port within 0.7 ps of flat
  timing (table below).
* The GDS holds the SRAMs as empty cells.

The table gives, for each port group, the worst difference between the
flat block's slack and the slack through the timing model, both timed as a
top would time the block, with the hand-off constraints and their
``BUFx2`` drivers (``make port-table``, run r18). A positive figure means
the model is pessimistic. Resets, scan inputs and clocks have no timed check
in the hand-off constraints, and the scan outputs only a longest-path bound.

.. list-table:: Model against flat timing, ps
   :header-rows: 1

   * - Port group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - DSP inputs
     - +0.0
     - -0.1
     - -0.2
     - +0.2
     - -0.1
     - +0.2
   * - Framing outputs
     - +0.4
     - +0.3
     - +0.3
     - +0.1
     - +0.3
     - -0.1
   * - Ring inputs
     - -0.1
     - +0.1
     - -0.2
     - +0.2
     - -0.1
     - +0.2
   * - Ring output
     - +0.4
     - -0.2
     - +0.4
     - -0.2
     - +0.3
     - -0.2
   * - Scan outputs
     - +0.6
     - no check
     - +0.7
     - no check
     - +0.6
     - no check

No group differs by more than 1 ps. In
release 1.1 the ring inputs read 1.8 ps of setup pessimism and 1.5 ps of
hold optimism by the same measure at SS (up to 2.3 and 2.0 ps at TT and
FF), because their buffers stood up to 85 um from the pins. The 7.5 and
6.4 ps that its notes gave were the model check's figures with driving
cells, which measure how far the block's own figures move from ramps to
drivers, not the model against flat timing.
