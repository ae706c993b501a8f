.. ===========================================================================
.. r_release5.rst : run R20, release 1.1 with the ECO kept off the north pins
.. ===========================================================================

=============================================================
Run R20: release 1.1 with the ECO kept off the north pins
=============================================================

Run R20 builds release 1.1 (the RTL of commit f2b0d64, unchanged since)
from an empty build folder on a new machine, in the working checkout. It
carries three changes to the top's flow against run R19 (commit 513d212):

- the ECO stage legalizes its new cells with a hard placement blockage
  over the north pin band (the strip above the partitions and 4.32 um
  below it), removes the blockage after, and stops if a new cell stands
  in the band. A trial on the partition's placed database asked for 30
  buffers inside such a band: all 30 were legalized just below it, the
  blockage was removed, and check_placement passed. The same trial
  without the blockage left all 30 in the band, which is what the stage's
  count of new cells in the band is there to catch; the count itself, in
  the ECO stage, has not yet run on a top;
- the shift-mode hold repair before detailed routing keeps 20 ps instead
  of 10 ps;
- repair_design buffered wires over 100 um at placement, after the tree
  and at global route. This third change was taken out again (commit
  dcd90d4, run R20b below).

Partition
=========

.. code-block:: text

   lane layout (synthesis to GDS, views, image)  14:26 to 16:23, about 7,000 s
     global route 26 min, detailed route 46 min
   sign-off       SIGNOFF PASS kkr_lane: 26 passed            1,475 s
   --release      SIGNOFF PASS kkr_lane: 27 passed (record passed against
                  the figures the sign-off run had just written)
   setup at SS    +10.2 ps     hold +13.5 ps     wire length 287,568 um

The figures equal run R19's development run (+10.2 ps, +13.5 ps), not
R19b's (+10.1 ps, +11.9 ps): the partition's clock tree stage, with eight
threads, still gives one of two databases from the same inputs.

Top, run R20
============

``make signoff`` at commit 513d212, after the partition's layout.
Synthesis gives 20,067 standard cells (release 1.1 with the lane health
rule of f2b0d64; R19 had 19,730 on d9a37ba). Flow reports at SS (setup)
and FF (hold):

.. code-block:: text

   stage        time      setup SS     hold FF    repeaters and hold buffers
   3_place      n/a       -96.1 ps     n/a        2,603 repeaters (1,073 long wires)
   4_cts        209 s     -62.4 ps     +13.2 ps   601 repeaters, 2,837 hold buffers
   4_3_tune     577 s     -100.7 ps    n/a
   5_1_grt      3,665 s   stopped: GRT-0116, 181 overflows after 50 extra
                          iterations; 785 + 149 repeaters, 558 hold buffers

The first global route of the stage reached no overflow after 13 extra
iterations. The route after the stage's repairs did not: its 181
overflows (M4 62, M5 46, M6 44, M2 21) lie under the north pins, at x 180
to 200 um and y 223 to 229.5 um, on the err_data inputs, the fld_data
ports of partition 3, the top_north clock tree and the nets of repair
buffers. That is the band where run R19's ECO route did not converge.
OpenROAD warned (RSZ-0065) that a length limit under 151 um adds wire
delay, and the limit had more than doubled the repeaters of the top, so
commit dcd90d4 takes it out. The word_ok wire that it was meant to buffer
is left to the ECO stage's slew buffer halfway along the wire, as in
runs R15 to R17.

With no final top, the later steps of ``make signoff`` ran on what was
there and are not results: the top's sign-off failed on missing views
(SIGNOFF FAIL detmold_kkr), flat timing, the boundary comparison, the
clock, design and pin reports failed on the missing final database, and
the scan shift step simulated the top's placed netlist (45 chains, 1,924
cycles, pass). The floorplan check passed and the counter saturation run
passed (4,981 s). The run was stopped at the reset simulation. The top's
rows of runs/signoff.csv, which the failed sign-off had overwritten, were
put back to run R17's.

Top, run R20b
=============

``make top-gds top-routed-image`` at commit dcd90d4 in the same build
folder, from detailed placement (the first stage whose script changed).

Flow reports at SS (setup) and FF (hold), each on its stage's own
parasitics:

.. code-block:: text

   stage          time     setup SS    hold FF    buffers
   3_place        n/a      -83.7 ps    n/a        2,251 from repair_design
   4_cts          203 s    -42.0 ps    +13.2 ps   410, and 2,844 hold buffers
   4_3_tune       454 s    -73.7 ps    n/a
   5_1_grt        760 s    -212.7 ps   -1.9 ps    246, and 409 hold buffers;
                                                  no overflow after the repairs
   5_1_shift      579 s    shift mode: setup +784.0 ps, hold -75.9 ps;
                           589 hold buffers; no overflow

The global route after the repairs has no overflow, where R20's had 181:
the repeater limit was the cause. The worst setup path at global route
is the err_data input of ``u_err_input.err_data_q[10]`` (R19: -330.4 ps at
this stage). After the shift-mode stage, shift-mode hold still misses by
up to 75.9 ps on the write-data pins of history SRAMs (``wdata_in`` of
``u_ram_b1_c3`` and ``u_ram_b1_c4``), and its functional check reads setup
-273.7 ps and hold -75.9 ps; these are left to the route repair and the
ECO stage, and were not looked into further.

Detailed routing (5_2_route) started at 19:37 and had not ended when
this record was written; the ECO stage, whose change this run is meant
to judge, has not run.

Not run
=======

The top's sign-off, flat timing in its four sessions, the boundary
comparison, the own checks on a final database, the hand-off and its
checks, and ``signoff run --release`` for the top.
