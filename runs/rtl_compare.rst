Netlist against RTL
===================

The sign-off check ``rtl`` compares every register of the final netlist with
the RTL. On the G2 netlist it failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1074 s
           fail registers: 1900 of 22208 registers' next states differ from the RTL: u_search.lane[0].u_block_tree.stage[1].node_cost[100], ...
           fail macros: 673 of 850 macro inputs differ from the RTL: u_pixel_1_2.u_macro/wd_in[1], ...
           note: 716 registers of the RTL have no partner: u_search.lane[1].quadrant[1].u_tree.best_index[3], ...
           note: 73 registers of the final netlist have no partner: _148442_, _148443_, ...

Cause
-----

No point differs in function. Yosys turns constant table lookups into ROMs
and its ``memory_dff`` pass then merges the register that drives a ROM's
address into the read port, so the netlist holds the decoded value where the
RTL holds the index. This happens in five places:

============================================================  ==========================================  =============================================
RTL register                                                  lookup                                      netlist register
============================================================  ==========================================  =============================================
``u_subpel.a3_rank``                                          rank to ``a3_hx``, ``a3_hy``                ``_148442_`` to ``_148445_`` (no name)
``u_search.lane[*].quadrant[*].u_tree.stage[5].node_index``   ``refine_offset``                           ``u_search.lane[*].quadrant_result[*].code``
``u_search.lane[*].u_block_tree.stage[5].node_index``         ``refine_offset``                           ``u_search.lane[*].block_code``
``u_search.lane[*].u_lv1_best.index_late``                    ``START_POSITIONS``                         ``start_column``, ``start_row``
sequencer ``head``, ``word_entry``, ``strip_entry``           ``entry_errors``, ``entry_mask``            ``_148446_`` to ``_148448_`` (address copies)
============================================================  ==========================================  =============================================

A moved register has no partner, and the registers that read it cannot be
matched either. The moved ``a3_rank`` also leaves the check unable to pair
the ``best_hx`` and ``best_hy`` state codings of the sub-pel unit, and the
check then also leaves unpaired the copies that synthesis merges on purpose
(the 63 equal BIST write-data bits of each memory wrapper, for example, which
give 657 of the 673 macro inputs) and the ``block_valid`` columns that are
constant in the RTL but share one flop in the netlist.

The example ``node_cost[100]`` is such a case: leaf 22's ``block_valid[22]``
is 1 from reset on, and synthesis drives it from ``block_valid[0]``, which
holds the same pattern.

Fix
---

``flow/config.mk`` adds ``-nordff`` to ``SYNTH_ARGS``, which skips
``memory_dff``. Every register then stays where the RTL has it. On a
synthesis of the RTL of commit dd09eb5 with that setting alone, run in a
scratch clone, ``signoff run --only rtl`` passed:

.. code-block:: text

   PASS  rtl          6 of 6 items passed

All 22,302 registers and 850 macro inputs were proved; 8 registers that
synthesis removes because nothing reads them (``span[0]`` of the search feed,
whose bit offset is always odd) stay without a partner, as the check allows.
The synthesized netlist has 89,981 cells against 90,148, and 20,560 flops
against 20,599. The decoders now lie after their registers, on paths that
kept about 300 ps of slack at synthesis.

Not yet checked here: the check on a placed, scanned and routed netlist of
this synthesis, which the full sign-off run makes.
