Top: causes read from run T26, and the tree's target (trials T27a to T27d)
==========================================================================

Run T26's misses (runs/24_top_ready_at_pin.rst) were read on its databases with OpenROAD sessions of our own
(``report_checks`` on the routed database with the ECO's SPEF, placement estimates on the tree stage's database).
Nothing here was signed off. Figures marked "flow" are OpenROAD's on the parasitics named; trials T27a to T27d ran
the tree stage and the global route alone on run T26's placed database, at four threads (T27a) and two (T27b to
T27d), beside the release run, so their figures carry the noise of a thread count other than the build's twelve. The table below gives the stages' own reports; the path classes named after it come from our own sessions on the global-route databases (``estimate_parasitics -global_routing``), which read a few ps apart from the stage's report (T26: -52.1 against -56.3 ps).

The ECO's repairs had no wire model
-----------------------------------

The top's ECO reads the extracted SPEF and then repairs. Its log shows ``EST-0027 no estimated parasitics. Using
wire load models`` before the electrical and the hold repair: a net that a repair creates or changes has no
parasitics of its own, and the resizer times it without its wire.

- **Signal slew (12 pins) and the scan outputs.** Each of the 12 pins over the slew limit after the ECO is the input
  of a buffer driven across 110 to 180 um by a BUFx2 that the ECO's electrical repair added (``wire32424/A``,
  498.5 ps: ``place25487`` at 114 um drives it at the west edge; ``wire26569/A``: ``wire32613`` drives it 160 um
  away). Before the ECO, ``u_bank1/scan_out[3]`` reached ``scan_out[11]`` with +6.4 ps, a BUFx12f driving that
  wire; the repair put a BUFx2 in front of it and read +111.0 ps, and the routed ECO read -58.4 ps (flow; signoff's
  output setup -56.1 ps). The same repair on run T26's routed database with the resizer's source set to the
  placement estimate (``est::set_parasitics_src placement`` after the SPEF is read) put a BUFx16f there and read
  +10.7 ps. The nets that keep their routes keep their extracted parasitics.
- **Hold buffers at the read select copies.** The ECO's own hold loop inserts a buffer at an endpoint's load pin
  and keeps it while the endpoint's setup stays positive. On ``gen_port[1].u_port_stage.read_select[22]`` one
  BUFx2 read 48.0 ps at SS in that loop and 61.2 ps with the placement estimate of the 45 um wire in front of it
  (the copy stands at 485 um, the AO32 that drives it and eight other copies at 440 um). The loop added two
  buffers there (setup +4.8 ps as it read it); after the ECO's route the path read -51.6 ps with 112 ps between
  the AO32 and the flop (flow). The copies' window is narrow in any case: the ready's input delay launches from the
  budget's reference register, so its clock path and the copy's share no pessimism removal, and at FF the copy's
  clock comes 84 ps after the reference's (on a path of about 560 ps, 5% derates each way).

Commit ``04357bf`` sets the placement estimate as the resizer's source in the top's ECO. Not yet run through the
ECO's route.

Port 3's late output registers
------------------------------

Signoff's port skew failed at 51 of 2,412 port registers: all behind port 3's slice 5 output gates
(``u_icg``, ``u_icg_clone1``, ``u_icg_clone2``, 48 registers at 515 um, 80 to 87 um), 1,120 ps against at most
1,074 ps for every other output gate's registers (SS, late). Their branch leaves the root (330, 211 um) for the
west half (``clkbuf_1_0_1_clk`` at 200 um), comes back east through ``clkbuf_2_0``, ``clkbuf_3_1`` and five wire
buffers, and reaches ``clkbuf_leaf_80_clk`` at 516 um: the builder's topology, not its geometry.

The tree's target
-----------------

The balance stage (``flow/ivf_engine/balance.tcl``) raises every branch to the 99th percentile of the sinks'
arrivals. On run T26's tree stage with the balance's delay buffers taken out (placement estimate, SS), 97% of the
12,123 sinks arrive by 992.2 ps and 98% by 1,007.8 ps, but two groups come far later:

- port 3's slice 5 output gates, 48 registers at 1,155.7 to 1,156.5 ps (above);
- the south-west corner beside the clock pin (the AHB crossing, the counters, the read data, the reset tree,
  ``enable``, about 200 registers at 1,128 to 1,139.8 ps): the clock pin is at (104, 0 um), but their branch runs up
  the channel to the band, along it to the root and back down, about 1,000 um of tree wire.

They set the 99th percentile at 1,138.5 ps (1,156.8 ps in the stage's own figure), so every other branch was
raised by some 150 ps, and the registers' mean clock stood at 1,057 ps at SS. Each port path loses to the 5%
derates in proportion to that insertion.

A step of the balance (``LATE SUBTREES``, trial branch) hangs each subtree whose every sink arrives more than
20 ps after the 97th percentile on the tree node within 150 um of it that lands its sinks nearest the other sinks'
99th percentile (repeaters every 60 um, as the partition taps), with delay buffers in front for the rest.
Both groups are found: port 3's slice 5 hangs on ``clkbuf_1_1_1_clk`` (143 um, two repeaters), the south-west
corner on ``clkbuf_1_0_1_clk`` (76 um, one repeater).

.. list-table:: Tree stage and global route (flow), run T26 against the trials
   :header-rows: 1

   * - figure
     - run T26 (12 threads)
     - trial T27a (4 threads)
     - trial T27b (2 threads)
     - trial T27d (2 threads)
   * - balance target (99th percentile, SS)
     - 1,156.8 ps
     - 1,014.9 ps
     - 1,021.7 ps
     - 1,014.9 ps
   * - registers' mean clock, SS / FF
     - 1,057.2 / 633.1 ps
     - 923.4 / 554.3 ps
     - 933.5 / 559.6 ps
     - 922.7 / 554.0 ps
   * - partition pins' registers against the mean, SS
     - -20.2 to +27.3 ps
     - -8.1 to +10.8 ps
     - -18.2 to +4.9 ps
     - -7.4 to +7.3 ps
   * - setup WNS / TNS, tree stage
     - -36.2 / -50.1 ps
     - -10.1 / -10.1 ps
     - -22.1 / -22.1 ps
     - -11.5 / -18.3 ps
   * - hold, tree stage (after the capped repair)
     - -72.1 ps
     - -71.8 ps
     - -66.9 ps
     - -104.4 ps
   * - setup WNS / TNS, global route
     - -56.3 / -340.9 ps
     - -50.0 / -175.7 ps
     - -50.6 / -443.6 ps
     - -29.3 / -186.6 ps
   * - hold, global route
     - -111.0 ps
     - -69.7 ps
     - -65.6 ps
     - -100.1 ps
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0

- **T27a** landed both subtrees about 25 ps before the 97th percentile. Port 3's slice 5 registers came within
  8 ps of the registers' mean at global route (78 ps after it in T26), and the table readies' classes shrank (hold:
  ``tbl2_ready`` into port 2's read select copies -48.2 ps over 21 endpoints in T26, -5.5 ps over 17; our own
  sessions on the global-route databases). A new class led:
  ``gen_port[1].u_port_stage.table_done`` into ``u_counters.tables_q`` (-50.0 ps, three endpoints), a counter
  increment that crosses the die from port 1 to the south-west corner. T26's long branch had clocked the counters
  42 ps after the registers' mean at global route (17.5 ps in T27a), and the path passed there with +18.2 ps after
  routing; the corner's ``enable`` register, which starts paths into the band's gate enables, kept +28.3 ps.
- **T27b** landed the subtrees at the other sinks' 99th percentile; the balance's target rose with them (1,021.7 ps)
  and the counters kept -50.6 ps.
- **T27c** landed the corner 40 ps after that, and the target, still the 99th percentile of all sinks, followed it
  to 1,035.5 ps (the corner's 200 registers are more than 1% of the sinks); it was stopped after the tree stage.
- **T27d** (commit ``9acefb2``) leaves the hung subtrees out of the target and lands the one that holds no port
  stage register 40 ps after the goal. At global route the counters left the list (the corner 48 ps after the
  mean), and the worst classes are a scan input into port 3's output register chain (-33.7 ps, one endpoint),
  ``tbl3_ready`` into port 3's completion flop (-30.8 ps; -52.1 ps in T26), ``u_bank1``'s scan output (-18.2 ps) and
  the table readies into the read select copies (-12.0 ps and less). The hold misses before the ECO are the scan
  input into the corner's ``stall_count`` (-99.2 ps; -112.7 ps in T26) and the scan hops of the stream stations and
  the request queue (-35 to -50 ps), which the ECO's loop takes; 422 endpoints under zero (T26: 626), and
  ``tbl2_ready`` into port 2's read select copies -2.9 ps.

Run T27, the top built by ``make`` at twelve threads at commit ``f6c69d9`` (both changes) against the partitions of release run R1, stands at global route with exactly T27d's figures (-29.3 / -186.6 ps, hold -100.1 ps, no overflow). Not yet known: how its detailed route, its ECO and signoff read; its build continues from the global-route database.
