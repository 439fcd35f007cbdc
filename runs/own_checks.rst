Own checks
==========

The checks that sign-off does not make were run on the first routed database
(flow scripts of commit 80100aa) and on the earlier stages. Each was also run
once on a bad input and once where it could not run, and failed both times.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - time
   * - ``make xcheck-rtl``
     - RTL
     - pass: no unknown on ``sm_enable``, ``dac_valid``, ``hreadyout`` or
       ``hresp`` over 987 clk and 359 hclk edges after each reset, 17 AHB
       accesses
     - 0.7 s
   * - ``make xcheck-netlist``
     - synthesized netlist, 48,000 cells
     - pass, same figures
     - 70 s
   * - ``make scan-check``
     - final netlist and chain report
     - pass: 7 chains of 634 to 635 flops on clk and one of 119 on hclk
       (4,558 flops), pattern flushed with no mismatch
     - 80 s
   * - ``make loop-vt-check``
     - final database with its SPEF
     - loop slack +212.5 ps at SS; SLVT 7,443 of 52,177 cells, 14.3%
     - 40 s
   * - ``make size-check``
     - final database
     - 52,177 placed cells (+4.4% on the plan's 50,000), utilization 59.8%
     - 3 s
   * - ``make check-reset``
     - synthesized netlist
     - pass: each of the three synchronizers retimed by two flops
     - 5 s

The loop slack covers paths from and to ``u_requantizer.error_state*_q``
only. The final stage's own summary printed 190.8 ps for every path into
those registers, whose worst starts at the core reset retiming flop.

Failures seen
-------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
   * - four-state
     - RTL copy without the requantizer error-state reset
     - 859 unknown samples, ``sm_enable`` first unknown at 67.7 ns
   * - scan shift
     - one scan input tied to its own flop's output
     - chain 3 breaks after ``u_fracdelay.upper_q[0][81]_reg``
   * - scan shift
     - one flop's scan enable tied to 0
     - 331 of 700 mismatches on chain 5
   * - loop and Vt
     - every third LVT cell swapped to SLVT (42.5%)
     - SLVT share over 25%
   * - size
     - 9,000 cells removed
     - 38,816 cells and 49.6% utilization, outside the bands
   * - reset retiming
     - ``tests/cases/reset_one_stage.v``
     - ``u_sync1 is retimed by u_retime, which reaches 2 flops``

Missing databases, a missing SPEF, a missing tool on the path and a forced
time-out each made the check fail with its reason.

The band of 40,000 to 60,000 placed cells and the utilization range of 50%
to 70% in ``size-check`` are the project's own bounds around the plan's
50,000 cells and 54% start. Weak points: the RTL view of the four-state
check is X-optimistic where case statements hide unknowns, and the scan
check runs in two-state Verilator, so an unknown on ``scan_out`` is not seen.

Loop report
-----------

``make loop-vt-check`` also writes ``runs/loop_report.rst``. Besides the two
bars above, it times the DWA pointer update as a second loop, lists the worst
path of each loop stage by stage with its logic depth, cell count, routed wire
length and metal layers, and counts the SLVT cells on those paths. The state
registers are found by name, and their number must equal the bits that the
RTL declares (44 error-state bits, 5 pointer bits). Paths into the state from
the reset retiming flops, the configuration registers and the datapath
registers are listed apart and are not counted as the loop. To check another
database, set ``CHECK_DB`` and ``CHECK_SPEF``, and set ``CHECK_COMMIT`` when
the database was not built from the checkout's HEAD.

The report in the repository was made from the saved second routed database
(flow of commit 1ea5e84) in 46 s on 4 threads::

   make loop-vt-check CHECK_DB=build/snap2/6_final.odb \
     CHECK_SPEF=build/snap2/6_final.spef CHECK_COMMIT=1ea5e84 THREADS=4

.. list-table::
   :header-rows: 1

   * - loop
     - worst setup slack at SS
     - worst path
     - logic depth
     - cells (SLVT)
     - wire
     - layers
   * - requantizer state update
     - +210.9 ps
     - ``error_state3_q[0]`` to ``error_state1_q[10]``
     - 14
     - 16 (8)
     - 49.0 um
     - M2, M3
   * - DWA pointer update
     - +377.4 ps
     - ``pointer_q[0]`` to ``pointer_q[3]``
     - 10
     - 12 (9)
     - 39.2 um
     - M2 to M4

SLVT cells are 7,337 of 55,095 (13.3%) in the block and 17 of 28 (60.7%) on
the two paths. The worst path into the error state overall starts at the core
reset retiming flop ``u_core_reset.release_q[1]`` (+195.0 ps), and the one
from the datapath reset register ``u_config.dp_rst_q`` has +297.9 ps. Both
stand in the report's table of paths apart from the loop. The routed lengths
that the script decodes from the database were compared with the DEF routes of
four path nets and agreed to 0.1 um.

.. list-table:: Loop report on bad inputs
   :header-rows: 1

   * - bad input
     - what it reported
     - exit
   * - copy of the second database with the eleven ``error_state4_q``
       registers renamed, through ``make loop-vt-check``
     - ``u_requantizer.error_state*_q* matches 33 registers and 33 D pins,
       rtl/etm_requantizer.sv declares 44 bits``
     - make: Error 1, report left as it was
   * - floorplan database of the synthesized netlist, not placed or routed
     - ``net _43690_ on a loop path has no routed wire``
     - 1, no report written
   * - copy of the second database with every third LVT logic cell swapped
       to SLVT
     - ``SLVT 23256 of 55095 standard cells, 42.2%, limit 25%`` and
       ``FAIL on swapped_slvt.odb, SLVT share above the limit``
     - 1, report written with the verdict FAIL

The two bad copies were made from the saved database with scratch OpenROAD
scripts that rename the instances and swap the masters in the database. The
SLVT share on the loop paths has no bar of its own. The wire length counts
every branch of each net on the path, not only the branch that the path takes.

Die outline, cells by kind and drop maps
----------------------------------------

``make check-floorplan`` now also holds the die to its outline (aspect 1.98 to
2.02, at most 14,560 um2). On the second routed database, whose die is 168.48
x 86.40 um, it reports
``die_outline FAILED (die 168.48 x 86.40 um, 14556.7 um2 (at most 14560),
aspect 1.950 (1.98 to 2.02))``
(``CHECK_DB=build/snap2/6_final.odb openroad -no_init -exit
scripts/check_floorplan.tcl``), and passes on the third.

``make size-check`` now counts the placed cells by kind (logic, clock, hold,
scan and repair buffers). The counts are a report, with no bar of their own.
On the second routed database they were 45,171 logic, 480 clock, 6,458 hold, 9
scan and 2,977 repair and port buffers.

``make ir-map`` (``scripts/ir_map.py``) draws sign-off's node voltages. It
stops with ``ir_map: no DIEAREA in /dev/null`` and exit 1 when the DEF that
gives the die is missing or empty, and with an error when the voltage file
holds no node.

Release 1.1
-----------

``make signoff THREADS=8`` ran every own check beside sign-off on the second
release 1.1 build (commit 80d0655), and ``make own-checks`` ended with exit 0
(``build/flow/logs/own_checks.log``)::

   xcheck: PASS on the rtl view
   xcheck: PASS on the netlist view
   scan: PASS on 6_final.v
   loop_vt: SLVT 4741 of 51719 standard cells, 9.2%, limit 25%
   loop_vt: PASS on 6_final.odb
   size: placed cells by kind: 45763 logic, 503 clock, 3263 hold, 99 scan, 2091 repair and port buffers
   size: PASS on 6_final.odb
   latency: PASS on the rtl view
   latency: PASS on the netlist view
   gate-check: PASS, 11 runs on rtl/

``check-reset`` passed on the synthesized netlist and, as it must, failed on
``tests/cases/reset_one_stage.v``. The gate check now also binds a monitor
to each of the six SRAM clock pins; the margao-etm verification document
gives its counts and the changed RTL copies that fail it.

Release 1.1, release database
-----------------------------

``make signoff THREADS=8`` ran every own check beside sign-off on the fourth
release 1.1 build (commit b993c8a), and ``make own-checks`` ended with exit 0
(``build/flow/logs/own_checks.log``)::

   xcheck: PASS on the rtl view
   xcheck: PASS on the netlist view
   scan: PASS on 6_final.v
   loop_vt: SLVT 4539 of 50853 standard cells, 8.9%, limit 25%
   loop_vt: SLVT 0 of 28 cells on the worst loop paths, 0.0%
   loop_vt: PASS on 6_final.odb
   size: placed cells by kind: 45424 logic, 363 clock, 3148 hold, 101 scan, 1817 repair and port buffers
   size: PASS on 6_final.odb
   latency: PASS on the rtl view
   latency: PASS on the netlist view
   gate-check: PASS, 11 runs on rtl/

``check-reset`` passed on the synthesized netlist and, as it must, failed on
``tests/cases/reset_one_stage.v``. The own clock report on the final database
(``runs/release_1_1.rst``) put every SRAM clock pin within 11.2 ps of the
register mean at SS. ``size-check`` counts the six SRAM clock buffers, whose
names end in ``_buffer`` and not ``_clock_buffer``, as logic cells, and the
six SRAM feed buffers (``clkbuf_sram_feed_*``) as clock cells; the band and
utilization it judges count every placed cell and are not affected.
