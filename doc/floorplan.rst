Floorplan
=========

The LFE5U-85F is a grid of 127 by 96 tiles. Its 208 block RAMs lie in four
rows of 52 (tile rows 22, 46, 70 and 82), its multipliers in three rows
(10, 34 and 58), and its PLLs in the corners. The pins fix three regions.
The PHYs sit on the left (banks 6 and 7, tile column 0) and right (banks 2
and 3, column 126) edges between tile rows 38 and 56, the flash on the bottom
edge (bank 8), and the oscillator and the board controller on the top edge
(bank 0). PLL0 and PLL1 are fixed at the upper-left and lower-left corners
next to the oscillator pin.

The eight-engine image uses 176 of the 208 block RAMs (85%): 10 in each
port, 64 in the dictionary store, 16 in the four index copies and 7 in each
engine (``make flow-synth``). Block RAM placement is therefore nearly fixed
by the count alone, and the floorplan leaves the engines and their RAMs to
the placer.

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
     - the middle columns of the block RAM rows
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
when ``FLOW_FLOORPLAN`` names it.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0) to (x1, y1)
     - Cells
     - Block RAM sites
   * - ``port0``
     - (1, 20) to (34, 47)
     - ``ports[0].*``
     - 28 (rows 22 and 46)
   * - ``port1``
     - (1, 45) to (34, 72)
     - ``ports[1].*``
     - 28 (rows 46 and 70)
   * - ``port2``
     - (92, 20) to (125, 47)
     - ``ports[2].*``
     - 26 (rows 22 and 46)
   * - ``port3``
     - (92, 45) to (125, 72)
     - ``ports[3].*``
     - 26 (rows 46 and 70)
   * - ``store``
     - (36, 20) to (90, 84)
     - ``dictionary.g_slice[*].*``
     - 92 (all four rows)

Regions of one side overlap in block RAM row 46, which lets each port take
its 10 block RAMs from the 42 (left) or 39 (right) sites of its side. Each
port region holds about 8,000 LUT sites for a port of about 3,000 LUT4.
