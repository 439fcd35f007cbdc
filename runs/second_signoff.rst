Second routed database
======================

The first complete sign-off run (``first_signoff.rst``) missed setup by
9.0 ps on the coefficient paths and hold by 7.6 ps on two scan links, and
showed the reset synchronizers 41 ps from the mean clock arrival at SS,
against the 30 ps window. The clock tree and global routing stages were
changed, and the design was taken from the clock tree to GDS again (flow of
commit 1ea5e84, without its scan-enable pass, which came after).

Causes and fixes
----------------

- The tree builder clocked the configuration registers about 35 ps late,
  which took slack from the coefficient paths into the fractional-delay
  filter and moved the reset synchronizers out of the port window. Late
  free leaves are now pulled up one level of the tree.
- The SRAM clock pins, taken off before the tree, were first fed from the
  nearest leaf through a BUFx8. That clocked them 80 ps late with 73 ps of
  slew at TT and cost 3,935 hold buffers. Each SRAM now gets a BUFx16f
  moved up the tree until its arrival matches the flops (316 to 327 ps
  against a 310 ps mean at SS).
- Hold repair inside incremental global routing rerouted after every
  buffer and stalled on 4,835 endpoints. It now runs on placement estimates
  with a 20 ps margin, because extraction read a scan link 15 ps worse than
  the global routes, and the block is routed again in about 35 s.
- A repair stage after detailed routing (fill removed, repair, refill,
  incremental reroute) went from no violation to 947,000 in the first pass
  of the router. It was stopped and removed.

Sign-off
--------

``signoff run signoff/margao_etm.toml -D layout=COPY --record`` on a copy of
the database, 15 minutes on 8 cores::

   SIGNOFF FAIL margao_etm (not signed off): 25 passed; failed: slack,
   electrical; open: ir

   fail hold/func/FF: -0.002023 ns (at least 0), u_cordic.magnitude_q[9]_reg/QN to u_table_bank1.u_macro/addr_in[1]; 1 of 9359 endpoints miss
   fail slew/func/SS: 4559 pins over; worst u_dwa.mask1_q[27]_reg/SE 43.16 ns (at most 0.32)

Setup now passes at every corner. The one hold miss is the table bank's 50 ps
hold time against a clock that arrives 17 ps after the launching flop's. The
slew fault is new: the scan enable reaches all 4,559 SE pins from its port
buffer. Both modes hold ``scan_en`` constant, so no repair pass is bound to
buffer the net. The first database passed this check; why its scan enable
was buffered and this one's was not has not been traced. The scan stage now lifts the case analysis for one repair pass (a
scratch run gave 85 buffers), but this database predates it. Both items and
the IR limit stand in ``signoff/pending``, and with them the verdict is
OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - first database
     - second database
   * - setup slack SS / TT / FF (ps)
     - -9.0 / 227.7 / 312.3
     - 6.2 / 228.5 / 311.5
   * - hold slack SS / TT / FF (ps)
     - 3.8 / -3.7 / -7.6
     - 20.0 / 9.4 / -2.0
   * - clock latency / skew / slew at TT (ps)
     - 311 / 101 / 30.6
     - 310 / 86 / 30.4
   * - placed cells
     - 52,177
     - 55,095
   * - utilization
     - 59.8%
     - 61.1%
   * - SLVT share
     - 14.3%
     - 13.3%
   * - modulator loop slack at SS (ps)
     - 212.5
     - 210.9
   * - wire length (um)
     - 188,702
     - 191,014
   * - power (mW)
     - 54.6
     - 55.2
   * - IR drop, SRAM pin / worst standard cell
     - 3.72% / 2.07%
     - 3.73% / 2.07%
   * - electrical
     - pass
     - scan enable slew

The extra 2,900 cells are hold buffers, mostly on scan links that join flops
of different clock leaves; ordering the chains by leaf after the tree is
built would remove many of them. The own checks passed on this database:
``scan-check`` (every chain flushed, no mismatch), ``loop-vt-check`` (210.9
ps, 13.3%) and ``size-check`` (55,095 cells, 61.1%).

Not run on this database: shift-mode timing beyond what sign-off times, and
any ECO.
