=========================
First synthesis, W = 7
=========================

This is the first synthesis of the complete RTL, at commit 3766349, with
``DRIFT_MAX`` (W) at its planned value of 7. It ran with ``make synth``: slow
corner, RVT and LVT, registers kept under their RTL names, and the functional
constraints. Its purpose is the cell count by which W is chosen, since the
plan estimates the block at about 48,000 instances.

Result
======

The netlist has 33,569 instances, 30% under the estimate. The count that
sign-off holds against the planned size (``logic_cells``, buffers and tie
cells aside, SRAMs not counted) is 33,539.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - instances, SRAMs included
     - 33,569
     - ``synth/results.txt``
   * - logic cells
     - 33,539
     - ``signoff run ... --only size``
   * - flip-flops
     - 7,098 (7,050 DFFHQNx1 in RVT, 48 in LVT or x2)
     - ``synth/cells.txt``
   * - clock gates
     - 58 ICGx1, as instantiated
     - ``synth/cells.txt``
   * - inverters
     - 7,303
     - ``synth/cells.txt``
   * - standard-cell area
     - 4,759.5 um2
     - ``synth/cells.txt``
   * - SRAM area (Liberty)
     - 13,759.4 um2
     - ``synth/cells.txt``
   * - LVT share
     - 7.0% of instances
     - ``synth/cells.txt``
   * - setup slack, estimate of the layout
     - +2 ps at 1,111 ps
     - FLOW-040 in ``synth/synth.log``

About one instance in five is an inverter. The kit's scan-twin flops
(DFFHQNx1 to x3) have only an inverted output, and every register keeps the
RTL's polarity, so most registers carry an inverter behind them.

The SRAM area in Liberty is 13,759.4 um2, against 13,981 um2 from the LEF
outlines that the floorplan uses.

Other values of W
=================

To show how the count moves with W, the same synthesis ran on copies of the
RTL at commit 3766349 with only ``DRIFT_MAX`` changed. The copies are not
part of the repository.

.. list-table::
   :header-rows: 1

   * - W
     - instances
     - flip-flops
     - standard-cell area (um2)
     - slack estimate (ps)
   * - 5
     - 29,136
     - 6,738
     - 4,254.3
     - 0
   * - 6
     - 31,336
     - 6,918
     - 4,507.7
     - +6
   * - 7
     - 33,569
     - 7,098
     - 4,759.5
     - +2
   * - 8
     - elaboration failed
     -
     -
     -

Each step of W adds about 2,200 instances. At W = 8 the survivor unit does
not elaborate (``idr_surv.sv`` line 199, a cast of size zero), because the
per-drift flag layout of the survivor word needs 272 bits of 256, as the
specification foresees. Continuing the trend, W = 8 would give about 35,800
instances with the other word layout. No value of W comes near 48,000, so the
planned size is what has to move; nothing was added or removed to reach it.

What the slack figure means
===========================

The plain timing report of the netlist (``synth/slack.txt``) shows a worst
slack of -191.7 ps and a total of -26,587 ps. Those paths all start at
``c1_ready`` and run through two nets of 84 and 85 loads, which synthesis
leaves unbuffered for the layout to repair, so that report does not predict
the layout. The estimate of the layout meets the clock with 2 ps to spare.
The latest estimated path is the ACS loop, from
``u_acs.g_state[26].u_slice.metric[1]`` to
``u_acs.g_state[25].u_slice.metric[2]``, through a chain of full adders.

Not checked by this run
=======================

Hold is not timed by synthesis. The equivalence of this netlist with the RTL,
the early sign-off of the constraints and the placement are separate steps
(``make equivalence``, ``make early``, ``make place``) and have rows of their own
when they decide something. The W = 5 and W = 6 netlists were neither placed
nor checked for equivalence.
