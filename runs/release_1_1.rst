=======================
Release runs at a97403e
=======================

After ``make signoff SIGNOFF_FLAGS=--record`` (``signoff_1_1``, a clean
checkout of c9a5cb1), the commit that recorded its figures, a97403e, was
checked out in the same clone over the same build folder, and ``signoff run
--release`` ran on each configuration against those layouts, one at a time,
each with its own output folder (``build/signoff/release_1_1_a0`` and
``release_1_1_a1``). Between c9a5cb1 and a97403e only ``tools/README.rst``
and the run records changed, so nothing was rebuilt.

::

  signoff run signoff/turmeric_idr.toml -D build=turmeric_idr --release --out build/signoff/release_1_1_a0
  PASS  rebuilt      8 of 8 items passed, 5 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr: 30 passed; not applicable: frozen, antenna, levels, faults

  signoff run signoff/turmeric_idr_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_1_a1
  PASS  rebuilt      8 of 8 items passed, 6 s
  PASS  frozen       9 of 9 items passed, 363 s
          note: layer/M1: frozen.except allows 122 changes
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_a1: 31 passed; not applicable: antenna, levels, faults

The A0 run took 22 minutes and gave the figures of ``signoff_1_1_a0``
exactly (setup +77.5 ps, hold +20.9 ps, power 55.459 mW), and its record
check passed against ``signoff.csv``. The A1 run took 21 minutes and gave the figures of
``signoff_1_1_a1`` exactly (setup +77.5 ps, hold +20.9 ps, nets_rerouted
131), its ``frozen`` check passed every item with the 122 nets of the
generated exception, and its record check passed. A release run allows
nothing open, and ``signoff/pending`` is empty.

Release 1.1 is commit a97403e: A0 and A1 signed off and released. Release
1.0, commit d578ad7, released A0 and handed A1 over with the ``frozen``
item ``layer/M1`` open (``release_1_0.rst``).
