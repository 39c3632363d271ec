=========================
Design review
=========================

The plan was reviewed against the requirements before design work started, and
again later for the soft-value, queue and missed-mark cases (R15 to R17),
for the 4:3 outline (R18 to R24), for the metal-only respin's frozen
check (R25), for the hold and area recovery of release 1.2 (R26 to
R30), for the 1 GHz speed grade of release 1.3 (R31 to R35) and for the
clock balance and port hold recovery of release 1.4 (R36 to R40). Each finding below was shown with a concrete failing case. The table keeps the case,
its severity, what the specification does about it, and the bench run or flow
check that shows the fix. Bench runs are named by their plusargs
(``signoff run signoff/turmeric_idr.toml --only bench``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 959-bit segment moves the next segment's start to bit 7 of a beat. With
       only a start word in the descriptor, the decoder reads seven bits early
       and every later segment of the track shows a false drift of +7.
     - high
     - The descriptor holds a bit address (word and 3-bit offset). A segment of
       up to 960 + W bits spans at most 122 words, two take 244 of 256.
     - bench ``test=edges``: end drifts of -1, +1 and +7 in consecutive
       segments of one track, every start offset 0 to 7
   * - R2
     - Traceback pinned to the last resync bit instead of the last data bit
       sends byte 119 wrong and unflagged in about half the segments.
     - high
     - A segment ends on its last data bit. The closing mark pins only the drift,
       and traceback starts from the better of ``(e, 0)`` and ``(e, 1)``.
     - bench ``test=edges``: all four pairs of last data bit and next first bit
   * - R3
     - A 960-step segment followed by a 200-step one overwrites survivor words
       of the first before its traceback reads them. A C1 stall of about 460
       cycles does the same to a single byte buffer.
     - high
     - Busy flag per survivor pair and on the byte buffer. The forward pass and
       the traceback wait on them.
     - bench ``test=pressure``: ``c1_ready`` low for 2,000 cycles at L = 960,
       then back-to-back 256-step segments under another stall. Every decoded
       segment has the L steps that ``CONFIG`` sets, so a short segment can
       follow a long one only across a change of ``SEG_BLOCKS``, which the
       run makes after a core reset
   * - R4
     - An end drift of +25 stored in a 5-bit field reads as -7 and is decoded
       as in window.
     - high
     - The received count is 14 bits wide and saturating. The window test runs on
       the full count at the mark and is stored as a descriptor flag.
     - bench ``test=window``: end drifts W, W+1, -(W+1), +25, -25, a
       17,000-bit saturated segment and a missing mark
   * - R5
     - ``c1_ready`` low for 20 us lets a track's writer wrap onto its waiting
       segment, and stale data leaves with no flag.
     - high
     - Per-track overrun detection against the oldest held segment. The overrun
       segment reaches C1 as erasures (R16) and is counted. The longest stall
       that loses nothing is in the integration notes.
     - bench ``test=stall``: 20 us and 30 us stalls, overrun segments erased
       and counted, later segments exact
   * - R6
     - Up to 100 switching cycles per segment give 906 steps per 1,000 cycles
       against a goal of 990.
     - medium
     - At most 9 switching cycles, with the next descriptor and first words
       fetched during the last steps.
     - bench ``test=workload``: ``FIGURE steps_per_kcycle``
   * - R7
     - A dropout beat that puts one bit in byte m-1 and seven in byte m does
       not reach the weak-count threshold in byte m-1, and a metal-only respin
       could not add the missing state.
     - medium
     - The survivor word carries a zero flag per position and the realigner
       erases any byte that holds a zero-confidence bit. Change A writes
       dropout beats with confidence 0. With R15, only dropouts are stored with
       confidence 0.
     - bench ``test=weak``: zero-confidence input at every byte alignment is
       raised to 1 and erases nothing by itself, ``rc_dropout`` toggling has no
       effect in A0. The A1 bench repeats the case with ``rc_dropout``
   * - R8
     - A spare flop on a gated leaf misses a dropout beat of another track
       while that leaf is stopped, and the frozen tree cannot be mended in A1.
     - medium
     - Spare flops hang only on ungated ``clk`` leaves. Change A needs no flop.
     - ``make targets-check`` on the final layout: every spare flop's clock
       net is an ungated ``clk`` net
   * - R9
     - The plan assumed one beat every two cycles per track, which the
       requirements do not give. A dropped beat costs 8 bits, more than W.
     - medium
     - Back-to-back beats of one track are accepted. The prefetch FIFO covers
       the longest single-track burst, 16 beats.
     - bench ``test=edges``: 16-beat bursts on the track being decoded
   * - R10
     - An outline height taken from area alone (173 um) is less than the 168 um
       SRAM stacks plus halos and edge rows.
     - high
     - Height from the stacks, at least 178 um. Width from the 50% area.
     - ``make floorplan-check``: outline and SRAM stacks with halos; sign-off
       ``placement``: taps beside the stacks
   * - R11
     - A 35 um spare grid leaves an instance 35 um by route from its nearest
       group, and two grid points fall on SRAMs.
     - medium
     - Grid of at most 25 um, measured Manhattan from each instance.
     - ``make floorplan-check`` (placed) and ``make targets-check`` (final):
       largest instance-to-group distance
   * - R12
     - Mirroring every SRAM column turns the east columns' pins away from their
       channels, so 1,046 survivor nets cross a 33 um macro.
     - medium
     - West column of each pair MY, east column R0.
     - ``make floorplan-check``: orientation of every SRAM
   * - R13
     - The clock pin and root at the middle of the south edge fall inside the
       289-pin pass-through band.
     - low
     - ``clk`` and the tree root west of the band near the ACS. The pin script
       keeps the band clear.
     - ``make floorplan-check``: pin sides and the clear band
   * - R14
     - SRAM hold was quoted as 50 ps. The 10% derate of the typical-only views
       makes it about 55 ps.
     - low
     - Corrected. The channels keep room for hold buffers.
     - sign-off ``slack``: hold at FF, SRAM pins included
   * - R15
     - Confidence 0 is both an ordinary read-channel value and the dropout code.
       At ``WEAK_COUNT`` 3 a byte with seven confident bits and one correct bit
       of confidence 0 is erased by the zero flag. At 1% of such bits, 7.7% of
       bytes are erased on a clean track.
     - high
     - Stored confidence 0 is reserved for dropouts. The input buffer raises an
       ordinary confidence of 0 to 1 in front of the port register, and Change A
       sits behind that logic.
     - bench ``test=weak``: seven confident bits and one correct bit of
       confidence 0 at ``WEAK_COUNT`` 3 give no erasure
   * - R16
     - With all tracks stalled, each track holds two segments and the 16-entry
       queue is full. Later segments, overrun ones included, would push a 17th
       descriptor, and the plan gave no outcome: a lost push drops a segment
       without erasures, an overwrite loses a good one.
     - high
     - A segment that is overrun or meets a full queue pushes nothing and raises
       its track's lost count. The track's next descriptor carries the count, and
       that many erased segments are sent ahead of it.
     - bench ``test=stall``: all eight tracks overrun and the queue full, every
       segment reaches C1 with consecutive tags
   * - R17
     - A missed mark gives R = 1920 and one erased segment, so every later tag
       of the track is one low and C1 combines the wrong segments. Two missed
       marks saturate an 11-bit count.
     - high
     - The received count is 14 bits (saturating at 16383, with a status bit).
       An out-of-window segment stands for ``round(R / L)`` erased segments, and
       each advances the track's tag.
     - bench ``test=window``: a missed mark, tags after it
   * - R18
     - The block is one of four in the controller, and the drops of the levels
       add. The plan gave the block the whole 3%, so a block at 2.9% with 0.3%
       from the controller's grid would be 3.2% in total. The grid between the
       M2 rails and the M8 and M9 mesh, and the bump pitch per rail, could not
       be worked from the text.
     - medium
     - The block takes 2.5% of the 3% and leaves 0.5% to the controller's
       grid, and its sign-off configuration tightens the drop limit to 2.5%.
       The Power section names the M7 risers, the mesh and the bump lattice
       of each rail.
     - sign-off ``ir`` at 2.5% per rail
   * - R19
     - The region table counted the SRAM halos on the input side only. From
       the rows, the corridor is 16.87 um wide, not 18, and the realigner
       12.91 um, not 14.
     - low
     - The table gives the row widths of each region beside its range.
     - ``make floorplan-check``: regions and keep-outs
   * - R20
     - The gap of 0.804 um under the north edge holds for the input column
       only; the survivor column ends 0.996 um below it.
     - low
     - Both gaps are given. Both lie within the 1.08 um halo.
     - ``make floorplan-check``: macro placement
   * - R21
     - 228.33 um rounded up to a whole site is 4,229 sites (228.366 um), not
       the 4,230 the plan gave.
     - low
     - The core width is an even number of sites, which the plan now says.
       Either width meets the area and aspect targets.
     - ``make floorplan-check``: outline
   * - R22
     - The sign-off command takes the outline of the rows, 218.97 x 170.10
       um, whose aspect is 1.287, below 1.293. A figure copied from its
       report would show a missed aspect.
     - low
     - The plan gives the rows' outline, its aspect and utilization beside the
       die's, and says that the aspect target is the die's.
     - ``make floorplan-check``: outline and aspect
   * - R23
     - The plan quoted about 120% of routing use at the east input column's
       pins without naming a run, and over 100% is overflow.
     - low
     - The figure is the tightest gcell of global routing against the
       adjusted capacity, on the adopted layout, with the run named. Global
       routing ends with no overflow, and detailed routing with no violation.
     - sign-off ``routing``
   * - R24
     - The realigner rows stand 35.4 um from the nearest other rows, and
       input-channel cells west of 22.57 um are over 25 um from the BMU rows,
       so both need spare groups of their own, which the plan did not list.
     - low
     - Both have groups of their own (the lattice sites that fall in them,
       and a group every half pitch along the input channel), and the plan
       says so.
     - ``make targets-check``: spare reach of every instance
   * - R25
     - The A1 configuration froze M1 with no exception. The command counts a
       via with the metal below it (``layers``: "wires, vias and fill on
       them"), and a rewired spare pin on M1 is reached only through a V1
       cut of its new net, so ``layer/M1`` failed with 121 changes (run
       ``signoff_final_a1``). Release 1.0 listed that as a fault of the
       command in a 'tool:' row, and A1 could not be released, although the
       configuration can state the allowed difference.
     - medium
     - ``[frozen] except`` lists the 122 nets whose V1 cuts the ECO changes,
       generated by the ECO stage from its own edits
       (``flow/eco_splice.py``, ``make a1-frozen-except``), with a reason.
       ``make a1-layers`` stands for the M1 wires of the listed nets, which
       an exception by name would let through. The pending row is gone, and
       the ECO now routes only its own nets.
     - sign-off ``frozen`` in run ``signoff_1_1_a1`` (``layer/M1`` and
       ``listed`` pass); ``make a1-except-probe``: an M1 wire outside the
       list fails ``layer/M1``, one on a listed net fails ``make a1-layers``
   * - R26
     - Release 1.1 took a tap's or clock gate's branch as a clock leaf for
       the scan order. The taps agree within about 5 ps, while the register
       arrivals below them spread over about 19 ps at FF, so the worst scan
       link (``spare_66_8`` to ``spare_67_8``, 22 ps of skew, +20.9 ps)
       lay inside one such leaf and kept its skew, and 4,464 of release
       1.1's 8,413 hold buffers sat on scan links.
     - high
     - A leaf is the net of a last clock buffer or of a clock gate's
       output. The chains are stitched again after the tree, leaves in
       order of their early arrival at FF, flops by location within a leaf,
       a leaf-crossing link only to a leaf no more than 10 ps later
       (``flow/scan_order.tcl``).
     - hold buffers by class before and after (``make hold-buffers``),
       scan-link hold at FF, scan flush and equivalence on the new order:
       ``runs/signoff_1_2.rst``
   * - R27
     - The loss from the repair's estimate to extracted slack has ranged
       from 7 to 11 ps between layouts, and leaf order leaves most links
       bare: a link repaired to +9 ps that loses 11 ps fails at -2 ps in
       both modes.
     - high
     - The loss is measured on release 1.2's first full pass over every
       hold endpoint, bare and buffered links apart and by the estimate's
       band (``make hold-correlation``), and the margin is the worst loss
       where the repaired endpoints end (estimated below 40 ps) plus a
       guard: 9.7 + 3 = 13 ps (``flow/corners.tcl``, ``doc/plan.rst``
       "Clocking"). The check fails where a band above 40 ps loses as much
       as its own lower edge.
     - correlation table and sign-off hold at FF in ``func`` and
       ``scan_shift``: ``runs/signoff_1_2.rst``
   * - R28
     - Release 1.1 kept its hold reserve on the spare flops' D pins (tied
       low in A0) and the port register (where A1 adds a gate, which only
       adds hold), while A1 reroutes whole the traced-state, word,
       register-bus and synchronizer nets that carry scan links, and
       creates short paths into its spare flops.
     - high
     - A reserve of 5 ps above the margin on the clock pins that the
       output nets of the registers that the ECO taps reach within two
       levels, and of the registers whose inputs it rewires; the ECO stage
       runs unchanged on each candidate A0, and A1 is timed at FF before
       that A0 is adopted.
     - ``make a1-hold``: A1's hold at FF on the reserve set, the loads of
       the rerouted nets and the new paths into spare flops, against the
       reserve (``runs/recovery.rst``, ``runs/signoff_1_2.rst``)
   * - R29
     - Spares were sized from the placed count (891 cells); with half the
       hold buffers the block has about 45,600 instances and the spares
       would be 1.96%.
     - medium
     - The groups are sized from the expected final instance count
       (``final_instances`` = 45,600, 912 cells), and the targets check
       fails below 2.0% of the final instances.
     - ``make targets-check`` on the final layout (2.0 to 3.0%, every
       instance within 25 um, spare flops on ungated leaves and chains)
   * - R30
     - Every scan flop of the kit drives its link from its functional QN,
       so a long leaf-crossing link loads a functional net (about
       0.17 fF/um), and setup repair on the ACS metric paths (+77.5 ps in
       release 1.1) would add buffers back.
     - medium
     - A crossing link goes to the latest leaf within 20 um that arrives
       no more than 10 ps later, else to the nearest such leaf; the
       corridor's north and south stages never follow one another.
     - setup at SS, worst paths and cell counts before and after:
       ``runs/signoff_1_2.rst``
   * - R31
     - All 34 ACS slices fail together at 1.0 ns, and their cones hold
       about 12,000 cells (29% of the instances), so a repair that may take
       SLVT anywhere could pass the 32% bar with its first fix alone.
     - high
     - Placement moves the cells of paths under the setup margin from RVT
       to LVT; no repair or tree may take SLVT, which goes only to the
       instances that ``flow/slvt_instances.txt`` names (none in release
       1.3).
     - SLVT and LVT shares by unit at placement, after the tree and at
       sign-off (``make vt-share``, ``runs/release_1_3.rst``)
   * - R32
     - A fixed 60 ps setup reserve on the late changes' paths: the ECO took
       124.6 ps of bit 8 of the status read and 207.5 ps of the soft
       values on release 1.2's layout, so an A0 that keeps 62 ps there
       passes and its A1 fails. A1's reserve report of release 1.2 printed
       A0's figures for A1.
     - high
     - Each group's reserve is the ECO's measured cost on it plus a 30 ps
       guard; A1 is cut on the candidate A0 and its own database is timed
       at 1 GHz before that A0 is adopted.
     - ``make a1-clock-report`` (A1 against the guard, A0 against the
       reserves), ``make a1-reserve-bad`` (A0's database given as A1's
       fails)
   * - R33
     - Less SRAM clock offset to help SRAM input setup: a pad costs at SS
       about what the offset that it replaces gave, the SRAM outputs lose
       setup, and the SRAM inputs keep only +30 ps of hold at FF.
     - medium
     - Release 1.2's SRAM clock offset stays; an SRAM input path that
       fails is fixed at its logic or placement.
     - SRAM input setup at SS at 1.0 ns and the hold buffers by class
       (``runs/release_1_3.rst``)
   * - R34
     - Placing the BMU registers beside the slices cannot shorten the
       deletion penalty, which feeds two candidates in every slice, so
       "placement exhausted" would push the job to an RTL change early.
     - medium
     - Placement is judged on the normal and insertion metrics only; the
       deletion penalty closes through threshold, skew or a duplicated
       register.
     - worst setup by start register class at placement, from the
       placement's setup estimate (``scripts/setup_classes.py``,
       ``runs/release_1_3.rst``)
   * - R35
     - A 1 GHz configuration written from the plan alone would hold IR
       drop to the 3% bar and give away the block's 2.5% share.
     - low
     - The 2.5% goal stands in the part that all four configurations
       share (``signoff/block.toml``).
     - IR drop at 1 GHz against 2.5% in the sign-off run of
       ``turmeric_idr_1ghz``
   * - R36
     - A skew target of 30 ps over every register rules out the offset that
       the port target needs: about 21 ps ahead of the mean at FF (34 ps at
       SS) for the pass-through registers, with the latest register some
       17 ps after the mean, gives a latest-minus-earliest skew of about
       51 ps.
     - high
     - Skew is measured over the balanced tree (the registers below the
       column taps), the early branch and the SRAM branches are reported
       apart with their offsets, and the command's ``clock_skew_ns`` is
       recorded beside it. The command's window for port registers was
       settled by a trial of its clock check before the offset was fixed:
       5% of the period, 50 ps at 1 GHz, about the mean over all registers.
     - ``make clock-report`` (balanced tree, taps, branch lead and distance
       from the mean at every corner) and the clock check of the trial run
       ``trial_1_4a`` and of each sign-off run (``runs/release_1_4.rst``)
   * - R37
     - An early read-channel port register would move its padding onto the
       input SRAMs, whose write pins its staging register drives through no
       logic, and change A's ``rc_dropout`` path would pay the shift
       against its 30 ps guard.
     - high
     - Only pass-through stage one goes on the early branch; the tree stage
       stops if any other register hangs on it.
     - hold buffers by class with ports split by interface
       (``make hold-buffers``), SRAM-input hold at FF and A1's reserves
       (``make clock-report``, ``make a1-checks``), in the run record
   * - R38
     - ``c1_ready`` is captured only by the C1 output registers, so an early
       ``c1_ready`` register would launch all 85 C1 outputs early against a
       minimum output delay of 0.
     - high
     - ``c1_ready`` and the output-port registers stay at the mean.
     - C1 port registers' distance from the mean (``make clock-report``)
       and C1 output hold at FF in both modes, in the sign-off runs
   * - R39
     - Column means within 8 ps would let the BMU-to-ACS difference (3.9 ps
       routed in release 1.3) move by up to 11.9 ps, taking the 1 GHz wall
       from +61.4 ps to about +49.5 ps.
     - high
     - The ACS tap aims 3.9 ps after the BMU tap at the tree and
       global-route stages, on the routed means that the taps' corrections
       predict; the wall is timed at the tree and global-route stages.
     - setup at SS at 1.0 ns at the tree and global-route stages (stage
       logs) and at sign-off, and the ACS-to-BMU difference in the clock
       report, in ``runs/release_1_4.rst``
   * - R40
     - Leaf-order stitching makes the earliest leaves the ends of chains: a
       chain tail on the branch meets ``scan_out``'s minimum delay of 0 in
       ``scan_shift`` about 21 ps early, a bare link from the branch into a
       later leaf can fall under the margin, and a spare flop on a branch
       leaf would give a later ECO paths that it cannot pad.
     - medium
     - The branch's flops go into the sequence as one run that ends no
       chain, the one link out of it gets a lockup latch, and no spare flop
       hangs on the branch (the tree stage stops otherwise).
     - scan-shift hold at FF at sign-off, ``make scan-flush`` through the
       latch, and the tree stage's checks, in ``runs/release_1_4.rst``
   * - R41
     - The clock gate cannot stay inside the two SRAM wrappers alone: they
       have no ``scan_en`` port, so they gain ``test_enable`` and the SRAM
       instances in ``idr_ibuf`` and ``idr_surv`` connect it. An assertion
       that read data is captured only after an access would fail the
       bench, since the traceback's word and flag history load
       ``fetch_data`` in every cycle, also in idle cycles whose loads are
       never used.
     - medium
     - The change touches four files. The read rule is checked on the
       qualifiers: in ``idr_ibuf``, ``read_pending`` implies a grant of
       ``read_pending_track`` in the cycle before; in ``idr_surv``,
       ``fetch_valid`` implies a read of ``fetch_bank`` in the cycle before.
       The unenabled registers stay.
     - both assertions in every bench run, and ``make read-rule-bad``, where
       each fails on a faulty qualifier (``doc/verification.rst``, "SRAM
       read rule")
   * - R42
     - The plan gave each survivor SRAM both the writes of every other step
       and the reads of every cycle, but pair word p lies in the pair's
       first SRAM for p < 256 and in its second otherwise: at L = 960 and
       the workload's load, SRAMs 0 and 2 act on about 23.7% of cycles and
       SRAMs 1 and 3 on 20.7% (22.2% on average, so the savings stand).
     - low
     - The plan gives the expected rate per SRAM.
     - each SRAM's clock-pin edges per cycle beside its access rate
       (``make power-groups``): 0.1543 for SRAMs 0 and 2 and 0.1350 for 1
       and 3 over the whole workload run, a ratio of 1.143 against the
       plan's 1.145 (run ``power_1_4`` and trial T4 in
       ``runs/release_1_5.rst``)
   * - R43
     - A clean rebuild failed A1's ``frozen`` check in release 1.4's whole
       sign-off, because the committed exception list still named the
       previous layout's nets.
     - medium
     - ``make signoff`` first compares the committed list with the build's
       own ECO record and stops with a plain message where they differ
       (``make a1-frozen-check``).
     - ``make a1-frozen-check`` failed on release 1.4's list against release
       1.5's build and passed once the list was written again (128 nets);
       ``make a1-frozen-check-bad`` fails on a list without its first net;
       run ``signoff_1_5_a1``
   * - R44
     - The taps' corrections were measured on one trial layout of release
       1.4; a layout that moves the taps needs them measured again.
     - medium
     - Release 1.5 measured them again on its trial T2 and built T3 and T4
       on them; ``make tap-corrections-check`` stays in ``make signoff``.
     - ``make tap-corrections-check`` in ``signoff_1_5``: within 2.4 ps of
       the table (``runs/signoff_1_5.rst``)
   * - R45
     - The README carried every release's history (18 KB).
     - low
     - The README opens with the design, one small layout picture and the
       current release's targets, then what is closed and open and how to
       build; every release's statements move to ``doc/releases.rst``.
     - ``make records-check`` on the new files
