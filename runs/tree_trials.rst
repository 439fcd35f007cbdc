Clock tree trials for release 1.1
=================================

The register insertion delay of release 1.0 (307 ps at SS in sign-off) is set
by the I/Q delay unit: its 1,704 registers sit behind one datapath gate,
``u_dp_gate_iq_delay``, with five buffer levels under it, and the tree builder
pads every other branch to that depth with delay buffers. The trials below
split that gate into copies of at most ``cts_clone_size`` sinks, each placed
at its sinks' centroid, so that the branch gets shallower.

Each trial ran the clock tree stage alone (``flow/cts.tcl``, then
``flow/clock_report.tcl`` on ``4_2_cts.odb``) from the same scan database of
the release 1.1 RTL (SRAM clock gates in), with ``THREADS=4``. Figures are on
placement estimates, so they read higher than sign-off's extracted ones. The
1.0 row is the same clock report run on the tree stage of the 1.0 database
(commit 6add02a, ``make signoff THREADS=8``). An 8-thread rerun of trial A
gave the same mean and the same feed for every leaf and SRAM gate.

Results
-------

.. list-table:: Tree stage, ``clk`` registers at SS
   :header-rows: 1

   * - trial
     - split
     - mean insertion
     - skew
     - delay buffers
     - port registers, farthest from mean
     - worst setup / hold after repair
   * - 1.0
     - none
     - 329.9 ps
     - 65.0 ps
     - 23
     - +27.1 ps
     - +0.1 / +8.4 ps
   * - A
     - none
     - 331.7 ps
     - 66.9 ps
     - 23
     - +27.3 ps
     - +1.5 / +9.1 ps
   * - B
     - 400 sinks, 5 copies
     - 292.6 ps
     - 56.4 ps
     - 18
     - +25.7 ps
     - -7.0 / +9.1 ps
   * - C
     - 250 sinks, 7 copies
     - 309.1 ps
     - 42.4 ps
     - 19
     - +22.4 ps
     - +9.7 / +8.5 ps

   * - C2
     - 250 sinks, 7 copies, SRAM feeds chosen twice
     - 309.0 ps
     - 35.2 ps
     - 19
     - +15.4 ps
     - +9.7 / +8.5 ps
   * - D
     - B, and late gated branches pulled in
     - 276.1 ps
     - 70.2 ps
     - 18
     - +42.1 ps
     - +5.7 / +9.1 ps

No port register fell outside the 30 ps window of the flow at any corner in
trials A to C. Trial B lowered the mean by 37 ps and the skew by 9 ps against
release 1.0, trial C the mean by 21 ps and the skew by 23 ps. Trial B was
taken to the first release build, since the insertion delay is the figure
that the trial is for and its skew was still below that of 1.0 at the same
stage. Its one setup miss at the
estimate (-7.0 ps, from a configuration coefficient register into the
fractional delay filter) is left to the repair at global routing and the
ECO stage.

Trial D was run from the scan database of the release build, on trial B's
settings, to answer that miss at its cause. The coefficient registers sit
behind the two configuration gates, whose branches the tree builder had
padded to 318 and 322 ps against the 294 ps mean, so the stage also moved the
feed of every gate whose registers arrive more than 10 ps late on average up
the tree, as it does for the free leaves::

   cts: gate u_config.u_apply_gate.u_cell, 106 registers, from 317.7 to 291.6 ps, fed from delaynet_6_clk
   cts: gate u_config.u_pending_gate.u_cell, 105 registers, from 321.5 to 290.8 ps, fed from delaynet_3_clk

The setup miss went, but the mean fell by 16.5 ps, of which the 211 lifted
registers account for about 1.5 ps, so the rest of the tree came out earlier
as well. The reset synchronizers, free leaves already fed from the top of the
tree, ended 42 ps after the mean, outside the window, and every SRAM pin 26 to
31 ps after it. Trial D was not kept.

Trial B in sign-off
-------------------

The first release build took trial B's settings to sign-off. On extracted
wires the registers' mean insertion at SS was 272.5 ps, 34.5 ps below release
1.0, but the skew was 63.7 ps against the 56 ps goal (own clock report on the
final database)::

   clk ss: 4441 registers, latency mean 272.5 ps, from 240.2 to 303.9 ps, skew 63.7 ps; 144 port registers, farthest +31.3 ps from the mean, 2 outside 30 ps
     ss u_core_reset.release_async_q[0]_reg/CLK +31.3 ps
     ss u_core_reset.release_async_q[1]_reg/CLK +31.3 ps

The mean fell by 20 ps from the placement estimate, but the free leaves did
not: they hang under the tree builder's chain of eight delay buffers
(``delaybuf_10_clk`` to ``delaybuf_17_clk``) and ``clkbuf_regs_0_clk``, and
their climb had stopped at ``clk_regs`` because one more level was further
from the estimated mean. The free leaves now aim 20 ps ahead of the estimated
mean (``cts_leaf_lead``).

Trial C2 repeats trial C with the SRAM feeds chosen twice. Its skew at the
tree stage, 35.2 ps, is the lowest of all trials, its SRAM pins are within
5.1 ps of the mean, and its setup slack after repair is +9.7 ps, against
-7.0 ps for trial B. The second release build uses a split of 250 sinks with
the 20 ps lead of the free leaves.

The copies of trial B::

   cts: u_dp_gate_iq_delay.u_cell drives 232 sinks around (44.7, 34.3) um
   cts: u_dp_gate_iq_delay_u_cell_split1 drives 331 sinks around (87.4, 14.4) um
   cts: u_dp_gate_iq_delay_u_cell_split2 drives 359 sinks around (132.8, 15.6) um
   cts: u_dp_gate_iq_delay_u_cell_split3 drives 392 sinks around (145.7, 21.0) um
   cts: u_dp_gate_iq_delay_u_cell_split4 drives 394 sinks around (158.1, 14.8) um

SRAM clock pins
---------------

.. list-table:: SRAM clock pins at the tree stage, offset from the registers' mean at SS
   :header-rows: 1

   * - trial
     - ``u_delay_ram_i``
     - ``u_delay_ram_q``
     - ``u_table_bank0``
     - ``u_table_bank1``
   * - 1.0 (ungated)
     - +14.8 ps
     - +18.0 ps
     - +6.1 ps
     - +2.9 ps
   * - A
     - +32.0 ps
     - -2.0 ps
     - +2.3 ps
     - -1.3 ps
   * - B
     - +9.8 ps
     - +13.9 ps
     - +13.5 ps
     - +9.9 ps
   * - C
     - +34.9 ps
     - -0.6 ps
     - +1.6 ps
     - -2.0 ps

The delay RAM figures are the write pins; the read pins are within 1.5 ps of
them. The slew at TT was 18.8 to 19.8 ps on every gated pin, against 35.6 to
37.0 ps on the delay RAMs of 1.0, where one buffer drove both pins.

In trials A and C, ``u_delay_ram_i`` came out 32 to 35 ps late although its
feed had met the mean when it was chosen. A rerun of trial A with probes
showed the cause: the gates chosen after it were fed from the same ungated
chain of delay buffers, and their long clock wires loaded it, so the earlier
choice arrived 29 ps later. The stage now chooses every feed twice, once all
the gates hang on the chain. The release build chose the same feed
(``delaynet_16_clk``) for every gate in both passes, and its tree stage gave
exactly the figures of trial B, on 8 threads instead of 4.

Trials on the word-mapped netlist
---------------------------------

Mapping the register arrays word by word in synthesis (commit 71b2042)
changed the netlist, so the tree was judged again at the tree stage, from
the scan database of that netlist, with ``THREADS=4``. The own clock report
now also estimates the clock network's power at TT with the timer's default
activity, so that trees compare on it before routing. On the two earlier
release builds that estimate, taken at the tree stage, read 3.75 and 3.88 mW
against sign-off's 3.73 and 3.92 mW.

Each trial below tested one change of ``flow/cts.tcl`` on that database, and
the change was kept, or not, on the figures given. The trial databases and
logs are no longer on the machine; the figures are those written into the
flow's comments and commit messages when each trial ended.

.. list-table:: Tree-stage trials on the word-mapped netlist, figures at SS unless named
   :header-rows: 1
   :widths: 6 30 40 24

   * - trial
     - change
     - result
     - kept
   * - E0
     - the tree-stage flow of the second release build, on this netlist
     - clock network 4.11 mW at TT, of which the tree builder's dummy loads
       drew 0.47 mW
     - reference
   * - E1
     - no dummy loads (commit 7a24db2)
     - 3.64 mW, with 0.9 ps more skew
     - yes, and built as the third release build
   * - E2
     - SRAM feeds climbing one chain of delay buffers, as before
     - SRAM pins 10.7 to 21.1 ps after the register mean; the chain moves a
       feed by a whole delay buffer, and six gates loaded one net
     - reference
   * - E3
     - each SRAM gate tries the four nets of the ungated tree nearest the
       target, twice (commit f8e48a1)
     - pins within 8 ps of the mean after the second pass
     - yes
   * - E4
     - as E3, but on nets high up the tree with no buffer between
     - four gates' long wires put the DWA's port registers 31 ps after the
       mean
     - no
   * - E4b
     - as E4, and no register may come more than 5 ps later than before the
       gates hung
     - no candidate feed passed the bound
     - no
   * - E5
     - as E4b, with a feed buffer beside each feed (commit 6c13366)
     - its figures were not kept; the same tree stage is part of E8
     - yes
   * - E6
     - ``scan_mode`` repaired with its case analysis lifted (commit 2e9e72f)
     - the ``scan_mode`` port buffer drives 5 pins after repair
     - yes
   * - E7
     - the configuration gates' feeds climb, aimed 20 ps ahead of the mean
       (commit d3f9b74)
     - the coefficient registers' branch reached 265.8 ps against a mean of
       315.1 ps, skew 73.1 ps
     - no
   * - E8
     - the configuration gates aimed at the mean (commit b993c8a)
     - the tree stage of the fourth release build (8 threads): register
       mean 316.4 ps, skew 46.7 ps, 24 delay buffers, port registers within
       +22.4 ps of the mean, SRAM pins -5.6 to +8.2 ps from it; clock network
       3.70 mW at TT; setup +8.6 ps and hold +9.6 ps after repair. The apply
       gate's registers came from 357.0 to 327.9 ps, 8.7 ps after the mean,
       and the pending gate's from 344.8 to 321.7 ps
     - yes, in the fourth release build
   * - E9
     - E8 with the dummy loads back, from the scan database of the fourth
       release build
     - register mean 316.5 ps, skew 46.5 ps, 24 delay buffers and 161
       dummy loads, port registers within +26.4 ps, SRAM pins -5.7 to
       +8.0 ps; clock network 4.17 mW at TT; setup +10.1 ps and hold
       +9.0 ps after repair
     - no (a check of the insertion's cause)

E8 is the own clock report on the tree-stage database of the fourth release
build (``env CLOCK_STAGE=4_2_cts THREADS=4 openroad -no_init -exit
flow/clock_report.tcl``, commit b993c8a)::

   worst register clock slew at tt: 31.8 ps (u_fracdelay.upper_q[1][10]_reg/CLK)
   clk tt: 4441 registers, latency mean 230.4 ps, from 212.2 to 248.9 ps, skew 36.7 ps; 144 port registers, farthest +18.5 ps from the mean, 0 outside 30 ps
   clk ss: 4441 registers, latency mean 316.4 ps, from 292.1 to 338.8 ps, skew 46.7 ps; 144 port registers, farthest +22.4 ps from the mean, 0 outside 30 ps
   clk ff: 4441 registers, latency mean 182.0 ps, from 167.0 to 198.1 ps, skew 31.1 ps; 144 port registers, farthest +16.1 ps from the mean, 0 outside 30 ps
   hclk tt: 123 registers, latency mean 61.4 ps, from 60.0 to 62.9 ps, skew 2.9 ps; 111 port registers, farthest -1.5 ps from the mean, 0 outside 30 ps
   hclk ss: 123 registers, latency mean 86.4 ps, from 84.6 to 88.2 ps, skew 3.6 ps; 111 port registers, farthest -1.8 ps from the mean, 0 outside 30 ps
   hclk ff: 123 registers, latency mean 48.0 ps, from 46.7 to 49.2 ps, skew 2.5 ps; 111 port registers, farthest -1.3 ps from the mean, 0 outside 30 ps
   u_delay_ram_i.u_macro/wclk at ss: arrival 310.8 ps, -5.6 ps from the clk registers' mean; slew at tt 18.8 ps
   u_delay_ram_i.u_macro/rclk at ss: arrival 311.2 ps, -5.3 ps from the clk registers' mean; slew at tt 19.7 ps
   u_delay_ram_q.u_macro/wclk at ss: arrival 312.3 ps, -4.1 ps from the clk registers' mean; slew at tt 19.2 ps
   u_delay_ram_q.u_macro/rclk at ss: arrival 312.4 ps, -4.0 ps from the clk registers' mean; slew at tt 20.2 ps
   u_table_bank0.u_macro/clk at ss: arrival 324.6 ps, +8.2 ps from the clk registers' mean; slew at tt 19.8 ps
   u_table_bank1.u_macro/clk at ss: arrival 313.8 ps, -2.7 ps from the clk registers' mean; slew at tt 19.8 ps
   clock network power at tt, default activity: 3.701 mW (internal 1.699, switching 2.001, leakage 0.0012)

E9 answers why the release database's register insertion at SS (295.0 ps in
sign-off) sits above the 285.9 ps of the second release build. With the
dummy loads back, the mean at the tree stage is the same as E8's within
0.1 ps, and the tree again has 24 delay buffers, while the clock network
estimate rises by 0.47 mW. Leaving the dummy loads out therefore cost no
insertion; the rise came with the word-mapped netlist, whose tree stage
starts at 316.4 ps against 309.0 ps for trial C2 with the same split. E9 ran
``flow/cts.tcl`` of commit b993c8a without ``-dont_use_dummy_load`` on a copy
of the fourth build's ``4_1_scan.odb``, with ``THREADS=8``, and the clock
report on its tree-stage database.
