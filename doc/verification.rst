=================
Verification
=================

The testbench (``tb/turmeric_idr_tb.sv``) is written from the specification
and scores the block's C1 output byte by byte against the reference model
(``model/idr_model.sv``), erasures included, in global order. Where a run
stalls C1 long enough to overrun tracks, it compares per track, where a
segment that the model decodes may come out erased; every other segment must
still be exact. Register accesses go through the ring, and every returned
frame is checked.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - sustained traffic on all eight tracks; prints ``FIGURE
       steps_per_kcycle``; the power workload
   * - ``test=edges``
     - end drifts of -1, +1 and +7 in a row, every start offset, last and
       next first bit, drifts of +-W, 16-beat bursts on the track being decoded
   * - ``test=window``
     - end drifts W, W+1, -(W+1), +-25, a saturated segment, rounding of
       out-of-window segments, a missed mark, tags past 256, ``STATUS``
       write-1-to-clear
   * - ``test=stall``
     - 20 us and 30 us C1 stalls that overrun every track and fill the queue
   * - ``test=pressure``
     - a 2,000-cycle C1 stall at L = 960, then 256-step segments back to back
       under another stall
   * - ``test=weak``
     - zero-confidence input at every byte alignment, the confidence clamp,
       the weak-count threshold, ``rc_dropout`` without effect
   * - ``test=resets``
     - a core reset and a ring reset, each alone in mid-traffic, with an
       access in the first cycle after each
   * - ``test=registers``
     - every register, reserved bits, hop forwarding, counters cleared by
       writes
   * - ``test=known``
     - a segment that decodes wrongly without the known-bit table and right
       with it, field priority
   * - ``test=mix``, ``test=mix +seed=2``
     - random configurations, full tables, high penalties, bursts
   * - ``test=metric``
     - path metrics over their range and past the modulo wrap, the end-state
       choice for every end drift

Coverage and mutants
====================

In the CI run of commit f06404e the runs reached 98.3% of the RTL's lines and
97.7% of its branches. After the ``registers`` run was extended (commit
15d1b67), the sign-off command's mutant check caught 28 of 30 mutants over all
modules and 20 of 20 in control logic. Two survivors remain, and no input can
show either of them:

- ``rtl/idr_traceback_step.sv:64``, the deletion flag stuck at 0. It stops the
  traceback from clearing the weak and zero flags of a deletion step, but
  those flags only reach their own byte, and a byte that holds a deletion is
  always erased by its drift change.
- ``rtl/idr_surv.sv:306``, the pair release of a decoded job without a valid
  end state. Every drift that has a valid state keeps one (a known bit prunes
  only one value of x), all drifts are alive after W + 1 steps, and a decoded
  segment's end drift always lies within the window, so a decoded job always
  has a valid end state.

Not covered by the bench: ``SLIPS`` and ``ERASED`` saturating at 65535,
``LOST_SATURATED`` being set, the collisions that need an exact cycle (a
counter clear meeting an increment, a status clear meeting an event, a core
reset in the middle of a ring access), and ``CONFIG`` writes while segments
are in the block, which the specification forbids.

Own checks
==========

``make checks`` runs the checks that the sign-off command does not make, each
with a bad input that must fail:

- ``scan-flush``: every chain of the final netlist shifts an alternating and a
  random pattern in four-state simulation with the kit's cell models.
- ``xcheck`` and ``xcheck-netlist``: after the shortest reset pulses, no
  control output is unknown, and the C1 fields are known whenever
  ``c1_valid`` is high.
- ``targets-check``: SLVT share, spare cells (share, mix, reach, clocks and
  chains) on the final layout.
- ``floorplan-check``: utilization, outline, SRAM orientation and halos, pin
  edges, regions, layers and chains on the placed layout.
