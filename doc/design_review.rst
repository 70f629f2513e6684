.. ===================================================================
.. design_review.rst    Lirone-HFE design review findings
.. ===================================================================

==============================
Lirone-HFE design review
==============================

1. Review
=========

The architecture plan of the halo fold and unfold engine was reviewed before
any design work. The reviewers had no part in the plan and were given only
the project's requirements and the plan. They worked concrete cases through
it step by step (area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards), recomputed its budgets, and reported only the faults that they
could show with a failing case. The plan was corrected before the
specification (Lirone-HFE halo fold and unfold engine) was written from it.
A second review under the same rules gave findings DR-13 to DR-16. Any later
change to the architecture gets the same review.

2. Findings
===========

The findings are listed below with the failing case, the severity, the fix
(or the reason for none) and the test or run that covers it. Bench runs are
named by their plusarg (``test=NAME``). Section numbers refer to the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Flits A and B hit word (x0, y0, zw 0) in ``g0``, with B issued three
       slots after A. B reads ``g0`` at edge 8, before A writes it at edge 9,
       and when B selects its operand at edge 10 the sum of A has left the
       adder without entering a write buffer. B writes the stale value plus
       its own charge, and the charge of A is lost. Distance 4 fails the same
       way when the write of A is deferred by one cycle.
     - High
     - A request takes the youngest earlier sum to its word that has not
       landed before its read. Sums at distances 1 to 3 are taken from the
       sum register, and older ones from the sum register or the bank's
       write buffer, searched at issue (section 7.1.3).
     - ``test=hazard`` (same-word pairs at issue distances 1 to 6, with and
       without a deferred write), accumulator pipeline model
       (``make model``)
   * - DR-02
     - The ingress gate is closed and ``net_in_ready`` is high. A header
       accepted at edge m reaches the enable register at m, and the gate
       opens only for edge m+1, so the input register never captures it. At
       quarter rate every flit is lost, and the first solver request and the
       first APB access after an idle period hang the same way. An enable
       register fed straight from a port would also sit about 200 ps outside
       the port-register skew window.
     - High
     - The ``net_in`` and solver request capture registers, the ready
       outputs and the ``clk`` side of the APB synchronizers are on an
       ungated branch balanced with the other port registers (section
       12.1). The root enable registers are fed only from these registers
       and from unit state.
     - ``test=quarter``, first request after reset and after idle in
       ``test=solver``, ``test=apb`` and ``test=reset_core``, sign-off
       clocks check
   * - DR-03
     - In a banked stream F1 to F5, F5 reads ``g0`` and ``g1`` at edge 9 and
       pushes the writes of F1 to edge 10, where F2 also completes. Two
       commit tokens reach a tracker that takes one per cycle, one is lost,
       its block never completes and the fold hangs.
     - High
     - Flits retire in issue order through a retirement FIFO, at most one
       per cycle, and each retirement sends one token (section 7.1.5).
     - ``test=banked`` (stream across packet boundaries), block-complete
       checker in every run, accumulator message model (``make model``)
   * - DR-04
     - Issue slots 0, 1, 2, 4, 5 and 6 all hit ``g0``. At edge 11 slot 6
       reads ``g0`` on a decision made with one entry held, the sum of slot
       2 arrives, and a two-entry write buffer has no room for it.
     - Medium
     - Each bank has a three-entry write buffer, and issue stalls in any
       cycle in which a bank holds three entries and has a sum due (section
       7.1.4).
     - ``test=hazard`` (single-bank stream, grid compared with the
       reference model), accumulator pipeline model (no buffer overflow)
   * - DR-05
     - An 8-flit corner packet drains in 9 cycles, while the next 32-flit
       packet needs 32 cycles to fill a single-port staging SRAM. Seven
       corners cost about 23 idle cycles each, and unfold reaches about 928
       flits per 1,000 cycles against a target of 1,000.
     - Medium
     - The walk sends the 56 face and edge packets first and the eight
       corner packets last (section 4.4). No packet is then longer than the
       one before it, so each packet fills its staging SRAM while the one
       before it drains.
     - ``test=unfold``, figure ``bench_unfold_flits_per_kcycle`` in the
       sign-off goals
   * - DR-06
     - In a quarter-rate fold, block B holds 30 of its 40 flits and the
       tracker gate is closed. ``rst_n`` is asserted, the tracker sees no
       clock edge, and after the reset B completes 10 flits later with a
       quarter of its charge. From a random power-up state the gated units
       keep random outputs.
     - High
     - Every root gate passes the clock while the core reset is active
       (section 12.1). The minimum ``rst_n`` length of 8 ``clk`` cycles
       covers the synchronizer, the enable register and one gated edge
       (section 12.2).
     - ``test=reset_core`` (mid-traffic), ``test=reset_both`` (random start),
       sign-off gatesim check (random starts), four-state reset simulation
   * - DR-07
     - The tracker enable drops after the last token while
       ``blk_done_valid`` is still high, and the frozen register reports
       block B in every cycle. Leaving UNFOLD with ``net_out_ready`` low
       freezes ``net_out_valid``, so the neighbour takes the same flit again
       and again. ``sol_rsp_valid`` freezes the same way.
     - High
     - A unit's gate stays open while the unit holds work or has an output
       pending (section 12.1). STOP in UNFOLD lets the packet in progress
       finish (section 3).
     - Block-complete checker in every run (each block once per fold),
       ``test=unfold`` (STOP under back-pressure), ``test=solver``
       (``sol_rsp_ready`` back-pressure)
   * - DR-08
     - ``rst_n`` falls 0.3 ns after edge n with ``net_in_valid`` and
       ``net_in_ready`` high. The ready register resets synchronously, so it
       is still high at edge n+1, and the sender counts a flit as delivered
       while the input register is being reset.
     - Medium
     - The ready and valid outputs are forced low after their registers by
       the asynchronously asserted reset synchronizer output. That path has
       a maximum-delay exception with a written reason.
     - ``test=reset_core`` (reset just after an edge with traffic on every
       port), sign-off exceptions check
   * - DR-09
     - A header that implies 32 payload flits is followed by 31 flits and a
       new header. The parser adds the header bits as charge, completes the
       block with a wrong sum, and decodes the next payload flit as a header.
     - Medium
     - ``net_in_last`` and ``net_out_last`` frame every packet. The parser
       checks the last flit against the length implied by the header, sets
       MALFORMED and takes the flit after the last one as a header (section
       6.2).
     - ``test=errors`` (short, long and out-of-phase packets, grid and
       block-complete compared with the model)
   * - DR-10
     - With VDD and VSS bumps alternating on the 50 um grid, each rail has
       one bump per 5,000 um2. The west SRAM column alone draws about 5 mW
       per bump, and with one source point per bump the drop is estimated at
       about 3.4%, above the limit of 2.4%.
     - High
     - Each bump is given to the IR analysis as source points on the M9
       straps under its 16 um pad. The M8 and M9 mesh is sized for one bump
       per rail in each 5,000 um2, and the load of each bump is budgeted
       (section 14.5).
     - Sign-off ir check, drop per rail recorded in ``runs/``
   * - DR-11
     - The sign-off limits set the cell figure to 96,000, twice the planned
       48,000, and the size check passes up to 1.5 times that figure, so a
       netlist of 144,000 cells passes.
     - Medium
     - No change. The planned size is an estimate, and synthesis settings
       alone move the count by about half, so the figure is kept as a
       ceiling. The size is held by the choice of ``TRACKER_ENTRIES``, by
       the outline fixed at RTL freeze at 54% utilization and by the
       utilization check.
     - Sign-off size check, cell count at first synthesis recorded in
       ``runs/`` with ``TRACKER_ENTRIES``, ``scripts/check_floorplan.py``
       (utilization)
   * - DR-12
     - The SRAM column obstructs M1 to M4 over 187 um of the 205 um west
       edge, and M5 and M7 are vertical. The 518 west pins (259 in each
       half) can use only M6.
     - Medium
     - The west pins are placed on M6 and cross the column on M6. The M6
       straps over the column leave at least 259 free tracks in each half
       (section 14.3).
     - ``scripts/check_floorplan.py`` (pin sides and layers) in CI,
       global-route overflow at the west edge recorded in ``runs/``
   * - DR-13
     - Four fold flits to different words of ``g0`` issue their reads at
       edges 0 to 3, with their sums due for edges 4 to 7. A solver read of a
       complete block in ``g0`` takes edges 4 to 7. Reads win the bank,
       three sums fill the write buffer and the fourth has no place at edge
       7. Stalling the fold stream cannot help, because its reads are
       already issued.
     - High
     - Solver requests enter the accumulator pipeline through the same issue
       slot as fold flits, so the predicted-occupancy stall covers them, and
       they take forwarded sums (sections 7.1.4 and 7.1.6).
     - ``test=solver`` and ``test=hazard`` (reads during fold), accumulator
       pipeline model with the solver as a requester
   * - DR-14
     - After the first timestep the grid holds potential, and the next fold
       adds ghost charge to it. A point that holds 5.0 and receives 1.0
       reads back 6.0 instead of its own charge plus 1.0, and a point with
       no ghost charge keeps its old potential.
     - High
     - Fixed in the specification. The own charge is written to all 1,024
       flits through the solver port in IDLE before every FOLD, and the
       engine never clears the grid (section 3).
     - ``test=solver`` (two complete timesteps without reset or backdoor
       load)
   * - DR-15
     - Node A enters FOLD 1,000 ns before node B. The first packet of A
       reaches B while B is idle, B accepts all 33 flits and drops them, and
       the network counts them as delivered. The blocks of B never reach
       their counts, block-complete never comes and the solver waits.
     - High
     - ``net_in_ready`` is low outside FOLD at a packet boundary, so early
       packets wait in the network (section 6.1). The sequence number drops
       stale packets.
     - ``test=errors`` (packets offered before FOLD)
   * - DR-16
     - The minimum core reset is shorter than a ``pclk`` period. An APB write
       of FOLD raises its request, the core carries it out, and ``rst_n``
       is then low between two ``pclk`` edges. The core clears its phase and
       acknowledge while the request stays high, so after the reset it
       carries out the command again and the access reports success.
     - Medium
     - The APB side sees the core reset through a reset synchronizer that
       is asserted asynchronously, so even a short core reset ends the access
       with ``apb_pslverr``. After its reset the core carries out no request
       until it has seen the request low (section 12.2).
     - ``test=reset_both`` (core reset in each cycle of an APB access)

3. Review of the changed plan
=============================

The findings of the review of the changed specification follow in table
form.
The changed plan is the specification with the fixes above, reviewed by the
same rules with only the requirements and the specification (sections 7.1,
7.2 and 14 were not yet written then).

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-17
     - A z-face flit at dz = -1, x = 0, k = 0 has its words in bank 0
       (pair 0) and bank 3 (pair 1). The rule that both words of a flit lie
       in one bank pair is false for every z-face flit, and a design built
       on it writes them to the wrong banks.
     - High
     - Section 5 states that the two words have opposite parity and that a
       z-face flit spans two neighbouring pairs. Each half of a request
       carries its own pair (section 7.1.2). Consecutive flits of a walk
       still use four different banks.
     - ``test=workload``, ``test=banked`` (z-face packets checked against
       the model)
   * - DR-18
     - STOP in FOLD while packet 10 is 5 flits in. The phase is IDLE at
       once, the solver writes the new own charge, and the remaining 27
       flits then add onto it. A FOLD command at that point would count
       them in the new fold.
     - High
     - STATUS.INGRESS_BUSY and STATUS.UNFOLD_BUSY show a packet still in
       progress after STOP. FOLD and UNFOLD are refused while either is set,
       and software waits for INGRESS_BUSY to clear before writing the grid
       (section 3).
     - ``test=apb``, ``test=errors``
   * - DR-19
     - At 128 entries the block x[4:2] = 3, y[3:1] = 1 lies in the y halo
       but not at either end of the y block range. Read as "block at either
       end", its expected count is 4 instead of 16, and the counts sum to
       1,376 rather than 1,856.
     - Medium
     - Section 8 defines the halo test by coordinates (x 0 to 3 or 28 to 31,
       y 0 to 3 or 12 to 15) and lists the counts per size.
     - model self-test (counts sum to 1,856), ``test=workload``
   * - DR-20
     - A core reset shorter than a ``pclk`` period: no ``pclk`` edge sees it,
       the core samples the request again after the reset and carries out
       the write a second time.
     - High
     - As DR-16, with both halves stated in section 12.2: the
       asynchronously asserted synchronizer on the APB side, and the core
       carrying out nothing until it has seen the request low.
     - ``test=reset_both``
   * - DR-21
     - A header is captured at an edge while the unit behind it has its gate
       closed, and payload flit 0 overwrites it one cycle later because
       ``net_in_ready`` stays high.
     - Medium
     - The ingress gate is open throughout FOLD, and a gated unit takes a
       transfer from a capture register only at an edge where its gate is
       open. The solver port runs on the ungated clock.
     - ``test=quarter``, ``test=solver``
   * - DR-22
     - The tracker's all-complete pulse reaches a gated register unit two
       edges late and is lost, so FOLD never ends.
     - Medium
     - The register file runs on the ungated clock. Pulses between gated
       units are registers that the sender clears on its own clock while its
       busy holds its consumers' gates open.
     - ``test=workload`` (FOLD_DONE), ``test=quarter``
   * - DR-23
     - A core reset in mid-packet leaves the rest of the packet in the
       network, and after the next FOLD its first flit is parsed as a
       header.
     - Medium
     - Section 6.1 states that the network interface is reset with the core
       or restarts the packet. No change in the engine.
     - ``test=reset_core``
   * - DR-24
     - The APB address, write data and read data buses cross between the
       clocks but are not listed as crossings.
     - Low
     - They are held stable by the four-phase handshake (section 11) and
       listed as qualified crossings in the sign-off configuration.
     - sign-off crossings check
   * - DR-25
     - If the two buffer SRAMs alternated per packet, a block whose last
       flit is flit 1 of a 32-flit packet would wait 31 cycles, over the
       13-cycle limit.
     - Medium
     - Section 6.1 states that slots alternate per flit.
     - ``test=latency``

4. Review of the clock tree change
==================================

Section 12.3 changed after run route-6: clock wires estimated with M6 RC
after the tree, a clock slew buffer from 45 ps at SS, and input
registers that miss setup clocked up to 25 ps late. The change was
reviewed by the same rules, with only the requirements and the changed
specification. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-26
     - A solver request data bit whose capture register is clocked 25 ps
       late: at FF with 0 ps minimum input delay, one multiplexer stage of
       14.4 ps against 26.25 ps of derated lateness and 8 ps of hold
       uncertainty leaves -19.85 ps (+6.4 ps before the change).
     - Medium
     - The tree repair's hold pass runs after the late clocks are set and
       buffers those inputs; section 12.3 states the cost. Trial P's
       databases held 8,714 hold buffers against route-6's 8,803.
     - sign-off hold at FF
   * - DR-27
     - A register whose started paths have exactly 25 ps of slack: the
       added buffer is derated late, so those paths end at -1.25 ps, and
       the estimate's error is not allowed for on them.
     - Medium
     - A register is clocked later only where its started paths have 1.2
       times the bound (30 ps).
     - sign-off setup at SS, output setup
   * - DR-28
     - Scan shift from a chain neighbour at the mean into a register 25 ps
       late: 30 ps of derated clock-to-output against 34.25 ps required at
       FF, -4.25 ps (+22 ps before).
     - Low
     - The tree repair's shift pass times every chain on the flops' scan
       enables and buffers such hops (2 buffers in trial P).
     - sign-off hold in scan shift at FF, ``make scan-sim``
   * - DR-29
     - The 60 ps clock pin slew limit at TT stood only in section 12.3;
       section 14.1 listed no check for it.
     - Low
     - Section 14.1 lists the clock pin slew and port register limits
       with sign-off's clocks check.
     - sign-off clocks check

5. Review of the short clock tree plan
======================================

Section 12.3 changed again after trial Q: budgets derived from OCV (about
300 ps of insertion at SS, a common trunk of at least 70 ps), a tree with a
pin buffer, one trunk, ICGx4 unit gates and an always-enabled port branch
head at the centre, ICGx2 group gates, the SRAM tap chosen at SS only, and
useful-skew candidates within 20 ps of missing setup. It was reviewed
before any run of the new structure, with only the requirements and the
changed specification. The findings and their dispositions follow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-30
     - The solver input arithmetic dropped the 5% late derate on the data
       path (306 ps, 291 ps with it), and section 14.4's table left out
       the clock's OCV and skew, so a 315 ps path fits 14.4 and misses by
       25 ps. The review took the reference register to be outside the
       block, which it is not (a register of the block, named by
       ``-reference_pin``).
     - High
     - Section 12.3 gives 291 ps before the derate; 14.4 states that its
       table leaves out the 23 ps of clock OCV and 25 ps of skew.
     - sign-off setup at SS on the solver and block-complete ports
   * - DR-31
     - With 300 ps of insertion, the reset synchronizer's tap 150 ps ahead
       of the mean and twenty 45 ps levels of logic after it, a release
       path would miss setup by 62 ps; the tap was named on a delay chain
       that the new port branch no longer has.
     - High
     - The tap moves to the port branch, measured at SS as before. The
       twenty levels are route-3's count; the release paths are timed in
       every stage and by sign-off, and each trial of the new tree
       reports their worst slack.
     - sign-off setup from ``u_clocks.u_sync_core``; reset simulation
   * - DR-32
     - With the SRAM lead held at SS only, a 60 ps lead is about 30 ps at
       FF, and hold at a macro input reads -3 ps before OCV.
     - Medium
     - As the plan now holds, sign-off's hold at the macro pins decides at
       FF, and the tree repair adds hold buffers there; section 14.4 no
       longer says that none are needed. ``make sram-lead`` reports the FF
       lead.
     - sign-off hold at FF, ``make sram-lead``
   * - DR-33
     - The within-unit skew of 20 ps left -2 ps of hold at FF on the plan's
       own figures, and the leaf balance trims at SS only.
     - Medium
     - The budget is 15 ps at FF. The leaf balance stays at SS, and each
       trial reports the skew at FF (listed as open).
     - tree report at FF, hold buffer count
   * - DR-34
     - The 20 ps useful-skew margin is below the 36.6 ps gap between the
       placement estimate and sign-off on the solver field path.
     - Medium
     - 26 ps of that gap was the flow's reference register, chosen before
       any parasitics were read; the stages now read parasitics first,
       which put it at the mean. The margin stands until a run shows the
       remaining gap.
     - estimate against sign-off slack in each run record
   * - DR-35
     - The port branch head matches the root level only; with no group
       gates and fewer leaves, the tree builder adds delay buffers back
       on that branch.
     - Low
     - None in the plan; each trial counts the port branch's delay
       buffers and their power.
     - tree report, power windows
   * - DR-36
     - With an always-enabled gate at the port branch's head, a structural
       count of flops behind gates reads 100%.
     - Low
     - Gates whose enable is constant do not count (section 12.3 table).
     - ``make design-metrics``

Cases worked that did not fail: the always-enabled head in the functional,
shift and capture modes; port register skew with a shared trunk; the OCV
figure at FF; hold into a late-clocked input register at FF (the scan hop
loses about 7 ps, which the shift hold pass covers); the power of the port
branch (about 2.2% of the flops); a register pair across units, one behind
a group gate. Root-level slew could not be judged from the documents.

6. Review of the solver capture gate
====================================

Section 12.1 changed to put the solver request fields behind one coarse
clock gate of their own, open while ``sol_req_valid`` is high or the skid
register is full, because in all three power windows the solver port is
idle and the 534 fields and their leaf buffers were clocked at every edge
(about 1 mW of route-7's 13.7 mW at quarter rate). The change was reviewed
with only the requirements and the changed specification, which worked
fifteen cases through it. The findings that asked for a change, and their
dispositions, follow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-37
     - A single request whose valid falls after the accept issues from the
       head with the gate closed. A head valid flag behind the gate would
       never clear, and the request would issue in every cycle. The text
       did not say where the flags and the ready register sit.
     - High
     - The valid flags, the ready register and the response queue stay on
       the ungated branch; only the write flag, address and data of the
       head and skid registers are behind the gate (section 12.1).
     - ``make solver-equiv`` (the gate written as a load enable, every
       pair proved against the ungated module)
   * - DR-38
     - The gate, unlike the unit gates, is not open during the core reset,
       so a register behind it that needs the gated edge of section 12.2
       would stay unreset.
     - Medium
     - The fields have no reset, and nothing behind the gate needs one
       (section 12.1).
     - Bench
   * - DR-39
     - Setup of the enable at SS is marginal: with a gate lead of 110 ps
       and 40 ps of gate setup, about 60 ps remain after the input buffer,
       the wire and the OR gate, and this port's placement estimate was
       37 ps optimistic on route-6. A third buffer level below the gate, or
       the gate at the centre, would fail.
     - High
     - The budget is stated in section 14.4. The OR gate and the clock
       gate are placed by the timing-driven placer, and the figure is read
       at global routing and at sign-off. Driving the OR gate from its own
       buffer at the pin, ahead of the fill logic's fan-out tree, is the
       next step if the margin is not there.
     - Sign-off setup at SS
   * - DR-40
     - Section 12.1 still said that enables from ``sol_req_valid`` came
       too late for a gate, the tree table did not list the new gate, and
       the budgets of sections 12.3 and 14.4 did not cover its enable.
     - Low
     - Reworded: the fields' own enables come through the fill logic; the
       gate is listed with the group gates; section 14.4 gives the budget.
     - Document
   * - DR-41
     - Section 12.3 says that flops behind the port branch do not count as
       gated, yet these 534 (about 4% of the sinks) now have a working
       gate.
     - Low
     - They count as gated (section 12.1); only a gate with a constant
       enable does not count.
     - ``make design-metrics``

Cases worked that held: a single request with the head free; the head busy
and the skid empty; both full; a request withdrawn while ready is low,
which sections 2 and 9 allow; the skid moving into the head with
``sol_req_valid`` low; the APB side; scan shift, in which ``scan_en`` opens
the gate; hold of the enable at FF (about 60 ps even at a zero minimum
input delay); sections 7.1.6, 9 and 13, which need no change. The review
also asked section 9 to say whether valid may fall before it is accepted;
the interface follows section 2, which does not require it to stay high.

7. Review of the clock trunk and port branch head
=================================================

Section 12.3 changed in three points before the trunk was first built in a
full run. The port branch's head is a ``BUFx12f`` rather than an ``ICGx4``
held open, the tree builder's buffers between the centre ``BUFx16f`` and
the root level are taken out while its delay buffers stay, and the trunk is
one wire from a ``BUFx12f`` at the ``clk`` pin to that ``BUFx16f``. The
change was reviewed with only the requirements, the changed specification
and the figures of trial cts-3 at placement, before the leaf balance. The
findings and their dispositions follow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-42
     - The head is a buffer because the timer passes no edge through a
       clock gate whose enable is held at 1. In scan shift ``scan_en``
       holds every gate's test enable at 1 in the same way, so the flops
       behind gates could lose their clock in shift and hold in shift go
       unchecked.
     - High
     - None needed. The flow's shift mode sets the case value on the
       flops' scan enables and leaves ``scan_en`` free for this reason
       (route-5 had 11,596 of 12,223 scan inputs untimed with it held).
       The sign-off timer times the shift mode with its own constants.
     - Tree repair hold passes in shift, sign-off hold in ``shift``
   * - DR-43
     - Before the leaf balance the port branch spans 378 to 447 ps against
       a register mean of 399.0 ps, so its latest registers stand 47.6 ps
       after the mean, beyond the 25 ps budget and the 45.45 ps limit.
     - High
     - The leaf balance brings them in. After the tree repair of cts-3 the
       port registers lie -12.3 to +24.8 ps from the mean at SS and -1.5
       to +23.9 ps at FF (midway between early and late arrival); at
       global routing +33.4 ps at SS. Route-12's sign-off reads 29.0 ps
       at SS, 27.4 ps at TT and FF, against the 45.45 ps limit; the
       25 ps budget is exceeded and is listed as open.
     - Tree report of each stage, sign-off port register skew
   * - DR-44
     - Four delay buffers put the ingress gate's edge at 193.2 ps, so every
       ingress register arrives 10 to 30 ps after the mean, and no leaf
       balance rule would take a root delay buffer out.
     - Medium
     - The removal rule does reach the root chains. After the balance of
       cts-3 the ingress gate sees its edge at 176.5 ps, one delay buffer
       earlier, and the ingress branch mean is 426.6 ps against 422.9 ps
       for all registers.
     - Tree report, branch means in the trial record
   * - DR-45
     - Insertion is 399 ps at SS and 237 ps at FF against 300 and about
       180 ps, so two registers at the mean share only the 85 ps trunk
       and lose 31 ps at SS and 19 ps at FF to OCV, not 23 and 14 ps.
     - Medium
     - Open. The budgets of section 12.3 stay the target; the run records
       give the built tree's figures, and the solver input and the capture
       gate's enable are timed by sign-off with them.
     - Sign-off setup at SS on the solver ports, run records
   * - DR-46
     - Section 12.3 gives the core reset about twenty levels of logic into
       the unit gates' enables, but with the gates' clock pins 206 to
       313 ps ahead of the register mean only about 12 levels fit, and
       about 18 into the pipeline registers.
     - Medium
     - The level count is an estimate and is no longer stated; the reset
       release paths are timed in every stage and by sign-off from the
       synchronizer's tap on the port branch.
     - Sign-off setup from ``u_clocks.u_sync_core``, reset simulation
   * - DR-47
     - The port branch holds 17 ``BUFx12f`` delay buffers, more than the
       roughly 11 of route-6's chain that the plan set out to remove. They
       are ungated and cost about 0.15 mW in every window.
     - Low
     - Stated in section 12.3 with the count. Their power falls in the
       idle and quarter-rate windows of the full run: on route-12 the
       idle standard-cell power is 1.54 mW (5.1%) against route-11's
       1.85 mW, and the quarter-rate share 36.9% against 37.4%.
     - Power windows of the run record

Cases worked that held: the idle and quarter-rate budgets with the 27
ungated delay buffers (about 0.24 mW together at about 9 uW each, 6.9% idle
and 38.1% quarter-rate on release 1.0's figures); the common trunk of about
85 ps against at least 70 ps; the share of flops behind gates; the head's
delay against an ``ICGx4``'s, which the balance absorbs; scan shift and
capture with a buffer head; the reset synchronizer's tap on the port
branch and the minimum reset length; setup of the unit gates' enables and
of register pairs between units.

8. Review of the measured leaf balance and the SRAM input lag
=============================================================

Trial cts-4 proposed two changes to section 12.3: the leaf balance judges
its added ``BUFx4`` by the buffer's measured delay (about 30 ps at SS)
instead of 15 ps, and the registers that drive an SRAM whose best tap
leads them by less than 70 ps (corrected) are clocked about 30 ps later,
port registers excepted (variant D). The changes were reviewed with only
the requirements, the changed specification and variant D's figures at
global routing, before any full run. Neither is in the flow. The findings
and their dispositions follow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-48
     - The port registers stand up to 32.9 ps after the register mean at
       SS, against the 25 ps budget. A late port subtree moves only when a
       whole delay buffer above it is taken out, so 12.5 ps of the 45.45 ps
       limit remain for the estimate's error where 20.45 ps were planned.
     - High
     - Open. The port registers would become the balance's own target,
       with a smaller delay buffer in place of a removed one, and the stage
       would fail on a port register more than 25 ps from the mean. Route-12
       signed off at 29.0 ps, over the budget, with the balance as it is.
     - Tree report of each stage, sign-off port register skew
   * - DR-49
     - A buffer goes in only where the leaves are early by more than its
       whole measured delay, so a leaf 29 ps early stays there. Two leaves
       of one unit 29 ps apart at SS are about 17 ps apart at FF, over the
       15 ps budget for register pairs.
     - Medium
     - Open. The next variant adds where the leaves are early by more than
       half the measured delay, and reports each unit's spread at FF.
     - Balance report, tree report
   * - DR-50
     - The lag serves neither purpose of the SRAM lead. At SS a register
       beside the pin meets the SRAM's hold with no lead, the read path
       depends on the lead over the read data registers, which do not move,
       and at FF the lag gives about 15 ps, while it takes 15 ps of hold at
       FF from every path into the lagged registers and about 31.5 ps of
       setup at SS from every path out.
     - Medium
     - Accepted. The input lag is withdrawn. A macro short of lead is to
       be clocked earlier instead, by a higher tap or a faster tap buffer,
       as the ECO's trim does.
     - Trial cts-4 variants A and D
   * - DR-51
     - A lagged register that also drives other logic has no slack
       condition, unlike the later clock of section 12.3's input
       registers, which needs 1.2 times the lag. A path of +20 ps at SS
       ends near -11.5 ps, and scan hops into a lagged group lose the
       within-unit hold budget.
     - Medium
     - Withdrawn with DR-50.
     - n/a
   * - DR-52
     - With some drivers lagged an SRAM has two leads, and a register that
       drives two SRAMs lifts the second one's lead too. The ECO aims one
       lead per macro at 80 ps, so it can undo the lag, and variant D left
       one macro at 109.7 ps at SS, over the window.
     - Medium
     - Withdrawn with DR-50. The macro over the window at global routing is
       still to be named, since the ECO's trim takes a lead down.
     - ECO's SRAM trim report
   * - DR-53
     - For a lagged SRAM the lead on the register mean is its tap lead,
       about 40 ps, while the exception table gives 60 to 100 ps and
       section 14.4 takes 60 ps for the read path (654 ps left against the
       674 ps stated).
     - Low
     - Withdrawn with DR-50.
     - n/a
   * - DR-54
     - The 23 ps of OCV in the port budgets rests on 300 ps of insertion
       and a 70 ps trunk. At a mean of 422 ps about 35 ps apply, and with
       DR-48 the solver and block-complete outputs keep about 198 ps
       against the 218 ps planned.
     - Low
     - Open, as DR-45. The budgets stay the target, and sign-off times
       the ports with the built tree.
     - Sign-off setup at SS on the outputs

Cases worked that held: ``u_ingress.pb0`` without lag at 63.3 ps
corrected, inside the 60 to 100 ps window, with its read budget and its
hold at SS met; port registers kept out of the lag; the idle and
quarter-rate windows with the lag buffers under unit gates and about 580
more hold cells; the share of flops behind gates; scan shift setup and
the gates opened by ``scan_en``; reset recovery into a lagged register.

9. Review of the STATUS busy flags and the APB reset cones
==========================================================

Two changes to sections 3, 11 and 12.2 were reviewed with only the
requirements, the changed specification and interface, and the RTL change.
STATUS.INGRESS_BUSY, and with it the refusal of FOLD and UNFOLD, is derived
from every flit that ``net_in`` accepted and the tracker has not counted,
and STATUS.UNFOLD_BUSY from the unfold run, instead of from the units'
clock requests. In the APB register file the raw core reset reaches only
the request and ready registers, so ``prdata_q`` loads on the acknowledge
alone. The old and new register file equations were also run through a
random model of a reset that reaches each register at its own time: the
old ones ended a read normally with the previous read's data in 1,549 of
100,000 runs, the new ones in none. The findings and their
dispositions follow.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-55
     - If the tracker updated a block's count one edge before it
       registered the report, neither the commit token nor the report
       would cover that cycle, and a FOLD carried out there would take
       the stopped fold's report into the new one.
     - None
     - No change. ``hfe_tracker`` registers ``done_valid`` on the edge
       that updates the count, from the token and the count before it, so
       the token is followed by the report with no cycle between.
     - ``test=errors`` (its STOP-and-refold part)
   * - DR-56
     - A command carried out on the edge of the engine's own phase change
       has no stated outcome. A STOP on the edge at which FOLD moves to
       SOLVE could be read as lost.
     - Low
     - Open (documents). The RTL judges a command by the phase before
       the edge that carries it out. STOP takes priority over the
       engine's own change, so the phase becomes IDLE, and FOLD_DONE or
       UNFOLD_DONE is set as the change would have set it.
     - n/a
   * - DR-57
     - ``net_in_ready`` falls at the edge after the phase leaves FOLD,
       by a STOP at a packet boundary as at the end of a fold, so a
       header offered on that edge is taken although section 6.1 says
       the port is low outside FOLD at a packet boundary.
     - Low
     - Open (documents). The header is handled as a packet that started
       in FOLD, with INGRESS_BUSY set until its flits are counted. The
       end of a fold is stated in the interface's timing table, the STOP
       case is not.
     - n/a
   * - DR-58
     - If the core's read data and error registers were cleared by the
       core reset, a reset close to a ``pclk`` edge could still end an
       access normally with the cleared value.
     - None
     - No change. ``rdata_q`` and ``error_q`` have no reset and hold
       while the acknowledge is high.
     - ``make race-check``
   * - DR-59
     - ``apb_pslverr`` can be high for one cycle before ``apb_pready``
       when a reset meets an access that ends with an error.
     - Low
     - No change. Under APB the slave error is sampled only with
       ``PREADY`` high. Taking the raw reset into ``pslverr_q`` would
       split the end again.
     - n/a
   * - DR-60
     - The INGRESS_BUSY rule speaks of flits added and counted, so it
       never holds for the flits of a packet that is dropped, and it does
       not name the block report or FLITS.
     - Low
     - Open (documents). The RTL clears the flag once a dropped packet's
       last flit has been taken, and holds it through the report of a
       block that the stopped fold completed.
     - ``test=errors`` (its STOP-and-refold part)
   * - DR-61
     - UNFOLD_BUSY is also set for about a cycle after a STOP that meets
       the walk armed but not started, when no packet is in progress.
     - Low
     - No change. No header is presented in that case, and the flag
       clears within two cycles.
     - n/a
   * - DR-62
     - Section 12.2 and the interface's reset table said that every APB
       access during ``rst_n`` ends with ``apb_pslverr``, without the
       exception for an access whose ``apb_pready`` is already high, and
       section 12.2 named only two registers as readers of the raw reset
       where its registered copy reads it too.
     - Low
     - Accepted. Both say an access that starts during the reset ends
       with ``apb_pslverr``, and section 12.2 names the three readers.
     - n/a
   * - DR-63
     - The line between a normal and an error end is given as exact to
       the ``pclk`` edge, while in the netlist a reset inside the
       register's setup window can give either.
     - Low
     - No change. Either end is allowed, and a normal end carries the
       access's own data.
     - ``make race-check``

Cases worked that held: a STOP during FOLD with a packet in progress and
FOLD retried at once, with and without solver reads slowing the
accumulator and with whole packets waiting in the packet buffer; a STOP at
a packet boundary; the engine's own change from FOLD to SOLVE with STATUS
read in the adjacent cycles; a packet that had started at ``net_in`` when
FOLD ended; ``rst_n`` falling before, at and after the edge that raises a
request, while the core carries it out, just before and after the edge that
sets ``apb_pready`` and while it is high, short resets included.

10. Review of the SRAM tap move and the final lead trim
=======================================================

Two changes to the SRAM lead rules of section 12.3 were reviewed, each
with only the requirements, the changed section and the changed scripts.
The first lets the ECO's trim keep a clock pin's slew as built where it is
over 150 ps and move a tap whose lead no size lifts to 68 ps up the tree,
a buffer at a time. It was worked through on route-14's routed database
and extraction, with the trim run in memory and the wire that a moved
input lacks added to a copy of the extraction as a 7 um or a 25 um branch.
The second, made after the first review, has the final stage measure
every lead on the final extraction and trim a tap's threshold flavour. It
was worked through on route-14's final database, every tap tried in each
flavour. Neither review judged a layout run. The dispositions give the
figures of route-15, which carries both changes (make sram-lead and
sign-off on its final database). The ECO fixes of DR-68, DR-73, DR-75
and DR-78 came after route-15's ECO; run again with them from route-14's
routed database, the flow wrote the same DEF, netlist and extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-64
     - ``u_grid.g0`` as on route-14, step by step. The slew bound becomes
       the 190.7 ps as built, no size on ``delaynet_82_clk`` passes 50.7 ps,
       one move gives 67.6 ps and a second, to
       ``clknet_1_1__leaf_clk_grid``, 79.1 ps with ``BUFx16f_ASAP7_75t_R``.
       On that estimate hold into the macro at FF rises from 0.3 to
       23.4 ps and the other slacks follow the lead about one for one.
     - None
     - No change. Route-15's ECO made exactly these two moves.
     - ``5_3_sram_trim.rpt``
   * - DR-65
     - A moved input pin is timed with no wire and no load, so the lead is
       overrated. With a 7 um or 25 um branch the lead reads 69.6 or
       66.0 ps at SS instead of 79.1 ps, and 12.8 or 9.3 ps at FF instead
       of 22.6 ps, leaving 6 to 10 ps over the own check's 60 ps.
     - High
     - Accepted in part. The final stage measures every lead again on the
       final extraction and can trim the flavour (DR-79 to DR-90). The
       ECO's estimate is unchanged. On route-15 ``g0`` reads 71.5 ps at SS
       and 14.7 ps at FF, 7.6 ps under the ECO's estimate, and no flavour
       swap was needed.
     - ``6_sram_lead.rpt``, ``make sram-lead``
   * - DR-66
     - The lead of ``g0`` is mostly the tap's 91 um output wire (84 ps at
       SS, 80 ps at FF), so the plan's statement that the FF lead is about
       half the SS one fails for it, and the move buys SS lead with
       buffer delay that shrinks at FF.
     - Medium
     - Open. Placing the tap buffer beside the clock pin is a change to
       the clock tap stage, which lays the block out again from the tree
       on. The plan now states that a tap on a long wire keeps less lead
       at FF. Sign-off's hold at FF decides there (route-15: the worst
       hold into ``g0`` is no longer the block's worst, which is +3.1 ps on
       a scan path).
     - Sign-off hold at FF
   * - DR-67
     - A lead over 92 ps tries only weaker sizes and never moves down the
       tree.
     - None
     - No change. A lead over 100 ps fails the own check.
     - ``make sram-lead``
   * - DR-68
     - A move is kept when it brings the lead nearer 80 ps, with no upper
       bound, so a move from 60 ps to 99 ps would stand.
     - Low
     - Accepted (commit f4b99d1). A move that takes the lead over 92 ps
       is taken back. Route-15's move ended at 79.1 ps, and the ECO at
       f4b99d1 made the same choice.
     - ``6_sram_lead.rpt``, ``make sram-lead``
   * - DR-69
     - A tap net driven by a clock gate, an inverter, a port, or a buffer
       whose input is not a clock net ends the loop before any change.
     - None
     - No change to the code. The plan now states the clock net rule.
     - n/a
   * - DR-70
     - The moved input loads ``clknet_1_1__leaf_clk_grid``, whose
       registers then arrive 2.2 to 6.5 ps later at SS and up to 4.3 ps at
       FF, while the ECO's estimate shows them unchanged or earlier, so
       its hold pass does not see the shift.
     - Medium
     - Open, with the estimate (DR-65). Sign-off on route-15's extraction
       passes hold at every corner, +15.1, +11.2 and +3.1 ps at SS, TT and
       FF.
     - Sign-off hold
   * - DR-71
     - Each macro is judged once in instance order, so a later move is not
       checked against macros judged before it.
     - Low
     - Accepted in part. The final stage measures every macro after all
       moves. The ECO's order is unchanged.
     - ``6_sram_lead.rpt``
   * - DR-72
     - Port registers. The move leaves their offsets from the register
       mean within 0.1 ps and the mean within 0.1 ps.
     - None
     - No change. Route-15's port register skew is 26.6 ps at SS, over
       the 25 ps budget and within the 45.45 ps limit, as on route-14.
     - Sign-off clocks
   * - DR-73
     - The relaxed slew rule has no ceiling, while the macro's clock
       tables end at 227 ps, and nothing checks the clock pin's slew after
       routing.
     - Medium
     - Accepted. The ECO's trim and the final stage never take a master
       over 200 ps (commits f4b99d1 and 89cfb4b), and the final stage names
       a macro whose clock pin is over 200 ps. Route-15: 182.1 ps at
       ``g0``.
     - ``6_sram_lead.rpt``
   * - DR-74
     - The ECO judges the leads only before its reroute, so the final
       figure is first seen by the own check.
     - Medium
     - Accepted. The final stage measures and reports every lead at SS and
       FF, and names a lead outside 60 to 100 ps. It does not stop, since
       the own check fails the layout.
     - ``6_sram_lead.rpt``, ``make sram-lead``
   * - DR-75
     - A tap that moves but keeps its master is not seen as changed, and
       where nothing else changed the block would not be routed again.
     - Low
     - Accepted (commit f4b99d1). The block is routed again whenever a
       tap was trimmed. On route-15 the master changed and 81 cells were
       added or resized, so the block was routed again in any case.
     - Router and LVS checks of sign-off
   * - DR-76
     - Clock gating, idle power and scan shift.
     - None
     - No change. A move cannot cross a gate.
     - Power ratios, sign-off hold in shift
   * - DR-77
     - Timing exceptions and targets.
     - None
     - No change. No exception or limit is added or relaxed.
     - Sign-off exceptions
   * - DR-78
     - The trim's comment describes one move where the code made two, the
       plan called a move one buffer delay where it also gains wire, the
       report prints the register mean taken before the moves, and the
       plan bounds the slew at SS where the code reads the worse corner.
     - Low
     - Accepted. The plan says that a move gains the buffer's delay and
       its wire and that the worse corner bounds the slew, and the comment
       and the report's register mean (taken after the moves) follow the
       code (commit f4b99d1).
     - n/a
   * - DR-79
     - On route-14's final database a flavour moves a lead by +3.8 to
       +5.3 ps (L to SL) or -6.8 to -9.1 ps (L to R), so ``g0`` ends at
       48.3 ps, still failing the own check, and the stage gave no warning.
     - High
     - Accepted in part. The stage names every macro left outside 60 to
       100 ps, and the plan gives the flavour step. The lead itself comes
       from the ECO's move (route-15: 71.5 ps).
     - ``6_final_swap.log``, ``make sram-lead``
   * - DR-80
     - The trial did not exercise a moved tap.
     - Medium
     - Closed by route-15, whose final stage measured ``g0``'s moved tap at
       71.5 ps on the final extraction.
     - ``6_sram_lead.rpt`` of route-15
   * - DR-81
     - A lead over 92 ps (``g1`` forced to SL, 92.6 ps) is brought to
       79.1 ps with R.
     - None
     - No change.
     - n/a
   * - DR-82
     - A tap master without flavours is kept silently, and the stage did
       not check that the tap drives the macro's clock pin.
     - Low
     - Accepted. The stage stops on a tap that does not drive the clock
       pin and reports "no flavours".
     - ``6_sram_lead.rpt``
   * - DR-83
     - The hold guard compared the block's worst hold with zero, so a
       flavour that takes ``g0``'s write-data pins from 2.81 to 0.57 ps at
       FF would stand, and with a negative start new misses down to it
       were allowed.
     - Medium
     - Accepted. A flavour must keep the worst hold at 5 ps or its start,
       whichever is less, the worst setup at zero or its start, and the
       total negative slack. The guard is still the block's worst slack
       rather than the macro's own pins.
     - Sign-off hold at FF
   * - DR-84
     - Setup at the macro pins keeps at least 37.8 ps for every flavour of
       every tap.
     - None
     - No change.
     - Sign-off setup
   * - DR-85
     - Everything that changes is saved, and nothing is saved after an
       extraction.
     - None
     - No change.
     - Sign-off LVS and DRC
   * - DR-86
     - The final stage's timing and clock reports are written before the
       swaps and no longer match a swapped layout.
     - Low
     - Open, as for the setup swaps. Sign-off times the saved database.
       Route-15 swapped no tap.
     - Sign-off
   * - DR-87
     - The stage reads one extraction into both corners, the own check
       sign-off's SS and FF extractions. Libraries, corners and registers
       agree (138, 289 and 278 per macro).
     - Low
     - No change. The 8 ps between the two windows allows for the
       difference. Route-15: 71.5 ps in both for ``g0``.
     - ``make sram-lead``
   * - DR-88
     - The plan's "about half at FF" fails for a tap on a long wire.
     - Low
     - Accepted. The plan states it, with ``g0``'s route-15 figures.
     - n/a
   * - DR-89
     - A routed slew over 200 ps is kept.
     - Low
     - Accepted in part. The stage names such a macro and does not stop.
     - ``6_final_swap.log``
   * - DR-90
     - Power, clock gating and scan shift. A flavour swap adds under 1 uW
       of leakage over all 12 taps.
     - None
     - No change.
     - Power ratios
