.. ============================================================================
.. r26_power_baseline.rst : standard-cell power of release 1.1 by unit
.. ============================================================================

=================================================
r26: standard-cell power baseline of release 1.1
=================================================

1. Run
======

Release 1.1 was built from a clone at tag v1.1 (commit 6139a61) under
``/var/cache`` with ``make final eco-final THREADS=8``. Its log ends with the
copy of the final GDS and holds no error. The layout measured is the ECO
variant (``build/flow/results/ihp-sg13g2/tdic/eco/6_final.{def,v,gds}``).
Its DEF and netlist are byte for byte those of r22.

The power check then ran from the project folder, whose testbench is the
1.1 testbench (equal to the ECO's patched copy), with the breakdown of
section 2 added, at four threads and with its own work folder (``<v1.1>``
stands for the clone's folder):

.. code-block:: text

   make power-ratio BUILD=/var/cache/tdic-power CHECK_THREADS=4 \
       CHECK_DEF=<v1.1>/build/flow/results/ihp-sg13g2/tdic/eco/6_final.def \
       CHECK_NETLIST=<v1.1>/build/flow/results/ihp-sg13g2/tdic/eco/6_final.v \
       CHECK_GDS=<v1.1>/build/flow/results/ihp-sg13g2/tdic/eco/6_final.gds

It extracted the layout again (58,126 of 58,126 signal nets routed), passed
the workload on the netlist and took 7 minutes. The windows are listed
below. The group figures equal those of the own checks in r22.

.. table:: Workload windows

   ======  ============  ============  ===========
   Window  Start (ns)    End (ns)      Length (ns)
   ======  ============  ============  ===========
   load         539,825       552,689       12,864
   idle          26,186        42,965       16,779
   ======  ============  ============  ===========

.. code-block:: text

   Window    Length ns    Seq mW   Comb mW  Clock mW  Cells mW  Macro mW  Annot %
   load          12864    17.607    11.068    10.547    39.222     2.043    100.0
   idle          16779     0.889     0.011     1.213     2.113     0.016    100.0
   idle / load standard-cell power 5.4% against 15%  PASS
   power_units: load window, 39.222 mW in 402558 standard cells, 26 rows, sums agree with the timer
   power_units: idle window, 2.113 mW in 402558 standard cells, 26 rows, sums agree with the timer

2. Breakdown by unit
====================

The timer now also writes the power and group of every instance of each
window (``load_instances.tsv``, ``idle_instances.tsv``), and
``signoff/scripts/power_units.py`` sorts them into rows and writes
``load_units.txt`` and ``idle_units.txt`` beside the other results. An
instance belongs to the unit named by the first level of its flat name
(``u_lookup/...``). The ten banks of the generate loop
(``g_bank[k].u_bank/...``) share one row. Cells that the flow added inside a
unit count to that unit, such as the reset buffers under ``u_rst_core``.
Cells without a unit name are sorted by name into the rows below, and an
instance that fits no unit and no row fails the check.

.. table:: Rows outside the units

   ===================  ====================================================
   Row                  Instance names
   ===================  ====================================================
   top-level logic      ``_N_``, logic that synthesis placed in the top module
   top-level ties       ``_N__N`` tie cells of the top module
   clock tree           ``clkbuf_*``, ``clkinv_*``, ``clk_root_buf_N``
   hold buffers         ``holdN``
   port buffers         ``inputN``, ``outputN``
   repair buffers       ``rebufferN``, ``fanoutN``, ``max_capN``, ``load_slewN``
   setup restructuring  ``remapN``, ``splitN``, ``cloneN``
   antenna diodes       ``ANTENNA_N``
   fillers              ``FILLER_N_N``
   ===================  ====================================================

The group of each instance follows the timer's own rule. A cell whose outputs
all carry a clock is clock network, a cell with state is sequential and the
rest is combinational. The first version counted the HR switch gate as clock
network and the sequential sum came out 1.061 uW short. Case analysis holds
that gate off in func_fr, and the timer does not count a constant output as
a clock, so the script now does the same. The sums of each group then equal
the timer's group figures and the SRAM figure. The check allows 0.001 mW.

A net's switching power is counted at the cell that drives it. The clock pin
power of the flip-flops is sequential and stays with their unit, and the
clock tree row holds the buffers of the tree with the clock nets that they
drive.

3. Result
=========

The standard-cell power of the load window is **39.222 mW** (sequential
17.607, clock 10.547, combinational 11.068). The SRAM macros add 2.043 mW
that is not counted here. The idle window gives 2.113 mW, 5.4% of the load
window. The table below lists each row in mW in the load window, largest
first, with the idle total beside it. The cell counts are instances, fillers
and antenna diodes included. The 57,284 logic cells and the 10 SRAMs make up
the placed netlist.

.. table:: Standard-cell power by unit and group, typical corner, func_fr

   ======================  ========  ========  ========  ========  =========  =======  ========
   Row                        Cells       Seq     Clock      Comb      Total  Share %      Idle
   ======================  ========  ========  ========  ========  =========  =======  ========
   u_lookup                  22,856     9.371     0.000     2.550     11.921     30.4     0.005
   clock tree                 1,519     0.000    10.457     0.000     10.457     26.7     1.155
   u_arb                      7,590     4.021     0.000     2.268      6.289     16.0     0.002
   repair buffers             5,716     0.000     0.000     2.551      2.551      6.5     0.001
   u_col                      1,935     1.174     0.000     0.711      1.884      4.8     0.000
   top-level logic            5,346     0.000     0.000     1.303      1.303      3.3     0.001
   u_comb                     1,584     0.447     0.000     0.735      1.182      3.0     0.000
   g_bank                     5,038     0.637     0.000     0.132      0.770      2.0     0.001
   u_in1                        556     0.504     0.000     0.252      0.755      1.9     0.312
   u_in0                        558     0.504     0.000     0.226      0.730      1.9     0.312
   u_out                        242     0.379     0.000     0.027      0.406      1.0     0.002
   u_mon0                       660     0.153     0.000     0.068      0.220      0.6     0.000
   u_mon1                       655     0.155     0.000     0.061      0.216      0.6     0.000
   u_clocks                      86     0.021     0.089     0.041      0.151      0.4     0.084
   u_cdc                        298     0.123     0.000     0.000      0.123      0.3     0.122
   port buffers                 187     0.000     0.000     0.105      0.105      0.3     0.000
   u_ctrl                       145     0.074     0.000     0.000      0.074      0.2     0.072
   hold buffers                 477     0.000     0.000     0.037      0.037      0.1     0.000
   u_ahb                        221     0.033     0.001     0.000      0.034      0.1     0.034
   u_rst_fr                       9     0.004     0.000     0.000      0.004      0.0     0.004
   u_rst_core                 1,559     0.004     0.000     0.000      0.004      0.0     0.004
   u_rst_h                       30     0.002     0.000     0.000      0.002      0.0     0.002
   setup restructuring            8     0.000     0.000     0.001      0.001      0.0     0.000
   top-level ties                 9     0.000     0.000     0.000      0.000      0.0     0.000
   antenna diodes                92     0.000     0.000     0.000      0.000      0.0     0.000
   fillers                  345,182     0.000     0.000     0.000      0.000      0.0     0.000
   standard cells           402,558    17.607    10.547    11.068     39.222    100.0     2.113
   ======================  ========  ========  ========  ========  =========  =======  ========

The units together take 24.767 mW (63.1%) and the rows outside them
14.455 mW (36.9%). The largest consumers in order are u_lookup, the clock
tree, u_arb, the repair buffers, u_col, the top-level logic and u_comb,
which together take 35.587 mW (90.7%). Among the units alone the order is
u_lookup, u_arb, u_col, u_comb, g_bank, u_in1 and u_in0. Three quarters of the
load window's sequential power lies in u_lookup and u_arb. In the idle
window the clock tree (1.155 mW) and the two input stages (0.312 mW each)
take most of what is left.

4. Against the sign-off figure
==============================

The sign-off command gives 1.1 a power of 39.1579 mW (``runs/signoff.csv``,
row ``tdic_eco``, ``power_mw``). That figure is an average over the whole
workload run of 561,437 ns at the typical corner, with the SRAM macros
included (1.612 mW of it in the report of r22). The figure here covers only
the load window, the busiest 12,864 ns of the run, and leaves the SRAMs
out. The whole run also holds the reset, configuration and idle stretches
at lower activity, so its standard cells come to less (37.546 mW in the
same report) than the load window's 39.222 mW. The two figures measure
different things and only the load-window figure is the baseline.

.. table:: Power figures of release 1.1

   ======================================================  ===========
   Figure                                                  mW
   ======================================================  ===========
   load window, standard cells (this run)                  39.222
   load window, SRAM macros (this run)                     2.043
   idle window, standard cells (this run)                  2.113
   whole workload, standard cells and SRAMs (sign-off)     39.1579
   ======================================================  ===========

5. Goal of release 1.2
======================

Release 1.2 is to recover standard-cell power in the load window. Its goal
is 0.85 times the figure of this run, at most **33.339 mW** (0.85 x
39.222 mW), measured by ``make power-ratio`` in the same way.

6. Checks of the breakdown
==========================

The breakdown was seen to fail on three bad inputs, each made outside the
project folder.

* A copy of the load instance table with ``u_mon0/`` renamed to
  ``u_monitor0/`` failed with ``power_units: FAIL 660 instances belong to no
  unit or row`` and exit 1.
* A copy with one flip-flop of ``u_lookup`` removed failed with ``the rows
  ... do not add up ...: sequential 17.604948 mW against 17.606890 mW;
  standard cells 39.220313 mW against 39.222255 mW`` and exit 1.
* A copy of the script whose hold pattern matched nothing (``holdbufN``)
  failed with 477 unclassified instances, ``hold19966`` the first.

The whole target was also run on a copy of the layout with one hold buffer
renamed (``hold19966`` to ``stray19966`` in the DEF and the netlist), in a
work folder of its own. The ratio was decided and written as before, and
the target then failed on the breakdown of both windows:

.. code-block:: text

   idle / load standard-cell power 5.4% against 15%  PASS
   power_units: FAIL 1 instances in .../load_instances.tsv belong to no unit or row, among them stray19966 (sg13g2_dlygate4sd3_1)
   power_units: FAIL 1 instances in .../idle_instances.tsv belong to no unit or row, among them stray19966 (sg13g2_dlygate4sd3_1)
   make: *** [signoff/checks.mk:104: power-ratio] Error 1

The wording of that message was corrected afterwards for a single instance.

7. Not checked here
===================

The breakdown was run at the typical corner in func_fr only, as the ratio
is. Glitches are not counted, because the netlist is simulated without
gate delays. Cells without a unit name are not traced back to a unit, so the
repair buffers and the top-level logic (3.854 mW in the load window) and
the clock tree (10.457 mW) are not shared out among the units. The sign-off command's own groups were not compared with these.
