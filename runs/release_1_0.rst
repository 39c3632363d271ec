=======================
Release runs at d578ad7
=======================

After ``make signoff`` (``signoff_final``), the commit that recorded its
figures, d578ad7, was checked out over the same build folder, and
``signoff run --release`` ran on each configuration against that layout,
one at a time, each with its own output folder
(``build/signoff/release_a0`` and ``release_a1``). Nothing was rebuilt,
since the layout's inputs were unchanged.

::

  signoff run signoff/turmeric_idr.toml -D build=turmeric_idr --release --out build/signoff/release_a0
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS turmeric_idr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/turmeric_idr_a1.toml -D build=turmeric_idr --release --out build/signoff/release_a1
  FAIL  frozen       7 of 8 items passed, 408 s
          fail layer/M1: 121 changes: _01947_ (VIA12 new at 48.789 50.607), ... [open: tool: ...]
  SIGNOFF FAIL turmeric_idr_a1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Both runs gave the figures of ``signoff_final_a0`` and ``signoff_final_a1``
exactly, and their record checks passed against ``signoff.csv``. A0 passes
the release bars. A1 fails them on the one item that ``signoff/pending``
lists as a fault of the command, since a release run allows nothing open.
The item counts the V1 cuts on rewired spare pins as changes of M1, and no
spare-based change can pass it. ``make a1-layers``, which stands in for it,
passed in ``signoff_final``: the GDS files of A0 and A1 are equal on every
layer at M1 and below, and every placed cell is the same.

Release 1.0 is commit d578ad7: A0 signed off and released, A1 handed over
with every other check passed and this item open.
