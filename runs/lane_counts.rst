Cell counts by lane count
=========================

The lane count is to be set from the cell counts of the first synthesis, at
the value that comes nearest 50,000 placed cells. ``make lane-counts``
synthesizes RTL 1 three times, each from a copy in ``build/`` whose
``LANES`` default has been rewritten, with the same script and constraints as
the flow (5% synthesis derate at the time).

=====  ==============  =====  ===========  ==========  =============
LANES  Synthesized     Flops  Clock gates  SLVT share  Cell area
       cells                                           (um2)
=====  ==============  =====  ===========  ==========  =============
12     21,152          5,770  13           5.0%        3,428
16     26,874          7,250  17           5.3%        4,354
20     34,732          8,746  21           7.3%        5,402
=====  ==============  =====  ===========  ==========  =============

Placement adds about 13% in taps, port buffers and repair (26,874 became
30,328 at LANES 16). No count in the accepted range comes near 50,000:
LANES 20 is nearest, at about 39,000 placed cells.

The flow was run at LANES 20 in its own build folder
(``make place FLOW_BUILD_DIR=build/flow_lanes20 LANES=20``):

====================  ==================  ==================
Figure                LANES 16            LANES 20
====================  ==================  ==================
Core (um)             143.370 x 151.200   151.902 x 157.680
Placed cells          30,328              38,818
SLVT share, placed    8.2%                12.2%
Utilization, placed   50.26%              50.52%
Setup WNS at SS       +57.1 ps            +60.9 ps
TNS                   0                   0
Hold WNS, ideal       +24.4 ps            +27.4 ps
====================  ==================  ==================

Timing does not decide between the two. The outline grows by 10% in area
at LANES 20, and the worst path stays in the lane's accumulator add. The
choice of ``LANES`` is the RTL's and is not made here.
