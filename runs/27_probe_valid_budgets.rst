Probe: the valid pins' budgets and the intake's gate copies (trials P10a to P10f, run P10)
=========================================================================================

Release run R1 left three misses at the probe's valid pins, all at the engine's level, while the probe's own
signoff passed:

.. list-table::
   :header-rows: 1

   * - pin, check
     - probe (P9, signoff)
     - engine (T26 in R1, signoff)
     - flat timing (R1)
   * - ``qry_valid``, setup at SS
     - +13.1 ps
     - -12.5 ps
     - -21.0 ps
   * - ``idx_valid``, setup at SS
     - +31.0 ps
     - -0.5 ps
     - -11.7 ps
   * - ``idx_valid``, hold at FF
     - +17.0 ps
     - -12.7 ps
     - -18.6 ps (into ``u_intake.idx_ready_q``)

Cause
-----

The engine times ``qry_*`` and ``idx_*`` from its reference register, about 1 ns down its tree at SS, and reaches
the probe's clock pin through the same tree. Little of that tree is common to the two, so the engine's 5% derates
add some 25 to 43 ps at setup and 30 to 36 ps at hold that the probe's own timing never sees. The probe's data
pins have over 150 ps of inside margin, but the valid pins end a few gates inside on the intake's clock-gate
enables and ready flops.

The probe's own worst paths were exactly those enables (P9's ``setup.rpt`` at SS)::

    0.3261 ^ buffer_data[1878]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)       reference register
    0.7443 ^ input external delay
    0.8331 ^ input537/Y (BUFx12f_ASAP7_75t_SL)
    0.9241 ^ _52481_/Y (AND4x1_ASAP7_75t_SL)
    0.9288 ^ _52543_/ENA (ICGx1_ASAP7_75t_R)
    1.0492 ^ _52543_/CLK (ICGx1_ASAP7_75t_R)
   -0.0774    0.9419   library setup time
              0.0131   slack (MET)

Each of the nine intake gates clocks 256 query or index registers through a tree of its own, so the builder puts
the gate 186 ps ahead of the reference register, and its enable has to arrive that much earlier.

Budgets
-------

``qry_valid`` and ``idx_valid`` now have their own input delays: 51% and 56% of the period (5% over their groups'
46% and 51%), in the SDC and in the signoff configuration, and a minimum of -36.4 ps (4% of the period) in place of
zero. The data pins keep their budgets. The derivation is in the port budgets note (Probe). If the probe meets the new
budgets with no slack to spare, flat timing keeps +11.4 ps at ``qry_valid``, but only +2.8 ps at ``idx_valid``
setup and +0.8 ps at its hold. We tried 57% and -5% on ``idx_valid`` (P10c below) and went back.

Trials
------

Each trial ran the tree stage and the global route alone, at four threads, on run P9's placed database with the
new SDC. The figures are the stages' own reports, and the valid pins' paths come from our own sessions on the
global route's database (``estimate_parasitics -global_routing``).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route, setup at SS
     - hold at FF
     - what it showed
   * - P10a
     - new budgets only
     - not run (tree stage: ``_52536_/ENA`` -4.0 ps, ``_52537_/ENA`` +4.8 ps)
     - +16.7 ps at ``index_beat``
     - the tree stage's setup repair nearly absorbs 45 ps, with nothing left for the route
   * - P10b
     - copies of the nine intake gates beside their registers (138 copies, ICGx4 and ICGx5), each driving its
       registers with no tree below it
     - +9.1 ps (``_52541__clone3/ENA``); ``idx_valid`` +15.9 ps
     - +13.7 ps
     - the enables gain about 100 ps, but the builder left three copies up to 47.6 ps ahead of the registers'
       mean, outside the 45.5 ps port-skew window of their query registers (our estimate)
   * - P10c
     - P10b with 57% and -5% on ``idx_valid``
     - -21.8 ps (``busy``), TNS -99.4 ps
     - +15.0 ps
     - the hold buffers that the wider window needs lie on the same short paths
   * - P10d
     - P10b with a delay buffer in front of each copy more than 25 ps ahead of the mean (8 buffers)
     - +3.3 ps (``_52536__clone6/ENA``)
     - +14.8 ps
     - port skew 33.3 ps (estimate), but the hold repair put a BUFx2 on ``idx_valid``'s shared net, 30 ps in front
       of the index enables
   * - P10e
     - P10d with a 15 ps lead limit and the nets from the valid pins to the enables kept from the hold repair
     - not run (tree stage +2.8 ps)
     - -30.0 ps (tree stage)
     - ``query_beat`` sits on the decoded ``qry_valid`` net itself, which the repair could then not touch
   * - P10f
     - P10e, with each load outside the enable cones that misses hold on a kept net given a BUFx2 of its own at
       its pin (14 at the tree stage, 1 at global route)
     - +9.9 ps (``u_intake.qry_ready_q`` from ``idx_valid``); enables +13.3 ps and +20.0 ps
     - +15.0 ps
     - kept for the build

The fix is therefore in the tree stage only (``flow/ivf_probe/gate_clones.tcl``, ``balance.tcl`` and
``hold_keep.tcl``, called from the shared tree and global-route scripts when a level has them). No RTL changed.

Run P10
-------

Run P10 built the probe by ``make LEVEL=ivf_probe gds abstract image`` at commit ``30b43f8`` from synthesis, at four
threads (the synthesized netlist is P9's, byte for byte; the placement differs, since the SDC changed). The first
detailed route was stopped by the out-of-memory killer after 1,390 s at 15.8 GB, beside other jobs on the
machine; make went on from the global route's database, and the route took 2,682 s (15.6 GB). The tree stage made
138 gate copies, 102 delay buffers in front of early copies and 16 load-pin buffers, and kept 56 nets from the
hold repair.

Signoff (``signoff run signoff/ivf_probe.toml``) first failed hold in ``shift`` at 165 endpoints, -334 ps at FF from
``qry_valid`` to ``_52543__clone11/ENA``: the minimum delay was written as a share of the period, so it became
-400 ps at the 10 ns shift clock. It is now a fixed -36.4 ps (commit ``eccf643``), which reads the same 36.36 ps in
``func``, where the layout was built. The second run::

    FAIL  slack        35 of 36 items passed, 536 s
            fail setup/func/SS: -0.000677 ns (at least 0), u_terms.read_index[4]$_DFF_P_/QN to u_terms.g_lane[0].u_multiply.a[0]$_DFF_P_/D; 1 of 13346 endpoints miss
    FAIL  clocks       9 of 10 items passed, 793 s
            fail port_skew/func/SS/clk: 0.054423 ns (at most 0.04545), u_dot.norm[18]$_DFF_P_/CLK at 0.2676, mean 0.322; 1 of 2954 port registers over
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 342, recorded as 66 (within 0.02)
            fail power_mw: 48.112, recorded as 47.05 (within 0.941)
    SIGNOFF FAIL ivf_probe (not signed off): 25 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed, DRC, LVS, routing, IR, equivalence, gate-level simulation and mutants included.

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - P9 (R1)
     - P10
   * - ``qry_valid`` budget, setup at SS into the intake's enables
     - 46%, +13.1 ps
     - 51%, +12.9 ps
   * - ``idx_valid`` budget, setup at SS into the index gate's enables
     - 51%, +31.0 ps
     - 56%, +6.8 ps
   * - ``idx_valid`` hold into ``u_intake.idx_ready_q``, FF and SS
     - minimum 0: +17.0 and +41.5 ps
     - minimum -36.4 ps: +41.7 and +103.0 ps
   * - setup at SS, worst
     - +13.1 ps
     - -0.7 ps (one ``u_terms`` flop)
   * - hold at FF, worst
     - +9.0 ps
     - +10.2 ps
   * - port skew at SS (limit 45.5 ps)
     - 31.5 ps
     - 54.4 ps (one of 2,954 port registers)
   * - registers' mean clock at SS, clock skew
     - 301.4 ps, 75.7 ps
     - 322.0 ps, 94.8 ps
   * - clock slew at TT (limit 60 ps)
     - 31.0 ps
     - 58.0 ps
   * - cell area, utilization, power
     - 5,388 um2, 55.1%, 47.05 mW
     - 5,465 um2, 55.5%, 48.11 mW
   * - IR drop, DRC, LVS
     - 0.46%, clean, clean
     - 0.46%, clean, clean
   * - signoff
     - SIGNOFF PASS
     - SIGNOFF FAIL (record; slack and clocks open under their pending rows)

The valid pins closed. The two new misses come with the new tree:

- The setup miss is a term-unit path, ``u_terms.read_index[4]`` through its fan-out tree (63, 81 and 33 loads, the
  last a BUFx2 with a 118 ps slew) to the multiplier operands. It read +4.0 ps or better at global route; the
  probe has no ECO stage to repair it after the route.
- The port-skew miss is ``u_dot.norm[18]``, a plain register 3.3 ps earlier than in P9, against a mean that rose by
  20.6 ps. The delay buffers in front of early copies compare each copy with the registers' mean, which they raise
  themselves, so three rounds made 102 buffers where the trial on P9's placement made 33.
- A trial on P10's placed database (P10g, tree stage and global route) held the copies to the first round's mean
  with a 25 ps lead limit: 58 delay buffers, global route +7.1 ps and hold +14.7 ps, but ``u_dot.norm[18]``'s lead
  on the mean moved by only 2.7 ps in our own estimate (36.3 to 33.6 ps, mid-arrivals on global-route
  parasitics), so that register needs its own branch moved, or the mean its copies' share.
- The record check compares with R1's figures in ``runs/signoff.csv``. The 276 more excepted endpoints are twice
  the 138 gate copies (not traced further), and of the 1.06 mW more power, 0.98 mW is clock power (2.50 to
  3.47 mW), the copies and their delay buffers. The file was not rewritten.

With the two misses listed in ``signoff/pending``, a third run read::

    SIGNOFF FAIL ivf_probe (not signed off): 25 passed; failed: record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The probe's own checks as ``make signoff`` runs them (floorplan at 55.5%, scan chains, SLVT share 0.1%, four-state,
scan shift, shift-mode scan inputs at SS and FF) and the latency bench on P10's netlist with B7's (9 cycles on
every bank and port, spread 0) all pass, 8 of 8.

Not run: flat timing and the engine's signoff with P10's views (the engine was not rebuilt), so the gain at the
engine's pins is the estimate in the port budgets note; the handoff views.
