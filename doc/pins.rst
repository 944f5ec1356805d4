Pin and bank plan
=================

The card uses 80 of the 205 user I/O of the LFE5U-85F in the CABGA381
package. The four PHYs use 2.5 V I/O and sit two on the left side (banks 7
and 6) and two on the right side (banks 2 and 3), next to their magnetics.
The top banks 0 and 1 and the configuration bank 8 run at 3.3 V, because
the configuration flash is a 3.3 V part on the dedicated configuration
pins. No bank mixes the two voltages, and no side carries both a PHY bank
and a 3.3 V bank.

.. list-table:: Bank plan
   :header-rows: 1

   * - Bank
     - Side
     - Contents
   * - 7
     - left
     - PHY0 RGMII with RXC on F2 (PCLKT7_0), PHY0 reset and interrupt,
       left MDIO bus
   * - 6
     - left
     - PHY1 RGMII with RXC on H2 (PCLKT6_0), PHY1 reset and interrupt
   * - 2
     - right
     - PHY2 RGMII with RXC on J20 (PCLKT2_0), PHY2 reset and interrupt,
       right MDIO bus
   * - 3
     - right
     - PHY3 RGMII with RXC on L19 (PCLKT3_0), PHY3 reset and interrupt
   * - 0
     - top
     - oscillator on A6 (ULC_GPLL1T_IN), board-controller SPI, interrupt
       to the controller, board reset
   * - 1
     - top
     - four link LEDs and four activity LEDs
   * - 8
     - bottom
     - SPI flash on its configuration pins, with the flash clock on MCLK

RGMII
-----

Each PHY keeps its twelve RGMII signals in the DQS group of its RXC pin
(LDQ41, LDQ53, RDQ41 and RDQ53). RXC enters on the true PCLK pin of the
group, which reaches the primary clock network without fabric routing.
RXD and RX_CTL take the pins nearest RXC, and TXC, TXD and TX_CTL the rest
of the group, so that each direction is captured or launched by I/O cells
that sit together. The VREF pin, one DQ pin and the DQS pair of each group
are left unused. The reset, interrupt and MDIO pins of a side are placed in
the nearest other group of the same bank.

The receive data is captured in the I/O cells (IDDRX1F) and the transmit
data launched from them (ODDRX1F). TXC is forwarded by an ODDRX1F clocked
from ``tx_clk_90``. Any pin of the group can hold either cell, and cells
clocked by RXC, ``tx_clk`` and ``tx_clk_90`` may share a PIC.

Control inputs
--------------

Every input of the control domain is taken into an input register in its
own I/O cell, built from ``rtl/io/input_register.sv``. For the
board-controller SPI, MDIO and the PHY interrupts it is the first flop of a
2-flop synchronizer to ``ctl_clk`` (``ctl_sync`` with ``IO_CELL`` set). For
the flash MISO it is the sample flop that the loader and the flash window
share (:doc:`control`). The register is an IFS1P3DX, or an IFS1P3BX where
it resets to 1, and carries ``syn_useioff``, so nextpnr places it in the
IOLOGIC beside the pad or stops. Its site is fixed by the pin, so it is the
same on every placement.

.. list-table:: Input registers in the I/O cells
   :header-rows: 1

   * - Port
     - Pin
     - IOLOGIC
     - Cell
     - Reset
   * - ``bc_sck``
     - C6
     - X11/Y0/SIOLOGICA
     - IFS1P3DX
     - none
   * - ``bc_cs_n``
     - C7
     - X11/Y0/SIOLOGICB
     - IFS1P3BX
     - none
   * - ``bc_mosi``
     - E7
     - X9/Y0/SIOLOGICA
     - IFS1P3DX
     - none
   * - ``mdio_left``
     - F5
     - X0/Y20/IOLOGICD
     - IFS1P3DX
     - ``ctl_rst``
   * - ``mdio_right``
     - J16
     - X126/Y20/IOLOGICD
     - IFS1P3DX
     - ``ctl_rst``
   * - ``phy0_int_n``
     - E3
     - X0/Y20/IOLOGICB
     - IFS1P3BX
     - ``ctl_rst``
   * - ``phy1_int_n``
     - N5
     - X0/Y83/IOLOGICB
     - IFS1P3BX
     - ``ctl_rst``
   * - ``phy2_int_n``
     - H17
     - X126/Y20/IOLOGICB
     - IFS1P3BX
     - ``ctl_rst``
   * - ``phy3_int_n``
     - N20
     - X126/Y83/IOLOGICB
     - IFS1P3BX
     - ``ctl_rst``
   * - ``flash_miso``
     - V2
     - X11/Y95/SIOLOGICA
     - IFS1P3BX
     - ``ctl_rst``

nextpnr packs an input register only when it is the only load of its pad,
so no other logic may read these pins directly. The MISO output enable
therefore follows the synchronized CS_N, and each MDIO bus line has its
own synchronizer ahead of the bus select. An MDIO pin keeps its output and
enable in the fabric, beside the input register in its IOLOGIC. The board
reset enters the reset synchronizers asynchronously and is not registered.
``make release-pnr`` confirms the register in each IOLOGIC on every seed
(:doc:`timing`, Pin path bounds).

Clock inputs
------------

The 25 MHz oscillator enters on A6, the dedicated input of the upper-left
PLL, which generates ``tx_clk`` and therefore the RGMII transmit timing.
The complement pin B6 is left unused. No other clock enters the device, because the board-controller SPI and the
flash are sampled in ``ctl_clk``.

Configuration flash
-------------------

The flash uses the configuration pins of bank 8: CSSPIN (R2) for the chip
select, D0 (W2) for MOSI, D1 (V2) for MISO, D2 (Y2) for write protect and D3
(W1) for hold. After configuration its clock leaves on the dedicated MCLK
pin, which has no user site and is driven through the USRMCLK primitive, so
the constraints hold no LOCATE for it.

I/O settings
------------

Every pin uses LVCMOS25 or LVCMOS33 as its bank requires. The RGMII transmit
outputs use the fast slew rate, and every other output the slow one. The
3.3 V outputs drive 8 mA (LEDs, MISO, flash select and data) or 4 mA
(interrupt, write protect, hold). The 2.5 V outputs run at the default drive
strength, because Trellis sets DRIVE only on 3.3 V pins. The interrupt
inputs, the board reset, the controller chip select, the flash chip select,
the flash MISO and both MDIO lines have the internal pull-up, and the
controller SCK and MOSI the internal pull-down, so that an undriven line
reads idle. The MDIO buses still need their board pull-ups, because the
internal pull-up is too weak for 2.5 MHz.

Proof on the device
-------------------

``flow/io_proof.sv`` has the port list of ``montero_top`` and puts every
RGMII pin on the I/O cells that the ports use and every control input on
the input register that the control unit uses, with the PLLs, the reset
synchronizers, the tristate MDIO and MISO pads and USRMCLK in place.
``make flow-io-proof`` synthesizes it, places and routes it with these
constraints, checks its timing and its pin paths and packs a bitstream, so
the pin plan is proven on the device before the units are connected. ``montero_top`` itself
holds no logic on its clocks until then, and Yosys removes its PLLs.

Pins
----

The tables below are checked against ``constraints/montero.lpf`` by
``make flow-pins``, which fails unless every port bit of ``montero_top``
has a LOCATE and an IO_TYPE, no pin is used twice, every pin exists in
the package, each bank has one VCCIO that matches the bank plan, every
clock input is on a clock pin, every RGMII signal shares the DQS group of
its RXC, DRIVE appears only on 3.3 V pins, and these tables match the
constraints.

.. list-table:: Bank 0, 3.3 V
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - DQS group
     - I/O standard
     - Direction
   * - ``bc_cs_n``
     - C7
     - 0
     - -
     - LVCMOS33
     - in
   * - ``bc_int_n``
     - E8
     - 0
     - -
     - LVCMOS33
     - out
   * - ``bc_miso``
     - D7
     - 0
     - -
     - LVCMOS33
     - out
   * - ``bc_mosi``
     - E7
     - 0
     - -
     - LVCMOS33
     - in
   * - ``bc_sck``
     - C6
     - 0
     - -
     - LVCMOS33
     - in
   * - ``board_rst_n``
     - D8
     - 0
     - -
     - LVCMOS33
     - in
   * - ``osc_clk``
     - A6
     - 0
     - -
     - LVCMOS33
     - in

.. list-table:: Bank 1, 3.3 V
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - DQS group
     - I/O standard
     - Direction
   * - ``led_act[0]``
     - D13
     - 1
     - -
     - LVCMOS33
     - out
   * - ``led_act[1]``
     - E13
     - 1
     - -
     - LVCMOS33
     - out
   * - ``led_act[2]``
     - A14
     - 1
     - -
     - LVCMOS33
     - out
   * - ``led_act[3]``
     - C14
     - 1
     - -
     - LVCMOS33
     - out
   * - ``led_link[0]``
     - A12
     - 1
     - -
     - LVCMOS33
     - out
   * - ``led_link[1]``
     - A13
     - 1
     - -
     - LVCMOS33
     - out
   * - ``led_link[2]``
     - B13
     - 1
     - -
     - LVCMOS33
     - out
   * - ``led_link[3]``
     - C13
     - 1
     - -
     - LVCMOS33
     - out

.. list-table:: Bank 2, 2.5 V
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - DQS group
     - I/O standard
     - Direction
   * - ``mdc_right``
     - J17
     - 2
     - RDQ17
     - LVCMOS25
     - out
   * - ``mdio_right``
     - J16
     - 2
     - RDQ17
     - LVCMOS25
     - inout
   * - ``phy2_int_n``
     - H17
     - 2
     - RDQ17
     - LVCMOS25
     - in
   * - ``phy2_rst_n``
     - H18
     - 2
     - RDQ17
     - LVCMOS25
     - out
   * - ``phy2_rx_ctl``
     - K18
     - 2
     - RDQ41
     - LVCMOS25
     - in
   * - ``phy2_rxc``
     - J20
     - 2
     - RDQ41
     - LVCMOS25
     - in
   * - ``phy2_rxd[0]``
     - J19
     - 2
     - RDQ41
     - LVCMOS25
     - in
   * - ``phy2_rxd[1]``
     - K19
     - 2
     - RDQ41
     - LVCMOS25
     - in
   * - ``phy2_rxd[2]``
     - K20
     - 2
     - RDQ41
     - LVCMOS25
     - in
   * - ``phy2_rxd[3]``
     - J18
     - 2
     - RDQ41
     - LVCMOS25
     - in
   * - ``phy2_tx_ctl``
     - F19
     - 2
     - RDQ41
     - LVCMOS25
     - out
   * - ``phy2_txc``
     - E20
     - 2
     - RDQ41
     - LVCMOS25
     - out
   * - ``phy2_txd[0]``
     - F20
     - 2
     - RDQ41
     - LVCMOS25
     - out
   * - ``phy2_txd[1]``
     - G20
     - 2
     - RDQ41
     - LVCMOS25
     - out
   * - ``phy2_txd[2]``
     - E19
     - 2
     - RDQ41
     - LVCMOS25
     - out
   * - ``phy2_txd[3]``
     - C20
     - 2
     - RDQ41
     - LVCMOS25
     - out

.. list-table:: Bank 3, 2.5 V
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - DQS group
     - I/O standard
     - Direction
   * - ``phy3_rx_ctl``
     - L17
     - 3
     - RDQ53
     - LVCMOS25
     - in
   * - ``phy3_rxc``
     - L19
     - 3
     - RDQ53
     - LVCMOS25
     - in
   * - ``phy3_rxd[0]``
     - L20
     - 3
     - RDQ53
     - LVCMOS25
     - in
   * - ``phy3_rxd[1]``
     - M20
     - 3
     - RDQ53
     - LVCMOS25
     - in
   * - ``phy3_rxd[2]``
     - M19
     - 3
     - RDQ53
     - LVCMOS25
     - in
   * - ``phy3_rxd[3]``
     - L16
     - 3
     - RDQ53
     - LVCMOS25
     - in
   * - ``phy3_tx_ctl``
     - R16
     - 3
     - RDQ53
     - LVCMOS25
     - out
   * - ``phy3_txc``
     - N17
     - 3
     - RDQ53
     - LVCMOS25
     - out
   * - ``phy3_txd[0]``
     - R17
     - 3
     - RDQ53
     - LVCMOS25
     - out
   * - ``phy3_txd[1]``
     - N18
     - 3
     - RDQ53
     - LVCMOS25
     - out
   * - ``phy3_txd[2]``
     - P17
     - 3
     - RDQ53
     - LVCMOS25
     - out
   * - ``phy3_txd[3]``
     - M18
     - 3
     - RDQ53
     - LVCMOS25
     - out
   * - ``phy3_int_n``
     - N20
     - 3
     - RDQ89
     - LVCMOS25
     - in
   * - ``phy3_rst_n``
     - N19
     - 3
     - RDQ89
     - LVCMOS25
     - out

.. list-table:: Bank 6, 2.5 V
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - DQS group
     - I/O standard
     - Direction
   * - ``phy1_rx_ctl``
     - J5
     - 6
     - LDQ53
     - LVCMOS25
     - in
   * - ``phy1_rxc``
     - H2
     - 6
     - LDQ53
     - LVCMOS25
     - in
   * - ``phy1_rxd[0]``
     - G2
     - 6
     - LDQ53
     - LVCMOS25
     - in
   * - ``phy1_rxd[1]``
     - F1
     - 6
     - LDQ53
     - LVCMOS25
     - in
   * - ``phy1_rxd[2]``
     - G1
     - 6
     - LDQ53
     - LVCMOS25
     - in
   * - ``phy1_rxd[3]``
     - J4
     - 6
     - LDQ53
     - LVCMOS25
     - in
   * - ``phy1_tx_ctl``
     - L4
     - 6
     - LDQ53
     - LVCMOS25
     - out
   * - ``phy1_txc``
     - K4
     - 6
     - LDQ53
     - LVCMOS25
     - out
   * - ``phy1_txd[0]``
     - L5
     - 6
     - LDQ53
     - LVCMOS25
     - out
   * - ``phy1_txd[1]``
     - H1
     - 6
     - LDQ53
     - LVCMOS25
     - out
   * - ``phy1_txd[2]``
     - K1
     - 6
     - LDQ53
     - LVCMOS25
     - out
   * - ``phy1_txd[3]``
     - K3
     - 6
     - LDQ53
     - LVCMOS25
     - out
   * - ``phy1_int_n``
     - N5
     - 6
     - LDQ89
     - LVCMOS25
     - in
   * - ``phy1_rst_n``
     - M4
     - 6
     - LDQ89
     - LVCMOS25
     - out

.. list-table:: Bank 7, 2.5 V
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - DQS group
     - I/O standard
     - Direction
   * - ``mdc_left``
     - E5
     - 7
     - LDQ17
     - LVCMOS25
     - out
   * - ``mdio_left``
     - F5
     - 7
     - LDQ17
     - LVCMOS25
     - inout
   * - ``phy0_int_n``
     - E3
     - 7
     - LDQ17
     - LVCMOS25
     - in
   * - ``phy0_rst_n``
     - F4
     - 7
     - LDQ17
     - LVCMOS25
     - out
   * - ``phy0_rx_ctl``
     - H3
     - 7
     - LDQ41
     - LVCMOS25
     - in
   * - ``phy0_rxc``
     - F2
     - 7
     - LDQ41
     - LVCMOS25
     - in
   * - ``phy0_rxd[0]``
     - G3
     - 7
     - LDQ41
     - LVCMOS25
     - in
   * - ``phy0_rxd[1]``
     - F3
     - 7
     - LDQ41
     - LVCMOS25
     - in
   * - ``phy0_rxd[2]``
     - E2
     - 7
     - LDQ41
     - LVCMOS25
     - in
   * - ``phy0_rxd[3]``
     - H5
     - 7
     - LDQ41
     - LVCMOS25
     - in
   * - ``phy0_tx_ctl``
     - D1
     - 7
     - LDQ41
     - LVCMOS25
     - out
   * - ``phy0_txc``
     - C1
     - 7
     - LDQ41
     - LVCMOS25
     - out
   * - ``phy0_txd[0]``
     - D2
     - 7
     - LDQ41
     - LVCMOS25
     - out
   * - ``phy0_txd[1]``
     - E1
     - 7
     - LDQ41
     - LVCMOS25
     - out
   * - ``phy0_txd[2]``
     - C2
     - 7
     - LDQ41
     - LVCMOS25
     - out
   * - ``phy0_txd[3]``
     - A2
     - 7
     - LDQ41
     - LVCMOS25
     - out

.. list-table:: Bank 8, 3.3 V
   :header-rows: 1

   * - Port
     - Pin
     - Bank
     - DQS group
     - I/O standard
     - Direction
   * - ``flash_cs_n``
     - R2
     - 8
     - -
     - LVCMOS33
     - out
   * - ``flash_hold_n``
     - W1
     - 8
     - -
     - LVCMOS33
     - out
   * - ``flash_miso``
     - V2
     - 8
     - -
     - LVCMOS33
     - in
   * - ``flash_mosi``
     - W2
     - 8
     - -
     - LVCMOS33
     - out
   * - ``flash_wp_n``
     - Y2
     - 8
     - -
     - LVCMOS33
     - out

.. list-table:: Bank usage
   :header-rows: 1

   * - Bank
     - VCCIO (V)
     - Used
     - Pins
   * - 0
     - 3.3
     - 7
     - 27
   * - 1
     - 3.3
     - 8
     - 33
   * - 2
     - 2.5
     - 16
     - 34
   * - 3
     - 2.5
     - 14
     - 33
   * - 6
     - 2.5
     - 14
     - 33
   * - 7
     - 2.5
     - 16
     - 32
   * - 8
     - 3.3
     - 5
     - 13
