=======================
Release runs at 7fdfa60
=======================

After ``make signoff SIGNOFF_FLAGS=--record`` (``signoff_1_2``, a clean
checkout of c80e84b), the commit that recorded its figures, 7fdfa60, was
checked out in the same clone over the same build folder, and ``signoff run
--release`` ran on each configuration against those layouts, one at a time,
each with its own output folder (``build/signoff/release_1_2_a0`` and
``release_1_2_a1``). Between c80e84b and 7fdfa60 only ``tools/README.rst``,
the documents and the run records changed, so nothing was rebuilt.

::

  signoff run signoff/turmeric_idr.toml -D build=turmeric_idr --release --out build/signoff/release_1_2_a0
  PASS  rebuilt      8 of 8 items passed, 6 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr: 30 passed; not applicable: frozen, antenna, levels, faults

  signoff run signoff/turmeric_idr_a1.toml -D build=turmeric_idr --release --out build/signoff/release_1_2_a1
  PASS  rebuilt      8 of 8 items passed, 5 s
  PASS  frozen       9 of 9 items passed, 470 s
          note: layer/M1: frozen.except allows 127 changes
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr_a1: 31 passed; not applicable: antenna, levels, faults

The A0 run took 25 minutes and gave the figures of ``signoff_1_2_a0``
exactly (setup +94.9 ps, hold +7.9 ps, power 55.296 mW, cell area
6,070.97 um2), and its record check passed against ``signoff.csv``. The A1
run took 28 minutes and gave the figures of ``signoff_1_2_a1``
exactly (setup +94.4 ps, hold +7.8 ps, ``nets_rerouted`` 131), its
``frozen`` check passed every item with the 127 nets of the generated
exception, and its record check passed. A release run allows nothing open,
and ``signoff/pending`` is empty.

Release 1.2 is commit 7fdfa60: A0 and A1 signed off and released, with the
hold and area recovery. Release 1.1, commit a97403e, stays as it was
(``release_1_1.rst``); its A1 is a respin of its own A0.
