====================================================
4:3 outline, fourth trial: routed with abutted SRAMs
====================================================

The outline of ``outline_t2`` (232.74 x 174.42 um, stacks 1.008 um above the
core's south edge, SRAMs abutted at 42.0 and 84.0 um), with the floorplan
check and the placement check taking the core as the die less its margin
(``outline_t3``). ``make grt``, the two checks, then ``make gds
BUILD=build/fp_t4``, files of b78018a with these settings. The placed DEF
is byte for byte that of ``outline_t2``.

What came out
=============

The floorplan check, its bad inputs and the placement check passed::

  check_floorplan: die 232.740 x 174.420 um (40594.5 um2), aspect 1.334, core 228.420 x 170.100 um
  check_floorplan: farthest instance from a spare group: rebuffer2204 at 18.09 um
  bad_inputs: short_aspect: the check failed on the fault put in
  place_checks: 0 failures

Detailed routing did not close::

  Violations left: 8 Metal Spacing on M4.
    1 at ( 10.50 45.17 ) - ( 10.52 45.22 ): pins or wires hemmed in by obstructions or supply wires
    1 at ( 38.12 45.17 ) - ( 38.15 45.22 ): pins or wires hemmed in by obstructions or supply wires
  [WARNING DRT-9910] 8 violations are left after 6 rounds; this layout does not close.

Cause
=====

The eight markers sit at the eight joints between stacked SRAMs, at the pin
edge, between the top of the lower SRAM and the lowest pin of the upper one.
That pin lies 0.048 um above its SRAM's edge, so the wire that reaches it
runs 0.048 um from the lower SRAM's M4 obstruction. That obstruction is wide
metal, and M4 asks for 0.072 um between wide metal and any other
(``SPACINGTABLE`` of the technology LEF). With the 1.2 um gaps of the 1.218
outline the question did not arise.

The final stage gave +40.7 ps setup at SS and +11.0 ps hold at FF on this
unclosed layout. Sign-off was not run on it.

Fix
===

``outline_t5`` puts one free M4 track (0.048 um) between the SRAMs of a
column.
