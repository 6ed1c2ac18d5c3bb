==============================================
Sign-off run 3: release 1.0.1
==============================================

1. Runs
=======

The runs below signed off release 1.0.1 (eco run 2, commit f7a2e3d) and the 1.0 database beneath it. All ran in one checkout, made clean at 2793fd5 with an empty build folder and later moved to newer commits, each of which changed no input of the layout, so every run used the build of run s5.

.. table:: Runs of release 1.0.1

   =====  ==============================================  =========  ==============================================
   Run    Command                                         Checkout   Result
   =====  ==============================================  =========  ==============================================
   s5     make signoff SIGNOFF_FLAGS=--record, empty      2793fd5    route, both changes, hand-off views, their
          build folder, configurations side by side                  test and own checks passed; the 1.0.1
                                                                     command was killed (out of memory) and the
                                                                     run was stopped
   s6     make signoff SIGNOFF_FLAGS=--record on the      8dc864a    nothing of the layout redone, own checks
          build of s5, configurations side by side                   passed; the 1.0.1 command was killed again
                                                                     (out of memory) and the run was stopped
   s7     make signoff-command with the 1.0.1             994315c    SIGNOFF PASS, 30 checks passed, 4 not applicable, 14 figures recorded
          configuration alone and --record
   r2     make signoff-command with the 1.0.1             b7b2e68    26 checks passed, none failed, after 73
                                                                     minutes, when the session ended
          configuration alone and --release
   =====  ==============================================  =========  ==============================================

Run s5 started from synthesis at 01:25 UTC. Its final DEFs of 1.0 and 1.0.1 equal those of route run 5 and eco run 2 byte for byte, and its own checks passed on the 1.0.1 layout with the figures of the README. Its command step then ran both configurations side by side with 6 jobs each, while CI ran on the same machine, and at 02:07 the kernel killed the 1.0.1 command ("Out of memory: Killed process ... anon-rss:10927420kB"). The 1.0 command had passed 14 checks when the run was stopped at 02:46. Run s6 repeated make signoff in the same checkout without CI beside it. Nothing of the layout was redone, the hand-off test and own checks passed again, and at 03:02 the kernel killed the 1.0.1 command once more (10,458,576 kB), while five timing sessions of 4 GB each and the two commands of about 10 GB each were running. The 1.0 command had passed 12 checks. make signoff now runs the configurations one after the other (commit 994315c), and run s7 signed off the 1.0.1 configuration alone with 12 jobs on the same build.

2. Report
=========

These are the report lines of run s7, with the notes left out, as its log gave them while it ran. The log and report.json of s7 were lost, because run r2 was started in the same build folder ten seconds before the target of s7 had read its status file. r2 removed that file and emptied the report folder, so the target of s7 printed FAIL with status 2 for a command whose last line was SIGNOFF PASS.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  size         2 of 2 items passed, 146 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  bench        13 of 13 items passed, 188 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 515 s
   PASS  equiv        6 of 6 items passed, 708 s
   PASS  crossings    8 of 8 items passed, 1031 s
   PASS  frozen       7 of 7 items passed, 1135 s
   PASS  electrical   13 of 13 items passed, 1481 s
   PASS  parasitics   3 of 3 items passed, 1490 s
   PASS  slack        36 of 36 items passed, 1502 s
   PASS  corners      11 of 11 items passed, 1502 s
   PASS  lvs          7 of 7 items passed, 1554 s
   PASS  grid         7 of 7 items passed, 2139 s
   PASS  placement    4 of 4 items passed, 2542 s
   PASS  exceptions   3 of 3 items passed, 3530 s
   PASS  clocks       13 of 13 items passed, 3537 s
   PASS  constrained  19 of 19 items passed, 3537 s
   PASS  sdc          22 of 22 items passed, 3538 s
   PASS  rtl          7 of 7 items passed, 3589 s
   PASS  gatesim      16 of 16 items passed, 4454 s
   PASS  macros       19 of 19 items passed, 4586 s
   PASS  drc          3 of 3 items passed, 4644 s
   PASS  mutants      2 of 2 items passed, 4721 s
   PASS  power        4 of 4 items passed, 4765 s
   PASS  routing      5 of 5 items passed, 4940 s
   PASS  ir           2 of 2 items passed, 5215 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cse_1_0_1: 30 passed; not applicable: antenna, levels, faults, record

3. Figures
==========

The record that s7 wrote (runs/signoff.csv, rows cse_1_0_1) gives these figures, against the 1.0 rows of run s3.

.. table:: Recorded figures of 1.0 (s3) and 1.0.1 (s7)

   =====================  ==========  ==========
   Figure                 1.0, s3     1.0.1, s7
   =====================  ==========  ==========
   setup slack (ns)       0.092103    0.092104
   hold slack (ns)        0.005598    0.006662
   cell area (um2)        18,090.6    18,091.4
   wire length (um)       716,940     716,949
   power (mW)             88.9233     88.9228
   synthesized cells      99,190      99,190
   timed endpoints        119,400     119,400
   =====================  ==========  ==========

The run took 87 minutes with 12 jobs and no other work on the machine. The timing checks ended after 59 minutes, and gate simulation after 74.

4. Not Run
==========

Run r2 started at 04:30 UTC on a clean checkout of b7b2e68 with the build of run s5, and at 05:43 it had passed 26 checks (among them rebuilt 6 of 6, frozen, slack 36 of 36, rtl, drc and routing) with none failed. Gate simulation, mutants, power, IR drop, the goals and the comparison with the record had not ended, and the run ended with the session, so the release bars of 1.0.1 are not confirmed.


make signoff has not passed as one step on both configurations. Both attempts lost the 1.0.1 command to the memory limit of the machine, and the sequential target was not run again in full for lack of time. The 1.0 configuration was not run to its end after release run r1, so its rows in runs/signoff.csv are still those of the partial run s3. Its layout is byte for byte that of r1.
