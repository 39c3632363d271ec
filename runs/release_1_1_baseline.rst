==========================================
Release 1.1's A0 counted, before recovery
==========================================

Release 1.1's flow did not record which cells its hold repairs added, and
the count of hold buffers by class (``scripts/hold_buffers.py``) knows a
hold buffer by that record alone. So a clone of release 1.1 (commit
a97403e) was given the recording-only change in
``excerpts/release_1_1_records.patch``: the same repair commands, which
also write the names of the cells that they add, and the hold estimate at
FF after global routing. It was built from an empty build folder to the
final stage. Its final DEF has the MD5 sum
``52337fe6f2951d8f92276e310d9b7d80``, the same as the final DEF of the
release 1.1 build of ``signoff_1_1``, so the layout is release 1.1's.

The sign-off command's power check then ran alone on that build
(``signoff run signoff/turmeric_idr.toml --only power``), which gave
``power_mw`` 55.459, release 1.1's figure, and its ``power/instances.tsv``.

Hold buffers
============

``python3 scripts/hold_buffers.py`` on the final netlist with the records of
the tree and global-route stages (7,970 and 443 names, all in the netlist)::

  class                       buffers   area um2   share
  port                           1628    124.951   19.4%
  SRAM input                     2227    170.746   26.5%
  scan link across leaves        2740    224.649   32.6%
  scan link within a leaf        1724    126.525   20.5%
  other data path                  94      7.057    1.1%
  total                          8413    653.928  100.0%

  hold_buffers: 1573 buffers serve endpoints of several classes and take the first of: port, SRAM input, scan link across leaves, scan link within a leaf, other data path
  hold_buffers: hold buffer area 653.928 um2 of 6589.314 um2 standard cell area (9.9%), by Liberty area, without macros, fill, decap and tap cells

Release 1.1 carries 8,413 hold buffers, not the 4,780 or so that its
documents gave: that figure was not counted from a record. Half of the
count is 4,206, the bound for release 1.2. The standard-cell area of the
script, 6,589.314 um2, is the command's ``cell_area_um2``.

Power by group
==============

``python3 scripts/power_groups.py`` on the same netlist, the command's
output and the table above. The activity is the command's own workload
(``test=workload``, mode ``func``, corner TT), and the SRAMs stand at
``macro_power_mw``: 30.796 mW from their Liberty and 12.000 mW of the
stated budgets that the command adds::

  group                    cells        mW   share
  clock network              507     2.859    5.2%
  registers                 7235     5.761   10.4%
  combinational logic      31791     3.283    5.9%
  hold buffers              8413     0.759    1.4%
  SRAMs                       12    42.796   77.2%
  total                   144701    55.459  100.0%
  power_groups: 96743 fill, decap and tap cells draw 0 mW and have no row
  power_groups: the command's own split (mW): clock 2.859, sequential 5.761, combinational 4.042, macro 42.796
  power_groups: PASS total 55.459 mW against power_mw 55.459 mW (-0.0000 mW, at most 0.01 mW apart)

The hold buffers draw 0.76 mW of the 55.46 mW: most of the block's power
is the SRAMs' stated budget and Liberty power, so removing hold buffers
lowers ``power_mw`` by little.
