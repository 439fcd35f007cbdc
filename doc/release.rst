margao-etm release 1.0
======================

Release 1.0 is the envelope tracking modulator as one flat ASAP7 hard macro,
168.48 x 84.24 um, clocked at 1.1 GHz on ``clk`` and 400 MHz on ``hclk``. It is
tagged ``v1.0``. The routed database of the release is the third routed
database, which ``make signoff`` built from a clean checkout of commit
8621a83 (``runs/third_signoff.rst``). Later commits up to the tag change only
records, documents and own checks.

Verdict
-------

``signoff run signoff/margao_etm.toml --record``, run by ``make signoff``,
printed SIGNOFF PASS on that database with an empty pending list, and
``signoff run signoff/margao_etm.toml --release`` printed SIGNOFF PASS, as
recorded in ``runs/release.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, TT, FF
     - +12.4 ps, +243.0 ps, +323.6 ps
   * - hold slack at FF, TT, SS
     - +6.6 ps, +14.3 ps, +21.4 ps
   * - envelope latency
     - 32 ``clk`` cycles after every reset
   * - I/Q delay
     - 32 + D cycles, D from 0 to 511
   * - placed cells
     - 51,830
   * - utilization
     - 60.6% of a 164.16 x 82.08 um core
   * - SLVT share
     - 15.2%
   * - worst static drop
     - 0.82% (VDD), 0.80% (VSS)
   * - clock latency and skew at SS
     - 307 ps, 56 ps
   * - clock slew at TT
     - 41.3 ps
   * - power on the workload at TT
     - 46.0 mW

Contents
--------

- ``rtl/``, ``constraints/``, ``flow/`` and the Makefile, from which ``make
  signoff`` rebuilds the database and ``make handoff`` the views.
- ``handoff/``: abstract LEF, Liberty at SS, TT and FF, and the resolved SDC of
  both modes at each corner. The GDS, netlists and SPEF are rebuilt by ``make
  handoff``, not committed.
- ``doc/integration.rst``: pins, clocks, budgets, resets, scan and supplies
  for the integrator.

Open items
----------

- Two mutants in the whole design and two in the control logic survive;
  ``doc/verification.rst`` gives their reasons.
- The SRAMs have typical-only views, so every figure that rests on them
  (their paths, power and drop) is an estimate.
- The clock insertion delay is set by the tree builder's balancing buffers on
  the shallow branches of the clock tree.
