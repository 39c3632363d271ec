======================================
Layout stages rebuilt on their content
======================================

Since commit c276ee1 every layout stage has a content stamp, as synthesis
and equivalence had before. A stage's stamp holds the tool versions, the kit
files, the stage's scripts and the content of what it reads, with the
previous stage's checkpoint among them. Dates no longer count, and a stage
whose database comes out the same stops the rerun there.

We built the layout in ``build/rec_flow`` with ``make gds`` and then ran
``make gds BUILD=build/rec_flow`` again in a clean checkout of c276ee1 after
each change below. The first build had been made from a work tree whose
``flow/clock_tree.tcl`` held an uncommitted edit, so the checkout's first
make reran the clock tree and every stage after it, as it should.

.. list-table::
   :header-rows: 1

   * - change
     - stages that reran
     - time
   * - none, first make in the checkout
     - cts, grt, fill, route, final, GDS
     - 1 min 34 s
   * - ``touch`` on every script, constraint, RTL file, the netlist and
       every checkpoint
     - none
     - 4.3 s
   * - one letter of a comment in ``flow/fill.tcl``
     - fill, whose database came out the same, so nothing after it
     - 14.5 s
   * - ``hold_margin`` from 15 to 16 in ``flow/global_route.tcl``
     - grt, fill, route, final, GDS
     - 1 min 23 s
   * - that change taken back
     - grt, fill, route, final, GDS
     - 1 min 19 s

The flow is deterministic. The last build's final DEF is byte for byte the
one that ``signoff_pass`` judged (SHA-256 5a47982172a7), and so is the one
of the checkout's first make. With a hold margin of 16 ps the final report
read setup +75.6 ps at SS against +75.1, and the GDS held 679,529 instances
against 679,228.

The hand-off views were built on the same layout with ``make views``: A0's
in 48 s, and A1's in 67 s from a copy of A0's final folder standing in for
``a1/final``, GDS merge included. The pin order of the two came out the
same, and ``make pin-order-compare`` failed once c1_valid was moved 0.48 um
north in the copy's DEF. The three Liberty models and the LEF abstract of A0
are byte for byte those that the earlier views rule wrote for
``signoff_pass``.

Not checked: the GDS merge's stamp holds no version of KLayout, and a stage
that reads a file outside its stamp's list (an environment variable or a
kit file that the list leaves out) does not rerun when that file changes.
