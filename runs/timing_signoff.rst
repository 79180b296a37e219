Sign-off timing of run S11
==========================

Run S11 is the sign-off of database R11 at commit 94294fb. It timed the routed
block on its own extraction in the ``func`` and ``shift`` modes at the SS, TT
and FF corners, with propagated clocks, 5% derates on cells and nets and 10%
on the macros. This record is written by ``make timing-report`` from the run
folder and from the port sessions of ``scripts/port_clocks.tcl``. Slacks are
in ps.

Timing checks
-------------

The sign-off ended ``SIGNOFF FAIL``. Its timing checks:

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - check
     - status
     - items passed
     - items failed
   * - ``slack``
     - open
     - 36 of 42
     - hold/func/SS, hold/func/TT, hold/func/FF, hold/shift/SS, hold/shift/TT, hold/shift/FF
   * - ``clocks``
     - fail
     - 13 of 16
     - port_skew/func/SS/clk, port_skew/func/TT/clk, port_skew/func/FF/clk
   * - ``electrical``
     - open
     - 7 of 13
     - slew/func/SS, slew/func/TT, slew/func/FF, slew/shift/SS, slew/shift/TT, slew/shift/FF
   * - ``sdc``
     - pass
     - 21 of 21
     - none
   * - ``constrained``
     - pass
     - 19 of 19
     - none
   * - ``exceptions``
     - pass
     - 3 of 3
     - none

The sign-off noted:

* paths that touch fakeram7_128x64, fakeram_256x64, fakeram_32x46 and 1 more are estimates: the timing views are typical only
* neither Liberty nor the SDC limits fanout
* timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n

Worst paths
-----------

The worst setup and hold slack of each mode and corner. Each equals the
sign-off's own figure and the worst path of its report.

=====  ======  ======  ====
mode   corner  setup   hold
=====  ======  ======  ====
func   SS      +8.9    -5.1
func   TT      +87.6   -4.2
func   FF      +133.0  -6.7
shift  SS      +387.0  -5.1
shift  TT      +557.2  -4.2
shift  FF      +651.9  -6.7
=====  ======  ======  ====

The excerpts below keep the header, the clock pin that launches the path or
that its input delay counts from, the first and last stages of the data path,
the capture clock pin and the check. Times are in ns as the reports give them.

func, SS, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result.u_cg_out.u_icg_copy_460
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0341    0.0008    0.3272 ^ u_search.u_array.slice[2].u_column.lane[0].difference[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.7722 v input external delay
        1    2.6561    0.0198    0.0056    0.7778 v res_ready (in)
       ... 5 more lines
                       0.0406    0.0107    1.0403 v u_result.u_cg_out.u_icg_copy_460/ENA (ICGx4_ASAP7_75t_R)
                                           1.0403   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0212    0.0006    1.1301 ^ u_result.u_cg_out.u_icg_copy_460/CLK (ICGx4_ASAP7_75t_R)
                                -0.0250    1.1051   clock uncertainty
                                 0.0000    1.1051   clock reconvergence pessimism
                                -0.0559    1.0492   library setup time
                                           1.0492   data required time
                                           0.0089   slack (MET)

func, SS, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0298    0.0006    0.2804 ^ u_search.u_array.slice[2].u_column.lane[0].difference[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2804 v input external delay
        1    0.5519    0.0148    0.0011    0.2815 v scan_in[1] (in)
       ... 2 more lines
                       0.0613    0.0109    0.3529 v u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3529   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0615    0.0014    0.3364 ^ u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3444   clock uncertainty
                                 0.0000    0.3444   clock reconvergence pessimism
                                 0.0136    0.3580   library hold time
                                           0.3580   data required time
                                          -0.0051   slack (VIOLATED)

func, TT, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result.u_cg_out.u_icg_copy_460
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0188    0.0009    0.2421 ^ u_search.block_cost[289]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.6871 v input external delay
        1    2.8491    0.0131    0.0040    0.6912 v res_ready (in)
       ... 5 more lines
                       0.0366    0.0104    0.9165 v u_result.u_cg_out.u_icg_copy_460/ENA (ICGx4_ASAP7_75t_R)
                                           0.9165   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0153    0.0007    1.0693 ^ u_result.u_cg_out.u_icg_copy_460/CLK (ICGx4_ASAP7_75t_R)
                                -0.0250    1.0443   clock uncertainty
                                 0.0000    1.0443   clock reconvergence pessimism
                                -0.0401    1.0042   library setup time
                                           1.0042   data required time
                                           0.0876   slack (MET)

func, TT, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0167    0.0006    0.2074 ^ u_search.block_cost[289]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2074 v input external delay
        1    0.5852    0.0094    0.0008    0.2081 v scan_in[1] (in)
       ... 2 more lines
                       0.0497    0.0108    0.2581 v u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2581   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0396    0.0014    0.2477 ^ u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2557   clock uncertainty
                                 0.0000    0.2557   clock reconvergence pessimism
                                 0.0066    0.2623   library hold time
                                           0.2623   data required time
                                          -0.0042   slack (VIOLATED)

func, FF, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result.u_cg_out.u_icg_copy_460
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0132    0.0007    0.1946 ^ u_result.dir_word[307]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.6396 v input external delay
        1    3.1494    0.0098    0.0032    0.6427 v res_ready (in)
       ... 5 more lines
                       0.0359    0.0104    0.8480 v u_result.u_cg_out.u_icg_copy_460/ENA (ICGx4_ASAP7_75t_R)
                                           0.8480   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0124    0.0007    1.0360 ^ u_result.u_cg_out.u_icg_copy_460/CLK (ICGx4_ASAP7_75t_R)
                                -0.0250    1.0110   clock uncertainty
                                 0.0000    1.0110   clock reconvergence pessimism
                                -0.0300    0.9810   library setup time
                                           0.9810   data required time
                                           0.1330   slack (MET)

func, FF, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk)
   Endpoint: u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0119    0.0006    0.1674 ^ u_result.dir_word[307]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1674 v input external delay
        1    0.6325    0.0066    0.0006    0.1679 v scan_in[1] (in)
       ... 2 more lines
                       0.0436    0.0107    0.2062 v u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2062   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0282    0.0015    0.1986 ^ u_search.u_array.slice[9].u_column.lane[1].difference[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2066   clock uncertainty
                                 0.0000    0.2066   clock reconvergence pessimism
                                 0.0063    0.2129   library hold time
                                           0.2129   data required time
                                          -0.0067   slack (VIOLATED)

shift, SS, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_node.u_out_gate.u_icg_copy_470
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   13.3888    0.0629    0.0343    0.0343 ^ clk (in)
       ...
                       0.0341    0.0008    0.3272 ^ u_search.u_array.slice[2].u_column.lane[0].difference[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.3272 ^ input external delay
        4   22.7027    0.1017    0.0452    4.3723 ^ test_mode (in)
       ... 3 more lines
                       0.0508    0.0045    4.5375 ^ u_ring_node.u_out_gate.u_icg_copy_470/SE (ICGx4_ASAP7_75t_R)
                                           4.5375   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0755    4.9245   library setup time
                                           4.9245   data required time
                                           0.3870   slack (MET)

shift, SS, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at SS, at -5.1 ps.

shift, TT, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_node.u_out_gate.u_icg_copy_470
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   13.7555    0.0412    0.0244    0.0244 ^ clk (in)
       ...
                       0.0188    0.0009    0.2421 ^ u_search.block_cost[289]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.2421 ^ input external delay
        4   23.3812    0.0662    0.0301    4.2722 ^ test_mode (in)
       ... 3 more lines
                       0.0360    0.0045    4.3931 ^ u_ring_node.u_out_gate.u_icg_copy_470/SE (ICGx4_ASAP7_75t_R)
                                           4.3931   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0498    4.9502   library setup time
                                           4.9502   data required time
                                           0.5572   slack (MET)

shift, TT, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at TT, at -4.2 ps.

shift, FF, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_node.u_out_gate.u_icg_copy_470
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   14.3009    0.0297    0.0199    0.0199 ^ clk (in)
       ...
                       0.0132    0.0007    0.1946 ^ u_result.dir_word[307]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.1946 v input external delay
        4   24.4263    0.0415    0.0222    4.2167 v test_mode (in)
       ... 3 more lines
                       0.0268    0.0046    4.3177 v u_ring_node.u_out_gate.u_icg_copy_470/SE (ICGx4_ASAP7_75t_R)
                                           4.3177   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0304    4.9696   library setup time
                                           4.9696   data required time
                                           0.6519   slack (MET)

shift, FF, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at FF, at -6.7 ps.

Port budgets
------------

Each port group was timed in one OpenROAD session for each mode and corner, on
the routed database and its extraction, with the mode's constraints. The
outside delays are those that the sign-off read (``effective.sdc``), counted
from the mean clock arrival at the registers, and the bounds are those of
``signoff/barite_me.toml`` and its limits. The output slacks of every session
equal the sign-off's own endpoint slacks to within 0.5 ps.

In ``func``, with the outside delays and bounds as maximum / minimum:

==========================  =======================  ==========  =========  =========  =========  =========  =========  =========
ports                       outside (ps)             bound (ps)  setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
==========================  =======================  ==========  =========  =========  =========  =========  =========  =========
``pix_`` inputs             355 / 0 (clk)            355 / 0     +24.9      +167.4     +244.7     +5.2       +8.6       +7.0
``pix_ready``               355 / 0 (clk)            355 / 0     +119.9     +230.1     +295.6     +220.0     +152.8     +111.6
``res_`` outputs            445 / 0 (clk)            445 / 0     +15.1      +128.7     +195.0     +110.7     +75.0      +53.5
``res_ready``               445 / 0 (clk)            445 / 0     +8.9       +87.6      +133.0     +94.1      +73.1      +61.7
``ring_in_``                4500 / 0 (ring_clk)      4500 / 0    +4910.9    +5089.1    +5189.4    +43.0      +23.9      +13.9
``ring_out_``               4500 / 0 (ring_clk)      4500 / 0    +5289.4    +5350.5    +5385.7    +98.0      +67.5      +48.9
``scan_in``                 355 / 0 (clk, ring_clk)  355 / 0     +274.3     +343.2     +367.2     -5.1       -4.2       -6.7
``scan_out``                355 / 0 (clk, ring_clk)  355 / 0     +181.9     +267.6     +319.2     +144.1     +100.2     +73.1
``test_mode``, ``scan_en``  held at 0                none        not timed  not timed  not timed  not timed  not timed  not timed
==========================  =======================  ==========  =========  =========  =========  =========  =========  =========

In ``shift``, with the outside delays and bounds as maximum / minimum:

==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======
ports                       outside (ps)                                         bound (ps)                                setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======
``pix_`` inputs             4000 / 0 (clk)                                       4000 / 0                                  +5491.0   +5633.5   +5710.8   +5.2     +8.6     +7.0
``pix_ready``               4000 / 0 (clk)                                       4000 / 0                                  +5586.0   +5696.2   +5761.7   +220.0   +152.8   +111.6
``res_`` outputs            4000 / 0 (clk)                                       4000 / 0                                  +5571.2   +5684.8   +5751.1   +110.7   +75.0    +53.5
``res_ready``               4000 / 0 (clk)                                       4000 / 0                                  +5565.0   +5643.7   +5689.1   +94.1    +73.1    +61.7
``ring_in_``                4500 / 0 (ring_clk)                                  4500 / 0                                  +4910.9   +5089.1   +5189.4   +43.0    +23.9    +13.9
``ring_out_``               4500 / 0 (ring_clk)                                  4500 / 0                                  +5289.4   +5350.5   +5385.7   +98.0    +67.5    +48.9
``scan_in``                 4000 / 0 (clk, ring_clk)                             4000 / 0                                  +5740.4   +5809.3   +5833.3   -5.1     -4.2     -6.7
``scan_out``                4000 / 0 (clk, ring_clk)                             4000 / 0                                  +5648.0   +5733.7   +5785.3   +144.1   +100.2   +73.1
``test_mode``, ``scan_en``  ``test_mode`` 4000 / 0, ``scan_en`` held at 1 (clk)  ``test_mode`` 4000 / 0, ``scan_en`` none  +387.0    +557.2    +651.9    +141.9   +98.8    +71.1
==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======

Clocks at the port registers
----------------------------

The arrival at a register is midway between its early and late rising clock
edge. The insertion delay is the mean over every register of the clock, macros
aside. The port registers are the captures of the input ports and the launches
of the output ports. The bound is 5% of the period or 30 ps, whichever is
larger, and the worst offset of each row equals the sign-off's port skew item.
Both modes give the same registers and arrivals, so only ``func`` is shown.
Times are in ps.

============  ======  =========  ===============  ==============  ==============  =====  =====  =====  ============  =====  ====
clock         corner  registers  insertion delay  range           port registers  min    mean   max    worst offset  bound  over
============  ======  =========  ===============  ==============  ==============  =====  =====  =====  ============  =====  ====
``clk``       SS      20462      303.8            276.7 to 402.0  379             278.9  304.5  401.8  98.0          44.4   5
``ring_clk``  SS      98         97.0             91.1 to 99.0    95              91.2   97.2   99.0   5.8           500.0  0
``clk``       TT      20462      224.7            204.9 to 288.9  379             206.8  225.2  288.7  64.0          44.4   1
``ring_clk``  TT      98         69.7             67.0 to 71.1    95              67.1   69.8   71.1   2.6           500.0  0
``clk``       FF      20462      181.0            165.2 to 226.1  379             166.8  181.3  225.9  44.9          44.4   1
``ring_clk``  FF      98         54.9             53.4 to 56.2    95              53.4   55.0   56.2   1.5           500.0  0
============  ======  =========  ===============  ==============  ==============  =====  =====  =====  ============  =====  ====

The port registers over the bound:

.. code-block:: text

   SS  clk       cur_bits2[6]$_DFF_P_/CLK                          401.8 ps,  +98.0 ps from the insertion delay
   SS  clk       sad[11]$_DFF_P_/CLK                               370.8 ps,  +67.0 ps from the insertion delay
   SS  clk       cur_bits1[12]$_DFF_P_/CLK                         360.3 ps,  +56.5 ps from the insertion delay
   SS  clk       sad[31]$_DFF_P_/CLK                               359.0 ps,  +55.2 ps from the insertion delay
   SS  clk       q_sad[113]$_DFF_P_/CLK                            356.1 ps,  +52.3 ps from the insertion delay
   TT  clk       cur_bits2[6]$_DFF_P_/CLK                          288.7 ps,  +64.0 ps from the insertion delay
   FF  clk       cur_bits2[6]$_DFF_P_/CLK                          225.9 ps,  +44.9 ps from the insertion delay

Open items
----------

The timing rows of ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - key
     - reason
   * - ``barite_me:slack``
     - hold misses by 5.1 ps at SS, 4.2 ps at TT and 6.7 ps at FF in run S11 (R11 routed), on scan_in[1] into the head flop of chain 1 (two endpoints at SS, one at TT and FF); that path fell from +10.0 ps at global route to -8.3 ps on the routed wires. The flow constraints now repair the scan inputs with 20 ps of extra hold margin, not yet rebuilt through routing (runs/signoff_r11.rst)
   * - ``barite_me:electrical``
     - 57 pins at SS, 14 at TT and 16 at FF over the 320 ps slew limit in run S11, worst 392 ps at _105020_/A2 on a three-load net 156 um long; the global-route estimate had passed them. The global-route stage now repairs with 20% slew and capacitance margin, not yet rebuilt through routing (runs/signoff_r11.rst)
   * - ``barite_me:clocks:port_skew/func/*/clk``
     - port register skew of 98 ps at SS, 64 ps at TT and 45 ps at FF against 44.4 ps in run S11, on 5 of 379 port registers at SS, worst cur_bits2[6] at 402 ps against a mean of 304 ps; the clock tree ends at the clock gates' clock pins, so registers behind a gate are clocked later by the gate's delay (runs/signoff_r11.rst)

The port sessions read the platform's Liberty files, and the sign-off reads
its own copy, in which the falling arc from ``CLK`` to ``GCLK`` of the clock
gates has no ``when`` condition. Only the output slacks and the port register
arrivals are compared with the sign-off. The input slacks are not, because the
sign-off keeps only the worst path of each endpoint.
