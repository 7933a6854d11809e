.. =====================================================================
.. bench_mutants.rst
.. Coverage and mutants of the testbench
.. =====================================================================

=====================
Coverage and mutants
=====================

The sign-off's coverage and mutant checks were run on ``pit_top`` with
``signoff run signoff/pit_top.toml --only mutants,coverage -j 4``. They
took 4 minutes together. Both passed their bars, as the table below
shows.

.. table:: Coverage and mutants

   ==============================  ==========  ===========  ==============================
   Figure                          Bar         Measured     Run
   ==============================  ==========  ===========  ==============================
   RTL lines covered               90%         99.0%        commit ``1a39caf`` RTL, bench
   RTL branches covered            90%         95.6%        same
   mutants caught, all modules     85% of 30   86.7%        same
   mutants caught, control logic   70% of 20   90.0%        same
   control mutants, later bench    70% of 20   95.0%        bench with the one-lane case
   ==============================  ==========  ===========  ==============================

Six mutants survived the first run. Each was worked through against the
specification, with the results below.

.. table:: Survivors

   ===================================  ====================================================
   Mutant                               Outcome
   ===================================  ====================================================
   read-switch lane queue count         caught by a new case at the end of the ``dispatch``
   (``pit_fifo.sv`` line 46)            run: lane 0 alone takes two bursts of merged
                                        one-sector runs with a read latency of 300 cycles,
                                        and a wrong count holds runs past 30 cycles
   write-channel queue full flag        changes no output: the flag differs only at a count
   (``pit_fifo.sv`` line 29)            of 17, and at most 8 runs a drive are ever queued,
                                        one a command for 8 open commands
   reset value of ``entry_quiet``       changes no output: overwritten on the first edge
   (``pit_command_table.sv`` line 76)   after reset, before any entry is valid
   clock pin of one queue entry's       changes no output in zero-delay simulation: the
   clock gate inverted                  entry takes the same data half a cycle early and is
                                        not read before the next edge; static timing
                                        covers it
   ``s1_valid`` stuck in the old-data   changes no output: ``s1_data`` changes only when
   escape (``pit_old_rx.sv`` line 173)  ``s1_valid`` is 1, and the result is read only
                                        behind a later valid stage
   ``!bist_request`` inverted in the    shows only when a second BIST start request
   TAP (``pit_tap.sv`` line 173)        arrives while the first is still unanswered, which
                                        needs the core held in reset; the specification
                                        does not define that case, so no test was written
   ===================================  ====================================================

The reasoning for the four outcomes that change no output was not
checked by a proof, because the sign-off's prover could not model the
design's macros. The TAP case stays open until the specification states
what start requests during a core reset do.

The bench's bound on a command's first run at an idle dispatcher (40
cycles) was seen to fail on a copy of the RTL whose run generator waits
31 extra cycles after each division: the ``dispatch`` run reported
``first_run_40`` at 41 cycles and ``run_interval_30`` at 31.

32-entry tables
===============

The mutant check draws its mutants from the RTL, so the run table's
serial retirement and the command table's counters (``0103772``) gave
it a new draw. ``signoff run signoff/pit_top.toml --only mutants -j 4``
on ``0103772`` passed, with three survivors. Two are of the classes
above: the write-channel queue's full flag with bit 0 of its count stuck
at 0 (``pit_fifo.sv`` line 29; the flag then differs only at a count of
17, which the 16-entry queue never reaches), and the clock pin of one
queue entry's gate inverted. The third was new:

.. table:: New survivor

   ===================================  ====================================================
   Mutant                               Outcome
   ===================================  ====================================================
   ``done_slot[l] == s`` stuck at 1 in  one run slot takes the status of another run's
   the run table's slot status          end on one lane. It shows only while that slot
   (``pit_run_table.sv`` line 126)      holds a run that has ended and waits for its
                                        acknowledgement when the other run ends with a
                                        different status. The ``errors`` run gained that
                                        case (``817c925``): 26 ended clean runs held
                                        unacknowledged, then one run with a guard error
                                        on each lane. The same draw on ``817c925``
                                        catches it in ``test=errors``, and leaves the
                                        two survivors of the known classes.
   ===================================  ====================================================

The lane's draw
===============

The lane's mutants are drawn from the lane's RTL and run through the
top's bench. The clean-clone ``make signoff`` of ``796f297`` passed the
lane's mutant check with five survivors, of which four were also in the
draw of release 1.0, whose RTL of these lines is the same:

.. table:: Lane survivors

   ===================================  ====================================================
   Mutant                               Outcome
   ===================================  ====================================================
   ``abuf_ce[0]`` stuck at 1            changes no output: an SRAM enabled in a cycle
   (``pit_lane.sv`` line 440)           without an access reads a word that nothing takes
                                        and writes nothing, since its write enable is
                                        separate; it costs power only
   ``~test_mode`` stuck at 1 in an      changes no output outside test mode, where the
   SRAM's enable (``pit_sram_256x64``   bench never runs the core; scan shift with the
   line 33)                             SRAMs is not simulated
   ``bist_sel ? bist_ce : func_ce``     as ``abuf_ce``: the enable held on reads unused
   stuck at 1 (``pit_sram_256x64``      words
   line 33)
   ``s3_valid`` stuck at 1 in the       changes no output: the stage's data is taken only
   ingress (``pit_ingress.sv`` line     behind the checked-sector flags that a later valid
   322)                                 stage sets
   ``slot_free`` stuck at 1 in the      new: the abort beat overwrote a PI beat that the
   egress's abort load (``pit_egress``  drive had not taken. The ``errors`` run gained a
   line 237)                            case in which the drive holds ready low for six
                                        cycles before each of a sector's last beats, so
                                        the PI beat waits in the lane while the next
                                        sector aborts. A scratch copy of the RTL with the
                                        mutant fails it (lost PI beat, then misframed
                                        sectors); the RTL passes (3,194 checks)
   ===================================  ====================================================

In the release run of ``79966f8`` the lane's draw is the same and
leaves only the first four, and the top's leaves only its two known
survivors (``runs/release_1.1.rst``).

The reasoning for the four outcomes that change no output was not
checked by a proof.
