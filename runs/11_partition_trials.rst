Partition runs B5 and P7
========================

Both runs take the flow of commit ``40e7f23`` with three changes to the partitions' shared stages and one to each
partition, and were built with ``make`` in a build folder of their own at four threads:

- ``flow/common.tcl`` sets the clock wire to M5 again after every read of the SDC, which sources the platform's
  wire settings (51 ohm/um for clock wires, three times the M5 that the trees run on). Before, the repairs after
  the tree judged hold on clock arrivals that were too late at the SRAMs.
- ``flow/global_route.tcl`` repairs slew with 10% margin, since the slews on extracted wires came out up to 1.1%
  over the estimate on global routes (run P6).
- The bank's M5 straps are on a 2.7 um pitch (``flow/ivf_bank/pdn.tcl``), so that each of its four 5.94 um
  channels between the macro columns gets two straps (runs/10_make_signoff.rst).
- The probe's stacked macros keep a gap of one row (84.288 um pitch, ``flow/ivf_probe/macros.tcl``), for the four
  M4 markers at the abutting macros of run P6.

An earlier bank trial (last pass) had extended the M5 straps to the die's boundary for the bank's IR drop: its
detailed route stood at 9 markers from the 10th to the 41st pass, until it was ended; it did not land, and the
straps still stop at the core.

Run B5 (bank)
-------------

Global route: no overflow, M5 resource 507,411 against 551,112 in B4; the repairs after the tree and after the
global route inserted 13 and 83 hold buffers, against 399 and 1 in B4. Detailed route 30 minutes, 0 markers after
its passes, peak 11.6 GB; the ECO removed 7 delay buffers (mean register arrival 247.7 ps) and routed again to 0
markers. The bank's full ``signoff run`` (``-j 4 --record``, after its pending rows were updated)::

    SIGNOFF OPEN ivf_bank (not signed off): 25 passed; open: slack, clocks; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=2172 wire_length_um=2.2882e+05 power_mw=67.386 setup_slack_ns=-0.095254
      hold_slack_ns=-0.017878 timed_endpoints=14131

- **IR drop:** met on both nets; the B4 rows are gone.
- **Setup:** -95.3 ps at SS over 64 endpoints, TNS -1,212 ps, against -85.0 ps over 185 endpoints, TNS -3,564 ps
  in B4. The worst paths still run from the write ports (``wr_en``, ``wr_data``) into the SRAMs. At the global
  route of B5 the SRAM ``g_query[1]``'s clock came through seven delay buffers to 229 ps at FF against 201 ps for
  the register that the input delays refer to, and to 335 ps at SS against 398 ps: the SRAM branches are early at
  SS and late at FF, so a write path needs hold buffers at FF and loses setup at SS. A hold buffer chain put on the
  port for the near SRAM also lies on the path to the far one.
- **Hold:** -17.9 ps at FF and -7.7 ps at TT on scan hops from ``read_done_slot[1]`` into
  ``u_sequencer.held_list[4]``, which B4 met. The ECO's extraction never reached its timer, so its trim and repair
  saw no wire and left them short.
- **Port skew:** 61.1 ps at SS and 45.7 ps at TT on the same 7 registers as in B4.

Every miss stands in ``signoff/pending`` with run B5's figure.

Run P7 (probe)
--------------

Run P7 is ``make LEVEL=ivf_probe ECO=0 gds abstract image``: the ECO, which routes the whole block again (85
minutes in P6), was left out for time, and since P7 meets every check without it, ``flow/ivf_probe/config.mk``
now sets ``ECO := 0``. The repairs after the tree and after the global route inserted 5,616 and 220 hold buffers,
against 6,302 and 723 in P6. Detailed route one hour, 0 markers, peak 14.7 GB. A first ``signoff run`` found
every pending row of P6 met (slack, slew, the four M4 markers); after they were removed, the full run
(``-j 6 --record``)::

    SIGNOFF PASS ivf_probe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=5416.5 wire_length_um=3.1724e+05 power_mw=47.09 setup_slack_ns=0.003623
      hold_slack_ns=0.011487 timed_endpoints=27619

The probe is the first level signed off. Its setup margin is 3.6 ps.

Both runs' abstracts were written by the abstract stage of ``40e7f23``, with the supply pins in pieces (992 for
the bank, 656 for the probe). The top has not been built against them; its layout is still run T13's, against
the views of B4 and P6.
