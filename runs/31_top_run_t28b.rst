Top: run T28b, T28's routed database with the ECO of its own trials, against P11d
=================================================================================

Run T28b is run T28's routed database (``5_2_route``, built by ``make`` at ``ee41fa1`` against B7 and P11's views,
runs/30_top_run_t28.rst) taken through the ECO stage of commit ``52338d6`` at twelve threads, then fill, netlist,
parasitics, GDS and picture, with B7's bank and P11d's probe (views, GDS, netlist and signoff report) in the build
folder. P11d has P11's abstract (the LEF files are equal byte for byte), so T28's placement and routes stand against
it. The stages were run by a script in the build folder, not by ``make``: the top's stamps name P11's views, and
``make`` would have built the top again from the tree stage. ``signoff run signoff/ivf_engine.toml --record`` then
ran in full at eight jobs, followed by the top's own checks and flat timing.

ECO trials on T28's database
----------------------------

Each trial ran the ECO script on T28's routed database, with T28's extracted parasitics, up to the legalizing of
the new and changed cells (four threads, about ten minutes each), and timed the edited nets on the placement
estimate. The slack of the list-fetch gate copies' enables (``_32214__clone3``, ``clone4``, ``clone8``), of port
3's completion flop and of the worst endpoint was printed after each step.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO
     - after legalizing: setup at SS (TNS), hold at FF / SS
     - what it showed
   * - 1
     - ``5255bb1`` (T28's next ECO)
     - -53.6 ps (-220.5 ps), +5.9 / +11.5 ps
     - The electrical repair, which works to 30% under the slew and load limits, put a wire repeater (BUFx16f)
       beside the driver of the list-fetch enable (``place19003``, 40 loads, 72 fF) ahead of the five farthest
       loads: ``clone8``'s enable went from -19.4 to -58.6 ps and ``clone4``'s from +2.2 to -39.5 ps, with its
       slew at 233.8 ps against 320 ps before the repair. Four list-fetch data registers on ``clone8``'s leaf
       stayed 50.6 ps before the port registers' mean: no leaf of their gate lay within 30 um.
   * - 2
     - nets on paths under the 10 ps setup margin, with a slew under 80% of the limit at every load, kept from
       the electrical repair (``keep_setup_nets``); gate copies of early port registers hung on a later clock
       net (``rehang_early_gates``)
     - -86.4 ps
     - The enables kept their slack, but the nets of port 3's completion flop, which ``move_late_flops`` moves
       25 um along its three repeaters, were kept too, and the flop stayed at -86.4 ps (trial 1: -6.3 ps after
       the second electrical repair). No free-clock net within 30 um of ``clone8`` gave the shift that its
       registers needed (20.7 to 80.6 ps).
   * - 3
     - nets of moved cells left to the repair; one or two BUFx2 in front of a gate copy's clock pin where no
       net serves
     - -12.8 ps (-321.9 ps), +5.9 / +11.5 ps
     - ``clone8``'s clock 34.8 ps later through one buffer (enable -14.4 to +18.6 ps), ``clone4`` on a free-clock
       net 4.9 um away (+7.2 to +44.3 ps); no port register over 45.5 ps from the mean on the estimate. The
       output gates' enables of ports 0 and 1 fell to -11.9 ps: their nets, now kept, had gained from the
       repair's sizing of their drivers in trial 1.
   * - 5
     - weak cells on paths under the setup margin sized up (``size_up_late_cells``, stages over 45 ps); trial 4,
       the same, was stopped for a unit error (the timer's total negative slack is in seconds)
     - -6.3 ps (-10.1 ps), +5.9 / +11.5 ps
     - 21 cells sized up: ``u_bank0``'s ``out_valid`` repeaters and gates into the band's target copies (-12.8 to
       +87.0 ps), the ready cone of port 0's output gates (-11.9 to +54.1 ps) and port 1's (-5.2 to +41.7 ps),
       ``u_bank3``'s ``read_done`` into ``u_slot_tracker.free_q[0]`` (-5.1 to +21.7 ps), the list-fetch enable
       (``clone6`` +7.4 to +85.9 ps). Left: port 3's completion flop (-6.3 ps) and ``room_q`` (-3.8 ps).

The ECO of T28b is trial 5's (commit ``52338d6``).

The ECO on the routed database
------------------------------

The ECO stage took 2,819 s at twelve threads (23.5 GB) and left 0 markers after its route; it made the same
decisions as trial 5 (the same 21 cells sized up, the same two gate copies moved):

- ``keep_setup_nets``: 99 nets kept from the first electrical repair (28 left to it, slew over 256 ps), 78 from
  the second, which followed 14 late flops moved by ``move_late_flops``.
- ``rehang_port_registers``: 12 port registers moved to a clock net nearer the mean, 12 left.
- ``rehang_early_gates``: ``_32214__clone4`` to a free-clock net 4.9 um away (its clock 796.6 to 837.2 ps),
  ``_32214__clone8`` behind one BUFx2 (791.5 to 826.3 ps).
- ``size_up_late_cells``: 21 cells; the stock hold repair and ``mend_hold`` (89 buffers) left no endpoint under the
  10 ps margin; 25 cells moved out of the partitions' outlines; 3,463 nets changed.

.. code-block:: text

   [INFO FLW-0113] before: ss setup -87.1 TNS -834.1 hold -104.6; ff setup 55.8 hold -91.3
   [INFO FLW-0113] after:  ss setup -36.3 TNS -52.4  hold 10.5;   ff setup 132.4 hold 5.0

The flow's final report read setup -36.3 ps and hold +5.0 ps at FF; signoff read -36.3 ps and +4.97 ps.

Signoff
-------

The first ``signoff run`` (all checks, eight jobs) passed the function and logic checks it reached (size,
structure, design, equiv, rtl, bench, coverage, gatesim, mutants) and was then stopped by the kernel's
out-of-memory killer at 27.2 GB, while the detailed route of run T29 ran beside it (22 GB). The timing groups were
run again alone (``--only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions``, four jobs,
34 min). The layout and deck checks (placement, macros, grid, routing, power, IR, DRC, LVS), crossings, levels,
goals and record were not run on T28b.

.. list-table::
   :header-rows: 1

   * - class (signoff)
     - T28
     - T28b
   * - setup at SS
     - -102.5 ps, 29 endpoints, TNS -516.7 ps
     - -7.1 ps, 3 endpoints, TNS -16.0 ps: ``u_probe``'s ``res_valid`` into ``u_request_queue.room_q`` (-7.1 ps,
       twelve cells behind the probe's output, 24.3 fF on its pin), port 2's output gate copy
       ``gen_slice[3].u_output_gate.u_icg_clone2`` (-5.8 ps), port 3's completion flop (-3.2 ps)
   * - output setup at SS
     - -15.4 ps (``scan_out[21]``)
     - -36.3 ps at ``scan_out[10]``: ``u_bank1``'s ``scan_out[2]`` through nine repeaters; the last gap, 164 um
       (Manhattan) from ``wire32593`` (BUFx16f, which the ECO's electrical repair put 40 um after ``wire26648``)
       past ``u_bank2``'s north-west corner to ``wire26647`` in the channel beside the probe, reads 104.9 ps of wire and a slew of 316 ps at its end (the trial's estimate
       gave this output +30.0 ps)
   * - hold at SS / TT / FF
     - -64.8 / -59.8 / -49.2 ps
     - +10.4 / +11.8 / +5.0 ps, met in both modes
   * - signal slew, capacitance
     - met
     - met; worst slew 319.9 ps against 320 ps at ``wire26647/A``, the same wire
   * - clock slew at TT
     - 309.6 ps
     - 48.9 ps, met
   * - port skew at SS / TT / FF
     - 99.2 ps at 7 of 2,412 port registers
     - 40.5 / 35.1 / 35.0 ps, met (0 of 2,412 over)
   * - parasitics, corners, SDC, constrained, exceptions
     - pass
     - pass

Signoff also flags the nine pending rows of hold, clock slew and port skew as holding nothing.

Signoff in full, alone
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ivf_engine.toml --record`` ran again on T28b with nothing else on the machine (eight jobs,
14:53 to 16:15, 1 h 22 min):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2167 s
   PASS  placement    4 of 4 items passed, 2181 s
   PASS  grid         7 of 7 items passed, 2318 s
   PASS  macros       11 of 11 items passed, 2542 s
   OPEN  slack        34 of 36 items passed, 2713 s
   PASS  power        4 of 4 items passed, 2851 s
   PASS  clocks       16 of 16 items passed, 3886 s
   PASS  ir           2 of 2 items passed, 4462 s
   PASS  drc          3 of 3 items passed, 4763 s
   PASS  routing      6 of 6 items passed, 4913 s
   SIGNOFF OPEN ivf_engine (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The two open items of ``slack`` are the pending rows above (setup -7.1 ps, output setup -36.3 ps). IR drop 1.61% on
VDD and 1.02% on VSS; DRC on signoff's sample of 488 of the die's 2,438 windows. The function and logic checks
(size, structure, design, equiv, rtl, bench, coverage, crossings, gatesim, mutants) pass as in the first run. The
figures were recorded in ``runs/signoff.csv``.

The top's own checks (floorplan, chains, SLVT share, four-state, scan shift, shift-mode scan inputs at SS and FF)
pass on T28b. Flat timing against B7 and P11d: hold met at SS and FF in both modes (+20.3 and +5.0 ps; T28: -55.2
and -49.2 ps); setup -38.3 ps at SS over 27 endpoints (TNS -514.3 ps), all the band's stall copy of bank 0 into
``u_bank0``'s SRAM addresses; 3,844 of 9,065 register pairs over the 45.5 ps port-skew window, worst 233.4 ps (the
stall copy into ``u_bank0``'s read gate), as in T28.

What T28b shows
---------------

- With the ECO's electrical repair kept off nets that meet their limits, a gate copy re-hung or delayed, and weak
  cells on late paths sized up, T28's routed database reaches hold, clock slew and port skew at every corner, and
  setup within 7.1 ps inside the top; the flow's final figures equal signoff's.
- The estimate that the ECO steps use is optimistic by 10 to 66 ps on some routed paths: ``room_q`` -3.8 to -7.1 ps,
  the output gate copy +13.3 to -5.8 ps, ``scan_out[10]`` +30.0 to -36.3 ps. Run T29 sizes on paths under 25 ps
  (commit ``548a79d``) for margin (see run T29 below); a long gap beside a partition
  needs a repeater plan of its own or a wider wire, which no ECO step gives yet.
- The layout picture is ``runs/ivf_engine_t28b.png``.

Run T29, stopped
----------------

Run T29 was the top built by ``make LEVEL=ivf_engine gds image`` at twelve threads from synthesis, against B7 and
P11d (whose stamps ``make`` found unchanged), with T28b's ECO and, from the ECO stage on, commit ``548a79d``
(weak cells sized up on paths under 25 ps with stages over 40 ps). Its placement against P11d's views came out
differently from T28's:

.. code-block:: text

   tree stage: the registers' mean clock at SS 916.6 ps, the probe's registers +34.7 ps from it (T28: 936.7, +9.4)
   global route: setup -107.3 ps, hold -86.9 ps (T28: -91.2, -122.9)
   detailed route: 2,453 s, 22.0 GB
   ECO before: ss setup -92.1 TNS -2,580.7 hold -154.8; ff hold -93.2 TNS -6,577.0 (T28b: -87.1 / -834.1 / -104.6 / -91.3)

Its ECO added 219 hold buffers in the stock repair and 130 in ``mend_hold`` (2 endpoints left under the margin),
sized up 30 cells and changed 4,925 nets (T28b: 3,463); its global route ended with congestion (``GRT-0115``), and
the detailed router went from 217,892 violations after its first iteration to 78,393 after its eighth (T28b's
reached 0). The run was stopped there, at 1 h 54 min into the ECO, as not converging; nothing after the ECO
exists for it. Which of the extra repairs crowded the route was not traced. Commit ``548a79d`` is reverted
(``a54c96d``), so the ECO in the repository is T28b's, the one that routed clean.
