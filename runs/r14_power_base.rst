============================================================================
r14: release 1.5, the next base with release 1.4's function and less power
============================================================================

Release 1.4 was a metal-only ECO, so release 1.5 is the next layout from
RTL. Release 1.4's function goes into the source, and the power that the
block spent for nothing is recovered at the same function, abstract and
targets. On the workload at TT the sign-off read 48.168 mW for release 1.4
and reads 31.573 mW for release 1.5; the logic (``power_mw`` less
``macro_power_mw``) went from 12.715 to 10.680 mW, 84.0% of release 1.4's.
Figures are those of the clean-checkout run of commit 7ce5233 (make
signoff with an empty ``HOME`` and a new build folder, 89 minutes), whose
routed DEF is byte for byte the development build's:

.. code-block:: text

   SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   power breakdown: the report's total of 31.573 mW matches power_mw in build/signoff/dsfec/report.json within 0.001 mW
   SIGNOFF PASS dsfec: 30 passed; not applicable: frozen, antenna, levels, faults

The last line is ``make release`` on the same build.

Source
======

Release 1.4's five patches were applied once to ``rtl/``, ``tb/``,
``tests/``, ``model/`` and ``doc/`` and left ``eco/``, with release 1.4's
design file, sign-off configuration and views. The locked bench then passes
(``lock`` 3 of 3, ``bench`` 17 of 17). Release 1.4's change description
stays as ``tests/cases/eco_change_1_4.tcl``, and release 1.3's delineation
as a patch that the front bench's run cases must fail
(``unit-front-counts-frames``). The front bench gained a run of differing
frames cut by a core reset, ``across_core_reset``, which fails on a
delineation that keeps its run flag through the reset:

.. code-block:: text

   sfc case across_core_reset: pulses 1000 at its frames, expected 1010, 1 over its span, expected 2

Power breakdown
===============

``scripts/power_breakdown.py`` splits the sign-off's instance power table by
unit and by group, and holds each group and the total to the sign-off's
figures within 0.001 mW. Release 1.4's table came from a power check run
alone on its own build (r13's clean build of 78c5453, folder of its own);
its instance table equals the full run's byte for byte. The whole report is
``r14_power_before.rst``, and release 1.5's is ``views/dsfec_power.rst``.

.. list-table:: By group, mW
   :header-rows: 1

   * - Group
     - Release 1.4
     - Release 1.5
   * - Clock tree
     - 2.163
     - 1.620
   * - Registers
     - 4.985
     - 3.747
   * - Combinational logic
     - 5.560
     - 5.305
   * - Logic leakage
     - 0.007
     - 0.009
   * - Macro clock pins
     - 18.407
     - 3.849
   * - Macro leakage and other
     - 1.046
     - 1.043
   * - IR allowance (2 mW a macro)
     - 16.000
     - 16.000
   * - Total
     - 48.168
     - 31.573

.. list-table:: By unit, mW (macros and IR allowance apart)
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Release 1.5
   * - Input FIFO
     - 1.441
     - 0.514
   * - Delineation lanes and window
     - 1.409
     - 1.252
   * - Descrambler
     - 0.287
     - 0.313
   * - Syndromes
     - 1.773
     - 1.676
   * - Solver
     - 2.252
     - 2.032
   * - Chien search and Forney
     - 2.548
     - 2.546
   * - Delay line and read mux (logic)
     - 0.421
     - 0.398
   * - Output stage
     - 0.098
     - 0.094
   * - Register ring
     - 0.213
     - 0.133
   * - Port buffers
     - 0.049
     - 0.046
   * - Spare cells
     - 0.050
     - 0.044
   * - Clock tree
     - 2.164
     - 1.621
   * - Reset synchronizers, scan enable tree, rest
     - 0.011
     - 0.011

Measures
========

Each measure names the line of release 1.4's breakdown that chose it.

* Macro clock pins, 18.407 mW: every macro saw 2 edges a cycle while its
  chip enable was high in 19 to 23% of cycles. Each macro now has a clock
  gate of its own, enabled by its chip enable. The pins read 3.849 mW, the
  kit model's figure.
* Input FIFO, registers 1.262 mW: the 1,280 entry flops were clocked on
  every ``clk_word`` edge and changed in 1.2% of cycles. Each of the 32
  entries has its own gate; the entries read 0.247 mW, the unit 0.514 mW,
  and the ``clk_word`` leaf buffers 0.181 mW against 0.440. Synthesis lost
  the entries' hold multiplexers (41,591 to 37,963 cells).
* Delineation, registers 0.646 mW: the superframe structure and the local
  counter (166 flops) loaded once a frame; four gates.
* Register ring, registers 0.210 mW: the held counter word (88 flops)
  loaded once a copy; one gate.
* Solver, ``theta`` 0.283 mW: clocked in 48% of cycles, changing in 7%;
  a gate per group behind the array's gate, now 0.170 mW.
* Cells off the critical paths: the setup repair on the global routes
  sizes every cell for slack and area together, and with the reserve load
  in it sized 1,110 cells down and 334 up. The power recovery after it
  found no further cell to downsize (its sizing pass was taken back), so
  the layout has no separate recovery gain.

No gated group has a synchronous reset, so no gate's enable carries one.
The delay line's write position keeps its free clock and its reset. The
top-level bench's ``core_reset`` run resets the core in mid-traffic and
checks every later codeword; it was not run on a design whose write
position survives the reset.

The operand holding that the breakdown suggested (the delineation lanes'
comparators, about 0.5 mW, and the Forney multiply, about 0.3 mW) and a
smaller clock tree were not tried: both goals were met without them.

Macro clock gates
=================

The gate stands at the input of each macro's ``BUFx16f``. The clock tree
stage takes the gate's clock input off the tree before the trees are built,
hangs the gate on the net that feeds the nearest leaf buffer's driver, one
level above the leaf, and puts the buffer behind it beside the pin. Hung at
the leaf's own input net, the first trial put the macros 34 to 37 ps after
the register mean at SS (33.6 ps from their own registers), since gate and
buffer take one stage more than a leaf. One level up:

.. code-block:: text

   clock: SRAM clock pins within 9.4 ps of their registers at slow, slew at most 22.8 ps
   clock: SRAM clock pins within 7.5 ps of their registers at fast, slew at most 22.8 ps

The own edge count (``make macro-edges``) ran the workload on the routed
netlist: every macro's clock edges equal its enabled cycles (50,816 on
each ``lo`` macro, 41,288 and 41,200 on the ``hi`` ones, 220,107 core
cycles). On release 1.4's netlist it failed 8 of 8 macros, and with
``u_dl[0].lo``'s enable tied high it fails that macro alone.

Reserve load
============

A later metal ECO adds about 4 fF to a register's output or D net. With
4 fF at every driver of release 1.3's extracted wires, its setup at SS fell
from +116.8 to -69.6 ps, with 48 ends under +30 ps, 44 of them behind
``FAx1`` sum outputs (about 20 ps per fF). Release 1.5's route stage
repairs setup with the load in, at a 45 ps aim:

.. code-block:: text

   reserve: without the reserve load, setup_wns_ss 131.8 ps
   reserve: setup_wns_ss 74.0 with 4 fF on 8884 nets, floor +30 ps: PASS

Abstract
========

Every pin is placed from release 1.3's pin list and the centring steps are
off. ``check_abstract.py`` passes on the placed DEF and on the views' LEF
(outline 145.314 by 92.34 um, 129 pins, 48 M7 obstructions). With centring
on, the same netlist would have moved ``clk_core`` 0.19 um and the ring
pins 10.8 um. The spare rules of release 1.3 on the new placement gave 47
clusters (611 cells, 1.45%) against 54; the region over the output stage's
status registers is smaller.

Figures against r13
===================

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (release 1.4)
     - r14 (release 1.5)
   * - ``power_mw``
     - 48.168
     - 31.573
   * - logic power (``power_mw`` less ``macro_power_mw``)
     - 12.715
     - 10.680
   * - ``clock_power_mw``
     - 2.164
     - 1.621
   * - ``macro_power_mw``
     - 35.453
     - 20.893
   * - Setup at SS (sign-off)
     - +128.0 ps
     - +143.7 ps
   * - Hold at FF, ``func`` / ``shift`` (sign-off)
     - +11.8 / +13.3 ps
     - +11.7 / +11.2 ps
   * - Cells synthesised / placed
     - 41,590 / 44,958
     - 37,963 / 41,273
   * - Cell area
     - 6,249.9 um2
     - 5,995.9 um2
   * - Utilization
     - 55.2%
     - 53.2%
   * - Wire length
     - 238,649 um
     - 215,458 um
   * - IR drop (sign-off, worst rail)
     - 0.90%
     - 0.83%
   * - SLVT share
     - 0%
     - 0%

The picture shows the routed block with the spare cells in yellow.

.. image:: ../doc/layout.png
   :alt: routed release 1.5

Trials
======

The first sign-off trial failed ``rtl``: the FIFO's entries, written into
one array from 32 gated clocks, read as a memory to the sign-off's reader.
Each entry now has its own register in its generate block, and the
crossing entry and the constraints name ``u_in_fifo.u_entry[*].data``. The
goal on the logic power first gave the formula as a figure name, which the
sign-off did not compute; it is now the figure ``logic_power_mw`` with the
formula as its value. The first clean-checkout run, of 155a0de, stopped
in ``unit-delay-checks``: the delay line's check bench did not read the
cell models that the macros' clock gate in ``dl_ram`` needs. A development
run of the unit benches had failed there too, and the failure was missed
in its log. The bench now reads them (7ce5233).

What failed or went unchecked
=============================

* The power recovery pass downsized nothing; the downsizing of this layout
  is the setup repair's own sizing for area.
* Operand holding and a smaller clock tree were not tried.
* No test shows a gated group with a reset cleared by a mid-traffic core
  reset, because no gated group has a reset.
* The reserve load is a capacitor at the driver; the tap's own resistance
  is not modelled, and only ``func`` at SS is checked.
* The macro saving is the kit model's: its Liberty charges the clock pin
  on every edge. A real SRAM's saving depends on its compiler's standby
  clock power.
