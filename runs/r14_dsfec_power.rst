.. Written by scripts/power_breakdown.py from a sign-off power run

Power breakdown of dsfec
========================

:Total: 31.573078 mW
:Logic: 10.680173 mW

The sign-off's power check of ``dsfec`` reads 31.573 mW on the workload, over 257.4 us of activity.
This report splits that figure over the cells of the routed netlist by group and by unit. The split
must add up to the sign-off's ``power_mw``, and each group to the sign-off's figure for it, within
0.001 mW. The logic (``power_mw`` less ``macro_power_mw``) takes 10.680 mW.

By group
--------

================================  ======  =========
Group                                 mW  Share (%)
================================  ======  =========
Clock tree                         1.620        5.1
Registers                          3.747       11.9
Combinational logic                5.305       16.8
Logic leakage                      0.009        0.0
Macro clock pins                   3.849       12.2
Macro internal power, other pins   0.002        0.0
Macro output nets                  0.010        0.0
Macro leakage                      1.031        3.3
IR allowance                      16.000       50.7
Total                             31.573      100.0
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
``power_mw``                       31.573      31.573        -0.000000
``clock_power_mw``                  1.621       1.621        +0.000000
``sequential_power_mw``             3.749       3.749        +0.000000
``combinational_power_mw``          5.310       5.310        +0.000000
``macro_power_mw``                 20.893      20.893        -0.000000
``internal_power_mw``               9.675       9.675        +0.000000
``switching_power_mw``              4.858       4.858        +0.000000
``leakage_power_mw``                1.040       1.040        +0.000000
==========================  =============  ==========  ===============

By unit
-------

===========================================  ======  =========  =====  ==========  =============  =======  ======  ==========
Unit                                          Cells  Registers  Clock  Sequential  Combinational  Leakage  Macros  Total (mW)
===========================================  ======  =========  =====  ==========  =============  =======  ======  ==========
Input FIFO                                     2285       1369  0.000       0.369          0.145    0.001   0.000       0.514
Delineation lanes and window                   5904        534  0.000       0.484          0.767    0.001   0.000       1.252
Descrambler                                     463        104  0.000       0.172          0.140    0.000   0.000       0.313
Syndromes                                      3264        468  0.000       0.706          0.970    0.001   0.000       1.676
Solver                                        18303       1212  0.000       0.715          1.314    0.003   0.000       2.032
Chien search and Forney                        7423        660  0.000       0.904          1.641    0.002   0.000       2.546
Delay line and read mux                         746         84  0.000       0.127          0.271    0.000   4.893       5.291
Output stage                                    195         60  0.000       0.084          0.010    0.000   0.000       0.094
Register ring                                  1300        381  0.000       0.131          0.002    0.000   0.000       0.133
Port buffers                                    124          0  0.000       0.000          0.046    0.000   0.000       0.046
Spare cells                                     611          0  0.000       0.044          0.000    0.000   0.000       0.044
Clock tree                                      351          0  1.620       0.000          0.000    0.002   0.000       1.621
Reset synchronizers, scan enable tree, rest     312         14  0.000       0.011          0.000    0.000   0.000       0.011
Fill and tap cells                           198819          0  0.000       0.000          0.000    0.000   0.000       0.000
IR allowance                                                                                               16.000      16.000
Total                                        240100       4886  1.620       3.747          5.305    0.009  20.893      31.573
===========================================  ======  =========  =====  ==========  =============  =======  ======  ==========

The read mux counts in the delay line, with 235 cells and 0.047 mW. The RTL writes it in the output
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
``u_delay_line.u_dl[0].hi.u_macro``          0.375   82,576         82,622  0.432           0.000      0.001    0.129      2.000       2.562
``u_delay_line.u_dl[0].lo.u_macro``          0.462  101,632        101,678  0.531           0.000      0.001    0.129      2.000       2.661
``u_delay_line.u_dl[1].hi.u_macro``          0.375   82,576         82,622  0.432           0.000      0.002    0.129      2.000       2.562
``u_delay_line.u_dl[1].lo.u_macro``          0.462  101,632        101,678  0.531           0.000      0.002    0.129      2.000       2.662
``u_delay_line.u_dl[2].hi.u_macro``          0.375   82,576         82,622  0.432           0.000      0.001    0.129      2.000       2.561
``u_delay_line.u_dl[2].lo.u_macro``          0.462  101,632        101,678  0.531           0.000      0.002    0.129      2.000       2.662
``u_delay_line.u_dl[3].hi.u_macro``          0.374   82,400         82,446  0.431           0.000      0.001    0.129      2.000       2.560
``u_delay_line.u_dl[3].lo.u_macro``          0.462  101,632        101,678  0.531           0.000      0.002    0.129      2.000       2.662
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
clk_core  clock gates                 25  0.037              2.3
clk_core  leaf buffers               155  1.096             67.6
clk_core  macro clock buffers          8  0.029              1.8
clk_core  root and branch buffers     23  0.215             13.3
clk_ring  leaf buffers                 7  0.010              0.6
clk_ring  root and branch buffers      1  0.002              0.1
clk_word  clock gates                 32  0.024              1.5
clk_word  leaf buffers                98  0.181             11.2
clk_word  root and branch buffers      2  0.028              1.7
========  =======================  =====  =====  ===============

The clock tree's power here includes its leakage.

Register groups
---------------

====================================  ============================  ========  =====  =====  =====  =======  =======  =======
Registers                             Unit                          Clock     Gated  Count     mW  uW each  Clocked  Changes
====================================  ============================  ========  =====  =====  =====  =======  =======  =======
``u_syndrome.syndrome_value[*][*]``   Syndromes                     clk_core  yes      256  0.489     1.91    0.894    0.447
``u_kes.g_element[*].u_pe.delta[*]``  Solver                        clk_core  yes      456  0.358     0.78    0.476    0.120
``u_chien_forney.lambda_term[*][*]``  Chien search and Forney       clk_core  yes      200  0.258     1.29    0.923    0.227
``u_in_fifo.u_entry[*].data[*]``      Input FIFO                    clk_word  yes     1280  0.247     0.19    0.031    0.012
``u_chien_forney.omega_term[*][*]``   Chien search and Forney       clk_core  yes      192  0.247     1.29    0.923    0.236
``u_frame_sync.win_data[*][*]``       Delineation lanes and window  clk_core  no        96  0.197     2.05    1.000    0.447
``u_kes.g_element[*].u_pe.theta[*]``  Solver                        clk_core  yes      456  0.170     0.37    0.190    0.066
``u_syndrome.era_x[*][*]``            Syndromes                     clk_core  yes      128  0.108     0.85    0.894    0.003
``u_descrambler.state[*]``            Descrambler                   clk_core  no        58  0.095     1.63    1.000    0.447
``u_delay_line.wr_data[*]``           Delay line and read mux       clk_core  no        36  0.069     1.93    1.000    0.402
``u_chien_forney.odd_value[*][*]``    Chien search and Forney       clk_core  yes       32  0.062     1.94    0.923    0.379
``u_descrambler.dsc_data[*]``         Descrambler                   clk_core  no        32  0.062     1.93    1.000    0.455
``u_kes.era_x[*][*]``                 Solver                        clk_core  yes      120  0.061     0.51    0.476    0.031
``u_chien_forney.odd_inverse[*][*]``  Chien search and Forney       clk_core  yes       32  0.061     1.90    0.923    0.379
``u_chien_forney.omega_value[*][*]``  Chien search and Forney       clk_core  yes       32  0.060     1.87    0.923    0.379
``u_frame_sync.align_preset[*]``      Delineation lanes and window  clk_core  no        58  0.060     1.03    1.000    0.000
``u_in_fifo.in_data[*]``              Input FIFO                    clk_word  no        32  0.056     1.74    1.000    0.492
``u_chien_forney.omega_held[*][*]``   Chien search and Forney       clk_core  yes       32  0.054     1.70    0.923    0.379
``u_frame_sync.align_data[*]``        Delineation lanes and window  clk_core  no        32  0.053     1.67    1.000    0.447
``u_out_stage.fs_data[*]``            Output stage                  clk_core  no        32  0.053     1.66    1.000    0.397
``u_chien_forney.even_value[*][*]``   Chien search and Forney       clk_core  yes       32  0.051     1.61    0.923    0.372
``u_kes.broadcast[*][*]``             Solver                        clk_core  yes       64  0.051     0.80    0.476    0.146
``u_syndrome.era_data[*]``            Syndromes                     clk_core  yes       32  0.050     1.56    0.894    0.447
``u_kes.gamma[*][*]``                 Solver                        clk_core  yes       64  0.037     0.58    0.476    0.052
``u_chien_forney.cf_error[*]``        Chien search and Forney       clk_core  yes       32  0.032     1.01    0.923    0.031
``u_reg_ring.codewords[*]``           Register ring                 clk_core  no        24  0.024     0.99    1.000    0.001
``u_syndrome.free_slot[*]``           Syndromes                     clk_core  no        17  0.018     1.04    1.000    0.007
``u_reg_ring.active_thresholds[*]``   Register ring                 clk_core  no        16  0.017     1.04    1.000    0.000
``u_reg_ring.corrected_high[*]``      Register ring                 clk_core  no        16  0.016     1.00    1.000    0.000
``u_reg_ring.uncorrectable[*]``       Register ring                 clk_core  no        16  0.016     0.99    1.000    0.000
====================================  ============================  ========  =====  =====  =====  =======  =======  =======

These are the 30 register groups with the most power, leakage included. A group is one RTL signal
with all its bits. ``Clocked`` is the share of its clock's cycles in which the registers' clock pins
see an edge, 1 for an ungated clock. ``Changes`` is the mean of the outputs' transitions over the
same cycles. A register that takes new random data on every edge shows about 0.5, so a group that is
clocked far more often than it changes loads seldom and can be gated.
