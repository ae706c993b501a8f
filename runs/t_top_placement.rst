.. ===========================================================================
.. t_top_placement.rst : first placement of the top level
.. ===========================================================================

=====================================
Run T1: placement of detmold_kkr
=====================================

Run T1 placed the top's own cells around eight fixed partitions and the
twelve SRAMs with ``make top-place`` (flow/top, 4 threads) on the committed
scripts. The top netlist was synthesized at 11 taps (17,450 cells). The
partition LEF was written from the placed partition by ``write_abstract_lef``
and its Liberty is the budget model of flow/lane/budget_views.py, built from
the partition's 470 ps port budgets, because no timing view of a treed
partition exists yet. Figures that rest on that model are estimates.

The outline is solved from the synthesized areas at 58% and 52% and a 2:1
aspect, and then held to the floors of the spine and the south strip:

.. code-block:: text

   die                       447.840 x 229.536 um  (1.951:1)
   top utilization (cells + SRAMs)                  43.9 %

The top reaches 48.5% placed (scripts/check_floorplan.tcl), below the 52%
target, and the check fails on that item alone (51 of 52 items pass). The spine must hold
three SRAM columns and two logic channels (45.4 µm) over the full partition
height, and with partitions of 46,000 cells that height is 218 µm, so the
top has more free area than its cells fill. Shorter, wider partitions would
cut the spine's area but break the 2:1 aspect. The item stays open.

Timing at SS with the budget model:

.. code-block:: text

   worst slack max -95.47
   tns max -28324.83
   u_history.u_ram_b0_c4.u_macro/rdata_out[39] ... 964.2 arrival, -95.47 (VIOLATED)
   u_lms.e4_high[1][43]$_DFF_P_/D  871.12  954.64  -83.52 (VIOLATED)

Most of the TNS is the 1,024 fld_data outputs at about −23 ps each, an
artefact of the budget model (443 ps inside plus 470 ps outside plus
derates). The real misses are two. The history read runs from the SRAM clock
to output (240 ps with the 10% derate of its typical-only view) through the
bank and index select of four samples and the radial pre-multiple into the
E2 registers, which the placer put beside the error input at the north end
of the spine. The second is the upper half of the two-cycle gradient
multiply into E4 (u_lms.e4_high). The fix planned is
in the RTL: keep the select and E2 beside the SRAM outputs (a placement
group) or register the selected row word first and move the index select to
E3, which keeps the coefficient loop at 9 cycles only if the projection is
shortened by the same cycle. For E4, the partial products must be
split so that the carry-save rows of the upper half finish in E4 and the
final add moves to E5. The read path was −25.7 ps on the 15-tap netlist, so
it swings with placement and needs a structural fix, not more repair.

Open items of this run: top utilization, the history read path, views of
the partition written from the tree-built partition, and hold.
