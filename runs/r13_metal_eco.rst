==============================================================
r13: release 1.4, a metal-only ECO on the routed release 1.3 block
==============================================================

Release 1.3 left 54 clusters of spare cells in the block. This run makes the
first change on them: ``sfc_mismatches`` counts runs of differing checked
frames, not frames. Every cell of release 1.3 and its fill stays where it
is with its master, the change reconnects seven spares, and only the new
connections are routed, on M2 to M5. Figures are those of the
clean-checkout run of commit 78c5453, which rebuilt release 1.3 byte for
byte (the routed DEF's SHA-256 is r12's) and the ECO on it; the
development build gave the same.

Function and tests
==================

The change adds one register, ``sfc_run`` in ``frame_sync``, which holds
whether the last checked frame since the lock differed, and gates the
mismatch pulse with it. The RTL, the benches, the model and the documents
stand as five patches in ``eco/`` that ``make eco-src`` applies to a copy
with no offset or fuzz.

The front end's unit bench gained five cases, each frame's pulse checked
within 62 cycles of its header. Run on release 1.3's ``frame_sync.sv``
(``make eco-unit``, target ``unit-front-runs-old``), four of them fail in
both simulators:

.. code-block:: text

   sfc case run_of_three: pulses 1110 at its frames, expected 1000
   sfc case two_runs: pulses 10110 at its frames, expected 10100
   sfc case across_broken: pulses 1010 at its frames, expected 1000
   sfc case across_hunt: pulses 111 at its frames, expected 101
   sfc case isolated: pulses 10 at its frames, expected 10

The isolated differing frame counts one under both rules, since the local
counter runs on after the lock, so that case cannot fail on release 1.3.
The front bench grew from about 12 s to about 42 s (2.15 M core cycles
against 0.22 M). The top-level bench adds no run. In the workload run the
first frame with a failed structure now carries a counter 5 ahead, like the
frame after it, so the two form a run. On release 1.3's RTL the patched
bench fails there (``sfc_mismatches 2; expected ... 1``), and all twelve
runs pass on the patched RTL.

Change description and netlist stage
====================================

``eco/change.tcl`` describes the change in the spare masters: four signals
taken from registers' QN pins (the core's in-reset flag, ``state[1]``,
``sfc_done``, ``sfc_ok``), the split D pin of ``sfc_mismatch`` whose old
net carries release 1.3's next state, the new register, three NOR2, an
OA21, a NAND2 and an inverter. The format gained the ``register`` line, and
a gate that drives only the new register takes its signals near its own
spare. The netlist stage applied it to release 1.3's synthesised netlist:

.. code-block:: text

   cells: 41591 in the release's synthesised netlist, 7 added by the change, 41598 in all

``make eco-equiv-netlist`` proved that netlist equal to the patched RTL in
40 s. The first version of the description named two nets like two of its
gates, which the sign-off's netlist reader refused. The stage now refuses
such a name, and the old description was seen to fail it.

Spares, scan and routing
========================

``scripts/spares.py map`` gave every gate and the register a free spare of
its master within 20 um, the farthest 5.4 um away: the flop and six gates
of cluster ``core_25`` and one NOR2 of ``ring_01``, whose cluster had the
third NOR2 that ``core_25`` lacks. The ECO stage moved their inputs off the
tie nets, took ``dont_touch`` off them, and put the flop on core chain 2:

.. code-block:: text

   cells: 7 spares taken by the change
   scan: spare_core_25_flop on chain 2 between u_frame_sync.group$_DFFE_PP_ and u_frame_sync.locked_lane\[3\]$_DFFE_PP_, 17.1 um longer
   route: 17 nets to route, 7 new, 5 whole, 5 with branches

The five nets routed whole lost a pin: three tie nets, the old D net of
``sfc_mismatch`` and the scan link net. All lay on M1 to M5 before. The
five with branches gained pins and kept their wires, among them the core
reset copy ``net1710``, which runs on M6 and M7 and was tapped on its M5
wire.

The routing session read the patched DEF, turned every other net into a
special net with the same shapes, and routed the 17 nets with each held to
M2 to M5:

.. code-block:: text

   route: 49049 nets held with 844396 shapes in 0.8 s
   route: detailed route in 4.4 s, 0 violations, 0 opens or dead ends
   eco_splice: 17 nets spliced, 0 vias added, 49049 held nets unchanged
   check: 0 opens or dead ends, 0 rule violations

Two ways of tapping a net failed before this one (``tools/README.rst``).
With the routing layers alone limited to M2 to M5, the router routed a net
with M6 wiring whole again, so every listed net is now held to M2 to M5 one
by one. The ECO stage, from the spare map to the checked and extracted
layout, takes about 1.5 minutes with the GDS.

.. image:: r13_eco_spares.png
   :alt: the seven taken spares, outlined, and the wiring of the 17 nets

The picture shows the taken spares outlined and the wiring of the 17 nets
on M1 to M5, with every other wire left out.

Mask list
=========

``make mask-list`` compared the two GDS files layer by layer (41 layers,
161 s on 4 threads):

.. code-block:: text

   mask list: 8 of 41 layers changed: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0)

M1 holds 7 more shapes, all on existing pin metal, so its XOR is empty and
its mask stays. Its failing case moves one M7 wire of release 1.3's GDS by
0.1 um and must list M7 alone (``make mask-list-case``).

Timing
======

Setup and hold read as on the base. The new endpoints are far from the
worst:

.. list-table::
   :header-rows: 1

   * - End
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``spare_core_25_flop/D`` (``sfc_run``)
     - +340.2
     - +60.7
   * - ``u_frame_sync.sfc_mismatch/D``
     - +338.0
     - +51.8
   * - ``spare_core_25_flop/SI``, shift
     - 
     - +36.3
   * - ``u_frame_sync.locked_lane[3]/SI``, shift
     - 
     - +24.1

No repair was needed, so no spare buffer was taken. The five worst hold
paths of each mode at FF are release 1.3's (``dsp_data[27]`` into the FIFO
at +11.74 ps).

Equivalence
===========

The routed ECO netlist is proved equal to the netlist stage's output in
20 s (``make eco-equiv-routed``), which is proved equal to the patched RTL.
The failing case, release 1.3's routed netlist against the ECO's
synthesised netlist, ends undecided (exit 2), not with a difference, since
the checker finds no register of the candidate for ``sfc_run``.

The direct proof of the routed netlist against the patched RTL (``make
eco-equiv-direct``) ends undecided after 11 minutes. The checker pairs no
RTL register with ``spare_core_25_flop`` and then relates no registers at
all. With the three resets named, as it suggests, it ran out of its
1,500 s search budget. It stays listed and is not part of ``make
signoff``. The sign-off's ``equiv`` (against the netlist stage's output)
and ``rtl`` (against the patched RTL) both pass.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 78c5453,
with the locked files beside it, an empty ``HOME`` and a new build folder,
took 123 minutes:

.. code-block:: text

   SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  frozen       15 of 15 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  rtl          7 of 7 items passed, 603 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   SIGNOFF PASS dsfec_eco: 30 passed; not applicable: antenna, levels, faults, record

Each ``[frozen]`` item (ports, pins, pin order, outline, clock tree,
placement, base layers, and M6 to M9 and V5 to V8) read 0 changes, and the
goals read 0 cells added, removed, moved and resized and 17 nets rerouted.
The ``rtl`` check notes, as on the base, that 74 compare points in
``u_chien_forney`` rest on random cycles. The project's own scripts passed
on both layouts beside it (``build/signoff/eco_prepare.log``): both
equivalence steps, the scan flush of eight chains from the ECO's list, the
reset check, the targets, the spare check with 7 taken, the floorplan check
(13 of 13), the mask list, the unit benches on the patched copy, the
failing cases of the splice and the mask list, and the views at three
corners. ``make release`` on the same build gave "SIGNOFF PASS dsfec_eco: 31
passed; not applicable: antenna, levels, faults" (``record`` 17 of 17).
``.ci/run`` in a fresh clone of 42c16bd, which differs from 78c5453 only in
``tools/README.rst``, passed with an empty ``HOME`` in 21 minutes.

Before and after
================

.. list-table:: Release 1.3 (r12, commit 4241579) against release 1.4 (this run), sign-off figures unless noted
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup slack at SS
     - +128.0 ps
     - +128.0 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +11.8 ps, +13.3 ps
     - +11.8 ps, +13.3 ps
   * - Static IR drop in sign-off, VDD and VSS
     - 0.78%, 0.90%
     - 0.78%, 0.90%
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 17 (goal at most 17)
   * - Wire length
     - 238,567 um
     - 238,650 um
   * - Spares taken, free
     - 0, 702
     - 7, 695
   * - GDS layers changed
     - 
     - 8 of 41 (M2 to M5, V1 to V4)
   * - Power at TT
     - 48.17 mW
     - 48.17 mW
   * - ECO stage, spare map to extracted layout
     - 
     - about 1.5 minutes

Unchecked
=========

The direct equivalence above is undecided. Antenna rules are not judged
(the kit has none). The routing session's held clock nets lose their
non-default spacing there, so a new wire may run at the normal spacing
beside a clock wire, which the rules allow.
