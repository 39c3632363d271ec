=====================================================
Release 1.4: clock balance and port hold recovery
=====================================================

The plan is the section "Release 1.4: the clock's own cost" of
``doc/plan.rst``; the review findings are R36 to R40 of
``doc/design_review.rst``. Release 1.3's layout (commit 9aba410) was the
start: its RTL, netlist, outline, pins, SRAM placement, power grid,
placement and A1 ECO stage stay, and so does every port budget. Only the
clock-tree stage, the global-route stage and the hold repair changed.

Each trial below is one run of the layout flow from the placed database to
the final one, about three minutes on 8 threads, timed by the flow's own
extraction at 1 GHz (``make clock-report``) with the hold buffers counted
by ``make hold-buffers``. Four trials were also timed by the sign-off
command with ``--only slack,clocks`` or ``--only slack`` on the 1 GHz
configuration (runs ``trial_1_4a`` to ``trial_1_4d``), and their hold
correlation taken with ``make hold-correlation``. Release 1.3's figures:
clock skew 40.6 ps, 1,481 hold buffers of which 1,282 on ports, setup
+61.4 ps at 1 GHz, hold +12.6 ps (``runs/signoff_1_3b.rst``).

The sign-off window for port registers
======================================

The first trial sign-off with the branch (``trial_1_4a``, on trial T3)
settled which bound of "5% of the period or 30 ps of the mean" the clock
check applies: it printed ``at most 0.05`` at 1 GHz (and release 1.3's runs
``at most 0.05555`` at 900 MHz), the larger of the two, and took the mean
over every register (0.2627 ns, equal to ``clock_latency_ns``), not over
the 802 port registers. With 10 ps to spare, a port register may lie at
most 40 ps from the mean at 1 GHz and 45.5 ps at 900 MHz; SS binds, since
the lead there is the largest.

::

  port_skew/func/SS/clk pass 0.028824 ns (at most 0.05), u_pass_north.q[273]$_DFF_P_/CLK at 0.2339, mean 0.2627; 0 of 802 port registers over
  port_skew/func/FF/clk pass 0.016608 ns (at most 0.05), u_pass_north.q[273]$_DFF_P_/CLK at 0.1562, mean 0.1728; 0 of 802 port registers over

Trials
======

"Taps" is the spread of the column taps' routed means at SS; "ACS" the ACS
tap's mean less the BMU tap's at SS; "branch" the early branch's farthest
register from the mean over every register at SS, and its lead over the
balanced tree at FF; "hold" the hold buffers, with those on pass-through
inputs; "setup" the worst setup slack at SS at 1 GHz on the flow's
extraction. Figures of the flow's extraction run a little under sign-off's
(T3: +74.7 ps against +86.5 ps at sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 7 13 12 8 20

   * - trial
     - change
     - taps (ps)
     - ACS (ps)
     - branch SS / FF (ps)
     - hold (pt)
     - setup (ps)
     - outcome
   * - T1
     - SLVT tree; pass-through stage one on its own tap, 30 ps ahead at SS on
       placement estimates, SLVT pads
     - 
     - 
     - 30.4 / 12.4
     - 859 (578)
     - +58.5
     - the fill first stopped for want of SLVT fillers, now given
   * - T2
     - pads sized again on the global routes
     - 15.2
     - 5.7
     - 28.3 / 11.6
     - 820 (578)
     - +66.1
     - the survivor column routes 12 ps earlier than its estimate says
   * - T3
     - RVT pads on the branch, 34 ps
     - 16.1
     - 6.2
     - 31.4 / 18.0
     - 817 (494)
     - +74.7
     - ``trial_1_4a``: setup +86.5 ps, hold +5.6 ps, port skew 28.8 ps;
       correlation asks 21.9 ps (18.9 ps lost on a link between spares)
   * - T4
     - RVT trunk buffer and tap on the branch too
     - 
     - 
     - 35.9 / 
     - 839 (578)
     - +77.5
     - the branch came 9 ps late at the tree stage and raised every tap
       (mean 277.8 ps): dropped
   * - T5
     - taps aim at routed means with corrections from T3; 40 ps
     - 5.3
     - 0.2
     - 37.8 / 21.5
     - 696 (450)
     - +69.6
     - ACS under release 1.3's 3.9 ps by more than 3 ps
   * - T6
     - lockup latch on the link out of the branch
     - 8.4
     - 1.9
     - 35.7 / 20.0
     - 718 (454)
     - +71.2
     - corrections written again from this trial
   * - T7
     - corrections from T6
     - 5.8
     - -0.2
     - 43.8 / 25.8
     - 617 (363)
     - +66.5
     - the branch 43.8 ps from the mean, under the 10 ps to spare: dropped
   * - T8
     - the branch sets no aim at global route; another pad where a tap stays
       2.5 ps early; 36 ps
     - 6.0
     - 4.4
     - 35.0 / 18.8
     - 663 (462)
     - +74.7
     - ``trial_1_4b``: correlation asks 14.6 ps (11.6 ps lost)
   * - T9
     - 39 ps
     - 
     - 
     - 42.3 / 
     - 605 (363)
     - +31.8
     - setup and the window both lost: dropped
   * - T10
     - RVT tree below the branch's tap
     - 3.4
     - 2.6
     - 36.8 / 21.4
     - (555)
     - +71.7
     - more pass-through buffers: dropped
   * - T11
     - hold margin 14.6 ps
     - 7.4
     - 4.2
     - 37.2 / 20.6
     - 781 (562)
     - +51.6
     - 
   * - T12
     - corrections from T11
     - 4.7
     - 4.0
     - 32.7 / 18.5
     - 852 (578)
     - +58.3
     - dropped
   * - T13
     - 38 ps, corrections from T6
     - 6.3
     - 2.5
     - 37.1 / 22.3
     - 814 (578)
     - +69.1
     - corrections written again from this trial
   * - T14
     - corrections from T13; the repairs time each tap's arc shifted by its
       correction (commit aeb495a)
     - 4.3
     - 4.2
     - 34.9 / 19.9
     - 785 (578)
     - +58.4
     - ``trial_1_4c``: setup +69.0 ps, hold +7.1 ps, port skew 33.1 ps,
       ``clock_skew_ns`` 47.6 ps; correlation asks 20.1 ps (17.1 ps lost).
       With BUFx4 as the only hold buffer: 785 (578, two a bit), 80.0 um2
       of hold buffers against 59.3: dropped
   * - T15
     - hold margin 20.1 ps
     - 5.2
     - 4.3
     - 33.6 / 17.4
     - 982 (578)
     - +70.2
     - ``trial_1_4d``: setup +80.2 ps, hold +7.2 ps; correlation asks
       20.2 ps (17.2 ps lost), pass-through inputs 5.6 ps
   * - T16
     - hold margin 20.5 ps (commit 88fff8f); run again with the fast
       corrections at zero to measure them
     - 4.4
     - 2.1
     - 36.6 / 20.3
     - 968 (578)
     - +63.3
     - corrections at both corners written from this trial
   * - T17
     - pass-through inputs repaired to their own margin, 10 ps; each corner
       its own corrections (commit deffdbc)
     - 4.5
     - 4.5
     - 37.4 / 20.3
     - 691 (289)
     - +51.9
     - adopted

What moved the figures
======================

- The SLVT tree took the mean register arrival at SS from 284.9 ps to
  about 255 ps, and the column taps' spread after routing from 19.5 ps
  (release 1.3) to 15 ps even before the taps aimed at routed means (T2).
- Placement and global-route estimates misjudge each tap in its own way:
  the survivor column, over the SRAMs, routes about 12 ps earlier against
  its global-route estimate than the other columns. Aiming each tap at its
  estimate plus a correction measured on a routed pass of the same flow
  brought the routed spread to 4 to 6 ps (T5 on); the corrections move by
  1 to 5 ps from one trial to the next, so they were written four times in all
  (from T3, T6, T13 and T16).
- The branch's lead at FF is what its inputs' hold needs, and the window
  at SS bounds it. RVT pads lead by more at FF for the same lead at SS
  (T2 against T3). Beyond 36 ps the branch's registers came within 10 ps of
  the window (T7, T9).
- With the common margin the repair put two buffers on every pass-through
  bit whatever the lead (T11 to T16): their estimates were pessimistic
  (sign-off slack 21.5 to 23.5 ps), while the scan links between leaves,
  which set the margin, lost up to 17.2 ps. At a margin of their own
  (10 ps, from their own loss of at most 6.9 ps) they take one buffer each
  (T17).

The whole sign-off of the adopted layout is recorded in
``runs/signoff_1_4.rst``.
