.. =====================================================================
.. first_placement.rst
.. First placement of both levels
.. =====================================================================

===============
First placement
===============

Both levels were placed at commit ``fccfcce`` with ``make lane-place``
and ``make top-place``, scan flops in, at the slow corner with ideal
clocks. The lane met the period with 48.5 ps to spare. The top missed it
by 1,167 ps. The lines below are from ``build/pit_top/detail_place.failing.tsv``.

.. code-block:: text

   end                                        start                              slack   gates
   u_run_table.join_hit[0]                    u_run_table.group_select[1]      -1166.8   58
   u_run_generator.addr_vlba_lo[31]           u_run_generator.gen_run[1]        -275.9   38
   u_lane5/dwr_tready                         u_write_switch.route_lane[0]      -182.8    8
   u_lane5/scan_en                            scan_en                           -170.9    0
   u_lane0/drd_tvalid                         g_port[0].u_read_slice.main_valid -121.4    7

The first path is the hazard search, a wide compare chain behind a
slot multiplexer with 21 majority cells in series. The second is a
32-bit add behind a select in the run generator. The third is the write
switch's ready, which runs back combinationally to a lane 370 um away.
The ``scan_en`` paths are timed at core speed only because the flow's
constraints leave ``scan_en`` free, and they belong to the shift clock.
A hold miss of 462 ps was a false clock-gating check at the clock mux,
which synthesis had built as one gate with a consensus term.

The fixes are in the RTL: a pipelined hazard search, a pipelined add,
a registered ready on the lane side of the write switch, and a clock
mux of kit cells. The table below gives the figures before them.

.. table:: Placement figures

   ========  ========  =========  =========  ========  =============  ========
   Level     WNS (ps)  TNS (ps)   Hold (ps)  Overflow  Placed cells   SLVT
   ========  ========  =========  =========  ========  =============  ========
   pit_lane  +48.5     0          +29.1      0.099     21,560         3.2%
   pit_top   -1,166.8  -5,674     -462       0.152     48,011         6.6%
   ========  ========  =========  =========  ========  =============  ========

Starting utilisation of the lane is 50.0%, channels are 10.8 um, and the
placed lane netlist was proved equal to the RTL. Nothing after placement
was run.
