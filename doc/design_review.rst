.. =====================================================================
.. design_review.rst
.. Findings of the plan review and their cover
.. =====================================================================

======================
Plan review and cover
======================

The plan was reviewed before design work against the requirements, by
working concrete cases through it. A second set of cases came later from
a reading of the plan alone. Each finding is listed below with its
failing case, its severity, the fix now in the specification, and the
test or run that covers it. Which of these tests have run, and their
results, are listed in the README and in runs/.

1. First review
===============

The table below lists the findings of the first review.

.. table:: First review findings

   ====  ===============================================  ========  ==================================================  ============================================
   ID    Failing case                                     Severity  Fix                                                 Cover
   ====  ===============================================  ========  ==================================================  ============================================
   R1    One run per lane: an aligned one-sector run      serious   Two runs per lane (ingress and egress) with         Testbench ``workload``: ``sector_cycles`` and
         closes at cycle 520, so the next starts there,             per-buffer state, and a queue of four runs ahead    ``merged_sector_cycles`` on one-sector and long
         520 cycles per sector                                      of ingress (interface section 7); 32 open           runs, in commands of one run and of several,
                                                                    commands, so that commands of one run each          each at most 260, also on commands whose runs
                                                                    keep six lanes busy (interface section 2.5)         differ in length
   R2    A bit-serial divider takes 61 cycles per         serious   Division four bits a cycle by a remainder table,    Unit bench of the divider for D = 1 to 6 and
         command, so one-sector commands feed only                  overlapped with the previous command's runs         random 61-bit strip numbers; testbench
         4.3 lanes                                                                                                      assertion of a run at least every 30 cycles
                                                                                                                        while a lane that may take it (interface
                                                                                                                        section 7) has a free run slot
   R3    Command B head-merges sector P that command A    serious   Unacknowledged runs are held in a table and a       Testbench case of back-to-back unaligned writes
         tail-merges; B's early read writes A's chunks              merged sector that hits one holds the new run       with a DMA that delays acknowledgements and
         back with stale data                                       until the acknowledgement                           serves reads early
   R4    A buffer written in cycles 0 to 259 must be      serious   Egress reads ahead into a short queue while the     ``merged_sector_cycles`` at most 260, and a
         drained by 519; waiting for the old guard                  last checks finish and sends nothing until they     lane assertion on buffer reuse
         before the first read gives 261 cycles                     pass
   R5    TRST with TCK stopped leaves the TAP in its      serious   Asynchronous TRST, both synchroniser stages         Testbench reset runs: TRST with TCK stopped,
         power-up state; a ready output is still high               cleared asynchronously, every ready and valid       each reset alone in mid-traffic with readies
         one edge after the reset pin falls                         output gated by the synchroniser output             checked, an access in the first cycle after
                                                                                                                        release; the bench with a late core
                                                                                                                        synchroniser (``make bench-reset-skew``)
   R6    The TAP has no clock in shift mode, so its       serious   ``jtag_tck`` is constrained in every mode           ``signoff run --early`` of ``pit_top`` in every
         flops and inputs are unconstrained                                                                             mode, in CI
   R7    A BIST start during traffic overwrites a         serious   A start is accepted only when the block is idle,    Testbench BIST run: a start in mid-run is
         buffer that egress is still sending                        then commands and stream inputs are held off;       refused, traffic completes intact, a later
                                                                    any other start is refused and flagged              start passes
   R8    Fourteen block-level chains cannot balance       serious   Six top chains, each through a sixth of the top's   Scan shift simulation through every chain and
                                                                    flops and then one lane's eight chains in series    the chain-length report (3% balance)
   R9    The top grid's share of IR drop is too small     serious   2.0% for the top grid and 0.4% for each             ``signoff`` ir at both levels with the bumps as
         for 2.6 W/mm2 over a lane                                  partition; M7 straps onto every partition strap,    sources, and the floorplan grid analysis
                                                                    wide M8 and M9, feed points across each pad
   R10   Hold repair on 592 macro inputs could use up     minor     Macros clocked about 40 ps early, hold cells        Hold-buffer area script on each level's final
         the 8% hold-buffer budget                                  counted in the estimates                            layout
   ====  ===============================================  ========  ==================================================  ============================================

2. Second review
================

The cases of the second reading were checked against the specification.
Each held for the plan, and the table below gives the fix and its cover.

.. table:: Second review findings

   ====  ===============================================  ========  ==================================================  ============================================
   ID    Failing case                                     Severity  Fix                                                 Cover
   ====  ===============================================  ========  ==================================================  ============================================
   R11   Command A fully writes drive sector 0 and makes  serious   The hazard table holds the whole range ``P0`` to    Testbench case: one drive, strip 8, A writes
         no merge entry; command B's merge of host                  ``P1`` of every unacknowledged run, merged or not   host sectors 0 to 7, B writes sector 3; unit
         sector 3 then reads the sector from before A               (interface section 7)                               bench of the dispatcher's hold
   R12   A failed PI check leaves a run without an end,   serious   A failing run sends its good sectors, then an       Testbench error run: abort beats, command
         so the DMA waits for sectors that never come               abort beat; the DMA acknowledges it and the         status and counters
                                                                    command ends with its error status (section 5)
   R13   One-sector runs cannot reach 260 cycles when     serious   Each lane queues four runs ahead of ingress, and    Testbench ``workload`` with a DMA read latency
         the next run is assigned only when ingress is              their descriptors and old-data reads are issued     of 100 cycles
         free and the read latency adds to each sector              when they are queued
   R14   A merge into a freshly formatted sector (PI all  serious   The application tag 0xFFFF escape applies to old    Testbench error run with formatted old sectors
         ones) always fails its old guard check                     sectors too; their chunk CRCs are still merged
   R15   Core-to-APB paths in the scan capture cycle are  serious   The shift-mode constraints leave ``scan_en`` free,  ``signoff`` timing in mode ``shift`` at both
         not timed for hold in any mode                             so scan and capture paths are both timed on         corners
                                                                    ``scan_clk``, and hold is repaired on them
   ====  ===============================================  ========  ==================================================  ============================================
