Board and host hand-off
=======================

The card boots from one 128 Mbit SPI NOR flash on the configuration pins of
bank 8. The flash holds an update and a golden bitstream, between which the
device chooses as it configures, and an update and a golden dictionary
image, between which the flash loader chooses after every board reset,
engine reset and reload. Both update slots lie in the lower half of the
flash and every golden region in the upper half, and the board controller
rewrites the update slots through the flash window while the image runs.
Around the LFE5U-85F the board carries four PHYs with 2.5 V RGMII, a 25 MHz
oscillator and a board controller that reaches the register bank over SPI.
Hosts reach the card only through job frames on the four ports.

This chapter gathers what the board and host teams need from the other
chapters, and it lists every figure that the design assumes of parts that
are not chosen yet. The runs quoted here name their commit and make target.
``make flow-pll``, ``make flow-pins`` and ``make flow-io-proof`` were run on
827ea3e, whose RTL, constraints and flow scripts for these targets are
those of fd41dca. The flash image and bitstream copy checks were run on
d85a4c3 on a small routed design, because the flash window that carries the
identity entry is not part of that commit's ``montero_top``.

Building the images
-------------------

Bitstreams and flash image
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output goes to ``build/`` (``BUILD=`` selects another folder). From a
clean checkout with the tools named in the README, the release image comes
from the targets below. ``make release-pnr`` and ``make release-bit`` start
from the flat image, and ``make release-flash`` from the bitstreams, so
``make release-flash`` alone places and routes the committed seed only.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Target
     - Output
     - Work
   * - ``make flow-image``
     - ``build/flow/montero_top-flat/synth.json``
     - flat synthesis of the eight-engine image
   * - ``make -j4 release-pnr``
     - ``build/flow/seed1/`` to ``seed4/`` (``report.json``,
       ``routed.json``, ``montero.config``, ``pnr.log``, ``pnr.status``)
     - place and route on seeds 1 to 4 side by side, then the sign-off rule
       of :doc:`timing`
   * - ``make release-bit``
     - ``build/flow/seed1/montero.bit``, ``montero-golden.config``,
       ``montero-golden.bit``
     - ``ecppack --compress`` of the committed seed (update copy), the
       golden config patched by ``flow/release_identity.py`` and packed,
       both bitstreams unpacked with ecpunpack and compared
   * - ``make release-flash``
     - ``build/flow/flash.bin``, ``flash.bin.log``, ``flash-slots/``
     - the flash image from ecpmulti and its check by
       ``flow/check_flash.py``, with every bitstream slot unpacked
   * - ``make release-program``
     - ``build/flow/program.bin``
     - the flash image with a dictionary image in each slot, and its check

At fd41dca ``make -j4 release-pnr`` took 78 minutes: 22 for ``make
flow-image``, then 444 to 752 s of placement and 1,323 to 3,511 s of
routing per seed (``runs/pnr-full.md``). ``make release`` runs these
targets with every other full-size check.

The rule that places and routes a seed keeps nextpnr's exit status in
``pnr.status`` and goes on, so that every seed is reported. A seed that
has not finished after ``RELEASE_PNR_TIMEOUT`` (180 minutes) is stopped
with status 124, has no report and fails the target. ``make
release-bit`` reads that status and packs the committed seed only when
nextpnr met every clock on it. The sign-off rule over the seeds is judged
by ``make release-pnr``, and a flash image may be released only when
``make release-pnr release-bit release-flash`` passes in one build folder.

Golden and update copies
~~~~~~~~~~~~~~~~~~~~~~~~

Both copies come from the one routed ``montero.config`` of the committed
seed, so they share the placement, routing and timing that were signed
off. The flash window's page buffer is a DP16KD whose 9-bit entries 0x100
to 0x103 hold 4D 42 53 01, which the control unit reads into ``BITSTREAM``
after a board reset. nextpnr writes the initial contents of every block RAM
into the config as a ``.bram_init`` block of 2,048 entries of three hex
digits, eight to a line, in the address order of the x9 port, so entry
0x103 is the fourth entry on the 33rd line of its block.
``flow/release_identity.py patch`` finds the one block whose entries 0x100
to 0x103 hold 4D 42 53 01, writes 002 into entry 0x103 and changes nothing
else. It stops when no block or more than one block matches, and when the
config already carries the golden value. ``flow/release_identity.py
check`` compares the two bitstreams as ecpunpack writes them back and
passes only when they differ in that entry alone.

``make release-identity-test`` runs ``make release-bit``, ``make
release-flash`` and ``make release-program`` on
``flow/identity_proof.sv``, a small design with the identity block and a
second block RAM that differs from it in entry 0x103 alone, placed and
routed on the real pins. At d85a4c3 it took 1 min 28 s and printed::

   bram_init 4: entry 0x103 on line 1892 set to 02
   the copies differ only in entry 0x103 of bram_init 4: 01 (update) and 02 (golden)

It then sees each check reject a broken input: a config that already
carries 02, one with two identity blocks and one with none, the update
copy compared with itself, a golden copy with a second entry changed and
one with a routing arc removed (both packed and unpacked), a flash image
with the copies swapped, one whose golden bitstream boots on to 0xD00000,
and a programming file with one byte of a dictionary image changed.

``RELEASE_GOLDEN`` names the golden bitstream and defaults to the golden
copy of the committed seed. A later release keeps the golden bitstream that
was qualified on the board (``make release-flash RELEASE_GOLDEN=golden.bit``)
and places only the new update copy in the update slot. The flash check
expects 02 in entry 0x103 of every golden slot, so a golden bitstream from
before release 1.2, which has no identity block, fails it.

Dictionary images
~~~~~~~~~~~~~~~~~

A dictionary image is built and checked by the model's image tool, which
``make model-lib`` builds into ``build/model/bin/``::

    build/model/bin/mbr-image build --words WORDS --transforms TRANSFORMS -o update.bin
    build/model/bin/mbr-image check update.bin

``mbr-image --help`` gives the word list and transform file formats.
Every image is 146,948 bytes long, and its layout is given in
:doc:`interface`. The repository holds only the test word list and
transform table (``tests/cases/``), from which ``make corpus-image`` builds
``build/corpus/test_image.bin``. At 827ea3e that image has 3,488 words,
121 transforms of which 16 are in the verify list, and CRC 0x1F5A06D3.

Programming file
~~~~~~~~~~~~~~~~

ecpmulti leaves both dictionary slots erased. ``make release-program``
writes a dictionary image into each slot with ``mbr-flash --base``, which
refuses a base image with data in either slot, and checks the result with
``flow/check_flash.py --dictionaries``: each slot must hold an image with
the magic, the length field and a CRC-32 that pass, and nothing after it.
The images are the test image unless ``RELEASE_DICT_UPDATE`` and
``RELEASE_DICT_GOLDEN`` name others::

    make release-program RELEASE_DICT_UPDATE=update.bin RELEASE_DICT_GOLDEN=golden.bin

For a programmer that takes each region from its own file, ``mbr-flash -o
dict.bin --golden golden.bin --update update.bin`` writes the two images
into an otherwise erased 16 MB file, the update image at 0x400000 and the
golden image at 0xC00000.

Flash
-----

Flash map
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 24 14

   * - Region
     - Offset
     - Size
     - Written by
     - Write-protected
   * - Update bitstream
     - 0x000000
     - 4 MB
     - ecpmulti, flash window
     - no
   * - Update dictionary image
     - 0x400000
     - 256 KB
     - ``mbr-flash``, flash window
     - no
   * - Unused, erased
     - 0x440000
     - 3.75 MB
     - none
     - no
   * - Golden bitstream
     - 0x800000
     - 4 MB
     - ecpmulti
     - yes
   * - Golden dictionary image
     - 0xC00000
     - 256 KB
     - ``mbr-flash``
     - yes
   * - Spare golden copy
     - 0xC40000
     - 0x3BFF00
     - ecpmulti
     - yes
   * - Jump table
     - 0xFFFF00
     - 256 B
     - ecpmulti
     - yes

ecpmulti does not run without a second input and its address, and it
places the golden bitstream second in its chain, so the release writes a
spare copy of the golden bitstream at 0xC40000 (``mk/release.mk``). The
jump table holds a bitstream preamble at 0xFFFF10 and a READ (0x03) of
address 0x800000. ``make release-flash`` checks that the map tiles the
flash, the preamble in the first kilobyte of every bitstream slot, that the
dictionary slots and the unused region are erased, and the jump table.
With ``--unpack`` it also unpacks each bitstream slot with ecpunpack and
checks its boot address and its identity entry. ecpmulti itself stops when
an address lies inside the bitstream before it.

ecpmulti writes each bitstream without compression. The eight-engine
bitstream takes 2,393,895 bytes (0x248727) of its 4 MB slot (``make
release-flash`` at 827ea3e), and the device reads that length at every
configuration.

Boot addresses
~~~~~~~~~~~~~~

ecpmulti also writes a next boot address (``BOOTADDR``) into each
bitstream. A power-up always starts at address 0. A reconfiguration
started by PROGRAMN or by a REFRESH command loads the boot address of the
running bitstream (Lattice technical note "LatticeECP3, LatticeECP2/M, ECP5
and ECP5-5G Dual Boot and Multiple Boot Feature", section Multiple Boot).

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Running bitstream
     - ``BITSTREAM``
     - ``BOOTADDR``
     - A PROGRAMN pulse loads
   * - Update copy at 0x000000
     - 0x4D425301
     - 0x800000
     - the golden copy
   * - Golden copy at 0x800000
     - 0x4D425302
     - 0xC40000
     - the spare golden copy
   * - Spare golden copy at 0xC40000
     - 0x4D425302
     - 0x000000
     - the update slot

The boot addresses are those that ``make release-identity-test`` read back
with ecpunpack at d85a4c3. ``BITSTREAM`` does not tell the golden copy from
the spare copy, so the controller cannot know how many pulses lead back to
the update slot. A newly written update bitstream is therefore started by
a power cycle. A PROGRAMN pulse while the update copy runs is a way to fall
back to the golden copy on purpose. None of this has been shown on a
board.

Write protection
~~~~~~~~~~~~~~~~

Every golden region (golden bitstream, golden dictionary image, spare copy
and jump table) lies in the upper half of the flash and both update slots
in the lower half. The golden regions are protected by one status-register
block protection range from the top, 0x800000 to 0xFFFFFF, which the block
protection bits of common 128 Mbit parts can set. The part's own table
gives the bit pattern for the upper half. A part with individual block
locks that power up locked does not suit the card, because the flash
window refuses the unlock opcode.

From the end of configuration the image drives WP_N low and HOLD_N high.
WP_N low keeps the status register, and with it the protection, from
changing only when the status register's own protect bit is set, so that
bit is set with the protection at first programming. Both pins keep their
WP# and HOLD# functions only while the part's quad mode is off. The flash
window passes no opcode that writes the status register, erases the whole
chip or enters quad mode, and it refuses a PAGE PROGRAM, SECTOR ERASE or
BLOCK ERASE that touches a byte outside the update slots (golden guard,
:doc:`specification`, section Flash window), so a board whose protection
was never set still keeps its golden regions from the window.

First programming
~~~~~~~~~~~~~~~~~

The image drives CS_N, MOSI, WP_N and HOLD_N whenever it runs
(:doc:`control`), so the first programming of a board, which also sets the
protection, is done while the device does not run the image: over JTAG by
a programmer that loads its own SPI bridge, or by a board programmer while
the device is held in configuration with PROGRAMN low. That the device
releases its SPI pins while PROGRAMN is held low must be checked against
the ECP5 and ECP5-5G sysCONFIG Usage Guide. The programming file is
``build/flow/program.bin`` (Programming file above).

The golden regions are written before the update slots, so that an
interrupted run leaves a flash that boots the golden bitstream.

1. Erase the part.
2. Write and verify the upper half: the golden bitstream, the golden
   dictionary image, the spare copy and the jump table.
3. Write and verify the lower half: the update bitstream and the update
   dictionary image.
4. Set the block protection of the upper half, then the status register's
   protect bit.
5. Power-cycle the board, and check that ``BITSTREAM`` reads 0x4D425301
   and ``LOAD_STATUS`` 0x01.

A board programmed under the map of release 1.1 holds its golden regions
at 0x400000 to 0x83FFFF, under individual block locks, and from 0xC00000
to the top, under a status-register range, with the update dictionary
image at 0x840000. Its locks and its block protection must be cleared and
its flash erased and programmed again in this order, because every golden
region and its protection move. Until then a release 1.2 image on such a
board finds no dictionary image at 0x400000 or 0xC00000 and runs with the
dictionary off.

Field update through the flash window
-------------------------------------

The board controller rewrites the update slots through the flash window
(``FLASH_CMD``, ``FLASH_ADDR``, ``FLASH_DATA`` and ``FLASH_STATUS``,
:doc:`interface`) while the image runs and the ports carry traffic.
``FLASH_STATUS`` bits 6 to 4 give the result of the last go (0 accepted)
and bit 0 shows the command running. A controller that reads the result
after every go finds a go refused with reason 3 (a load owns the flash) or
5 (window busy) and writes it again later. The update times below leave
these reads out. A ``FLASH_CMD`` write with go clear stores the fields and
sets the data pointer to word 0, and every go sets it to word 0 as well,
so the buffer is filled after the last go that precedes the PAGE PROGRAM
and read after the READ.

Each flash operation is one sequence of register accesses:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Accesses
   * - Erase a 64 KB block
     - ``FLASH_CMD`` WRITE ENABLE (0x06) with go; ``FLASH_ADDR`` the block;
       ``FLASH_CMD`` BLOCK ERASE (0xD8) with go; then poll
   * - Program a page
     - ``FLASH_CMD`` WRITE ENABLE with go; ``FLASH_ADDR`` the page; 64
       ``FLASH_DATA`` writes (byte 4k in bits 31 to 24); ``FLASH_CMD``
       PAGE PROGRAM (0x02) with count 256 and go; then poll
   * - Poll
     - ``FLASH_CMD`` READ STATUS (0x05) with go, then ``FLASH_STATUS``,
       until bit 0 reads 0 and bit 8 (the flash's write-in-progress bit)
       reads 0
   * - Read a page back
     - ``FLASH_ADDR`` the page; ``FLASH_CMD`` READ (0x03) with count 256
       and go; ``FLASH_STATUS`` until bit 0 reads 0; 64 ``FLASH_DATA``
       reads

A ``FLASH_DATA`` read while the window is busy returns 0 with access
status 0x00 and does not move the pointer, so the read-back waits for bit
0 of ``FLASH_STATUS`` to clear before it reads the buffer.

An update of the dictionary goes as follows:

1. Check that ``BUILD`` bits 15 to 8 name the format version of the new
   image.
2. Erase the four blocks from 0x400000, program the 575 pages that a
   146,948-byte image fills, and read them back.
3. Request a reload with ``CONTROL`` bit 8, wait for ``IRQ_STATUS`` bit 4
   (load ended), and check that ``LOAD_STATUS`` reads 0x01 and that
   ``DICT_VERSION`` and ``DICT_CRC`` equal the version and CRC-32 fields of
   the new image.

A reload does not stop the ports. From the start of the load to its end,
new jobs are bound with the dictionary off and say so with bit 7 of their
end status. Jobs bound before the reload drain with the old dictionary
while ``STATUS`` bit 2 reads 1, and those still bound after
``DRAIN_TIMEOUT`` microseconds (20,000 after reset) end with status 0x05,
which a host treats as a job timeout and sends again. ``ABORT_RELOAD``
counts them. The specification (sections Reload and Loader) gives the
rules.

An update of the bitstream erases the 64 blocks of the update bitstream
slot, programs the pages that the new update copy fills, reads them back,
and is started by a power cycle (Boot addresses above). After the power
cycle ``BITSTREAM`` reads 0x4D425301 when the new bitstream configured and
0x4D425302 when the device fell back to the golden copy. When a new
bitstream needs a new dictionary format, the new image is written and
installed after the power cycle, once ``BUILD`` names that format. Until
then the new loader rejects the images of the old format (``LOAD_STATUS``
code 2), and the card runs with the dictionary off.

Update time
~~~~~~~~~~~

The specification (section Update time) derives the time of an update
from the register accesses at 10 MHz with a CS_N gap of 1 µs (assumed) and
the flash's program and erase times, assumed for a 128 Mbit part: page
program 0.7 ms typical and 3 ms at most, 4 KB sector erase 45 ms and 400
ms, 64 KB block erase 150 ms and 2 s. Its results, for a full slot erased,
programmed and read back one page at a time:

.. list-table::
   :header-rows: 1

   * - Slot
     - Typical
     - Worst
   * - Dictionary, 256 KB (4 block erases, 1,024 pages)
     - 2.52 s
     - 12.27 s
   * - Bitstream, 4 MB (64 block erases, 16,384 pages)
     - 40.29 s
     - 196.37 s

A controller that fills the buffer with the next page while the flash
programs the last one brings the bitstream slot to 32.5 s typical, and a
dictionary update that writes only the 575 pages of the image takes 1.68 s
typical and 10.40 s worst. These are arithmetic on assumed figures, and no
run has measured them.

A cut update
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cut
     - Result
   * - Board reset during a window command
     - CS_N rises and the window returns to idle with ``FLASH_STATUS``
       cleared. The flash finishes a started program or erase by itself,
       and the load after the reset polls the write-in-progress bit before
       it reads. A dictionary slot that was being written is incomplete,
       so the golden image is installed (``LOAD_STATUS`` 0x12 or 0x13).
       The controller erases the slot and writes it again.
   * - Engine reset during a window command
     - the command runs to its end, and the load that the reset starts
       waits for it
   * - Power loss while the dictionary slot is written
     - at power-up the update image fails its header or CRC check, and the
       loader installs the golden image
   * - Power loss or board reset while the bitstream slot is written
     - the running image is not affected. The next configuration from
       address 0 fails, the device follows the jump table to the golden
       copy, and ``BITSTREAM`` reads 0x4D425302 until the slot is written
       again and the board power-cycled.

Update and fallback
-------------------

The device and the loader fall back independently. The device tries the
update bitstream at address 0 and follows the jump table to the golden
bitstream when that configuration fails. Whichever bitstream runs, its
loader reads the update dictionary image at 0x400000 first and the golden
image at 0xC00000 only when the update image fails (:doc:`control`,
:doc:`specification`).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Case
     - Result
     - Seen by the board controller
   * - Update bitstream configures
     - update copy runs
     - ``BITSTREAM`` reads 0x4D425301
   * - Update bitstream fails to configure (erased, cut short, bad CRC)
     - golden copy runs
     - ``BITSTREAM`` reads 0x4D425302
   * - Update bitstream configures but misbehaves
     - no fallback
     - a PROGRAMN pulse loads the golden copy (Boot addresses above), or
       the update slot is rewritten
   * - Both dictionary images good
     - update image installed
     - ``STATUS`` bits 1 to 0 read 1, ``LOAD_STATUS`` 0x01
   * - Update image bad (header, CRC or verify list)
     - golden image installed
     - ``STATUS`` bits 1 to 0 read 2, ``LOAD_STATUS`` 0x12, 0x13 or 0x14
   * - Flash still busy after ``FLASH_BUSY_LIMIT`` (3 s) before an image
     - that image fails, and the load goes on as for a bad image
     - code 5 in that image's ``LOAD_STATUS`` field
   * - Both images bad
     - every job runs with the dictionary off, end status bit 7 set
     - ``STATUS`` bits 1 to 0 read 3, ``IRQ_STATUS`` bits 4 and 5

A load reads an image in (32 + 8 × 146,948) × 40 ns = 47.0 ms
(:doc:`control`), so a load that falls back to the golden image takes
about 94 ms, less when the update image fails in its header. No lane
grants credit until the first load after a board reset or engine reset
ends. A load runs at power-up, after every board reset and engine reset,
and on ``CONTROL`` bit 8, and every image read is preceded by a READ
STATUS poll of the flash's write-in-progress bit.

Identity registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Register
     - Use by the board controller
   * - 0x0050
     - ``BUILD``
     - engine count (bits 3 to 0), lazy depth (bits 7 to 4) and the
       dictionary format version that the loader accepts (bits 15 to 8);
       the eight-engine image at depth 2 reads 0x00000128
   * - 0x0054
     - ``DICT_VERSION``
     - format version field of the installed image, 0 while a load runs
       and while the dictionary is off
   * - 0x0058
     - ``DICT_CRC``
     - CRC-32 field of the installed image, 0 as above
   * - 0x005C
     - ``BITSTREAM``
     - 0x4D425301 in the update copy, 0x4D425302 in the golden copy and
       its spare

``ID`` reads 0x4D420001 in every bitstream.

Pins by bank
------------

:doc:`pins` gives every pin with its DQS group and ``make flow-pins``
checks those tables against ``constraints/montero.lpf``. It passes at
827ea3e with 80 port bits placed. The banks are:

.. list-table::
   :header-rows: 1
   :widths: 7 8 8 12 37 10 18

   * - Bank
     - Side
     - VCCIO
     - Standard
     - Signals
     - Used of
     - Settings
   * - 0
     - top
     - 3.3 V
     - LVCMOS33
     - oscillator (A6), board-controller SPI (``bc_sck`` C6, ``bc_cs_n``
       C7, ``bc_mosi`` E7, ``bc_miso`` D7), ``bc_int_n`` (E8),
       ``board_rst_n`` (D8)
     - 7 of 27
     - MISO 8 mA, interrupt 4 mA, slow; pull-up on CS_N and the reset,
       pull-down on SCK and MOSI
   * - 1
     - top
     - 3.3 V
     - LVCMOS33
     - four link and four activity LEDs, active high
     - 8 of 33
     - 8 mA, slow
   * - 2
     - right
     - 2.5 V
     - LVCMOS25
     - PHY2 RGMII (RXC on J20), PHY2 reset and interrupt, right MDIO bus
     - 16 of 34
     - RGMII transmit fast, others slow; pull-up on the interrupt and
       MDIO
   * - 3
     - right
     - 2.5 V
     - LVCMOS25
     - PHY3 RGMII (RXC on L19), PHY3 reset and interrupt
     - 14 of 33
     - as bank 2
   * - 6
     - left
     - 2.5 V
     - LVCMOS25
     - PHY1 RGMII (RXC on H2), PHY1 reset and interrupt
     - 14 of 33
     - as bank 2
   * - 7
     - left
     - 2.5 V
     - LVCMOS25
     - PHY0 RGMII (RXC on F2), PHY0 reset and interrupt, left MDIO bus
     - 16 of 32
     - as bank 2
   * - 8
     - bottom
     - 3.3 V
     - LVCMOS33
     - flash CS_N (R2, CSSPIN), MOSI (W2, D0), MISO (V2, D1), WP_N (Y2,
       D2), HOLD_N (W1, D3); its clock on MCLK through USRMCLK
     - 5 of 13
     - CS_N and MOSI 8 mA, WP_N and HOLD_N 4 mA, slow; pull-up on CS_N
       and MISO

Each PHY's twelve RGMII signals sit in the DQS group of its RXC pin, and
each RXC enters on the PCLK pin of that group. The 2.5 V outputs run at the
default drive strength, because Trellis sets DRIVE only on 3.3 V pins. The
MDIO buses need board pull-ups, because the internal ones are too weak at
2.5 MHz. MCLK, PROGRAMN, INITN, DONE, the configuration mode pins and JTAG
are dedicated pins that the LPF does not name, and the board connects them
for master SPI configuration (ECP5 and ECP5-5G sysCONFIG Usage Guide). The
image drives the PHY reset outputs only once configuration has ended, so
the board holds the PHYs in reset until then (a pull-down on each
``phy``\ *n*\ ``_rst_n``).

Clocks and PLLs
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Frequency
     - Source
     - Routed on seeds 1 to 4, a6f3a01
   * - ``osc_clk``
     - 25 MHz
     - oscillator on A6, into PLL0 directly and into PLL1 over fabric
     - (reference only)
   * - ``tx_clk``
     - 125 MHz
     - PLL0 CLKOP, VCO 500 MHz, DIV 4
     - 139.33 to 155.45 MHz (seed 1: 139.33)
   * - ``tx_clk_90``
     - 125 MHz, 2 ns later
     - PLL0 CLKOS, CPHASE one step after CLKOP
     - (TXC output cells only)
   * - ``ctl_clk``
     - 50 MHz
     - PLL0 CLKOS2, DIV 10
     - 75.54 to 94.24 MHz (seed 1: 83.72)
   * - ``eng_clk``
     - 90 MHz
     - PLL1 CLKOP, CLKI_DIV 5, CLKFB_DIV 18, VCO 630 MHz, DIV 7
     - 95.65 to 103.37 MHz (seed 1: 98.46)
   * - ``phy``\ *n*\ ``_rxc``
     - 125 MHz ± 100 ppm
     - RXC of PHY *n* on its PCLK pin
     - 140.21 to 171.64 MHz

:doc:`clocks` derives the settings, and ``make flow-pll`` recomputes every
output from ``rtl/clock_gen.sv`` and checks it against the data sheet
ranges. At 827ea3e it reports every output exact (PLL0: PFD 25 MHz, VCO
500 MHz; PLL1: PFD 5 MHz, VCO 630 MHz) and passes. The achieved
frequencies are those of ``make release-pnr`` in ``make release`` at
a6f3a01, the release 1.0 commit, where all four seeds meet every clock
with no hold violation listed (``runs/release.md``, README, known issue
1).

Resets
------

:doc:`specification` gives what each reset clears and :doc:`clocks` how
each is synchronized. In short:

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Cause
     - Domains
     - Effect
   * - ``board_rst_n`` low, either PLL out of lock
     - all
     - registers to their defaults (PHYs held in reset again, MAC
       addresses back to their defaults, ports enabled),
       every lane's generation and offset restarted, dictionary loaded
       again, MDIO idle
   * - ``CONTROL`` bit 0 (engine reset, held while set)
     - ``eng_clk``
     - open jobs lost, transmit frames not yet started dropped, every lane
       flushed and started on a new generation, dictionary loaded again
   * - ``CONTROL`` bit 1 (transmit reset, held while set)
     - ``tx_clk``
     - transmit FIFOs emptied, receive side and engines keep running,
       credit reports resume with the next frame
   * - ``CONTROL`` bit 4 + *n* cleared (port disable)
     - ``rx_clk[n]``
     - port *n*'s receive MAC idle and its frames dropped; lane buffers,
       offsets and generations are kept. The port sends no credit-only
       frame while it is disabled.
   * - RXC of port *n* without an edge for 1 µs
     - ``rx_clk[n]``
     - as a port disable, except that credit-only frames are still sent,
       and the job cut by the loss ends with status 0x04 at its last
       committed entry; the lanes start a new generation once drained and
       RXC has been steady for 10 µs

A register access to a domain in reset returns status 0x01 until three
``ctl_clk`` cycles after its reset ends. The board reset does not
reconfigure the device. A power cycle, PROGRAMN or a JTAG REFRESH does
(see the boot addresses above).

Registers and job format
------------------------

:doc:`interface` gives the register map, the SPI access protocol and the
frame and command formats in full. The registers below are those of the
bring-up, in the order in which the board controller uses them.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Address
     - Register
     - Use at bring-up
   * - 0x0000
     - ``ID``
     - reads 0x4D420001 once the SPI path works
   * - 0x0050, 0x005C
     - ``BUILD``, ``BITSTREAM``
     - the build and the bitstream copy that runs (Identity registers
       above)
   * - 0x0008
     - ``STATUS``
     - bits 7 to 4 show the receive clocks present and bits 1 to 0 the
       dictionary. Bits 8 and 9 (PLLs locked) read 1 whenever the SPI
       answers, because either PLL out of lock holds every domain, the
       register bank included, in reset.
   * - 0x0028
     - ``PHY_CONTROL``
     - PHY resets are asserted after a board reset (0xF). The controller
       clears bits 3 to 0 once the PHYs' own reset time has passed.
   * - 0x0020, 0x0024
     - ``MDIO_CMD``, ``MDIO_DATA``
     - PHY set-up over clause 22: receive clock delay on, transmit clock
       delay off (below)
   * - 0x0100 + 0x40 *n*, 0x0104 + 0x40 *n*
     - ``PORT_MAC_HI``, ``PORT_MAC_LO``
     - port *n*'s MAC address, 02:00:00:00:00:0\ *n* after reset
   * - 0x0010, 0x0014, 0x0018
     - ``IRQ_STATUS``, ``IRQ_ENABLE``, ``LOAD_STATUS``
     - load ended (bit 4) and failed (bit 5), receive clock lost (bits 3
       to 0), the result of each image
   * - 0x0004
     - ``CONTROL``
     - left at its reset value 0xF0 (every port enabled, no reset held);
       bit 8 reloads the dictionary after the flash has changed
   * - 0x000C
     - ``JOB_TIMEOUT``
     - left at its reset value of 2,000 µs unless the hosts need another
   * - 0x001C
     - ``DRAIN_TIMEOUT``
     - left at its reset value of 20,000 µs, the longest that a reload
       lets a job bound with the old dictionary run on
   * - 0x0040 to 0x004C
     - ``FLASH_CMD``, ``FLASH_ADDR``, ``FLASH_DATA``, ``FLASH_STATUS``
     - not used at bring-up; the field update uses them (Field update
       through the flash window above)

Hosts send job frames of EtherType 0x88B5 to the port's MAC address, with a
20-byte job header, up to 1,480 bytes of lane data and an 8-byte job
descriptor at the start of each job. The card answers with a 16-byte
output header, which carries both lanes' generations, credit limits and
committed offsets, followed by up to 1,484 bytes of commands. The host's
obligations (credits, two jobs in flight per port, job tags, lane resets
after the 1 ms lane timeout, the turnaround below) are listed in
:doc:`specification`, section Host obligations.

Assumed figures
---------------

The figures below describe parts that are not chosen yet, the board, or
data sheet values that could not be checked. Each must be checked against
the chosen parts before release. A margin is the slack that the budget of
:doc:`timing` leaves with every other figure at its stated bound. None of
the interface margins comes from a routed run, because nextpnr does not
time the paths between a pin and its I/O cell, the pad buffers or
USRMCLK. The FPGA delays in them are the bounds of :doc:`timing`, which
were set on an earlier pin proof. The routed
eight-engine image (seed 1, ``make release-flash`` at 827ea3e, read with
``flow/timing_report.py``) has longer input paths, given in the rows
below.

PHY
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Figure
     - Assumed
     - Stated in
     - Margin today
   * - Receive data valid before RXC (TsetupT, PHY clock delay on)
     - 1.2 ns
     - :doc:`timing`, RGMII receive
     - 0.58 ns by arithmetic (1.2 − 0.1 − 0.52)
   * - Receive data valid after RXC (TholdT)
     - 1.2 ns
     - :doc:`timing`, RGMII receive
     - 0.58 ns by arithmetic
   * - PHY receive clock delay (RGMII-ID)
     - on, RXC centred in the data eye at the card's pins
     - :doc:`timing`, RGMII receive
     - a setting, not a figure: without it RXC is edge-aligned and
       capture fails
   * - PHY transmit clock delay
     - off, because TXC already follows the data by 2 ns
     - :doc:`timing`, RGMII transmit
     - a setting, not a figure: with it TXC arrives 4 ns late and capture
       fails
   * - PHY transmit setup (TsetupR)
     - 1.0 ns
     - :doc:`timing`, RGMII transmit
     - 0.23 ns by arithmetic (1.33 − 0.1 − 1.0), on unchecked data sheet
       figures
   * - PHY transmit hold (TholdR)
     - 1.0 ns
     - :doc:`timing`, RGMII transmit
     - 0.23 ns by arithmetic, as above
   * - RXC frequency
     - 125 MHz ± 100 ppm
     - :doc:`clocks`
     - the testbench drifts the four RXC by −90 to +95 ppm
       (:doc:`testbench`); routed, the receive clocks reach 136.50 to
       168.15 MHz on seeds 1 and 2 of fd41dca
   * - MDIO timing (IEEE 802.3 clause 22.3.4)
     - setup and hold 10 ns at the PHY, PHY output 0 to 300 ns after MDC
       rises
     - :doc:`timing`, MDIO
     - 176 ns setup and hold at the PHY, 43 ns and 40 ns at the card, by
       arithmetic; the card takes MDIO in its I/O cell, so no placement
       changes the card's figures

Configuration flash
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Figure
     - Assumed
     - Stated in
     - Margin today
   * - Size
     - 128 Mbit with 24-bit addresses
     - :doc:`specification`, Flash map and image; ``mk/release.mk``
     - each bitstream slot holds 0x248727 of 0x400000 bytes (``make
       release-flash`` at 827ea3e); each dictionary slot 146,948 of
       262,144
   * - Command set
     - READ (0x03) in SPI mode 0 for the loader and the jump table; READ
       STATUS (0x05), WRITE ENABLE (0x06), PAGE PROGRAM (0x02), SECTOR
       ERASE (0x20, 4 KB), BLOCK ERASE (0xD8, 64 KB) and READ ID (0x9F)
       for the flash window; bit 0 of the status byte is write in
       progress; quad mode off
     - :doc:`control`, :doc:`timing`, :doc:`specification` (Flash window),
       ``flow/check_flash.py``
     - the loader and the window use no other command; the device boots
       in its default read mode, because the flow gives ecppack no
       ``--spimode``
   * - READ clock limit
     - 50 MHz
     - :doc:`timing`, Configuration flash
     - the loader and the window run SCK at 25 MHz; the device's boot
       rate is its default, because the flow gives ecppack no ``--freq``,
       and the boot time was not computed
   * - Data in setup (tDVCH) and hold (tCHDX)
     - 2 ns and 5 ns
     - :doc:`timing`, Configuration flash
     - 5 ns setup and 1 ns hold by arithmetic; the hold rests on the
       USRMCLK delay below
   * - Clock low to output valid (tCLQV) and output hold (tCLQX)
     - 8 ns and 0 ns
     - :doc:`timing`, Configuration flash
     - 14 ns setup and 0 ns hold at the card by arithmetic, neither
       depending on placement because MISO is taken in its I/O cell
   * - Page program, sector erase and block erase times
     - 0.7 ms typical and 3 ms at most, 45 ms and 400 ms, 150 ms and 2 s
     - :doc:`specification`, Update time and Loader
     - the loader's write-in-progress poll gives up after 3 s
       (``FLASH_BUSY_LIMIT``), 1 s above the block erase
   * - Block protection
     - one status-register range from the top covers the upper half
       (0x800000 to 0xFFFFFF), frozen by WP# with the status register
       protect bit
     - this chapter, :doc:`specification` (Flash map and image)
     - not checked against any part
   * - Supply
     - 3.3 V, on bank 8
     - :doc:`pins`
     - no margin computed

FPGA, pads and board
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Figure
     - Assumed
     - Stated in
     - Margin today
   * - USRMCLK delay, ``ctl_clk`` register to the MCLK pin
     - 1 to 15 ns
     - :doc:`timing`, FPGA delays
     - the flash's MOSI hold (1 ns) and MISO hold (0 ns) rest on it; not
       timed by nextpnr
   * - Output buffer delay
     - up to 4 ns
     - :doc:`timing`
     - included in the bound of 14 ns from a ``ctl_clk`` register to a
       pin, which leaves 10 ns of route. ``make release-pnr`` holds the
       route of every output pin of every seed to its bound (:doc:`timing`,
       Pin path bounds).
   * - Input buffer delay
     - up to 2 ns
     - :doc:`timing`
     - included in *d*\ :sub:`io` (−1 to 3 ns) of the inputs taken in
       their I/O cells, which are every control-domain input including
       the flash MISO
   * - Input register in the I/O cell, setup and hold
     - up to 1 ns each
     - :doc:`timing`, FPGA delays
     - not checked against the data sheet; the CS_N set-up margin of
       7 ns, the MDIO hold margin of 40 ns and the flash MISO hold margin
       of 0 ns at the card rest on it
   * - IDDRX1F setup and hold, centred (tSU_GDDRX1_centered,
       tHO_GDDRX1_centered)
     - 0.52 ns each
     - :doc:`timing`, RGMII receive
     - not checked against the current data sheet (README, known issue
       17)
   * - ODDRX1F data valid before and after TXC (tDVB_GDDRX1_centered,
       tDVA_GDDRX1_centered)
     - ½ UI − 0.67 ns = 1.33 ns
     - :doc:`timing`, RGMII transmit
     - not checked against the current data sheet; the transmit margin
       of 0.23 ns rests on it (known issue 17)
   * - Drive strength
     - 8 mA or 4 mA on 3.3 V outputs, the default on 2.5 V outputs
     - :doc:`pins`, I/O settings
     - no signal integrity simulation has been run
   * - Slew rate and termination
     - fast on RGMII transmit, slow elsewhere; no on-chip termination
       set
     - :doc:`pins`, ``constraints/montero.lpf``
     - no signal integrity simulation has been run
   * - Skew between RXC and RXD, RX_CTL at the card
     - 0.1 ns
     - :doc:`timing`, RGMII receive
     - the receive budget closes with up to 0.68 ns of skew
   * - Skew between TXC and TXD, TX_CTL at the PHY
     - 0.1 ns
     - :doc:`timing`, RGMII transmit
     - the transmit budget closes with up to 0.33 ns of skew
   * - Flash, board-controller and MDIO trace delays
     - 0 ns in the budgets
     - :doc:`timing`
     - an MCLK trace longer than the MOSI trace takes from the 1 ns MOSI
       hold margin; the round trip of MCLK and MISO takes from the 14 ns
       MISO setup margin
   * - MDIO pull-up
     - on the board, value not set
     - :doc:`timing`, MDIO
     - no margin computed

The length of the RGMII traces does not enter the budgets, because each
direction's clock travels with its data, and only the skew between them
counts. The flash, board-controller and MDIO budgets take no trace delay
at all, so their margins must also cover the board's flight times.

Oscillator
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Figure
     - Assumed
     - Stated in
     - Margin today
   * - Frequency and level
     - 25 MHz, LVCMOS33 on A6
     - :doc:`clocks`, :doc:`pins`
     - every PLL output exact (``make flow-pll`` at 827ea3e)
   * - Accuracy
     - not stated; ``tx_clk`` is exactly five times the oscillator, so
       the transmit line rate carries its error, and 1000BASE-T allows
       ± 100 ppm
     - no chapter
     - no margin computed
   * - Jitter
     - not stated
     - :doc:`clocks`, Placement and buffering
     - not computed; PLL1 takes its reference over fabric, which adds
       jitter to ``eng_clk`` that nextpnr does not analyse
   * - Internal clocks on the routed image
     - targets 125, 50 and 90 MHz
     - ``constraints/montero.lpf``
     - setup slack on the committed seed 1 of fd41dca: ``eng_clk`` 1.05
       ns (99.40 MHz), ``tx_clk`` 1.19 ns (146.76 MHz), ``ctl_clk`` 10.48
       ns (105.04 MHz); hold counts no violation and has no known margin
       (README, known issue 6)

Host
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Figure
     - Assumed
     - Stated in
     - Margin today
   * - Turnaround of the credit loop, from a credit report's arrival to
       the host's next frame
     - 80 µs
     - :doc:`specification`, Host obligations
     - 2 µs by arithmetic (a lane at half a port's rate needs its credit
       within 123 µs, the card takes about 41 µs). ``make tb-long`` at
       fd41dca meets line rate on all four ports with hosts at 80 µs
       (119.2 to 119.8 MB/s against bars of 117.4 to 117.6). No run used
       a longer turnaround, so no measured margin exists.
   * - Board-controller SPI master
     - SCK up to 10 MHz, each level at least 45 ns, MISO setup 5 ns,
       CS_N low 50 ns before the first rising edge and high 100 ns
       between transactions, no other device driving MISO within 100 ns
       after CS_N rises
     - :doc:`timing`, Board-controller SPI
     - by arithmetic: 22 ns on each SCK level and on MOSI, 18 ns on MISO
       setup, 40 ns on MISO hold, 7 ns on the CS_N set-up and 43 ns on
       the release of MISO; the MISO path allows SCK up to 12.2 MHz. The
       card takes SCK, CS_N and MOSI in its I/O cells, so no placement
       changes these figures.

Rate floors
~~~~~~~~~~~

Every port holds line rate on each kind of web content of the evaluation
corpus alone and on the whole mix (:doc:`testbench`, the ``rate_`` tests).
On two kinds of input the card sets a floor instead, and the credits slow
the hosts without a dropped frame.

.. list-table::
   :header-rows: 1

   * - Input
     - Floor per port, all four ports busy
     - Run
   * - Every position passes the index check bits (``tests/cases/index_hits.cpp``)
     - 74.8 MB/s with the corpus test image in the engine bench; 77.8 to
       78.5 MB/s at the top level with the testbench image, each host
       waiting on credit for 34 to 35% of the time
     - ``make engine-rate`` at 277df59, ``floor_index_hits`` at aa8262a
   * - Jobs of 18 bytes, one minimum-size frame each
     - none found: 1.49 million jobs a second, the frame rate of the line,
       without a wait on credit
     - ``floor_minimum_jobs`` at 4e2f295
   * - Jobs of 1, 18, 64 and 256 bytes, engines alone
     - 2.28, 1.58, 1.08 and 0.47 million jobs a second, each above the
       line's frame rate for that size
     - ``make engine-rate`` at 277df59

Known issues that concern the board and hosts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's known issues give each with its figure. Those that reach
past the FPGA are issue 1 (the clock margins of the released image), issue
17 (the sysIO figures above), issue 21 (the clock monitor checks that RXC
toggles, not its frequency, so a PHY with a wrong receive clock is not
reported as lost), issue 24 (TX_ER is held low) and the hand-off entries
that follow them (input pin bound, bitstream length, programming file,
oscillator).

What was run
------------

At 827ea3e, for this chapter: ``make flow-pll`` (pass), ``make flow-pins``
(pass, 80 port bits), ``make flow-io-proof`` (every clock met, ``ctl_clk``
to a pin 9.134 ns, a pin to ``ctl_clk`` 5.744 ns) and ``make
corpus-image``. ``make release-flash`` on the eight-engine image of the
release 1.1 map (84 min 45 s with the flat synthesis) reproduced the clocks
of seed 1 of fd41dca (``eng_clk`` 99.40 MHz, ``tx_clk`` 146.76) and passed
its check.

At d85a4c3: ``make release-identity-test`` (pass, 1 min 28 s), which runs
``make release-bit``, ``make release-flash`` and ``make release-program``
with the map of this chapter on ``flow/identity_proof.sv`` and reads the
boot addresses and identity entries above back with ecpunpack. At 58c92c2:
``make flow-check-test``, whose flash cases reject a wrong jump, an erased
golden slot and data in the unused region and in a dictionary slot. ``make
release-bit`` and ``make release-program`` were not run on the
eight-engine image, because the
flash window is not part of that commit's ``montero_top``, and no
eight-engine place and route was started for this chapter. On a scratch
merge of the flash window's RTL (662ac1b) with 58c92c2, ``make release-bit
release-flash FLOW_GENERICS="-G ENGINES=1"`` found the one identity block
among 118 block RAMs, the copies differed in its entry 0x103 alone, and
the flash check read the boot addresses above (``runs/release-flow.md``). The fallback
of either bitstream, the boot address chain on a device, the field update
on a flash part and every figure marked assumed remain unshown on a
board.
