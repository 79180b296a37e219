Barite-ME integration
=====================

Barite-ME is the motion estimation engine of one encoder core, delivered as a
flat ASAP7 hard block (cell ``barite_me``) with 11 SRAM macros inside. Its
die is 273.888 x 172.800 um. It takes pixels from the fetch unit on its west
edge, returns results to the core across a channel on its east edge, and is
configured and tested through the register ring and the test pins on its
south edge. You place one block per encoder core and tie its
``ring_in_node`` to the number of that core.

The block is signed off and released as 1.2 (commit 405318a). Sign-off run
S29 on the final database of build B5 (flow of commit 8179e72) ended
``SIGNOFF PASS``, and the release run S32 on the same database, from a clean
checkout of the release commit, ended ``SIGNOFF PASS`` with the same
figures. The figures in this guide come from S29, S30 (an earlier release
run) and B5 unless a row names another run. The core holds 97,331 placed cells at 47.67%
utilization. What the sign-off and the views leave to you is listed under
Open items at the end. The ``ID`` register tells release 1.0 from the later
releases (see Register ring).

Clocks and resets
-----------------

==============  ==============  ===========================  ==================
clock           port            frequency                    reset
==============  ==============  ===========================  ==================
``clk``         ``clk``         1.125 GHz (888.9 ps)         ``rst_n``
``ring_clk``    ``ring_clk``    100 MHz, asynchronous to     ``ring_rst_n``
                                ``clk``
==============  ==============  ===========================  ==================

Both clocks are 100 MHz in scan shift. Each reset is active low, asserted
asynchronously and released through a two-flop synchronizer in its own
domain, so you can release it at any time relative to its clock. The control
registers reset synchronously from the synchronizer, so each clock must run
while its reset is low.

The block has its own clock trees. The clock reaches the registers later
than the port by the insertion delay below, and the port budgets of the next
section count from that mean arrival (run S30, from the run record "Sign-off
timing of run S30").

=============  ===========  ===========  ===========
clock          SS (ps)      TT (ps)      FF (ps)
=============  ===========  ===========  ===========
``clk``        301.9        223.3        179.7
``ring_clk``   100.9        71.9         56.5
=============  ===========  ===========  ===========

Every ``clk`` port register is clocked within 26.1 ps of that mean at SS,
against the sign-off's limit of 44.4 ps, and the slowest clock pin slew is
49.2 ps at TT (run S29).

Power-up
~~~~~~~~

1. Hold ``test_mode`` and ``scan_en`` at 0 and tie ``ring_in_node`` to the
   core number.
2. Start ``clk`` and ``ring_clk`` with ``rst_n`` and ``ring_rst_n`` low, and
   keep each reset low for at least four cycles of its own clock.
3. Release the two resets in either order. The cycles from each release
   until the ports take part are given in the Barite-ME interface (Resets).
4. If you want a memory test, run BIST now (see Memory BIST).
5. Write the bias registers if you want values other than 0 (see Register
   ring). ``rst_n`` clears them, and ``ring_rst_n`` and BIST do not.
6. Send a row-start packet first. A normal packet sent before it is answered
   with a window error.

Either domain can be reset alone later. While ``clk`` is in reset, ring
requests complete with status 1 (not ready). While ``ring_clk`` is in reset,
``ring_out_valid`` is low and the engine keeps working with its last register
values. The full rules, including what happens to a packet or ring access in
progress, are in the Barite-ME interface (Resets).

Port budgets
------------

Each budget is the delay that the chip may spend outside the block, counted
from the mean clock arrival at the block's registers. The minimum outside
delay is 0 on every port, and hold is checked against it. The sign-off times
every port with the driver or load in the table, from the mode files
``flow/sdc/barite_me_func.sdc`` and ``barite_me_shift.sdc`` and the port
limits of ``signoff/barite_me.toml``.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget
     - driver or load
   * - ``pix_valid``, ``pix_data``, ``pix_last``
     - in
     - ``clk``
     - 355 ps
     - BUFx2_ASAP7_75t_R
   * - ``pix_ready``
     - out
     - ``clk``
     - 355 ps
     - 4 fF
   * - ``res_ready``
     - in
     - ``clk``
     - 445 ps
     - BUFx4_ASAP7_75t_R
   * - ``res_valid``, ``res_data``, ``res_last``
     - out
     - ``clk``
     - 445 ps
     - 15 fF
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_node``
     - in
     - ``ring_clk``
     - 4.5 ns
     - BUFx4_ASAP7_75t_R
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 4.5 ns
     - 10 fF
   * - ``scan_in[15:1]``
     - in
     - ``clk``
     - 355 ps
     - BUFx4_ASAP7_75t_R
   * - ``scan_out[15:1]``
     - out
     - ``clk``
     - 355 ps
     - 10 fF
   * - ``scan_in[0]``
     - in
     - ``ring_clk``
     - 355 ps
     - BUFx4_ASAP7_75t_R
   * - ``scan_out[0]``
     - out
     - ``ring_clk``
     - 355 ps
     - 10 fF
   * - ``test_mode``, ``scan_en``
     - in
     - none
     - held at 0
     - BUFx4_ASAP7_75t_R
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     -
     -
     - BUFx4_ASAP7_75t_R

The resets are not held to a budget against their clock. The path from
``rst_n`` into its synchronizer and into the gating of ``pix_ready`` and
``res_valid`` is bounded to 888.9 ps, and the path from ``ring_rst_n`` to 5
ns, both without hold.

In scan shift both clocks run at 10 ns and ``scan_en`` is held at 1. Every
scan and stream port then has 4 ns of the period outside the block, the ring
ports keep their 4.5 ns, and ``test_mode`` has 4 ns. The drivers and loads
are those of the functional mode.

In run S30 every port group meets its budget at SS, TT and FF in both modes.
The pixel inputs have the least hold, +2.6 ps at SS, +4.9 ps at TT and +2.0 ps
at FF, above the minimum outside delay of 0. The tightest setup at a port is
``res_ready`` into the clock gate of the result buffer, +39.7 ps at SS, and
that path is the block's worst setup at TT (+126.0 ps) and FF (+172.9 ps). The
block's worst setup at SS is +2.7 ps, inside the binarizer. The slack of
each port group in both modes and at each corner is in the run record
"Sign-off timing of run S30".

Pins
----

Every signal pin has a fixed place, so you can build the fetch unit, the
channel to the core and the ring against it. The block has no pin on the
north edge and none on M7.

======  =====  ================================================  =================
edge    layer  pins                                              span (um)
======  =====  ================================================  =================
west    M4     pixel stream, data bits with the handshake        24.012 to 148.812
               between the two halves
east    M4     result stream, data bits with the handshake       54.732 to 118.092
               between the two halves
south   M5     test pins, ``scan_in``, ring inputs, then the     92.412 to 178.620
               clocks and resets near the middle, then ring
               outputs and ``scan_out``
======  =====  ================================================  =================

The offsets, pitches and the exact x and y of every pin are listed in the
Barite-ME pin order, and the rules behind them in the
Barite-ME interface (Pin placement). The hand-off views also carry the pin
list as ``lef/barite_me_pins.txt``.

Register ring
-------------

The block is one node of the chip's register ring, on ``ring_clk``. A 48-bit
message enters on ``ring_in_valid`` and ``ring_in_data``. A request whose
node field equals ``ring_in_node`` is taken, and its response leaves on
``ring_out_valid`` and ``ring_out_data`` within 16 ``ring_clk`` cycles. Every
other message is passed on one cycle later, unchanged. The ring carries one
access at a time, so the master sends the next request only after the last
response has returned. The message format, the registers and their
addresses are in the Barite-ME interface (Register ring).

Two registers tune the inter/intra hints of the result packet, and neither
changes a vector or a SAD. ``INTRA_BIAS`` (address 0x04) is added to the
intra costs. ``BACKWARD_BIAS`` (address 0x07) is added to the backward SADs,
so that the hints favour the forward reference, which costs the core fewer
bits. Write them while the engine is idle when you need to know which block
is the first to use a new value.

``BACKWARD_BIAS`` is new in release 1.1. Software tells release 1.0 from the
later releases by reading ``ID`` (address 0x00):

=======  ==============  ======================================================
release  ``ID``          ``BACKWARD_BIAS``
=======  ==============  ======================================================
1.0      0x4D450100      absent. An access to 0x07 completes with status 2.
1.1      0x4D450101      read-write, bits 15:0, 0 after ``rst_n``
1.2      0x4D450101      as 1.1
=======  ==============  ======================================================

With ``BACKWARD_BIAS`` at 0, release 1.1 returns exactly the results of
release 1.0, so software that leaves it at 0 runs unchanged on both.

Test access
-----------

Scan
~~~~

The block has full scan in 16 chains. Chain 0 holds the 97 ``ring_clk``
flops, and chains 1 to 15 hold the ``clk`` flops, about 1,366 each in the
B5 netlist. No chain mixes the two clocks, so you shift chain 0 on
``ring_clk`` and the others on ``clk``, both at up to 100 MHz.

===============  =============================================================
pin              use
===============  =============================================================
``test_mode``    1 for the whole test, shift and capture. It opens every clock
                 gate, so that every flop is clocked.
``scan_en``      1 to shift, 0 to capture
``scan_in[n]``   input of chain n
``scan_out[n]``  output of chain n, through a buffer
===============  =============================================================

The six flops with an asynchronous clear in the two reset synchronizers are
not on a chain, and the 11 macros are covered by the memory BIST, not by
scan. Every flop passes its
scan input to ``QN``, so a chain inverts its data once per flop. Your test
pattern tool reads the polarity of each chain from the netlist. Shift is
signed off as the ``shift`` mode. Capture is not timed as a mode of its own.
Its paths are those of ``func`` with every clock gate open, at the 100 MHz
test rate.

Memory BIST
~~~~~~~~~~~

BIST runs in functional operation (``test_mode`` at 0) and is started and
read over the register ring.

1. Write 1 to bit 0 of ``CONTROL`` (address 0x01). The engine stops taking
   new packets at the next packet boundary, with ``pix_ready`` low, and
   waits until it is idle.
2. A March C- test then runs on all 11 macros at once at ``clk`` speed, ten
   operations on each of 256 addresses, about 2,600 ``clk`` cycles.
3. Poll ``STATUS`` (address 0x02) until bit 3 (BIST done) is 1. Bit 4 is 1
   when every macro passed.
4. Read ``BIST_FAIL`` (address 0x03). Bit n is set when macro n failed.
5. Send a row-start packet, because BIST clears the window-valid flag.

=====  ================================================
bit    macro
=====  ================================================
0-2    forward pixel memories ``pixel[0][0..2]``
3-5    backward pixel memories ``pixel[1][0..2]``
6, 7   full-resolution bit memories ``lv3[0]``, ``lv3[1]``
8, 9   half-resolution bit memories ``lv2[0]``, ``lv2[1]``
10     current-block memory ``current``
=====  ================================================

An ``rst_n`` during a run ends it and drops its result. The netlist BIST
check (``make bist-netlist``) passes on the B5 netlist and reports each of
11 injected faults by its own bit.

Power and bumps
---------------

The block's only supply pins are its VDD and VSS straps on M9 under the
chip's bumps. The bumps alternate VDD and VSS column by column on a 50 um
pitch and land directly on the block's grid. M8 and M9 over the block carry
that grid and nothing else.

In run S29 the block draws 93.9 mW on the sustained bidirectional workload
at TT and 1.125 GHz, of which 66.6 mW is in the macros and 1.6 mW is
leakage. The macro figures rest on the project's estimates of 3 mW per
256x64 and 128x64 memory and 1.5 mW per other memory, so the total is an
estimate. Over the workload's steady window, without its reset and first
blocks, it draws 94.9 mW (run S33), the highest of the bench runs. Plan the
chip's supply for 1.25 times that power, 118.6 mW. The static drop at the
workload is 1.80% on VDD and 1.52% on VSS; scaled to 1.25 times the steady
window's power it is 2.27% and 1.92%, against the block's share of 2.4% (3%
at 1.25 times).

The bump positions, with the number of bumps on each net, are given in the
Barite-ME plan (Bumps). The grid as built, with its strap widths, pitches
and via arrays, is in the Barite-ME plan (Grid as built), and the IR maps at
the workload, of run S14 on the same grid in release 1.0, are in the run
record "Power and static drop at the workload".

Routing over the block
----------------------

The block routes its signals on M1 to M7 and keeps a third of M7 free for
the chip's encoder buses. The free tracks form vertical corridors that run
over the whole height of the die.

===============================  ============================================
item                             value
===============================  ============================================
corridor width                   4.096 um (64 M7 tracks)
corridor pitch                   12.288 um (192 M7 tracks)
first corridor                   x = 2.160 to 6.256 um, at the core's west
                                 edge
last corridor                    x = 260.208 to 264.304 um
corridors                        22
===============================  ============================================

The x values are in the block's die coordinates. The block's database holds
the corridors as M7 routing blockages, and the LEF abstract leaves them open,
so your router sees them as free M7 tracks and everything else on M1 to M7 as
obstructed. You may route north-south on M7 inside the corridors and nowhere
else over the block. Neither the block's signals nor its power straps use the
corridors, and 79.9% of the M7 tracks are free of block wiring (routed-wiring
check on B5). M8 and M9 are the block's power grid, so no chip signal may
cross the block on them.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/views/handoff/``, one Liberty corner per OpenROAD session, and reads
each of them back. The views of B5 were built, read back and compared with
S29 (the run record of release 1.2), and the run record "Hand-off views of
R13" describes the same checks on release 1.0.

============  ===============================================================
folder        contents
============  ===============================================================
``gds``       ``barite_me.gds``, the routed and filled layout. The SRAM macros
              are black boxes in it, to be replaced by the memory views.
``lef``       ``barite_me.lef``, the abstract with open M7 corridors, and
              ``barite_me_pins.txt``, the pin list by edge
``lib``       ``barite_me_CORNER.lib``, the timing model at slow (SS, 0.63 V,
              100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C),
              and ``barite_me_model.sdc``, the constraints the models were
              written under
``verilog``   ``barite_me.v``, the netlist without taps and fill, and
              ``barite_me_pg.v`` with supplies for LVS
``spef``      ``barite_me.spef``, the extracted parasitics, one file for
              every corner because ASAP7 has one RC rule set
``sdc``       ``barite_me_func.sdc`` and ``barite_me_shift.sdc``, the
              constraints of each mode
============  ===============================================================

The models are made with propagated clocks, so their arcs include the
insertion delay of the block's clock trees, and you time the block at the
chip level from its Liberty model. The two mode files source
``/opt/signoff/sdc.tcl`` for the mean clock arrival that the budgets count
from, so they are read where that file is installed. All macros have a
typical timing view only, so paths through them are estimates at every
corner. How far the models depart from the sign-off at each corner is given
in the Barite-ME hand-off views (Timing models).

Open items
----------

Run S29 ended ``SIGNOFF PASS`` with 28 checks passing, the release runs S30
and S32 with 29, and ``signoff/pending`` is empty. What is left are limits of the views and of
the checks, which you cover at the top.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - item
     - figure
     - what you do
   * - The models give only the latest clock-to-output of each output, so
       output hold against them is optimistic.
     - up to 107.0 ps on ``pix_ready`` and 53.2 ps on the ``res_`` outputs at
       SS (B5 views against S29)
     - Time hold on the stream ports with the netlist, the SPEF and the mode
       constraints.
   * - The models carry no on-chip variation and no clock uncertainty.
     - input setup 22 to 29 ps and input hold up to 18 ps optimistic at SS,
       so the slow model shows 15.8 ps of hold on the pixel inputs where the
       block has 2.6 ps
     - Add both at the top, and time the pixel inputs on the netlist.
   * - The SRAM macros have typical timing views only, and their power is
       the project's estimate.
     - every path through a macro, 66.6 mW of the 93.9 mW, and
       so the IR drop
     - Treat these figures as estimates, and time the macro paths again
       with corner views of the memories when you have them.
   * - The sign-off's DRC samples a fifth of the die.
     - 101 of the 504 windows of 10 um, clean apart from the 16 rules that
       stock blocks break too; 44 further draws (``--seed``) on B5 also pass
       and reach 408 windows, which hold 99.5% of the placed cells, so 96
       windows, 55 of them without a placed cell, stay unchecked
     - Run the DRC deck on the whole stream (``make drc-full``), which has
       not finished on this block, or your own deck on the chip.
   * - ASAP7 has no LVS deck.
     - The sign-off traced the stream's metal and vias to the cell pins and
       extracted no device. The macros are black boxes taken as their LEF
       pins.
     - Run LVS at the top with the memory views in place.
