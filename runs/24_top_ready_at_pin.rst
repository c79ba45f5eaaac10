Top: the table readies' gate enables at their pins, late flops, the west strip's supply (run T26)
===============================================================================================

Run T26 is the top built by ``make`` at twelve threads against the views of runs B7 and P9, at the RTL of run T25
(commit ``53635ea``; the commits after it up to ``79ae47f`` change no RTL), with the flow changes below. Figures
marked "flow" are the flow's own reports (placement estimates at the tree stage, global-route estimates at global
route, extracted parasitics from the detailed route on); the others are signoff's.

The cause, read from run T25's paths
------------------------------------

Run T25's global route left the table readies as the only class under -60 ps. Its worst path, ``tbl0_ready`` into
``gen_port[0].u_port_stage.gen_slice[1].u_output_gate.u_icg_clone3/ENA`` (-100.0 ps, flow), spent 292 ps between the
pin and the gate enable: the pin's buffer stood at the pin (518.9, 365.2 um), but the port stage's select logic
stood at the band's north-east corner (452, 255 um), 110 um south and 68 um west of the pin, and the enable came
back north to the gate copies beside the pin (503 to 518 um, 335 to 368 um) through six repair buffers. The ready
has half the period after its pin, and each gate copy is clocked ahead of its registers. Synthesis had written the
enable ``(tbl_ready & output_offer) | output_wait`` as ``(tbl_ready | load_wait) & output_offer``, and the OR is
shared with the valid and last flops in the band, so the ready had to reach the band and come back.

What run T26 changed
--------------------

- **Gate enables at the pin** (``flow/ivf_engine/ready_cells.tcl``, tree stage, after the port cells): the cells
  that each ready reaches through logic alone (its cone, 25 to 29 cells a port) lose their repair buffers (40 in
  all), and each port's nine output gates take their enable from an AO21 of their own at the pin, fed by the pin's
  buffer and the two terms that synthesis keeps as nets (``output_offer``, ``output_wait``). The shared logic keeps
  its other loads; the four AND gates left with no load go. The function is the RTL's; signoff's equivalence check
  compares the final netlist with the RTL.
- **Hold repair off the ready cones** (tree stage): the stage's capped hold repair had put ten hold buffers into
  ``tbl1_ready``'s cone in run T25; the cones' nets (147) are now kept from it, and the hold at their flops and
  gates is the ECO's, at each load pin with its setup checked.
- **Late flops in the ECO** (``move_late_flops`` in ``flow/ivf_engine/eco_steps.tcl``): a flop whose D misses setup
  while its outputs keep twice the miss plus 20 ps moves 60% of the way toward the logic that drives its D, by
  25 um at most, with the buffers on that wire spread along the way.
- **The west strip's supply** (global-route stage): only the M6 strap pieces within 2 um (in height) of one of
  the probe's 540 west pins are removed (84 pieces and vias, against 246), since those pins stand in one band of
  69 um; the strip's rails kept their supply only through its M5 straps in run T21, where the ECO's hold buffers
  beside the probe dropped 3.35%.
- **ICGx5 for large clusters** (gate copies): a cluster of more than 16 registers gets an ICGx5 (145 of 705
  copies); an ICGx4 with 24 registers over 19 by 21 um read 67.1 ps at TT in run T21 against 60 ps.
- **The ECO's electrical repair** works to 30% under the slew and capacitance limits, since the route that follows
  is done afresh (59 pins over the slew limit after run T21's ECO).

Two wider moves were tried on the tree stage and left out (figures of the flow, placement estimates):

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS / TNS, tree stage
     - registers' clock mean at SS
     - what it showed
   * - run T25 (no move)
     - -81.2 / -9,403 ps
     - 1,057.7 ps
     - the readies into the gate enables
   * - the cone, the terms three levels behind it and the port stage's control flops (ring count and pointer,
       write select, valid, last, stall, completion) at the pin, each read select copy at its slice's output
       register
     - -103.8 / -7,118 ps
     - 1,195.7 ps
     - the flops moved to the strip's far ends made new clusters on the free clock, whose last 1% of sinks came at
       1,303.3 ps against 1,156.8 ps before the balance, so every register's clock came 138 ps later; the
       completion flop at port 0's pin missed the counters by 103.8 ps, and the station freeze copies' 15 levels
       of logic ran over 250 um into the read selects (-95.0 ps)
   * - the cone cells that lead to the gate enables alone at the pin
     - not timed
     - not timed
     - one AND gate a port moved, behind the OR that stays in the band
   * - run T26 (an enable of its own at each pin)
     - -36.2 / -50.1 ps
     - 1,057.2 ps
     - the gate enables met (worst +13.1 ps after the stage's repair, 0 negative)

Run T26 by stage
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run T21
     - run T26
   * - setup WNS / TNS, tree stage (flow)
     - -81.4 / -5,695 ps
     - -36.2 / -50.1 ps
   * - setup WNS / TNS, global route (flow)
     - -78.5 / -9,419 ps
     - -56.3 / -340.9 ps (35 endpoints; port 3's completion flop, 200 um from its ready's last gate, with +203 ps on
       its output)
   * - global-route overflow
     - 0
     - 0
   * - detailed-route markers
     - 0 after five passes (3,604 s)
     - 0 (3,191 s, 21.9 GB)
   * - setup WNS / TNS at SS, routed (flow, extracted)
     - -85.3 / -8,002 ps
     - -46.1 / -158.4 ps
   * - hold at SS / FF, routed (flow, extracted)
     - -44.2 / -48.7 ps
     - -86.1 / -82.5 ps (TNS at FF -5,232 ps)

The tree stage's hold repair again reached its cap (4,912 buffers, ``RSZ-0060``), as in runs T21 and T25.

The ECO
~~~~~~~

The ECO stage ran twice on run T26's routed database. Its first run kept only the nets of paths under 10 ps of setup
slack from the stock hold repair (54 nets), and the repair put four buffers (270 ps) on ``tbl1_ready``'s cone,
whose paths had more slack than that: the worst setup went from -46.1 to -144.9 ps (TNS -8,426 ps) with the ready
into port 1's write select. The stage now keeps the ready cones' nets (153) from that repair as well, as the tree
stage does, and leaves the hold at their flops and gates to its own loop at each load pin, with the setup
checked. The second run, which the layout keeps (3,852 s, 23.5 GB; the detailed route ended with 0 markers after
eight passes):

- late flops: two moved, port 3's completion flop (-46.1 ps, +172.2 ps on its output) and one of its read select
  copies, 25 um each;
- electrical repair at 30% margin: 597 misses, 615 buffers;
- stock hold repair: 969 endpoints, 1,531 buffers, ending with ``RSZ-0064``; the stage's loop: 194 buffers, 33
  endpoints left under the 10 ps margin, 16 of them below zero, each with a setup that one more buffer would
  break (port 2's read select copies, port 1's last flag and ``u_probe/idx_valid``);
- 4,154 nets changed.

.. list-table::
   :header-rows: 1

   * - corner (flow, extracted)
     - setup WNS / TNS before
     - setup WNS / TNS after
     - hold before
     - hold after
   * - SS
     - -46.1 / -158.4 ps
     - -58.4 / -627.2 ps
     - -86.1 ps
     - -20.8 ps (TNS -39.6 ps)
   * - FF
     - +95.1 ps
     - +154.4 ps
     - -82.5 ps (TNS -5,232 ps)
     - -19.1 ps (TNS -112.1 ps)

After the ECO (flow, extracted), 40 endpoints miss setup at SS, by class: ``u_bank1/scan_out`` to the scan output
ports (-58.4 ps, 2), ``tbl1_ready`` into port 1's read select copies (-51.6 ps, 26), ``tbl2_ready`` into port 2's
(-20.2 ps, 2), the queue head's ``head_slot`` into a gate enable (-11.0 ps, 7), ``qry_valid`` into the probe
(-10.3 ps), and two more under 3 ps. 21 endpoints miss hold: ``tbl2_ready`` into port 2's read select copies
(-20.8 ps, 12), ``idx_valid`` into the probe (-11.6 ps), three scan hops in the stream stations (-9.3 ps), port 2's
gate enables (-4.3 ps, 4) and port 1's last flag (-1.6 ps). The read select copies of ports 1 and 2 are held
between the two: a ready may arrive at any time from the registers' mean to half the period after it, and for
these copies the ECO's loop found no buffer that mends the hold at FF without breaking the setup at SS; the 5%
derates on some 1,060 ps of clock insertion at SS (630 ps at FF) narrow that window on every port path. Why port
1's copies miss setup by 51.6 ps after the ECO when the global route read the readies into the read selects at
-15.9 ps at worst has not been traced.

Signoff
~~~~~~~

``signoff run signoff/ivf_engine.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir
-j 8`` on run T26 against runs B7 and P9 (in run T26's checkout, beside the project's own checks). The full run (2 h on
run T21) was not run for lack of machine time; DRC, LVS, routing, the function and logic checks and the record were not
run on T26. By class, against run T21's full signoff:

.. list-table::
   :header-rows: 1

   * - class
     - run T21
     - run T26
   * - setup at SS
     - -119.0 ps over 406 endpoints, TNS -13.35 ns
     - -53.9 ps over 43, TNS -601.6 ps; ``tbl1_ready`` into port 1's read select copies
   * - output setup at SS
     - -11.6 ps, one scan output
     - -56.1 ps, two scan outputs (``u_bank1/scan_out[3]`` to ``scan_out[11]``)
   * - hold
     - met at SS; -3.4 ps at TT, -10.4 ps at FF over 7 (``idx_valid``)
     - -23.0 ps at SS over 2, -21.3 ps at TT over 8, -20.3 ps at FF over 22 (TNS -132.9 ps); ``tbl2_ready`` into
       port 2's read select copies
   * - signal slew
     - 417.3 ps at 59 pins at SS
     - 498.5 ps at 12 pins at SS, 7 at TT, 5 at FF (``wire32424/A``)
   * - clock slew at TT and port skew
     - 67.1 ps at 72 pins; port skew met
     - clock slew at TT met; port skew 61.6 ps at SS over 51 of 2,412 port registers (port 3's output
       registers, ``gen_port[3].u_port_stage.output_n[353]``), 56.1 ps at TT, 53.7 ps at FF
   * - IR drop
     - 3.35% on VDD and VSS
     - 1.64% on VDD (11.5 mV at x = 2.5 um, y = 236.3 um, the west strip), 1.02% on VSS
   * - corners, parasitics, power
     - passed
     - passed
   * - DRC, LVS, routing
     - clean
     - not run (0 markers after the ECO's route)

The project's own checks on T26: floorplan, scan chains, SLVT share (0.6%), four-state, the scan-shift simulation
and the shift-mode scan-input check at SS pass; the shift check at FF fails at -9.3 ps (3 scan hops in the stream
stations). Flat timing against B7 and P9: setup -55.9 ps at SS (76 endpoints), hold -18.6 ps at FF (11) and
-20.1 ps at SS (3), and 1,582 of 9,062 register pairs over the port-skew window (worst 183.5 ps,
``gen_band[0].u_stall_copy.stall`` to ``u_bank0``'s read gate; T21: 1,918 of 8,756, 224.9 ps).

Partitions at this commit
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` on runs B7 and P9 in run T26's checkout (``-j 2``, beside the top's detailed route):
SIGNOFF PASS ivf_bank (28 passed) and SIGNOFF PASS ivf_probe (28 passed), each not applicable: lock, frozen,
antenna, rebuilt, levels, faults. Their inputs have not changed since commit ``73881cd``.

``make signoff`` from an empty build folder
-------------------------------------------

Not run. The ``signoff`` target now builds the two partitions side by side (before, one after the other, about
65 minutes each) and runs their signoff, own checks and the latency bench beside the top's build
(``scripts/run_signoff.sh partitions``); the top's signoff, own checks, flat timing and hand-off views follow
once the top is built (``scripts/run_signoff.sh top``). From the stage times of runs B7, P9, T21 and T26 that is
about 67 minutes for the partitions, 2 h 40 min for the top (tree 8, global route 6, detailed route 53, ECO about
62, final 3 minutes, with synthesis to placement about 12), 2 h 2 min for the top's signoff and some 20 minutes
for the top's own checks and views: about 6 h in all.
