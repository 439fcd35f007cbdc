margao-etm integration guide
============================

``margao_etm`` is one flat ASAP7 hard macro, the envelope tracking modulator
of one transmit chain. It takes transmit I/Q on its west edge, drives the
supply modulator's 62 switch-stage enables and the delayed I/Q on its east
edge, and is configured over AHB-Lite on its north edge. It runs on two
asynchronous clocks, ``clk`` at 1.1 GHz and ``hclk`` at 400 MHz. The
transceiver carries two instances, one for each transmit chain.

This guide tells you how to place, clock, constrain, supply and test the
block. The views that you need are in ``handoff/`` and are listed in its
README. What the ports and registers do is specified in the margao-etm
interface.

Views and figures
-----------------

Every view is built from the routed database by ``make handoff``. The
figures in this guide that come from a layout name the run that gave them.
They were taken on the second routed database (flow of commit 1ea5e84, saved
as ``build/snap2``) with ``make handoff HANDOFF_SRC=build/snap2 THREADS=4``.
The next database has a new outline (168.48 x 84.24 um), so the views and
every table marked *second routed database* must be regenerated from the
final run, and those tables updated from its ``build/handoff`` folder and
its sign-off report.

The Liberty models and the SDC files are in ps and fF, like the kit's
standard cells.

Outline and pins
----------------

The abstract (``margao_etm.lef``) gives the block's size, every pin and the
obstructions. Signal pins are 0.024 um wide and 0.192 um deep, on M4 on the
west and east edges and on M5 on the north and south edges, on the kit's
track grid. Each group is centred on the point given below and runs in the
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
clock's insertion delay, from the pin to the registers, as
``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table:: Clock insertion delay, rising edge, ps (second routed database)
   :header-rows: 1

   * - corner
     - ``clk`` min
     - ``clk`` max
     - ``hclk`` min
     - ``hclk`` max
   * - SS, 0.63 V, 100 C
     - 215.7
     - 312.1
     - 62.1
     - 73.4
   * - TT
     - 162.5
     - 235.6
     - 46.4
     - 55.7
   * - FF
     - 131.9
     - 192.8
     - 37.6
     - 46.0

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
``hclk`` arrival more slack (100.0 ps at SS) from the resolved files, on
paths with more than 5 ns of slack.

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
     - ERROR for every access that needs the core
   * - ``hresetn`` low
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
supported. A register or table access takes about 5 ``hclk`` cycles and a
COMMIT or ENABLE up to 64 ``clk`` cycles more, so your bus must accept wait
states.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's M8 (horizontal) and M9 (vertical)
straps, 1.6 um wide on a 21.6 um pitch for each net. Connect your grid to
them over the whole block, for example with a pdngen macro grid on the
instance. The block has no ring and no second supply.

The block's drop was analysed with its grid held at the supply on every M8
and M9 strap. The specification allows 3% of drop on each rail for the whole
path, so the drop in your grid down to these straps adds to the block's and
must stay within what is left.

.. list-table:: Static drop of the block (second routed database)
   :header-rows: 1

   * - figure
     - value
   * - worst standard cell
     - 2.07%
   * - worst delay RAM pin
     - 3.73%, with each SRAM counted at its Liberty power plus the locked
       2 mW, which counts more SRAM power than the specification does
   * - left for your grid
     - 0.93%, against the worst standard cell

These figures come from ``signoff run signoff/margao_etm.toml --record`` on
the second routed database, recorded in ``runs/signoff.csv``.

Scan
----

Every flip-flop but those of the three reset synchronizers is on one of eight
chains. ``scan_mode`` bypasses the reset synchronizers with the reset pins and
opens every clock gate. ``scan_en`` selects the shift path.

.. list-table:: Chains (second routed database, ``scan_chains.txt``)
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

- The block is not signed off. Hold misses by 2.0 ps at FF on one table bank
  address pin, the scan enable drives 4,559 pins from its port buffer, and
  the drop item stands open (see the README).
- The outline changes to 168.48 x 84.24 um in the next database. Pin order
  and layers stay, their positions move with the edges.
- The Liberty models have no supply pins, leakage or switching power.
- Only the functional mode has a timing model, and capture has no timing
  mode.
