.. Written by scripts/power_breakdown.py from a sign-off power run

Power breakdown of dsfec_eco
============================

:Total: 48.167684 mW
:Logic: 12.714700 mW

The sign-off's power check of ``dsfec_eco`` reads 48.168 mW on the workload, over 257.4 us of
activity. This report splits that figure over the cells of the routed netlist by group and by unit.
The split must add up to the sign-off's ``power_mw``, and each group to the sign-off's figure for
it, within 0.001 mW. The logic (``power_mw`` less ``macro_power_mw``) takes 12.715 mW.

By group
--------

================================  ======  =========
Group                                 mW  Share (%)
================================  ======  =========
Clock tree                         2.163        4.5
Registers                          4.985       10.3
Combinational logic                5.560       11.5
Logic leakage                      0.007        0.0
Macro clock pins                  18.407       38.2
Macro internal power, other pins   0.002        0.0
Macro output nets                  0.013        0.0
Macro leakage                      1.031        2.1
IR allowance                      16.000       33.2
Total                             48.168      100.0
================================  ======  =========

The clock tree, register and combinational lines hold the internal and switching power of the logic,
and its leakage stands on a line of its own. A register's clock pin counts with the register.

IR allowance: 2.000 mW for each of the 8 ``fakeram_32x46`` macros, 16.000 mW in all. The sign-off
adds it to the macros' power for the IR analysis, and it is not power drawn on the workload.

Macro clock energy: 1.345 pJ per edge at the ``fakeram_32x46`` clock pin (1.345 pJ rising, 1.345 pJ
falling), whatever the chip enable.

Against the sign-off's figures
------------------------------

==========================  =============  ==========  ===============
Figure                      Sign-off (mW)  Split (mW)  Difference (mW)
==========================  =============  ==========  ===============
``power_mw``                       48.168      48.168        -0.000000
``clock_power_mw``                  2.164       2.164        +0.000000
``sequential_power_mw``             4.986       4.986        -0.000000
``combinational_power_mw``          5.565       5.565        +0.000000
``macro_power_mw``                 35.453      35.453        +0.000000
``internal_power_mw``              25.636      25.636        +0.000000
``switching_power_mw``              5.493       5.493        +0.000000
``leakage_power_mw``                1.039       1.039        +0.000000
==========================  =============  ==========  ===============

By unit
-------

===========================================  ======  =========  =====  ==========  =============  =======  ======  ==========
Unit                                          Cells  Registers  Clock  Sequential  Combinational  Leakage  Macros  Total (mW)
===========================================  ======  =========  =====  ==========  =============  =======  ======  ==========
Input FIFO                                     4429       1369  0.000       1.262          0.178    0.001   0.000       1.441
Delineation lanes and window                   6098        533  0.000       0.646          0.762    0.001   0.000       1.409
Descrambler                                     459        104  0.000       0.164          0.123    0.000   0.000       0.287
Syndromes                                      3483        468  0.000       0.700          1.073    0.000   0.000       1.773
Solver                                        19147       1212  0.000       0.824          1.425    0.003   0.000       2.252
Chien search and Forney                        7508        660  0.000       0.902          1.644    0.002   0.000       2.548
Delay line and read mux                         822         84  0.000       0.124          0.297    0.000  19.453      19.874
Output stage                                    196         60  0.000       0.091          0.007    0.000   0.000       0.098
Register ring                                  1375        381  0.000       0.210          0.003    0.000   0.000       0.213
Port buffers                                    124          0  0.000       0.000          0.049    0.000   0.000       0.049
Spare cells                                     767          0  0.000       0.049          0.000    0.000   0.000       0.050
Clock tree                                      247          0  2.163       0.000          0.000    0.001   0.000       2.164
Reset synchronizers, scan enable tree, rest     311         14  0.000       0.011          0.000    0.000   0.000       0.011
Fill and tap cells                           190523          0  0.000       0.000          0.000    0.000   0.000       0.000
IR allowance                                                                                               16.000      16.000
Total                                        235489       4885  2.163       4.985          5.560    0.007  35.453      48.168
===========================================  ======  =========  =====  ==========  =============  =======  ======  ==========

The read mux counts in the delay line, with 231 cells and 0.041 mW. The RTL writes it in the output
stage (``read_word`` of ``out_stage``), in front of the output register. ``Registers`` counts the
flip-flops other than spares.

Each cell counts in one unit, by the first of these rules that applies to it:

1. A cell without Liberty is a fill or tap cell.
2. A macro counts in the unit of its instance name.
3. A cell whose every output drives a clock net is in the clock tree. The clock nets are traced
   from each clock port through buffers, logic and the clock input of clock gates, so the tree's
   buffers, the macro clock buffers and the clock gates count here.
4. A cell whose name begins with a unit's instance name (``u_kes.`` and so on) counts in that unit.
   Cells named ``spare_*`` are spares, and ``input*``, ``output*``, ``scan_in_port*`` and
   ``scan_en_port*`` are port buffers. The scan enable tree (``scan_en_root``,
   ``scan_en_branch_*``, ``scan_en_leaf_*``) and every other ``u_*`` name, the reset synchronizers
   and in-reset flags, go to the line of the rest.
5. A register with a flat name goes to the line of the rest.
6. A combinational cell with a flat name (``_12345_``, ``rebuffer*``, ``hold*``, ``load_slew*``)
   counts in the delay line when a macro's read data or ``u_delay_line.dl_rd_sel`` is in its input
   cone, since that is the read mux. Otherwise it counts in the unit of the registers, macros and
   clock gates that its output cone reaches. A cone that reaches several units goes to the unit
   that drives its input cone, if that is one unit, and else to the first unit reached in the order
   of the table. A cone that reaches none, because it ends at output ports, goes to the unit that
   drives it.

Macros
------

===================================  =============  =======  =============  =====  ==============  =========  =======  =========  ==========
Instance                             Edges a cycle    Edges  Edges (table)  Clock  Other internal  Switching  Leakage  Allowance  Total (mW)
===================================  =============  =======  =============  =====  ==============  =========  =======  =========  ==========
``u_delay_line.u_dl[0].hi.u_macro``          2.000  440,315        440,361  2.301           0.000      0.002    0.129      2.000       4.432
``u_delay_line.u_dl[0].lo.u_macro``          2.000  440,315        440,361  2.301           0.000      0.003    0.129      2.000       4.433
``u_delay_line.u_dl[1].hi.u_macro``          2.000  440,315        440,361  2.301           0.000      0.002    0.129      2.000       4.432
``u_delay_line.u_dl[1].lo.u_macro``          2.000  440,315        440,361  2.301           0.000      0.001    0.129      2.000       4.431
``u_delay_line.u_dl[2].hi.u_macro``          2.000  440,315        440,361  2.301           0.000      0.001    0.129      2.000       4.431
``u_delay_line.u_dl[2].lo.u_macro``          2.000  440,315        440,361  2.301           0.000      0.002    0.129      2.000       4.432
``u_delay_line.u_dl[3].hi.u_macro``          2.000  440,315        440,361  2.301           0.000      0.001    0.129      2.000       4.431
``u_delay_line.u_dl[3].lo.u_macro``          2.000  440,315        440,361  2.301           0.000      0.002    0.129      2.000       4.432
===================================  =============  =======  =============  =====  ==============  =========  =======  =========  ==========

``Edges`` are the clock pin's transitions over the workload in the sign-off's activity, and ``Edges
a cycle`` divides them by the cycles of the pin's clock, so an ungated pin shows 2. ``Edges
(table)`` is the macro's internal power over the energy per edge, the count that the table implies
if the clock pin alone drew internal power. ``Other internal`` is the internal power beyond the
clock pin's edges.

Clock tree
----------

========  =======================  =====  =====  ===============
Clock     Cells                    Count     mW  % of clock tree
========  =======================  =====  =====  ===============
clk_core  clock gates                  4  0.007              0.3
clk_core  leaf buffers               167  1.193             55.1
clk_core  macro clock buffers          8  0.138              6.4
clk_core  root and branch buffers     24  0.287             13.3
clk_ring  leaf buffers                 6  0.010              0.5
clk_ring  root and branch buffers      1  0.002              0.1
clk_word  leaf buffers                29  0.440             20.3
clk_word  root and branch buffers      8  0.087              4.0
========  =======================  =====  =====  ===============

The clock tree's power here includes its leakage.

Register groups
---------------

====================================  ============================  ========  =====  =====  =====  =======  =======  =======
Registers                             Unit                          Clock     Gated  Count     mW  uW each  Clocked  Changes
====================================  ============================  ========  =====  =====  =====  =======  =======  =======
``u_in_fifo.entry[*][*]``             Input FIFO                    clk_word  no      1280  1.139     0.89    1.000    0.012
``u_syndrome.syndrome_value[*][*]``   Syndromes                     clk_core  yes      256  0.482     1.88    0.894    0.447
``u_kes.g_element[*].u_pe.delta[*]``  Solver                        clk_core  yes      456  0.355     0.78    0.476    0.120
``u_kes.g_element[*].u_pe.theta[*]``  Solver                        clk_core  yes      456  0.283     0.62    0.476    0.066
``u_chien_forney.lambda_term[*][*]``  Chien search and Forney       clk_core  yes      200  0.256     1.28    0.923    0.227
``u_chien_forney.omega_term[*][*]``   Chien search and Forney       clk_core  yes      192  0.248     1.29    0.923    0.236
``u_frame_sync.win_data[*][*]``       Delineation lanes and window  clk_core  no        96  0.199     2.07    1.000    0.447
``u_syndrome.era_x[*][*]``            Syndromes                     clk_core  yes      128  0.108     0.85    0.894    0.003
``u_descrambler.state[*]``            Descrambler                   clk_core  no        58  0.095     1.63    1.000    0.447
``u_reg_ring.count_hold[*]``          Register ring                 clk_core  no        80  0.080     1.00    1.000    0.001
``u_delay_line.wr_data[*]``           Delay line and read mux       clk_core  no        36  0.066     1.82    1.000    0.402
``u_chien_forney.odd_inverse[*][*]``  Chien search and Forney       clk_core  yes       32  0.062     1.93    0.923    0.379
``u_kes.era_x[*][*]``                 Solver                        clk_core  yes      120  0.061     0.51    0.476    0.031
``u_out_stage.fs_data[*]``            Output stage                  clk_core  no        32  0.060     1.89    1.000    0.397
``u_frame_sync.align_preset[*]``      Delineation lanes and window  clk_core  no        58  0.060     1.04    1.000    0.000
``u_chien_forney.odd_value[*][*]``    Chien search and Forney       clk_core  yes       32  0.060     1.87    0.923    0.379
``u_chien_forney.omega_held[*][*]``   Chien search and Forney       clk_core  yes       32  0.057     1.79    0.923    0.379
``u_in_fifo.in_data[*]``              Input FIFO                    clk_word  no        32  0.057     1.79    1.000    0.492
``u_chien_forney.omega_value[*][*]``  Chien search and Forney       clk_core  yes       32  0.055     1.73    0.923    0.379
``u_descrambler.dsc_data[*]``         Descrambler                   clk_core  no        32  0.054     1.69    1.000    0.455
``u_frame_sync.align_data[*]``        Delineation lanes and window  clk_core  no        32  0.053     1.67    1.000    0.447
``u_frame_sync.frame_sfc[*]``         Delineation lanes and window  clk_core  no        51  0.053     1.04    1.000    0.000
``u_frame_sync.sfc_line[*]``          Delineation lanes and window  clk_core  no        51  0.053     1.04    1.000    0.000
``u_chien_forney.even_value[*][*]``   Chien search and Forney       clk_core  yes       32  0.053     1.65    0.923    0.372
``u_kes.broadcast[*][*]``             Solver                        clk_core  yes       64  0.051     0.80    0.476    0.146
``u_syndrome.era_data[*]``            Syndromes                     clk_core  yes       32  0.049     1.53    0.894    0.447
``u_kes.gamma[*][*]``                 Solver                        clk_core  yes       64  0.035     0.55    0.476    0.052
``u_frame_sync.sfc_upper[*]``         Delineation lanes and window  clk_core  no        32  0.033     1.04    1.000    0.000
``u_chien_forney.cf_error[*]``        Chien search and Forney       clk_core  yes       32  0.032     1.01    0.923    0.031
``u_frame_sync.sfc_lower[*]``         Delineation lanes and window  clk_core  no        32  0.032     1.01    1.000    0.000
====================================  ============================  ========  =====  =====  =====  =======  =======  =======

These are the 30 register groups with the most power, leakage included. A group is one RTL signal
with all its bits. ``Clocked`` is the share of its clock's cycles in which the registers' clock pins
see an edge, 1 for an ungated clock. ``Changes`` is the mean of the outputs' transitions over the
same cycles. A register that takes new random data on every edge shows about 0.5, so a group that is
clocked far more often than it changes loads seldom and can be gated.
