=====================================================================
r11: release 1.2's synthesised netlist, one description of the change
=====================================================================

Run r10 left the ECO's sign-off open on ``equiv``: its reference was a
whole resynthesis of the patched copy, which builds the Galois-field
products of ``u_chien_forney.omega_value`` from other gates than release
1.1's, and 8 of 4885 registers stayed undecided. In a functional ECO the
netlist that layout is held to is the release's synthesised netlist with
the same change applied (review finding E-5). This run makes it so. The
code is commit 92dd05f; the commits after it change only documents and the
recorded figures.

One description, two stages
===========================

``eco/change.tcl`` now holds the gate change once: three logical signals
(the ring domain's in-reset flag, the core domain's copy of it, and the
core's running flag, each the QN of a reset synchronizer's last stage or its
inverse), the new nets, the register D pins that leave their nets, and the
25 gates with their masters and pin connections. ``flow/eco_change.tcl``
reads it and applies it; two stages call it:

* the netlist stage (``flow/eco_netlist.tcl``, ``make eco-netlist``) on
  release 1.1's synthesised netlist (``build/dsfec/synth/dsfec.v``), where a
  gate takes the first copy of its signal that the walk through buffers and
  inverters finds, since nothing has a place yet. It writes the ECO's
  synthesised netlist to ``build/dsfec_eco/netlist/dsfec.v`` and refuses a
  result with more cells or nets than described, or with any placed cell::

      cells: 41441 in release 1.1's synthesised netlist, 25 added by the change, 41466 in all

* the ECO stage (``flow/eco.tcl``) on release 1.1's routed database, where
  a gate takes the copy whose driver stands closest to the register it
  drives, as in r10.

The layout result is that of r10: 25 gates added, none removed, resized or
moved, 67 nets rerouted, ``[frozen]`` 0 changes, and the ECO's views,
rebuilt in the clean-checkout run below, equal those committed from r10
(the sign-off's ``rebuilt``).

``files.synth`` of the ECO's sign-off configuration is now the netlist
stage's output, and the ``dsfec_eco:equiv:registers`` row is gone from
``tb/pending``, which holds only its ``*`` row. The whole resynthesis stays
in ``build/dsfec_eco/resynth``: ``make eco-compare`` finds the change with
it, and ``make eco-equiv-synth`` proves the routed ECO netlist equal to it.

Equivalence
===========

The sign-off's ``equiv`` now compares the routed ECO netlist with the
netlist stage's output. Both hold release 1.1's logic gates, the routed one
with the buffers and sizes that layout gave it, and the check passes::

    PASS  equiv        6 of 6 items passed
      4885 of 4885 registers' next states proved equal to the synthesised netlist
      59 of 59 outputs, 432 of 432 macro inputs, every register's clock and reset

It ran in 44 s on its own (``signoff run signoff/dsfec_eco.toml --only
equiv``, 48 s wall time, on the clean-checkout build below). It compares
with ``scan_en`` held at 0 and leaves the eight ``scan_out`` bits out, as
for release 1.1; the scan chains are checked by the scan flush.

A new own check, ``make eco-equiv-netlist``, proves the netlist stage's
output equal to the patched RTL with the equivalence checker (registers
not paired one to one, ``scan_en`` held at 0, the eight macros compared at
their pins). It passed in 80 s in the clean-checkout run; ``make
eco-checks`` and so ``make signoff`` run it. It was seen to fail once on a
bad input: with release 1.1's unpatched synthesised netlist in its place (``make eco-equiv-netlist
ECO_NETLIST_UNDER_TEST=build/dsfec/synth/dsfec.v``) it reports a difference
at ``ring_out`` and the 19 changed registers as the points that differ, with
``u_reg_ring.held_thresholds[0]`` and ``u_reg_ring.segment[0]`` named first,
and exits 1.

The project's equivalence checks of release 1.2 are then:

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Result (clean-checkout run)
   * - ``make eco-equiv-netlist``
     - the ECO's synthesised netlist against the patched RTL
     - equivalent
   * - ``equiv-final`` of ``make eco-checks``
     - the routed ECO netlist against the patched RTL
     - equivalent
   * - ``make eco-equiv-synth``
     - the routed ECO netlist against the whole resynthesis
     - equivalent

The counter copy after a core reset
===================================

The interface said that a core reset's cleared counters are copied to the
ring at once. The RTL copies them after the reset ends: with no copy under
way, the request rises at the third ``clk_core`` edge after ``rst_core_n``
rises and the copy lands at the third ring edge after the request, so a
capture up to the fourth ring edge after ``rst_core_n`` rises can still show
the old counts, and one from the fifth shows them cleared. A copy under way
when a short reset (under about 20 ns) starts pushes that to the sixth.
``doc/interface.rst`` and the ``rst_core_n`` row of ``doc/spec.rst`` now say
so; the RTL and the bench are unchanged. The edge counts come from reading
the RTL and from a probe bench of 25 phase offsets in the two-state
simulator, which was run but not committed: cleared from the fifth ring edge
at the latest with no copy under way or with resets of 20 ns and more, and
from the seventh after a four-cycle reset with a copy under way.

Clean-checkout run
==================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of 92dd05f
with the locked files beside it, an empty ``HOME`` and a new build folder
(1 h 55 min). It rebuilt release 1.1, then the ECO and its synthesised
netlist, and ran both sign-offs one after the other, with the ECO's checks
and views built while release 1.1's sign-off ran::

    SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       10 of 10 items passed
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS dsfec_eco: 30 passed; not applicable: antenna, levels, faults, record

Release 1.1's ``lock`` (3 of 3) and ``rebuilt`` (9 of 9) passed in its own
run. Its figures in ``runs/signoff.csv`` came out unchanged. Of the ECO's,
only ``synth_cells`` changed, from 41,583 (the resynthesis) to 41,458 (the
netlist stage's output, counted without the eight macros); the others equal
r10's. The sign-off's ``size`` noted 41,420 of the 84,000 cells planned.

On the same build the project's own checks passed on both layouts. Those of
the ECO::

    unit_back: pass in both simulators
    Verdict: EQUIVALENT (exit 0)        routed ECO netlist against the patched RTL
    Verdict: EQUIVALENT (exit 0)        ECO's synthesised netlist against the patched RTL
    Verdict: EQUIVALENT (exit 0)        routed ECO netlist against the resynthesis
    SCAN PASS: 8 chains flushed
    reset-x-rtl: RESET PASS: 2527 core and 294 ring samples after reset, no control output unknown
    reset-x-netlist: RESET PASS: 2527 core and 294 ring samples after reset, no control output unknown
    target hold_slack_ff +13.11ps >=+10.0ps PASS
    latency: PASS, 9515 codewords in 12 runs, 102 cycles, limit 103
    ir: PASS, VDD 1.04% (phase 0 um), VSS 1.27% (phase 12 um) at SS under the 20 um feed

``make release`` (the release bars of release 1.2) on the same build then
gave::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsfec_eco: 31 passed; not applicable: antenna, levels, faults

Review finding E-5 is answered by this run.

Not checked or left open
========================

* The netlist stage's output is written by the layout tool's netlist writer,
  so its text differs from synthesis's in port order and layout and carries
  no header line from synthesis. The equivalence checks above read it;
  nothing compares its text with synthesis's.
* The sign-off's ``rtl`` check notes that 75 compare points in
  ``u_chien_forney`` rest on random cycles rather than a proof.
* ``sfc_mismatches`` saturation is tested in the register ring's unit bench
  only, and the counters' 24-bit wraps in no bench, as in r10.
* The probe bench behind the counter-copy edge counts is not committed, so
  those counts are not rechecked by any build.
