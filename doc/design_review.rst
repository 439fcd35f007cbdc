margao-etm design review
========================

The plan was reviewed against the requirements before design work started,
and twice later by reading the plan and the requirements alone; the third
review also read the landed layout records. The plan of release 1.1, which
gates the SRAM clocks, was reviewed in the same way against the requirements,
the plan of release 1.0 and the released RTL, clock tree script and database.
Each finding below has its failing case, its severity, the change made to the
design (or the reason for none) and the test or run that covers it. Runs of
the top-level testbench are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The requantizer added the half LSB twice. With c = (2, -2, 2, -1) and
       the input held at 10.0, a loop with a pre-added half and errors reset
       to zero gives 10, 11, 10, 11, ... (mean 10.5) where round half up gives
       10 every sample.
     - high
     - No pre-add. The truncating loop is the round-half-up quantizer with
       state e = rounding error + 1/2; the error registers reset to 1024.
     - ``test=reset_core`` (constant requantizer input after reset, codes
       bit-exact from the first sample); the model's own check of mean code
       against input.
   * - R2
     - A delay of 511 read a word in the edge at which it was overwritten when
       D mod 4 moved the read edge.
     - high
     - Reads at a fixed phase (4j + 17 + 4M, latest 4j + 525 against the
       rewrite at 4j + 528); D mod 4 comes from the 8-sample unpacking window.
     - ``test=align`` at D = 0, 1, 3, 4, 255, 511; the assertion in the own
       model of ``fakeregfile_128x64`` that no address is read at the edge it
       is written.
   * - R3
     - The plan's stage table summed to L = 30 while the text stated 34, so
       an I/Q path built from one figure is off at every D.
     - medium
     - The specification lists the register at each edge (L = 32); the I/Q
       route stages are derived from the same figure.
     - Every data run measures L from the outputs (FIGURE
       envelope_latency_cycles) and checks I/Q at the same L.
   * - R4
     - Gain compensation 2/K saturated legal inputs: (0x7FFF, 0x7FFF) gave
       92,680 and clipped to 65,535.
     - medium
     - Compensation sqrt(2)/K; (-32768, -32768) gives exactly 65,535 and no
       input exceeds it.
     - ``test=extremes`` (full-scale corners and \|z\| just above 1); the
       model's own corner check.
   * - R5
     - FD coefficients changed one write at a time pass through an all-zero
       set for about 20 cycles.
     - medium
     - Pending set applied by COMMIT at a frame boundary.
     - ``test=commit`` and ``test=delay_change``, bit-exact with the commit
       edge of the specification.
   * - R6
     - A short ``rst_n`` let an access get ERROR and still execute after the
       reset.
     - medium
     - The core acts on a request only after seeing it low once after reset;
       the slave's core-in-reset flag is set asynchronously; COMMIT names a
       bank number.
     - ``test=reset_core`` (pulses of 1 to 4 cycles at each phase of an
       outstanding COMMIT, table read and table write).
   * - R7
     - After a short ``hresetn`` the first request completed on the killed
       request's stale acknowledge.
     - medium
     - The slave starts no request until the synchronized acknowledge has been
       low for 40 ``hclk`` cycles, longer than the core's worst 73.9 ns.
     - ``test=reset_bus`` (pulses during an outstanding read, then
       back-to-back reads each checked against its own address).
   * - R8
     - The kit's ``fakeram7_256x32`` model ORs writes and clears the array on
       an unknown address.
     - medium
     - Own models of both macro kinds; SRAM enables qualified by the fill bit.
     - ``test=rewrite`` (every table word rewritten after a swap); the
       four-state Icarus run after reset.
   * - R9
     - The slew register started at zero, so with FLOOR = 8.0 and SLEW = 0.25
       the output took 32 samples to reach the floor.
     - medium
     - The slew register resets to FLOOR and loads it while its fill bit is
       low.
     - ``test=extremes`` (high FLOOR and small SLEW after a start).
   * - R10
     - A clock gate on each SRAM clock drives one 25 fF pin, unbuffered, with
       about 300 ps of slew at SS (ICGx1) and 145 ps of unbalanced delay.
     - medium
     - Release 1.0 left the SRAM clocks ungated and hung the pins on the
       register tree. Release 1.1 gates them with an ICGx2 beside each pin,
       which drives the pin through the BUFx16f SRAM clock buffer of release
       1.0 and is fed higher on the ungated part of the tree, so the pin is
       reached within 20 ps of the registers' mean at SS (V1, V3).
     - Sign-off ``electrical`` and ``clocks`` on the routed database, and the
       own clock report (``flow/clock_report.tcl``), which gives each SRAM
       pin's arrival at SS and slew at TT. In release 1.0 both sign-off
       checks passed in the first complete run, with 30.6 ps of clock slew
       at TT. On the second release 1.1 build (commit 80d0655, ``make
       signoff THREADS=8``) both passed again, and the own clock report gave
       SRAM pin slews of 17.8 to 21.0 ps at TT and arrivals 3.7 to 8.8 ps
       after the registers' mean at SS. On the fourth, the release database
       (commit b993c8a, ``make signoff THREADS=8``), both passed, with pin
       slews of 17.7 to 19.4 ps at TT and arrivals from 11.2 ps before to
       8.8 ps after the mean at SS.
   * - R11
     - The ceiling of 100,000 cells in the limits lets a netlist of 150,000
       cells pass the size check.
     - medium
     - None: the figure is a ceiling. The planned size is held by the own
       cell count against 50,000 placed cells and by ``FD_TAPS``.
     - Own cell count in the run records at each synthesis.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A live change of D with a selectable 0 to 3 stage delay after the
       unpacking register: going from D = 4 to D = 3 leaves three outputs
       delayed by neither value, whatever the switching edge.
     - high
     - The selectable stages were replaced by an 8-sample window, and a change
       reads the word before the next one with the new M in a free read slot,
       so the window holds two new words at once and the output switches at
       one edge.
     - ``test=delay_change`` (4 to 3, 3 to 4, 0 to 511, 511 to 0).
   * - S2
     - An AHB write whose address phase ends in the first cycles after
       ``hresetn`` rises is lost while the slave is still held by its reset
       synchronizer, and answered OKAY.
     - high
     - The address-phase register has no reset and samples the bus also
       during the release; ``hreadyout`` is held low for that data phase.
     - ``test=reset_bus`` (an access in the first cycle after the rise, with
       ``hready`` driven as a fabric would).
   * - S3
     - The asynchronously asserted reset indications reached synchronous
       logic directly in both domains, so one flop could reset an edge before
       another.
     - medium
     - Each reset synchronizer is followed by two more flops on its clock
       before any synchronous logic uses it.
     - ``make check-reset``: every flip-flop with an asynchronous reset in the
       synthesized netlist reaches synchronous logic only through two plain
       flip-flops in series. It fails on a synchronizer with one retiming
       flip-flop (``tests/cases/reset_one_stage.v``).

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The die was 168.48 x 86.40 um, an aspect of 1.95, where the outline
       must be a 2:1 rectangle.
     - medium
     - The core stays 164.16 x 82.08 um from 54% utilization. The pin margin
       is 2.16 um west and east and 1.08 um north and south, so the die is
       168.48 x 84.24 um (14,193 um2, aspect 2.00). The macros move inward to
       the M4 track grid, under one row from the core edge.
     - Sign-off goals ``die_area_um2`` and ``die_aspect_ratio``;
       ``make check-floorplan`` (``die_outline``).
   * - P2
     - The worst static drop was at a delay RAM's supply pin (3.73% with
       the old SRAM allowance). No core M7 strap crossed that RAM, so its
       8.7 mA ran 9 um sideways in the M6 straps.
     - high
     - Each SRAM gets M7 straps at 2.7 um over it, joined to the M6 straps
       below and the M8 straps above. M7, M8 and M9 run at 10.8 um, so every
       SRAM has an M9 pair over it.
     - Sign-off ``ir`` on both rails.
   * - P3
     - Hold missed by 2.0 ps at FF on ``u_table_bank1.u_macro/addr_in[1]``,
       where the SRAM needs 50 ps of hold.
     - medium
     - A hold ECO stage repairs the routed block on extracted wires with a
       5 ps margin, using the HB delay cells, and reroutes only the changed
       nets.
     - Sign-off ``slack`` at every corner; ``flow/eco.tcl`` log.
   * - P4
     - One port buffer drove all 4,559 scan-enable pins (43 ns slew).
     - high
     - The scan stage buffers ``scan_en`` with the case analysis lifted, so
       the enable gets a buffer tree that both modes time.
     - Sign-off ``electrical`` in both modes; ``make scan-check``.
   * - P5
     - About 6,500 hold buffers, most on scan links, took the block to 55,095
       placed cells against about 50,000.
     - medium
     - The chains are reordered by clock leaf once the tree is built, and
       hold repair may use one HB delay cell where it strung two or three
       buffers.
     - ``make size-check`` (cells by kind); ``cts:`` log line that counts the
       links between leaves.
   * - P6
     - 310 ps of insertion and 86 ps of skew at TT on a 168 x 86 um block.
     - medium
     - Leaf clusters of 30 flops within 20 um in place of 20 within 20, which
       took 54 buffers out of the tree built at placement, and the scan chains
       reordered by leaf (P5), so that leaf skew no longer reaches most scan
       links.
     - ``flow/clock_report.tcl`` report per corner (registers and SRAMs).
   * - P7
     - The plan gates the configuration registers, but no gate was built.
     - low
     - Two gates in the configuration unit, one for the pending set (enabled
       on a register write) and one for the applied set (enabled on an
       applying COMMIT), both also enabled during reset.
     - Bench check on the gated registers in every run; coverage and mutants.
   * - P8
     - No database had been built by ``make signoff`` from a clean checkout.
     - medium
     - The released database is built that way.
     - ``runs/`` record of the release run.

Review of the release 1.1 plan
------------------------------

The review found no fault in the function of the gated SRAMs (normal and
extra delay-line reads, the bank swap at COMMIT, table reads and writes, each
reset alone, ENABLE, scan shift and capture, and the four-state start), in
the setup of the gate enables at SS or in the table read path.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A lower insertion delay and the skew of release 1.0 cannot both be
       had from the tree as built. The 307 ps at SS is set by the 1,704
       registers behind ``u_dp_gate_iq_delay`` (gate one level below the
       root, five buffer levels under it), and 23 delay buffers lift the
       other branches to them. With those registers at 279 ps or later, a
       mean of 240 ps puts the other 2,737 registers near 215 ps, at least
       64 ps away, against 56 ps of skew. Without the padding the reset
       synchronizers fall 115 to 155 ps from the mean, against the 45.5 ps
       of the port window, and no net is late enough to feed the SRAM gates.
     - high
     - No fixed lower target. Release 1.1 must be no worse than 1.0 (307 ps
       and 56 ps at SS), which the project's goals hold. The clock tree
       stage splits ``u_dp_gate_iq_delay`` into copies of at most
       ``cts_clone_size`` sinks at their sinks' centroids, and the split size
       is chosen from tree-stage trials. The SRAM gates are fed about two
       delay buffers higher on the ungated part of the tree.
     - Tree-stage trial record ``runs/tree_trials.rst`` (insertion, skew,
       delay buffers and port register arrival for each split size); sign-off
       ``clocks``; the own clock report at each corner. On the second release
       1.1 build (commit 80d0655, ``make signoff THREADS=8``), with copies of
       250 sinks, the registers' mean insertion at SS was 285.9 ps and the
       skew 42.4 ps, with every port register within 15.5 ps of the mean,
       but the clock power, 3.92 mW, missed its 3.79 mW goal. On the fourth
       build, the release database (commit b993c8a, ``make signoff
       THREADS=8``), without dummy loads and with the SRAM gates on feed
       buffers, the mean insertion at SS is 295.0 ps (goal 307 ps met), the
       skew 51.9 ps, every port register within 24.1 ps of the mean, and the
       clock power 3.57 mW.
   * - V2
     - Once gated, three SRAMs draw less on the workload than the 2 mW that
       the requirement counts for each SRAM in the static drop (shadow bank
       about 0.13 mW, each delay RAM about 1.6 mW). The locked limits add no
       allowance, because every SRAM drew more than 2 mW in release 1.0.
     - medium
     - The design's sign-off configuration adds ``macro_mw`` under
       ``[power]``: 1.9 mW to every ``fakeram7_256x32`` and 0.4 mW to every
       ``fakeregfile_128x64``, so each instance counts at least 2 mW. The
       allowance, 4.6 mW in all, also enters ``power_mw`` and
       ``macro_power_mw``, so their goals (39.5 and 11.5 mW) include it, and
       the run records give the Liberty-only figures beside them.
     - Sign-off ``ir`` and ``power``, with the power of each instance
       (``power/instances.tsv`` of the sign-off run) in the run record. On
       the second release 1.1 build (commit 80d0655, ``make signoff
       THREADS=8``), ``ir`` passed with the allowance at 0.94% worst drop,
       and the power was 38.67 mW, or 34.07 mW on Liberty power alone. On
       the fourth, the release database (commit b993c8a), ``ir`` passed at
       0.85% worst drop, and the power is 38.11 mW, or 33.51 mW on Liberty
       power alone.
   * - V3
     - The plan's gate of ICGx3 or larger, sized by the flow, cannot be built.
       ``etm_clock_gate`` names ICGx2, every stage keeps the ICG cells as
       don't-use, and the own checks model only ICGx2, so a stronger cell
       stops the four-state, scan and latency runs. An ICGx2 alone on the pin
       gives about 165 ps of slew at SS, and 107 ps at TT against the 60 ps
       limit of the clock slew.
     - low
     - Every SRAM gate is an ``etm_clock_gate`` (ICGx2) and drives its pin
       through the BUFx16f SRAM clock buffer of release 1.0, which stands
       beside the pin, so the pin keeps the slew of release 1.0.
     - Sign-off ``electrical``; the own clock report (slew at TT and arrival
       at SS of each SRAM clock pin). On the second release 1.1 build (commit
       80d0655, ``make signoff THREADS=8``), ``electrical`` passed, and the
       SRAM pins had 17.8 to 21.0 ps of slew at TT and arrived 3.7 to 8.8 ps
       after the registers' mean at SS. The third build (commit 7a24db2)
       missed the 20 ps by 2.6 ps on one pin (+22.6 ps), and ``electrical``
       failed on the ``scan_mode`` net that reaches the gates' test enables;
       both were answered at the tree stage. On the fourth, the release
       database (commit b993c8a, ``make signoff THREADS=8``),
       ``electrical`` passed, and the SRAM pins have 17.7 to 19.4 ps of slew
       at TT and arrive from 11.2 ps before to 8.8 ps after the registers'
       mean at SS.

Review of the release 1.2 plan
------------------------------

The plan of release 1.2, which adds the EVENTS register as an ECO on the
routed release 1.1 database, was read against the requirements, the plan, the
released RTL, interface and specification, and the sign-off tool's ECO rules.
It was worked through ordinary operation, limits, mode changes and budgets.
No flow or testbench was run for the review, and the cell counts in E3 are
lower bounds worked out from the RTL. The ECO patch adds ``test=events`` to
the copy of the testbench that ``make`` builds.

What has run so far: the copy's bench (12 runs, ``test=events`` among them)
passes on the patched RTL (``make eco-bench-check``, E2, E4, E5), and the
locked bench passes 10 of its 11 runs there, its ``random`` run with seed 7
being open (E4). On the signed-off ECO database of release 1.4
(``runs/release_1_4.rst``, eleventh ECO run, ECO stages at commit 59fdd03;
release run SIGNOFF PASS at commit b0bfce2), sign-off's ``equiv`` and ``rtl``
passed, with ``hresp`` and the slave's state among the 52 changed endpoints
that the ECO found by proof (E1); ``gatesim`` ran the copy's bench, events
test included, on the ECO netlist and passed (24 of 24; E1, E5), and the
locked bench passed there but for the same open run (E4); ``frozen`` counted
404 cells added against a cone of 833 cells and 1,416 nets rerouted, and
``goals`` passed (18 of 18; E3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Copying only the cones of registers leaves the combinational ``hresp``
       on the old address decode. On a read of the new offset, ``state_q``
       (a register, patched) goes to WAIT while ``error_state``
       from ``access_error`` still holds the old map, so ``hresp`` is high
       for one cycle and the access ends OKAY after half an ERROR. ``equiv``
       and ``rtl`` compare outputs too and fail.
     - high
     - The ECO compares the base and patched netlists and takes the fan-in
       cone of every endpoint whose function changed: registers, output
       ports (``hresp``), and macro and clock-gate inputs.
     - Sign-off ``equiv`` and ``rtl`` on the ECO database; the copy's
       testbench on the ECO netlist (``gatesim``) with EVENTS accesses
       (``test=events``).
   * - E2
     - The filters' reset zeros set RANGE_CLIPPED after every reset and
       start, whatever is programmed. With FLOOR 8192, the default
       coefficients and a constant table of 20480, after ENABLE 0 then 1 the
       first samples give z1 = 0 and z0 = -275, both clamped to 6141. The
       fill bit marks the sample, not the filter memories, so a rule that
       fill alone sets no flag disagrees with the model. The slew register's
       start at FLOOR does the same to SLEW_LIMITED.
     - high
     - RANGE_CLIPPED counts a sample only once the halfband and
       fractional-delay memories hold no reset zeros, with the first counted
       sample derived for each ``FD_TAPS`` in the specification, section
       Event flags. A first step from FLOOR larger than SLEW sets
       SLEW_LIMITED, as specified behaviour.
     - ``test=events``: start-up after ``rst_n``, after ``hresetn`` and
       after a stop and start, with flags equal to the model, and a start
       with FLOOR far from the first target.
   * - E3
     - The planned limit of 150 added cells cannot be met by copying cones
       back to registers. The four 37-bit clamp compares, the slew difference
       and compares, the 26-bit clip carry and the control take about 270
       cells at the least, and more when mapped for 1.1 GHz.
     - high
     - Where a cone reaches a comparison that the base already computes, the
       ECO taps the base's net, traced back from the named registers
       (``target_q``, ``slew_q``, the clamp result) and proved by ``equiv``.
       ``cells_added`` is at most 500 (1% of the placed cells), with the
       patched netlist's cone count recorded beside it.
     - Sign-off ``frozen`` figures ``cells_added`` and ``nets_rerouted``,
       and ``goals``; ``equiv`` proving the taps.
   * - E4
     - The release 1.1 testbench probes 0x018 as unmapped and expects ERROR
       for a read and a write there, so EVENTS at 0x018 fails it on every
       netlist.
     - medium
     - EVENTS at 0x020 (word 8), which no testbench of release 1.1 probes.
       0x018 and 0x01C stay unmapped.
     - The locked release 1.1 testbench, unchanged, on the patched RTL and
       on the ECO netlist. On release 1.4 its ``random`` run with seed 7
       misses the bench's own schedule and stands open, and its ``ahb``
       run, which probes 0x018 and 0x01C, passes.
   * - E5
     - An EVENTS write is not idempotent. One caught by a short ``hresetn``
       pulse executes before the retimed reset and again after the guard,
       about 110 core edges later, so a saturation between the two is
       cleared and never seen. The specification's rule that every command
       is idempotent no longer holds.
     - medium
     - The slave sends a write to the core only three ``hclk`` edges after
       taking its word, and drops it if its retimed reset is set at any of
       them. The first start of a restarted write never reaches the core, so
       the write executes once, after the guard. A read, which changes
       nothing, is sent at once.
     - ``test=events`` with a short ``hresetn`` pulse on an EVENTS write and
       an event before the guard, which the held write clears; the copy's
       ``test=reset_bus`` with writes cut off by ``hresetn``.
