Release build from a clean checkout (commit 02fc73d)
====================================================

The release build is ``make signoff`` in a fresh clone of commit 02fc73d with
an empty build folder, followed by ``signoff run signoff/barite_me.toml
--release`` on its final database.

The first attempt was killed by the kernel for memory 15 minutes into
detailed routing, while a whole-die DRC run of KLayout held 15 GB beside it
(``closure_routed.rst``). The second attempt restarted ``make signoff`` in the
same clone from the routing stage, since every earlier stage had finished,
and ran alone.

The clean build repeats R13 exactly on 8 threads. Global route ends at
-1.58 ps of setup and +10.08 ps of hold, the first routing pass at 22,381
violations and the route at none (47 minutes 41 seconds). The ECO stage makes
the same 32 swaps, and the final DEF and netlist are identical to those of
R13 that S14 signed off:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22381.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:54:23, elapsed time = 00:47:41, memory = 37581.08 (MB), peak = 40042.37 (MB)
   eco: 32 cells swapped (SL:10, R:22); 0 nets routed again; 204 s
   check_stream: PASS, the GDS holds exactly the DEF's wires and vias

The ``--release`` sign-off ran beside the rest of ``make signoff``. When the
session ended, 20 check groups had passed and none had failed, and the
remaining groups (among them ir, drc, mutants and routing) had not reported,
so the release run is not complete. ``make signoff`` itself had reached the
hand-off views. Neither run is finished, so no release is made and commit
02fc73d is not named 1.0.

