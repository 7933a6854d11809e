.. =====================================================================
.. rate_run_end_reset.rst
.. Record of the rate, run-end and reset-gating repairs
.. =====================================================================

=========================================
Rate, end of run and reset gating repairs
=========================================

Three faults of the RTL were mended together, and every configuration
was laid out again from the mended RTL. This record gives the tests that
show each fault, the attempts at the rate, and what the new layouts
needed. The sign-off figures are in ``runs/README.rst`` and the README.

1. Faults and their tests
=========================

Each test below was run on the RTL before the repair (``ee990b3``, the
released RTL with the IDCODE of release 1.2) and failed there, and
passes on the repaired RTL.

.. table:: Tests of the three faults

   ================================  ==============================================  ========================================
   Fault                             Test                                            On ``ee990b3``
   ================================  ==============================================  ========================================
   rate with unequal runs            ``+test=workload``: seven- and nine-strip       sector_cycles 396, merged 354:
                                     commands, one-run commands of two merged        362.3, 395.4, 286.6 and 354.0 cycles a
                                     sectors of 12 and 6 host sectors in turn,       drive sector per lane; BENCH FAIL
                                     six-run commands with a first run merged at
                                     both ends at a read latency of 435
   end of run before dwr_ accepts    ``+test=run_end``: PI beat held at dwr_ with    9 checks fail: status sent and the slot
   its last beat                     an early acknowledgement, abort beat held       given out again while the last beat
                                     from the start, STATUS of a lane whose abort    waits; STATUS read the lane idle
                                     beat waits behind another lane's run; the
                                     slot and status checks run in every run
   ports open on copies of the       ``pit_top_reset_skew_tb``: the core             ports open while the core synchroniser
   core synchroniser                 synchroniser's first stage held one edge        is low; lanes 0 and 3 lose their next
                                     longer, a beat in the first cycle of each       runs
                                     ready; ``+test=reset_release``
   ================================  ==============================================  ========================================

The first repair of the port gating opened the ports one edge after the
synchroniser but left the host and read slices ready in that cycle, so
they took a beat that the port had not accepted and the lane got it
twice (``+test=resets``, 1 of 400 sectors wrong). The slices' input
enables and the acknowledgement register now take the port enables too
(``c989b2e``).

2. The rate with unequal runs
=============================

Each drive channel serves its runs in issue order, and each lane its
own. While the lanes are full, a run goes to whichever lane has just
freed a slot. If that lane is not the one that holds the drive's
earlier runs, the run waits on the channel behind them and holds up
the lane's later runs, and the delay passes to the drives that those
runs go to. The table gives the workload's figures, cycles per drive
sector per lane, for each lane choice tried. Each was built from the
commit named, with the bench of the working tree of the time.

.. table:: Lane choice against the unequal-run workloads

   =========================================  =========  =========  ===========  ============
   Lane choice                                Seven      Nine       Merged       First run
                                              strips     strips     pairs        of six
   =========================================  =========  =========  ===========  ============
   round robin (``ee990b3``)                  362.3      395.4      286.6        354.0
   least work (``f9fe72b``)                   390.9      368.5      260.6        350.0
   home lane while it has a slot, else        370.6      429.7      283.6        363.5
   least work (``9eb78a1`` with the home
   lanes' product widened)
   home lane, waiting for it unless a lane    260.0      260.0      258.0        259.5
   is down to two sectors (``f76557f``)
   =========================================  =========  =========  ===========  ============

Only a choice that waits for the home lane keeps each drive's runs on
one lane once the lanes are full. It changes the 30-cycle descriptor
interval of interface specification section 2.5 from any lane with a
free run slot to a lane that may take the next run, and the dispatch
run's interval check follows that. A lane down to two drive sectors of
work still takes the next run at once, so no lane runs dry. The home
lanes of ``9eb78a1`` compared the lane offset with a 4-bit product,
which wrapped and made lane 2 a home lane of drive 0 (18 mod 16); the
product is now 8 bits wide.

3. Layout
=========

The first synthesis of the repaired top held 48,455 cells, buffers and
ties aside, against the ceiling of 48,000. The home lanes take turns
round robin rather than by least work, the work counts each run as
three sectors at most, and each drive keeps two completions waiting
rather than four; the top then synthesized to 47,679 cells.

The 1.06 GHz lane was left with eight slews of up to 418 ps against
320 ps on the completion stage's x1 flops, which drive the bus about
80 um to the east pins. Its settings now let repair size the scan flops,
as the grade's did.

The 1.06 GHz top missed setup by 26.8 ps from the core synchroniser to
lane 2's ``core_rst_n``, behind twelve repeaters of the top registers'
reset tree. The lanes' reset pins now take a buffer of their own after
the synchroniser, kept through timing-driven placement. The next build
stopped at the clock tree with two completion-bus hold buffers
legalised into the strip. The bus cells are now fenced into their
columns before each legal placement.

The 1.15 GHz top met setup by 0.1 ps in the flow, and its first
sign-off run missed by 15.5 ps on 243 host-input endpoints
(``hst_tdata[493]`` to host slice 3, SS). The input budgets count from
the registers' mean clock arrival, which the flow's extraction put at
503 ps and the sign-off's at 518 ps. The worst path carries 116 ps of
hold cells and still had 37 ps of hold slack at FF in the flow. Raising
the setup uncertainty of func for the routed repair alone, from 28 to
48 ps, left the layout as it was (the repair's start read +2.9 ps as
before), so the change was not kept.

With the budgets read after the parasitics in the routed stages
(``46747fa``), the 1.06 GHz top met setup at sign-off (its one host
input that had missed by 0.7 ps now meets), and the 1.15 GHz top met its
host inputs but missed by 3.3 ps on four endpoints from the top's
lockup latch ``scan_lockup_0`` to lane 0's ``scan_in[0]``, a shift path
that func and mbist time with ``scan_en`` at 0; flat timing gives
-5.1 ps on the same hop. It is listed in ``signoff/pending``.
