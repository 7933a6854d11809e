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
density overflow. Area is standard-cell area without macros and taps.

.. table:: Runs

   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========
   Commit     Level      Stage reached   WNS (ps)    TNS (ps)     Hold (ps)   Overflow   DRC   Area (um2)
   =========  =========  ==============  ==========  ===========  ==========  =========  ====  ==========
   fccfcce    pit_lane   detail place    +48.5       0            +29.1       0.099      --    3,369
   fccfcce    pit_top    detail place    -1,166.8    -5,674       -462        0.152      --    7,565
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
   ==========================  ================================================
