=====================================================================
Release 1.3: the stall test's closing marks, seeds, and the sign-off
=====================================================================

Release 1.3's layout (commit 6d816c1, ``runs/signoff_1_3.rst``) met every
physical and timing check of both speed grades on both revisions, but the
1 GHz configurations failed ``bench``, ``coverage``, ``mutants`` and
``gatesim`` on the bench's ``test=stall``. After the second C1 stall the test
gave each track three marks and stopped traffic. A track whose last segments
were lost holds its lost count for its next mark that finds room
(``doc/plan.rst``, "Overrun and lost segments"), which never came, so the
bench waited until its output limit while the block stood idle. The block
follows its specification there, so the stimulus was mended, not the RTL.

The bench change
================

Commit f6511be changes ``tb/turmeric_idr_tb.sv`` and nothing else. After the
last stall, ``send_held_losses`` lets each track run to the beat that carries
its next mark and waits until C1 is idle or has been quiet for 4,000 cycles.
A track whose closed segments are still expected then holds a lost count and
sends one more mark, in rounds of one mark for each such track. More than 4
rounds fails the test, and so does C1 not going quiet within 40,000 cycles
of a round, the limit that ``wait_output`` sets after traffic stops. Traffic
then stops and the test's checks run as before: ``wait_output(40000)``, a
lost segment on every track, the counters against what C1 showed
(``lossy``), and the overrun and queue-full status bits. No check, expected
value, time limit, watchdog or ``lossy`` rule was removed or eased, and no
other test's stimulus changed. The log now gives each track's lost segments
as C1 shows them and the number of closing rounds.

The bound was seen to fail: ``make bench-seeds-bad`` builds the bench with
no closing round allowed (``-GSTALL_CLOSING_ROUNDS=0``), and ``test=stall``
at 1.0 ns, seed 1, then fails with "stall: 2 tracks hold lost segments after
0 closing marks"; CI runs that target after the bench.

The diff (``git show f6511be``)::

  @@ -1131,13 +1131,16 @@ module turmeric_idr_tb;
       stall_phase(0, 20.0);
       wait_until_completed(completed_total + 8, 40000);
       stall_phase(4, 30.0);
  +    send_held_losses();
       stop_traffic();
       wait_output(40000);
   
       bench_note($sformatf("stall: %0d segments lost", lost_total));
  -    for (int t = 0; t < TRACKS; t++)
  +    for (int t = 0; t < TRACKS; t++) begin
  +      bench_note($sformatf("stall: track %0d lost %0d segments that C1 shows", t, lost_track[t]));
         if (lost_track[t] == 0)
           bench_error($sformatf("stall: track %0d lost no segment", t));
  +    end
       check_counters();
       check_status(1, 1);
     endtask
  @@ -1181,6 +1184,68 @@ module turmeric_idr_tb;
       end
     endtask
   
  +  // After the last stall, each track sends the marks that its held losses
  +  // need. A lost count waits for the next mark of its track that finds room
  +  // (plan, "Overrun and lost segments"), so a track whose closed segments are
  +  // still expected once C1 has been quiet for STALL_QUIET cycles holds one,
  +  // and sends one more mark. A track that still holds losses after
  +  // STALL_CLOSING_ROUNDS such marks fails the test. C1 must go quiet within
  +  // the 40,000 cycles that wait_output allows after the last mark.
  +  parameter int STALL_QUIET = 4000;
  +  parameter int STALL_CLOSING_ROUNDS = 4;
  +
  +  task automatic send_held_losses();
  +    int holding;
  +    int rounds = 0;
  +    longint start;
  +    longint quiet_from;
  +    int completed_before;
  +
  +    // Each track stops at the beat that carries its next mark
  +    for (int t = 0; t < TRACKS; t++)
  +      mark_limit[t] = marks_sent[t];
  +    forever begin
  +      // Wait for C1 to finish what the block can send
  +      start = cycle;
  +      quiet_from = cycle;
  +      completed_before = completed_total;
  +      while (!output_idle() && cycle - quiet_from < STALL_QUIET) begin
  +        tick(1);
  +        if (cycle - start > 40000) begin
  +          bench_error($sformatf("%s: C1 output did not go quiet in %0d cycles", test, 40000));
  +          return;
  +        end
  +        if (completed_total != completed_before || segment_open) begin
  +          quiet_from = cycle;
  +          completed_before = completed_total;
  +        end
  +      end
  +      holding = 0;
  +      for (int t = 0; t < TRACKS; t++)
  +        if (track_queue[t].size() > 0)
  +          holding++;
  +      if (holding == 0)
  +        break;
  +      if (rounds == STALL_CLOSING_ROUNDS) begin
  +        for (int t = 0; t < TRACKS; t++)
  +          if (track_queue[t].size() > 0)
  +            bench_note($sformatf("stall: track %0d still expects tag %0d and %0d more", t,
  +                                 track_queue[t][0].segment.tag, track_queue[t].size() - 1));
  +        bench_error($sformatf("stall: %0d tracks hold lost segments after %0d closing marks", holding, rounds));
  +        return;
  +      end
  +      rounds++;
  +      for (int t = 0; t < TRACKS; t++)
  +        if (track_queue[t].size() > 0) begin
  +          bench_note($sformatf("stall: track %0d sends closing mark %0d for %0d segments still expected", t,
  +                               rounds, track_queue[t].size()));
  +          mark_limit[t] = marks_sent[t] + 1;
  +        end
  +      wait_tracks_done(60000);
  +    end
  +    bench_note($sformatf("stall: %0d closing rounds after the last stall", rounds));
  +  endtask
  +
     // A 2,000-cycle C1 stall in mid-traffic at L = 960, then short segments
     // (L = 256) back to back with another 2,000-cycle stall
     task automatic run_pressure();

Before and after, over seeds
============================

``make bench-seeds-stall`` runs ``test=stall`` for seeds 1 to 30 at 1.0 ns
and 1.111 ns with release 1.2's bench (``git show 7fdfa60:tb/turmeric_idr_tb.sv``)
and with the mended one, each in two simulators: the project's simulator
(its two-state build, ``tools/``) and Verilator, which the sign-off command
runs the bench in. Eight runs go side by side (``BENCH_SEED_JOBS``); a run
passes as the sign-off command judges it (last line ``BENCH PASS``, no
``BENCH FAIL``, error or failed assertion, exit status 0). Every binary
carries a monitor bound to the input buffer (``tb/idr_loss_monitor.sv``),
which the sign-off bench does not include, since a bench there reaches
nothing inside the block: it counts each track's lost segments by kind,
overrun or blocked mark, from the queue stage's own decision. The bench
itself cannot tell the kinds apart: both reach C1 as erased segments, and a
lost out-of-window segment looks like a kept one.

The two simulators agree at 1.0 ns, run for run. At 1.111 ns their traces
part, because neither applies that period: its half period of 0.5555 ns
falls between their time steps. Verilator applies 1.112 ns (the sign-off
command's bench check reads "period_ns is 1.111; the runs applied 1.112
ns"), and the project's simulator, whose logs count time in 10 ps steps,
1.12 ns (59,307 ns for the 52,953 cycles of ``test=workload``, seed 1). The
ring clock then meets the core clock at other edges. With release 1.2's
bench, Verilator fails seeds 6 and 9 at 1.111 ns and the project's
simulator fails 3, 14, 15 and 30.

Every failure of release 1.2's bench is the one above: "C1 output did not
finish in 40000 cycles", with the still-expected segments on a track that
lost its last ones. The mended bench passes all 120 of its runs, and the runs that
needed a closing round are exactly those that failed before, in each
simulator and at each period; no run needed a second round.

The test still loses segments on every track at both periods, by both
kinds. With the mended bench, in each of the 120 runs every track lost
segments to overruns, every run lost some to blocked marks, and every track
showed at least 2 lost segments at C1. Summed over the 30 seeds, Verilator
counted 1,328 overrun losses and 105 blocked marks at 1.0 ns, and 1,089 and
99 at 1.111 ns; the project's simulator 1,328 and 105, and 1,061 and 114.
Blocked marks fall mostly on tracks 0 to 3, which send the short
out-of-window segments during the second stall; at 1.111 ns in Verilator
tracks 4 and 5 lost none to a blocked mark in any seed, so "every track"
holds for overruns only. Release 1.2's runs that stop on an error print no
counts, so its columns sum only its passing runs.

The tables below are the summary that ``make bench-seeds-stall`` wrote
(``build/turmeric_idr/bench_seeds/stall/summary.rst``). A column names the
bench and the simulator, then the period in ns; a run of the mended bench
shows in brackets the closing rounds that it needed.

test=stall: runs passed

=====  ================================================  ==============================  ================================================  ===========================  ====================  ======================  ====================  ======================
test   release_1_2_simulator 1.0                         release_1_2_simulator 1.111     release_1_2_verilator 1.0                         release_1_2_verilator 1.111  mended_simulator 1.0  mended_simulator 1.111  mended_verilator 1.0  mended_verilator 1.111
=====  ================================================  ==============================  ================================================  ===========================  ====================  ======================  ====================  ======================
stall  21 of 30 (fails 1, 3, 9, 15, 19, 20, 22, 28, 30)  26 of 30 (fails 3, 14, 15, 30)  21 of 30 (fails 1, 3, 9, 15, 19, 20, 22, 28, 30)  28 of 30 (fails 6, 9)        30 of 30              30 of 30                30 of 30              30 of 30
=====  ================================================  ==============================  ================================================  ===========================  ====================  ======================  ====================  ======================


test=stall, seed by seed, with the closing rounds after the last stall where the bench prints them

====  =========================  ===========================  =========================  ===========================  ====================  ======================  ====================  ======================
seed  release_1_2_simulator 1.0  release_1_2_simulator 1.111  release_1_2_verilator 1.0  release_1_2_verilator 1.111  mended_simulator 1.0  mended_simulator 1.111  mended_verilator 1.0  mended_verilator 1.111
====  =========================  ===========================  =========================  ===========================  ====================  ======================  ====================  ======================
1     FAIL                       pass                         FAIL                       pass                         pass (1)              pass (0)                pass (1)              pass (0)
2     pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
3     FAIL                       FAIL                         FAIL                       pass                         pass (1)              pass (1)                pass (1)              pass (0)
4     pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
5     pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
6     pass                       pass                         pass                       FAIL                         pass (0)              pass (0)                pass (0)              pass (1)
7     pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
8     pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
9     FAIL                       pass                         FAIL                       FAIL                         pass (1)              pass (0)                pass (1)              pass (1)
10    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
11    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
12    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
13    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
14    pass                       FAIL                         pass                       pass                         pass (0)              pass (1)                pass (0)              pass (0)
15    FAIL                       FAIL                         FAIL                       pass                         pass (1)              pass (1)                pass (1)              pass (0)
16    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
17    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
18    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
19    FAIL                       pass                         FAIL                       pass                         pass (1)              pass (0)                pass (1)              pass (0)
20    FAIL                       pass                         FAIL                       pass                         pass (1)              pass (0)                pass (1)              pass (0)
21    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
22    FAIL                       pass                         FAIL                       pass                         pass (1)              pass (0)                pass (1)              pass (0)
23    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
24    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
25    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
26    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
27    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
28    FAIL                       pass                         FAIL                       pass                         pass (1)              pass (0)                pass (1)              pass (0)
29    pass                       pass                         pass                       pass                         pass (0)              pass (0)                pass (0)              pass (0)
30    FAIL                       FAIL                         FAIL                       pass                         pass (1)              pass (1)                pass (1)              pass (0)
====  =========================  ===========================  =========================  ===========================  ====================  ======================  ====================  ======================

test=stall, lost segments by kind: overrun / blocked mark summed over the runs that print the loss monitor's counts (tb/idr_loss_monitor.sv), and in brackets the runs with a blocked-mark loss on the track. A run that stops on an error prints no counts.

=====  =========================  ===========================  =========================  ===========================  ====================  ======================  ====================  ======================
track  release_1_2_simulator 1.0  release_1_2_simulator 1.111  release_1_2_verilator 1.0  release_1_2_verilator 1.111  mended_simulator 1.0  mended_simulator 1.111  mended_verilator 1.0  mended_verilator 1.111
=====  =========================  ===========================  =========================  ===========================  ====================  ======================  ====================  ======================
0      116 / 10 (10)              105 / 24 (20)                116 / 10 (10)              105 / 27 (24)                166 / 16 (16)         119 / 29 (24)           166 / 16 (16)         115 / 27 (24)
1      118 / 15 (15)              101 / 28 (23)                118 / 15 (15)              111 / 30 (26)                169 / 19 (19)         120 / 29 (24)           169 / 19 (19)         121 / 31 (27)
2      125 / 11 (11)              104 / 25 (21)                125 / 11 (11)              118 / 17 (17)                174 / 17 (17)         121 / 29 (24)           174 / 17 (17)         127 / 18 (18)
3      112 / 14 (14)              105 / 16 (14)                112 / 14 (14)              118 / 17 (15)                162 / 19 (19)         120 / 18 (16)           162 / 19 (19)         126 / 19 (17)
4      114 / 5 (5)                121 / 4 (4)                  114 / 5 (5)                131 / 0 (0)                  163 / 6 (6)           142 / 5 (5)             163 / 6 (6)           142 / 0 (0)
5      117 / 5 (5)                123 / 1 (1)                  117 / 5 (5)                140 / 0 (0)                  162 / 7 (7)           143 / 1 (1)             162 / 7 (7)           150 / 0 (0)
6      113 / 9 (9)                132 / 1 (1)                  113 / 9 (9)                147 / 3 (3)                  162 / 11 (11)         150 / 1 (1)             162 / 11 (11)         158 / 3 (3)
7      116 / 8 (8)                127 / 2 (2)                  116 / 8 (8)                140 / 1 (1)                  170 / 10 (10)         146 / 2 (2)             170 / 10 (10)         150 / 1 (1)
runs   21 of 30                   26 of 30                     21 of 30                   28 of 30                     30 of 30              30 of 30                30 of 30              30 of 30
=====  =========================  ===========================  =========================  ===========================  ====================  ======================  ====================  ======================


Every test over seeds
=====================

``make bench-seeds`` runs every test of the mended bench for seeds 1 to 30 at
1.0 ns and 1.111 ns in both simulators, eight runs side by side: 1,320 runs,
all passed. Its table of runs passed, as the target wrote it
(``build/turmeric_idr/bench_seeds/all/summary.rst``):

=========  =============  ===============  =============  ===============
test       simulator 1.0  simulator 1.111  verilator 1.0  verilator 1.111
=========  =============  ===============  =============  ===============
workload   30 of 30       30 of 30         30 of 30       30 of 30
edges      30 of 30       30 of 30         30 of 30       30 of 30
window     30 of 30       30 of 30         30 of 30       30 of 30
stall      30 of 30       30 of 30         30 of 30       30 of 30
pressure   30 of 30       30 of 30         30 of 30       30 of 30
weak       30 of 30       30 of 30         30 of 30       30 of 30
resets     30 of 30       30 of 30         30 of 30       30 of 30
registers  30 of 30       30 of 30         30 of 30       30 of 30
known      30 of 30       30 of 30         30 of 30       30 of 30
mix        30 of 30       30 of 30         30 of 30       30 of 30
metric     30 of 30       30 of 30         30 of 30       30 of 30
=========  =============  ===============  =============  ===============



Coverage and mutants with the mended bench
==========================================

From the whole sign-off runs below (``make signoff``, commit c2ca6f7), each
of which runs the bench at its own configuration's clock:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``signoff_1_2_a0``, ``signoff_1_2_a1``)
     - ``signoff_1_3b_a0`` (1.111 ns)
     - ``signoff_1_3b_1ghz`` (1.0 ns)
     - ``signoff_1_3b_a1``, ``signoff_1_3b_1ghz_a1``
   * - lines
     - 98.3% (A1 99.1%)
     - 98.323%, 1,114 of 1,133
     - 98.323%, 1,114 of 1,133
     - 99.126%, 1,134 of 1,144
   * - branches
     - 97.7% (A1 98.2%)
     - 97.68%, 379 of 388
     - 97.68%, 379 of 388
     - 98.205%, 383 of 390
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20

The figures equal release 1.2's at the digits that it gave, and the two
surviving mutants are release 1.2's (``doc/verification.rst``).

Whole sign-off
==============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c2ca6f7 (the bench change and the empty ``signoff/pending``) with an empty
build folder, from 19:27 to 21:34. It built A0 from synthesis, cut A1 with
the unchanged ECO stage, wrote the views, ran every project check on both
layouts, the sign-off command on each configuration, and the checks that
read its output. The final DEFs of A0 and A1 have the MD5 sums of the build
of 6d816c1 (A0 ``7f5eb26179c71732cf64a87da00bbcd4``, A1
``a2eb042e9a68ee59b5d54c17f57b4faf``), and the LEF, Liberty, SDC and pin
order that it wrote equal the committed views, so the layout is that of
6d816c1 and the views stay as they are.

::

  == signoff run turmeric_idr
  SIGNOFF PASS turmeric_idr: 29 passed; not applicable: frozen, antenna, levels, faults, record
  == signoff run turmeric_idr_a1
  SIGNOFF PASS turmeric_idr_a1: 30 passed; not applicable: antenna, levels, faults, record
  == signoff run turmeric_idr_1ghz
  SIGNOFF PASS turmeric_idr_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
  == signoff run turmeric_idr_1ghz_a1
  SIGNOFF PASS turmeric_idr_1ghz_a1: 30 passed; not applicable: antenna, levels, faults, record

These are the runs ``signoff_1_3b_a0``, ``signoff_1_3b_a1``,
``signoff_1_3b_1ghz`` and ``signoff_1_3b_1ghz_a1``. Every project check
passed, each with its bad input where it has one (the only ``FAIL`` line in
the log is the one that ``a1-reserve-bad`` looks for). The recorded figures
equal those of ``signoff_1_3``, so ``runs/signoff.csv`` came out unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - A0, 900 MHz
     - A1, 900 MHz
     - A0, 1 GHz
     - A1, 1 GHz
   * - setup at SS, func
     - +172.4 ps
     - +146.8 ps
     - +61.4 ps
     - +61.5 ps
   * - hold at FF
     - +12.6 ps
     - +13.2 ps
     - +12.6 ps
     - +13.2 ps
   * - ``cell_area_um2``
     - 6,133.12
     - 6,133.12
     - 6,133.12
     - 6,133.12
   * - ``power_mw``
     - 55.361
     - 55.368
     - 61.261
     - 61.268
   * - IR drop
     - 1.75%
     - 1.75%
     - 1.94%
     - 1.94%
   * - clock skew, port skew, clock slew at TT
     - 40.6, 21.8, 42.8 ps
     - 41.8, 21.9, 42.8 ps
     - 40.6, 21.8, 42.8 ps
     - 41.8, 21.9, 42.8 ps
   * - ``nets_rerouted``
     -
     - 131
     -
     - 131
   * - trellis steps per 1,000 cycles
     - 1,000
     - 1,000
     - 1,000
     - 1,000

Excerpts of the 1 GHz runs, with the layout pictures:
``excerpts/signoff_1_3b_1ghz.rst`` and ``excerpts/signoff_1_3b_1ghz_a1.rst``.


Clock skew and port skew against release 1.2
============================================

Clock skew rose from 29.6 ps (release 1.2, ``signoff_1_2_a0``) to 40.6 ps,
and port skew from 14.2 to 21.8 ps. Both are read at SS in ``func``.
``scripts/clock_branches.py`` reads a sign-off run's final netlist and its
clock-pin arrivals, walks each register's clock up to its column tap, and
splits the registers into those below a clock gate and the rest. It ran on
the output folder of ``signoff_1_3b_a0`` and on that of release 1.2's
``signoff_1_2_a0``, kept from release 1.2's build::

  python3 scripts/clock_branches.py build/signoff/turmeric_idr

.. list-table::
   :header-rows: 1

   * - at SS, func
     - release 1.2 (``signoff_1_2_a0``)
     - release 1.3 (``signoff_1_3b_a0``)
   * - registers below a clock gate: count, arrival min / mean / max
     - 2,868: 266.7 / 278.0 / 292.4 ps
     - 2,868: 267.1 / 289.2 / 307.3 ps
   * - their clock buffers below the taps
     - 193 SLVT, 30 LVT
     - 215 LVT
   * - the other registers: count, arrival min / mean / max
     - 4,219: 262.8 / 274.2 / 282.9 ps
     - 4,219: 266.7 / 282.0 / 298.3 ps
   * - their clock buffers below the taps
     - 211 LVT
     - 211 LVT
   * - latest register
     - 292.4 ps, a row of the realigner's byte buffer, below its gate in
       the survivor column
     - 307.3 ps, the stage register of track 0 in the input buffer, below
       its gate (``u_stage_gate``) on the input tap
   * - earliest register
     - 262.8 ps, BMU column
     - 266.7 ps, a spare flop in the BMU column
   * - worst port register (port skew)
     - a realigner row below its gate, 289.9 ps against a mean of 275.7
     - ``u_ibuf.g_track[4].stage_data[1]`` below its gate, 306.6 ps against
       a mean of 284.9

Mean arrival of the registers below each column tap, at SS after routing:

.. list-table::
   :header-rows: 1

   * - tap
     - release 1.2
     - release 1.3
     - change
   * - acs
     - 272.2
     - 279.9
     - +7.7
   * - bmu
     - 270.9
     - 276.0
     - +5.1
   * - corridor
     - 278.1
     - 286.2
     - +8.1
   * - east
     - 275.5
     - 284.6
     - +9.1
   * - input (gated 320: 283.7 and 296.7)
     - 279.1
     - 282.8
     - +3.7
   * - survivor (gated 1,304: 280.5 and 297.9)
     - 276.8
     - 295.5
     - +18.7

The cause has two parts.

- The setting that bars SLVT from every repair and tree step
  (``dont_use_cells`` in ``flow/settings.tcl``, ``*_ASAP7_75t_SL``), which
  release 1.3's target asks for: SLVT only on named critical instances. In
  release 1.2 the tree builder took SLVT buffers for the gated branches, 193
  of the 223 buffers below the clock gates; in release 1.3 all 215 are LVT.
  The registers below the gates moved 11.2 ps later on the mean against
  7.8 ps for the others, and they set both ends that grew: the latest
  register (the input buffer's stage registers, 20.4 ps later than release
  1.2's 286.9) and the worst port register. The two BUFx12f levels below
  track 0's stage gate are LVT where release 1.2's were SLVT.
- The taps' balance. The flow balances the column taps on placement
  estimates, and its report put them within 1.8 ps (release 1.2) and 2.0 ps
  (release 1.3) of the latest tap, the survivor column's, at 302.6 and
  309.0 ps. After routing, the column means spread over 8.2 ps in release
  1.2 and 19.5 ps in release 1.3, with the survivor column 18.7 ps later
  than in release 1.2 while its estimate moved 6.4 ps; its ungated
  registers moved 22.0 ps. The method and its settings are release 1.2's,
  so this part is a result of the new placement, not of a setting.

The tree is not changed. The one setting behind the rise is the SLVT bar,
and taking SLVT into the tree again would break the target that confines
SLVT to named critical instances. Both figures are within their bars: port
skew at most 5% of the period (55.6 ps at 900 MHz, 50 ps at 1 GHz), and the
clock slew at TT (42.8 ps against 60). Clock skew has no bar of its own; it
is recorded. The hold at FF that the skew costs is in the hold figures
(+12.6 ps at FF).


Release runs
============

The clone of the whole sign-off was moved to commit 9aba410, which adds
the seed runs to c2ca6f7 and changes nothing that the configurations read,
and ``signoff run --release`` ran on each configuration over the same
build, one at a time, each with its own output folder
(``build/signoff/release_1_3b_*``)::

  signoff run signoff/turmeric_idr.toml -D build=turmeric_idr --release --out build/signoff/release_1_3b_a0
  PASS  rebuilt      10 of 10 items passed, 5 s
  PASS  bench        16 of 16 items passed, 464 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr: 30 passed; not applicable: frozen, antenna, levels, faults

  signoff run signoff/turmeric_idr_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_3b_a1
  PASS  rebuilt      10 of 10 items passed, 5 s
  PASS  bench        16 of 16 items passed, 168 s
  PASS  frozen       9 of 9 items passed, 317 s
          note: layer/M1: frozen.except allows 126 changes
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_a1: 31 passed; not applicable: antenna, levels, faults

  signoff run signoff/turmeric_idr_1ghz.toml -D build=turmeric_idr --release --out build/signoff/release_1_3b_1ghz
  PASS  rebuilt      10 of 10 items passed, 5 s
  PASS  bench        16 of 16 items passed, 153 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

  signoff run signoff/turmeric_idr_1ghz_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_3b_1ghz_a1
  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  bench        16 of 16 items passed, 168 s
  PASS  frozen       9 of 9 items passed, 315 s
          note: layer/M1: frozen.except allows 126 changes
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_1ghz_a1: 31 passed; not applicable: antenna, levels, faults

All four end in SIGNOFF PASS with ``signoff/pending`` empty, and ``rebuilt``
passes on the committed views in each; their figures equal those of the
``signoff_1_3b`` runs, and the record check passed against
``signoff.csv``. Release 1.3 is commit 9aba410.

Still open
==========

- The hold margin's guard is thin on this layout: the endpoints estimated
  below 40 ps lost up to 10.2 ps between the repair's estimate and
  sign-off, which with the 3 ps guard calls for 13.2 ps against the 13 ps
  set; those below 20 ps lost at most 3.8 ps, and the least hold at FF is
  +12.6 ps (``runs/signoff_1_3.rst``).
- The A1 ``frozen`` exception is by net name, so it would let an M1 wire of
  a listed net through; ``make a1-layers`` stands for those wires.
- Paths into and out of the SRAMs, power and IR drop rest on typical-only
  SRAM views and the stated SRAM power, so they are estimates.
- Clock skew and port skew stay above release 1.2's, for the causes above.
- The two simulators apply 1.112 and 1.12 ns where the bench asks for
  1.111 ns; the seed runs give both, and the sign-off command's runs are
  Verilator's.
