Release 1.1 builds
==================

Release 1.1 gates the SRAM clocks, splits the I/Q delay unit's clock gate and
recovers leakage in the ECO stage, with the function, latency, floorplan,
grid, constraints and locked limits of release 1.0. Four release builds were
run, each by ``make signoff THREADS=8`` from a clean checkout with an empty
``build/``. The fourth (commit b993c8a) is the release database.

First release build
-------------------

``make signoff THREADS=8`` from a clean checkout of commit 72a152e, with the
ECO stage of commit 3c0d319 pulled in before that stage ran, split the I/Q
delay gate into copies of 400 sinks (trial B). Its sign-off run printed
SIGNOFF FAIL, with 23 checks passed::

   SIGNOFF FAIL margao_etm (not signed off): 23 passed; failed: rtl, routing, lvs, parasitics, rebuilt, goals

- ``routing``, ``lvs`` and ``parasitics`` found 7,138 of 52,148 signal nets
  open, all of them on the 2,897 cells that the ECO stage had swapped between
  Vt flavours. ``repair_timing`` destroys the wires of every net whose cell it
  has seen change, and the stage wrote its database from that session. The
  swaps are now applied in a session of their own (``flow/eco_swap.tcl``),
  which checks that every routed net keeps its wires. Rerun on the same routed
  database, it kept all 52,139 routed nets.
- ``goals`` failed on the skew, 63.7 ps against 56 ps (see the tree trials).
- ``rebuilt`` failed because the committed hand-off views were still those of
  release 1.0, as expected before ``make handoff``.
- ``rtl`` failed, see below.

The power goals were met on this database, so its figures show what the
gates save. The table is written by ``scripts/power_parts.py`` from the two
sign-off runs.

Second release build
--------------------

``make signoff THREADS=8`` from a clean checkout of commit 80d0655, with
copies of 250 sinks and the free clock leaves aimed 20 ps ahead of the
estimated mean, took 1 h 35 min to the hand-off views. The stages' own
figures::

   grt: after repair, worst setup slack -7.1 ps, worst hold slack 14.0 ps
   eco: extracted, worst setup slack 4.3 ps, worst hold slack 9.2 ps
   eco: 5 cells swapped to a faster Vt, worst setup slack 10.5 ps, worst hold slack 9.2 ps
   eco: 2854 SLVT cells with 120 ps of slack swapped to LVT, worst setup slack 10.5 ps
   eco: 2859 cells swapped on the routed database, 51858 routed nets kept, wrote build/flow/5_3_eco.odb
   eco: hold is met, routing kept, wrote build/flow/5_3_eco.odb

Its sign-off run printed SIGNOFF FAIL, 26 checks passed::

   FAIL  rtl          5 of 6 items passed, 899 s
           fail registers: 169 of 4506 registers' next states differ from the RTL: u_halfband.z0_q[15], u_halfband.z0_q[16], u_halfband.z0_q[17], u_cordic.magnitude_q[0], u_cordic.magnitude_q[10] and 164 more
   FAIL  goals        14 of 15 items passed, 0 s
           fail clock_power_mw: 3.9172 (at most 3.79)
   SIGNOFF FAIL margao_etm (not signed off): 26 passed; failed: rtl, rebuilt, goals; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed on the hand-off views of release 1.0, which were then
rebuilt from this database and committed. The other two are listed in
``signoff/pending``:

- ``rtl`` pairs the RTL's registers with the netlist's by name. Synthesis
  keeps ``u_halfband.tap_q`` and ``u_config.coef_pending_q`` as 64-bit words,
  so netlist register ``tap_q[j][16m+b]`` holds RTL ``tap_q[4j+m][b]``, and the
  name ``tap_q[1][0]`` exists on both sides for different registers. The
  unpaired points are the registers that read those arrays, and the
  registers that differ lie downstream of them. The check found no
  counterexample (its ``abc.cases`` holds none), a rerun with ``--seed 2``
  gave the same points, and ``equiv`` (synthesis netlist to final) and
  ``gatesim`` (22 runs bit-exact on the final netlist) passed. The same
  check passed on the tree-stage database of trial B, which has the same
  synthesis netlist, and failed on the scan-stage database, so whether the
  pairing recovers depends on the netlist around it. Keeping the arrays'
  names in synthesis is the planned fix; it changes the netlist, so it needs
  a new build.
- The clock network draws 3.92 mW against 3.79 mW. The seven gate copies and
  their sub-trees cost about 0.19 mW over the five copies of the first
  build, which drew 3.73 mW but reached 63.7 ps of skew. No build met both.

Clock tree
~~~~~~~~~~

Own clock report on the final database with extracted parasitics
(``env CLOCK_STAGE=6_final openroad -no_init -exit flow/clock_report.tcl``)::

   worst register clock slew at tt: 40.8 ps (u_fracdelay.history_q[1][6]_reg/CLK)
   clk tt: 4441 registers, latency mean 209.2 ps, from 194.3 to 226.2 ps, skew 32.0 ps; 143 port registers, farthest +11.9 ps from the mean, 0 outside 30 ps
   clk ss: 4441 registers, latency mean 285.9 ps, from 266.5 to 308.9 ps, skew 42.4 ps; 143 port registers, farthest +15.5 ps from the mean, 0 outside 30 ps
   clk ff: 4441 registers, latency mean 166.2 ps, from 154.0 to 180.0 ps, skew 25.9 ps; 143 port registers, farthest +9.6 ps from the mean, 0 outside 30 ps
   hclk ss: 123 registers, latency mean 86.7 ps, from 85.1 to 88.2 ps, skew 3.2 ps; 111 port registers, farthest -1.7 ps from the mean, 0 outside 30 ps
   u_delay_ram_i.u_macro/wclk at ss: arrival 290.3 ps, +4.3 ps from the clk registers' mean; slew at tt 19.0 ps
   u_delay_ram_i.u_macro/rclk at ss: arrival 289.7 ps, +3.7 ps from the clk registers' mean; slew at tt 17.9 ps
   u_delay_ram_q.u_macro/wclk at ss: arrival 294.0 ps, +8.0 ps from the clk registers' mean; slew at tt 18.2 ps
   u_delay_ram_q.u_macro/rclk at ss: arrival 294.7 ps, +8.8 ps from the clk registers' mean; slew at tt 21.0 ps
   u_table_bank0.u_macro/clk at ss: arrival 290.2 ps, +4.3 ps from the clk registers' mean; slew at tt 17.8 ps
   u_table_bank1.u_macro/clk at ss: arrival 290.7 ps, +4.8 ps from the clk registers' mean; slew at tt 19.0 ps

Figures
~~~~~~~

Sign-off figures, release 1.0 from its release run and release 1.1 from the
second build's run. The fourth build's are in its own section.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.0
     - release 1.1
   * - ``power_mw`` (SRAM allowance included)
     - at most 39.5 mW
     - 45.98 mW
     - 38.67 mW
   * - ``macro_power_mw`` (allowance included)
     - at most 11.5 mW
     - 18.33 mW
     - 11.09 mW
   * - ``clock_power_mw``
     - at most 3.79 mW
     - 3.79 mW
     - 3.92 mW (pending)
   * - ``leakage_power_mw``
     - at most 0.654 mW
     - 0.654 mW
     - 0.620 mW
   * - register insertion at SS (``clock_latency_ns``)
     - at most 307 ps
     - 307.3 ps
     - 285.9 ps
   * - skew at SS (``clock_skew_ns``)
     - at most 56 ps
     - 56.3 ps
     - 42.4 ps
   * - clock slew at TT
     - at most 60 ps
     - 41.3 ps
     - 40.8 ps
   * - setup slack at SS, TT, FF
     - at least +10 ps at SS
     - +12.4, +243.0, +323.6 ps
     - +10.5, +244.1, +341.0 ps
   * - hold slack at FF, TT, SS
     - at least 0 at FF
     - +6.6, +14.3, +21.4 ps
     - +9.2, +18.7, +29.0 ps
   * - worst static drop, VDD and VSS
     - at most 3%
     - 0.82%, 0.80%
     - 0.88%, 0.94%
   * - placed cells
     - about 50,000
     - 51,830
     - 51,719
   * - SLVT share (own ``loop-vt-check``)
     - at most 15.2%
     - 15.2%
     - 9.2%
   * - modulator loop slack at SS (own ``loop-vt-check``)
     - reported
     - +192.5 ps
     - +127.4 ps

The loop slack fell because the leakage recovery swapped loop cells with
more than 120 ps of slack back to LVT. The drop maps are ``runs/ir_vdd.png``
and ``runs/ir_vss.png``, both worst at hold cells on the east edge.

Power by part
~~~~~~~~~~~~~

Written by ``python3 scripts/power_parts.py 1.0=RUN_1_0 1.1=RUN_1_1`` from
``power/instances.tsv`` and ``report.json`` of the two sign-off runs. The
SRAM rows are Liberty power alone. The allowance is ``macro_mw`` (1.9 mW on
each table bank, 0.4 mW on each delay RAM), which sign-off adds to
``macro_power_mw`` and ``power_mw``.

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1

   * - part
     - 1.0
     - 1.1
   * - u_table_bank0 (Liberty)
     - 3.10
     - 3.10
   * - u_table_bank1 (Liberty)
     - 3.09
     - 0.13
   * - u_delay_ram_i (Liberty)
     - 6.07
     - 1.63
   * - u_delay_ram_q (Liberty)
     - 6.07
     - 1.63
   * - SRAMs (Liberty)
     - 18.33
     - 6.49
   * - allowance
     - 0.00
     - 4.60
   * - clock network
     - 3.79
     - 3.92
   * - sequential
     - 8.74
     - 8.74
   * - combinational
     - 15.13
     - 14.93
   * - SRAMs (macro_power_mw)
     - 18.33
     - 11.09
   * - leakage
     - 0.654
     - 0.620
   * - total (power_mw)
     - 45.98
     - 38.67
   * - total, Liberty only
     - 45.98
     - 34.07

The shadow bank draws only its leakage, since the workload makes no table
access, and each delay RAM 1.63 mW, so with the allowance every SRAM counts
2.03 mW or more. All SRAM figures rest on typical-only views and are
estimates.

Sign-off with the views and the pending list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the hand-off views rebuilt and committed and the two items pending
(commit 74a0b67), ``signoff run signoff/margao_etm.toml --record --out
build/signoff/record`` on the same database printed::

   SIGNOFF OPEN margao_etm (not signed off): 27 passed; open: rtl, goals; not applicable: frozen, antenna, levels, faults, record

Its figures were in ``runs/signoff.csv`` at commit 74a0b67. The release run
on the same database printed SIGNOFF FAIL with 28 checks passed and ``rtl``
and ``goals`` failed, since no item may be pending at release
(``runs/release_1_1_second.txt``).

DRC on further draws
~~~~~~~~~~~~~~~~~~~~

The deck runs on 36 of the die's 153 windows of 10 um, drawn by a seed. Five
further draws were run on the same GDS, each with ``signoff run
signoff/margao_etm.toml --only drc --seed N --out build/signoff/drc_N``:

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - markers in the stock rules, not judged
   * - default
     - pass
     - 22,007
   * - 1
     - pass
     - 21,601
   * - 2
     - pass
     - 21,340
   * - 3
     - pass
     - 22,490
   * - 4
     - pass
     - 22,007
   * - 5
     - pass
     - 22,620

Every draw passed with no marker outside the stock rules, and the GDS held
every wire, via, pin and cell of the database. Seed 4 counted as many stock
markers as the default draw. The six draws cover at most 216 window draws of
153, with repeats, so some windows may still be unchecked by the deck; the
router's own check and sign-off's ``routing`` check cover the whole block.

Third release build
-------------------

The second build left two items open. The rtl pairing was answered in
synthesis: the coarse memory pass had packed four words of
``u_halfband.tap_q`` and ``u_config.coef_pending_q`` into one 64-bit word
named after the first, and mapping the arrays first with ``memory -nowiden``
keeps every word under its own name (commit 71b2042). On the scan-stage
database of that netlist, sign-off's ``rtl`` check passed (344 s, 113 of
14,261 points on random cycles), where the same check had failed on the scan
database of the second build. The clock power was answered at the tree stage:
the tree builder's dummy loads drew 0.47 mW of the 4.11 mW that the own clock
report estimated for the tree at TT in a tree-stage trial on that netlist,
and without them the estimate fell to 3.64 mW with 0.9 ps more skew at SS
(commit 7a24db2, ``runs/tree_trials.rst``).

``make signoff THREADS=8`` from a clean checkout of commit 7a24db2 took
1 h 33 min with the sign-off run. Sign-off printed SIGNOFF FAIL with 26
checks passed and ``electrical``, ``rebuilt`` and ``goals`` failed:

- ``rtl`` passed (856 s, 117 of 14,261 points on random cycles), so the
  pairing item is closed by the word-wise mapping.
- ``clock_power_mw`` was 3.51 mW against the 3.79 mW goal, met for the first
  time with the skew goal: insertion 295.5 ps and skew 52.6 ps at SS. The own
  clock report on the tree stage had estimated 3.64 mW, and 3.53 mW on the
  final database.
- ``electrical`` found 10 pins over the 320 ps slew limit at SS, the worst at
  359.6 ps, all on the ``scan_mode`` net. Both modes hold ``scan_mode``
  constant, so the repair left its one port buffer driving every clock
  gate's test enable and the reset bypasses, and the SRAM gates beside their
  pins had lengthened that net. The tree stage now repairs with that case
  analysis lifted (commit 2e9e72f).
- ``goals`` failed on setup, +7.1 ps against +10 ps at SS. The worst path ran
  from ``u_config.coef_q`` into ``u_fracdelay``, whose launch branch the tree
  builder had padded to about 35 ps after the register mean, against 76 ps
  of clock skew, all on SLVT cells, so the ECO stage found no cell to speed
  up. The tree stage now pulls the two configuration gates' feeds up the tree
  (commits d3f9b74 and b993c8a).
- ``rebuilt`` failed on the views of the second build, as expected before
  ``make handoff``.

The other figures of this build: power 38.06 mW (11.09 mW in the SRAMs with
the allowance), leakage 0.619 mW, hold +6.8 ps at FF. The own clock report
on the final database put the SRAM clock pins 14.8 to 22.6 ps after the
register mean at SS, so one pin missed the 20 ps of V3 by 2.6 ps, with 37.2 ps
of clock slew at TT. The SRAM feeds now each take their clock through a feed
buffer and may be chosen on any net of the ungated tree (commits f8e48a1 and
6c13366, ``runs/tree_trials.rst``). The logs and databases of this build are
no longer on the machine, so the figures above are those taken from its run
when it ended, with no report excerpt.

Fourth release build
--------------------

``make signoff THREADS=8`` from a clean checkout of commit b993c8a, which
carries the word-wise mapping, the tree without dummy loads, the SRAM feed
buffers, the ``scan_mode`` repair and the configuration gates' pull-in, took
1 h 34 min to the GDS and 2 h with the hand-off views, the sign-off run and
the own checks. The tree stage (trial E8 in ``runs/tree_trials.rst``) took
24 min, most of it in choosing the SRAM feeds. The stages' own figures::

   cts: gate u_config.u_apply_gate.u_cell from 357.0 to 327.9 ps at u_config.coef_q\[1\]\[10\]_reg/CLK, fed from delaynet_12_clk
   cts: gate u_config.u_pending_gate.u_cell from 344.8 to 321.7 ps at u_config.coef_pending_q\[1\]\[15\]_reg/CLK, fed from delaynet_12_clk
   cts: scan_mode port buffer drives 5 pins after repair
   cts: setup_wns_ps 8.6
   cts: hold_wns_ps 9.6
   grt: after repair, worst setup slack -0.9 ps, worst hold slack 14.7 ps
   eco: extracted, worst setup slack 10.0 ps, worst hold slack 6.4 ps
   eco: 1 cells swapped to a faster Vt, worst setup slack 13.8 ps, worst hold slack 6.4 ps
   eco: 2748 SLVT cells with 120 ps of slack swapped to LVT, worst setup slack -6.6 ps
   eco: after leakage recovery, worst setup slack 12.9 ps, worst hold slack 6.4 ps
   eco: 2745 cells swapped on the routed database, 51141 routed nets kept, wrote build/flow/5_3_eco.odb
   final: setup_wns_ps 12.9
   final: hold_wns_ps 6.4
   final: drc 0

Its sign-off run (``--record``, started by ``make signoff``) printed::

   FAIL  goals        15 of 16 items passed, 0 s
           fail pending/clock_power_mw: nothing fails under the pending row margao_etm:goals:clock_power_mw: remove the row
   SIGNOFF FAIL margao_etm (not signed off): 27 passed; failed: rebuilt, goals; not applicable: frozen, antenna, levels, faults, record

Every goal was met, ``rtl`` passed (7 of 7 items, 923 s) and
``electrical`` passed. ``goals`` failed only because the clock power row was
still in the pending list, and ``rebuilt`` on the views of the second build.
The views were rebuilt from this database and committed, and the pending
list emptied (commit fa2cc8c). The own checks all passed
(``build/flow/logs/own_checks.log``; ``runs/own_checks.rst``).

Sign-off with the rebuilt views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same checkout, pulled to commit fa2cc8c, with no flow input changed,
the two runs on the same database printed::

   signoff run signoff/margao_etm.toml --record --out build/signoff/record -j 7
   SIGNOFF PASS margao_etm: 29 passed; not applicable: frozen, antenna, levels, faults, record

   signoff run signoff/margao_etm.toml --release --out build/signoff/release -j 7
   SIGNOFF PASS margao_etm: 30 passed; not applicable: frozen, antenna, levels, faults

The release run's excerpt is ``runs/release_1_1.txt``, and the record's figures
``runs/signoff.csv``.

Clock tree
~~~~~~~~~~

Own clock report on the final database with extracted parasitics
(``env CLOCK_STAGE=6_final THREADS=1 openroad -no_init -exit
flow/clock_report.tcl``)::

   worst register clock slew at tt: 40.6 ps (u_cordic.x_q[8][1]_reg/CLK)
   clk tt: 4441 registers, latency mean 215.9 ps, from 196.8 to 235.4 ps, skew 38.6 ps; 144 port registers, farthest +19.5 ps from the mean, 0 outside 30 ps
   clk ss: 4441 registers, latency mean 295.0 ps, from 268.9 to 320.8 ps, skew 51.9 ps; 144 port registers, farthest +24.1 ps from the mean, 0 outside 30 ps
   clk ff: 4441 registers, latency mean 171.6 ps, from 156.0 to 188.5 ps, skew 32.5 ps; 144 port registers, farthest +16.9 ps from the mean, 0 outside 30 ps
   hclk tt: 123 registers, latency mean 61.2 ps, from 59.4 to 63.6 ps, skew 4.2 ps; 111 port registers, farthest +2.5 ps from the mean, 0 outside 30 ps
   hclk ss: 123 registers, latency mean 85.3 ps, from 83.5 to 88.1 ps, skew 4.6 ps; 111 port registers, farthest +2.8 ps from the mean, 0 outside 30 ps
   hclk ff: 123 registers, latency mean 48.2 ps, from 46.4 to 50.5 ps, skew 4.1 ps; 111 port registers, farthest +2.3 ps from the mean, 0 outside 30 ps
   u_delay_ram_i.u_macro/wclk at ss: arrival 298.3 ps, +3.3 ps from the clk registers' mean; slew at tt 19.0 ps
   u_delay_ram_i.u_macro/rclk at ss: arrival 297.2 ps, +2.2 ps from the clk registers' mean; slew at tt 17.8 ps
   u_delay_ram_q.u_macro/wclk at ss: arrival 283.8 ps, -11.2 ps from the clk registers' mean; slew at tt 19.1 ps
   u_delay_ram_q.u_macro/rclk at ss: arrival 292.3 ps, -2.6 ps from the clk registers' mean; slew at tt 19.4 ps
   u_table_bank0.u_macro/clk at ss: arrival 303.8 ps, +8.8 ps from the clk registers' mean; slew at tt 17.7 ps
   u_table_bank1.u_macro/clk at ss: arrival 300.3 ps, +5.3 ps from the clk registers' mean; slew at tt 19.0 ps
   clock network power at tt, default activity: 3.590 mW (internal 1.696, switching 1.892, leakage 0.0012)

Every SRAM clock pin arrives within 11.2 ps of the register mean at SS, so
V3 is met, and the port registers are within 24.1 ps of it, inside the 30 ps
window. The register insertion at SS is 295.0 ps, which meets the 307 ps
goal and is 9.1 ps above the 285.9 ps mean that the second build reached.
The word-wise netlist's tree stage started at a mean of 316.4 ps, against
309.0 ps for trial C2 on the earlier netlist with the same split, and this
tree has 24 delay buffers against 19. With the dummy loads back (trial E9),
the tree-stage mean moved by 0.1 ps, so leaving them out did not cost it.

Figures
~~~~~~~

.. list-table:: Sign-off figures, release 1.0 (its release run), the second release 1.1 build and the fourth (its record run)
   :header-rows: 1

   * - figure
     - goal
     - 1.0
     - 1.1, second build
     - 1.1, fourth build
   * - ``power_mw`` (SRAM allowance included)
     - at most 39.5 mW
     - 45.98 mW
     - 38.67 mW
     - 38.11 mW
   * - ``macro_power_mw`` (allowance included)
     - at most 11.5 mW
     - 18.33 mW
     - 11.09 mW
     - 11.09 mW
   * - ``clock_power_mw``
     - at most 3.79 mW
     - 3.79 mW
     - 3.92 mW
     - 3.57 mW
   * - ``leakage_power_mw``
     - at most 0.654 mW
     - 0.654 mW
     - 0.620 mW
     - 0.616 mW
   * - register insertion at SS
     - at most 307 ps
     - 307.3 ps
     - 285.9 ps
     - 295.0 ps
   * - skew at SS
     - at most 56 ps
     - 56.3 ps
     - 42.4 ps
     - 51.9 ps
   * - clock slew at TT
     - at most 60 ps
     - 41.3 ps
     - 40.8 ps
     - 40.6 ps
   * - SRAM clock pins from the register mean at SS (own clock report)
     - within 20 ps
     - not gated
     - +3.7 to +8.8 ps
     - -11.2 to +8.8 ps
   * - setup slack at SS, TT, FF
     - at least +10 ps at SS
     - +12.4, +243.0, +323.6 ps
     - +10.5, +244.1, +341.0 ps
     - +12.9, +235.6, +329.9 ps
   * - hold slack at FF, TT, SS
     - at least 0 at FF
     - +6.6, +14.3, +21.4 ps
     - +9.2, +18.7, +29.0 ps
     - +6.4, +26.5, +43.0 ps
   * - worst static drop over both rails
     - at most 3%
     - 0.82%
     - 0.94%
     - 0.85%
   * - placed cells
     - about 50,000
     - 51,830
     - 51,719
     - 50,853
   * - SLVT share (own ``loop-vt-check``)
     - at most 15.2%
     - 15.2%
     - 9.2%
     - 8.9%
   * - modulator loop slack at SS (own ``loop-vt-check``)
     - reported
     - +192.5 ps
     - +127.4 ps
     - +141.5 ps
   * - registers unpaired against the RTL (``rtl``)
     - none
     - none
     - 169 of 4,506 (pending)
     - none
   * - mutants killed, whole design and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The drop maps are ``runs/ir_vdd.png`` (worst 0.75%) and ``runs/ir_vss.png``
(worst 0.85%), made by ``make ir-map`` from this build's sign-off run.

Power by part
~~~~~~~~~~~~~

The fourth build's column is written by ``python3 scripts/power_parts.py
"1.1 fourth build=build/signoff/margao_etm"`` from its sign-off run. The 1.0
column is that of the table above, made by the same script from the release
run of 1.0, whose folder this machine no longer holds.

.. list-table:: Power on the workload at TT, mW
   :header-rows: 1

   * - part
     - 1.0
     - 1.1, fourth build
   * - u_table_bank0 (Liberty)
     - 3.10
     - 3.10
   * - u_table_bank1 (Liberty)
     - 3.09
     - 0.13
   * - u_delay_ram_i (Liberty)
     - 6.07
     - 1.63
   * - u_delay_ram_q (Liberty)
     - 6.07
     - 1.63
   * - SRAMs (Liberty)
     - 18.33
     - 6.49
   * - allowance
     - 0.00
     - 4.60
   * - clock network
     - 3.79
     - 3.57
   * - sequential
     - 8.74
     - 8.70
   * - combinational
     - 15.13
     - 14.76
   * - SRAMs (macro_power_mw)
     - 18.33
     - 11.09
   * - leakage
     - 0.654
     - 0.616
   * - total (power_mw)
     - 45.98
     - 38.11
   * - total, Liberty only
     - 45.98
     - 33.51

Against release 1.0, the SRAMs draw 11.84 mW less on Liberty power, the
clock network 0.22 mW less and the logic 0.47 mW less; on Liberty power
alone the block draws 33.51 mW, 12.47 mW (27%) less. All SRAM figures rest
on typical-only views and are estimates.

DRC on further draws
~~~~~~~~~~~~~~~~~~~~

Five further draws on this build's GDS, each with ``signoff run
signoff/margao_etm.toml --only drc --seed N --out build/signoff/drc_N``:

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - markers in the stock rules, not judged
   * - default (record run)
     - pass
     - 21,602
   * - 1
     - pass
     - 21,693
   * - 2
     - pass
     - 21,399
   * - 3
     - pass
     - 22,283
   * - 4
     - pass
     - 22,051
   * - 5
     - pass
     - 22,203

Each run printed ``PASS drc 3 of 3 items passed`` and SIGNOFF PARTIAL, as a
run of one check must, with 0 markers outside the stock rules. As for the
second build, six draws of 36 windows cover at most 216 window draws of the
153, with repeats, so some windows may be unchecked by the deck; the
router's own check and sign-off's ``routing`` check cover the whole block.

Not run or not met
------------------

- The register insertion at SS of the release database, 295.0 ps, meets the
  307 ps goal. It is 9.1 ps above the 285.9 ps mean that the second build
  reached.
- The logs and databases of the first three builds and of the tree trials
  are no longer on the machine. Their figures here are those recorded when
  each run ended.
- The own stand-in for ``rtl`` of the second build (a sequential miter of RTL
  and netlist in ABC, with registers unpaired) did not close: bounded
  checking found no difference in 10 frames from reset, and the unbounded
  proofs timed out at 11 and 15 minutes, so none is committed. ``rtl`` passes
  on the release database, so no stand-in is needed there.
- ``size-check`` counts the six SRAM clock buffers
  (``u_*_u_macro_*_buffer``) as logic cells, since its pattern for them
  predates their name; the six feed buffers count as clock cells.
