=============
Design review
=============

The plan was reviewed before design work started, by readers who had only
the requirements and the plan. Each row is a failing case that they could
show, the fix that the specification now carries, and the bench run or flow
run that covers it. Runs are named as the testbench's plusargs
(``+test=NAME``). A second review of the plan added R2-1 to R2-3. A
reading of the design after its first sign-off added F-1 to F-9, a reading
of the plan for release 1.1 (the new power grid) added G-1 to G-5, and a
reading of the plan for release 1.2 (the ECO) added E-1 to E-4, and run
r10 added E-5. For E-1 to E-5 the bench runs are those of the patched bench,
and the files and make targets they name are those of commit 92dd05f.
The minor points of that reading are taken up without a row: the interface
and specification describe release 1.2, the frozen layers are only M8, M9 and their vias since signals
use the layers below, and the bound on rerouted nets comes from a trial.
A reading of the plan for release 1.3 (the next base, with spare cells)
added H-1 and H-2. Its minor points are taken up without a row: the ring
pins move before the port buffers are placed, so the 5 um check reads the
final pin places; releases 1.0 to 1.2 build from their commits, and the
README says that their ``lock`` check fails against today's bench; the
spare set is measured by a trial mapping of release 1.2's change, not by
distance alone.
A reading of the plan for release 1.4 (the metal-only ECO) added S-1 to
S-4. For them the bench runs are those of the patched bench. Its minor
points are taken up without a row: the taken spares lose ``dont_touch``
and any repair would use free spare buffers (none was needed); the
description format and the mapper learned a new register and gates that
drive it, and release 1.2's trial mapping still maps 25 of 25 gates; the
patched specification says when runs longer than one frame can occur.
A reading of the plan for release 1.5 (the next base with its power
recovered) added P-1 to P-5. Its minor points are taken up without a row:
no higher threshold flavour is used, since the logic leaks about 0.01 mW,
and no new gate's group has a synchronous reset (the FIFO entries, the
superframe structure and counter, the held counter word and the solver's
theta registers have none), so no enable needed one.
A reading of the plan for release 1.6 (the 1010.88 MHz grade), with small
cycle models of the burst rule, added V-1 to V-3. Its minor points are
taken up without a row: the least start level that never runs dry is 15 at
1010.88 MHz (the cycle count finds that the synchronizer's spread does not
raise it), and the specification states the margin rule on top of it;
release 1.5's logic-power goal leaves the sign-off configuration with its
reason, and ``power_mw`` is held to 35.0 mW; the reserve-load floor of the
grade and its IR figures belong to the grade's layout, which is the next
step. The grade's layout (run r16) added V-4 to V-6, found by reading the
record of the first step and the reports of the routed block. Two faults of
the FIFO's reset handling, seen at the ports in simulations of short core
resets after release 1.6, added V-7 and V-8, and a reading of the ring
toggles for the same pattern added V-9 (release 1.7, run r17). A second
core reset close behind a first, seen at the ports after release 1.7, added
V-10 (release 1.8, run r18). A one-line change of HUNT's read decision that
passed every test in CI, seen at the ports after release 1.8, added V-11
(a bench only; no RTL change).
The result column gives the state at the commit that last changed this
table; every bench run named there passes in the sign-off's runner at that
commit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 14 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - The shortened codeword keeps a 62-cycle slot. During it 56.4 words
       arrive and 46 leave, so a 16-entry FIFO overflows at every frame
       boundary and sync is lost in every frame.
     - serious
     - 32 entries with 6-bit Gray pointers; the peak level is derived in the
       specification (Input FIFO and read bursts).
     - ``workload``, ``slow_word``
     - pass
   * - DR-2
     - At a nonzero offset codeword k ends in a raw word that also holds the
       start of codeword k + 1. Removing it with k's burst makes k + 1
       misaligned or late by several cycles, and the latency varies.
     - serious
     - Each burst removes 62 words and reads a 63rd without removing it; the
       next burst removes that word in its cycle 0.
     - ``offsets``, ``workload``
     - pass
   * - DR-3
     - With f = 16 and e = 8 the errata locator has degree 24. In a
       49-element array the evaluator and locator overlap and both are wrong
       (also f = 2, e = 15).
     - serious
     - 57 elements seeded at x^56; evaluator from elements 0 to 23, locator
       from 24 to 48; the Chien lanes take 25 and 24 coefficients.
     - ``boundary``, reference model cross-check
     - pass
   * - DR-4
     - A core reset alone clears the request-seen flop while the ring's
       toggle stays, so after an even number of updates the core runs with
       defaults. A ring reset alone after an odd number of captures shows a
       false acknowledge.
     - serious
     - Toggles reset only while both domains are in reset; after its own
       reset each side's seen flop takes the synchronized toggle of the
       other. The core reloads the held thresholds after its reset and uses
       defaults while the ring is in reset.
     - ``core_reset``, ``ring_reset``
     - pass
   * - DR-5
     - ``ring_capture`` toggled a request into the core and the answer came
       two or three ring edges later, so a master shifting from the next edge
       read stale bits and the late load overwrote passing bits.
     - serious
     - The ring domain keeps a copy of the counters, refreshed once per
       codeword; a capture loads the segment from it in the capture cycle.
     - ``ring``
     - pass
   * - DR-6
     - A 17-error pattern in the shortened codeword at distance 16 from a
       full-length codeword whose locator has a root among the 88 absent
       positions. A search over 248 positions finds 16 roots and passes it.
     - minor
     - The search covers only the codeword's own positions and counts roots
       there.
     - ``dr6``, reference model cross-check
     - pass
   * - DR-7
     - ``dsp_valid`` falls in mid-burst or a word reset empties the FIFO; the
       read side reads stale entries, and a reset pointer jump is seen as a
       false level.
     - minor
     - Never read past the synchronized write pointer; finish the codeword
       with zero words as uncorrectable and return to HUNT; the write
       pointer resets only in word reset while the core blocks writes, and
       the read side copies it while it discards (V-7, V-8).
     - ``valid_drop``, ``word_reset``
     - pass
   * - DR-8
     - Starting a burst at 8 seen words leaves the 63rd read about 0.5 ns
       ahead of its write becoming visible.
     - minor
     - Bursts start at 9 seen words.
     - ``slow_word``
     - pass
   * - DR-9
     - The memory section read codeword k in cycles 100 to 161 while the
       schedule issued the first read in cycle 101.
     - minor
     - Reads are issued at edges 101 to 154; macro access, read mux and
       correction fit one cycle.
     - read-path timing in the signed-off layout; fixed latency in every
       bench run
     - pass
   * - R2-1
     - In SYNC, one bit error in the uncoded superframe counter gives a
       wrong descrambler preset, and all 1,568 codewords of the frame become
       uncorrectable.
     - serious
     - The descrambler is preset from a local superframe counter that
       increments every frame; the line's counter is loaded only at
       acquisition, after its check bits pass.
     - ``sync``
     - pass
   * - R2-2
     - At a nonzero offset a codeword byte takes bits from two received
       bytes with different marks. With 11 separated weak and wrong bytes
       at offset 4, marks shifted by whole bytes give 2 x 11 + 11 = 33
       (uncorrectable), while the lower-of-the-two rule gives 22
       candidates, 16 erasures and 6 errors, 2 x 6 + 16 = 28.
     - minor
     - None needed: the specification's lower-of-the-two rule already
       settles it, for the look-ahead byte shared with the next codeword
       too. The run shows the two readings apart.
     - ``erasures`` (status 0x4D0 on that codeword, 0x001 on both
       codewords beside a weak look-ahead byte)
     - pass
   * - R2-3
     - A core reset falls between ``ring_update`` and the core taking the
       thresholds, and a second update follows at the next ring edge. If the
       reset cleared the request's seen flop, the core would miss or invent
       an update, depending on the toggle's polarity.
     - minor
     - None needed in the RTL: a core reset leaves the active thresholds and
       the seen flop alone, and the core takes an update within four core
       cycles, long before the next ring edge. The specification now says
       so, for both polarities.
     - ``core_reset`` (after an odd and an even number of updates)
     - pass
   * - F-1
     - A word reset early in a burst, followed at once by a PSync, made
       codeword 0 wait behind the aborted codeword's 62-cycle slot, and the
       bench's model of the FIFO reached all 32 entries.
     - serious
     - A codeword whose burst runs dry is dropped at once, with no words or
       status, and its slot and delay-line slot are given back.
     - ``word_reset`` (word reset in word 2 of a burst, PSync right after
       it; the FIFO may never reach 32 in any run), unit bench
       ``RESET_QUICK``
     - pass
   * - F-2
     - The core reset ends while ``clk_word`` is stopped, and only
       ``rst_word_n`` is pulsed when the recovered clock starts. The FIFO
       pointers and the handshake toggles then never reset.
     - serious
     - The specification makes the power-up rule a requirement on the SoC:
       the core and word resets stay low until ``clk_word`` has run 40 ns.
       It states what the block does if the rule is broken.
     - ``word_reset`` (clock stopped for 2 us, then the rule kept);
       ``make bench-power-broken`` (rule broken, two-state, recovers)
     - pass
   * - F-3
     - The delay line's assertions fire from a random start, because
       ``rst !== 1'b0`` lets them run before the reset synchronizer has
       delivered a reset.
     - minor
     - They start at the edge after the first reset edge.
     - ``make unit-delay-checks`` (quiet from random starts, each assertion
       tripped by its own bad input)
     - pass
   * - F-4
     - A mutant that adds macro reads that no output uses survived.
     - minor
     - The specification gives each macro's chip-enable schedule, and the
       bench checks every macro in every cycle against it.
     - every bench run; the mutants check
     - pass
   * - F-5
     - CI did not run the coverage check after the RTL freeze.
     - minor
     - CI's sign-off run includes ``coverage``.
     - ``.ci/run``
     - pass
   * - F-6
     - ``scan_en`` was held by case analysis in both modes, so its tree to
       about 4,900 pins and the switch from shift to capture were never
       timed. Timed, the old tree missed hold by 11 ps at FF.
     - serious
     - ``scan_en`` is timed in ``shift`` under the 5 ns scan budget, with a
       buffer tree built at global placement.
     - the sign-off's slack check in ``shift``; the flow's scan-enable report
     - pass
   * - F-7
     - The chains held 556 flops on each of six core chains and 1,349 on the
       word chain, so shift time followed the word chain.
     - minor
     - Five core, two word and one ring chain, the longest 675 flops.
     - ``make scan-flush``, ``make check-floorplan``
     - pass
   * - F-8
     - ``clk_core`` entered at the south-west corner, far from the centre
       of its sinks (insertion 206 ps, skew 25 ps).
     - minor
     - ``clk_core`` enters the south edge at the centre of its sinks.
     - run record r08
     - pass
   * - F-9
     - The run record of the signed-off layout gave no paths, and the
       README's picture did not show the macros.
     - minor
     - The closing run's record gives the five worst setup and hold paths;
       the picture outlines the macros and the M7 stripes.
     - run record r08, README
     - pass
   * - G-1
     - The IR report put a feed point at both ends of every M9 pin and
       spread the rest evenly, so a 20 um feed gave points 17.5 um apart. A
       top-level Pad mesh can cross the block at any phase and leave a stub
       of up to 20 um fed from one side, with about five times the drop of
       the modelled span.
     - serious
     - The IR report takes the top's 20 um feed at every phase in 2 um steps
       and judges the worst against the block's 2.0% share. Each trial grid
       was judged first by a quick IR case on the clock-tree database.
     - IR report in ``views/``, run record r09
     - pass (VDD 1.04%, VSS 1.27%)
   * - G-2
     - Over the logic an M8 strap of one net across the rows covers the
       other net's rail stacks. A 2 um M9 strap widens every stack below it
       and would take about 750 of the block's M7 tracks.
     - serious
     - M8 straps of 0.36 um lie on rails of their own net. Rail stacks keep
       two cut columns under any M9 width. Each trial grid had a budget of
       global-routing resource on M2 to M7 against release 1.0, and the M7
       stripes keep 792 of 2,271 tracks.
     - run record r09 (trial table), ``make check-floorplan``, the LEF check
     - pass
   * - G-3
     - The sign-off reads 13.9 mV at TT with 35.4 mW of macros, the IR
       report 14.3 mV at SS with 16 mW. Calling the sign-off the more
       pessimistic would let the top budget against the lower figure.
     - moderate
     - Both figures are given with their corner, macro power and source of
       resistance, and the top's share is budgeted against the report at SS.
     - README, integration notes (Power); for release 1.3 the IR report
       matches a case computed by hand (one strap, one current, one feed)
       within 1% and misses it with M9's resistance doubled, so it stays
       the budget figure and the gap is listed, not explained
     - ``make ir-hand``, ``make ir-hand-doubled``; closed as listed (r12)
   * - G-4
     - Hold was repaired at global route with a 15 ps aim, and extraction
       then took 1 to 13 ps with no repair after it, which left +2.4 ps in
       ``shift``.
     - moderate
     - A hold repair stage on the routed block's extracted parasitics, with a
       12 ps aim, and a +10 ps floor in the target check.
     - ``make targets`` (hold at FF in both modes), run record r09
     - pass
   * - G-5
     - The latency and IR reports printed the HEAD commit, and the IR report
       added a section only when a sign-off report existed, so a committed
       copy could not equal its rebuild.
     - minor
     - The reports leave out the commit, build paths and that section. The
       views are committed before the clean-checkout run that records the
       release.
     - the sign-off's ``rebuilt`` check
     - pass
   * - E-1
     - ``sfc_mismatches`` rises at most once a frame, so 256 of them take
       about 27 M core cycles, far beyond the top-level bench's 40 s for
       all twelve runs, and the bench cannot reach the counters otherwise.
     - moderate
     - Both counters saturate in the register ring's unit bench (254 to 255
       with an event and a counter copy in the same cycle, an event at 255,
       a core reset at 255). The top-level bench takes ``sync_losses`` past
       255 in the ``sync`` run, and ``sfc_mismatches`` is tested at unit
       level only.
     - ``make eco-unit``, ``sync``
     - pass
   * - E-2
     - The four-state reset bench expects ``ring_out`` 0 after a ring
       reset, and the back-end unit bench holds the old defaults and wraps
       both counters, so both fail on the patched RTL.
     - serious
     - Every bench and the model that holds a default or the wrap has a
       patch in ``eco/``. The ECO's checks run them on the patched copy and
       on the ECO netlist.
     - ``make eco-checks``, the ECO's sign-off ``bench`` and ``gatesim``
     - pass
   * - E-3
     - Copying the new next-state cones leaves dead gates to sweep, and the
       hold repair leaves resized cells free in legalisation, so the
       ``[frozen]`` placement check would fail on removed or moved start
       cells.
     - serious
     - The ECO only adds gates: an OR of the ring reset into each
       ``erase_threshold[0]`` register and a hold at 255 on each counter
       bit, placed with every start cell locked. Its goals bound cells
       moved and removed at 0. The fillers taken out under the new gates
       are listed in the stage's reports and are not start cells for the
       check.
     - the ECO's sign-off ``frozen`` and ``goals``
     - pass
   * - E-4
     - The release's ``rebuilt`` entries compare ``views/`` with views of
       the release 1.1 layout, so views of the ECO layout in ``views/``
       fail the release's check, and the release's fail the ECO's.
     - moderate
     - Each configuration compares its own views. The ECO's are built from
       its database and the patched copy and committed in ``views/eco/``,
       which is the set handed off.
     - ``rebuilt`` in both sign-off configurations
     - pass
   * - E-5
     - With ``files.synth`` a whole resynthesis of the patched copy, the
       sign-off's ``equiv`` compares the routed ECO netlist, which keeps
       release 1.1's gates, with a second synthesis that built the
       Galois-field products of ``u_chien_forney.omega_value`` from other
       gates. 8 of 4885 registers stay undecided at the check's conflict
       limit, so the ECO's sign-off is open and its release bars fail.
     - serious
     - The ECO's synthesised netlist is release 1.1's with the same change
       applied. One description of the change (``eco/change.tcl``) is
       applied by the netlist stage to the synthesised netlist and by the
       ECO stage to the routed database. The whole resynthesis stays as
       what finds the change and as the project's own equivalence run
       against the routed ECO netlist.
     - the ECO's sign-off ``equiv``, ``make eco-equiv-netlist``, run r11
     - pass (r11)
   * - H-1
     - A spare scan flop with its clock pin on a tie-low net stops the scan
       stage's clock tracing, and created later it is an unclocked register
       to the constrained-endpoint check of every stage and a scan flop on
       no chain to the floorplan check, so ``make place`` and CI stop.
     - serious
     - Spares are created at global placement after the chains are
       stitched and before the clock trees. Each spare flop takes its
       domain's clock and is a tree sink, with D, scan input and scan
       enable tied, on no chain. The flow's checks and the chain checks
       leave ``spare_*`` out by name and check the tie nets and clocks
       instead.
     - every layout stage's checks, ``make spares-check`` and its failing
       cases, ``make check-floorplan``, run r12
     - pass (r12)
   * - H-2
     - The kept M8 mesh has 0.36 um straps 0.45 and 0.99 um apart and the
       macros' M8 straps 0.92 um apart, under the 1 um that the kit deck's
       M8.S.8 asks beside an M8 edge of 1 um or more, so the plan's row to
       meet it could not hold while the mesh stays.
     - moderate
     - The row is dropped and the mesh stays. The integration notes and
       README give the straps' own gaps against the rule with the deck's
       marker counts by rule from run r12. A new M8 pattern is a later job.
     - integration notes (Power), README, run r12
     - listed (r12)
   * - S-1
     - The ECO's routing step runs the constrained-endpoint check, whose
       spare check wants every input of a ``spare_*`` cell on its
       cluster's tie net, so the taken spares stop the stage, fail the
       spare check and show as a spare flop on a chain; the endpoint check
       leaves every ``spare_*`` pin out, so the new register is the one
       register it never sees.
     - serious
     - The ECO stage writes the list of spares taken, and the spare,
       endpoint, floorplan and chain checks read it: a taken spare is
       judged as an ordinary cell, the rest keep the tie and open-output
       rules, a connected spare off the list fails. With no list the base's
       checks are unchanged.
     - ``make spares-check-cases`` (15 failing cases, among them a
       connected spare off the list), ``make spares-chain-cases``, the
       ECO's ``eco-checks``, run r13
     - pass (r13)
   * - S-2
     - The ECO's scan flush takes the chain list of release 1.3's stitching
       and expects 667 flops where the chain with the new flop holds 668;
       on the chain of 668 the chains would stand two apart.
     - serious
     - The ECO writes its own chain list with the flop in place, on core
       chain 2 (667 flops before), and its make passes that list to the
       flush and the chain checks.
     - ``make eco-checks`` (scan flush of eight chains, chain check against
       the list), run r13
     - pass (r13)
   * - S-3
     - Rerouting every touched net whole climbs to M7, where the clock
       trunks and long nets run, and the router moves neighbours, so the
       ``scan_en`` leaf that gains the flop's enable, or a net with M6
       wiring, changes the frozen layers.
     - serious
     - Only the new connections are routed, on M2 to M5, in a session of
       their own where every other net is held as special wiring; nets
       that gain pins keep their wires and gain branches, and the wiring
       is spliced into the patched layout. A net that loses a pin is
       routed whole and must lie below M6 already. The bound on nets
       rerouted is the first trial's 17.
     - ``[frozen]`` (M6 to M9, V5 to V8, base layers), goal
       ``nets_rerouted``, the splice check and its 9 failing cases, the
       mask list and its M7 case, run r13
     - pass (r13)
   * - S-4
     - The five cases need about twelve frames after the first lock, about
       1.3 M core cycles, where the top-level bench already holds its
       twelve runs and most of its 40 s; 255 runs would need about 510
       frames.
     - moderate
     - The five cases go in the front end's unit bench, which builds whole
       frames; four of them fail on release 1.3's RTL, and the isolated
       frame counts one under both rules. The top-level bench adds no run:
       two consecutive frames of the workload run now differ and form a run of
       two, which release 1.4 counts once and release 1.3 twice.
       Saturation stays in the back end's unit bench.
     - ``make eco-unit`` (``unit-front``, ``unit-front-runs-old``), the
       patched ``workload`` run, run r13
     - pass (r13)
   * - P-1
     - A clock gate fixed at ``ICGx1`` cannot drive a macro's 25 fF clock
       pin (about 370 ps of slew at SS). Behind the strong buffer it still
       adds a stage to the macro's latency, and the clock tree stage hangs
       each macro beside the nearest leaf of its old net, which a gated net
       no longer has.
     - serious
     - Each macro's gate (``macro_clock_gate``, an LVT ``ICGx1``) stands at
       the input of the macro's own ``BUFx16f``. The clock tree stage takes
       the gate's clock input off the tree, hangs the gate one level above
       the nearest leaf buffer and puts the buffer behind it beside the
       pin. The stage reports each macro's latency against the registers
       at its pins.
     - ``sram_latency.rpt`` of the routed block (within 9.4 ps at SS and
       7.5 ps at FF, slew at most 22.8 ps at SS), sign-off ``slack`` and
       ``clocks``, run r14
     - pass (r14)
   * - P-2
     - Gated to its accesses the macros' clock power falls from 18.4 to
       about 3.9 mW, so the planned 38.5 mW goal is met with no logic
       measure, the 16 mW IR allowance is not dissipated, and the memory
       model counts only enabled accesses, so no bench sees a gate that
       opens too often.
     - serious
     - Goals on the logic power (at most 90% of release 1.4's 12.715 mW)
       and on ``power_mw`` (at most 34.0 mW); an own count of each macro's
       clock-pin edges against its enabled cycles in the workload, seen
       failing with one enable tied high; the IR allowance and the energy
       per edge on lines of their own in the power report; the top's
       budget in the integration notes.
     - sign-off ``goals``, ``make macro-edges`` and ``macro-edges-case``,
       power report, run r14
     - pass (r14)
   * - P-3
     - A later metal ECO adds about 4 fF to a register output or D net; a
       downsized x1 driver slows 26 to 29 ps under it at SS, so a path left
       at +30 ps ends below 0, and the ECO may not resize.
     - serious
     - Setup repair and power recovery on the global routes run with 4 fF
       on every register and macro output and D net (late side only), at a
       45 ps aim. An own check times the routed block at SS with the load
       added at each driver of the extracted wires and holds +30 ps. On
       release 1.3's layout it reads -69.6 ps, most of it behind full-adder
       sum outputs.
     - ``make reserve-timing`` and ``reserve-case``, sign-off ``slack``,
       run r14
     - pass (r14)
   * - P-4
     - From a clean checkout ``make signoff`` builds the views before the
       sign-off runs, and each run empties its folder, so a breakdown would
       come from no table or another build's.
     - moderate
     - ``make signoff`` runs the power check alone into
       ``build/signoff/power`` before the views, builds the report from it,
       and after the full run holds the report's total to that run's
       ``power_mw``; the breakdown script holds each group and the total to
       the sign-off's figures and fails five broken cases.
     - ``make power-report``, ``power-agree``, ``power-cases``, run r14
     - pass (r14)
   * - P-5
     - The global placement stage centres ``clk_core`` and the ring pins on
       their sinks, so any new placement moves them, and the LEF check only
       compares the LEF with the same build's DEF.
     - serious
     - Every pin is placed from release 1.3's pin list with the centring
       off, and the floorplan stops on a pin that lands elsewhere; an own
       check compares the LEF's outline, pins and M7 obstructions with
       release 1.3's, and fails on a moved pin.
     - ``make check-abstract`` (views), ``check-abstract-def`` (placed),
       ``abstract-cases``, ``abstract-floorplan-case``, run r14
     - pass (r14)
   * - V-1
     - At 1.3 core cycles per word codeword bursts start 80.6 cycles apart,
       so codeword k + 2 starts in cycle 161 or 162 and k's status acts 2
       or 3 cycles after that, at almost every codeword. The specification
       leaves that case open and the testbench fails on it.
     - serious
     - The faster grade takes the status into the sync rules 4 cycles
       later (cycle 168), by a grade parameter; the nearest state change is
       then 5 cycles from a burst start, 16 at 855.36 MHz. A cycle count over
       whole frames at 16 phases and the slow word clock shows it and fails
       with the old timing.
     - ``make cycle-count`` and ``cycle-count-cases``, every bench run at
       both grades, ``make bench-grade-cases``, run r15
     - pass (r15)
   * - V-2
     - The testbench's read model is cycle-exact at a burst level of 9 and
       cannot pass at the new clock, and a patched copy would sign off on a
       bench outside the lock; the bench already has its twelve runs.
     - serious
     - Two steps. In this one only the limits and the bench's cases are
       locked, and the testbench learns the grade from its clock period
       with the same checks; the grade's cases go into the existing runs.
       The 855.36 MHz grade of the new source is proved equal to release
       1.5's RTL, and the same proof does not pass on the faster grade. The
       testbench is locked again before the grade's timing work.
     - sign-off ``bench`` on ``design.json`` and ``design_855.json``, ``make
       equiv-grade`` and ``equiv-grade-case``, run r15
     - pass (r15)
   * - V-3
     - The plan quoted the delay from the FIFO's output, while ranging sees
       the delay from the DSP's word, which holds the FIFO's wait and grows
       with the burst level.
     - moderate
     - The testbench measures the delay from ``dsp_data`` to ``fs_data`` on
       every codeword and prints its least and greatest value; the
       specification and the integration notes give it for each grade
       beside the latency in cycles.
     - ``FIGURE pin_delay_min_ns`` and ``pin_delay_max_ns`` of every bench
       run, ``make cycle-count``, run r15
     - pass (r15)
   * - V-4
     - The locked bench passes copies of the faster grade's RTL with status
       delays of 5 to 7, since ``fs_sync`` may follow a state change by up
       to three cycles, so nothing pins the cycle in which a codeword's
       status acts on delineation.
     - moderate
     - A bench of the project's own runs the whole block in each grade and
       times every state change that a status causes from its codeword's
       cycle 0 (164 and 142 at 855.36 MHz, 168 and 146 at 1010.88 MHz). It
       fails on copies with status delays 3 and 5.
     - ``make status-timing`` and ``status-timing-cases`` (CI and ``make
       signoff``), run r16
     - pass (r16)
   * - V-5
     - The power split took only the Liberty of the flavours that synthesis
       uses, so a cell that the repair steps swap to SLVT would have stopped
       it as a cell without Liberty.
     - minor
     - The split reads the RVT, LVT and SLVT files, and a case with one
       solver cell on its SLVT master counts it in the solver.
     - ``make power-cases`` (case ``slvt_swap``), run r16
     - pass (r16)
   * - V-6
     - The specification's 2 mW a macro for IR analysis holds at one
       access per cycle at 855.36 MHz, and the IR report took it as it
       stands at the faster clock.
     - moderate
     - The IR report scales the figure with the core clock from the design
       file, 2.364 mW a macro at 1010.88 MHz, and names it in its load
       line; the sign-off's own drop check keeps the locked 2 mW.
     - ``make ir-report`` (``views/dsfec_ir.rst``), run r16
     - pass (r16)
   * - V-7
     - A word sampled while a core reset of three or four cycles is on is
       written before the write side hears of the reset, and its pointer
       reaches the core after the core has stopped discarding, so
       delineation reads it after the reset. A PSync spliced from such a
       word and the next one was acquired.
     - serious
     - A core reset raises a hold to the write side, which blocks writes
       and acknowledges; the core keeps discarding until the hold and its
       release are acknowledged. Writes resume at the third ``clk_word`` edge after
       the core's release for resets of six cycles or more, later for
       shorter ones (interface).
     - ``make unit-fifo-reset`` (case 1, 48 phases, 3 to 20 cycles, both
       grades) and ``unit-fifo-reset-before`` (fails on the FIFO before the
       mend), run r17
     - pass (r17)
   * - V-8
     - A short core reset at the end of a word reset resets the write
       pointer at the word reset's last edge, and the jumped pointer reaches
       the core at the edge at which its word-reset flag falls, so the read
       side stops following one edge early. Stale entries are read, words
       are read twice and one is dropped, and codeword 0 leaves late.
     - serious
     - The write pointer resets only while the write side is blocked by
       the core, and the core's hold and acknowledge cover the reset; a
       hold is acknowledged only outside a word reset, so the core waits for
       the word reset to end.
     - ``make unit-fifo-reset`` (case 2, core resets of 3 to 5 cycles ending
       0.3 to 3 ns before the word reset, 48 phases, both grades) and
       ``unit-fifo-reset-before``, run r17
     - pass (r17)
   * - V-9
     - The handshake toggles reset only while both domains are in reset,
       but each seen flop followed only during its own side's reset. A core
       reset that begins after a ring reset's first edge, while the core
       still hears the ring in reset, resets the counter-copy request after
       the ring has stopped following, and the ring copies the counts from
       before the core reset. The threshold toggle can reset at the ring
       reset's last edge and reach the core as its in-reset flag falls, and
       the core then takes it as a request (of the defaults it already
       holds).
     - serious
     - The ring's counter-copy seen flop follows for three ring edges after
       its reset and the core sends no copy request until it hears that the
       first of them has passed; the core's threshold seen flop follows for
       two core cycles after the ring's in-reset flag falls. The copy after
       a ring reset lands one ring edge later.
     - ``make unit-count-copy`` (count and threshold toggle cases, the
       threshold case also with the two synchronizers resolving one edge
       apart) and ``unit-count-copy-before`` (fails on the ring before the
       mend), run r17
     - pass (r17)
   * - V-10
     - A three-cycle core reset that begins and ends while the core waits
       for the last acknowledge to fall raises no hold. The write side has
       a gap between the end of the old hold and the new reset's in-reset
       flag, writes a word sampled during the new reset, and that word
       reaches the core after it has stopped discarding. Delineation locked
       on a PSync spliced from such a word and the frame's second word.
     - serious
     - The holds are numbered by a 2-bit step that the write side sends
       back, so every core reset raises a hold of its own at once, also
       while the last hold or release is on its way. The write side
       acknowledges a new reset's hold as soon as its in-reset flag rises
       (the interface gives the first word's edges).
     - ``make unit-fifo-reset`` (case 3, first resets of 3 to 6 cycles, the
       second of 3 cycles falling 1 to 6 cycles after the first rises, also
       with a word reset between them, 48 phases, both grades) and
       ``unit-fifo-reset-close-before`` (fails on release 1.7's FIFO), run
       r18
     - pass (r18)
   * - V-11
     - HUNT's read decision in ``frame_sync`` with its last AND turned into
       an OR passes every test in CI in both grades. It removes the
       look-ahead word of a PSBd burst at which a PSync miss ended SYNC in
       the burst's cycle 6, so no window that HUNT searches begins with that
       word, and a PSync that begins in it is found a frame later. No bench
       put a PSync there.
     - moderate
     - No design change. A bench of the whole block in each grade ends
       SYNC by a second PSync miss where a frame's PSBd was due and starts
       that frame's PSync in the look-ahead word, and checks at the ports
       that the frame is found and decoded in that frame (specification,
       Input FIFO and read bursts: HUNT reads again from cycle 7).
     - ``make lookahead-hunt`` and ``lookahead-hunt-cases`` (fails on the
       changed decision at each grade), CI and ``make signoff``
     - pass
