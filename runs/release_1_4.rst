Release 1.4 build
=================

Release 1.4 is release 1.3 with the start confirmation limited to writes.
Release 1.3 shifted every start into the channel's ``confirm_q``, so a read
also waited three ``hclk`` edges for the retimed bus reset and took 8 to 10
wait states, where release 1.2 took 5 to 7. A read changes nothing in the
core, so only a write's start is now shifted in and a read raises its request
at the edge at which the slave takes its word. The change is part of
``eco/events.patch`` and goes through the ECO stages on the release 1.1
database.

The build is the eleventh ECO run. Its checkout was a new checkout of commit
c4ab51b on a ``build/`` that held the tenth run's base stages.

- The base stages were not rerun. Every source input that the base sign-off
  report lists had the same SHA-256 as in that report, and no flow file had
  changed since it, so the base targets were marked up to date with ``make
  -t``.
- ``make eco-gds eco-image eco-handoff-views THREADS=8`` at commit 59fdd03
  ran the ECO stages.
- Commit 75e654b changed only the copy's testbench inside the patch. The
  patched copy's synthesis, run again on the new copy, gave a netlist equal
  byte for byte to the one that the stages had used (md5
  4461b3e40bae9b98afb684dbdfed4df3), so the ECO stages' outputs were marked up
  to date (``make -t``) instead of being rerun.
- The sign-off runs and own checks below ran at the commits named with them.

Cause and test
--------------

The fault was seen in the copy's bench, run in Verilator, with a test that
the ``ahb`` run now makes after its protocol corners: 102 register and table
reads with the datapath running, single (spaced by zero to three idle
``hclk`` cycles) and back to back, each of which must end within 7 wait
states. On the release 1.3 channel it failed at the first read::

   BENCH FAIL single read of 008 took 8 wait states, more than 7

On the mended channel it printed::

   bench: 102 register and table reads in steady operation took 5 to 7 wait states, mean 5.63, at most 7 allowed

Over all 12 runs of the copy's bench, reads (the guard after a reset left
out) took 5 to 7 wait states and writes 8 to 10 at a ``clk`` period of 0.909
ns, and 5 to 8 and 8 to 10 at 1.2 ns. At 1.2 ns the events run fails its race
pairs, on the release 1.3 channel as well, since its plan is timed for the
rated clock.

Two more changes to the copy's bench followed from the faster reads:

- The EVENTS race reads now go out three ``hclk`` edges after the point at
  which their offset is taken, so that the read and the clear of a pair raise
  their requests at the same edge. The 12 pairs still found the flag set
  exactly once each, with both outcomes.
- ``random_traffic`` leaves out an item that could end past its deadline. With
  the faster reads, the ``random`` run with seed 7 drew a four-item burst
  that started 99 edges before the COMMIT of frame 8 and took 151, and the
  run failed its own schedule check.

The first ECO sign-off run on the new database failed ``gatesim`` in the
copy's ``ahb`` run: the test read table word 200, which nothing had written,
and the netlist simulations power the SRAMs up unknown (``read of 720 gave
8f3be032``). Commit 75e654b reads only words that the protocol corners write.

The locked release 1.1 bench has the same schedule weakness as the copy's
bench had, and cannot be changed. Its ``random`` run with seed 7 fails on the
patched RTL and on both netlists::

   BENCH FAIL pending writes for the COMMIT of frame 8 ran past its boundary (time 16665.870 ns, clk edge 18334, core edge 500)

Every access that it made before the failure was answered correctly. Its
background bursts are budgeted at 90 ``clk`` edges but can take about 160,
and which burst comes last before a boundary depends on the random numbers
that its bus engine draws on idle cycles, which move with every change of the
slave's timing. The run stands open in ``signoff/pending`` under the name
``margao_etm_eco-locked``, which the locked runs take with ``-D
bench_set=-locked``. The other 10 locked runs pass on the patched RTL and on
both netlists.

ECO stages
----------

.. list-table:: ECO stages, eleventh run
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis of the patched copy
     - 80 s
     - 47,857 cells
   * - patch
     - 18 s
     - 52 changed endpoints, 12 new registers, 329 cells, 307 proved taps;
       the changed cones hold 833 cells of the patched netlist
   * - place
     - 77 s
     - 244 dead cells removed; the 9 EVENTS registers stitched into chain 2
       and the 3 confirmation registers into chain 7 as before; 341 cells
       placed, at most 3.4 um from their start, with no start cell moved; 63
       HB4 delay cells in two hold rounds; +2.4 ps setup and +5.9 ps hold on
       placement estimates
   * - route
     - 830 s
     - 795 touched nets and 308 that run over new cells. The scratch route
       left 0 markers of its own in 316 s, and the check found 111 markers on
       the patched block (108 on rerouted nets or new cells). One cleanup
       pass (729 s, 96 kept nets made routable, 8 far patches left out of the
       splice) left 0 on rerouted nets or new cells (3 between kept nets
       alone, 456 at tile edges), with 1,185 nets rerouted by the stage's
       count
   * - final
     - 54 s
     - chains traced (chain 2 at 643 flops, chain 7 at 122); +12.7 ps setup at
       SS and +6.4 ps hold at FF on extracted parasitics

.. figure:: 6_final_eco.png

   The eleventh run's ECO database (``make eco-image``, commit 59fdd03): the
   new cells in green, beside the configuration and AHB logic (top), the
   shaper (left of centre) and the I/Q delay (right).

ECO sign-off
------------

``make eco-handoff`` copied the ECO's views into ``handoff/``, and they were
committed (53123fd). At commit 75e654b, ``make own-checks-eco`` ended with
exit 0, the locked release 1.1 bench on the ECO netlist (``--only
design,gatesim`` with the locked design list) ended with ``SIGNOFF PARTIAL
margao_etm_eco-locked``, exit 0, its only open items being the seed 7 runs
above, and the sign-off run printed::

   SIGNOFF PASS margao_etm_eco: 30 passed; not applicable: antenna, levels, faults, record

Its mutant check caught 29 of 30 and 18 of 20, and the survivors are 2, 92
(now line 152 of the patched ``etm_channel.sv``) and 97, as in release 1.3.
The 21 figures that it recorded were committed (b0bfce2).

.. list-table:: ECO sign-off figures, eleventh run against the tenth (release 1.3)
   :header-rows: 1

   * - figure
     - eleventh run (release 1.4)
     - tenth run (release 1.3)
     - goal
   * - ``power_mw``
     - 38.16
     - 38.17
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
     - 0.617
     - 0.654
   * - register insertion at SS
     - 295.5 ps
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
     - +6.4 ps
     - >= 0
   * - ``cells_added``
     - 404 (341 from the patched netlist, 63 delay cells)
     - 406
     - 500
   * - ``cells_removed``
     - 244
     - 244
     - 
   * - ``nets_rerouted``
     - 1,416 (1,185 by the stage)
     - 1,411 (1,181 by the stage)
     - 1,500
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - wire length
     - 183,411 um
     - 183,287 um
     - 
   * - IR drop
     - 0.85% (5.96 mV)
     - 0.85% (5.96 mV)
     - 
   * - SLVT share (``loop_report_eco.rst``)
     - 9.1% (4,637 of 51,013)
     - 9.1% (4,648 of 51,015)
     - 15.2%
   * - mutants killed (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 26, 14

The stage counts 231 fewer rerouted nets than sign-off's ``frozen``, as in
the earlier runs; the difference has not been traced net by net, and the goal
is judged on sign-off's count. The bench figures change with the copy's
bench (21,003 cycles against 21,067), not with the design.

``--release`` on the same database at commit b0bfce2 printed::

   SIGNOFF PASS margao_etm_eco: 31 passed; not applicable: antenna, levels, faults

(``runs/release.txt``). The open rows of ``margao_etm_eco-locked`` do not
apply to this name.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` in a clean checkout of commit b0bfce2 with an empty
``build/`` rebuilt both databases in 109 minutes (base stages about 41
minutes, ECO stages about 17, beside the base's sign-off). It printed::

   SIGNOFF PASS margao_etm: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS margao_etm_eco: 30 passed; not applicable: antenna, levels, faults, record

``make own-checks`` and ``make own-checks-eco`` ended with exit 0, and the
locked bench on the ECO netlist ended with ``SIGNOFF PARTIAL
margao_etm_eco-locked``, exit 0, its only open items being the seed 7 runs.
The figures that both ``--record`` runs wrote equal the committed ones in
``runs/signoff.csv``, and the own checks' reports differ from the committed
ones only in the commit that they name. The ECO netlist's md5
(3c329671f54b4a491555518eb93e0828) equals that of the eleventh run, and the
route stage again counted 1,185 rerouted nets.
