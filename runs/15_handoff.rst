Hand-off views and the flat margins by interface
================================================

``make handoff`` on runs B5, P7 and T13
---------------------------------------

``make handoff THREADS=2 RUN_NAMES="ivf_bank=B5 ivf_probe=P7 ivf_engine=T13"`` ran on copies of the routed databases
of runs B5, P7 and T13, one level at a time from an empty ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - level
     - time
     - largest session (sampled every 5 s)
   * - ``ivf_bank``
     - 2 min 27 s
     - 1.3 GB (read-back)
   * - ``ivf_probe``
     - 4 min 27 s
     - 1.9 GB (read-back)
   * - ``ivf_engine``
     - 8 min 23 s
     - 3.4 GB (timing model at SS)
   * - manifest
     - 10 s
     -

A second ``make handoff`` rebuilt nothing (9 s, the stamps' checksums only), also at the default thread count, since
the thread count stays out of the hand-off stamps. The manifest lists 39 views. The read-back of the top::

    GDS ivf_engine: 147 cells, 513.486 x 450.090 um within 513.486 x 450.09 um
    LEF ivf_engine: 2998 signal pins, 513.486 x 450.09 um
    Liberty ivf_engine ss: every LEF signal pin found
    netlist ivf_engine: 47094 instances, 2998 ports linked
    SPEF ivf_engine: every driver with a load annotated at ss tt ff
    SDC ivf_engine func: 2 clocks
    SDC ivf_engine shift: 2 clocks

The three SPEF files of each level are the flow's ``6_final.spef`` line for line below the header, because the
kit's extraction rules hold one corner. The timing models run from SS to FF in the right order at every level
(``clk`` insertion of the top 1,034, 869 and 774 ps at the latest register, ``scripts/integration_figures.py``), so
each corner's session kept its own corner.

The read-back was seen to fail on bad views, each in a scratch copy of the bank's hand-off folder
(``make LEVEL=ivf_bank views HANDOFF=/tmp/scratch``):

- the TT Liberty cut to its first 20,000 bytes: ``[ERROR STA-0164] .../ivf_bank_tt.lib line 774, syntax error``,
  then ``hand-off view not readable``, and make stopped with an error;
- a line ``set_input_delay 0 -clock clk [get_ports no_such_port]`` added to the shift SDC:
  ``hand-off view not readable: .../ivf_bank_shift.sdc: [WARNING STA-0366] port 'no_such_port' not found.``,
  and make stopped with an error.

Not run: ``make signoff`` with the hand-off in it, and a read of the views by any tool but OpenROAD and KLayout.

Flat timing by interface
------------------------

``scripts/flat_timing.py --jobs 1`` on the final netlists and SPEF of runs B5, P7 and T13 took 9 min 2 s, one
session at a time, at most 2.2 GB. Its verdicts, against the run of T13 with B4 and P6 (runs/09_top_routed.rst)::

    FAIL  setup func ss: WNS -228.8 ps, TNS -210814.79 ps, 3270 failing endpoints    (was -224.62, 3597)
    FAIL  hold func ff: WNS -202.87 ps, TNS -52532.66 ps, 3766 failing endpoints     (was -202.87, 2360)
    FAIL  port_skew: 4539 of 12742 pairs over 45.5 ps at ss, ff, worst 234.6 ps      (was 4477)
    12 passed, 6 failed

Its new ``interfaces.txt`` gives the worst slack through each group of partition pins; doc/budgets.rst (section
"Margins in flat timing") quotes it. The worst setup is the write bus into ``u_bank3`` (-228.8 ps) and the stall
into ``u_bank2``'s SRAM addresses (-157.9 ps); every hold miss ends at a top register or starts at an engine port.
