Synthesis for delay
===================

The first full synthesis mapped the logic with Yosys's default ABC script and
its adder map. The netlist met the 909 ps target inside ABC, with 42,098
cells at ``FD_TAPS`` = 4, but placement then reported::

   wns max -159.81
   tns max -19886.02
   Design area 7466 um^2 62% utilization.
   cells 47621

The worst paths ran through the CORDIC iterations and the fractional-delay
multipliers. Their adders had been mapped as near-ripple chains: a lone
22-bit addition took about 460 ps at SS, against the roughly 650 ps of logic
that a stage has once flop overhead, uncertainty and derate are paid. The
default script sizes gates for the period but does not restructure for depth,
and ABC's own timing knows neither wires nor the flop's clock-to-output.

The fix was in the synthesis script, not the RTL. Carries are now built with
Yosys's Kogge-Stone adder map before ABC, and ``flow/abc_delay.script``
restructures for depth and maps each pass for the least delay. The same RTL
then placed as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - default script
     - own delay script
   * - cells after synthesis
     - 42,098
     - 47,696
   * - SLVT share after synthesis
     - 7.5%
     - 19.1%
   * - placed WNS (ps)
     - -159.8
     - -15.6
   * - placed TNS (ps)
     - -19,886
     - -84.3

The cost is 13% more cells and a higher SLVT share out of synthesis, which
repair later has to stay within (the limit is 25% on the routed database).
The figures of the second column come from ``make place`` at commit 1d07bed;
those of the first from a run of the same flow with the default script on an
earlier state of the RTL, whose log was not kept.
