=====================================================
r10: release 1.2, a functional ECO on release 1.1
=====================================================

Release 1.2 changes two things in the register ring. ``erase_threshold``
now resets to 1, so bytes marked 0 are erasures from reset, and
``sync_losses`` and ``sfc_mismatches`` stop at 255 instead of wrapping. The
block has no spare cells, so the change was made as an all-layer ECO on the
routed release 1.1 database (after its hold repair), with every start cell
locked. The RTL and test changes are patches in ``eco/`` that ``make
eco-src`` applies to a copy under ``build/``. ``rtl/``, ``tb/``, ``tests/``
and ``model/`` stay as released, and ``make`` still rebuilds release 1.1
from them.

Finding the change
==================

The patched copy was synthesised with the release's script (``make
eco-synth``, 41,591 cells). ``make eco-compare`` then compared the next
state of every register, output and macro pin with the release's synthesis,
by random and exhaustive simulation of both netlists. Exactly 19 registers
differ::

    register u_reg_ring.active_thresholds[0]$_DFFE_PP_ differs in 16441 of 32768 random patterns
    register u_reg_ring.held_thresholds[0]$_DFFE_PP_ differs in 16234 of 32768 random patterns
    register u_reg_ring.segment[0]$_DFFE_PP_ differs in 16234 of 32768 random patterns
    register u_reg_ring.sfc_mismatches[0]$_DFFE_PP_ differs in 3476 of 32768 random patterns
    ...
    compare: 19 points differ of 5384 compared

The existing D logic of each ``erase_threshold[0]`` register already loads
0 during its reset, so an OR of the reset into the D pin loads 1 then and
changes nothing else. For the counters, a flop's QN is the inverse of its
bit, so the count is 255 when all eight QN are 0. A NOR of two OR4 gates
detects it, and an AO21 on each D pin forces the bit to 1 at 255 unless the
core is in reset. The reset nets are found by walking the buffer trees from
the reset synchronizers' last stages, and each new gate takes the buffer
nearest to it. The ECO only adds gates, so no start cell is removed.

.. list-table:: Change list
   :header-rows: 1

   * - Change
     - Cells
   * - ``erase_threshold[0]`` of the segment, the held thresholds (ring reset) and the active thresholds (the core's copy of the ring's in-reset flag)
     - 3 ``OR2x2`` added
   * - ``sync_losses`` and ``sfc_mismatches``, each
     - 2 ``OR4x1``, 1 ``NOR2x1``, 8 ``AO21x1`` added
   * - Start cells removed, resized or moved
     - none
   * - Fillers taken out under the new gates
     - 81 (``reports/removed.txt`` of the stage)
   * - Nets routed again
     - 65 with a new or lost pin; the sign-off counts 67, with two
       neighbours that the router moved

Placement and routing
=====================

The first trial stopped in legalisation (``DPL-0036``). The rows are full of
fillers, and with all other cells locked no site was free. The script now
takes out the fillers around each new gate's spot, legalises the new gates
alone, and puts back every filler that no new gate covers, under its old
name. The second trial's database failed the sign-off's ``frozen`` check
before any comparison: its netlist reader refused a gate named like a net
(``eco_sfc_mismatches_full``). The gates now carry their own names
(``_or``, ``_nor``, ``_stop``).

The stage then ran in about three minutes::

    cells: 25 added by the change
    cells: 81 fillers removed under the new cells
    route: 65 nets to route again
    route: 0 violations after detailed routing, 0 opens or dead ends
    hold: worst 13.1 ps after the change, aim 12.0 ps
    setup: slow 85.2 ps at the start, 85.2 ps after the change

No repair was needed. The script's repair round (setup, then hold, with
every cell locked so that only buffers are added) was tried once with the
hold aim raised to 14 ps (``ECO_HOLD_AIM=14``). In its first form the
resizer moved a hold buffer that it upsized (``start cells moved:
hold2677``), so the round now locks every cell before it repairs::

    [INFO RSZ-0032] Inserted 8 hold buffers.
    cells: 8 added and 0 resized by the repair, 24 fillers removed under them
    route: 16 nets to route again
    hold: worst 14.2 ps after the repair, aim 14.0 ps

The new paths have at least 67.7 ps of hold at FF
(``sync_losses[2]`` into its own counter) and 517.9 ps of setup at SS (the
core's copy of the ring's in-reset flag into ``active_thresholds[0]``).

.. image:: r10_eco_cells.png
   :alt: the 25 new gates, outlined, in the north-west of the core

The picture (``make eco-picture``) outlines the new gates among the cells,
with the routing hidden.

Results
=======

The figures are those of the ECO's sign-off in the clean-checkout run below,
which equal those of the working tree's ECO build, with release 1.1's from
r09.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r09)
     - Release 1.2
   * - ``[frozen]``: ports, pins, pin order, outline, clock tree, placement, M8, M9, V7, V8
     - n/a
     - 0 changes each
   * - Cells added, removed, resized, moved; nets rerouted
     - n/a
     - 25, 0, 0, 0; 67
   * - Setup slack at SS (func)
     - +91.1 ps
     - +91.1 ps
   * - Hold slack at FF (func, shift)
     - +12.5 ps, +12.5 ps
     - +12.5 ps, +12.5 ps
   * - Router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - DRC markers in stock rules (not judged)
     - 18,260 in 16 rules
     - 18,260
   * - LVS
     - pass
     - pass
   * - Power (TT, workload)
     - 48.0 mW
     - 48.0 mW (47.97)
   * - IR drop, sign-off (TT, pins held)
     - 0.94%
     - 0.94% (6.55 mV)
   * - IR drop, report (SS, 20 um feed, worst phase), VDD and VSS
     - 1.04%, 1.27%
     - 1.04%, 1.27%
   * - Placed cells, cell area
     - 43,879, 6,154 um2
     - 43,904, 6,156 um2

The five worst hold paths at FF are the same scan hops and DSP inputs before
and after the change, within 0.1 ps (``make hold-paths``, ``make
eco-hold-paths``)::

    func   13.11  u_chien_forney.omega_term[1][4] -> u_syndrome.syndrome_value[2][1]/SI
    func   13.15  dsp_data[27] -> u_in_fifo.in_data[27]/D   (13.22 before)
    func   13.19  dsp_data[28] -> u_in_fifo.in_data[28]/D   (13.26 before)
    func   13.22  dsp_data[29] -> u_in_fifo.in_data[29]/D   (13.29 before)
    func   13.29  u_chien_forney.omega_term[2][4] -> u_syndrome.syndrome_value[4][1]/SI
    shift  13.11  u_chien_forney.omega_term[1][4] -> u_syndrome.syndrome_value[2][1]/SI
    shift  13.29  u_chien_forney.omega_term[2][4] -> u_syndrome.syndrome_value[4][1]/SI
    shift  13.44  u_delay_line.rd_addr[2] -> u_chien_forney.cf_error[15]/SI
    shift  13.95  u_out_stage.fs_data[27] -> u_chien_forney.odd_inverse[3][7]/SI
    shift  14.00  u_out_stage.fs_data[28] -> u_chien_forney.odd_inverse[1][1]/SI

The patched bench passes its twelve runs in 21.5 s of simulation (the
sign-off's ``rtl_simulation_s``), and its mutants score
30 of 30 and 19 of 20 (the survivor is release 1.1's mutant 101). Gate
simulation of the ECO netlist passes 24 of 24 items, coverage passes.

Equivalence
===========

The project's own equivalence check proves the ECO netlist equal to the patched RTL (``make
eco-checks``, equivalence checker, about a minute) and equal to the whole
resynthesis of the patched copy (``make eco-equiv-synth``). The latter was
seen to fail once on a bad input: against the release's synthesis it
reports a difference at ``ring_out``.

The sign-off's ``equiv`` compares the ECO netlist with the resynthesis and
leaves 8 of 4885 registers undecided::

    ERROR equiv  5 of 6 items passed
      error registers: 8 of 4885 registers' next states are undecided:
      u_chien_forney.omega_value[1][3], u_chien_forney.omega_value[1][6], ...

These are Galois-field products of about 900 gates each. The ECO netlist
keeps release 1.1's gates there, and the resynthesis built the same RTL from
other gates (897 against 910 cells in the cone of ``omega_value[1][3]``),
so the two must be proved equal by search, and the check's solver stops at
a fixed 50,000 conflicts. A run with ``patience = 4`` left the same 8. The
sign-off's ``rtl`` check (ECO netlist against the patched RTL) passes. The
item stands in the pending list as a fault of the tool, so the ECO's
sign-off is open rather than passed, and its release bars cannot pass.

The reference, not the tool, was at fault (review finding E-5): in a
functional ECO the sign-off's synthesised netlist is the release's with the
same change applied. Run r11 makes it so, and the pending row is withdrawn.

Clean-checkout run
==================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of 0032352
with the locked files beside it, an empty ``HOME`` and a new build folder.
It rebuilt release 1.1 (its routed DEF equal to the working tree's, byte for
byte), then the ECO, and ran both sign-offs one after the other, with the
ECO's checks and views built while release 1.1's sign-off ran. Release 1.1's
figures in ``runs/signoff.csv`` came out unchanged, and the ECO's figures
equal those in the table above::

    SIGNOFF PASS dsfec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  frozen       10 of 10 items passed
    PASS  rebuilt      9 of 9 items passed
    OPEN  equiv        5 of 6 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF OPEN dsfec_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

On the same build the project's own checks of the ECO passed::

    unit_back: pass in both simulators
    Verdict: EQUIVALENT (exit 0)        ECO netlist against the patched RTL
    Verdict: EQUIVALENT (exit 0)        ECO netlist against the resynthesis
    SCAN PASS: 8 chains flushed
    reset-x-rtl: RESET PASS: 2527 core and 294 ring samples after reset, no control output unknown
    reset-x-netlist: RESET PASS: 2527 core and 294 ring samples after reset, no control output unknown
    target hold_slack_ff +13.11ps >=+10.0ps PASS
    latency: PASS, 9515 codewords in 12 runs, 102 cycles, limit 103

``make release`` (the release bars of release 1.2) on the same build then
failed on that item alone, since the bars admit no open item::

    PASS  record       17 of 17 items passed
    SIGNOFF FAIL dsfec_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Its ``rtl`` check noted that 75 of 15,146 compare points, all in
``u_chien_forney``, rest on 20,000 random cycles rather than a proof.

Not checked or left open
========================

* The sign-off's ``equiv`` of the ECO (above).
* ``sfc_mismatches`` saturation is tested in the register ring's unit bench
  only, since the top-level bench cannot reach 255 frames.
* The counters' 24-bit wraps (``codewords``, ``corrected_bytes``) are not
  exercised in any bench, as in release 1.1.
* A make rule once rebuilt the ECO stage on its own output: the stage's
  start was named through ``FINAL_DIR``, which the ECO's rules point at
  the ECO. The start is now named by its own folder.
