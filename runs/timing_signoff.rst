Sign-off timing of run S14
==========================

Run S14 is the sign-off of database R13 at commit c701e02. It timed the routed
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
func   SS      +6.3    +2.3
func   TT      +100.5  +6.0
func   FF      +146.9  +2.7
shift  SS      +349.5  +2.3
shift  TT      +519.6  +6.0
shift  FF      +613.8  +2.7
=====  ======  ======  ====

The excerpts below keep the header, the clock pin that launches the path or
that its input delay counts from, the first and last stages of the data path,
the capture clock pin and the check. Times are in ns as the reports give them.

func, SS, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: u_subpel.g_ref[0].rank_select[0]$_SDFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_subpel.g_ref[0].a2_upper[13]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
       20   17.0634    0.0367    0.0576    0.3185 ^ clkbuf_leaf_45_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0371    0.0022    0.3207 ^ u_subpel.g_ref[0].rank_select[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.0815    0.0378    0.0742    0.3950 v u_subpel.g_ref[0].rank_select[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       ... 20 more lines
                       0.0126    0.0001    1.1174 v u_subpel.g_ref[0].a2_upper[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1174   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0296    0.0002    1.1640 ^ u_subpel.g_ref[0].a2_upper[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0250    1.1390   clock uncertainty
                                 0.0000    1.1390   clock reconvergence pessimism
                                -0.0153    1.1237   library setup time
                                           1.1237   data required time
                                           0.0063   slack (MET)

func, SS, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: pix_data[120] (input port clocked by clk)
   Endpoint: u_front.u_parser.spare_data[120]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0414    0.0010    0.2779 ^ u_front.u_binarizer.g_queue[5].stored[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2779 v input external delay
        1    0.5404    0.0105    0.0017    0.2796 v pix_data[120] (in)
        3   18.5296    0.0943    0.0395    0.3190 v input127/Y (BUFx2_ASAP7_75t_L)
                       0.1334    0.0313    0.3503 v u_front.u_parser.spare_data[120]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3503   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0532    0.0024    0.3336 ^ u_front.u_parser.spare_data[120]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3416   clock uncertainty
                                 0.0000    0.3416   clock reconvergence pessimism
                                 0.0064    0.3480   library hold time
                                           0.3480   data required time
                                           0.0023   slack (MET)

func, TT, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result.u_cg_out.u_icg_copy_459
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0326    0.0016    0.2399 ^ u_search.quadrant_cost[818]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.6849 v input external delay
        1    2.8498    0.0131    0.0040    0.6889 v res_ready (in)
       ... 5 more lines
                       0.0419    0.0128    0.9000 v u_result.u_cg_out.u_icg_copy_459/ENA (ICGx2_ASAP7_75t_R)
                                           0.9000   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0131    0.0004    1.0671 ^ u_result.u_cg_out.u_icg_copy_459/CLK (ICGx2_ASAP7_75t_R)
                                -0.0250    1.0421   clock uncertainty
                                 0.0000    1.0421   clock reconvergence pessimism
                                -0.0416    1.0004   library setup time
                                           1.0004   data required time
                                           0.1005   slack (MET)

func, TT, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: pix_data[63] (input port clocked by clk)
   Endpoint: u_front.u_parser.spare_data[63]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0294    0.0012    0.2058 ^ u_search.quadrant_cost[818]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2058 v input external delay
        1    0.5945    0.0068    0.0012    0.2070 v pix_data[63] (in)
        3   18.5721    0.0672    0.0267    0.2337 v input191/Y (BUFx2_ASAP7_75t_L)
                       0.0948    0.0223    0.2560 v u_front.u_parser.spare_data[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2560   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0306    0.0011    0.2414 ^ u_front.u_parser.spare_data[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2494   clock uncertainty
                                 0.0000    0.2494   clock reconvergence pessimism
                                 0.0006    0.2500   library hold time
                                           0.2500   data required time
                                           0.0060   slack (MET)

func, FF, setup
~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_result.u_cg_out.u_icg_copy_459
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0215    0.0045    0.1915 ^ u_pixel_1_0.stage_en$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.4450    0.6365 v input external delay
        1    3.1501    0.0098    0.0032    0.6397 v res_ready (in)
       ... 5 more lines
                       0.0417    0.0129    0.8308 v u_result.u_cg_out.u_icg_copy_459/ENA (ICGx2_ASAP7_75t_R)
                                           0.8308   data arrival time

                                 0.8889    0.8889   clock clk (rise edge)
       ...
                       0.0106    0.0005    1.0345 ^ u_result.u_cg_out.u_icg_copy_459/CLK (ICGx2_ASAP7_75t_R)
                                -0.0250    1.0095   clock uncertainty
                                 0.0000    1.0095   clock reconvergence pessimism
                                -0.0318    0.9777   library setup time
                                           0.9777   data required time
                                           0.1469   slack (MET)

func, FF, hold
~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: pix_data[45] (input port clocked by clk)
   Endpoint: u_front.u_parser.spare_data[45]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0192    0.0035    0.1668 ^ u_pixel_1_0.stage_en$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1668 v input external delay
        1    0.6125    0.0049    0.0009    0.1677 v pix_data[45] (in)
        3   16.6633    0.0515    0.0220    0.1897 v input171/Y (BUFx2_ASAP7_75t_R)
                       0.0718    0.0168    0.2065 v u_front.u_parser.spare_data[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2065   data arrival time

                                 0.0000    0.0000   clock clk (rise edge)
       ...
                       0.0225    0.0013    0.1934 ^ u_front.u_parser.spare_data[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2014   clock uncertainty
                                 0.0000    0.2014   clock reconvergence pessimism
                                 0.0024    0.2038   library hold time
                                           0.2038   data required time
                                           0.0027   slack (MET)

shift, SS, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_node.u_out_gate.u_icg_copy_472
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   12.9653    0.0611    0.0332    0.0332 ^ clk (in)
       ...
                       0.0470    0.0013    0.3248 ^ u_front.u_binarizer.g_queue[5].stored[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.3248 ^ input external delay
        1    3.0091    0.0214    0.0070    4.3318 ^ test_mode (in)
       ... 4 more lines
                       0.0838    0.0071    4.5699 ^ u_ring_node.u_out_gate.u_icg_copy_472/SE (ICGx4_ASAP7_75t_R)
                                           4.5699   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0806    4.9194   library setup time
                                           4.9194   data required time
                                           0.3495   slack (MET)

shift, SS, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at SS, at +2.3 ps.

shift, TT, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_node.u_out_gate.u_icg_copy_472
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   13.3320    0.0401    0.0235    0.0235 ^ clk (in)
       ...
                       0.0326    0.0016    0.2399 ^ u_search.quadrant_cost[818]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.2399 ^ input external delay
        1    3.1744    0.0144    0.0047    4.2446 ^ test_mode (in)
       ... 4 more lines
                       0.0589    0.0072    4.4276 ^ u_ring_node.u_out_gate.u_icg_copy_472/SE (ICGx4_ASAP7_75t_R)
                                           4.4276   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0528    4.9472   library setup time
                                           4.9472   data required time
                                           0.5196   slack (MET)

shift, TT, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at TT, at +6.0 ps.

shift, FF, setup
~~~~~~~~~~~~~~~~

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_ring_cdc.u_held_gate.u_icg_copy_468
             (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
        2   13.8774    0.0289    0.0133    0.0133 ^ clk (in)
       ...
                       0.0215    0.0045    0.1915 ^ u_pixel_1_0.stage_en$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 4.0000    4.1915 v input external delay
        1    3.4304    0.0103    0.0037    4.1952 v test_mode (in)
       ... 4 more lines
                       0.0417    0.0067    4.3534 v u_ring_cdc.u_held_gate.u_icg_copy_468/SE (ICGx4_ASAP7_75t_R)
                                           4.3534   data arrival time

                                 5.0000    5.0000   max_delay
                                -0.0328    4.9672   library setup time
                                           4.9672   data required time
                                           0.6138   slack (MET)

shift, FF, hold
~~~~~~~~~~~~~~~

The same path as in ``func`` at FF, at +2.7 ps.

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
``pix_`` inputs             355 / 0 (clk)            355 / 0     +34.9      +174.6     +246.4     +2.3       +6.0       +2.7
``pix_ready``               355 / 0 (clk)            355 / 0     +140.3     +247.0     +308.0     +228.5     +158.3     +115.1
``res_`` outputs            445 / 0 (clk)            445 / 0     +44.5      +152.2     +213.6     +97.1      +66.0      +46.5
``res_ready``               445 / 0 (clk)            445 / 0     +16.2      +100.5     +146.9     +108.6     +86.3      +75.0
``ring_in_``                4500 / 0 (ring_clk)      4500 / 0    +4943.6    +5112.7    +5207.5    +41.8      +24.8      +14.7
``ring_out_``               4500 / 0 (ring_clk)      4500 / 0    +5293.6    +5353.8    +5388.3    +96.1      +66.1      +48.2
``scan_in``                 355 / 0 (clk, ring_clk)  355 / 0     +268.5     +337.5     +369.4     +7.1       +8.3       +8.0
``scan_out``                355 / 0 (clk, ring_clk)  355 / 0     +155.8     +249.1     +302.5     +168.5     +114.2     +82.4
``test_mode``, ``scan_en``  held at 0                none        not timed  not timed  not timed  not timed  not timed  not timed
==========================  =======================  ==========  =========  =========  =========  =========  =========  =========

In ``shift``, with the outside delays and bounds as maximum / minimum:

==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======
ports                       outside (ps)                                         bound (ps)                                setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==========================  ===================================================  ========================================  ========  ========  ========  =======  =======  =======
``pix_`` inputs             4000 / 0 (clk)                                       4000 / 0                                  +5501.0   +5640.7   +5712.5   +2.3     +6.0     +2.7
``pix_ready``               4000 / 0 (clk)                                       4000 / 0                                  +5606.4   +5713.1   +5774.1   +228.5   +158.3   +115.1
``res_`` outputs            4000 / 0 (clk)                                       4000 / 0                                  +5600.6   +5708.3   +5769.7   +97.1    +66.0    +46.5
``res_ready``               4000 / 0 (clk)                                       4000 / 0                                  +5572.3   +5656.6   +5703.0   +108.6   +86.3    +75.0
``ring_in_``                4500 / 0 (ring_clk)                                  4500 / 0                                  +4943.6   +5112.7   +5207.5   +41.8    +24.8    +14.7
``ring_out_``               4500 / 0 (ring_clk)                                  4500 / 0                                  +5293.6   +5353.8   +5388.3   +96.1    +66.1    +48.2
``scan_in``                 4000 / 0 (clk, ring_clk)                             4000 / 0                                  +5734.6   +5803.7   +5835.5   +7.1     +8.3     +8.0
``scan_out``                4000 / 0 (clk, ring_clk)                             4000 / 0                                  +5621.9   +5715.2   +5768.6   +168.5   +114.2   +82.4
``test_mode``, ``scan_en``  ``test_mode`` 4000 / 0, ``scan_en`` held at 1 (clk)  ``test_mode`` 4000 / 0, ``scan_en`` none  +349.5    +519.6    +613.8    +157.9   +112.8   +88.3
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
``clk``       SS      20462      301.4            269.7 to 395.0  381             278.2  303.1  320.4  23.2          44.4   0
``ring_clk``  SS      98         96.1             90.8 to 98.2    94              90.8   96.4   98.2   5.3           500.0  0
``clk``       TT      20462      222.8            198.4 to 283.6  381             207.2  224.1  242.0  19.2          44.4   0
``ring_clk``  TT      98         69.0             66.8 to 70.6    94              66.8   69.1   70.6   2.2           500.0  0
``clk``       FF      20462      179.2            158.4 to 221.7  381             167.7  180.1  198.1  18.9          44.4   0
``ring_clk``  FF      98         54.3             53.0 to 55.8    94              53.0   54.3   55.8   1.5           500.0  0
============  ======  =========  ===============  ==============  ==============  =====  =====  =====  ============  =====  ====

Open items
----------

``signoff/pending`` holds no timing row.

The port sessions read the platform's Liberty files, and the sign-off reads
its own copy, in which the falling arc from ``CLK`` to ``GCLK`` of the clock
gates has no ``when`` condition. Only the output slacks and the port register
arrivals are compared with the sign-off. The input slacks are not, because the
sign-off keeps only the worst path of each endpoint.
