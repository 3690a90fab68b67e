Cell layouts in the GDS
=======================

Both levels stream their GDS from the routed DEF with the cell layouts of
the flow platform (``GDS_FILES``, the platform's copy of the sky130_fd_sc_hd
GDS) and the SRAM layout of the kit. The kit also ships the cell library's
reference GDS under its ``libs.ref`` folder. This record compares the two
and tries the kit's copy on both levels; it decided to keep the platform's
copy.

Comparison
----------

``scripts/cell_gds_diff.py`` compares each cell's merged shapes on every
layer (an XOR, hierarchy flattened). Run on the platform's copy against the
kit's reference GDS (commit ``e2b5083``, exit status 1):

.. code-block:: text

   differs sky130_fd_sc_hd__a2111o_1 layer 122/16 area 0.0092 um2
   differs sky130_fd_sc_hd__a2111oi_0 layer 66/20 area 0.0088 um2
   differs sky130_fd_sc_hd__and2_0 layer 95/20 area 0.0888 um2
   differs sky130_fd_sc_hd__buf_16 layer 66/20 area 0.0054 um2
   differs sky130_fd_sc_hd__clkdlybuf4s15_1 layer 66/20 area 0.0291 um2
   differs sky130_fd_sc_hd__clkdlybuf4s15_1 layer 66/44 area 0.0204 um2
   differs sky130_fd_sc_hd__clkdlybuf4s18_1 layer 66/20 area 0.0106 um2
   cell_gds_diff: 6 cells differ

The other nine cells of the kit's GDS that the platform's copy lacks are
the ``sky130_ef_sc_hd`` decap and fill cells, which neither level uses.
The layers are poly (66/20), npc (95/20), licon (66/44) and the pwell label
(122/16). Of the six cells, the blocks use these (instances counted in the
final DEF of run 8 and of the ECO on it):

.. list-table::
   :header-rows: 1

   * - cell
     - layer that differs
     - frozen block
     - ECO block
   * - ``and2_0``
     - npc
     - 8
     - 8
   * - ``buf_16``
     - poly
     - 79
     - 0 (banned by the kit update)
   * - ``clkdlybuf4s18_1``
     - poly
     - 3
     - 0 (banned by the kit update)

The only cell whose licon differs, ``clkdlybuf4s15_1``, is in neither block.

Trial with the kit's copy
-------------------------

The GDS of the run 8 frozen block and of the ECO on it was streamed again
from the same DEFs with the kit's reference GDS in place of the platform's
copy (the same ``def2stream.py`` and pin-label steps), and each level was
signed off on it with its own database (``-j 7`` each, side by side, about
19 min). LVS passed 10 of 10 items on both. DRC failed on both with one
marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1114 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (533.68, 749.49) in hough_finder

The marker lies in ``u_register_file/_5859_``, an ``and2_0`` at (533.60,
748.00) whose west neighbor is the ``buf_1`` ``u_event_time/wire25368``. The
platform's copy of ``and2_0`` differs from the kit's in exactly its npc
shape (0.089 um2), and with that copy both levels pass the same deck.

Decision
--------

The flow keeps the platform's copy, since with it both levels pass the
kit's DRC deck and LVS, and with the kit's copy they break npc.2 once. The
GDS therefore carries the platform's layouts under the kit's cell names.
The integration notes say so: a chip that merges the kit's reference cell
layouts over the block's will meet the npc.2 marker above.

The sign-off command's notes on closing say that some cells of the
platform's copy break licon.8a under Magic's full rules. Those rules were
not run to an end on either level (*Sign-off from a clean checkout*), so it
is not known here whether any of the three cells above is among them.
