.. ===========================================================================
.. t_top_placement.rst : first placement of the top level
.. ===========================================================================

=====================================
Run T1: placement of detmold_kkr
=====================================

Run T1 placed the top's own cells around eight fixed partitions and the
twelve SRAMs (flow/top, 4 threads). The top netlist was synthesized at 11
taps (17,337 cells). The partition LEF was written from the placed partition
by ``write_abstract_lef``, and its Liberty was a budget model built from the
partition's 470 ps port budgets, because no timing view of a treed partition
exists yet. Figures that rest on that model are estimates.

The outline is solved from the synthesized areas at 58% and 52% and a 2:1
aspect, and then held to the floors of the spine and the south strip:

.. code-block:: text

   area for the top at 52%                        10784.9 um2
   die                       445.536 x 227.904 um  (1.955:1)
   top utilization (cells + SRAMs)                  44.2 %

The top reaches 48.7% placed, below the 52% target. The spine must hold
three SRAM columns and two logic channels (45.4 µm) over the full partition
height, and with partitions of 46,000 cells that height is 218 µm, so the
top has more free area than its cells fill. Shorter, wider partitions would
cut the spine's area but break the 2:1 aspect. The item stays open.

Timing at SS with the budget model:

.. code-block:: text

   worst slack max -103.06
   tns max -24049.39

Of the TNS, 23.1 ns is the 1,024 fld_data outputs at −22.6 ps each, an
artefact of the budget model (443 ps inside plus 470 ps outside plus
derates). The real miss is the history read: SRAM clock to output (240 ps
with the 10% derate of its typical-only view), the bank and index select of
four samples, and about 90 µm of wire to the E2 registers, which the placer
put beside the error input at the north end of the spine. The fix planned is
in the RTL: keep the select and E2 beside the SRAM outputs (a placement
group) or register the selected row word first and move the index select to
E3, which keeps the coefficient loop at 9 cycles only if the projection is
shortened by the same cycle. It was −25.7 ps on the 15-tap netlist, so the
path swings with placement and needs a structural fix, not more repair.

Open items of this run: top utilization, the history read path, views of
the partition written from the tree-built partition, and hold.
