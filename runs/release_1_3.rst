Release 1.3 build
=================

Release 1.3 is release 1.2 with the channel's start confirmation: the slave
raises a request three ``hclk`` edges after it takes the command word and
drops the command if its retimed reset is set at any of those edges, so a
write that ``hresetn`` cuts off in its first data-phase cycle can no longer
load the data that the master drives after the fall. The change is part of
``eco/events.patch`` and goes through the ECO stages on the release 1.1
database, like the EVENTS register.

The build is the tenth ECO run. Its checkout began as a clean checkout of
commit 568d27e with an empty ``build/`` and was moved forward by commits in
the same checkout.

- ``make gds layout-image THREADS=8`` at commit 568d27e built the base
  stages. Their flow inputs are those of every later commit.
- ``make eco-gds eco-image eco-handoff-views THREADS=8`` at commit 0ffd8fc
  ran the ECO stages.
- Commit cf2f787 changed only the copy's testbench inside the patch. The
  patched copy's synthesis, run again by hand on the new copy, gave a netlist
  equal byte for byte to the one that the stages had used, so the ECO stages'
  outputs were marked up to date (``make -t`` and ``touch`` on the views) instead of being rerun.
- The sign-off runs and own checks below ran at the commits named with them.

Base
----

Stage times at 8 threads were 75 s for synthesis, 201 s for placement, 746 s
for the clock tree, 166 s for global routing, 1,460 s for detailed routing and
118 s for the hold ECO. ``signoff run signoff/margao_etm.toml --record``
printed::

   SIGNOFF PASS margao_etm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures in ``runs/signoff.csv`` were unchanged, so the release 1.1
database rebuilt exactly, and ``make own-checks`` ended with exit 0.

ECO stages
----------

.. list-table:: ECO stages, tenth run
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis of the patched copy
     - 83 s
     - 48,150 cells
   * - patch
     - 19 s
     - 52 changed endpoints, 12 new registers, 330 cells, 307 proved taps;
       the changed cones hold 835 cells of the patched netlist
   * - place
     - 97 s
     - 244 dead cells removed; the 9 EVENTS registers stitched into chain 2
       on ``clknet_3_0__leaf_clk_regs`` and the 3 confirmation registers into
       chain 7 on ``clknet_4_12_0_hclk`` (the leaf of
       ``u_channel.req_q_reg``); 342 cells placed with no start cell moved;
       64 HB4 delay cells in two hold rounds; +2.4 ps setup and +5.2 ps hold
       on placement estimates
   * - route
     - 1,075 s
     - 797 touched nets and 304 that run over new cells. The scratch route
       left 0 markers of its own in 420 s, and the check found 106 markers of
       the patch. One cleanup pass (967 s, 90 kept nets made routable, 9 far
       patches left out of the splice) left 0 (3 between kept nets alone, 468
       at tile edges), with 1,181 nets rerouted by the stage's count
   * - final
     - 46 s
     - chains traced (chain 2 at 643 flops, chain 7 at 122); +12.7 ps setup at
       SS and +6.4 ps hold at FF on extracted parasitics

ECO sign-off
------------

``make eco-handoff`` copied the ECO's views into ``handoff/``, and they were
committed (fc2e961) before the sign-off run. At that commit,
``signoff run signoff/margao_etm_eco.toml --record`` printed SIGNOFF PASS
(30 passed). Its mutant check left five survivors: 2, 92 and 97 of the
verification guide's table, and two new ones, 13 (the first stage of the
channel's core-in-reset synchronizer stuck at 1) and 29 (the HOLD state's move
to ERROR_FIRST encoded as an unused state). Commit cf2f787 added a trial for
each to the copy's bench. Applied by hand to a copy of the RTL, mutant 13
failed the new ``reset_core`` trial (bank 1 read after a COMMIT killed 2.0 ns
after its start) and mutant 29 the new ``reset_bus`` trial (the held read of
0x018 answered OKAY).

At commit cf2f787, ``make own-checks-eco`` ended with exit 0, the locked
release 1.1 bench passed on the ECO netlist (``--only design,gatesim`` with
the locked design list, exit 0), and the sign-off run printed::

   SIGNOFF PASS margao_etm_eco: 30 passed; not applicable: antenna, levels, faults, record

Its mutant check caught 29 of 30 and 18 of 20, and the survivors are 2, 92 and
97. The 21 figures that it recorded were committed (05da47f), and
``--release`` on the same database at that commit printed SIGNOFF PASS
(``runs/release_1_3.txt``).

.. list-table:: ECO sign-off figures, tenth run against the ninth (release 1.2)
   :header-rows: 1

   * - figure
     - tenth run (release 1.3)
     - ninth run (release 1.2)
     - goal
   * - ``power_mw``
     - 38.17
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
     - 0.617
     - 0.618
     - 0.654
   * - register insertion at SS
     - 295.4 ps
     - 295.4 ps
     - 307 ps
   * - ``clock_skew_ns``
     - 0.0517
     - 0.0517
     - 0.056
   * - setup slack at SS
     - +12.7 ps
     - +12.7 ps
     - >= +10 ps
   * - hold slack (FF)
     - +6.4 ps
     - +3.6 ps
     - >= 0
   * - ``cells_added``
     - 406 (342 from the patched netlist, 64 delay cells)
     - 393
     - 500
   * - ``cells_removed``
     - 244
     - 243
     - 
   * - ``nets_rerouted``
     - 1,411 (1,181 by the stage)
     - 1,385 (1,153 by the stage)
     - 1,500
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - wire length
     - 183,287 um
     - 183,362 um
     - 
   * - IR drop
     - 0.85% (5.96 mV)
     - 0.85% (5.96 mV)
     - 
   * - SLVT share (``loop_report_eco.rst``)
     - 9.1% (4,648 of 51,015)
     - 9.2% (4,684 of 51,003)
     - 15.2%
   * - mutants killed (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 26, 14

The stage counts 230 fewer rerouted nets than sign-off's ``frozen``, as in
the earlier runs; the difference has not been traced net by net, and the goal
is judged on sign-off's count. The bench figures change with the copy's
longer ``reset_bus`` run (21,067 cycles against 18,123), not with the design.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` in a clean checkout of commit d34235c with an empty
``build/`` rebuilt both databases in 85 minutes (base stages about 49 minutes,
ECO stages about 21, beside the base's sign-off). It printed::

   SIGNOFF PASS margao_etm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS margao_etm_eco: 30 passed; not applicable: antenna, levels, faults, record

``make own-checks``, ``make own-checks-eco`` and the locked bench on the ECO
netlist ended with exit 0. The figures that both ``--record`` runs wrote equal
the committed ones in ``runs/signoff.csv``, and the own checks' reports differ
from the committed ones only in the commit that they name (the ECO netlist's
md5 included). The ECO stages repeated the tenth run's counts: 52 endpoints,
342 cells placed, 1,181 nets rerouted by the stage, +12.7 ps of setup and
+6.4 ps of hold.
