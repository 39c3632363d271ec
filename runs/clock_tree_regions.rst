==================================
Clock tree inside the unit regions
==================================

The first clock tree was built on the W = 7 netlist of ``first_synthesis``
(33,569 instances), placed by the flow at commit e97c3c7, with the clock
tree stage as first drafted (committed with its fix in 735f982). The tree
builder had a skew limit of 25 ps and a slew aim of 60 ps at the registers,
and the unit regions of the BMU, the ACS array and the pass-through stages
stayed in the database.

What went wrong
===============

The tree came out far from its limits, and hold repair then gave up::

  [INFO CTS-0901]  Latency 223.3 - 340.5 ps, skew 117.2 ps, largest slew at a register 106.3 ps
  [INFO RSZ-0032] Inserted 2911 hold buffers.
  [WARNING RSZ-9913] No room was found in the rows for more hold cells.
  cts: slow corner, worst setup slack 46.5 ps, worst hold slack -59.3 ps

The registers with the worst slew (106 ps) were 46 BMU step registers at
x = 60 to 68 um, driven by a leaf buffer that stood at x = 28.4 um, in the
input-buffer channel. No clock buffer at all stood between x = 30 and
90 um, which is where the BMU and ACS regions lie. The tree builder and the
repair place their new cells legally, and a new cell belongs to no region,
so every region was closed to them. Setting the regions to the soft type
changed nothing; only taking them off did. The latency of the gated
branches showed the same cause (slow corner, placement estimate):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - latency (ps)
   * - ACS metric register, behind its clock gate
     - 420
     - 217 to 266, mean 233
   * - BMU known-bit fields, behind their clock gates
     - 768
     - 273 to 332, mean 299
   * - every ungated register
     - 4,126
     - 247 to 296, mean 261

The hold repair stopped at the pass-through input registers, whose region
at the north edge of the corridor was full.

Fix
===

The clock tree stage and the repairs after it now take the regions off
while they place cells (``lift_regions`` in ``flow/corners.tcl``) and put
them back before detailed placement. A new cell that stands inside a region
joins it while the region stays under 85% full, and is pushed out of it
otherwise, so the pass-through regions keep room.

.. list-table::
   :header-rows: 1

   * - figure
     - regions kept
     - regions lifted
   * - tree latency (ps)
     - 223 to 341
     - 263 to 280
   * - tree skew (ps)
     - 117.2
     - 16.7
   * - largest slew at a register (ps)
     - 106.3
     - 59.4
   * - clock pins over 60 ps, slow corner
     - 1,255 of 7,196
     - 0
   * - hold buffers
     - 2,911, repair stopped
     - 4,154
   * - worst hold slack, slow / fast (ps)
     - -59.3 / -29.3
     - +35.2 / +13.8
   * - worst setup slack, slow (ps)
     - +46.5
     - +68.6

All figures are from the stage's own timing on placement estimates. Most
hold buffers serve the SRAM inputs (about 55 ps of hold once derated), the
scan paths between neighbouring flops and the input ports.
