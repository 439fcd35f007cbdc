Closure trials
==============

Three short trials decided the power grid over the SRAMs, the leaf clusters of
the clock tree and the shape of the hold ECO before the third routed database
was built. None of them is a sign-off figure.

Power grid over the SRAMs
-------------------------

The worst drop of the second routed database was at the supply pin of
``u_delay_ram_i`` (3.73% on VSS with the old SRAM allowance). Its drop map
showed a hot spot over both delay RAMs, and none elsewhere above 2%. No core M7
strap crossed ``u_delay_ram_i``, so its current ran up to 9 um sideways in the
M6 straps. The grid was changed in ``flow/pdn.tcl``: M7 straps at 2.7 um over
each SRAM, joined to M6 and M8, and M7 to M9 at 10.8 um in place of 21.6 um.

The two grids were compared with OpenROAD's ``analyze_power_grid`` in a
scratch session, with the M9 straps as the only sources, the layer
resistances that sign-off uses, each SRAM at its Liberty power (6.1 mW a delay
RAM, 3.1 mW a table bank) and the other 36.8 mW of the block spread over the
standard cells by area. The figures are estimates for comparing grids.

.. list-table::
   :header-rows: 1

   * - grid
     - database
     - VDD worst
     - VSS worst
     - worst standard cell
   * - M7 at 21.6 um, no SRAM M7
     - second routed database
     - 2.94% (``u_delay_ram_i``)
     - 2.97% (``u_delay_ram_i``)
     - 1.80%
   * - M7 to M9 at 10.8 um, SRAM M7 at 2.7 um
     - placed database of commit c9be8e8
     - 0.58% (``u_delay_ram_i``)
     - 0.66% (``u_delay_ram_i``)
     - 0.55%

Leaf clusters
-------------

The tree was built on the placed and stitched database (commit c9be8e8) with
the SRAM clock pins taken off, as ``flow/cts.tcl`` does, and nothing else. The
slew is the worst at any flip-flop clock pin over the loaded corners (SS
dominates), on placement estimates.

.. list-table::
   :header-rows: 1

   * - flops per leaf, diameter
     - tree buffers
     - worst clock slew
     - scan links between leaves after reordering
   * - 20, 20 um (before)
     - 473
     - 42.0 ps
     - 
   * - 25, 25 um
     - 
     - 52.2 ps
     - 
   * - 30, 30 um
     - 383
     - 72.0 ps
     - 312 of 4,564
   * - 30, 20 um (chosen)
     - 419
     - 49.4 ps
     - 

``-balance_levels`` gave the same tree with and without it. With clusters of
30 within 30 um the worst clock slew at TT read 57.6 ps after the tree stage,
too near the 60 ps limit, so the diameter went back to 20 um.

Hold ECO
--------

The ECO stage (``flow/eco.tcl``) was tried on a copy of the second routed
database, whose only hold miss is -2.0 ps at FF. Its own extraction read the
same worst setup (+6.2 ps) and hold (-2.0 ps) as sign-off, and
``repair_timing -hold`` with a 5 ps margin added one delay cell.

- With the extraction in the ECO's own session, the detailed route found
  1,131,684 violations and broken connectivity on untouched nets. Extraction
  reorders the routed wires and drops the router's patches, so it now runs in
  a session of its own (``flow/extract.tcl``).
- With the parasitics read from such a session, the same ECO found 142
  violations after the first pass, and the second pass still held 142 after
  ten minutes over the whole block at 16 GB. The trial was stopped there.

So the stage keeps the routed block when hold is met on its extraction, and
patches it only for a real miss.
