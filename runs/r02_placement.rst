============================================
r02: first placement at 855.36 MHz
============================================

The synthesized netlist of r01 was placed on the designed floorplan
(``make place`` at commit a317f22, four threads): a 140.99 by 88.02 um core
(1.602:1) at 52.0% utilization from the measured cell area, the scan swap
and the macros, with the macro bank in two columns and a third of M7 kept
free. The run took 54 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, SS, ideal clocks
     - +131.0 ps
   * - Setup TNS
     - 0
   * - Hold WNS, FF, ideal clocks
     - +3.2 ps
   * - Utilization after placement
     - 54% (6,705 um2)
   * - Cells by flavour
     - 43,343 RVT, 2,608 LVT, no SLVT
   * - Scan chains
     - six of 555 or 556 flops on ``clk_core``, 1,349 on ``clk_word``, 200 on ``clk_ring``
   * - M7 reservation
     - 759 of 2,271 tracks (33.4%) under 16 stripes

The worst register paths at the slow corner:

.. code-block:: text

   u_descrambler.dsc_data[9]          -> u_syndrome.syndrome_value[9][6]   +131.0
   u_kes.kes_short                    -> u_chien_forney.omega_value[2][1]  +132.8
   u_kes.g_element[8].u_pe.delta[6]   -> u_chien_forney.omega_value[1][7]  +135.2
   u_kes.broadcast[3][0]              -> u_kes.g_element[24].u_pe.theta[4] +142.3

The syndrome path and the Chien word-0 path are XOR trees that synthesis
builds from full adders used as three-input XORs, about 90 to 145 ps each.
The solver's discrepancy loop closes with 142 ps to spare through a repair
buffer tree of fanout 20. No RTL change was needed for the target of about
5% of the period (-58 ps). The figures use ideal clocks; the clock trees are
the next stage's work.

The placed netlist is proved equal to the RTL (``make equiv``, exit 0, with
``scan_en`` held at 0 and the scan outputs taken off both sides).
``signoff run --early`` on the placed DEF passes lock, taps, sdc,
constrained and exceptions (SIGNOFF PARTIAL).
