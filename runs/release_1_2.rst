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

The signed-off build is the ninth run ("Ninth run: far patches left out",
at the end of this record): commit 8f77784 built the ECO database, and the
release run at commit 2cf46bc printed SIGNOFF PASS. The sections in between
record the runs that did not pass, in order.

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
markers of the patch's own nets remained, and the stage failed on them as it
should.

Fourth run: rounds of the incremental router
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 959cecb split the stage into a place stage (``eco/eco_place.tcl``,
which writes ``eco_placed.odb``) and a route stage (``eco/eco_route.tcl``),
and let the route stage free the nets at each of the patch's markers, and
those of the cells within a margin of it, for another round. Run from commit
d582b54 (which keeps the incremental global route in the place stage), the
place stage took 142 s and gave the same patch, placement and repair. The
route stage's first round ran the router twice (DRT-1231 on the same kept
flop) and ended after 3,564 s with 179 markers, 3 of them shorts and 33 on
the patch's nets. Its second round freed 237 more nets and ended with the
same 179 markers, the same shorts among them, and the run was stopped there.
In both rounds the markers stopped falling after the fourth iteration, and
the router's later iterations did no work (0 s each): rerouting the nets at a
marker, with the wires around them kept, gave the same route again.

Fifth run: routing in a scratch session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 48d0a60 routes the touched nets in a scratch session instead
(``eco/scratch_route.py``). The route stage destroys the touched nets' wires
and writes the patched block as DEF; the scratch session reads it, makes every
other routed net special with its wire shapes as special wires (50,215 nets,
792,400 shapes), so that the router holds them as fixed shapes, and routes
the 1,076 touched nets globally and in detail. ``eco/splice_def.py`` puts
their routing into the patched block's DEF, and ``eco/eco_read_routed.tcl``
reads that into ``eco_routed.odb`` and checks that every kept wire and
touched net came back with a wire (51,291 nets). No kept wire can move, so
the route changes only the touched nets.

In the release build, ``make signoff THREADS=8`` at commit 48d0a60 ran the
place stage (238 s, with the base's sign-off beside it) and the route stage.
The scratch route's global route had no overflow, and its detailed route
went from 978 markers after the first iteration to 0 after the fifth::

   eco: round 1, 0 markers after 961 s, 1076 nets rerouted
   markers: 0 on the patched block, 0 shorts, 0 on rerouted nets or new cells
   markers: PASS
   splice: 1076 routed nets spliced into 51301 nets, written to build/eco/flow/route/spliced.def

DRT-1231 did not occur. The stage then stopped on its own fault: the read step
got its expected count of wired nets as two arguments instead of one. Commit
b7678d4 mends that; the read step was run by hand with that commit's script
on the stage's ``spliced.def`` (the same input, 51,291 nets with wires), and
``make eco-gds eco-image eco-handoff-views THREADS=8`` went on from the
routed database, since ``make signoff`` had stopped its ECO part with the
stage. The final stage traced chain 2 at 643 flops and timed the patched
block on its extracted parasitics at +12.7 ps of setup slack at SS and
+3.6 ps of hold slack at FF. The three EVENTS flops are clocked at 307.1 to
307.3 ps at SS against a register mean of 295.4 ps.

The base's sign-off in the same ``make signoff`` printed SIGNOFF PASS again
(29 passed, the same figures), and ``make own-checks`` ended with exit 0.
Then ``signoff run signoff/margao_etm_eco.toml --record`` ran on the ECO
database (commit b7678d4, before the views had been committed)::

   SIGNOFF FAIL margao_etm_eco (not signed off): 27 passed; failed: routing, drc, rebuilt; not applicable: antenna, levels, faults, record

- ``rebuilt`` failed because the ECO's views were not committed. They were
  built (``make eco-handoff-views``); since the database fails sign-off,
  ``handoff/`` does not take them.
- ``routing`` failed on 103 router markers, all between a rerouted net and a
  kept wire: corner spacing on M2 (34), M3 (64) and M4 (2), and 3 end-of-line
  keep-outs on M2. ``drc`` failed on 6 M2.S.6 and 17 M3.S.6 markers (corner
  to corner spacing of 20 nm), in the 36 windows of 153 that the deck drew.
  The scratch router holds the kept wires as special shapes, and does not
  hold its routes to their corner spacing, so its own 0 markers missed them.
- Every other check passed, ``frozen`` (393 cells added, 243 removed, none
  moved, 1,308 nets rerouted), ``equiv``, ``rtl``, ``gatesim`` (24 of 24 items,
  the copy's bench on the ECO netlist), ``bench``, ``coverage``, ``mutants``,
  ``power``, ``ir``, ``slack``, ``clocks`` and ``goals`` (18 of 18) among
  them.
- The locked release 1.1 bench on the ECO netlist (``--only
  design,gatesim`` with the locked design list) passed 22 of 22 items.
- ``make own-checks-eco`` (with the gate-check of commit dd56db3, run again
  on the same database) ended with exit 0: the reset retiming check on the
  patched synthesis, four-state reset simulation of the patched RTL and
  synthesis, a pattern flushed through all eight chains of the ECO netlist
  (chain 2 at 643 flops, ``scan_out[2]`` inverted; the others unchanged),
  loop and Vt report (SLVT 4,684 of 51,003 cells, 9.2%), size (51,003 placed:
  45,647 logic, 369 clock, 3,070 hold, 101 scan, 1,816 repair and port
  buffers; utilization 60.1%), latency on the patched RTL and the ECO netlist
  (12 rows each, envelope latency 32), and gate-check on the copy's 12 runs.
  Its first run had stopped at gate-check, which could not build the copy's
  bench (the events test's include) and then found no gate report in the
  events run; commit dd56db3 mends both. The reports are
  ``runs/loop_report_eco.rst`` and ``runs/latency_alignment_eco.rst``, whose
  headers name the checkout's HEAD at that time (2ae7a7e), not the commits
  that built the database.

.. figure:: 6_final_eco_1_2.png

   The ninth run's ECO database (``make eco-image``, commit 8f77784; the
   fifth and seventh runs' had the same cells): the 393 new cells in green, beside the configuration and AHB logic (top), the shaper (left of
   centre) and the I/Q delay (right).

Sixth run: rounds with the router's checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 672f814's route stage splices each round's routing into the patched
block, reads it back and runs the router's checker (``drt::check_drc``) over
the box of the new cells and the touched nets of at most 40 pins (115 to
172 s, 28 GB); the nets of each marker of the patch go to the next round.
Run by hand on the release build's placed patch:

.. list-table:: Route rounds with the router's checker
   :header-rows: 1

   * - round
     - nets rerouted
     - scratch route
     - markers of the patch in the check
   * - 1
     - 1,076
     - 736 s, 0 markers
     - 132 (100 corner spacing)
   * - 2
     - 1,168
     - about 750 s, 0 markers
     - 108 (72 corner spacing)

Each round clears the markers of the nets that it frees and makes new ones
against other kept wires, and with the 232 nets that sign-off also counts as
rerouted, the 1,500 of the goal would be spent in about three more rounds, so
the run was stopped after the second.

Trial: kept nets as routable nets without guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial script outside the flow read the sixth run's first patched DEF with
every kept net left a regular routed net, gave guides (from a global route in
the scratch session of special shapes) to the 1,076 touched nets only, and ran
the detailed router. The router changed none of the 50,215 kept nets' wiring
in the DEF that it wrote, and its markers fell from 1,421 after the first
iteration to 240 after the second and 210 in the third, whose first
iterations took 13 and 10 minutes (15 GB). In the third iteration it stopped
with DRT-1231 on ``u_fracdelay.lower_q[1][92]_reg/SI``, the same kept flop
as in the incremental runs, so the trial's route is unfinished and was not
checked. The trial also showed that ``evalTclString`` returns without an
error when the router stops so; commit 27168ea's ``eco/scratch_route.py``
now catches the error in Tcl and exits 1, so that the route stage sees it.


Trials of a cleanup with every net regular
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three trials outside the flow (``eco/cleanup_route.py`` at commits 4e182ed
and 74009f4, run by hand, 8 threads) started from the sixth run's spliced
round 1 (1,076 touched nets routed in the scratch session, 132 markers of
the patch in the check):

- With every kept net regular and without guides, and the touched nets with
  their global-route guides, the router took 14 minutes for its first
  iteration (210 markers), left the same 210 after the second, and stopped
  with DRT-1231 on ``u_fracdelay.lower_q[1][92]_reg/SI`` in the third, as in
  the earlier trial. The kept nets without guides are the ones it cannot
  route again.
- With the touched nets and the 92 kept nets that the markers name regular
  (the kept ones with guides one gcell around their own wiring) and every
  other net held as special shapes, it reached 0 markers of its own in
  12.5 minutes (9 GB) and rewired 77 kept nets. The check of the spliced
  result then gave 360 markers, of which 357 lie within 0.04 um of the edges
  of the checker's 3.99 um tiles (seven gcells from the die's origin), and 3
  corner spacings between rerouted nets and kept nets that had been held.
  Sign-off's router check leaves out the false markers at a bare
  ``drt::check_drc``'s tile edges ('signoff help layout', routing), and the
  132 markers of the sixth run counted 32 of them; the stage's check now
  leaves them out too.
- On the route stage's own first pass, a second pass with the new markers'
  nets added to the same routable set stopped at once with DRT-1231 on
  ``u_iq_delay.route_in_i_q[6][13]_reg/SE``, a pin of a scratch-routed net.
  Run by hand with only the 8 nets of the remaining 4 markers routable, each
  with guides around its own wiring, it took 3.6 minutes and left 1 marker;
  a third such pass, with its 2 nets, took 53 s and left 0.

Seventh run: cleanup passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 74009f4's route stage checks each round's spliced block and, while
markers of the patch remain, runs up to three cleanup passes: the first with
the scratch-routed nets and the markers' kept nets routable, the later ones
with only the remaining markers' nets routable. Each pass is spliced into the
block (its rewired kept nets count as rerouted) and checked again. Run on the
release build's placed patch (the same patch and placement as the fifth run),
at 8 threads:

.. list-table:: Route stage, seventh run
   :header-rows: 1

   * - step
     - time
     - markers of the patch in the check
     - nets rerouted
   * - scratch route (0 markers of its own)
     - 700 s
     - 100 (360 more at tile edges)
     - 1,076
   * - cleanup pass 1: 1,076 touched and 90 kept nets routable
     - about 12 min
     - 4
     - 1,152 (76 kept nets rewired)
   * - cleanup pass 2: the 8 nets of those markers
     - about 4 min
     - 1
     - 1,156
   * - cleanup pass 3: the 2 nets of that marker
     - about 1 min
     - 0
     - 1,157

The stage took 2,307 s in all, of which four checks of 107 to 204 s. The
final stage then traced the chains (chain 2 at 643 flops, the others
unchanged) and timed the patched block on its extracted parasitics at
+12.7 ps of setup slack at SS and +3.6 ps of hold slack at FF; the EVENTS
flops are clocked at 307.1 to 307.3 ps at SS against a register mean of
295.4 ps. These equal the fifth run's figures.

In the same ``make signoff THREADS=8`` (commit 74009f4, views copied into the
build's ``handoff/`` by ``make eco-handoff`` before the ECO's sign-off
started) the base's sign-off printed SIGNOFF PASS (29 passed, the same
figures), ``make own-checks`` ended with exit 0, the locked release 1.1 bench
passed on the ECO netlist (exit 0), ``make own-checks-eco`` ended with exit
0, and the ECO's sign-off printed::

   SIGNOFF FAIL margao_etm_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record

- ``routing``: 2 markers, corner spacing on M2 (``_00370_`` and
  ``bus_rdata[15]`` at 91.793, 75.771 um) and on M3 (``_00955_`` and
  ``bank0_wdata[2]`` at 75.771, 65.707 um). ``drc``: 1 M3.S.6 at the second
  place, in the 36 windows of 153 that the deck drew.
- ``frozen`` passed (393 cells added, 243 removed, 0 moved, 1,389 nets
  rerouted), as did ``rebuilt``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24),
  ``power`` (38.16 mW; SRAM 11.09, clock 3.57, leakage 0.618), ``clocks``
  (295.4 ps insertion, 51.7 ps skew at SS), ``slack`` (+12.7 ps setup at SS,
  +3.6 ps hold at FF) and ``goals`` (18 of 18).

Both router markers lie 0.03 um from an edge of the router checker's 3.99 um
tiles, and the stage's check, which then left out every marker within
0.04 um of such an edge, had counted them among the false ones. The check
now leaves out only single-net markers there (the false ones seen were all
single-net end-of-line keep-outs and spacings), which finds both, and one
more two-net marker at a tile edge (``_01662_`` and ``_01740_``), on the
stage's last check. A fourth pass run by hand with the 6 nets of those three
markers (59 s) left 3: the first again and two new ones on its neighbours
(``_01740_`` and ``_01746_``; ``_00910_`` and ``bank0_wdata[2]``). The route
stage after commit 74009f4 allows five passes; it has not been run through.

Eighth run: neighbours made routable (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 5821a57, in ``make signoff THREADS=8`` on a new release build (every
stage rebuilt from the commit). The base's sign-off printed SIGNOFF PASS
(29 passed, with the build 4 figures: 38.114 mW, +12.9 ps setup at SS,
+6.4 ps hold at FF) and ``make own-checks`` ended with exit 0. The ECO's
patch and placement equal the fifth run's (322 cells and 9 registers to add,
306 taps). The route stage's later cleanup passes made routable, besides the
markers' nets, every net with wiring within 1.0 um of a marker (clock nets
and nets of over 40 pins left held), and kept the round's earlier later
passes' nets routable.

.. list-table:: Route stage, eighth run
   :header-rows: 1

   * - step
     - markers of the patch in the check
     - nets rerouted
   * - scratch route (642 s, 0 markers of its own)
     - 104
     - 1,076
   * - cleanup pass 1: 92 kept nets routable
     - 5 (4 of them not across a tile edge)
     - 1,153
   * - cleanup pass 2: 10 markers' nets and 267 neighbours routable
     - 17
     - 1,185

The stage was stopped in its third pass. Pass 2's router reported 0 markers
of its own, and its splice counted 50 of the 277 routable nets as changed. A
statement-by-statement comparison of those 50 nets' wiring before and after
the pass (a script run by hand, not in the repository) found:

- most of them differed only by one RECT patch that the router added, up to
  27 um from any marker, and some only by the order of their statements;
- 9 of the 17 new markers stood on such a patch (for instance
  ``net1962`` at 88.63, 62.51 um and ``bank0_wdata[2]`` at 82.76, 70.44 um,
  where the fourth pass run by hand on the seventh run's database had also
  made a marker);
- four neighbours (``net1958``, ``net2270``, ``net2271``, ``net2274``) were
  rerouted over 2 to 13 um, 9 to 17 um from the markers, and ``net2274``
  carried 2 of the new markers;
- the marker between ``_01662_`` and ``_01740_``, whose box crosses the tile
  edge at x = 79.8 um, stayed although both nets were routable, and neither
  net changed.

The cleanup router does not check corner spacing against held wires (the
scratch route's notes), so each patch or reroute away from the markers can
make a new marker there. Commit 8f77784 therefore drops, in the splice of a
cleanup pass, every patch that the router added more than 1.0 um from the
pass's markers and from its net's other changes (on this run's pass 2, 42
patches, and 16 changed nets instead of 50), keeps a net's old entry where
only its statements' order changed, makes only the markers' nets routable
in the later passes again, and allows six passes. Its marker check leaves
out a two-net marker only where its box crosses a tile edge: sign-off's
router check did not report such a marker (``_01662_`` and ``_01740_``) on
the seventh run's database, and did report the two at 0.023 and 0.03 um
from an edge.

Ninth run: far patches left out (signed off)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 8f77784, ``make signoff THREADS=8`` in the same release build, which
reused every base stage and the ECO's source, synthesis, patch and placement
(their inputs had not changed) and reran the route stage and all after it.
The base stages of this build were run at commit 53f7a5b from an empty
``build/`` (137 s synthesis, 414 s placement, 1,226 s clock tree, 297 s
global route, 2,515 s detailed route, 132 s hold ECO).

.. list-table:: Route stage, ninth run
   :header-rows: 1

   * - step
     - markers of the patch in the check
     - nets rerouted
   * - scratch route (775 s, 0 markers of its own)
     - 103 (354 more at tile edges)
     - 1,076
   * - cleanup pass 1: 1,076 touched and 92 kept nets routable; 8 far
       patches left out of the splice
     - 0 (3 markers between kept nets alone, the base's; 446 at tile edges)
     - 1,153 (77 kept nets rewired)

The stage took 1,746 s, with two checks of 124 and 162 s. The final stage
(95 s) traced the chains (chain 2 at 643 flops with the three flags, the
others as in the base) and timed the patched block on its extracted
parasitics at +12.7 ps of setup slack at SS and +3.6 ps of hold slack at FF;
the EVENTS flops are clocked at 307.1 to 307.3 ps at SS against a register
mean of 295.4 ps (11.7 to 11.9 ps, within the 20 ps that the ECO asks for).

In the same ``make signoff``:

- the base's sign-off printed ``SIGNOFF PASS margao_etm: 29 passed`` with the
  build 4 figures, and ``make own-checks`` ended with exit 0;
- ``make eco-handoff`` copied the ECO's views into the build's ``handoff/``
  while the ECO stages ended; they were not committed yet, so the ECO's
  sign-off printed ``SIGNOFF FAIL margao_etm_eco: 29 passed; failed:
  rebuilt`` (``there is no file handoff/margao_etm.lef`` among the committed
  files), with ``routing`` (0 router violations, 0 opens, 0 shorts) and
  ``drc`` (0 violations of the 258 rules run) passed;
- the locked release 1.1 bench passed on the ECO netlist (exit 0), and
  ``make own-checks-eco`` ended with exit 0.

The views were committed unchanged (commit 0cef45b), and the build's
checkout was moved there by a fast-forward pull, which left it clean. On the
same database, ``signoff run signoff/margao_etm_eco.toml --release --out
build/signoff/eco_release -j 8`` then failed only ``record``
(``runs/signoff.csv has no row for margao_etm_eco``: the ``--record`` run's
rows were in the build's checkout, not committed). With those 21 rows
committed (commit 2cf46bc) and the checkout pulled there, the same command
printed::

   SIGNOFF PASS margao_etm_eco: 31 passed; not applicable: antenna, levels, faults

(excerpt in ``runs/release_1_2.txt``). After a fast-forward pull to commit
36441e5 (records and documents only), ``make signoff THREADS=8`` in the same
checkout found every stage up to date and ran both sign-offs and the own
checks again: ``SIGNOFF PASS margao_etm: 29 passed``, ``SIGNOFF PASS
margao_etm_eco: 30 passed`` (``--record``, ``rebuilt`` included; the 21
figures it wrote to ``runs/signoff.csv`` equal the committed ones), ``make
own-checks`` and ``make own-checks-eco`` with exit 0, and the locked bench on
the ECO netlist with exit 0. Its mutant check caught 29 of 30 and 18 of
20 on the patched RTL; the survivors are 2, 92 and 97 of the verification
guide's table (97 at line 256 of the patched ``etm_config.sv``).

.. list-table:: Base and ECO sign-off figures, ninth run
   :header-rows: 1

   * - figure
     - base (release 1.1 database)
     - ECO (release 1.2)
     - release 1.2 goal
   * - ``power_mw``
     - 38.11
     - 38.16
     - 39.5
   * - ``macro_power_mw``
     - 11.09
     - 11.09
     - 11.5
   * - ``clock_power_mw``
     - 3.57
     - 3.57
     - 3.79
   * - ``leakage_power_mw``
     - 0.616
     - 0.618
     - 0.654
   * - register insertion at SS
     - 295.0 ps
     - 295.4 ps
     - 307 ps
   * - ``clock_skew_ns``
     - 0.0519
     - 0.0517
     - 0.056
   * - setup slack at SS
     - +12.9 ps
     - +12.7 ps
     - >= +10 ps
   * - hold slack (FF)
     - +6.4 ps
     - +3.6 ps
     - >= 0
   * - ``cells_added`` (patched netlist's cones: 830 cells)
     - 
     - 393
     - 500
   * - ``nets_rerouted``
     - 
     - 1,385
     - 1,500
   * - ``cells_moved``
     - 
     - 0
     - 0
   * - cells removed
     - 
     - 243
     - 
   * - wire length
     - 181,632 um
     - 183,362 um
     - 
   * - IR drop
     - 
     - 0.85% (5.96 mV)
     - 
   * - mutants killed (all, control)
     - 
     - 96.7%, 90.0%
     - 

The route stage counts 1,153 rerouted nets and sign-off's ``frozen`` counts
1,385. The difference (232, as in the seventh run) has not been traced net
by net; the goal is judged on sign-off's count.
