Trial placement
===============

``make place`` at commit 1d07bed takes the full design (``FD_TAPS`` = 4)
through synthesis, scan flop swap, floorplan, power grid and placement on 8
threads. The placement summary (``runs/place_summary.txt``)::

   wns max -15.63
   tns max -84.28
   Design area 7631 um^2 57% utilization.
   cells 47742
   slvt 6674
   scan_flops 4558

Setup at SS with scan flops, clock gates, 5% OCV and 27 ps of uncertainty is
15.6 ps short of 909 ps, inside the 45 ps (5%) that this stage allows. All 18
failing endpoints are CORDIC iteration registers (``runs/place_worst_paths.txt``),
each two chained add-or-subtract steps steered by the sign of y. The
modulator loop (``u_requantizer.error_state*_q``) is not among them. These
paths are left to repair after the clock tree.

Size and FD_TAPS
----------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells after synthesis
   * - ``u_fracdelay`` (4 taps)
     - 17,636
   * - ``u_cordic``
     - 12,753
   * - ``u_iq_delay``
     - 6,807
   * - ``u_halfband``
     - 4,409
   * - ``u_shaper``
     - 1,911
   * - configuration path
     - 2,071
   * - ``u_requantizer``, ``u_dwa``, ``u_input``
     - 2,068
   * - total
     - 47,696

The per-unit figures are in ``runs/synth_cells_fd4.txt``. The fractional-delay
filter costs about 4,400 cells a tap. With 47,742 cells placed before the
clock tree, scan stitching, hold repair and the tree add a few hundred to a
few thousand cells, which leaves 4 taps nearest the plan's 50,000 placed
cells. Five taps would land near 54,000 and three near 45,000, so
``FD_TAPS`` stays at 4.

Floorplan
---------

The core is 164.16 x 82.08 um (2:1, long side west to east) inside a die of
168.48 x 86.40 um, at 53.8% starting utilization. The core height steps in
2.16 um, the smallest height that holds whole numbers of both rows and M4
tracks, so that the SRAM pins land on tracks; 53.8% is the grid step nearest
54%. The table banks stand against the north edge at x = 48.4 and 56.8 um,
and the delay RAMs against the south edge at x = 103.3 and 111.7 um, each
pair back to back with pins facing outward.

.. image:: 4_place.png

Not run at this stage: hold (clocks are ideal and scan inputs are not yet
stitched), routing, parasitic extraction and every check after placement.

Checks seen failing
-------------------

Each check of the flow was run once on a bad input in a scratch copy, and
each stopped with an error:

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - what it printed
   * - settings with ``max_signal_layer M8``
     - ``make check-floorplan``
     - ``routing_layers FAILED (signals M2-M8 ... top layer M7)``
   * - ``tx_i[0]`` moved to the north edge
     - ``make check-floorplan``
     - ``pin_sides FAILED (tx_i[0] on north M5, expected west M4)``
   * - an SDC exception on ``u_channel.req_qq_reg``
     - constraints read in the floorplan stage
     - stopped on the name that matches nothing
   * - the ``tx_*`` input delays removed
     - placement stage
     - 33 unconstrained endpoints
   * - the delay RAMs moved under the table banks
     - floorplan stage
     - a channel of 6.48 um
   * - an instance added after ``global_connect``
     - power grid stage
     - 2 supply pins are open
   * - a synchronizer bound removed
     - constraints read in the floorplan stage
     - the crossing check failed
   * - a synchronizer with one retiming flop
     - ``make check-reset``
     - ``u_sync1 is retimed by u_retime, which reaches 2 flops``
