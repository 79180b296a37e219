Hand-off views of R11
=====================

The views were built by ``scripts/views.tcl`` from the final database of run
R11 (``barite_me.odb`` and the streamed ``barite_me.gds`` of that run), one
OpenROAD session a corner, and read back by ``scripts/views_check.tcl`` and
``scripts/views_gds.py``. The models were then compared with the timing of
sign-off run S11 on the same database by ``scripts/views_compare.py``. The
views must be built again from the final database of the run that is handed
over.

What was built
--------------

The three corner sessions took about 2 minutes each, with 2.1 GB at most.

.. code-block:: text

   views: abstract covers up to M7 in 507 rectangles with 22 corridors open, 37 rectangles of the tool's own above
   views: extraction of 97594 nets
   worst slack max 12.74
   worst slack min -6.12
   views: timing model at the slow corner
   wrote lef/barite_me.lef                     80623 bytes
   wrote spef/barite_me.spef               158881895 bytes
   wrote lib/barite_me_slow.lib               261213 bytes

The slack lines are those of the model constraints, which have no drivers and
loads. ``write_abstract_lef`` on its own gave a 4.5 MB abstract whose
obstructions follow the wires with gaps on M1 to M6, 100,000 rectangles on
the implant layers, and the corridor blockages of the database on M7. The
script now keeps the tool's pins and its M8 and M9 obstructions and covers
M1 to M7 itself, leaving each pin open by one spacing and the corridors open
on M7. The SPEF is extracted once, because ASAP7 has one RC rule set, and it
is identical to the sign-off's ``SS.spef`` except for the date.

The models are written without ``set_driving_cell`` and without
``set_load``. A driving cell on ``clk`` adds 23 to 34 ps at SS to every arc
(the arrival of ``clk`` at the two clock roots). The loads are left out
because the timer keeps the nets' reduced parasitics from the loads after
``write_timing_model`` sets them aside.

Read-back
---------

Every view was read back and passed, apart from the sessions listed at the
end.

=================================  ==========================================================================
session                            result
=================================  ==========================================================================
abstract and models                273.888 x 172.8 um BLOCK, 337 signal pins as in the pin order, ``VDD`` and
                                   ``VSS`` 60 M9 rectangles each, M1 to M6 fully covered, M7 67.10% covered
                                   with the 22 corridors open, every pin in each model, 536 arc sets each
netlist, SPEF, ``func``, SS        97,098 instances, every loaded net annotated, ``check_setup`` clean,
                                   setup +8.93 ps, hold -5.08 ps
netlist, SPEF, ``func``, TT        setup +87.65 ps, hold -4.24 ps
netlist, SPEF, ``func``, FF        setup +133.02 ps, hold -6.65 ps
=================================  ==========================================================================

The 366 drivers that the SPEF does not annotate are clock-tree dummy loads
and tie cells whose nets have no load. The slack of every output port read
back within 0.001 ps of S11's at every corner, and no input port read back
above the path that S11 lists for it.

Models against sign-off
-----------------------

The comparison times each model's arcs against the port budgets of the
sign-off constraints, with the clock at the block's pins as the read-back
session measured it, and sets the result against the read-back slack of the
same ports (the column ``timed``). S11 lists only each endpoint's worst
path, which for an input is often not the input's own worst, so the inputs
are compared with the read-back session, which matches S11 as above.

Slow corner, functional mode (ps; difference is model slack less timed
slack on the port where they differ most):

.. code-block:: text

   group     check          ports   model ps  model slack  timed slack  difference
   pix_      input setup  130/130      149.0         55.7         24.9        30.9
   pix_      input hold   130/130      220.1         18.0          5.2        17.4
   pix_      output setup     1/1      647.3        107.8        119.9       -12.1
   pix_      output hold      1/1      647.3        335.1        220.0       115.1
   res_      input setup      1/1       77.5         37.2          8.9        28.3
   res_      input hold       1/1      129.7        108.5         94.1        14.3
   res_      output setup   66/66      661.0          4.0         15.1       -25.0
   res_      output hold    66/66      416.1        103.9        110.7        43.0
   ring_in_  input setup    52/52      438.9       4938.0       4910.9        27.1
   ring_in_  input hold     52/52       14.4         52.8         43.0        12.3
   ring_out_ output setup   49/49      258.2       5292.0       5289.4         2.6
   ring_out_ output hold    49/49      204.8         98.7         98.0         4.6
   scan_     input setup    16/16       34.7        304.6        274.3        30.3
   scan_     input hold     16/16      231.4          6.8         -5.1        24.5
   scan_     output setup   16/16      589.6        165.4        181.9       -23.7
   scan_     output hold    16/16      249.2        132.0        144.1       -12.1

Largest difference at each corner, functional mode:

========  ===================  =================================  ====================
corner    largest difference   where                              input setup, worst
========  ===================  =================================  ====================
slow      +115.1 ps            output hold of ``pix_ready``       +30.9 ps
typical   +88.2 ps             output hold of ``pix_ready``       +25.2 ps
fast      +73.3 ps             output hold of ``pix_ready``       +22.9 ps
========  ===================  =================================  ====================

Cause and consequence
---------------------

The models carry no on-chip variation, because ``write_timing_model`` sets
the derates aside, so their input setup is 27 to 31 ps optimistic at SS (14 to 23 ps at
FF), on about 300 ps of clock latency. The clock-to-output is taken from the later
of the block's two clock roots, which makes the output setup 12 to 25 ps
pessimistic. The largest difference is hold on the outputs. A model has one
clock-to-output per output, the latest, so hold at the top is optimistic by
the spread between the earliest and the latest path: 115 ps on ``pix_ready``
and 43 ps on ``res_valid`` at SS, both gated by the reset. The integration
guide (``doc/views.rst``) therefore asks for on-chip variation at the top
and for hold on these ports to be timed on the netlist and SPEF.

Not run or open
---------------

The three ``shift`` read-back sessions and the GDS read-back in KLayout did
not run: a detailed route beside them left less than 10 GB of memory free
for the rest of the work, and they were stopped before they started. The
comparison therefore has no ``shift`` rows for the scan group yet, and
``make views-compare`` fails on the missing ``ports_shift_*.tsv`` until they
run. The whole comparison script, with its netlist identity check and the
check that clock-to-output falls from slow to typical to fast on all 132
outputs, was run once on the functional files only.

No model gives the earliest clock-to-output, so the hold optimism above stays
in the views. ``make views`` itself was not run, because its prerequisites
are the live build's final database; its sessions were run one by one
through the flow's ``run`` target on copies of R11.
