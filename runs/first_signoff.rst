First complete sign-off run
===========================

The first routed database (``make gds`` at commit 80100aa, saved as a copy
and judged with ``signoff run signoff/margao_etm.toml -D layout=COPY``) went
through every check in both modes and at every corner. It took 14 minutes on
6 cores. The verdict line::

   SIGNOFF FAIL margao_etm (not signed off): 24 passed; failed: structure,
   crossings, ir, slack, record

Function, equivalence, layout and decks passed: the bench on the RTL and on
both netlists from random and all-ones starts, coverage (100% lines, 99.1%
branches), mutants (29 of 30 and 18 of 20), equivalence of the final netlist
with synthesis and with the RTL, placement, grid, routing (no router marker),
DRC (no marker outside the rules that stock blocks break) and LVS.

Structure and crossings
-----------------------

::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   fail unlisted/func: 78 crossings with no [[crossing]] entry: u_channel.ack_q_reg (clk) to ...

The slave decodes only ``htrans[1]``, since NONSEQ and SEQ both start a
transfer, so ``htrans[0]`` joined the listed unread inputs with that reason.
The crossing entries named registers by their RTL output nets, which the
netlist does not keep, because the ASAP7 scan flops drive only QN. They now
name the flop instances, and the core-in-reset flag crossing into ``clk`` has
an entry of the reset scheme. A rerun of structure and crossings on the same
database passed both.

Slack
-----

::

   fail setup/func/SS: -0.009039 ns (at least 0), u_config.coef_q[1][2]_reg/QN to u_fracdelay.lower_q[1][76]_reg/D; 4 of 9362 endpoints miss, by 0.01698 ns in all
   fail hold/func/FF: -0.007584 ns (at least 0), u_cordic.magnitude_q[9]_reg/QN to u_config.slew_q[14]_reg/SI; 2 of 9359 endpoints miss, by 0.008664 ns in all

The setup misses run from the applied coefficient registers in the
configuration block, north of the core, to the first multiplier stage of the
fractional-delay filter, whose 24 partial products each read the coefficient
word. The hold misses are two scan links that stitching by location joined
across units, with no cell between the flops. Both sets are small and local,
and are left to repair on the routed database.

Static IR drop
--------------

::

   fail drop/VDD: 3.6876 % (at most 3), 25.8 mV at u_delay_ram_i.u_macro (107.492, 19.104)
   fail drop/VSS: 3.7166 % (at most 3), 26 mV at u_delay_ram_i.u_macro (107.492, 18.72)

The worst point is the supply pin of a delay RAM. The analysis gives each
delay RAM 8.1 mW: 6.1 mW from the typical-only Liberty view and the 2 mW of
the limits' ``macro_mw`` on top (``power/instances.tsv``), and each table bank
5.1 mW. The requirements count 2 mW per SRAM, so the limit misstates them;
the item stands open with that reason. The worst standard cell, next to the
delay RAMs, sees 2.07% on VDD and 2.04% on VSS (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ns)
     - -0.009 / 0.228 / 0.312
   * - hold slack, func SS / TT / FF (ns)
     - 0.004 / -0.004 / -0.008
   * - clock latency / skew / slew at TT
     - 311 ps / 101 ps / 30.6 ps
   * - placed cells / logic cells / registers
     - 52,177 / 45,023 / 4,564
   * - utilization
     - 59.8%
   * - wire length
     - 188,702 um, 479,187 vias
   * - power (workload, TT)
     - 54.6 mW, of which SRAMs 26.3 mW
   * - IR drop, worst standard cell / SRAM pin
     - 2.07% / 3.72%

Not run: the record check, which needs ``runs/signoff.csv`` from a run with
``--record``.
