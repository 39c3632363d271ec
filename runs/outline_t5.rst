======================================================
4:3 outline, fifth trial: one free track between SRAMs
======================================================

``outline_t4`` with the SRAM pitch one M4 track longer: 42.048 um (876
tracks) in the input column and 84.048 um in the survivor column, so the
stacks are 168.144 and 168.048 um tall and end 0.948 um below the core's
north edge. ``make grt`` and ``make gds BUILD=build/fp_t5``, files of
b78018a with these settings.

What came out
=============

Placement and global route were in the range of the earlier trials: placed
setup +14.7 ps (register-bus reads of the known-bit table, 51 um from
register to register), +39.0 ps setup at SS and +15.0 ps hold at FF
after repair at global route, no track over the adjusted capacity, tightest
gcell 119%. Detailed routing left the same count at the same joints::

  violation type: Metal Spacing
        srcs: inst:u_ibuf.g_track\[0\].u_sram.u_macro inst:u_ibuf.g_track\[1\].u_sram.u_macro
        bbox = (2.1600, 45.1680) - (10.5200, 45.2160) on Layer M4
  [WARNING DRT-9910] 8 violations are left after 5 rounds; this layout does not close.

Cause
=====

The markers now lie between the two SRAMs' own M4 obstructions, which stand
0.048 um apart over the whole width of the column. Both are wide metal and
need 0.072 um. The power pins of the two SRAMs (0.096 um wide, on M4 at the
top and bottom edges) would stand 0.096 um apart at this pitch, which the
rule allows, so only the obstructions were short.

Fix
===

``outline_t6`` leaves two free tracks (0.096 um) between the SRAMs of a
column.
