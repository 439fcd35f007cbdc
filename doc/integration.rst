margao-etm integration guide
============================

``margao_etm`` is one flat ASAP7 hard macro, the envelope tracking modulator
of one transmit chain. It takes transmit I/Q on its west edge, drives the
supply modulator's 62 switch-stage enables and the delayed I/Q on its east
edge, and is configured over AHB-Lite on its north edge. It runs on two
asynchronous clocks, ``clk`` at 1.1 GHz and ``hclk`` at 400 MHz. The
transceiver carries two instances, one for each transmit chain.

This guide tells you how to place, clock, constrain, supply and test the
block. The views that you need are listed in the README of ``handoff/``;
those of release 1.1 are in ``handoff/release_1_1/``. What the ports and
registers do is specified in the margao-etm
interface.

Views and figures
-----------------

Every view is built from the routed database by ``make handoff``, and
``make signoff`` builds them too. The figures in this guide that come from a
layout name the run that gave them. They were taken on the fourth release
1.1 build, the release database, which ``make signoff THREADS=8`` built from
a clean checkout of commit b993c8a. Its ECO stage swapped Vt on the routed
block and added no hold cell, because hold was met. The LEF, Liberty and SDC
files in ``handoff/release_1_1/`` were rebuilt from that database. Release
1.2 (commit 2cf46bc) adds the EVENTS register as an ECO on that database,
release 1.3 (commit 05da47f) adds the slave's start confirmation in the same
way, and release 1.4 confirms only writes. The release 1.4 ECO database (the
eleventh ECO run in ``runs/release_1_4.rst``) is signed off, and its LEF,
Liberty and SDC files are in ``handoff/``. Its pins, outline, clocks, budgets and supplies are those
of release 1.1 (sign-off's ``frozen`` check found no change to ports, pins,
their order or the outline). What changes for the integrator is the EVENTS
register, three more wait states on every register or table write, scan
chains 2 and 7, and the timing models and constraints rebuilt from the ECO
database. Where this guide gives a release 1.4 figure, it names that
database.

The Liberty models and the SDC files are in ps and fF, like the kit's
standard cells.

Outline and pins
----------------

The abstract (``margao_etm.lef``) gives the block's size (168.48 x 84.24
um), every pin and the obstructions. Signal pins are 0.024 um wide and 0.192
um deep and sit on the die edge, on M4 on the west and east edges and on M5
on the north and south edges, on the kit's track grid. The core is inset
2.16 um from the west and east edges and 1.08 um from the north and south
edges. Each group is centred on the point given below and runs in the
order listed, west to east on the north and south edges and north to south
on the west and east edges. M1 to M7 are obstructed over the whole block, so
your signals must not cross it below M8.

.. list-table:: Pin map (``flow/floorplan.tcl``)
   :header-rows: 1

   * - edge
     - layer
     - pitch (um)
     - centred on
     - pins in order
   * - west
     - M4
     - 0.96
     - middle of the edge
     - ``tx_i[15:0]``, ``tx_q[15:0]``, ``tx_valid``
   * - east
     - M4
     - 0.48
     - middle of the edge
     - ``sm_enable[61:0]``
   * - east
     - M4
     - 0.48
     - 24.48 um below the middle
     - ``dac_i[15:0]``, ``dac_q[15:0]``, ``dac_valid``
   * - north
     - M5
     - 0.288
     - middle of the edge
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``,
       ``hclk``, ``hresetn``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``
   * - south
     - M5
     - 0.48
     - middle of the edge
     - ``scan_in[7:0]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_mode``,
       ``scan_out[7:0]``

Place the block with its west edge towards the digital front end and its east
edge towards the supply modulator and the RF DAC path, since the port budgets
below assume short wires on the west edge. The abstract carries no antenna
figures, and the kit's technology LEF has no antenna rules.

Clocks
------

Both clock pins are on the block's own trees. The Liberty models give each
clock's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``.

.. list-table:: Clock insertion delay in the Liberty models, rising edge, ps (fourth release 1.1 build, commit b993c8a, ``make signoff THREADS=8``)
   :header-rows: 1

   * - corner
     - ``clk`` min
     - ``clk`` max
     - ``hclk`` min
     - ``hclk`` max
   * - SS, 0.63 V, 100 C
     - 231.0
     - 293.6
     - 59.9
     - 69.6
   * - TT
     - 173.2
     - 219.5
     - 44.9
     - 52.4
   * - FF
     - 140.0
     - 178.2
     - 36.6
     - 43.0

At every corner the Liberty minimum reads lower than the earliest register
latency, and the maximum lower than the latest, as the block's clock report
gives them on the same database with extracted parasitics. The port budgets below count from its mean.

.. list-table:: Register clock latency, ps (fourth release 1.1 build, commit b993c8a, ``env CLOCK_STAGE=6_final openroad -no_init -exit flow/clock_report.tcl``)
   :header-rows: 1

   * - corner
     - ``clk`` mean
     - ``clk`` earliest to latest
     - ``hclk`` mean
     - ``hclk`` earliest to latest
   * - SS
     - 295.0
     - 268.9 to 320.8
     - 85.3
     - 83.5 to 88.1
   * - TT
     - 215.9
     - 196.8 to 235.4
     - 61.2
     - 59.4 to 63.6
   * - FF
     - 171.6
     - 156.0 to 188.5
     - 48.2
     - 46.4 to 50.5

Each SRAM clock pin has a clock gate of its own. At SS the pins are reached
from 11.2 ps before to 8.8 ps after the ``clk`` registers' mean (same
report).

.. list-table:: SRAM clock pins (fourth release 1.1 build, own clock report on the final database)
   :header-rows: 1

   * - pin
     - arrival at SS, ps
     - from the ``clk`` mean, ps
     - slew at TT, ps
   * - ``u_table_bank0.u_macro/clk``
     - 303.8
     - +8.8
     - 17.7
   * - ``u_table_bank1.u_macro/clk``
     - 300.3
     - +5.3
     - 19.0
   * - ``u_delay_ram_i.u_macro/rclk``
     - 297.2
     - +2.2
     - 17.8
   * - ``u_delay_ram_i.u_macro/wclk``
     - 298.3
     - +3.3
     - 19.0
   * - ``u_delay_ram_q.u_macro/rclk``
     - 292.3
     - -2.6
     - 19.4
   * - ``u_delay_ram_q.u_macro/wclk``
     - 283.8
     - -11.2
     - 19.1

Balance your tree so that the block's registers are clocked with your own
registers that talk to its ports. OpenROAD's ``clock_tree_synthesis`` reads
the insertion delay from the Liberty model and balances the block's clock pin
against it, unless you give ``-no_insertion_delay``. Another tree builder
needs the figures above as the pin's latency. Time the top with one corner's
model loaded in each session, because with several loaded a fast-corner view
can take the slow corner's clock-to-output.

Port budgets
------------

The block's budgets count from the mean arrival of its own registers'
clock, not from the clock pin. In the project's constraints that is expressed
with ``-reference_pin`` on a register near the mean. The hand-off SDC files
(``margao_etm_MODE_CORNER.sdc``) resolve it to numbers at each corner, so an
input delay there is the budget plus the reference register's clock arrival,
and an output delay is the budget minus it. Each file names its reference
registers and their arrivals in its header. ``make handoff`` replays every
file in a session of its own and checks that every port's worst setup and
hold slack equals the one under the project's constraints. The one exception
is in shift mode, where the reset pins reach ``hreadyout`` and ``hresp``
under a ``set_max_delay -ignore_clock_latency``. That bound ignores a
reference pin's arrival but not a number, so those four ports read one
``hclk`` arrival more slack (92.5 ps at SS on the fourth release 1.1 build)
from the resolved files, on paths with more than 5 ns of slack.

.. list-table:: Functional mode budgets (``constraints/margao_etm_func.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - outside delay, max
     - outside delay, min
     - load
   * - ``tx_*``
     - ``clk``
     - 365 ps into the block
     - 0
     - 4 fF
   * - ``sm_enable``, ``dac_*``
     - ``clk``
     - 410 ps after the block
     - 0
     - 10 fF
   * - AHB inputs
     - ``hclk``
     - 1,250 ps into the block
     - 0
     - 4 fF
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 1,250 ps after the block
     - 0
     - 4 fF
   * - ``rst_n``, ``hresetn``
     - asynchronous
     - release bounded to one period of the receiving clock
     - no hold check
     - 4 fF

Every input is driven by ``BUFx4_ASAP7_75t_R``. The clock uncertainty is 27 ps
for setup and 8 ps for hold on ``clk`` and 75 ps on ``hclk``, and cells and
nets carry a 5% derate early and late (10% on the SRAMs). In scan shift mode
both clocks run at 10 ns and every port gets a fifth of the period.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer and two more flops in their own clock domain. They are
independent, so you can release them in any order. Keep each reset low for
at least four edges of its own clock with that clock running, so that the
outputs reach their safe code. A transfer on the bus is always answered:

.. list-table:: What the bus sees around the resets
   :header-rows: 1

   * - event
     - response
   * - from 4 ``hclk`` edges after ``rst_n`` falls until 4 after it rises
     - ERROR for every access that needs the core and is sent to it, or
       waits for it, in that time
   * - ``hresetn`` low, from the first ``hclk`` edge after power-up
     - the slave is idle with ``hreadyout`` high
   * - 40 ``hclk`` cycles after the slave's release from ``hresetn``
     - wait states, then the access is executed

With ``rst_n`` rising clear of a ``clk`` edge, the first sample taken is the
one on ``tx_*`` at the sixth rising edge of ``clk`` after the rise. The complete behaviour, including reset pulses during an
access, is given in the Resets and Where requests meet sections of the
margao-etm interface.

Registers
---------

The register map, the responses and the wait states are specified in the
Registers section of the margao-etm interface. Only word accesses are
supported. A register or table read takes 5 to 7 wait states and a write 8 to
10, at most 8 and 10 with a ``clk`` period of 1.2 ns, and a COMMIT or ENABLE up
to 64 ``clk`` cycles more, so your bus must accept wait states.

From release 1.2 on, EVENTS at 0x020 tells your software whether its table,
FLOOR, SLEW and fractional-delay coefficients drive the datapath into its
limits. Bit 0 (SATURATED) is set when the shaper's clip changed a value, bit 1
(SLEW_LIMITED) when the slew limit changed a step, and bit 2 (RANGE_CLIPPED)
when the fractional-delay filter's clamp to 6141..57347 changed a sample. The flags are sticky:
read EVENTS, then write the value that you read to clear exactly the flags
that you saw, since an event at the edge of the clear sets its flag again.
Only ``rst_n`` clears them; ``hresetn`` and ENABLE = 0 keep them. After a
reset or a start with FLOOR more than SLEW away from the first target, expect
SLEW_LIMITED, because the output starts at FLOOR. RANGE_CLIPPED ignores the
first 12 samples after a reset or a start (at ``FD_TAPS`` = 4), while the
filters still hold reset zeros. Release 1.1 answers 0x020 with ERROR, so software can tell the two
releases apart by a read of EVENTS.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's M8 (horizontal) and M9 (vertical)
straps, 1.6 um wide on a 10.8 um pitch for each net. Connect your grid to
them over the whole block, for example with a pdngen macro grid on the
instance. The block has no ring and no second supply.

The block's drop was analysed with its grid held at the supply on every M9
strap (15 for each net), on the workload's power at TT. With gated clocks
three of the four SRAMs draw less than the 2 mW each that the specification
counts, so each SRAM is counted at its Liberty power plus an allowance of
1.9 mW for each table bank and 0.4 mW for each delay RAM, which puts every
SRAM at 2 mW or more. The specification allows 3% of drop on each rail for
the whole path, so the drop in your grid down to these straps adds to the
block's and must stay within what is left. The worst node over both rails is
at 0.85%.

.. list-table:: Static drop of the block (fourth release 1.1 build, commit b993c8a, ``signoff run signoff/margao_etm.toml --record``)
   :header-rows: 1

   * - figure
     - ``VDD``
     - ``VSS``
   * - worst node
     - 0.75%, at a filler cell at the east edge
     - 0.85%, at an output port buffer at the east edge
   * - worst SRAM node
     - 0.37% (``u_table_bank0``)
     - 0.41% (``u_table_bank0``)
   * - left for your grid
     - 2.25%
     - 2.15%

The SRAM figures are read from the run's node voltages, where each SRAM is
one node. Neither rail has a hot spot in the drop maps (``runs/ir_vdd.png``
and ``runs/ir_vss.png``, drawn by ``make ir-map``).

Scan
----

Every flip-flop but those of the three reset synchronizers is on one of eight
chains. ``scan_mode`` bypasses the reset synchronizers with the reset pins and
opens every clock gate. ``scan_en`` selects the shift path.

.. list-table:: Chains (fourth release 1.1 build, commit b993c8a, ``make signoff THREADS=8``, ``scan_chains.txt``)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - ``scan_out`` inverted
   * - 0 to 5
     - ``clk``
     - 634 each
     - no
   * - 6
     - ``clk``
     - 635
     - yes
   * - 7
     - ``hclk``
     - 119
     - yes

Release 1.2 adds the three EVENTS flip-flops and the six of the warm-up count
that starts RANGE_CLIPPED to chain 2, after ``u_config.frame_q[0]_reg``. Chain 2 then holds
643 flip-flops and gives its input inverted at ``scan_out[2]``, since it has
an odd number of flops. Release 1.3 adds the channel's three start-confirmation
flip-flops to chain 7, after ``u_channel.req_q_reg``, which then holds 122
flip-flops and no longer inverts. The other chains are unchanged:

.. list-table:: Chains of release 1.4 (eleventh ECO run, ``build/eco/flow/reports/scan_chains.txt``)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - ``scan_out`` inverted
   * - 0, 1, 3, 4, 5
     - ``clk``
     - 634 each
     - no
   * - 2
     - ``clk``
     - 643
     - yes
   * - 6
     - ``clk``
     - 635
     - yes
   * - 7
     - ``hclk``
     - 122
     - no

To shift, hold ``scan_mode`` and ``scan_en`` high and both resets high, and
pulse ``clk`` and ``hclk`` together at a period of 10 ns or more. Each link
runs from QN to SI, so a bit is inverted once for each flop ahead of it, and
a chain marked as inverted gives its input inverted at ``scan_out``. In
functional use, tie ``scan_mode`` and ``scan_en`` low. ``make scan-check``
flushes a pattern through every chain of the final netlist in exactly this
way. Capture (``scan_en`` low with ``scan_mode`` high) has no timing mode of
its own and is not simulated.

SRAMs
-----

The block holds two ``fakeram7_256x32`` table banks and two
``fakeregfile_128x64`` delay RAMs. The kit gives both kinds a typical Liberty
view only, which stands in at every corner with a 10% derate. Every path that
starts or ends at an SRAM, the power and the drop are therefore estimates, at
SS and FF in particular. The kit has no layout for them either, so the GDS
holds them as empty cells, and your DRC and LVS must treat them as black
boxes.

Timing views
------------

``margao_etm_ss.lib``, ``_tt.lib`` and ``_ff.lib`` model the functional mode,
each written with only its corner's libraries loaded and without the outside
drivers, which ``write_timing_model`` would otherwise count into every arc.
They carry no supply pins and no power. Scan shift is timed on the netlist
with the SPEF and the shift mode's SDC files.

The kit has one set of extraction rules, so one SPEF serves every corner.

Open items
----------

- The Liberty models have no supply pins, leakage or switching power.
- Only the functional mode has a timing model, and capture has no timing
  mode.
