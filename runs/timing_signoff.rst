Sign-off timing of run S30
==========================

Run S30 is the sign-off of database B5 at commit 8179e72. It timed the routed
block on its own extraction in the ``func`` and ``shift`` modes at the SS, TT
and FF corners, with propagated clocks, 5% derates on cells and nets and 10%
on the macros. This record is written by ``make timing-report`` from the run
folder and from the port sessions of ``scripts/port_clocks.tcl``. Slacks are
in ps.

Timing checks
-------------

The sign-off ended ``SIGNOFF PASS``. Its timing checks:

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - check
     - status
     - items passed
     - items failed
   * - ``slack``
     - pass
     - 42 of 42
     - none
   * - ``clocks``
     - pass
     - 16 of 16
     - none
   * - ``electrical``
     - pass
     - 13 of 13
     - none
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
func   SS      +2.7    +2.6
func   TT      +126.0  +4.9
func   FF      +172.9  +2.0
shift  SS      +372.6  +2.6
shift  TT      +537.4  +4.9
shift  FF      +627.6  +2.0
=====  ======  ======  ====

The excerpts below keep the header, the clock pin that launches the path or
that its input delay counts from, the first and last stages of the data path,
the capture clock pin and the check. Times are in ns as the reports give them.

func, SS, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_front.u_binarizer.u_pipeline.row_pixels[32]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_front.u_binarizer.u_pipeline.half_pixels[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
       12    8.4198    0.0385    0.0468    0.3208 ^ u_front.u_binarizer.u_pipeline.u_gate_row.u_icg_copy_147/GCLK (ICGx4_ASAP7_75t_R)
                       0.0386    0.0009    0.3217 ^ u_front.u_binarizer.u_pipeline.row_pixels[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        7    6.0035    0.0698    0.0974    0.4191 v u_front.u_binarizer.u_pipeline.row_pixels[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       ... 14 more lines
                       0.2888    0.0359    1.1032 ^ u_front.u_binarizer.u_pipeline.half_pixels[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1032   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0407    0.0006    1.1675 ^ u_front.u_binarizer.u_pipeline.half_pixels[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0250    1.1425   clock uncertainty
                                 0.0102    1.1527   clock reconvergence pessimism
                                -0.0468    1.1059   library setup time
                                           1.1059   data required time
                                           0.0027   slack (MET)

func, SS, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: pix_data[4] (input port clocked by clk)
   Endpoint: u_front.u_parser.spare_data[4]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0347    0.0016    0.2781 ^ u_subpel.g_ref[0].row_last[132]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2781 v input external delay
        1    0.5529    0.0106    0.0017    0.2799 v pix_data[4] (in)
        2   19.7138    0.1000    0.0445    0.3244 v input176/Y (BUFx2_ASAP7_75t_L)
                       0.1227    0.0239    0.3483 v u_front.u_parser.spare_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3483   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0475    0.0019    0.3323 ^ u_front.u_parser.spare_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3403   clock uncertainty
                                 0.0000    0.3403   clock reconvergence pessimism
                                 0.0054    0.3457   library hold time
                                           0.3457   data required time
                                           0.0026   slack (MET)

func, TT, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result.u_cg_out.u_icg_copy_462
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0218    0.0002    0.2402 ^ u_search.u_lv1_window.lane[1].store_row[8].bits[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.6852 v input external delay
        1    1.5846    0.0109    0.0023    0.6874 v res_ready (in)
       ... 5 more lines
                       0.1439    0.0479    0.8588 v u_result.u_cg_out.u_icg_copy_462/ENA (ICGx4_ASAP7_75t_R)
                                           0.8588   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0152    0.0008    1.0682 ^ u_result.u_cg_out.u_icg_copy_462/CLK (ICGx4_ASAP7_75t_R)
                                -0.0250    1.0432   clock uncertainty
                                 0.0000    1.0432   clock reconvergence pessimism
                                -0.0584    0.9848   library setup time
                                           0.9848   data required time
                                           0.1260   slack (MET)

func, TT, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: pix_data[126] (input port clocked by clk)
   Endpoint: u_front.u_parser.spare_data[126]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0190    0.0001    0.2064 ^ u_search.u_lv1_window.lane[1].store_row[8].bits[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2064 v input external delay
        1    0.5915    0.0068    0.0012    0.2076 v pix_data[126] (in)
        3   18.6739    0.0676    0.0284    0.2360 v input133/Y (BUFx2_ASAP7_75t_L)
                       0.0915    0.0206    0.2566 v u_front.u_parser.spare_data[126]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2566   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0310    0.0008    0.2430 ^ u_front.u_parser.spare_data[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2510   clock uncertainty
                                 0.0000    0.2510   clock reconvergence pessimism
                                 0.0007    0.2517   library hold time
                                           0.2517   data required time
                                           0.0049   slack (MET)

func, FF, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result.u_cg_out.u_icg_copy_462
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0213    0.0020    0.1931 ^ u_subpel.g_ref[0].sum_upper[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.6381 v input external delay
        1    1.7340    0.0078    0.0018    0.6398 v res_ready (in)
       ... 5 more lines
                       0.1441    0.0479    0.7920 v u_result.u_cg_out.u_icg_copy_462/ENA (ICGx4_ASAP7_75t_R)
                                           0.7920   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0124    0.0008    1.0358 ^ u_result.u_cg_out.u_icg_copy_462/CLK (ICGx4_ASAP7_75t_R)
                                -0.0250    1.0108   clock uncertainty
                                 0.0000    1.0108   clock reconvergence pessimism
                                -0.0459    0.9649   library setup time
                                           0.9649   data required time
                                           0.1729   slack (MET)

func, FF, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: pix_data[4] (input port clocked by clk)
   Endpoint: u_front.u_parser.spare_data[4]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0187    0.0015    0.1664 ^ u_subpel.g_ref[0].sum_upper[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1664 v input external delay
        1    0.6437    0.0050    0.0010    0.1674 v pix_data[4] (in)
        2   19.8916    0.0545    0.0183    0.1856 v input176/Y (BUFx2_ASAP7_75t_L)
                       0.0900    0.0240    0.2097 v u_front.u_parser.spare_data[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2097   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0233    0.0021    0.1975 ^ u_front.u_parser.spare_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2055   clock uncertainty
                                 0.0000    0.2055   clock reconvergence pessimism
                                 0.0022    0.2076   library hold time
                                           0.2076   data required time
                                           0.0020   slack (MET)

shift, SS, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_cdc.u_held_gate.u_icg
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   12.9674    0.0611    0.0333    0.0333 ^ clk (in)
       ...
                       0.0413    0.0021    0.3256 ^ u_subpel.g_ref[0].row_last[132]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.3256 ^ input external delay
        1    2.3898    0.0191    0.0054    4.3310 ^ test_mode (in)
       ... 4 more lines
                       0.0749    0.0093    4.5481 ^ u_ring_cdc.u_held_gate.u_icg/SE (ICGx4_ASAP7_75t_R)
                                           4.5481   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0793    4.9207   library setup time
                                           4.9207   data required time
                                           0.3726   slack (MET)

shift, SS, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at SS, at +2.6 ps.

shift, TT, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_cdc.u_held_gate.u_icg
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   13.3342    0.0401    0.0236    0.0236 ^ clk (in)
       ...
                       0.0218    0.0002    0.2402 ^ u_search.u_lv1_window.lane[1].store_row[8].bits[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.2402 ^ input external delay
        1    2.5551    0.0129    0.0037    4.2438 ^ test_mode (in)
       ... 4 more lines
                       0.0546    0.0092    4.4100 ^ u_ring_cdc.u_held_gate.u_icg/SE (ICGx4_ASAP7_75t_R)
                                           4.4100   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0525    4.9475   library setup time
                                           4.9475   data required time
                                           0.5374   slack (MET)

shift, TT, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at TT, at +4.9 ps.

shift, FF, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_cdc.u_held_gate.u_icg
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   13.8795    0.0289    0.0193    0.0193 ^ clk (in)
       ...
                       0.0213    0.0020    0.1931 ^ u_subpel.g_ref[0].sum_upper[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.1931 v input external delay
        1    2.8111    0.0093    0.0029    4.1959 v test_mode (in)
       ... 4 more lines
                       0.0422    0.0093    4.3395 v u_ring_cdc.u_held_gate.u_icg/SE (ICGx4_ASAP7_75t_R)
                                           4.3395   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0329    4.9671   library setup time
                                           4.9671   data required time
                                           0.6276   slack (MET)

shift, FF, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at FF, at +2.0 ps.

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
``pix_`` inputs             355 / 0 (clk)            355 / 0     +36.0      +173.9     +245.1     +2.6       +4.9       +2.0
``pix_ready``               355 / 0 (clk)            355 / 0     +137.2     +243.1     +306.6     +211.8     +143.1     +103.2
``res_`` outputs            445 / 0 (clk)            445 / 0     +47.6      +155.3     +218.8     +116.1     +78.5      +56.8
``res_ready``               445 / 0 (clk)            445 / 0     +39.7      +126.0     +172.9     +48.3      +37.0      +31.3
``ring_in_``                4500 / 0 (ring_clk)      4500 / 0    +4958.5    +5116.8    +5203.9    +49.7      +27.4      +16.1
``ring_out_``               4500 / 0 (ring_clk)      4500 / 0    +5273.8    +5341.0    +5379.3    +102.1     +68.3      +48.2
``scan_in``                 355 / 0 (clk, ring_clk)  355 / 0     +253.0     +335.9     +365.2     +11.5      +13.1      +12.7
``scan_out``                355 / 0 (clk, ring_clk)  355 / 0     +122.3     +223.4     +283.8     +161.3     +108.2     +77.5
``test_mode``, ``scan_en``  held at 0                none        not timed  not timed  not timed  not timed  not timed  not timed
==========================  =======================  ==========  =========  =========  =========  =========  =========  =========

In ``shift``, with the outside delays and bounds as maximum / minimum:

==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======
ports                       outside (ps)                                         bound (ps)                                setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======
``pix_`` inputs             4000 / 0 (clk)                                       4000 / 0                                  +5502.1   +5640.0   +5711.2   +2.6     +4.9     +2.0
``pix_ready``               4000 / 0 (clk)                                       4000 / 0                                  +5603.3   +5709.2   +5772.7   +211.8   +143.1   +103.2
``res_`` outputs            4000 / 0 (clk)                                       4000 / 0                                  +5603.7   +5711.4   +5774.9   +116.1   +78.5    +56.8
``res_ready``               4000 / 0 (clk)                                       4000 / 0                                  +5595.8   +5682.1   +5729.0   +48.3    +37.0    +31.3
``ring_in_``                4500 / 0 (ring_clk)                                  4500 / 0                                  +4958.5   +5116.8   +5203.9   +49.7    +27.4    +16.1
``ring_out_``               4500 / 0 (ring_clk)                                  4500 / 0                                  +5273.8   +5341.0   +5379.3   +102.1   +68.3    +48.2
``scan_in``                 4000 / 0 (clk, ring_clk)                             4000 / 0                                  +5719.1   +5802.0   +5831.3   +11.5    +13.1    +12.7
``scan_out``                4000 / 0 (clk, ring_clk)                             4000 / 0                                  +5588.4   +5689.5   +5749.9   +161.3   +108.2   +77.5
``test_mode``, ``scan_en``  ``test_mode`` 4000 / 0, ``scan_en`` held at 1 (clk)  ``test_mode`` 4000 / 0, ``scan_en`` none  +372.6    +537.4    +627.6    +158.1   +112.9   +86.7
==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======

Clocks at the port registers
----------------------------

The arrival at a register is midway between its early and late rising clock
edge. The insertion delay is the mean over every register of the clock, macros
aside. The port registers are the captures of the input ports and the launches
of the output ports. The bound is 5% of the period or 30 ps, whichever is
larger, and the worst offset of each row matches the sign-off's port skew item
to within 0.5 ps. Both modes give the same registers and arrivals, so only
``func`` is shown. Times are in ps.

============  ======  =========  ===============  ==============  ==============  =====  =====  =====  ============  =====  ====
clock         corner  registers  insertion delay  range           port registers  min    mean   max    worst offset  bound  over
============  ======  =========  ===============  ==============  ==============  =====  =====  =====  ============  =====  ====
``clk``       SS      20481      301.9            272.0 to 376.5  381             275.7  303.9  311.4  26.2          44.4   0
``ring_clk``  SS      100        100.9            96.1 to 102.2   94              96.1   101.2  102.2  4.8           500.0  0
``clk``       TT      20481      223.3            201.7 to 273.1  381             204.6  224.9  230.3  18.7          44.4   0
``ring_clk``  TT      100        71.9             70.1 to 72.9    94              70.1   72.0   72.9   1.8           500.0  0
``clk``       FF      20481      179.7            162.3 to 215.7  381             165.1  180.9  185.2  14.6          44.4   0
``ring_clk``  FF      100        56.5             55.7 to 57.4    94              55.7   56.5   57.4   0.9           500.0  0
============  ======  =========  ===============  ==============  ==============  =====  =====  =====  ============  =====  ====

Open items
----------

``signoff/pending`` holds no timing row.

The port sessions read the platform's Liberty files, and the sign-off reads
its own copy, in which the falling arc from ``CLK`` to ``GCLK`` of the clock
gates has no ``when`` condition. Only the output slacks and the port register
arrivals are compared with the sign-off. The input slacks are not, because the
sign-off keeps only the worst path of each endpoint.
