.. =====================================================================
.. top_route.rst
.. Clock tree, routing and partial sign-off of the top
.. =====================================================================

========================
Top clock tree and route
========================

The top was taken from placement to GDS in two rounds on the lane views
of the routed lane.

The first round (commit ``66bae82``) built the tree on the shift
constraints, so that the core and APB roots are balanced through the
clock muxes. Before that, shift hold was -534 ps at the slow corner. The
lanes' clock pins were balanced to the top's registers within about
20 ps. After repair, setup was -63.3 ps and hold buffers took 9.8% of
cell area. Global route then failed (GRT-0116): 1,088 nets had to cross
the 1.08 um gap between the west die edge and ``u_lane0``, because port
buffering had put a buffer on each ``cpl_in`` bit in the south strip.

The second round (commit ``977d2fd``) keeps the completion bus as pure
feed-throughs from the die pins to the end lanes and checks that no top
cell sits on them. Over 90% of the hold padding was at input ports,
whose minimum budget of 0 counts from the registers' mean clock arrival
while the 5% derate on about 270 ps of tree latency leaves them about
25 ps short. Hold repair now pads only missed endpoints and may use the
kit's delay cells. The table below gives the stages.

.. table:: Top stages, second round

   ==============  ======================  ======================  ==================
   Stage           Setup, slow (ps)        Hold, fast (ps)         Hold buffers
   ==============  ======================  ======================  ==================
   detail place    +18.2                   +17.3, ideal clocks     0
   clock tree      -39.9, ``scan_out[5]``  +5.2                    5.69%
   global route    -8.7                    -3.1                    5.75%
   routed, ECO     -12.8                   +2.2                    5.97%
   ==============  ======================  ======================  ==================

Detailed route ended with no violation, and the GDS was merged with the
six lane GDS files. A partial sign-off
(``--only slack,electrical,clocks,routing,placement,structure``) gave the
lines below before it stopped without a report; clocks and routing did
not finish.

.. code-block:: text

   PASS  placement
   FAIL  structure   25 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1], ...
   FAIL  electrical  port_buffers: 1088 ports meet logic with no buffer or pad between: cpl_in[0] ...
   FAIL  slack       setup func SS -11.8 ps, hst_tdata[351] to g_port[2].u_host_slice, 5 endpoints
                     hold func FF -14.0 ps, cpl_in[96] to u_lane0/cpl_in[96], 110 endpoints

The port-buffer rule and the feed-through conflict: the planned fix is a
narrow column of rows at each die edge with one buffer a bit, level with
its pin. The hold miss at ``u_lane0/cpl_in`` needs margin inside the
lane, whose view asks for about 67 ps of hold there. The M8 and M9
straps were narrowed to 1.5 um to clear 339 spacing violations, and the
top's IR drop has not been measured since.
