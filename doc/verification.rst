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
       write-1-to-clear; last, a missed mark under load (eight tracks at
       100 Mb/s, track 7's merged segment behind seven decoded ones), which
       must cost that track two erased segments and nothing more
   * - ``test=stall``
     - 20 us and 30 us C1 stalls that overrun every track and fill the queue;
       after the second, each track that still holds lost segments sends
       closing marks until none does (at most 4 rounds)
   * - ``test=pressure``
     - a 2,000-cycle C1 stall at L = 960, then 256-step segments back to back
       under another stall
   * - ``test=weak``
     - zero-confidence input at every byte alignment, the confidence clamp,
       the weak-count threshold, ``rc_dropout`` without effect
   * - ``test=resets``
     - a core reset and a ring reset, each alone in mid-traffic, with an
       access in the first cycle after each; last, a core reset swept across
       ring writes of ``KNOWN_VAL`` and reads of ``ID``, from two ``ring_clk``
       cycles before a frame's last bit to five after it, with pulses of 4 to
       20 cycles: a served write must have changed the register, a refused one
       must not, and a served read must carry the register's value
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
- ``rtl/idr_surv.sv:316`` (306 before release 1.5 added ten lines above
  it), the pair release of a decoded job without a valid
  end state. Every drift that has a valid state keeps one (a known bit prunes
  only one value of x), all drifts are alive after W + 1 steps, and a decoded
  segment's end drift always lies within the window, so a decoded job always
  has a valid end state.

With release 1.5's RTL (the SRAMs' clock gates) the mutant check drew the
same 30 and 20 mutants and left the same two survivors (``signoff run
--only mutants`` on the changed RTL before its commit: 2 of 2 items
passed); no new survivor came with the change. Coverage passed its 3 items
in the same way.

SRAM read rule
==============

Since release 1.5 each SRAM is clocked only in a cycle with an access, so
after a cycle without one its read data holds the last word where the
kit's model drove X before. The specification's rule (``doc/plan.rst``,
"Read side") is that read data is used only in the cycle after a read of
the same SRAM. The traceback's word and flag history load ``fetch_data`` in
every cycle, also in idle cycles whose loads are never used, so the
assertions stand on the qualifiers, not on the capture: in ``idr_ibuf``,
``read_pending`` for track t implies a granted read of track t in the cycle
before; in ``idr_surv``, ``fetch_valid`` for bank b implies a read of bank
b (``trace_issuing`` with ``read_bank`` = b) in the cycle before. They run
in every run of the bench. The ``idr_surv`` assertion names the terms of
``bank_read`` rather than the net: in the simulators the past value of that
net, declared in the generate block, did not follow its drivers and the
assertion failed on every run (the past of ``trace_issuing`` and
``read_bank`` was 1 and 1, of ``bank_read`` 0).

``make read-rule-bad`` (``tests/gating/read_rule_bad.sh``, in CI and in
``make signoff``) runs the workload test on an unchanged copy of the RTL,
which must pass, and on two copies with one faulty qualifier each, which
must fail at the assertion that the patch names:
``read_without_grant`` (``read_pending`` set by a request that the write
refused) fails at the ``idr_ibuf`` assertion, and ``fetch_other_bank``
(``fetch_bank`` pointing at the pair's other SRAM) at the ``idr_surv``
assertion.

Seeds and periods
=================

The sign-off command runs each test once, with seed 1 (``mix`` also with
seed 2), at its configuration's clock. ``make bench-seeds`` runs every test
for seeds 1 to 30 at 1.0 ns and 1.111 ns, in the project's simulator and in
Verilator, and ``make bench-seeds-stall`` sets release 1.2's bench beside the
current one on ``test=stall`` (``scripts/bench_seeds.py``). Their binaries
carry a monitor bound to the input buffer (``tb/idr_loss_monitor.sv``) that
counts each track's lost segments by overrun and by blocked mark, which the
bench cannot tell apart at C1. Release 1.2's bench waited for ever on
``test=stall`` where a track's last segments were lost after the second
stall, since their lost count waits for the track's next mark that finds
room; commit f6511be sends those marks. All 1,320 runs of the current bench
pass (``runs/signoff_1_3b.rst``).

Not covered by the bench: ``SLIPS`` and ``ERASED`` saturating at 65535,
``LOST_SATURATED`` being set, the collisions that need an exact cycle (a
counter clear meeting an increment, a status clear meeting an event, a core
reset in the middle of a ring access), and writes of ``CONFIG`` or the
known-bit table while a segment is open or in the block (the register map in
``doc/interface.rst`` gives the rule for them).

Revision A1
===========

The A1 testbench is ``eco/tb.patch``. Make applies it, with ``eco/rtl.patch``,
to copies of ``tb/`` and ``rtl/`` in the build folder (``make a1-sources``
writes ``build/<name>/a1/``). It sets the reference model to A1, hands it the
``rc_dropout`` of every beat, and takes ``EDGE`` in each ``STATUS`` read from
the model, or, in a run that loses segments, from the decoded segments that
C1 received. The sign-off command allows twelve runs, so A1 keeps the run
names of A0 and runs its own cases after the A0 part of two of them, each from
a core reset: dropout beats after ``weak`` and ``EDGE`` after ``resets``.

.. list-table::
   :header-rows: 1

   * - run
     - A1 case
     - checked by
   * - ``weak``
     - on every track, quiet segments at drift 0 with one dropout beat at a
       random bit, one that holds the opening mark with bits of both segments
       in it, and four across a segment boundary
     - in such a segment the model must erase exactly the bytes that hold a
       dropout bit and decode every other byte to the grid byte; the C1 output
       must equal the model's
   * - ``weak``
     - each track alone at one beat per cycle, with 16 dropout beats
     - the run fails unless every track sent 16 dropout beats in 16
       consecutive cycles
   * - ``weak``
     - noisy segments with 4% dropout beats and a 2,000-cycle C1 stall
     - C1 output against the model, with dropout beats sent during the stall
   * - ``weak``
     - ``rc_dropout`` toggling between beats (the A0 part)
     - nothing changes
   * - ``resets``
     - ``EDGE`` set at -W and at +W, kept by a write of 0 to bit 8, cleared
       by a write of 1 and set again; set by a path that reaches +W only in
       mid-segment, and by paths at +W for exactly one even and one odd step;
       not set by end drifts of -7 and +7 nor by segments out of window
     - ``STATUS`` read after the segment's first C1 beat, against the model
   * - ``resets``
     - a clear of ``EDGE`` during the traceback of a segment whose path is at
       +W from step 20 on
     - ``EDGE`` reads 1 afterwards; the run fails unless the clear's frame
       started within that traceback
   * - ``resets``
     - a ring reset in mid-traffic with ``EDGE`` set
     - the first frame after it, started in the first ``ring_clk`` cycle
       allowed, reads ``EDGE`` = 1
   * - ``resets``
     - four core resets in mid-traffic with ``EDGE`` set, each ending 5
       ``ring_clk`` cycles before to 4 after the end of a ``STATUS`` read
       frame; the first beat after the first reset is a dropout beat that
       holds a mark
     - the read is refused or served, and both happen; a served read's bit 8
       is left open, since its bus cycle may come before the reset; the next
       read reads 0

A path stays at the drift of the received bits only where known bits pin it,
because free bits cost nothing at any drift (`Limits of the trellis` in the
specification). The ``EDGE`` part therefore adds known fields at grid bits
300 and 500, and it keeps a one-step path only when the model decodes it so.

Outcome of the A0 runs on A1
----------------------------

We ran the A0 testbench unchanged, with ``+keep_going``, on the patched RTL.
Two runs pass as they are, and the others differ only where a change is meant
to act:

.. list-table::
   :header-rows: 1

   * - runs
     - on A1
     - why
   * - ``workload``, ``registers``
     - unchanged
     - no dropout beat and no traced drift of -W or +W
   * - ``weak``
     - 48 segments and 3 ``STATUS`` reads differ
     - the A0 run toggles ``rc_dropout`` on its beats too, which A1 turns
       into dropout beats; the A1 testbench toggles it between beats only
   * - ``edges``, ``window``, ``stall``, ``pressure``, ``resets``,
       ``known``, ``mix``, ``mix +seed=2``, ``metric``
     - 1 to 3 ``STATUS`` reads differ in bit 8 only
     - decoded segments at end drifts of -W or +W set ``EDGE``; the A1
       testbench expects it, and the ``window`` run's two fixed ``STATUS``
       values take it from the model

Results on A1
-------------

With the testbench of commit 77beb61 on the RTL of ``eco/rtl.patch``, the
sign-off command's design and bench checks passed all 12 runs, in 33.5 s of
RTL simulation against 28.1 s for A0 (at most 40 s allowed). Its coverage
check read 99.1% of lines and 98.2% of branches, and its mutant check caught
28 of 30 and 20 of 20, with the two survivors of A0 above. The model
self-check (``tests/model/idr_model_check.sv``) runs the port segments in both
revisions and checks ``EDGE``; it passes its 45 checks.

Each new check was seen to fail on a fault planted by hand in a copy of the
patched RTL, one fault a copy, running all 12 runs of the same testbench:

.. list-table::
   :header-rows: 1

   * - fault
     - failing runs
   * - dropout gate left out
     - ``weak``
   * - gate in front of the clamp, which stores confidence 1
     - ``weak``
   * - gate on two of the three confidence bits
     - ``weak``
   * - gate one beat late
     - ``weak``
   * - marks of dropout beats lost
     - ``weak``
   * - gate only on beats with a mark
     - ``weak``
   * - ``EDGE`` at +W only
     - ``weak``, ``resets``, ``known``
   * - ``EDGE`` from the odd step of a cycle only
     - ``resets``
   * - ``EDGE`` from the end state only
     - ``resets``
   * - ``EDGE`` on every traced step
     - ``workload``, ``resets``, ``mix``, ``registers``
   * - ``EDGE`` cleared by any write to ``STATUS``
     - ``window``, ``resets``
   * - ``EDGE`` kept through the core reset
     - ``resets``
   * - ``EDGE`` read at bit 7
     - 10 runs
   * - dropout gate also clearing the hard decision
     - none: a confidence of 0 costs nothing under either hypothesis, so no
       input can show it
   * - a clear of ``EDGE`` that wins over an event in the same cycle
     - none
   * - an ``EDGE`` event lost in a cycle with a register access
     - none

The testbench cannot show the last two. From the pins the cycle of a ring
write is known only to within 14 ``ring_clk`` cycles, and the events of a
traced path come in stretches, so the event in the next cycle sets the bit
again. Both are covered by a unit test of the patched register module alone
(``tests/unit/status_edge_tb.sv``, ``make a1-unit``). It drives the request
and the event inputs cycle by cycle and pulses an event on every ``STATUS``
bit in each cycle from five before to five after the bus cycle of 13 kinds
of access, clears of each bit and reads and writes of other addresses among
them. Bits 5:0 pass a boundary register first, so for them the colliding
event is the one a cycle before the clear's bus cycle. It also starts a core
reset in each cycle from a ``STATUS`` read's request to its acknowledge, and
the read must be served with the bits as they were exactly when its bus cycle
ended before the reset, and refused with data 0 otherwise. It passes 4,314
checks, and ``make a1-unit-bad`` sees it fail on each of 16 fault patches in
``tests/unit/status_edge/``, the two above among them, and two that break the handshake
across a core reset. The ring reset is not part of that module and stays with
the testbench.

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

Release of held segments
========================

The testbench's runs rarely reach the input buffer's search for a track's
next held segment. In seed 1 of ``window``, ``stall``, ``pressure``,
``workload`` and ``mix`` no release passed over a segment that is not
decoded, and none found the next held segment in the BMU's waiting
register. A unit test of ``idr_ibuf`` alone (``tests/unit/release_tb.sv``,
``make release-unit``) covers both. It writes seven rounds of segments on
four tracks at ``SEG_BLOCKS`` = 4, with a segment out of window between two
decoded ones on tracks 0 and 1 and other tracks' segments between them in
the queue, and it plays the BMU, taking descriptors in order and releasing
each decoded one, in every other round with the next descriptor waiting in
the BMU's register. After every release the track must hold exactly its
later decoded segments and protect the start word of the first. Over 94
segments the queue wraps several times, 14 releases pass over a segment
that is not decoded and 3 find the next one in the waiting register, and
the test fails unless both cases occur. ``make release-unit-bad`` sees it
fail on each of four fault patches in ``tests/unit/release/``: a search that
takes an undecoded segment, one that ignores the waiting register, one that
searches the head entry last, and an undecoded segment held. Saturated
lengths are left to the testbench's ``window`` run. Both targets run in CI
and in ``make signoff``.
