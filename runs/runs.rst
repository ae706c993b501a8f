.. ===========================================================================
.. runs.rst : table of deciding runs
.. ===========================================================================

==================
Detmold-KKR runs
==================

Each deciding run is listed below with the stage it reached and its main
figures. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast one (FF), with 5% derates and the 28 ps setup and 8 ps hold
uncertainty. Runs before L1 are placed with ideal clocks. Area is the
standard-cell area. Figures of routed runs come from the sign-off command on
extracted parasitics, and n/a marks a figure that the run did not reach.

.. table:: Runs

   ====  ==========================  ==================  ========  =========  ======  ========  =====  =============  ======================
   Run   Level and change            Stage reached       WNS (ps)  TNS (ns)   Hold    Overflow  DRC    Area (µm²)     Record
   ====  ==========================  ==================  ========  =========  ======  ========  =====  =============  ======================
   S1    kkr_lane, 15 taps           synthesis           n/a       n/a        n/a     n/a       n/a    6,190          s_synthesis.rst
   S2    kkr_lane, 11 to 17 taps     synthesis           n/a       n/a        n/a     n/a       n/a    5,772..6,225   s_synthesis.rst
   P1    kkr_lane, 15 taps           detailed placement  −453.6    −182.5     n/a     n/a       n/a    n/a            p_lane_placement.rst
   P2    kkr_lane, 11 taps, P1 LUT   detailed placement  −26.4     −1.36      n/a     n/a       n/a    6,249          p_lane_placement.rst
   T1    detmold_kkr, budget view    detailed placement  −95.5     −28.32     n/a     n/a       n/a    2,237 + SRAM   t_top_placement.rst
   F1    detmold_kkr, bench          RTL simulation      n/a       n/a        n/a     n/a       n/a    n/a            f_function.rst
   L1    kkr_lane, to GDS            sign-off, FAIL      +10.1     0          +5.0    0         0      6,443          l_lane_routing.rst
   T2    detmold_kkr, error path     detailed placement  −22.6     −23.46     n/a     n/a       n/a    n/a            t_top_routing.rst
   T3    detmold_kkr, routed         sign-off groups     −234.8    −3.66      −333.3  0         n/a    n/a            t_top_routing.rst
   T4    detmold_kkr, final views    sign-off, stopped   −240.0    n/a        −53.0   0         n/a    n/a            t_top_routing.rst
   C1    both levels, own checks     simulation, STA     n/a       n/a        n/a     n/a       n/a    n/a            c_own_checks.rst
   L2    kkr_lane, frozen RTL        sign-off, FAIL      −5.3      −0.005     +3.3    0         0      6,435          l_lane_routing.rst
   L3    kkr_lane, repair margins    sign-off, FAIL      +5.7      0          +8.0    0         0      6,506          l_lane_routing.rst
   L4    kkr_lane, long wires        sign-off, OPEN      +10.1     0          +8.3    0         0      6,540          l_lane_routing.rst
   T5    detmold_kkr, clock tuning   final, flow report  −99.4     −2.97      +4.9    0         n/a    n/a            t_top_routing.rst
   R1    both, make signoff          sign-off, FAIL      −135.7    n/a        −53.6   0         0      3,636 top      r_release.rst
   R2    both, closure changes       partition sign-off  −59.4     −0.077     −1.7    0         0      6,684          r_closure.rst
   R3    kkr_lane, scan enable tree  partition PASS      +10.2     0          +13.5   0         0      6,875          r_partition_pass.rst
   R4    both, make signoff          partition PASS,     +10.1     0          +11.9   0         0      6,875          r_strip.rst
                                     top shift stage
   R5    detmold_kkr, strip cap      global route        −379.6    −6.12      −27.5   0         n/a    n/a            r_strip.rst
   R6    detmold_kkr, registers      global route        −28.5     −0.92      −14.2   0         n/a    n/a            r_strip.rst
   R7    both, make signoff          partition PASS,     +10.2     0          +13.5   0         0      6,875          r_east_strip.rst
                                     top route stopped
   R8    detmold_kkr, east cap       global route        −22.3     −0.14      +1.7    0         n/a    n/a            r_east_strip.rst
   G6    detmold_kkr, slice caps     global placement    n/a       n/a        n/a     n/a       n/a    n/a            r_slices.rst
   R9    both, make signoff          partition PASS,     +5.7      0          −37.6   0         72255  3,952 top      r_slices.rst
                                     top FAIL
   R10   both, make signoff, ECO     partition PASS,     −2.8      −0.003     +0.4    0         58     3,961 top      r_slices.rst
                                     top FAIL
   R11   both, taps, ECO stages      PASS at both        +9.6      0          +2.0    0         0      3,969 top      r_taps.rst
                                     levels
   R12   both, make signoff, clean   partition PASS,     +10.1     0          +11.9   n/a       0      6,875          r_release1.rst
                                     top GRT-0116
   R13   both, full re-route after   partition PASS,     +10.7     0          −9.8    0         0      3,994 top      r_release1.rst
         repair, R12 build kept      top FAIL on hold
   R14   detmold_kkr, trunk trims    final, flow report  −31.0     −0.031     +1.8    0         n/a    n/a            r_release2.rst
         on extraction               top stopped
   R15   detmold_kkr, slew buffers   final, flow report  +5.6      0          −10.8   0         n/a    n/a            r_release2.rst
         halfway                     top stopped
   R16   both, clock net slew        PASS at both        +9.8      0          +1.8    0         0      3,998 top      r_release2.rst
         buffer, R12 build kept      levels, 14 of 14
   R17   both, release run, empty    PASS at both        +9.8      0          +1.8    0         0      3,998 top      r_release3.rst
         build folder, 56dacc0       levels, 13 of 14
                                     scan rerun
   R18a  detmold_kkr_eco1, flops     route repair        −507.6    −9.463     −9.2    0         0      n/a            r_eco1.rst
         beside the error input      stopped
   R18b  detmold_kkr_eco1, cells at  detailed route      n/a       n/a        n/a     n/a       2,709  n/a            r_eco1.rst
         their loads                 stopped
   R18   detmold_kkr_eco1, cells at  detailed route      +354 est  n/a        n/a     n/a       1,400  n/a            r_eco1.rst
         the mean of their pins      running
   R18c  detmold_kkr_eco1, cells on  detailed route      n/a       n/a        n/a     n/a       12.3k  n/a            r_eco1.rst
         removed cells' places       stopped
   R18d  detmold_kkr_eco1, proved    detailed route      n/a       n/a        n/a     n/a       5,822  n/a            r_eco1.rst
         unchanged cones kept        stopped
   R19   both, release 1.1 by the    partition PASS,     −107.1    n/a        −13.7   0         1,013  n/a            r_release4.rst
         release flow, d9a37ba       top ECO route
                                     stopped
   R19b  both, make signoff, clean   partition PASS,     +10.1     0          +11.9   0         0      6,875          r_release4.rst
         clone of 90a5e4b            top stopped
   R20   both, ECO off the north     partition PASS,     −100.7    n/a        n/a     181       n/a    6,875          r_release5.rst
         band, repeaters at 100 um,  top global route
         513d212                     failed (GRT-0116)
   R20b  detmold_kkr, no repeater    global route, flow  −212.7    −1.647     −1.9    0         n/a    n/a            r_release5.rst
         limit, dcd90d4              report; detailed
                                     route running
   ====  ==========================  ==================  ========  =========  ======  ========  =====  =============  ======================
