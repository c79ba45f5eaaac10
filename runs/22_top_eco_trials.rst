Top ECO on run T20's routed database (trials E1 to E4)
======================================================

The top's ECO stage (``flow/ivf_engine/eco.tcl`` with ``flow/ivf_engine/eco_steps.tcl``) was run on a copy of run
T20's build, outside ``make`` but with the environment that ``make`` gives it, at eight threads. Through ``make`` the
stage could not run at eight threads, because the thread count enters every stamp and the whole top would have been
built again. Figures are the stage's own reports on extracted parasitics unless marked otherwise. No trial reached the
end of its detailed route, so there is no ECO database, no final stage and no signoff figure from these trials.

Repairs
-------

The repairs are the same in every trial and take about a minute after the extraction (68 to 91 s):

- ``repair_design`` found 19 slew misses and inserted 20 buffers (12 BUFx2 LVT, 4 BUFx2 SLVT, 4 BUFx16f RVT).
- The stock hold repair (``repair_timing -hold -hold_margin 10 -max_buffer_percent 30``) found 390 endpoints under
  the margin and inserted 473 BUFx2_ASAP7_75t_R over its passes, by the count of instances. It took the worst hold
  from -32.1 ps to -0.02 ps and ended with ``RSZ-0064``. Its closing ``RSZ-0032`` line ("Inserted 7 hold buffers")
  counts only the last pass, which is why earlier trials read it as a repair that gave up after one to seven buffers.
- Called again with ``-allow_setup_violations``, it mended the last six endpoints with four buffers (+10.0 ps). That
  call is not used, since it does not check setup.
- The stage's own loop buffers each endpoint still under the margin at its load pin and takes a buffer out again
  when the endpoint's setup slack would drop to zero or below. It added 2 buffers and left 4 endpoints.

The kit's hold cells (HB1xp67 to HB4xp67) fall under the flow's dont-use pattern ``*xp*_ASAP7*``, so the loop uses
BUFx2_ASAP7_75t_R, the smallest buffer of the slowest threshold voltage. The scan hops were not short of setup: the
worst one, ``gen_band[3].u_stream_station.out_data[51]`` into the next SI, had 628 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - SS, before
     - -112.4
     - -26,968.2
     - -32.1
     - -55.3
   * - FF, before
     - 73.9
     - 0.0
     - -31.6
     - -438.8
   * - SS, repaired (estimate)
     - -112.4
     - -22,948.1
     - +10.2
     - 0.0
   * - FF, repaired (estimate)
     - 73.9
     - 0.0
     - +1.4
     - 0.0

The repaired figures are timed on the SPEF extracted before the edits, so the new nets carry no wire. The endpoints
left under the margin are:

- ``u_probe/idx_valid``: hold +1.4 ps, setup -18.9 ps, so no buffer is tried.
- ``gen_port[1].u_port_stage.read_select[2]``, ``[5]`` and ``[8]`` (D): hold +8.9 to +9.3 ps; one more buffer would
  take their setup to -3.0, -3.8 and -4.8 ps.

Legalization placed the 495 new cells with the old ones locked, at a largest displacement of 44.3 um.

Routing
-------

All four trials route after ``global_route -end_incremental``. The changed nets are those of the 495 new cells and
their pins: 969 nets.

.. list-table::
   :header-rows: 1

   * - trial
     - wires before the detailed route
     - first iteration
     - memory
   * - E1
     - changed nets unrouted, every other wire kept, every net guided
     - 299,882 markers at 20%
     - 19.9 GB, stopped
   * - E2
     - as E1, guides only on the 971 nets without wires
     - 74,114 at 10%, 1,602,117 at 40%
     - 22.8 GB, stopped
   * - E3
     - every signal wire destroyed (the committed stage)
     - 6,441 at 40% after 6 min (T20's route: 6,385 at 40%)
     - 17.1 GB, stopped
   * - E4
     - as E1, the 46,348 kept wires encoded again as FIXED
     - 163 at 10%, 320 at 20%
     - 21.8 GB, stopped

The router reads a routed database back with markers on wires that its own last iteration left clean.
``drt::check_drc`` on T20's untouched database reports 90 markers in a 60 by 40 um box (54 Lef58EolKeepOut,
17 Metal Spacing, 12 Corner Spacing, 7 Lef58SpacingEndOfLine), each on a single net. In E1 and E2 the router set
about repairing these on the kept wires, so it reached more markers than a full route. In E4 the kept wires are
fixed and the markers among them no longer counted, so the trial began with almost no markers. Its workers still
cover the whole block, however, and its memory grew as in a full route. E4 was stopped at the 20 GB limit
of the trial before it could show how long the route takes.

E3 was stopped because, with another twelve-thread route on the machine, it would not have finished in the time
available. It is the route that T20 itself made and that the partitions' ECO makes, so it is kept in the stage until
a route with kept wires is shown to end clean.

Not checked
-----------

- No ECO database was written, so the hold, slew and port-skew figures after the ECO are unknown. Signoff did not run.
- E4's route with fixed wires was not run to its end. Its wire encoder was a trial script and is not in the flow.
- The stage's marker check was seen to fail on a stubbed router output (3 markers, and no marker count). It has not
  yet stopped a real run.
