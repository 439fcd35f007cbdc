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
