Probe: runs P11 to P11d, the valid budgets with a balanced tree
================================================================

Runs P11 to P11d build the probe with the valid pins' own budgets of run P10 (runs/27_probe_valid_budgets.rst)
and fix the two misses that P10 left: port skew at one register and a term-unit setup path. Each was built by
``make LEVEL=ivf_probe gds abstract image`` at four threads from P10's synthesized netlist, P11 from the placement
on and the others from the global route on (P11 and P11b share the tree stage). The probe's signoff ran on P11b and
P11d (``signoff run signoff/ivf_probe.toml --record``, 22 minutes at three jobs), each with the probe's own checks
after it. Run P11d, at commit ``4181596``, is SIGNOFF PASS.

Tree stage
----------

P10's balance held each intake gate copy to within 15 ps of the mean clock arrival of all registers and repeated
three times. The copies' registers are a third of the probe's registers and come a whole gate after the others, so
every round's delay buffers raised the mean they were held to (port registers' mean at SS 301.4 ps in P9, 322.0 ps
in P10), and a plain scan-chain tail (``u_dot.norm[18]``, a port register because it drives ``scan_out[3]``) fell
54.4 ps ahead of it.

The tree stage of P11 (``flow/ivf_probe/balance.tcl``) now works in two steps:

- The copies are held to the mean of the registers that no copy drives, taken once before any buffer goes in.
  This gave 87 delay buffers (P10: 102), with the copies' registers from -14.7 to +46.4 ps of that mean at the
  tree stage.
- Port registers (registers that a data input reaches or that reach an output, 2,954 of them, the same count as
  signoff's) more than 22 ps ahead of the port registers' mean get a delay buffer, shared by all such registers of
  one leaf (a BUFx4 for three or more). A register whose own outgoing paths have less than 40 ps of setup is left.
  524 registers went behind 47 buffers, most of them the write data to the banks and the result tags and slots.

In our own session on P11's extracted parasitics (mid arrivals at SS, as signoff measures them) the port registers
spread from -24.3 to +29.4 ps around their mean of 324.7 ps, against the 45.5 ps window.

The gate copies, the balance and the hold keep moved into the probe's own tree and global-route stages
(``flow/ivf_probe/cts.tcl`` and ``global_route.tcl``), so that the shared stages, and the bank's stamps, stay as
they were.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route (setup / hold)
     - routed (flow's final report, setup / hold)
     - result
   * - P11
     - the tree stage above
     - +10.9 / +15.0 ps
     - -4.5 / -0.7 ps
     - ``u_terms.read_index[4]`` to ``u_terms.g_lane[1].u_multiply.a[0]`` at SS, ``rank_list[79]`` to
       ``u_result.held_list[79]`` at FF; signoff not run
   * - P11b
     - global route repairs with 25 ps of setup margin (10 before) and 20 ps of hold margin (15 before)
     - +25.3 / +12.7 ps
     - -9.8 / +11.0 ps
     - signoff fails setup alone, on the same term-unit path
   * - P11c
     - P11b with nets of over 48 loads split by the electrical repair, the valid pins' enable cones kept from it
     - stopped
     - not run
     - the split put the worst setup at -194.7 ps (a centroid SRAM's write data), and the setup repair stopped with
       ``ODB-0372`` on a kept enable net; reverted
   * - P11d
     - P11b with every BUFx2 that drives over 15 fF on a path under 60 ps of setup sized up to a BUFx4 (2 cells,
       ``place5346`` and ``place4384`` of the term-unit path)
     - +25.3 / +12.7 ps
     - +10.9 / +10.8 ps
     - SIGNOFF PASS

The term-unit path is the same in P10, P11 and P11b. ``u_terms.read_index[4]`` fans out to the multipliers of
every lane through three placement buffers (63, 81 and 33 loads, the last a BUFx2 at 24.5 fF) and reaches the
operand flop through another BUFx2 into 17.6 fF of wire. The global route put that path over the 25 ps margin of
P11b's repair, so the repair never touched it, and the routed wires made it 35 ps slower::

    63   55.9   40.0   47.9  488.4 v place5354/Y (BUFx10_ASAP7_75t_L)
               228.0   74.4  562.8 v place5347/A (BUFx10_ASAP7_75t_L)
    81   60.4   79.3   77.0  639.8 v place5347/Y (BUFx10_ASAP7_75t_L)
    33   24.3  118.7   93.7  775.3 v place5346/Y (BUFx2_ASAP7_75t_L)
     1   17.6  118.1   65.1 1145.1 ^ place4384/Y (BUFx2_ASAP7_75t_L)
                                   -9.8   slack (VIOLATED)

Signoff on P11b and P11d
------------------------

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 720 s
           fail setup/func/SS: -0.00984 ns (at least 0), u_terms.read_index[4]$_DFF_P_/QN to u_terms.g_lane[1].u_multiply.a[0]$_DFF_P_/D; 1 of 13346 endpoints miss, by 0.00984 ns in all
   PASS  clocks       10 of 10 items passed, 1061 s
   SIGNOFF FAIL ivf_probe (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

P11d::

   SIGNOFF PASS ivf_probe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - P9 (R1)
     - P10
     - P11b
     - P11d
   * - ``qry_valid`` setup at SS
     - +13.1 ps (budget 46%)
     - +12.9 ps (51%)
     - +23.4 ps (51%)
     - +22.6 ps (51%)
   * - ``idx_valid`` setup at SS
     - +31.0 ps (51%)
     - +6.8 ps (56%)
     - +25.6 ps (56%)
     - +26.0 ps (56%)
   * - setup at SS, worst
     - +13.1 ps
     - -0.7 ps
     - -9.8 ps (the term-unit path)
     - +10.9 ps
   * - hold at FF, worst
     - +9.0 ps
     - +10.2 ps
     - +11.1 ps
     - +10.8 ps
   * - port skew at SS (limit 45.5 ps)
     - 31.5 ps
     - 54.4 ps
     - 32.1 ps
     - 33.0 ps
   * - registers' mean clock at SS, clock skew
     - 301.4 ps, 75.7 ps
     - 322.0 ps, 94.8 ps
     - 322.5 ps, 86.6 ps
     - 322.6 ps, 87.4 ps
   * - clock slew at TT (limit 60 ps)
     - 31.0 ps
     - 58.0 ps
     - 51.1 ps
     - 55.1 ps
   * - cell area, utilization (floorplan check), power
     - 5,388 um2, 55.1%, 47.05 mW
     - 5,465 um2, 55.5%, 48.11 mW
     - 5,564 um2, 55.9%, 48.13 mW
     - 5,564 um2, 55.9%, 48.13 mW
   * - IR drop, DRC, LVS
     - 0.46%, clean, clean
     - 0.46%, clean, clean
     - 0.48%, clean, clean
     - 0.48%, clean, clean

The record check of P11d wrote its figures to ``runs/signoff.csv`` (``--record``). The 276 more excepted endpoints
than P9 are the scan-enable and test-mode pins of the 138 gate copies, under the SDC's maximum delay and hold false
path from ``scan_en`` and ``test_mode``.

The probe's own checks on P11b and on P11d (floorplan at 55.9%, scan chains, SLVT share, four-state, scan shift,
shift-mode scan inputs at SS and FF) and the latency bench on each netlist with B7's pass, 8 of 8 each.

The clock insertion that the engine reads from the probe's views rose with the copies: 287.3 ps at SS and 172.9 ps
at FF in P11d, against 265.9 ps and 160.8 ps in P9. The engine's tree stage balances the probe's clock pin to
it (run T28, runs/30_top_run_t28.rst).
