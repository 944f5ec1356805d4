Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. Its 208 block RAMs lie in four
rows of 52 (tile rows 22, 46, 70 and 82), its multipliers in three rows
(10, 34 and 58), and its PLLs in the corners. The pins fix three regions.
The PHYs sit on the left (banks 6 and 7, tile column 0) and right (banks 2
and 3, column 126) edges between tile rows 38 and 56, the flash on the bottom
edge (bank 8), and the oscillator and the board controller on the top edge
(bank 0). PLL0 is fixed at the upper-left corner (EHXPLL_UL, tile X1/Y4),
next to the oscillator pin. PLL1 is fixed at the lower-left corner
(EHXPLL_LL, X2/Y94), away from that pin, and takes its reference over
fabric routing (:doc:`clocks`). Both sites come from BEL attributes in
``rtl/clock_gen.sv``, not from the LPF, and ``make flow-io-proof`` at
fff88a0 places the two PLLs there.

The eight-engine image uses 201 of the 208 block RAMs (96.6%): 10 in each
port, 64 in the dictionary store, 40 in the eight index copies (one per
engine since 9f394da, five EBR each since fd41dca), 7 in each engine and 1
for the verify list tables (``make flow-image`` at fd41dca). Block RAM placement is therefore nearly fixed
by the count alone. Every block RAM is fixed before placement at the site
it took on seed 1 of f5e4bde (``flow/ebr_sites.txt``), and the placer
spreads the logic around them. Left to itself, the static placer kept
about a sixth of the block RAMs on shared sites on seed 2 of f5e4bde and
never finished legalisation (``runs/pnr-full.md``).

Plan
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Reason
   * - Port 0 and 1, with their lane buffers and transmit FIFOs
     - left edge, beside banks 6 and 7
     - the receive clocks enter on PCLK pins of the left banks, and each
       port's block RAMs are written on its receive clock
   * - Port 2 and 3
     - right edge, beside banks 2 and 3
     - the same on the right
   * - Dictionary store (4 slices of 16 block RAMs)
     - the middle columns of the block RAM rows, left to the placer
     - the slices are shared by every engine
   * - Engine pairs with their verifier and index copy
     - around the store, left to the placer
     - verify requests and words cross one register stage each way
   * - Dispatcher and output framers
     - centre, left to the placer
     - it reads every lane and feeds every engine and transmit FIFO
   * - Control unit and flash loader
     - left to the placer
     - their paths run at 50 MHz

Region constraints
------------------

``flow/floorplan.py`` runs in nextpnr before placement (``--pre-place``).
It creates rectangular regions and constrains every logic, flip-flop,
distributed RAM, block RAM and multiplier cell of a unit to its region.
The I/O, clock and PLL cells keep the sites that the LPF and their BEL
attributes give them. ``make flow-pnr`` and ``make release-pnr`` apply it
when ``FLOW_FLOORPLAN`` names it. By default ``FLOW_FLOORPLAN`` names
``flow/ebr_place.py``, which fixes the block RAMs and nothing else, because
the port regions have not been routed (see the end of this chapter).
``flow/ebr_place.py`` stops the run when a block RAM has no site in the
table or a site has no cell, so the table is written again with
``flow/ebr_sites.py`` from a placement made without it
(``FLOW_FLOORPLAN=``) whenever the block RAMs change.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0) to (x1, y1)
     - Cells
     - Block RAM sites
   * - ``port0``
     - (1, 16) to (44, 50)
     - ``ports[0].*``
     - 38 (rows 22 and 46)
   * - ``port1``
     - (1, 44) to (44, 78)
     - ``ports[1].*``
     - 38 (rows 46 and 70)
   * - ``port2``
     - (82, 16) to (125, 50)
     - ``ports[2].*``
     - 36 (rows 22 and 46)
   * - ``port3``
     - (82, 44) to (125, 78)
     - ``ports[3].*``
     - 36 (rows 46 and 70)

Regions of one side overlap in block RAM row 46, and each port takes its 10
block RAMs from the 57 (left) or 54 (right) sites of its side. Each port
region holds about 11,000 LUT sites outside the block RAM and multiplier
rows, for a port of about 3,000 LUT4 (3,450 on the second eight-engine
netlist). The dictionary store is left to the placer, because a store
region made the placer fail (below).

Placement of the eight-engine image
-----------------------------------

On the first eight-engine netlist the placer alone (seed 4, replayed to
draw its placement) spreads the design over the whole die. The dictionary's
43,000 cells (store, index copies, verifiers and crossbar) fill the lower
middle. The engines lie in the upper half and along the right edge, away
from the store rather than around it, with the dispatcher between them.
Port 0 sits in the upper-left corner and port 1 in the lower-left corner,
on either side of their pins, port 2 along the upper part of the right edge
and port 3 in the lower-right corner, below its pins. The placer therefore
keeps each port on its own side but not beside its bank, and it does not
put the engines around the store. That placement was drawn by
``flow/place_png.py --indexed`` with one colour per port and engine, and
the run is described in ``runs/pnr-full.md``.

A first scheme with narrower port regions (x 1 to 34 and 92 to 125, y 20
to 72) and a store region over the middle columns was applied to the same
netlist and seed. nextpnr's HeAP placer stopped in its first iteration with
"Unable to find legal placement for all cells, design is probably at
utilisation limit". The port regions above, without the store region,
placed in 1,775 s of HeAP and 783 s of refinement. Each port then sits in
its region beside its pins. The post-placement estimates against the same
seed without regions:

.. list-table::
   :header-rows: 1

   * - Clock
     - Without regions (MHz)
     - With the port regions (MHz)
   * - ``tx_clk``
     - 59.74
     - 67.11
   * - ``eng_clk``
     - 43.39
     - 42.47
   * - ``ctl_clk``
     - 85.76
     - 72.72
   * - ``phy0_rxc`` to ``phy3_rxc``
     - 69.72, 74.57, 64.55, 80.10
     - 67.05, 82.56, 75.85, 74.55

The slowest receive clock rises from 64.55 to 67.05 MHz and ``tx_clk`` from
59.74 to 67.11 MHz, while ``eng_clk`` stays at 42 to 43 MHz. These are
estimates from one seed before routing, and the run was not routed, so
``FLOW_FLOORPLAN`` stays empty until a routed comparison exists.

On the netlist of ad4139c (91% of the logic cells) the same port regions
made HeAP stop on seeds 1 and 2 with the same message, while the same
seeds without regions placed (``runs/pnr-full.md``). The flat image of
8b2ae18 (89%) with the port regions failed the same way.

The placement picture ``runs/placement.png`` is that of seed 1, the
committed seed, of ``make release-pnr`` at 6931811 (static placer, block
RAMs fixed, no regions), which meets every clock after routing, drawn by
``flow/place_png.py`` with one colour per unit. The ports lie along the top
rows, above block RAM row 22 and away from the middle rows that hold their
pins, the dispatcher and the control unit below them in the upper middle,
the engines around the edges and in the upper half, and the dictionary with
its verifiers across the lower middle. The static placer takes no region
constraint. An earlier trial that bound only the store's block RAMs to
chosen sites kept it from converging, while fixing all of them at the
sites of a finished placement lets every seed place
(``runs/pnr-full.md``).
