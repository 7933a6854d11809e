.. =====================================================================
.. top_signoff.rst
.. Completion-bus columns and whole sign-offs of the top
.. =====================================================================

=================
Top sign-off runs
=================

1. Completion-bus columns
=========================

The partial sign-off of the top at ``977d2fd`` failed the port-buffer
rule on the 1,088 completion-bus ports, which ran straight from the die
edges into the end lanes, and hold into ``u_lane0/cpl_in`` by 14.0 ps
at FF. Commit ``c514ab1`` adds a column of rows between each die edge
and its end lane (3.24 um with the lane's halo, a tap at both ends of
each row piece, one pair of M5 straps in each), so that the port
buffers stand level with their pins, and hold into the lane is repaired
at the top again. A flow check holds every bus bit and its hold buffers
to the column. The 25 APB inputs that carry no register field are
listed as unread. A partial sign-off on that layout gave the lines below.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        63 of 66 items passed
         fail hold/func/FF: -0.002959 ns, u_write_switch.g_channel[2]...entry[14][0]/QN
              to u_read_switch.g_channel[0]...entry[0][3]/SI; 2 of 31911 endpoints miss

The flow had read the same path at +2.3 ps, so the routed ECO now keeps
8 ps of hold margin. It added 287 hold buffers, and the flow then read
setup +9.3 ps and hold +8.0 ps.

2. First whole sign-off
=======================

The layout of ``c514ab1`` was taken through
``signoff run signoff/pit_top.toml --record -j 6`` (90 minutes).
Twenty-two checks passed, among them slack in all three modes (setup
+33.4 ps, hold +2.6 ps), clocks, electrical, routing, LVS, gate-level
simulation, bench, coverage and mutants. The failures are below.

.. code-block:: text

   FAIL  equiv   fail macros: 48 of 5772 macro inputs differ from the synthesised
                 netlist: u_lane5/scan_in[1], ...
   ERROR rtl     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  crossings  fail unlisted/func: 2528 crossings with no [[crossing]] entry
   ERROR power, ir  make exited with -15 (the activity build was stopped by hand)
   FAIL  drc     fail rule/M4.W.3: 2796 of 'M4 vertical width may not be an even integer
                 multiple of its minimum width' at (6.51, 96.72) in pit_top, ...
   FAIL  levels  fail pit_lane: no run of its own has judged this GDS

The causes and fixes:

* equiv: the chains rewire the lanes' scan inputs. They are listed with
  the scan ports under ``[[inserted]]`` (``37d4f10``).
* rtl: each entry of ``pit_fifo`` was an element of one array written
  under its own gated clock, which the RTL reader turned into 25
  memories with several write clocks that it could not map. Each entry
  is now a register of its own (``92f6bb0``). The reader's script, run on
  the changed RTL, leaves no memory.
* crossings: the handshake and BIST synchronisers, the held handshake
  data, the reset synchronisers, the assertion of each reset into the
  synchronous resets and TRST are listed with their reasons
  (``37d4f10``); ``--only crossings`` then passed 13 of 13.
* power and ir: the activity build was stopped by a process kill meant
  for another job. The rerun passed, but at 22 mW: the lanes' timing
  views carry no power, and the lane's own run was not taken in. Each
  lane now counts with 68.8 mW (``d19ed8f``).
* drc: every marker is the M4 enclosure of a via stack on an M4 supply
  pin of an SRAM inside a lane. The SRAM's layout is empty, and the
  lane's own sign-off draws its LEF pins, but the top's does not draw
  the pins of a macro inside a partition. ``check_sram_pins.py`` shows
  that all 2,796 markers lie on those pins. This stays open as a
  ``tool:`` row in ``signoff/pending``.
* levels: the lane's GDS had been rewritten since its own run. ``make
  signoff`` runs the lane first.

The table below gives the main figures of the run.

.. table:: Top sign-off figures, first whole run

   ========================  =======================  ====================
   Figure                    Value                    Limit
   ========================  =======================  ====================
   setup slack, worst mode   +33.4 ps                 not negative
   hold slack, worst mode    +2.6 ps                  not negative
   synthesized cells         40,715                   48,000 (size check)
   die area                  159,244 um2
   wire length               939,479 um
   timed endpoints           114,317
   DRC markers judged        2,796, all M4.W.3        0
   ========================  =======================  ====================

3. Clean build and sign-off
===========================

``make signoff`` at ``d19ed8f`` removed both levels' builds, rebuilt
them (the lane's final DEF came out byte for byte as at ``31cc797``,
the top with the FIFO change), and ran both sign-offs with ``--record``
and the project's checks. The lane gave SIGNOFF PASS, 28 checks. The
top passed 26 checks and failed three (excerpt in
``pit_top_signoff.txt``):

.. code-block:: text

   ERROR rtl    [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist
   ERROR equiv  [[inserted]] ports: u_lane*/scan_in* matches no port of the final netlist
   FAIL  drc    fail rule/M4.W.3: 2848 of 'M4 vertical width may not be an even integer
                multiple of its minimum width' ...; stock blocks have none
   SIGNOFF FAIL pit_top (not signed off): 26 passed; failed: equiv, rtl, drc

The ``[[inserted]]`` ports take no instance pins. The lanes' scan inputs
are now held at 0 for the comparison, since a lane reads them only in
shift, and ``--only equiv,rtl`` on the same layout passed both (equiv 6
of 6, rtl 6 of 6). The DRC markers are those of section 2, all 2,848 on
SRAM supply pins (``make checks-sram-pins``). Of the project's checks,
only the hold-buffer area missed: 8.52% at the top. The routed ECO's
8 ps margin padded about 3,400 scan-input paths, and a trial with 4 ps
still added 4,806 buffers, so the cause lies in the short QN-to-SI hops
that the stage before the ECO leaves at a few picoseconds of hold.

The table below gives the main figures of the top.

.. table:: Top sign-off figures, clean build

   ========================  ==============================  ====================
   Figure                    Value                           Limit
   ========================  ==============================  ====================
   setup slack               +16.6 ps (func and mbist, SS)   not negative
   hold slack                +7.6 ps (FF)                    not negative
   IR drop                   1.49% VDD, 1.60% VSS            2.0%
   power at SS               435 mW, 413 mW in the lanes     estimate 300 mW
   synthesized cells         40,715                          48,000 (size check)
   cell area                 9,680 um2
   hold buffers              8.52% of cell area              under 8%
   flat timing, 6 runs       setup +23.2 ps, hold +7.6 ps    not negative
   scan shift                6 chains intact, 13,958 cycles
   BIST on both netlists     48 macros pass
   ========================  ==============================  ====================

The power is an estimate: each lane counts with its own sign-off's
68.8 mW, of which 56.1 mW is the SRAMs' Liberty power.

4. Sign-off of the reordered top
================================

The top of ``91a2030`` (chains ordered by clock leaf, hold stage on
sign-off's parasitics; the lane's layout unchanged) was taken through
``signoff run signoff/pit_top.toml --record -j 8`` with the
configuration of ``4fc2650``, in which both levels take power over the
merged phase and each lane counts with its own 70.0 mW
(``pit_top_signoff.txt``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  ir           2 of 2 items passed
   OPEN  drc          fail rule/M4.W.3: 3058 of 'M4 vertical width may not be an
                      even integer multiple of its minimum width' ... [open: tool: ...]
   FAIL  levels       fail pit_lane: no run of its own has judged this GDS
   SIGNOFF FAIL pit_top (not signed off): 27 passed; failed: levels; open: drc

Equivalence and the RTL comparison pass with the lanes' scan inputs held
at 0, which closes the configuration error of section 3. The lane had
been rebuilt to the same layout (its DEF is byte-identical), but its
GDS was written again, and no run of the lane had judged that file; the
lane's own whole sign-off was run after the top's for that reason. All
3,058 DRC markers lie on SRAM supply pins (``make checks-sram-pins``).

.. table:: Top sign-off figures, before and after

   ========================  ====================  ====================  ==========
   Figure                    d19ed8f               91a2030               Limit
   ========================  ====================  ====================  ==========
   setup slack               +16.6 ps              +4.8 ps               0
   hold slack                +7.6 ps (FF)          +6.8 ps (FF)          0
   IR drop VDD, VSS          1.49%, 1.60%          1.52%, 1.63%          2.0%
   power at SS               435 mW (whole run)    447 mW (merged)       estimate
   cell area                 9,680 um2             9,292 um2
   hold-buffer share         8.52%                 5.29%                 under 8%
   wire length               943,609 um            832,910 um
   DRC markers, M4.W.3       2,848                 3,058                 0 (tool)
   flat timing setup, hold   +23.2, +7.6 ps        +17.2, +6.8 ps        0
   ========================  ====================  ====================  ==========

The worst setup path is ``hst_tvalid[2]`` into the enable of the host
slice's clock gate, whose budget counts from the registers' mean arrival
while the gate is clocked early.
