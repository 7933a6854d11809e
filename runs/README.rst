.. =====================================================================
.. README.rst
.. Table of layout runs and their records
.. =====================================================================

====
Runs
====

The table below lists the layout runs. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty; before
the clock tree the clocks are ideal. Overflow is the placer's final
density overflow, and after routing the global router's. Area is
standard-cell area without macros and taps; after placement it is the
layout's design area less the macros' 5,618 um2.

.. table:: Runs

   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========
   Commit     Level      Stage reached   WNS (ps)    TNS (ps)     Hold (ps)   Overflow   DRC   Area (um2)
   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========
   fccfcce    pit_lane   detail place    +48.5       0            +29.1       0.099      --    3,369
   fccfcce    pit_top    detail place    -1,166.8    -5,674       -462        0.152      --    7,565
   372fab5    pit_lane   detail place    +39.8       0            +25.3       0.099      --    3,439
   372fab5    pit_lane   clock tree      +17.7       0            +10.0       --         --    3,565
   372fab5    pit_lane   global route    -120.0      <0           -1.2        0          --    3,622
   372fab5    pit_lane   routed, ECO     +53.9       0            +10.1       0          0     3,627
   372fab5    pit_top    detail place    +24.7       0            +20.2       0.098      --    --
   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========

The records below each cover a run that decided something.

.. table:: Records

   ==========================  ================================================
   Record                      Subject
   ==========================  ================================================
   ``first_synthesis.rst``     cell counts of both levels and the top's cut
   ``first_bench.rst``         the testbench against the first RTL
   ``first_placement.rst``     placement of both levels, the top's long paths
   ``bench_mutants.rst``       coverage, mutants and each survivor
   ``lane_signoff.rst``        first whole sign-off of the routed lane
   ==========================  ================================================
