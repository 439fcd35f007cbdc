Runs
====

Each row is one run of the flow, newest last. Setup figures are at the SS
corner in functional mode and hold at FF; before the clock tree the clocks
are ideal. Area is OpenROAD's design area (cells, taps and macros) for the
placement runs and sign-off's standard-cell area for the full pass. An empty
cell means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - stock ABC script
     - before 1d07bed
     - placement
     - -159.8
     - -19,886
     - 
     - 
     - 
     - 47,621
     - 7,466
     - ``synthesis_abc_script.rst``
   * - own delay script
     - 1d07bed
     - placement
     - -15.6
     - -84.3
     - 
     - 
     - 
     - 47,742
     - 7,631
     - ``trial_placement.rst``
   * - first full pass
     - 80100aa
     - GDS, sign-off
     - -9.0
     - -17.0
     - -7.6
     - 0
     - 0
     - 52,177
     - 6,738
     - ``first_signoff.rst``
   * - second route
     - 1ea5e84
     - GDS, sign-off
     - 6.2
     - 0
     - -2.0
     - 0
     - 0
     - 55,095
     - 6,915
     - ``second_signoff.rst``
   * - trials: grid, leaf clusters, ECO
     - c9be8e8
     - placement, tree, ECO on the second database
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``closure_trials.rst``
   * - third route (make signoff, clean checkout)
     - 8621a83
     - GDS, sign-off PASS
     - 12.4
     - 0
     - 6.6
     - 0
     - 0
     - 51,830
     - 6,851
     - ``third_signoff.rst``
   * - tree trials A to D (release 1.1)
     - 72a152e and before
     - tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tree_trials.rst``
   * - hold ECO proof on the third database
     - 3c0d319
     - ECO, GDS, drc, lvs, routing, slack
     - 11.8
     - 0
     - 17.8
     - 0
     - 0
     - 51,849
     - 
     - ``eco_proof.rst``
   * - first release 1.1 build (make signoff, clean checkout)
     - 72a152e, ECO of 3c0d319
     - GDS, sign-off FAIL (opens after the ECO)
     - 11.8
     - 0
     - 6.6
     - 0
     - 0
     - 51,992
     - 6,874
     - ``release_1_1.rst``
   * - second release 1.1 build (make signoff, clean checkout)
     - 80d0655
     - GDS, sign-off OPEN (rtl, clock power)
     - 10.5
     - 0
     - 9.2
     - 0
     - 0
     - 51,719
     - 6,846
     - ``release_1_1.rst``
   * - tree trials E0 to E9 (release 1.1, word-mapped netlist)
     - 71b2042 to b993c8a
     - tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tree_trials.rst``
   * - third release 1.1 build (make signoff, clean checkout)
     - 7a24db2
     - GDS, sign-off FAIL (setup +7.1 ps, scan_mode slew)
     - 7.1
     - 0
     - 6.8
     - 
     - 0
     - 
     - 
     - ``release_1_1.rst``
   * - fourth release 1.1 build (make signoff, clean checkout)
     - b993c8a
     - GDS, sign-off PASS (with the rebuilt views, fa2cc8c)
     - 12.9
     - 0
     - 6.4
     - 0
     - 0
     - 50,853
     - 6,768
     - ``release_1_1.rst``
   * - release 1.2 ECO, development run (on the fourth release 1.1 build)
     - ECO scripts of ba61885
     - ECO route with 232 router markers, 24 shorts; final views for timing
     - 12.7
     - 
     - 3.7
     - 
     - 232 router markers
     - 50,853 + 393 - 243
     - 
     - ``eco_stage.rst``
   * - release 1.2 build, base (make signoff, clean checkout)
     - aaaf695 (base stages), 207d365 (sign-off)
     - GDS, base sign-off PASS
     - 12.9
     - 0
     - 6.4
     - 0
     - 0
     - 50,853
     - 6,768
     - ``release_1_2.rst``
   * - release 1.2 build, ECO third run
     - d44da49
     - ECO route, stage FAIL (193 router markers, 2 shorts, 47 on the patch's nets)
     - 
     - 
     - 
     - 
     - 193 router markers
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 build, ECO fourth run (incremental router in rounds)
     - d582b54
     - ECO route, two rounds, stopped (179 router markers, 3 shorts)
     - 
     - 
     - 
     - 
     - 179 router markers
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 build, ECO fifth run (scratch route) and ECO sign-off
     - 48d0a60 (route), b7678d4 (read step, sign-off)
     - GDS; ECO sign-off FAIL on routing, drc, rebuilt (27 passed)
     - 12.7
     - 0
     - 3.6
     - 0
     - 103 router markers, 23 deck markers
     - 51,003
     - 6,783.8
     - ``release_1_2.rst``
   * - release 1.2 build, ECO sixth run (rounds with the router's checker)
     - 672f814 (route stage, run by hand)
     - ECO route, two rounds, stopped (108 markers of the patch)
     - 
     - 
     - 
     - 
     - 108 markers of the patch
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 build, ECO seventh run (cleanup passes), ``make signoff``
     - 74009f4
     - base SIGNOFF PASS (29 passed); ECO sign-off FAIL on routing, drc (28 passed)
     - 12.7
     - 0
     - 3.6
     - 0
     - 2 router markers, 1 deck marker
     - 51,003
     - 6,783.8
     - ``release_1_2.rst``
   * - release 1.2 build, ECO eighth run (neighbours routable), ``make signoff``, stopped
     - 5821a57
     - base SIGNOFF PASS (29 passed); ECO route stopped in cleanup pass 3 (17 markers of the patch)
     - 
     - 
     - 
     - 
     - 17 markers of the patch
     - 
     - 
     - ``release_1_2.rst``
   * - release 1.2 build, ECO ninth run (far patches left out), ``make signoff`` and ``--release``
     - 8f77784 (build), 2cf46bc (release run)
     - base SIGNOFF PASS (29 passed); ECO SIGNOFF PASS (31 passed, ``--release``)
     - 12.7
     - 0
     - 3.6
     - 0
     - 0 router markers, 0 deck markers
     - 51,003
     - 6,783.8
     - ``release_1_2.rst``, ``release_1_2.txt``
   * - release 1.3 build, ECO tenth run (start confirmation in the channel), stages by ``make``, ``--record`` and ``--release``
     - 0ffd8fc (ECO stages), cf2f787 (``--record``), 05da47f (release run)
     - base SIGNOFF PASS (29 passed); ECO SIGNOFF PASS (30 passed with ``--record``, 31 with ``--release``)
     - 12.7
     - 0
     - 6.4
     - 0
     - 0 router markers, 0 deck markers
     - 51,015
     - 6,785.6
     - ``release_1_3.rst``, ``release_1_3.txt``
   * - release 1.3, ``make signoff`` from a clean checkout with an empty ``build/``
     - d34235c
     - base SIGNOFF PASS (29 passed); ECO SIGNOFF PASS (30 passed), figures as recorded
     - 12.7
     - 0
     - 6.4
     - 0
     - 0 router markers, 0 deck markers
     - 51,015
     - 6,785.6
     - ``release_1_3.rst``
   * - release 1.4 build, ECO eleventh run (writes confirmed, reads not), stages by ``make``, ``--record`` and ``--release``
     - 59fdd03 (ECO stages), 75e654b (``--record``), b0bfce2 (release run)
     - base stages of the release 1.3 build, unchanged; ECO SIGNOFF PASS (30 passed with ``--record``, 31 with ``--release``)
     - 12.7
     - 0
     - 6.4
     - 0
     - 0 router markers, 0 deck markers
     - 51,013
     - 6,785.6
     - ``release_1_4.rst``, ``release.txt``
   * - release 1.4, ``make signoff`` from a clean checkout with an empty ``build/``
     - b0bfce2
     - base SIGNOFF PASS (29 passed); ECO SIGNOFF PASS (30 passed), figures as recorded
     - 12.7
     - 0
     - 6.4
     - 0
     - 0 router markers, 0 deck markers
     - 51,013
     - 6,785.6
     - ``release_1_4.rst``
