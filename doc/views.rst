Barite-ME hand-off views
========================

Barite-ME is handed to chip integration as one hard block, ``barite_me``,
with the views below. They are written from the final database by
``make views`` into ``build/views/handoff/``, and each is read back before
the target ends. The views on hand are those of build B5, the database of
release 1.2 that sign-off runs S29 and S30 passed, and the figures in this
guide come from them (the run record of release 1.2). The run record
"Hand-off views of R13" gives the same checks on release 1.0.

Views
-----

=========================  ==============================  ================================================
view                       file                            contents
=========================  ==============================  ================================================
layout                     ``gds/barite_me.gds``           the streamed final database, macros empty
abstract                   ``lef/barite_me.lef``           pins, supply pins and obstructions
pin order                  ``lef/barite_me_pins.txt``      every signal pin by side, with position and layer
timing models              ``lib/barite_me_slow.lib``,     one Liberty cell each, written at SS, TT and FF
                           ``lib/barite_me_typical.lib``,
                           ``lib/barite_me_fast.lib``
model constraints          ``lib/barite_me_model.sdc``     the constraints the models were written under
netlist                    ``verilog/barite_me.v``         without taps and fill
netlist with supplies      ``verilog/barite_me_pg.v``      every cell, with ``VDD`` and ``VSS``, for LVS
parasitics                 ``spef/barite_me.spef``         the extraction of the routed wires
constraints                ``sdc/barite_me_func.sdc``,     the two sign-off modes
                           ``sdc/barite_me_shift.sdc``
=========================  ==============================  ================================================

The corners are those of the plan: slow is SS at 0.63 V and 100 C, typical
is TT at 0.70 V and 25 C, and fast is FF at 0.77 V and 0 C. The SRAM macros
have a typical view only, so their arcs are estimates at every corner.

ASAP7 has one RC rule set, so there is one extraction corner and one SPEF,
which serves the slow, typical and fast libraries alike.

Abstract
--------

Signal pins are on M4 (west and east edges) and M5 (south edge). The supply
pins ``VDD`` and ``VSS`` are the M9 straps under each bump landing, five
straps of 1.6 um per bump, and they are the block's only supply pins.

Every layer from M1 to M7 is covered by obstructions over the whole block,
except for an opening of one minimum spacing around each pin on its own
layer. M7 has the top's corridors left open: 22 columns of 4.096 um every
12.288 um, starting at the core's west edge (2.16 um from the die edge). You
can route the encoder buses straight across the block in them and nowhere
else. M8 and M9 carry the block's power grid, and the top must not route on
them over the block. The abstract obstructs M8 as one rectangle from 2.36 to
170.36 um in y, and M9 over each bump column and each gap between them.

In the abstract of B5, M1 to M6 are covered completely and M7 is 67.10%
covered, with the 337 signal pins placed as in the Barite-ME pin order and
60 M9 rectangles on each supply pin.

Timing models
-------------

Each model is written in an OpenROAD session of its own, from the routed
database, the SPEF and the functional constraints, with propagated clocks.
Every arc counts from the block's ``clk`` or ``ring_clk`` pin. You must
give the block's pins your own drivers and loads, because the models are
written without ``set_driving_cell`` and ``set_load``. A driving cell on a
clock port would otherwise be counted into every arc.

The models carry no on-chip variation and no clock uncertainty, so you must
add both at the top. They give one clock-to-output per output, the latest
at that corner, so a hold check at the top against them is optimistic by
the spread between the earliest and the latest path to the pin. This
spread is largest on ``pix_ready`` and ``res_valid``, which are also gated
by the reset. You should time hold on the stream ports with the netlist and
the SPEF, because the pixel inputs keep only 2.6 ps of hold at SS in S29.

``make views-compare``, described below, measured these differences for the
B5 models against S29. Model slack less sign-off slack, in ps, on the port
of each group with the largest difference (for output hold of ``res_``,
``res_valid`` at every corner):

========  ===================  ===================  ===========  ===========  ============
corner    output hold,         output hold,         input setup  input hold   output setup
          ``pix_ready``        ``res_valid``        (worst)      (worst)      (worst)
========  ===================  ===================  ===========  ===========  ============
slow      +107.0               +53.2                +29.2        +17.8        -25.1
typical   +85.6                +45.7                +24.2        +9.0         -22.4
fast      +71.0                +39.7                +21.7        +5.5         -21.0
========  ===================  ===================  ===========  ===========  ============

A positive difference means the model is optimistic. The worst columns take
the largest difference over all port groups: input setup on ``pix_data[56]``
at slow and ``pix_data[28]`` at typical and fast, input hold on
``pix_valid`` at slow and typical and on ``ring_in_valid`` at fast, and
output setup on ``res_data[44]``. The port names come from running
``scripts/views_compare.py`` again on the same B5 views and S29 timing, once
it printed them; every figure equalled the earlier run's.

The models are those of the functional mode (``scan_en`` and
``test_mode`` held at 0), so ``scan_en`` and ``test_mode`` have no arcs.
Scan shift is timed with the netlist, the SPEF and
``sdc/barite_me_shift.sdc``.

Constraints
-----------

Both mode files source ``/opt/signoff/sdc.tcl``, which sets each port's
budget against the mean clock arrival at the block's registers, so you must
read them where that file is installed, after the netlist and the SPEF. The
budgets are those of the Barite-ME plan (Targets).

Building and checking
---------------------

You build and check the views from the project's root::

   make views
   make views-compare

``make views`` runs three OpenROAD sessions to write the views (slow first,
because it also writes the views that do not depend on the corner and the
SPEF). It then reads every view back in sessions of their own and fails on
the first view that is missing, empty or does not read:

- the abstract and the three models in one session, with the pins held to
  the pin order, the supply pins to M9, every signal pin present in each
  model, M1 to M6 covered and exactly the corridors open on M7;
- the netlist, the SPEF and each mode's constraints at each corner, six
  sessions, which require every loaded net to be annotated, ``check_setup``
  to be clean and the slack of every port to be recorded in
  ``build/views/check/``;
- the GDS in KLayout's Python module (``PYTHON_EXE``), held to the
  abstract's outline with shapes on M1 to M9.

``make views-compare`` needs the timing of a sign-off run on the same database
(``SIGNOFF_TIMING``, by default ``build/signoff/barite_me/timing``), so you
run it after ``signoff run``. It fails when the sign-off timed another
netlist, when the read-back slack of an output differs from the sign-off's by
more than 0.5 ps, when an input reads back more than 0.5 ps above the path
that the sign-off lists for it, when the models' clock-to-output does not fall
from slow to typical to fast, or when a port group cannot be compared. It then
times each model's arcs against the port budgets, with the clock reaching the
block's pin as the read-back session measured it, and writes
``build/views/check/compare.txt``: for each corner and port group (``pix_``,
``res_``, ``ring_in_``, ``ring_out_`` and scan), the worst model slack, the
worst read-back slack, and the largest difference on one port with that
port's name.

Variables ``VIEWS_DB``, ``VIEWS_GDS``, ``VIEWS_DIR`` and ``VIEWS_CHECK``
name another database, stream and output folders.

Both targets ran and passed on B5 against S29. The netlist linked with
97,342 instances and 337 ports, and the 264 output checks of each mode and
corner read back within 0.01 ps of S29, with no input check above its
sign-off path.
