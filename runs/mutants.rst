Mutants
=======

``signoff run signoff/barite_me.toml --only lock,design,bench,mutants`` draws
30 mutants over all modules and 20 more in control logic.

================================  ===========  ===========  =========
RTL                               all (of 30)  control      verdict
================================  ===========  ===========  =========
commit 7462a97                    25           14           fail
commit 3c19bf0                    27           14           pass
commit 321abc9 (new draw)         25           10           fail
================================  ===========  ===========  =========

At commit 7462a97, five of the 30 survived. One forced a clock gate's test
enable low, which only shows when ``test_mode`` rises. ``test_mode`` only
opens the clock gates for scan shift, so the functional comparison now holds
it at 0 under ``[[inserted]]``, and that mutant is set aside. Another released
the main reset synchronizer one edge early. The interface guide now states the
edge at which ``pix_ready`` first rises after ``rst_n`` (the fourth), and
``reset_main`` fails on any other edge, which catches it.

The timing fixes of commit 321abc9 changed the text of many expressions, so
the draw changed. Its survivors:

* Clock-gate enables forced on during reset (``| ~rst_n``) over register
  banks that have no reset (``me_subpel``, ``me_argmin``, ``me_column``,
  ``me_pixel_store``): five mutants. Removing the force changes no output,
  and the sign-off proof that would set them aside does not finish at this
  size.
* Memory enables and extra reads that no output uses (``me_pixel_store``
  ``strip_here`` twice, ``me_search_feed`` ``third_word`` and ``group <
  groups``): four mutants.
* ``me_search`` level-2 prefetch test inverted, ``me_subpel`` rank start and
  ``me_bin_history`` reset of ``active_ref``: the bench sees no difference in
  results or in the block period.
* ``me_parser`` spare header stuck at 1, the BIST address range of the
  32-word macros, and bit 1 of the pixel store's physical column arithmetic.
  These change behaviour that the bench does not reach: the spare register
  is never loaded in mid-packet, the bench cannot inject a memory fault, and
  the affected column occurs in no case. Each needs a directed test.

The item stands in ``signoff/pending`` until the bench catches enough of
them.
