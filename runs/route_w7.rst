=====================
First route at W = 7
=====================

The W = 7 netlist of ``first_synthesis`` (33,569 instances) went from the
clock tree to the GDS with drafts of the stage scripts. Three steps failed
on the way. Their fixes went into commits 735f982 and 0b05de2, and the
figures under Result come from the run with the fixes in.

Global routing
==============

With a quarter of every layer held back, global routing ended with
overflow::

  [INFO GRT-9010] 334 gcell edges exceed the adjusted capacity by 359 tracks; all have free tracks.

Of the congested gcells, 229 lay at x = 30 to 40 um, horizontal, over the
east column of the input SRAMs. Their nets run from the descriptor queue
(16 entries of 34 bits, in the input-buffer channel) to its read
multiplexer, which the floorplan gives to the BMU region because it feeds
only BMU registers. So 544 queue bits cross the SRAM column, where the
obstructions reach M4 and M6 is the only horizontal layer. M6 and M7 serve
no pin access, so they now keep 10% back instead of 25%. The multiplexer's
place is left to the floorplan.

Detailed placement
==================

After the repair on the global routes, detailed placement stopped::

  [ERROR DPL-0036] Detailed placement failed, 43 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

Every new cell that stood inside a region had joined it, and the hold
buffers of the 289 ``pt_in`` bits overfilled the pass-through region at the
north edge. A region now takes new cells only up to 85% of its area.

Fill
====

One-site fillers in every gap made 578,708 instances, since half the core
is free. Decap cells of every threshold voltage now fill the wide gaps ahead
of detailed routing, which keeps clear of their M1, and fillers the rest:
86,505 instances.

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow after repair
     - 32 gcell edges over the adjusted capacity by 33 tracks, all with free
       tracks
   * - antenna check
     - 0 nets; the ASAP7 technology LEF states no antenna rules
   * - router violations
     - 0, after 5 iterations
   * - setup slack, slow / typical / fast (ps)
     - +63.5 / +295.1 / +342.9
   * - hold slack, slow / typical / fast (ps)
     - +34.9 / +24.3 / +13.6
   * - cells, SLVT share
     - 42,559, 1.3%

Timing is the flow's own, on parasitics that the layout tool extracted
from the routed database. The sign-off command was not run on this layout.
