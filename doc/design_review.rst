=============
Design review
=============

Before any design work the plan was reviewed against the requirements by working concrete cases through it,
and only faults with a failing case were kept.
R1 to R14 come from that review, and S1 to S5 from a second reading of the plan.
C1 to C6 come from a later review of the changes made during RTL work and the first part of the closure
(``read_done`` after the last word, the extra freeze, the port ring and its registered outputs, the event outputs,
the AHB start-up rule, the bank write register and the placement of clock gates), given only the requirements, the
specification and the interface.
Of the rows of the specification's "RTL freeze", the review covered the first two, and the next two are its fixes
for C1 and C6.
It did not cover the other rows: the registers kept through synthesis with the shorter command tag, and the six
changes made after it (the table ready as the port stage's last select, the slot tracker's completion in two steps,
the port selects by target with their per-slice target copies on the free clock, the band outputs' early reset and
the request queue's registered head).
These keep the levels, pipeline, memories, ports, floorplan and clock gates of the plan, so they do not change its
architecture and did not call for the same review.
Every fix below is part of the specification and stands in the RTL as written there.
The last column names the testbench run or the flow and sign-off run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 27 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Skid buffer too small
     - ``tbl0_ready`` drops for one cycle while a table streams.
       The stall reaches the bank two cycles late, one beat is overwritten in the bank output register, and the
       port delivers 15 beats.
     - serious
     - Ready registered at the port and once more beside each bank, every stage before the port freezes on the
       second copy, and three entries per port.
     - ``backpressure``
   * - R2 Command lost at a stalled bank
     - A list goes to bank 1 on port 1 while ``tbl1_ready`` is still low from the last table.
       The frozen bank misses the command, port 1 never frees, and strict order deadlocks.
     - serious
     - The bank's command register is never frozen.
     - ``backpressure``
   * - R3 Read replay at the end of a stall
     - A long stall runs into a term broadcast.
       A read issued again at the resume is a cycle late, and one issued in the last stall cycle can be displaced by
       a term write.
     - serious
     - The macros read again the word held in the fetch stage during a freeze, and a write in any frozen cycle
       holds the freeze one cycle longer.
     - ``termstall``
   * - R4 Band and strip short of tracks
     - 2,248 stream wires meet at the east end of a 90 um band with about 1,980 tracks, and 1,124 wires run north in
       a 25 um strip that also holds the port flops.
     - serious
     - Band about 110 um, strip about 50 um, die about 495 x 450 um, counts rechecked per layer.
     - global route of the top
   * - R5 Same-cycle path from ``idx_valid`` to ``qry_ready``
     - Deciding the tie in the top leaves a pin-to-pin path of about 106 ps, less than its buffers.
     - serious
     - Both readys come from flops beside the west pins, and no input reaches an output in the same cycle.
     - signoff timing in func (port budgets)
   * - R6 Index beat between query beats
     - ``idx_valid`` rises after query beats 0 and 1.
       Query beats wait for the index beat, which waits for the query, and both ports stop.
     - serious
     - Arbitration only at query boundaries, and a started query always takes its four beats.
     - ``arbitration``
   * - R7 One table per 26 cycles in one bank
     - Two lists in a row for bank 0 wait for the first table's last beat at the port before the second starts.
     - moderate
     - A bank takes its next command in the cycle of its last read, every beat carries its port, and the select
       follows it.
     - ``onebank``
   * - R8 Stall path across the die
     - From the ``tbl3`` stall flop to the farthest clock gate in ``u_bank0`` is about 660 um in one cycle.
     - moderate
     - The second stall register beside each bank (R1).
     - placed timing of the top, signoff timing in func at SS
   * - R9 Clock gates block the reset
     - ``rst_n`` falls while ``tbl2_ready`` is low mid-table.
       The frozen stations keep their valid flags and stale beats leave after the reset.
     - moderate
     - Every clock-gate enable is ORed with the unit reset.
     - ``reset_core``
   * - R10 Coarse distance overflow
     - A norm of 0x7FFFFFFF with ``q·c`` = -1 wraps negative and ranks nearest.
     - moderate
     - ``d`` formed in 34 bits and saturated to 32.
       Only the upper clamp can be reached.
     - ``saturation``
   * - R11 Ports open while the reset spreads
     - The ports accept beats for some cycles after ``rst_n`` falls, before the units behind them are in reset.
     - moderate
     - Reset distribution of equal depth, and every port handshake qualified by the local reset.
     - ``reset_core``, ``reset_both``
   * - R12 Gated registers untimed in the flow
     - With ``test_mode`` held high OpenSTA passes no edge through the ICGs, so the flow neither times nor repairs
       the gated registers.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free (bounded only by half the shift period), and
       only the sign-off modes hold them.
     - signoff timing in func and shift
   * - R13 Top cell estimate below its registers
     - The top's port stages, stations, write bus and queue alone leave too few of the 14,000 planned cells for
       its selects, repeaters and hold buffers.
     - moderate
     - Top planned near 20,000 cells, sizes corrected at first synthesis without padding or cutting function.
     - first synthesis of the top (specification, "Planned sizes")
   * - R14 Insertion delay against the port budgets
     - A balanced tree puts 300 to 425 ps on the ``tbl`` registers, and the ``tbl`` and ``lf`` registers lie
       500 um apart.
     - moderate
     - Port delays count from the mean arrival at the port registers, the tree balances those registers to each
       other, and hold is checked at FF.
     - signoff port skew, hold at FF
   * - S1 Empty port stalls its bank
     - Port 0 is empty with ``tbl0_ready`` low, and its scan engine waits for valid.
       The registered ready freezes the bank before the first beat reaches the port, and nothing moves again.
     - serious
     - The stall registers port valid and not ready, so an empty port does not stall.
     - ``emptyport``
   * - S2 Beat sent twice after a stall
     - A term write falls in the last stall cycle and the bank freezes one cycle longer while the station runs.
       The station loads the same beat twice and the port delivers 17 beats.
     - serious
     - The bank drives ``out_valid`` low in its extra freeze cycle, so the station loads a gap.
       The port select takes a beat only from a station that advances.
     - ``termstall``
   * - S3 Scan hops untimed in shift sign-off
     - Shift sign-off held ``test_mode`` high and every gated register lost its clock there, while ``scan_en`` low
       disables the same hops in func.
       A hop with too much skew is checked in neither mode.
     - serious
     - Shift sign-off holds ``scan_en`` high only and leaves ``test_mode`` unset, so every gated register keeps a
       clock.
     - signoff timing in func and shift
   * - S4 Asynchronous reset beyond the synchronizer
     - ``rst_n`` falls just before an edge and the distributed reset changes inside the setup window of
       synchronous flops, clock-gate enables and port handshakes, with no timing check on that path.
     - serious
     - Asynchronous assertion only inside the reset synchronizer, distribution through plain flops of equal depth,
       and both counted in the minimum reset length.
     - ``reset_core``, ``reset_both``, signoff timing and clock-domain crossings in func
   * - S5 Two arbitration rules
     - One section blocked query beats while an index beat waits, which deadlocks when ``idx_valid`` rises after
       query beat 0.
     - moderate
     - The rule at the probe is the only one, and a started query always takes its four beats.
     - ``arbitration``
   * - C1 AHB transfer during the slave's reset release
     - On a bus with several slaves, ``hresetn`` rises and the master writes ``CTRL`` in its first address phase.
       The slave is still held by its reset synchronizer, the phase completes on the default slave's
       ``HREADY``, and the data phase ends OKAY with the write lost.
     - serious
     - The slave captures an address phase on every ``hclk`` edge, also while its synchronizer holds it, and
       serves a captured phase in its first cycle out of reset with wait states until then.
     - ``reset_fabric`` with a default slave on the bus
   * - C2 Core access just before a core reset
     - The core takes a read one ``clk`` cycle before its units enter reset.
       ``ack`` is high for one cycle, the fabric misses it, sees the core in reset and ends the access with
       ERROR, although the interface promised OKAY.
     - moderate
     - The interface states that an access taken in the last two ``clk`` cycles before the units enter reset ends
       with OKAY or ERROR, and that a write taken then is undone by the reset.
     - ``reset_core``, which accepts either response in those two cycles
   * - C3 Unused ring entry behind the output register
     - With an output register at each table port, the stall loop still brings at most three beats, so the third
       ring entry is never written (2,244 flops over four ports).
     - minor
     - Output register and a ring of two entries, with an assertion that no beat arrives at a full ring.
     - ``backpressure``, ``termstall`` and the ring assertion
   * - C4 ``tblN_last`` unknown after reset
     - A registered last flag without reset is unknown from reset to the first table, and the four-state check
       reads it as a control output.
     - minor
     - The valid and last flops of the output register are reset, and ``tblN_last`` is low whenever
       ``tblN_valid`` is low.
     - four-state check of ``ivf_engine``
   * - C5 Write-cycle rules after the bank write register
     - A write at the bank pins in the cycle before a stall now reaches the macros in the first frozen cycle, and
       one in the last stall cycle reaches them after the stall, so the rules tied to the write cycle move by one
       cycle and ``termstall`` no longer writes at the macros in the first frozen cycle.
     - minor
     - The specification states the slot, skip and extra-freeze rules by the cycle in which the write reaches the
       macros, and ``termstall`` also puts a write at the pins in the cycle before a stall.
     - ``termstall`` with its count of write positions
   * - C6 Copy 2 into the port selects
     - Copy 2 of bank 0 in the band also decides each port stage's ring write in the same cycle, a path of 300 to
       550 um into clock-gate enables in the east strip, which copy 2 was meant to cut.
     - minor
     - A second copy 2 of each bank in the east strip, registered from the same copy 1 registers and a registered
       copy of the bank's in-flight mask, with an assertion that both copies are equal.
     - ``backpressure`` and the copy assertion; signoff setup at SS
