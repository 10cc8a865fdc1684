=================
Integration notes
=================

``dsfec`` is delivered as one hardened block of 145.314 by 92.340 um. It
takes the DSP's words on the west edge, sends the corrected stream to the
framing sublayer on the east edge, joins the register ring on the north edge
and has its clock, reset and scan pins on the south edge. These notes are for
the engineer who places it in the SoC.

These notes cover release 1.2, an ECO on the routed release 1.1 block that
changes two register defaults and rules of the register ring and adds 25
gates. Pins, pin order, outline, grid, M7 stripes and clock trees are those
of release 1.1. The integration takes the views of release 1.2, which ``make
eco-views`` builds from the ECO layout into ``build/dsfec_eco-views`` and
which are committed in ``views/eco/``. The views in ``views/`` are release
1.1's, kept so that its own sign-off can compare them, and are not for
integration. Figures come from run r10, whose figures the clean-checkout
run of r11 repeated (see ``runs/``), and where release 1.2 did not change
them, from run r09.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``build/dsfec_eco-views/dsfec.gds``
     - merged final GDS. The kit ships no layout of ``fakeram_32x46``, so
       its eight instances are empty cells; LVS takes them by their LEF pins.
   * - Abstract
     - ``views/eco/dsfec.lef`` (committed)
     - size, 127 signal pins, ``VDD`` and ``VSS`` on M9 as POWER and GROUND,
       obstructions by layer that leave the reserved M7 stripes open
   * - Timing models
     - ``views/eco/dsfec_SS.lib``, ``_TT.lib``, ``_FF.lib`` (committed)
     - functional mode only, each written with only its corner loaded and
       without driving cells
   * - Netlist
     - ``build/dsfec_eco-views/dsfec.v``
     - final Verilog without taps and fillers
   * - Parasitics
     - ``build/dsfec_eco-views/dsfec_SS.spef``, ``_TT``, ``_FF``
     - the flow's own extraction. The kit has one set of RC rules, so the
       three files hold the same extraction.
   * - Constraints
     - ``build/dsfec_eco-views/dsfec_func.sdc``, ``dsfec_shift.sdc``
     - each reads on its own: clocks, uncertainty, derates, port budgets as
       numbers, case analysis and the crossing exceptions with their reasons
   * - Pin order
     - ``views/eco/dsfec_pins.csv`` (committed)
     - edge, order from the west or south end, port, direction, layer,
       centre and size of every signal pin
   * - Latency report
     - ``views/eco/dsfec_latency.rst`` (committed)
     - every codeword of every bench run with its latency
   * - IR report
     - ``views/eco/dsfec_ir.rst``, ``dsfec_ir_VDD.png``, ``dsfec_ir_VSS.png``
       (committed)
     - static drop of each rail at the sustained workload, under the top's
       feed at its worst phase and against the feed spacing

``make eco-views`` builds them from the ECO database, and ``make
eco-update-views`` copies the committed ones into ``views/eco/``. Each of those
names its generator in its first lines, and none holds a commit or a build
path, so the sign-off can compare the committed files with the ones just
built.

Clocks
======

The three clocks are asynchronous to each other. The top must balance its
own tree to the block's insertion delay. The table gives the mean clock
arrival at the block's registers from its clock pin, and in parentheses the
largest offset of any register from that mean, both from the sign-off of
r09 (``port_skew`` items of the ``shift`` mode, which cover every register,
with the 5% on-chip variation and the ``BUFx2`` driver at the pin). The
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
     - 1.16909 ns
     - 183.3 ps (6.4)
     - 135.8 ps (6.2)
     - 109.5 ps (6.5)
   * - ``clk_word``
     - 1.28600 ns
     - 125.6 ps (3.6)
     - 94.4 ps (2.9)
     - 77.0 ps (2.6)
   * - ``clk_ring``
     - 10 ns
     - 102.4 ps (1.6)
     - 78.6 ps (1.5)
     - 65.2 ps (1.5)

The flow's own report of the same layout gives a skew (latest less
earliest register) of 11.9 ps on ``clk_core`` at SS and 11.2 ps at FF, and
about 5 ps or less on the other two clocks.

``clk_core`` enters the south edge at x = 75.85 um, above the centre of its
sinks, so its tree is short and even. The eight SRAMs hang on the register
tree and are clocked within 14 ps of the registers' mean. In ``shift`` all
three clocks run at 100 MHz from the tester.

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
     - ``clk_ring``, ``rst_ring_n`` and the ring ports
   * - south
     - 19
     - M5
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``

The pin order file is generated from the routed DEF by
``scripts/pin_order.py`` and checked against the pins that the flow placed.
Port budgets are those of the interface document: 580 ps from the DSP,
470 ps to the framing sublayer, 5 ns on the ring and on the scan ports, each
port driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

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
bumps to the block's pins. The IR report (``views/eco/dsfec_ir.rst``) gives the
block's drop at SS (0.63 V) with the activity of the sustained workload on
the routed netlist, each SRAM at 2 mW, and the layer resistances of the
flow's own settings (the kit's values for M1 to M7 and vias, 8.4 and
8.9 mOhm per um on M8 and M9).

.. list-table::
   :header-rows: 1

   * - Feed at SS
     - ``VDD``
     - ``VSS``
   * - Pins held at the supply over their length
     - 4.6 mV, 0.73%
     - 7.0 mV, 1.11%
   * - Pad straps every 20 um, worst phase (the budget)
     - 6.6 mV, 1.04%
     - 8.0 mV, 1.27%
   * - Pin ends alone
     - 4.24%
     - 4.48%

Against the 3%, the budget row leaves 1.96% on ``VDD`` and 1.73% on ``VSS``
for the top, which is given 1.0%. The worst points are the SRAMs of slot 0
(``VDD``) and slot 3 (``VSS``) and the SRAM clock buffers in the bank's
channel.

The sign-off's own drop check reads lower figures, 5.5 mV (0.78%) on
``VDD`` and 6.6 mV (0.94%) on ``VSS``. It feeds every M9 pin over its whole length at TT (0.70 V), takes the
layer resistances from the kit, and loads each macro with its Liberty
power plus the 2 mW (4.43 mW a macro, 35.4 mW in all). The IR report repeats
that load at TT with its own resistances and reads 9.2 mV (1.31%) on ``VDD``
and 12.0 mV (1.72%) on ``VSS``. The two analyses differ by more than macro
power and corner explain, and the cause has not been found, so the top
should budget against the IR report at SS.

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
     - 667, 667, 667, 667, 668
   * - ``scan_in[6:5]`` to ``scan_out[6:5]``
     - ``clk_word``
     - 674, 675
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk_ring``
     - 200

A load takes 675 shifts, 6.75 us at 100 MHz. Chains 0 to 3 and 6 invert
their data between ``scan_in`` and ``scan_out`` (the scan flops have only
an inverted output), and chains 4, 5 and 7 do not. ``make scan-flush``
writes the flops of each chain in order to ``build/checks/scan/expected.txt``. ``scan_en`` drives the scan flops
and the four clock gates' test inputs through its own tree, and in ``shift``
it is timed against all three clocks with the 5 ns budget, so the top can
switch it from the tester at 100 MHz. In ``func`` it must be held at 0.

Register ring
=============

The block is one 96-bit segment of the SoC's register ring, with
``ring_in`` from the previous segment and ``ring_out`` to the next. The
interface document gives the segment's fields, defaults and what a capture,
shift and update do. From release 1.2, ``erase_threshold`` resets to 1, so
bytes marked 0 are erasures until software writes the field, and
``sync_losses`` and ``sfc_mismatches`` stop at 255. The ring ports have 5 ns budgets at 100 MHz. A master can
shift from the ring edge after a capture.

Latency
=======

A codeword's first corrected word leaves 102 core cycles after its first raw
word leaves the input FIFO, 119.25 ns, the same for every codeword. The
latency report lists every codeword of every bench run. Ranging can take the
downstream delay as fixed. A codeword whose burst runs dry (the DSP drops
``dsp_valid`` in mid-codeword) is dropped and produces no output.

SRAM views
==========

The kit gives ``fakeram_32x46`` a typical Liberty view only, no slow or fast
view and no layout. Its arcs carry a 10% derate in the block's constraints,
and every figure through it (the read path's slack, the macros' share of the
power, the IR drop) is an estimate.

What the top must allow for
===========================

* Hold inside the block at FF is +12.5 ps in both modes at sign-off (a
  read address of the delay line into a scan input), after a hold repair on
  the routed block's extraction with a 12 ps aim. Flat timing at the top
  can read 4 to 6 ps less. The top should time the block flat, with its
  netlist and parasitics, before tape-out.
* The ring input buffers stand up to 85 um (x plus y) from their north
  pins, next to the ring flops in the north-west. Through the Liberty model
  the top reads up to 7.5 ps of setup pessimism and 6.4 ps of hold optimism
  at ``ring_shift`` against flat timing with a ``BUFx2`` driver (the Liberty
  check's figures with driving cells, at SS).
* The hand-off SDC's port budgets are exact at the corner that binds each
  check (SS for setup, FF for hold) and can be off by tens of ps at the
  other corners.
* The parasitics of the three corners are one extraction.
* The GDS holds the SRAMs as empty cells.
