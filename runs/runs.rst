.. ===========================================================================
.. runs.rst : table of deciding runs
.. ===========================================================================

==================
Detmold-KKR runs
==================

Each deciding run is listed below with the stage it reached and its main
figures. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
the 28 ps setup uncertainty, before clock tree synthesis, so clocks are ideal.
Area is the standard-cell area. Overflow and DRC counts need routing and are
not available yet (n/a).

.. table:: Runs

   ===  ==========================  ==================  ========  =========  ======  ========  =====  =============  ======================
   Run  Level and change            Stage reached       WNS (ps)  TNS (ns)   Hold    Overflow  DRC    Area (µm²)     Record
   ===  ==========================  ==================  ========  =========  ======  ========  =====  =============  ======================
   S1   kkr_lane, 15 taps           synthesis           n/a       n/a        n/a     n/a       n/a    6,190          s_synthesis.rst
   S2   kkr_lane, 11 to 17 taps     synthesis           n/a       n/a        n/a     n/a       n/a    5,772..6,225   s_synthesis.rst
   P1   kkr_lane, 15 taps           detailed placement  −453.6    −182.5     n/a     n/a       n/a    n/a            p_lane_placement.rst
   P2   kkr_lane, 11 taps, P1 LUT   detailed placement  −26.4     −1.36      n/a     n/a       n/a    6,249          p_lane_placement.rst
   T1   detmold_kkr, budget view    detailed placement  −95.5     −28.32     n/a     n/a       n/a    2,237 + SRAM   t_top_placement.rst
   F1   detmold_kkr, bench          RTL simulation      n/a       n/a        n/a     n/a       n/a    n/a            f_function.rst
   ===  ==========================  ==================  ========  =========  ======  ========  =====  =============  ======================
