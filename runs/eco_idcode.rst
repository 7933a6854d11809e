.. =====================================================================
.. eco_idcode.rst
.. IDCODE version 2 as an ECO on the routed top
.. =====================================================================

==================
IDCODE ECO record
==================

Release 1.2 reports IDCODE 0x200A7001 in place of 0x100A7001, so that
a test program can tell its parts from those of release 1.1. The change
was made as an ECO on the routed top of release 1.1 (``66aab2d``,
``aefb23f``). The RTL and testbench, the design files, the constraints
and the flow scripts of both levels stay as released, so make rebuilds
the base layouts byte for byte, and the stage ``flow/eco_idcode_top.tcl``
edits a copy of the base top's final database (``make eco``).

1. The change
=============

The RTL patch changes the TAP's ``IDCODE_VALUE``, and the testbench
patch changes the expected value and checks the version field on every
IDCODE read. Synthesis of the patched copy gives 46,665 cells against
the base's 46,777; the constant moves the optimisation of the whole
top, so that netlist serves as the reference of equivalence only.

The stage found the capture term by the fan-in of the 32 IDCODE bits of
``u_tap.dr_shift`` and edited the logic of the two bits that change. The
lines below are from ``build/pit_top_eco/final.log``.

.. code-block:: text

   eco: IDCODE capture term _048017_, 7 pins
   eco: bits falling {28}, rising {29}
   eco: bit 28: _079274_/C from _048017_ to _049625_ (_080842_, 83.7 um away)
   eco: fill run with 1 wire shapes over it, 4.0 um from the flop
   eco: bit 29: OR2x2_ASAP7_75t_R ahead of u_tap.dr_shift\[29\]$_DFFE_PN0P_ at (299.646, 25.650) MX in place of FILLER_91_5529 FILLER_91_5531 FILLER_91_5533
   eco plan: cells_added 1 cells_removed 0 cells_moved 0 nets_rerouted 4 fill_removed 3

Bit 28 loses the term by rewiring alone, to the net of an existing
tie-low cell. Bit 29's next state is an OA222 and an inverter, whose
factors would each need both inputs low during the capture, so it takes
the term through one new OR2. The base holds no spare gate, so this is
the smallest change. ``runs/pit_top_eco.png`` shows the four routed nets
over the top's TAP corner: the tie net runs along the bottom rows from
the tie cell at the left.

2. Routing
==========

The first run routed the touched nets with the router's detailed
routing on the whole database. The OR gate then stood at (299.322,
29.970), the nearest run of fill cells, under M2 and M3 wires of other
nets. The router closed the route by moving four neighbouring nets
(``_021331_``, ``_048061_``, ``net13019`` and ``net13289``), so the
sign-off's ``frozen`` check counted 8 nets rerouted against the plan's
4. Holding every net near the change as special wiring left one short
between the OR gate's two input nets on M2 after 64 rounds, since its
pins could not be reached there. The stage now chooses the run of fill
cells with the fewest M1 to M3 wire shapes over it (one, 4.0 um from
the flop) and holds the 15,118 nets wired within 5 um of the touched
pins while it routes. The route then closed in two rounds, and a DEF
comparison with the base shows the three fill cells removed, the OR gate
added and only the four planned nets changed.

3. Sign-off
===========

``make record RECORD=pit_top_eco`` ran the whole sign-off of the ECO top
(``signoff/pit_top_eco.toml``) on this layout, which wrote its figures
into ``runs/signoff.csv``. Its ``levels`` check failed there because the
patched copy's design file named the lanes' RTL in the copy, and it
passed once unpatched files were named in place (``aefb23f``). The lines
of its ``frozen`` and ``equiv`` reports are below.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
         pass placement: 0 changes
         pass pins: 0 changes
         pass pin_order: 0 changes
         pass outline: 0 changes
         pass clock_tree: 0 changes
   figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   PASS  equiv        6 of 6 items passed
         pass ports: the same port bits as the synthesised netlist
         pass outputs: 1679 of 1679 outputs proved equal to the synthesised netlist
         pass registers: 15170 of 15170 registers' next states proved equal to the synthesised netlist
         pass clocks: 15170 of 15170 registers' clocks and edges proved equal to the synthesised netlist
         pass resets: 15170 of 15170 registers' resets and sets proved equal to the synthesised netlist
         pass macros: 5778 of 5778 macro inputs proved equal to the synthesised netlist

The table below compares the base top of release 1.1 with the ECO top,
each from its own whole sign-off on the same lanes.

.. table:: Base and ECO top

   =================================  ==================  ==================
   Figure                             base top            ECO top
   =================================  ==================  ==================
   setup slack, worst mode, SS        +24.5 ps            +23.3 ps
   hold slack, worst mode, FF         +3.5 ps             +3.5 ps
   static IR drop, VDD and VSS        1.52%, 1.63%        1.52%, 1.63%
   power at SS, merged phase          449.0 mW            449.0 mW
   synthesized cells                  46,777              46,665
   wire length                        884,692 um          884,792 um
   M4.W.3 markers on SRAM pins        2,796               2,796
   =================================  ==================  ==================

The worst setup path of both is the host stream's input
``hst_tdata[160]`` into ``g_port[1].u_host_slice``, far from the change.
Its 1.2 ps loss was not traced to the ECO; the flow's own extraction
gives the same +21.1 ps at SS before and after it.
