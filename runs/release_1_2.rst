Release 1.2 build
=================

The release build runs ``make signoff THREADS=8`` in a clean checkout with an
empty ``build/``. The base stages, synthesis to GDS with the layout picture
and the release 1.1 hand-off views, ran from a clean checkout of commit
aaaf695 (``make gds layout-image handoff-views``), whose flow inputs (RTL,
constraints, flow scripts, settings) are those of every later commit. The
checkout was then moved to commit 207d365 by a fast-forward pull, which left
it clean, and ``make signoff THREADS=8`` ran from there, reusing the base
stages, whose inputs had not changed.

Base
----

The base is the release 1.1 database rebuilt. Its stage times at 8 threads
were 164 s for synthesis, 581 s for placement, 2,001 s for the clock tree,
444 s for global routing, 3,834 s for detailed routing and 147 s for the
hold ECO, with other runs sharing the machine.

``signoff run signoff/margao_etm.toml --record``, started by ``make
signoff``, printed::

   SIGNOFF PASS margao_etm: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` passed on the views in ``handoff/release_1_1``, and ``make
own-checks`` ended with exit 0. The figures equal those of the fourth release
1.1 build to the last digit that sign-off prints, so the release 1.1 database
rebuilds exactly:

.. list-table:: Base sign-off figures (release build and fourth release 1.1 build)
   :header-rows: 1

   * - figure
     - release build
     - fourth release 1.1 build
   * - ``power_mw``
     - 38.11
     - 38.11
   * - ``macro_power_mw``
     - 11.09
     - 11.09
   * - ``clock_power_mw``
     - 3.57
     - 3.57
   * - ``leakage_power_mw``
     - 0.616
     - 0.616
   * - register insertion at SS
     - 295.0 ps
     - 295.0 ps
   * - ``clock_skew_ns``
     - 0.0519
     - 0.0519
   * - setup slack at SS
     - +12.9 ps
     - +12.9 ps
   * - hold slack
     - +6.4 ps
     - +6.4 ps
   * - placed cells
     - 50,853
     - 50,853

ECO
---

The ECO stages ran beside the base's sign-off and did not reach a routed
database in this build:

- In the run started by ``make signoff`` (commit 207d365), the route stage
  stopped before any edit: its check of the start with the router's checker
  (``drt::check_drc``) grew to 39 GB and was killed by the kernel, with the
  base's sign-off and the CI run sharing the machine. Commit 52aebbe drops
  that check; the stage judges only its own markers.
- Run again with ``make eco-gds eco-image eco-handoff-views`` (commit
  52aebbe), the stage placed and repaired the patch, found 694 routed nets
  over the new cells on the base's DEF, and stopped on one of them that the
  removal of dead cells had taken out. Commit d44da49 skips such nets and
  counts each delay cell once.
- Run a third time from commit d44da49, the stage placed and repaired the
  patch as in the development run (the same leaf, 62 delay cells, placement
  estimates of +2.4 ps setup and +5.3 ps hold), marked 1,076 nets for
  rerouting (775 and 301 that run over new cells) and routed them in 3,443 s.
  The first detailed route stopped again with DRT-1231 on
  ``u_fracdelay.lower_q[1][92]_reg/SI``, and the second ended after 64
  iterations with 193 router markers. ``eco/check_markers.py`` then failed
  the stage::

     markers: 193 on the patched block, 2 shorts, 47 on rerouted nets or new cells
     markers:   Short: net:_01005_ net:_38262_
     markers:   Short: net:_01343_ net:VSS

  The shorts are on M3 at (57.67, 36.12) and on M4 at (75.01, 70.75). The
  stage wrote ``eco_violations.odb`` and no ECO database, so the ECO's
  sign-off, the locked bench on its netlist and ``make own-checks-eco`` did
  not run.

The patch (``make eco-patch``) was the same in every run and equal to the
development run's, byte for byte, as was the patched synthesis.

.. list-table:: ECO route, development run against the third release-build run
   :header-rows: 1

   * - figure
     - development run (ba61885)
     - release build (d44da49)
   * - nets marked for rerouting
     - 775
     - 1,076
   * - router markers after the route
     - 232
     - 193
   * - shorts
     - 24
     - 2
   * - markers on rerouted nets or new cells
     - 78
     - 47
   * - route time
     - 4,958 s
     - 3,443 s

Rerouting the nets over new cells took the shorts from 24 to 2, but the
markers of the patch's own nets remain, and the stage fails on them as it
should. The remaining markers lie where new cells sit in the configuration
and shaper areas. The next step is to reroute the nets of the cells that
abut new cells too, as the release 1.1 hold ECO does, which should also avoid
the DRT-1231 on the kept flop and the second full route that it costs.
