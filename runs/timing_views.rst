Timing views: corner order
==========================

Each level writes each corner's timing view (``make engine-views``,
``make cluster-views``) in a session of its own, with only that corner's
cells loaded and from constraints without the port drivers
(flow/common/timing_view.tcl). A view written in one session with several
corners loaded can take the slow corner's figures into the fast view, which
the top then reads for hold. ``make check-views`` (scripts/check_views.py)
now guards this in ``make signoff``: for every delay arc of every output pin,
the clock's shortest and longest insertion and the minimum period, the
smallest value of the table must grow strictly from the fast to the typical
to the slow view. Setup and hold constraints at the inputs are not judged,
since they take the clock's insertion off the register's own constraint and
follow no corner order (on the partition's views about 850 of them do not).

Runs on the release 1.2 build (the views of the release run of fdc08b4),
each read in full:

=============================  ======  ============  ====================================================
Views                          Arcs    Out of order  Fast-to-slow ratio, highest and lowest
=============================  ======  ============  ====================================================
Partition (ldpc_engine)        1,108   0             0.729 (clk insertion, longest path, 144.93 against
                                                     198.88 ps); 0.557 (scan_out[2], 249.90 against
                                                     448.51 ps)
Top (ldpc_cluster)             250     0             0.688 (clk insertion, shortest path); 0.530
                                                     (minimum period, 494.44 against 932.82 ps)
=============================  ======  ============  ====================================================

The partition's fast view gives 172.2 to 253.4 ps from clock to output (the
smallest entry of each of its 1,102 clock-to-output tables), the typical view
213.2 to 321.5 ps and the slow view 287.2 to 448.5 ps, so the fast view
carries no slow delay.

Fault runs:

- ``make check-views-fault`` gives the partition's slow view as its fast
  view: all 1,108 arcs are out of order and the check fails. It is part of
  the landing checks' ``engine_views`` step.
- ``make check-views-two-corners`` writes the partition's fast view as the
  trap does, in one session with the slow and the fast corner loaded
  (tests/faults/two_corner_view.tcl). The router refuses to write a timing
  model with two corners loaded unless one is named; with the fast one named,
  every clock-to-output arc and both insertion arcs equal those of the
  single-corner view, but the minimum period is the slow corner's, 940.13 ps
  where the single-corner fast view gives 541.78 ps and the typical view
  670.65 ps. The check fails on those two arcs, as it should. With this
  router, the trap therefore reaches only the minimum period, which the top's
  hold does not read; the flow writes one corner a session all the same.
