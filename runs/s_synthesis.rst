.. ===========================================================================
.. s_synthesis.rst : first synthesis and the Hilbert length
.. ===========================================================================

=====================================
Runs S1 and S2: first synthesis
=====================================

Run S1 synthesized ``kkr_lane`` at the planned 15 Hilbert taps with
flow/common/synth.tcl (Yosys, ASAP7 SS libraries, LVT/RVT/SLVT). It gave
49,946 cells and 6,190 µm², against the specification's estimate of about
27,000 cells a partition. The partial products of the linearizer (about
9,700 XNOR2 and 3,500 MAJ cells) make up most of it. The Hilbert filter moves
the size little, because only the odd taps of a Hilbert response are nonzero.

Run S2 repeated the synthesis at every accepted length (``make lane-taps``).
The counts are listed below, with no scan and no buffering by placement.

.. table:: Partition size against HILBERT_TAPS

   =====  ==========  ===========  ===========
   Taps   Cells       Area (µm²)   SLVT share
   =====  ==========  ===========  ===========
   11     45,846      5,772        8.0%
   13     49,297      6,167        8.0%
   15     49,544      6,225        8.1%
   17     48,657      6,095        8.3%
   =====  ==========  ===========  ===========

HILBERT_TAPS is set to 11, the length nearest 27,000 cells. No accepted
length comes near the estimate, so the partition is about 46,000 cells, and
the outline and the top's utilization follow from that (run T1). After the
linearizer change of run P2 the partition synthesizes to 45,456 cells and
5,833 µm² with 4,047 flip-flops.
