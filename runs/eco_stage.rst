EVENTS ECO on the release 1.1 block
===================================

Release 1.2 adds the EVENTS register as a functional ECO on the routed
release 1.1 database. ``eco/events.patch`` changes a copy of the sources in
``build/eco/src``, the frozen synthesis script maps that copy, and four ECO
stages (``make eco-patch``, ``eco-route``, ``eco-final``, ``eco-gds``) turn
the base's ``build/flow/6_final.odb`` into ``build/eco/flow/6_final.odb``.
This record is of the development run, made on the fourth release 1.1 build
(``make signoff THREADS=8`` from a clean checkout of commit b993c8a) with the
ECO scripts of commit ba61885 at 8 threads, whose stage stopped on any router
marker. The release run is recorded in
``runs/release_1_2.rst``.

What the patch changes
----------------------

The patch touches five units of the RTL (``u_ahb_slave``, ``u_config``,
``u_shaper``, ``u_fracdelay`` and the top). The patched netlist has 48,139
cells against the base's 47,923 at synthesis. Because the frozen script runs
ABC on every unit in turn, the units that the patch does not touch are mapped
differently too (the CORDIC, for one, has 13,433 cells against 13,089), so
the patch cannot be read from a difference of the two netlists' structure.
The ECO compares functions instead.

Finding the changed endpoints
-----------------------------

``eco/eco_patch.py`` reads the routed database and the patched netlist and
simulates both on 16,384 patterns, with every register, macro output and
input port a shared pseudo-input and ``scan_en`` and ``scan_mode`` held at 0.
The patterns come in groups of biased bits, from 3% to 97% ones.

Simulation alone found only 3 changed endpoints, the read bits 0 to 2 of
``u_channel.rdata_q``. The new address decode of word 8 differs from the old
one only for a 32-bit aligned access to exactly that word, which 16,384
patterns do not reach. So every endpoint whose patched cone reaches a changed
unit (2,650 of them) is proved with ABC (``&fraig -x``, then ``&sat -a -z``),
and an endpoint that is not proved equal counts as changed. That found 49
more: the four state bits of the slave, ``hresp``, and the channel's
``req_q``, ``write_q``, ``addr_q`` and ``wdata_q``, which the changed
``cmd_start`` loads. The 52 changed endpoints and the 9 new registers (three
flags and the six-bit warm-up count) match what sign-off's ``equiv`` lists
when it compares the unpatched routed block with the patched netlist.

Taps and copies
---------------

From each changed endpoint the script walks back through the patched netlist
and stops at every net whose function a routed net already computes, found by
simulation. Each such tap is proved with ABC; a refuted one is barred and the
walk copies the cell behind it instead. Seven rounds left 306 taps, all proved,
of which 36 take the routed net inverted through a new inverter.

.. list-table:: Cells of the patch (development run)
   :header-rows: 1

   * - from
     - cells
   * - ``u_channel`` (capture muxes behind ``cmd_start``, read bits)
     - 103
   * - ``u_config`` (flags, warm-up count, EVENTS read)
     - 77
   * - ``u_shaper`` (SATURATED and SLEW_LIMITED)
     - 66
   * - ``u_ahb_slave`` (word 8 decode, state, ``hresp``)
     - 24
   * - ``u_fracdelay`` (RANGE_CLIPPED)
     - 16
   * - inverters at inverted taps
     - 36
   * - new registers (SDFHx1)
     - 9
   * - total copied from the patched netlist
     - 331

The cones of the changed endpoints and new registers hold 830 cells of the
patched netlist, so the taps saved 499 of them.

Insertion, placement and repair
-------------------------------

``eco/eco_apply.tcl`` (split since commit 959cecb into ``eco/eco_place.tcl``
and ``eco/eco_route.tcl``) rewires the 52 endpoints (a port through its output
buffer), and removes the 243 cells that then drive nothing, among them the
hold buffers of the old paths. It hangs the new registers on the ungated
configuration leaf that arrives latest within 20 ps of the register mean
(``clknet_3_0__leaf_clk_regs``, which clocks ``u_config.frame_q[0]_reg`` at
303.6 ps against a mean of 295.0 ps at SS on the base's parasitics), and
stitches them into chain 2 after ``u_config.frame_q[0]_reg``.
Each new cell starts at the mean of the cells that it connects to and is
legalized with every start cell locked. No start cell moved.

On placement estimates the new logic missed setup by 19.7 ps on the
SLEW_LIMITED flag and hold by 36.2 ps on the channel's captures, whose old
cones had held the hold buffers. With every start cell and untouched net
dont_touch, ``repair_timing -setup`` (Vt swap and upsizing only) resized 6
new cells, and 62 HB4 delay cells went in front of the rewired endpoints.
The estimates then read a worst setup slack of +2.4 ps (a path of the base)
and a worst hold slack of +5.3 ps. The repair command's own hold repair and
buffering stopped on the dont_touch nets (ODB-0373, RSZ-3009), which is why
the delay cells are placed by the script.

Routing
-------

The stage marked 775 nets for rerouting: the new nets, the nets that lost or
gained pins, the clock leaf, the scan links and ``scan_en``. The incremental
global route rerouted 711 of them. The detailed route took 4,958 s with the
router's pin access (about 20 minutes) twice:

- The first attempt stopped in its third iteration with DRT-1231 on
  ``u_fracdelay.lower_q[1][92]_reg/SI``, a kept cell. The wires of the five
  nets on that cell were destroyed, ``clknet_leaf_0_dp_clk_fracdelay`` among
  them, and the route ran again.
- The second attempt ran all 64 iterations and ended with 232 markers
  (159 metal spacing, 42 end-of-line keep-out, 24 shorts, 7 end-of-line
  spacing). The markers fell from 1,240 to 232 in four iterations and then
  stayed.

The router's checker (``drt::check_drc``) finds 508 markers on the release 1.1
database itself, which sign-off's DRC deck passes, so not every marker is the
patch's. But 24 of the ECO's markers are shorts, which the start has none of,
and 78 name a rerouted net or a new cell, for example::

   Short: net:_01567_ inst:u_config.events_q\[0\]_reg   (M2, 75.415 72.000)
   Short: net:bank0_wdata\[10\] inst:u_config.events_q\[1\]_reg   (M2)
   Short: net:_44985_ net:u_shaper.slew_q\[15\]   (M2)

Most shorts are kept M1 and M2 wires of untouched nets that run across the
footprint of a new cell, which the router did not move. On the base's DEF, 694
nets have an M1 or M2 wire over one of the 393 new cells, and 494 of them were
not among the rerouted nets. With them, the release build marked 1,076
nets (301 more, since the nets that the patch removed or already rerouted
drop out), within the 1,500 of the goal. Commit 207d365 adds those nets to the
reroute (``eco/nets_over_cells.py``) and fails the stage on any short or any
marker on a rerouted net or a new cell (``eco/check_markers.py``, which fails
on this run's report and passes the start against itself). Before that
commit the stage stopped on any marker at all, and this run wrote
``eco_violations.odb``. The fix has not been taken through a route in this
record.

Figures
-------

The development database was taken on through the final stage
(``eco/eco_final.tcl``) from ``eco_violations.odb``, to read its timing and
chains despite the markers.

.. list-table:: Development run on the fourth release 1.1 build
   :header-rows: 1

   * - figure
     - value
   * - changed endpoints, new registers
     - 52 and 9 (simulation 3, ABC proofs 49)
   * - cells added (signoff ``frozen``)
     - 393: 331 from the patched netlist, 62 HB4 delay cells
   * - cells removed, start cells moved
     - 243, 0
   * - patched netlist's cone cells
     - 830
   * - nets marked for rerouting
     - 775
   * - router markers after the route
     - 232, 24 of them shorts (start: 508, no short)
   * - worst setup slack at SS, hold at FF (extracted, own final stage)
     - +12.7 ps, +3.7 ps
   * - flag clock arrival at SS against the register mean of 295.0 ps
     - +11.3 to +16.8 ps
   * - chain 2 length
     - 643 (634 and the 9 new flops); the other chains unchanged
   * - sign-off ``equiv`` on the placed database
     - PASS, 147 s
   * - sign-off ``rtl`` on the placed database
     - PASS, 511 s (108 of 14,288 points on 20,000 random cycles)
   * - sign-off ``frozen`` on the placed database
     - PASS with the listed exceptions
   * - own ``scan-check`` on the placed database's netlist
     - PASS, all eight chains

What was not run on this database: the full sign-off of the routed database
(``drc``, ``lvs``, ``power``, ``goals`` and the rest), because its shorts
would fail it. The release run, ``make signoff`` from a clean checkout of
commit 207d365, is recorded in ``runs/release_1_2.rst``.
