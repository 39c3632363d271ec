==========================================
Release runs of the 1 GHz layout at 5b77bfc
==========================================

After ``make signoff SIGNOFF_FLAGS=--record`` (``signoff_1_3``, a clean
checkout of 6d816c1), the views were committed again from its build
(c7c1fae) and its figures recorded (5b77bfc). That commit was checked out
in the same clone over the same build folder, and ``signoff run --release``
ran on each configuration against those layouts, one at a time, each with
its own output folder (``build/signoff/release_1_3_*``). Between 6d816c1
and 5b77bfc only the views, the documents, the run records,
``tools/README.rst`` and two goals of the configurations (cell area at
most 6,374.5 um2, power at 900 MHz at most 56.40 mW) changed, so nothing
was rebuilt.

::

  signoff run signoff/turmeric_idr.toml -D build=turmeric_idr --release --out build/signoff/release_1_3_a0
  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr: 30 passed; not applicable: frozen, antenna, levels, faults

  signoff run signoff/turmeric_idr_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_3_a1
  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  frozen       9 of 9 items passed, 356 s
          note: layer/M1: frozen.except allows 126 changes
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_a1: 31 passed; not applicable: antenna, levels, faults

Both gave the figures of ``signoff_1_3_a0`` and ``signoff_1_3_a1`` exactly
(A0: setup +172.4 ps, hold +12.6 ps, power 55.361 mW, cell area
6,133.12 um2; A1: setup +146.8 ps, hold +13.2 ps, power 55.368 mW,
``nets_rerouted`` 131), and the record check passed against
``signoff.csv``.

The pending rows of the bench's ``test=stall`` miss at 1.0 ns were
committed next (32929ad), the clone moved to that commit, and the 1 GHz
configurations ran the same way. A release run leaves nothing open, so the
four checks that run the bench fail there::

  signoff run signoff/turmeric_idr_1ghz.toml -D build=turmeric_idr --release --out build/signoff/release_1_3_1ghz
  PASS  rebuilt      10 of 10 items passed, 5 s
  FAIL  bench        15 of 16 items passed, 166 s
          fail run/test=stall: BENCH FAIL stall: C1 output did not finish in 40000 cycles [open: ...]
  FAIL  gatesim      22 of 24 items passed, 1050 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL turmeric_idr_1ghz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

  signoff run signoff/turmeric_idr_1ghz_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_3_1ghz_a1
  PASS  rebuilt      10 of 10 items passed, 6 s
  PASS  frozen       9 of 9 items passed, 283 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL turmeric_idr_1ghz_a1 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim

Their figures equal those of ``signoff_1_3_1ghz`` and
``signoff_1_3_1ghz_a1`` (setup +61.4 and +61.5 ps, hold +12.6 and +13.2 ps,
power 61.261 and 61.268 mW, IR drop 1.94%). Release 1.3 is not made: its
1 GHz sign-off waits for a change of the locked bench's ``run_stall``
(``signoff_1_3.rst``).

Release 1.2 from its own commit
===============================

A clean clone of 7fdfa60 with an empty build folder ran ``make final a1``
(run ``r12check``). Its final DEFs have the MD5 sums of release 1.2's, A0
``a6c5d6a9814876dbfbbf10b5c1b48349`` and A1
``196feadec4a0c4996ecb55b806b3981f``, so release 1.2 still builds from
its commit.
