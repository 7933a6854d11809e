.. =====================================================================
.. first_synthesis.rst
.. First synthesis of both levels
.. =====================================================================

===============
First synthesis
===============

Both levels were synthesized at the slow corner for 943 ps, each lane
alone and the top with the lanes as black boxes. The lane came to
18,421 cells, under the plan's 26,000. The top came to 46,842 cells of
its own, against a plan of 16,000 and a ceiling of 32,000, and missed
the period by about 90 ps.

The top's cells were counted by module. Nineteen two-entry stream
slices on 2,628 stream bits took 17,351 cells, because the kit has no
enable flip-flop and each held bit needs a flip-flop and a recirculating
multiplexer. The run table took 10,438 cells for sixteen entries with
full 61-bit first and last sectors and parallel range comparators. Every
failing path ran from the core reset synchroniser, which drives every
synchronous reset, to the gates that force the ready and valid ports low.

The fixes were a clock gate wrapper for wide data registers, a hazard
table that keeps a first sector and a count and checks two slots a
cycle, one shared descriptor register, and a reset synchroniser copy of
its own for each port group. The table below compares the runs.

.. table:: Top synthesis before and after

   ======================  =========  ==========  ================================
   Run                     Cells      Registers   Worst path
   ======================  =========  ==========  ================================
   first RTL               46,842     11,681      reset synchroniser to hst_tready
   after the cut           36,542     10,508      u_lane5/cpl_out to cpl_out
   flow, commit fccfcce    35,726     10,508      (placement record)
   ======================  =========  ==========  ================================

The top stays over its 32,000 ceiling. The drive-side slices are needed,
because a drive port budget of 40% and a lane budget of 55% leave no
room for the 300 um wire between the switches at the centre and the
farthest lane without a register. The per-channel order queues could
still be folded into the run table, about 3,000 cells, which was not
tried. The synthesis estimates in the first two rows come from the
synthesis tool's own layout estimate and were not checked by placement.
