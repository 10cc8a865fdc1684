.. Written by scripts/ir_report.py from the grid analysis of the routed block.

dsfec static IR drop
====================

The layout analysed is the routed DEF with SHA-256 ``37f92477d1cedbce76bd16efd549504c9fef24515875c11c349b2402689d90ab``. The figures are estimates, because the SRAM's Liberty view is typical only and its power is the specification's figure, not a model of the macro.

Feed and budget
---------------

The block's supply pins are the M9 straps of its grid, 23 for VDD and 23 for VSS, 2 um wide and 88.04 or 88.10 um long. The top level feeds them with Pad-layer straps that cross the pins at a 20 um pitch, with V9 cuts at each crossing. The SoC's bumps set where those straps fall, so they can have any phase, and the end of a pin beyond its last crossing is a stub fed from one side. We analyse the phases from 0 to 18 um (counted from the die's bottom edge) in steps of 2 um and take the worst on each rail.

The specification allows 3% static drop on each rail for the block and the top level together. The block's share is 2%, at SS with the sustained workload, 2 mW in each macro and this feed at its worst phase. That leaves the top level 1% from its bumps to the block's pins.

Result
------

====  ================  ===============  ========  =================  ======
Rail  Worst phase (um)  Drop at SS (mV)  Drop (%)  Block's share (%)  Result
====  ================  ===============  ========  =================  ======
VDD   0                 6.6              1.04      2                  pass
VSS   12                8.0              1.27      2                  pass
====  ================  ===============  ========  =================  ======

Under the top level's 20 um feed at its worst phase, the block drops 1.04% on VDD and 1.27% on VSS at SS, 0.63 V. Result: PASS.

Feed spacing
------------

The drop depends on how often the top level feeds the M9 pins. The table gives the worst drop at SS for even feeds that include both ends of each pin, from every 0.27 um (which holds each pin at the supply over its length) down to the top level's pitch, then the top level's feed at its worst phase and the pin ends alone.

==============================================  ===========  =======  =======
Feed at SS                                      VDD sources  VDD (%)  VSS (%)
==============================================  ===========  =======  =======
every 0.27 um, ideal                            7360         0.95     1.11
every 5 um, even                                437          0.95     1.12
every 10 um, even                               230          0.96     1.12
every 20 um, even                               138          0.96     1.18
every 20 um, worst phase (VDD 0 um, VSS 12 um)  92           1.04     1.27
pin ends alone                                  46           4.28     4.49
==============================================  ===========  =======  =======

The top level's 20 um feed at each phase:

==========  =======  =======
Phase (um)  VDD (%)  VSS (%)
==========  =======  =======
0           1.04     1.27
2           1.04     1.26
4           1.04     1.23
6           1.00     1.22
8           1.00     1.27
10          1.03     1.27
12          1.04     1.27
14          1.02     1.24
16          0.97     1.18
18          1.01     1.25
==========  =======  =======

Worst drop
----------

====  ==========  ==================  =========  ========  ==========================================================
Rail  Corner      Feed                Drop (mV)  Drop (%)  Where (instance, layer, x and y in um)
====  ==========  ==================  =========  ========  ==========================================================
VDD   SS, 0.63 V  20 um, phase 0 um   6.6        1.04      ``u_delay_line.u_dl[0].lo.u_macro``, M1, (87.064, 29.184)
VDD   SS, 0.63 V  every 0.27 um       6.0        0.95      ``FILLER_90_1492``, M1, (82.782, 26.730)
VDD   TT, 0.70 V  every 0.27 um       6.9        0.98      ``FILLER_90_1492``, M1, (82.782, 26.730)
VSS   SS, 0.63 V  20 um, phase 12 um  8.0        1.27      ``u_delay_line.u_dl[3].hi.u_macro``, M1, (105.304, 63.024)
VSS   SS, 0.63 V  every 0.27 um       7.0        1.11      ``_69454_``, M1, (92.178, 34.560)
VSS   TT, 0.70 V  every 0.27 um       7.8        1.11      ``sram_clock_buffer2700``, M1, (92.340, 34.560)
====  ==========  ==================  =========  ========  ==========================================================

The voltage file gives each instance's supply pin as one node on M1. For a macro that node lies near its middle, although the macro's supply pins are on M4 and are reached by M5 straps. Under the top level's feed on VSS, ``u_delay_line.u_dl[3].lo.u_macro`` drops the same to 1 uV.

The worst standard cells that draw current under the top level's feed are:

====  ===============  ========  ===============================================
Rail  Drop at SS (mV)  Drop (%)  Where
====  ===============  ========  ===============================================
VDD   6.1              0.97      ``_46252_``, M1, (82.620, 26.730)
VSS   7.1              1.12      ``sram_clock_buffer2700``, M1, (92.340, 34.560)
====  ===============  ========  ===============================================

Workload and power
------------------

The activity comes from the sustained workload run (+test=workload +seed=1) of the routed netlist in the simulator, over the whole run: 100.0% of 183194 pins are annotated. The simulation has no cell delays, so glitches are left out.

The bench summed the run up as::

    SUMMARY workload: codewords 3176 (uncorrectable 187, with errors or erasures 2581, root-count failures 182, look-ahead missing 0), dropped 0, acquisitions 1, latency 102..102, FIFO peak 22 (writer 24), losses 0+0, macro accesses 368328, errors 0

Each of the 8 ``fakeram_32x46`` macros is set to 2 mW, the specification's figure for one access per cycle, in place of the power that its Liberty view gives for the workload (shown for reference below).

============================  =====  =====
Power (mW)                    SS     TT
============================  =====  =====
Sequential                    3.97   5.01
Combinational                 4.52   5.67
Clock                         1.75   2.21
Macros, 8 x 2 mW              16.00  16.00
Total used for the drop       26.24  28.89
Macros by their Liberty view  19.45  19.45
============================  =====  =====

The cells' power splits as follows:

==========  ====  ====
Cells (mW)  SS    TT
==========  ====  ====
Internal    5.77  7.23
Switching   4.38  5.65
Leakage     0.09  0.01
==========  ====  ====

Macros at their Liberty power
-----------------------------

The sign-off's drop check loads each macro with the power that its Liberty view gives for the workload plus the specification's 2 mW. We repeat the ideal feed at TT with that load, so that the two can be compared. The Liberty view gives 2.43 mW a macro at TT, so each macro draws 4.43 mW, 35.45 mW in all against 16.00 mW above.

====  ==================  ============================
Rail  Macros at 2 mW, mV  Macros at Liberty + 2 mW, mV
====  ==================  ============================
VDD   6.9 (0.98%)         9.2 (1.31%)
VSS   7.8 (1.11%)         12.0 (1.72%)
====  ==================  ============================

Pictures
--------

* VDD: ``dsfec_ir_VDD.png``
* VSS: ``dsfec_ir_VSS.png``

Each picture shows the top level's 20 um feed at that rail's worst phase at SS. It gives the worst drop of the pins in each square of two rows (0.54 um), the macros at the drop of their supply pin (white outlines), the rail's M9 pins in grey with the feed points as white squares, and the worst point as a white cross. North is up.
