.. =====================================================================
.. first_bench.rst
.. Testbench against the first RTL
.. =====================================================================

==========================
Testbench on the first RTL
==========================

The testbench was written from the interface specification alone and
first run against the complete RTL in Verilator 5.046. All eleven runs
failed. In ``basic``, lane 0's second run sent a first beat of 0 and
ended with status 10011 (framing, host reference, host guard). In
``workload`` every lane stopped after the first beat of its second run,
and both figures printed 0.

The lane was not at fault. Verilator compiled three bench statements
wrongly: each changed a queue through a class handle taken from an array
by a variable index, did the change on a cleared temporary, and wrote
the temporary back. The host driver's queue of runs was emptied by one
pop, so the data of the lane's second run was never sent, and the lane
correctly aborted on the next run's beats. The statements now take the
handle into a local variable first. The same bench passed in the
project's simulator before and after the change.

Three bench faults followed. The resets started low, so the reset
synchronisers saw no asserting edge and stayed unknown in four-state
simulation. The BIST status was read 15 ns after Update-DR, before the
start request had crossed into the core; the interface now bounds that
latency at three TCK cycles. The lane-fencing check disabled every lane
after all runs had been issued. The table below gives the results.

.. table:: Testbench results

   ============================  ===========  ===============================
   Run set                       Runs passed  Figures
   ============================  ===========  ===============================
   first RTL, bench as written   0 of 11      sector_cycles 0, merged 0
   after the bench fixes         10 of 11     sector_cycles 260, merged 262
   steady state from sector 9    11 of 11     sector_cycles 260, merged 260
   ============================  ===========  ===============================

The merged figure of 262 came from single intervals of 316 and 377
cycles while the lanes filled at the start of the phase, when the limit
of sixteen unacknowledged runs held issue back. The steady state is 258
cycles on every lane. The figure is now the mean from each lane's ninth
sector, after its queue, ingress and egress have filled. With a read
latency of 100 cycles and acknowledgements after 8, a run lives about
630 cycles, against the 688 that sixteen runs allow at six lanes, so a
slower DMA would lower the merged rate. This margin is listed as open.
