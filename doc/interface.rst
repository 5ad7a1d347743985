====================================
Link-layer exerciser card: interface
====================================

This document gives what you can see at the pins and through the registers of both
images, and the outcome wherever two requests meet on one address or resource. The
behaviour behind it is in the specification.

Top level
=========

The top module is ``lle_top`` with two parameters.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 15 15 70

   * - Parameter
     - Values
     - Meaning
   * - ``VARIANT``
     - ``"INLINE"``, ``"EMULATOR"``
     - Selects the central region, fault injector or link partner
   * - ``RULES``
     - 64, 70
     - Rules per direction

Ports
-----

LVDS ports are single-ended in the RTL and name the true pin. The constraint file sets
``IO_TYPE=LVDS`` on them and the tools use the complementary pin of the pair. Receive
lanes and clocks sit on C/D pairs and transmit lanes and clocks on A/B pairs, the only
pairs with true LVDS outputs. Every other pin is LVCMOS25, and every bank in use runs at
2.5 V. Every external input and output is registered in its I/O cell. The pins below are
those of ``constraints/lle.lpf``, which ``scripts/pin_plan.py`` generates from the package
database, and ``make pins`` checks the file against the top level.

.. list-table:: Ports and pins
   :header-rows: 1
   :widths: 13 7 6 11 6 35 22

   * - Port
     - Dir
     - Width
     - I/O standard
     - Bank
     - Pins, bit 0 first
     - Use
   * - ``a_rx_data``
     - in
     - 8
     - LVDS
     - 7
     - C4 F4 D3 C1 F1 J3 K1 J4 (complements C3 F5 D2 D1 H1 K3 L1 K4)
     - Port A receive lanes
   * - ``a_rx_clk``
     - in
     - 1
     - LVDS
     - 7
     - P6 (complement P7)
     - Port A forwarded receive clock, 250 MHz, on PCLKT7_0
   * - ``a_tx_data``
     - out
     - 8
     - LVDS
     - 7
     - C5 D4 B1 F3 H2 K2 L2 N6 (complements D5 E4 C2 E3 H3 J1 L3 N7)
     - Port A transmit lanes
   * - ``a_tx_clk``
     - out
     - 1
     - LVDS
     - 7
     - F2 (complement E1)
     - Port A forwarded transmit clock
   * - ``b_rx_data``
     - in
     - 8
     - LVDS
     - 2
     - C29 F29 D30 C32 F32 J30 K32 J29 (complements C30 F28 D31 D32 H32 K30 L32 K29)
     - Port B receive lanes
   * - ``b_rx_clk``
     - in
     - 1
     - LVDS
     - 2
     - P27 (complement P26)
     - Port B forwarded receive clock, 250 MHz, on PCLKT2_0
   * - ``b_tx_data``
     - out
     - 8
     - LVDS
     - 2
     - C28 D29 B32 F30 H31 K31 L31 N27 (complements D28 E29 C31 E30 H30 J32 L30 N26)
     - Port B transmit lanes
   * - ``b_tx_clk``
     - out
     - 1
     - LVDS
     - 2
     - F31 (complement E32)
     - Port B forwarded transmit clock
   * - ``sa_dq``
     - inout
     - 72
     - LVCMOS25
     - 0, 1
     - A2 A3 A4 A5 D7 C7 B7 A7 F8 E8 D8 C8 B8 A8 F9 D9 C9 A9 F10 E10 D10 C10 B10 A10 F11 E11 D11 C11 B11 A11 F13 D13 C13 A13 F14 E14 C18 D18 F18 A19 B19 C19 D19 E19 F19 A20 C20 D20 F20 A22 B22 C22 D22 E22 F22 A23 B23 C23 D23 E23 F23 A24 C24 D24 F24 A25 B25 C25 D25 E25 F25 A26
     - SRAM A data, bits 71:64 the check byte
   * - ``sa_addr``
     - out
     - 17
     - LVCMOS25
     - 0, 1
     - D14 C14 B14 A14 F15 D15 C15 A15 B16 A16 A17 B17 C17 D17 E17 F17 A18
     - SRAM A word address
   * - ``sa_clk``
     - out
     - 1
     - LVCMOS25
     - 0
     - F16
     - SRAM A clock
   * - ``sa_ce_n``
     - out
     - 1
     - LVCMOS25
     - 0
     - E16
     - SRAM A chip enable
   * - ``sa_we_n``
     - out
     - 1
     - LVCMOS25
     - 0
     - D16
     - SRAM A write enable
   * - ``sa_oe_n``
     - out
     - 1
     - LVCMOS25
     - 0
     - C16
     - SRAM A output enable
   * - ``sb_clk``
     - out
     - 1
     - LVCMOS25
     - 2
     - K27
     - SRAM B clock
   * - ``sb_ce_n``
     - out
     - 1
     - LVCMOS25
     - 2
     - N30
     - SRAM B chip enable
   * - ``sb_we_n``
     - out
     - 1
     - LVCMOS25
     - 2
     - N29
     - SRAM B write enable
   * - ``sb_oe_n``
     - out
     - 1
     - LVCMOS25
     - 2
     - L26
     - SRAM B output enable
   * - ``sb_addr``
     - out
     - 17
     - LVCMOS25
     - 2, 3
     - L27 P28 P29 R26 T26 R27 T27 U27 U26 R29 T28 T29 U28 U29 V29 V27 V26
     - SRAM B word address
   * - ``sb_dq``
     - inout
     - 72
     - LVCMOS25
     - 3, 4
     - P31 P30 R30 T30 N32 P32 U31 U30 R32 T31 W30 Y30 T32 U32 V32 W32 Y26 Y27 Y28 W28 Y29 W29 AB26 AC27 AB28 AB27 AC26 AD26 AD27 AE27 AE28 AE29 AB30 AB29 AC28 AD29 W31 Y32 AD30 AE30 AC30 AB31 AC31 AE31 AB32 AC32 AD32 AE32 AJ29 AJ30 AH32 AG32 AK29 AK30 AH30 AG30 AJ28 AH28 AG28 AG29 AM31 AL32 AK31 AJ31 AM30 AL30 AK32 AJ32 AL28 AK28 AM28 AM29
     - SRAM B data, bits 71:64 the check byte
   * - ``eth_rxc``
     - in
     - 1
     - LVCMOS25
     - 6
     - R7
     - RGMII receive clock, 125 MHz, on PCLKT6_0
   * - ``eth_rx_ctl``
     - in
     - 1
     - LVCMOS25
     - 6
     - T6
     - RGMII receive control
   * - ``eth_rxd``
     - in
     - 4
     - LVCMOS25
     - 6
     - U7 R4 T5 T4
     - RGMII receive data
   * - ``eth_txc``
     - out
     - 1
     - LVCMOS25
     - 6
     - U4
     - RGMII transmit clock, 90 degrees after the data
   * - ``eth_tx_ctl``
     - out
     - 1
     - LVCMOS25
     - 6
     - V6
     - RGMII transmit control
   * - ``eth_txd``
     - out
     - 4
     - LVCMOS25
     - 6
     - V7 P2 P3 R3
     - RGMII transmit data
   * - ``eth_mdc``
     - out
     - 1
     - LVCMOS25
     - 6
     - T3
     - PHY management clock
   * - ``eth_mdio``
     - inout
     - 1
     - LVCMOS25
     - 6
     - N1
     - PHY management data
   * - ``eth_rst_n``
     - out
     - 1
     - LVCMOS25
     - 6
     - P1
     - PHY reset, low active
   * - ``clk_osc``
     - in
     - 1
     - LVCMOS25
     - 6
     - AD1
     - 125 MHz oscillator, on the input pin of the lower-left PLL
   * - ``rst_n``
     - in
     - 1
     - LVCMOS25
     - 6
     - AB1
     - Board reset, low active
   * - ``led``
     - out
     - 4
     - LVCMOS25
     - 6
     - AC1 AC3 AB2 AC2
     - Status lights, high while active

Both images use this pin plan unchanged. Every port of the table is driven or read in the
emulator image as in the inline image, so the board and its connectors are the same for
both.

SRAM B has 93 pins. Banks 4 and 3 hold 88, and its clock, chip enable, write enable,
output enable and ``sb_addr[0]`` are placed at the lower end of bank 2, below port B. The
dedicated input pins of the two upper PLLs carry ``a_tx_data[0]`` and ``b_tx_data[0]``,
and the complement of ``clk_osc`` (AE1) is left open.

.. list-table:: Status lights
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - High while
   * - ``led[0]``
     - The core PLL is locked
   * - ``led[1]``
     - Port A link is up (``LINK_STATUS`` bit 0 of window 0x1)
   * - ``led[2]``
     - Port B link is up
   * - ``led[3]``
     - Timestamp bit 26 is set, so it toggles with a period of 1.68 s once the core runs

``rst_n`` is sampled in its I/O register on the oscillator clock. Hold it low for at least
two oscillator cycles (16 ns) to reset the card.

Link ports
----------

Each port receives eight lanes at 500 Mb/s with a 250 MHz forwarded clock and sends the
same. The clock toggles in the middle of every bit and both of its edges are used. Each
lane carries 10-bit code groups with bit a first, in the order of IEEE 802.3 clause 36.
The lane format is in the specification.

On receive, each lane passes a DELAYG in its factory centring mode (``ECLK_CENTERED``) and
an IDDRX2F clocked by the edge clock. The edge clock comes from the port's PCLK pin through
ECLKSYNCB, and CLKDIVF divides it to the 125 MHz receive clock. The receive framer accepts
up to 32 symbol times of skew between lanes.

On transmit, every lane and the forwarded clock leave through ODDRX2F cells on the port's
transmit edge clock. The clock lane sends a fixed 1010 pattern and passes a DELAYF, 40
taps after reset, about 1 ns or 90 degrees at 250 MHz with an assumed tap of 25 ps, which
places its edges in the middle of the data bits at the pins. ``CLOCK_DELAY`` in the port
window changes it. The receive and transmit budgets, with the lane-to-clock skew that the
device's side may use, are under External interface timing in the specification.

SRAM ports
----------

Each SRAM is a 128K x 72 pipelined synchronous part clocked at 100 MHz by ``sa_clk`` or
``sb_clk``. Address and controls are taken on the rising edge and write data is driven with
its address. The SRAM drives read data after the next rising edge, and the controller
captures it in the I/O cell on the third memory clock edge after the address left. Every
address, control and data pin is registered in its I/O cell on the memory clock. The SRAM
clock pin is driven from a copy of the memory clock delayed by phi.

``sa_oe_n`` is low from a read launch to its capture. The chip enable, write enable and
output enable registers power up high (preset I/O flip-flops), so the SRAM sees no write
before the memory clock first loads them. A write is launched no earlier than
the fourth cycle after a read launch, so three idle cycles separate them. A read may follow
a write at once.

The SRAM clock pin lags the memory clock by phi = 7.5 ns (270 degrees). The write and read
budgets that bound phi, and the turnaround between a read and a write, are under External
interface timing in the specification.

Host port
---------

The host port is a gigabit Ethernet MAC on RGMII, at 1000 Mb/s only. The PHY must add its
receive clock delay (RGMII-ID receive) and no transmit clock delay, because the card drives
``eth_txc`` from a copy of the transmit clock that lags by 2 ns (90 degrees). You can set
both in the PHY over MDIO. Receive data is captured with a DELAYG (SCLK centred) and an
IDDRX1F on ``eth_rxc``, and transmit data leaves through ODDRX1F cells.

The receive and transmit budgets are under External interface timing in the
specification.

MDC runs at 2.5 MHz (core clock divided by 32), only during a transaction. A transaction
is 32 preamble bits and a 32-bit clause 22 frame, 64 MDC periods or 25.6 µs. MDIO changes
on the falling edge of MDC and is sampled on the rising edge, with 200 ns of setup and hold
at the pins. A read bit is sampled at the pin 375 ns after the previous rising edge of MDC,
so the PHY may take up to 375 ns from that edge to drive it. The board must pull MDIO up.

Host frames
===========

You reach the register bus with Ethernet II frames of EtherType 0x88B5 sent to the card's
address (reset value 02:00:00:00:00:01, set in the host window) or to the broadcast
address. The card ignores every other frame, VLAN-tagged frames included, and does not
count it. The payload is a sequence of 32-bit words, most significant byte first. One
command frame carries up to 186 register operations, which are executed in order, and the
card answers each executed command with one response frame. The response is sent from the
card's address, as it stands when the response leaves, to the command's source address.
A command of fewer than five operations is shorter than the Ethernet minimum, so you must
pad it to 64 bytes. The card pads a short response with zero bytes, and the number of
operations in word 1 gives its real length.

.. list-table:: Command payload
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Contents
   * - 0
     - Bits 31:24 version 0x01, bits 23:16 type 0x01 (command), bits 15:0 tag
   * - 1
     - Bits 31:16 number of operations n (0 to 186), bits 15:0 zero
   * - 2 + 2k
     - Operation k: bit 31 write, bits 15:2 register byte address. Bits 30:16 and 1:0 are
       ignored.
   * - 3 + 2k
     - Operation k: write data, ignored for a read

.. list-table:: Response payload
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Contents
   * - 0
     - Bits 31:24 version 0x01, bits 23:16 type 0x81 (response), bits 15:0 tag of the command
   * - 1
     - Bits 31:16 number of operations n, bits 15:0 status: bit 0 an operation timed out,
       bit 1 this response is a repeat of the kept one
   * - 2 + 2k
     - Operation k: bit 31 write, bit 30 timed out, bits 29:16 zero, bits 15:0 register
       byte address with bits 1:0 zero
   * - 3 + 2k
     - Operation k: read data, or the write data echoed. A timed-out operation returns
       0xDEAD in bits 31:16 and the address in bits 15:0.

An operation that no unit answers within 16 core cycles times out and the next operation
goes ahead. A command with no operations is executed, kept and answered like any other.

Lost, repeated and bad frames
-----------------------------

The card keeps the response to the last command it executed, with that command's tag.

* A command whose tag equals that of the last executed command is not executed again. The
  kept response is sent again with status bit 1 set, whatever operations the repeated
  frame holds, to the repeated frame's source address. You can therefore repeat a command
  whose response was lost without repeating its writes. Use a new tag for every new
  command. After a core reset no response is kept, so the first command is executed
  whatever its tag.
* A command frame with a bad FCS, a receive error or a length outside 64 to 1,518 bytes is
  dropped without a response and counted. So is a frame that overflows the 512-word
  receive buffer while earlier commands are still executing. A frame that starts while
  the end of the previous one is still being passed on is discarded without being counted.
  Send one command at a time and wait for its response to avoid both.
* A frame with another version or type, more than 186 operations, or a payload too short
  for its operations (less than 8 + 8n bytes before the FCS) is malformed and gets no
  response, even when its tag is that of the kept response. The kept response stays.
* A response that is lost on the way back is recovered by repeating the command with the
  same tag.

The host window counts executed, repeated, dropped and malformed frames and bus timeouts.
A frame is counted once, in the first of these classes that applies, in the order dropped,
malformed, repeated and executed.

A single read takes 1.57 µs from command to response at the pins, and 186 reads take
45.6 µs (both measured in simulation). Allow at least 100 µs before you repeat a command.

.. list-table:: Host port resets
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Effect
     - Seen by the host
   * - eth_rx
     - The frame being received is lost and the receive FIFO is flushed on both sides. A
       frame whose preamble is on the line as the reset ends is taken. The reset is
       released on ``eth_rxc``, so the domain stays in reset while the PHY gives no
       receive clock.
     - No response. A repeated command is answered.
   * - eth_tx
     - The frame being sent is cut. Entries up to the next frame start are skipped.
     - A short or bad frame. A repeated command is answered from the kept copy.
   * - core
     - A command in progress stops after some of its operations. The kept tag, the kept
       response and the counters are cleared, and a response being sent runs dry and ends
       with TX_ER.
     - No response. A repeated command is executed again in full, so its writes may happen
       twice.
   * - PHY (``PHY_RESET`` or power-up)
     - ``eth_rst_n`` is low for 2\ :sup:`20` core cycles (13 ms). A core reset does not
       touch it.
     - The response to the ``PHY_RESET`` write is lost. A repeated command is answered from
       the kept copy.

Register bus
------------

The host port is the only master of the register bus. It holds ``reg_valid`` with a
constant address, direction and data until the cycle in which it sees ``reg_ready``, then
keeps ``reg_valid`` low for at least six cycles before the next request. A request that
sees no answer within 16 cycles, counting the cycle in which it is presented as the first,
times out. Operations of one command therefore reach the units strictly one after another,
in frame order.

The host port decodes the window from address bits 15 to 12 and drives every unit group
through its own register stage, placed beside the group. The stage registers the request
with its window select on the way out and the group's ready and read data on the way back,
so each stage adds one cycle each way. The central region has a second stage in front of
each of its units. The host port's own window needs none, because its registers sit beside
the host engine. A stage lowers the valid toward its unit at the edge that sees the unit's
ready and keeps it low until the host port's valid has fallen, so every unit takes each
request exactly once. An answer that a unit gives after its valid has fallen is dropped in
the stage. A stage gives zero read data while it is not answering, and the host port ORs
the answers of the groups.

Each stage takes two of the 16 cycles, so a unit must answer within the budget of the
table below, counted in cycles after the request reaches it. An answer given later is
ignored, although the unit may still carry the access out.

.. list-table:: Register answer times in core cycles
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Unit (window)
     - Stages
     - Unit answers after
     - Budget of the unit
     - Seen by the host port after
   * - Host port registers (0xC)
     - 0
     - 1
     - 15
     - 1
   * - Global registers (0x0)
     - 1
     - 1
     - 13
     - 3
   * - Shell state (0x1 and 0x2 at 0x100, 0x3)
     - 1
     - 1
     - 13
     - 3
   * - Link control (0x1 and 0x2 at 0x000)
     - 1
     - 2, error counters up to 10
     - 13
     - 4, up to 12
   * - Rule engines (0x4 to 0x7)
     - 2
     - 2, reads 3, rule word reads 4
     - 11
     - 6 to 8
   * - Replay checkers (0x8, 0x9)
     - 2
     - 1
     - 11
     - 5
   * - Event capture (0xA, 0xB)
     - 2
     - 4
     - 11
     - 8
   * - Partner engines (0xD, 0xE, emulator image)
     - 2
     - 2, counters 3
     - 11
     - 6 or 7

A unit still sees at least six idle cycles between two requests.

Register map
============

The register bus is 32 bits wide with byte addresses aligned to 32 bits. Bits 15 to 12 of
the address select a window. Every access to a window in the table is answered within 16
core cycles. Reads of an unused offset return zero and writes to it are ignored, except
where a window below says that it decodes fewer address bits. A write to a read-only
register is answered and ignored, and a read of a write-only register returns zero. Window
0xF holds nothing, and neither do windows 0xD and 0xE in the inline image or offsets 0x200
to 0xFFF of the port windows (0x1 and 0x2), so an access there gets no answer and times out
at the host port, which returns 0xDEAD with the address. Every register is cleared to its
reset value by the core reset, unless its row says otherwise.

.. list-table:: Windows
   :header-rows: 1
   :widths: 15 85

   * - Base
     - Contents
   * - 0x0000
     - Global registers and timestamp
   * - 0x1000
     - Port A shell: lanes, framers, link control A
   * - 0x2000
     - Port B shell
   * - 0x3000
     - SRAM controllers
   * - 0x4000
     - Rule engine A-to-B (0x4000 to 0x5FFF)
   * - 0x6000
     - Rule engine B-to-A (0x6000 to 0x7FFF)
   * - 0x8000
     - Checker A
   * - 0x9000
     - Checker B
   * - 0xA000
     - Event capture A
   * - 0xB000
     - Event capture B
   * - 0xC000
     - Host port
   * - 0xD000
     - Partner engine A, emulator image only
   * - 0xE000
     - Partner engine B, emulator image only

Global window
-------------

.. list-table:: Global registers, window 0x0
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CARD_ID``
     - RO
     - 0x4C4C4501
     - Card and register map identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - Image
     - Bits 15:8 variant (1 inline, 2 emulator), bits 7:0 rules per direction
   * - 0x008
     - ``STATUS``
     - RO
     - Live
     - Card status, bits below
   * - 0x00C
     - ``SOFT_RESET``
     - WO
     - 0
     - Domain resets, bits below. A write holds every domain whose bit is set in reset for
       82 core cycles (1.03 µs) from the cycle after it reaches the unit, and the transmit
       and mem domains from one cycle later. Bits 31:7 are ignored.
   * - 0x010
     - ``TIMESTAMP_LO``
     - RO
     - 0
     - Timestamp bits 31:0. The read also latches bits 47:32.
   * - 0x014
     - ``TIMESTAMP_HI``
     - RO
     - 0
     - Bits 15:0 timestamp bits 47:32 as latched by the last read of ``TIMESTAMP_LO``
   * - 0x018
     - ``SCRATCH``
     - RW
     - 0
     - Free for the host

.. list-table:: STATUS and SOFT_RESET bits
   :header-rows: 1
   :widths: 10 45 45

   * - Bit
     - ``STATUS``
     - ``SOFT_RESET``
   * - 0
     - Port A transmit PLL locked
     - rx_a
   * - 1
     - Port B transmit PLL locked
     - rx_b
   * - 2
     - Core PLL locked
     - tx_a
   * - 3
     - Port A link up
     - tx_b
   * - 4
     - Port B link up
     - mem
   * - 5
     - Port A down toward the other side (``LINK_STATUS`` bit 1 of port A), also while the
       port is down for its lanes
     - eth_rx
   * - 6
     - Port B down toward the other side
     - eth_tx
   * - 7
     - Port A transmitter static or in reset
     - No effect
   * - 8
     - Port B transmitter static or in reset
     -
   * - 9
     - SRAM A controller in reset
     -
   * - 10
     - SRAM B controller in reset
     -
   * - 11
     - Port A transmit clocks running (edge clock start-up done, see Clock plan in the
       specification)
     -
   * - 12
     - Port B transmit clocks running
     -

``STATUS`` bits 15:13 read zero. Bits 0 to 2 are the PLLs' lock outputs, each passed
through a two-flop synchronizer on the core clock, so a change of lock is seen by a read
taken two to three core cycles later. The other bits are core-domain levels.

The core domain has no soft reset bit, because the register bus itself runs in it. The
response to a ``SOFT_RESET`` write is sent normally, also when the write resets eth_rx or
eth_tx, because the response leaves after the command's last operation and waits for the
transmit FIFO. A write of zero ends a soft reset early (see Meeting requests).

The timestamp counts core cycles (12.5 ns) from the end of the core reset and wraps after
about 40 days. It is the time base of every event record.

Port windows
------------

Windows 0x1 (port A) and 0x2 (port B) hold the link control registers of the port at
offsets 0x000 to 0x0FF and the shell state at 0x100 to 0x1FF. Link control answers two
core cycles after the request, and up to ten cycles for the error counters. The shell state
decodes address bits 4:2 only, so its eight offsets (0x100 to 0x11C, of which 0x118 and
0x11C read zero) repeat every 32 bytes within their range. Writes to read-only registers
are answered and ignored.

The shell state is read from a copy registered in the core domain, so ``PORT_STATE``,
``PORT_LANE_LEVEL``, ``TXQ_LEVEL`` and ``CLOCK_DELAY_STATE`` show the state one core cycle
later than the link control registers do. The same holds for ``SRAM_STATE``.

.. list-table:: Port windows, 0x1 (port A) and 0x2 (port B)
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``LINK_STATUS``
     - RO
     - 0x0000000A
     - Bit 0 link up, bit 1 port down toward the other side (receive clock lost or not
       yet qualified, or bit 17), bit 2 clock present, bit 3 receive domain held in reset
       by link control or by ``SOFT_RESET`` (bit 0 for port A, bit 1 for port B), one core
       cycle late, bits 6:4 state (0 down, 1 to 4 clock sequence, 5 aligning, 6 up), bits 15:8 lanes
       aligned, bit 16 deskewed, bit 17 port down because its lanes did not align within
       ``ALIGN_LIMIT``
   * - 0x004
     - ``LINK_COUNTS``
     - RO
     - 0
     - Bits 15:0 clock losses, bits 31:16 link ups, since the core reset. Each half wraps
       at 65,535 independently of the other.
   * - 0x008
     - ``LAST_OUTAGE``
     - RO
     - 0
     - Bits 19:0 outage before the last link up, in microseconds, saturating at 0xFFFFF
       (also the value for the first link up after a core reset). After a lane event it counts from that event, as does
       ``LAST_RECOVERY``.
   * - 0x00C
     - ``LAST_RECOVERY``
     - RO
     - 0
     - Bits 11:0 time from the last clock return to link up, in microseconds, saturating
       at 4,095
   * - 0x010
     - ``LANE_CONTROL``
     - WO
     - 0
     - Write 1 to bit 0 to clear the code error and overflow counters
   * - 0x014
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - Elastic buffer overflows, saturating at 65,535
   * - 0x018
     - ``LANE_LEVEL``
     - RO
     - 0
     - Bits 10:0 fill of the fullest elastic buffer, in symbols. This is the signal that
       ``PORT_LANE_LEVEL`` also shows, read one cycle earlier.
   * - 0x01C
     - ``ALIGN_LIMIT``
     - RW
     - 80
     - Bits 7:0 longest wait for every lane to align and deskew, in microseconds, before the
       port is taken down (see Lanes that do not align in the specification). A write
       applies from the next cycle, also to a wait in progress, so a value at or below the
       time already waited takes the port down at once. A write while the port is down for
       its lanes applies to the next wait. 0 turns the limit off, and values from 1 to 63
       can take a healthy link down.
   * - 0x020 + 4i
     - ``CODE_ERRORS_i``
     - RO
     - 0
     - Code and disparity errors on lane i (0 to 7), saturating at 65,535, not counted
       while the lane is not aligned, so a receive reset keeps the total
   * - 0x100
     - ``PORT_STATE``
     - RO
     - Live
     - Bits 7:0 lanes aligned, bit 8 deskewed, bit 9 link up, bit 10 port down (bit 1 of
       ``LINK_STATUS``),
       bit 11 transmitter static or in reset, bit 12 transmitter drain and hold requested
   * - 0x104
     - ``PORT_LANE_LEVEL``
     - RO
     - 0
     - Bits 10:0 fill of the fullest elastic buffer, in symbols, the same as
       ``LANE_LEVEL``
   * - 0x108
     - ``TXQ_LEVEL``
     - RO
     - 0
     - Bits 7:0 transmit FIFO level of the port, in beats
   * - 0x10C
     - ``SKIP_INTERVAL``
     - RW
     - 1530
     - Bits 10:0 longest spacing of the port transmitter's own skip ordered sets, in symbol
       times, COM to COM. The transmitter may wait eight symbol times more for a forwarded
       set, so keep it 8 below the spacing the device allows. Every value from 0 to 2,047
       is accepted as written and reads back, and no range is enforced. Values below the
       longest packet (65 symbol times) have not been tested.
   * - 0x110
     - ``CLOCK_DELAY``
     - RW
     - 40
     - Bits 6:0 programmed delay of the forwarded transmit clock, in taps of the DELAYF
       (0 to 127, about 25 ps each). The line takes the value only while the transmitter
       is static, as described below.
   * - 0x114
     - ``CLOCK_DELAY_STATE``
     - RO
     - 40
     - Bits 6:0 applied delay in taps, bit 8 pending (applied differs from
       ``CLOCK_DELAY``), bit 9 the line's CFLAG (at tap 0 or 127)

``CLOCK_DELAY`` and ``CLOCK_DELAY_STATE`` follow these rules:

.. list-table:: Clock delay writes
   :header-rows: 1
   :widths: 35 65

   * - Write
     - Outcome
   * - While the transmitter runs
     - The register takes the value at once and reads it back, and the clock on the wire
       is unchanged. ``CLOCK_DELAY_STATE`` shows the old value with bit 8 set until the
       transmitter is next held or reset.
   * - While the transmitter is held (its link drained and static)
     - The line steps toward the value one tap every 32 ns, the first step about 80 ns
       after the clock lane became static. ``CLOCK_DELAY_STATE`` follows within five core
       cycles of each step.
   * - While the transmitter is in reset, or its PLL is unlocked
     - The reset does not end until the line has reached the value, so the transmitter
       always restarts with the programmed delay. With the register at 40 the reset ends as
       before.
   * - A second write while the line steps
     - The line steps toward the latest value, and may reverse.
   * - A value of 0 or 127
     - The line ends at that tap with CFLAG set. The next value is reached by a reload to
       40 followed by steps.
   * - When a hold ends during a step
     - The step completes and the clock starts up to 16 ns after the lanes. The line stays
       at that tap while the link runs and continues at the next hold or reset, with bit 8
       still set.

A transmit reset reloads the line with 40 and steps it back to ``CLOCK_DELAY`` before the
reset ends. A core or board reset returns ``CLOCK_DELAY`` to 40, and the line follows at
the next hold or transmit reset. The delay that places the clock in the middle of the data
at the pins, and how you find it for a card, are under External interface timing in the
specification.

SRAM window
-----------

The SRAM window decodes address bits 3:2 only, so its three registers repeat every 16
bytes and offset 0xC of every 16 bytes reads zero. It is read only and answers one core
cycle after the request reaches it.

.. list-table:: SRAM window, 0x3
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``SRAM_STATE``
     - RO
     - Live
     - Bit 0 SRAM A controller in reset, bit 1 SRAM B controller in reset, each as seen in
       the core domain through a two-flop synchronizer
   * - 0x004
     - ``SRAM_A_LOST``
     - RO
     - 0
     - Mem-domain resets of SRAM A that began after the end of the core reset, a 32-bit
       count that wraps. Each one may have lost queued shadow writes, which the checker then
       marks missing.
   * - 0x008
     - ``SRAM_B_LOST``
     - RO
     - 0
     - The same for SRAM B

Both controllers take the one mem reset (``SOFT_RESET`` bit 4), so the two counts rise
together. The mem reset that comes with a core reset is not counted.

Event capture windows
---------------------

Windows 0xA and 0xB hold the event store of direction A and direction B in the inline
image, and of port A and port B in the emulator image. Records are read oldest first, one
32-bit word at a time. Reading ``RECORD3`` removes the record, so you read ``RECORD0`` to
``RECORD3`` in that order. Each access is answered four core cycles after the request
reaches the unit. The window decodes address bits 11:2, so every other offset reads zero
and ignores writes.

To drain the store, read ``EVENT_COUNT`` and then read that many records. A new record
is shown in ``EVENT_CONTROL``, ``EVENT_COUNT``, ``EVENT_WRITE`` and the record words in
the same cycle, once the store's output register holds it. A read answered before that
cycle sees the store as it was, so in an empty store a record word reads zero and a read
of ``RECORD3`` removes nothing. A read answered from that cycle on returns the complete
record. The same holds for a lost-event record. You can therefore read at any time, also
while events arrive.

.. list-table:: Event capture windows, 0xA and 0xB
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``EVENT_CONTROL``
     - RW
     - 0x1
     - Read: bit 0 store empty, bit 1 store full (2,048 records), bit 2 a lost-event record
       is pending, until ``EVENT_COUNT`` includes it. Write 1 to bit 0 to clear the store,
       the pointers, the source buffers, the pending lost-event record and
       ``EVENT_DROPPED``. A write of 0 does nothing.
   * - 0x004
     - ``EVENT_COUNT``
     - RO
     - 0
     - Records stored, 0 to 2,048
   * - 0x008
     - ``EVENT_READ``
     - RO
     - 0
     - Bits 11:0 records removed since the last clear, modulo 4,096. Bits 10:0 are the
       store slot of the oldest record.
   * - 0x00C
     - ``EVENT_WRITE``
     - RO
     - 0
     - Bits 11:0 records stored since the last clear, modulo 4,096. ``EVENT_COUNT`` is
       ``EVENT_WRITE`` - ``EVENT_READ`` modulo 4,096.
   * - 0x010
     - ``EVENT_DROPPED``
     - RO
     - 0
     - Events lost since the last clear. It stops counting once it reaches 2\ :sup:`31`,
       so it reads at most 2\ :sup:`31` + 6.
   * - 0x020
     - ``RECORD0``
     - RO
     - 0
     - Word 0 of the oldest record, zero when the store is empty
   * - 0x024
     - ``RECORD1``
     - RO
     - 0
     - Word 1
   * - 0x028
     - ``RECORD2``
     - RO
     - 0
     - Word 2
   * - 0x02C
     - ``RECORD3``
     - RO
     - 0
     - Word 3. The read removes the record. A read while the store is empty returns zero
       and removes nothing.

Host window
-----------

The host window sits beside the host engine and answers one core cycle after the request.
It decodes address bits 11:2. The frame counters are 32 bits wide and wrap.

.. list-table:: Host window, 0xC
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``HOST_ID``
     - RO
     - 0x010088B5
     - Bits 31:24 frame version, bits 15:0 EtherType
   * - 0x004
     - ``MAC_HIGH``
     - RW
     - 0x02000000
     - Card address bits 47:16
   * - 0x008
     - ``MAC_LOW``
     - RW
     - 0x00000001
     - Bits 15:0 card address bits 15:0. The address in force between the writes of
       ``MAC_HIGH`` and ``MAC_LOW`` is a mixture of the old and new halves, and a frame that
       arrives while the address changes may be ignored.
   * - 0x00C
     - ``FRAMES_EXECUTED``
     - RO
     - 0
     - Commands executed, each counted once its last operation is done, so a read in a
       command does not include that command
   * - 0x010
     - ``FRAMES_REPEATED``
     - RO
     - 0
     - Commands answered from the kept response
   * - 0x014
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - Frames dropped for FCS, receive error, length or overlap
   * - 0x018
     - ``FRAMES_MALFORMED``
     - RO
     - 0
     - Frames with a bad header or operation count
   * - 0x01C
     - ``BUS_TIMEOUTS``
     - RO
     - 0
     - Operations that timed out
   * - 0x020
     - ``LAST_TAG``
     - RO
     - 0
     - Bit 16 a response is kept, bits 15:0 its tag. Bit 16 is clear while a command
       executes, and bits 15:0 then keep the previous tag.
   * - 0x024
     - ``MDIO_CONTROL``
     - RW
     - 0
     - Write: bits 27:26 operation (01 write, 10 read), bits 25:21 PHY address, bits 20:16
       register, bits 15:0 write data. The write starts a transaction. It is ignored, and not
       counted, while bit 31 reads 1. Operations 00 and 11 are sent as written and are not
       clause 22 frames. Read: bit 31 busy, bits 27:0 as last accepted.
   * - 0x028
     - ``MDIO_READ``
     - RO
     - 0
     - Bits 15:0 data of the last MDIO read. The bits are shifted in during a read, so
       read it only once ``MDIO_CONTROL`` bit 31 is clear.
   * - 0x02C
     - ``PHY_RESET``
     - RW
     - Live
     - Write 1 to bit 0 to hold the PHY in reset for 2\ :sup:`20` core cycles (13 ms),
       counted again from the write if the PHY is already in reset. A write of 0 does
       nothing. Read: bit 0 the PHY is in reset.

The PHY is also held in reset for 13 ms after configuration. The reset timer has no reset
of its own. A core reset therefore does not drop the host's Ethernet link. A core reset
clears every other register of the window, so the card address returns to
02:00:00:00:00:01 and the host must address the card by that address or by broadcast
afterwards.

Checker windows
---------------

Windows 0x8 and 0x9 hold the replay checker of sender A and sender B. NN, LA and RP are
defined in the specification. The checker answers one cycle after the request. Times are in
microseconds. Counters are 32 bits wide, saturate, and are cleared by ``CHECK_CONTROL``
bit 1 and by a core reset.

.. list-table:: Checker windows, 0x8 (sender A) and 0x9 (sender B)
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CHECK_CONTROL``
     - RW
     - 0x1
     - Bit 0 enable. While it is clear the checker ignores both taps, and setting it again
       clears the checker. Write 1 to bit 1 to clear the window state, the slot table and the
       counters (reads 0).
   * - 0x004
     - ``REPLAY_TIMEOUT``
     - RW
     - 20
     - The sender's replay timer, 1 to 65,535 µs. A write of 0 sets 1.
   * - 0x008
     - ``GRACE``
     - RW
     - 2
     - Grace time, 0 to 255 µs
   * - 0x00C
     - ``WINDOW``
     - RW
     - 2048
     - Window size in packets, 1 to 2,048. A write of 0 or more than 2,048 sets 2,048.
   * - 0x010
     - ``CHECK_STATE``
     - RO
     - 0
     - Bits 11:0 next new number, bits 27:16 last acknowledged number
   * - 0x014
     - ``CHECK_REPLAY``
     - RO
     - 0
     - Bits 11:0 replay position, bit 16 replay active, bit 17 armed (a forward jump is
       allowed), bit 18 synchronized, bit 19 slot table sweep in progress, bit 20 the
       sender's own port is down (timer checks suspended), bit 21 link hold (the floor kept
       at the link loss is in use)
   * - 0x020
     - ``NEW_COUNT``
     - RO
     - 0
     - New packets written to the shadow
   * - 0x024
     - ``REPLAY_COUNT``
     - RO
     - 0
     - Replayed packets compared
   * - 0x028
     - ``MISMATCH_COUNT``
     - RO
     - 0
     - ``EV_REPLAY_MISMATCH`` events
   * - 0x02C
     - ``VIOLATION_COUNT``
     - RO
     - 0
     - ``EV_WINDOW_VIOLATION`` and ``EV_ACK_BEYOND`` events
   * - 0x030
     - ``TIMER_COUNT``
     - RO
     - 0
     - ``EV_TIMER_EXPIRY`` events
   * - 0x034
     - ``ERROR_COUNT``
     - RO
     - 0
     - ``EV_REPLAY_EARLY``, ``EV_REPLAY_MISSING`` and ``EV_REPLAY_ORDER`` events
   * - 0x038
     - ``SRAM_FAULT_COUNT``
     - RO
     - 0
     - ``EV_SRAM_FAULT`` events
   * - 0x03C
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - ``EV_CHECKER_OVERRUN`` and ``EV_COMPARE_PARTIAL`` events
   * - 0x040
     - ``LINK_ERROR_COUNT``
     - RO
     - 0
     - ``EV_LINK_ERROR`` events
   * - 0x044
     - ``EVENTS_LOST``
     - RO
     - 0
     - Checker events dropped because one of its event queues was full

``REPLAY_TIMEOUT``, ``GRACE`` and ``WINDOW`` may be written under traffic. A ``WINDOW``
write applies to the packets and DLLPs that the window stage classifies from the second
cycle after the write is answered, because the window stage keeps its own copy of the
setting. ``REPLAY_TIMEOUT`` and ``GRACE`` are converted to core cycles in a register before
that copy, so they apply one cycle later again. The new values also apply to times the
checker took before the write (acknowledgements waiting in the grace FIFO, the ack floor,
the last replay start and the link hold), whose ages are compared with the new T and G.
An acknowledgement leaves the grace FIFO when it becomes the ack floor, so after a write
raises ``GRACE`` the ack floor, or the floor kept at a loss of the sender's port, can be
younger than the new G while the acknowledgement as it stood G ago is no longer held. The
checker then takes no ack floor until that floor is G old, so a replay may reach back as
far as the window, no floor time bounds the timer check, and the last ACK advance counts
as less than G old. This can only make the checker more lenient, as a full grace FIFO does.

When ``WINDOW`` is set below the number outstanding (NN - LA - 1), every new packet is a
window violation until acknowledgements bring the number outstanding below ``WINDOW``.
A replay of a packet more than ``WINDOW`` numbers behind NN is a window violation as well.
Nothing already in the shadow is removed.

Rule windows
------------

Windows 0x4 and 0x5 hold rule engine A-to-B, windows 0x6 and 0x7 rule engine B-to-A. The
first half of each pair (0x4000 or 0x6000) holds the rules, eight words each, and rule r
starts at base + 32r. The second half (0x5000 or 0x7000) holds the engine registers. A rule
word reads back as written. An access to a rule number at or above ``RULES`` reads zero
and is ignored. ``RULES`` is bits 7:0 of ``RULE_INFO``.

.. list-table:: Rule words, rule r at base + 32r
   :header-rows: 1
   :widths: 10 90

   * - Offset
     - Contents
   * - 0x00
     - Value bits 31:0, compared with bytes 0 to 3 of the first beat
   * - 0x04
     - Value bits 63:32, bytes 4 to 7
   * - 0x08
     - Mask bits 31:0, 1 compares the bit
   * - 0x0C
     - Mask bits 63:32
   * - 0x10
     - Bits 11:0 lowest sequence number, bits 27:16 highest, modulo 4,096
   * - 0x14
     - Bits 7:0 shortest length, bits 15:8 longest length, in 32-bit words. Bits 18:16
       class mask (bit 16 packet, bit 17 ACK, bit 18 NAK). Bits 22:20 action, as listed
       below.
   * - 0x18
     - Qualifier: bits 11:0 S, bits 19:12 N, bits 31:20 M
   * - 0x1C
     - Parameter: XOR pattern (bits 11:0 for a sequence number, 31:0 for a packet CRC,
       15:0 for a DLLP CRC) or hold time in microseconds (bits 19:0)

.. list-table:: Engine registers, at 0x5000 (A-to-B) and 0x7000 (B-to-A)
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``RULE_INFO``
     - RO
     - Image
     - Bits 7:0 rules, bits 15:8 hold queue entries (16), bits 23:16 duplicate slots (8)
   * - 0x004
     - ``RULE_LOAD``
     - RW
     - 0
     - Write a rule number to load that rule from its words. Read: bit 31 load in progress,
       bits 6:0 the rule being loaded. A write while a load runs is ignored, and so is a
       write of a rule number at or above ``RULES`` or with any of bits 31:7 set. Neither
       is logged or counted, so read bit 31 back to see that the load started. A load takes
       about 4,110 core cycles (51.4 µs) on an idle link and at most 294,932 cycles
       (3.69 ms) under any traffic that leaves the admission limit more than two symbol
       times of headroom, as Loading rules and the enable mask in the specification
       derives. Poll bit 31 rather than wait a fixed time.
   * - 0x008
     - ``RULE_COMMIT``
     - RW
     - 0
     - Write any value to commit the staged enable mask at the next unit boundary. Read:
       bit 0 commit pending. A second write while a commit is pending has no further
       effect, and one commit takes place, as described below the table.
   * - 0x00C
     - ``RULE_CLEAR``
     - WO
     - 0
     - Write any value to clear the counters at 0x040 + 4k. The qualifier counts of the
       rules are kept, and only a load of a rule restarts its own.
   * - 0x010 to 0x01C
     - ``ENABLE_NEXT``
     - RW
     - 0
     - Staged enable mask, rules 0 to 31 at 0x010, 32 to 63 at 0x014, 64 to 95 at 0x018,
       and rules 96 to 127 at 0x01C (0x02C), which read zero. Bits for rules at or above
       ``RULES`` read zero, in ``ENABLE_ACTIVE`` too.
   * - 0x020 to 0x02C
     - ``ENABLE_ACTIVE``
     - RO
     - 0
     - Enable mask in force, same layout
   * - 0x030
     - ``ADMIT_LIMIT``
     - RW
     - 42
     - Bits 11:0 admission limit on inserted traffic, in symbol times
   * - 0x034
     - ``DRAIN_FLOOR``
     - RW
     - 8
     - Bits 11:0 backlog, in symbol times, at or below which an insertion counts as drained
   * - 0x038
     - ``BACKLOG``
     - RO
     - 0
     - Bits 11:0 standing backlog S, bits 27:16 backlog still owed to insertions, both in
       symbol times as the specification defines them
   * - 0x03C
     - ``ENGINE_STATE``
     - RO
     - 0
     - Bits 4:0 hold queue entries, bit 8 a long duplicate is active, bits 10:9 output
       state (0 between units, 1 forwarding, 2 sending a copy)
   * - 0x040 + 4k
     - Counters
     - RO
     - 0
     - 32-bit counts that wrap, one cycle after the event, for k = 0 units seen at the
       action stage (packets, DLLPs and skip markers), 1 units a rule fired on, 2 units
       dropped, 3 duplicates admitted, 4 duplicates refused, 5 entries stored in the hold
       queue, 6 ACKs merged in the hold queue, 7 entries released, 8 entries whose release
       was refused at least once, 9 DLLPs dropped at a full hold queue, 10 long duplicates,
       11 engine events lost

.. list-table:: Actions, rule word 0x14 bits 22:20
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Action
   * - 1
     - Corrupt the sequence number with the XOR pattern, and leave the CRC valid
   * - 2
     - Corrupt the CRC with the XOR pattern
   * - 3
     - Drop
   * - 4
     - Duplicate
   * - 5
     - Withhold an ACK or NAK for the hold time. A withhold rule never matches a packet,
       whatever class bit 16 says, so a higher-numbered rule can still act on the packet.
   * - 0, 6, 7
     - None. The rule matches, fires, steps its qualifier, is counted in counter 1 and logs
       ``EV_RULE_FIRED`` like any other, and the unit passes unchanged. Because the lowest
       firing rule wins, no higher-numbered rule acts on that unit.

The limits take effect for the next decision. A commit copies ``ENABLE_NEXT`` into
``ENABLE_ACTIVE`` at the first unit boundary after ``RULE_COMMIT`` is written. An
``ENABLE_NEXT`` write that the engine takes before that boundary is part of the commit,
and one taken in the boundary cycle stays staged. A ``RULE_COMMIT`` write taken in the
boundary cycle is absorbed by the commit under way. To have every mask committed, wait for
``RULE_COMMIT`` bit 0 to clear before you stage the next mask. A load does not change
either mask. The rule being loaded is disabled for the whole load whatever its enable bit
says, and from the end of the load its bit in ``ENABLE_ACTIVE`` decides again, including
a bit that a commit changed during the load. A rule word
written while its rule is in force changes nothing until the rule is loaded. Do not write
the words of a rule while a load of that same rule runs, because the load would read a
mixture. The engine answers a write two core cycles after the request, a read three and a
rule word read four.

The engine raises at most one event per cycle. ``EV_RULE_FIRED`` waits in a 16-entry FIFO
and each other code in a one-entry register. An event that finds its place taken is
counted in counter 11 instead of being logged.

Partner engine windows
----------------------

In the emulator image windows 0xD and 0xE hold the partner engines of port A and port B.
The other windows keep their layout, but each one then serves a port rather than a
direction: rule window 0x4 and 0x5 holds the rules in front of port A's transmitter (and
0x6 and 0x7 those of port B), checker window 0x8 follows the device on port A, and event
capture window 0xA logs the events of port A. The engine answers an access two core cycles
after the request, and a counter read three. Reads of an unused offset return zero.

The generator, the send window and the replay belong to the packets that the engine sends.
NS is the number of the next new packet, LA the last number that the device acknowledged and
SP the number of the next packet to leave the engine, so out = (NS - LA - 1) mod 4,096
packets are outstanding. The responder belongs to the device's packets, and E is the
number that it expects next. The generator runs while it is started or while packets are
outstanding, because a replay still needs the seed, the type and the numbers they were
sent with.

.. list-table:: Partner engine windows, 0xD (port A) and 0xE (port B)
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``GEN_CONTROL``
     - RW
     - 0
     - Write 1 to bit 0 to start the generator and 0 to stop it. A stopped generator
       sends no new packet after the one it is sending, but its replays go on until
       every packet is acknowledged. Read: bit 0 started.
   * - 0x004
     - ``GEN_STATUS``
     - RO
     - 0
     - Bit 0 started, bit 1 running (started or packets outstanding), bit 2 replay
       active, bit 3 window full, bit 4 ``GEN_COUNT`` reached since the last start,
       bits 27:16 packets outstanding (0 to 2,048)
   * - 0x008
     - ``GEN_SEED``
     - RW
     - 0x00000001
     - Seed of the length and payload functions. A write while the generator runs is
       refused.
   * - 0x00C
     - ``GEN_TYPE``
     - RW
     - 0
     - Bits 7:0 packet type, header byte 3 of every generated packet. A write while the
       generator runs is refused.
   * - 0x010
     - ``GEN_NEXT``
     - RW
     - 0
     - Bits 11:0 number of the next new packet (NS). A write while the generator runs is
       refused. An accepted write also sets LA and SP for an empty window.
   * - 0x014
     - ``GEN_COUNT``
     - RW
     - 0
     - New packets to send after each start, 0 for no limit. When the count is reached
       the generator stops itself and logs ``EV_GEN_DONE``. A write applies at once. A
       value at or below the number already sent since the last start stops a started
       generator within two core cycles, after the packet it is sending, as if the count
       had just been reached.
   * - 0x018
     - ``GEN_GAP``
     - RW
     - 0
     - Bits 15:0 core cycles from the last beat of the engine's last generated or
       replayed packet leaving the engine to the start of the next new packet. ACKs and
       NAKs that the responder sends meanwhile do not restart the count. The new packet's
       first beat leaves the engine 4 core cycles after the count ends at the earliest,
       and 2 cycles later for each DLLP that goes first. With 0 the packets follow each other at the full line rate. Replays
       and DLLPs do not wait for the gap.
   * - 0x01C
     - ``GEN_WINDOW``
     - RW
     - 2048
     - Most packets outstanding, 1 to 2,048. A write of 0 or more than 2,048 sets 2,048.
       A value below the present number outstanding holds new packets until enough are
       acknowledged.
   * - 0x020
     - ``GEN_TIMEOUT``
     - RW
     - 20
     - The engine's replay timeout, 1 to 65,535 µs. A write of 0 sets 1.
   * - 0x024
     - ``SEND_STATE``
     - RO
     - 0x0FFF0000
     - Bits 11:0 NS, bits 27:16 LA
   * - 0x028
     - ``SEND_REPLAY``
     - RO
     - 0
     - Bits 11:0 SP, bit 16 replay active, bit 17 replay requested and waiting for the
       end of the unit being sent
   * - 0x02C
     - ``ENGINE_CLEAR``
     - WO
     - 0
     - Write 1 to bit 0 to retire every outstanding packet without a replay (LA becomes
       NS - 1), which is refused while the generator is started. Write 1 to bit 1 to clear
       the counters.
   * - 0x030
     - ``RESP_CONTROL``
     - RW
     - 0x3
     - Bit 0 the responder sends ACKs and NAKs. Bit 1 the responder takes E from the first
       good packet after a core reset or a write of this register. A write also drops a
       pending NAK state. While bit 0 is clear the responder still tracks E, which
       advances on every in-order packet, and still counts in counters 7 to 10, but it
       queues no DLLP and never enters the NAK state.
   * - 0x034
     - ``RESP_STATE``
     - RO
     - 0
     - Bits 11:0 E, bit 16 synchronized, bit 17 a NAK has been sent and the replay is
       awaited, bit 18 a DLLP waits to leave the engine, bit 19 that DLLP is a NAK
   * - 0x038
     - ``RESP_EXPECT``
     - RW
     - 0
     - Bits 11:0 E. A write sets E, marks the responder synchronized and drops a pending
       NAK state.
   * - 0x040 + 4k
     - Counters
     - RO
     - 0
     - 32-bit counts that wrap, for k = 0 new packets sent, 1 replayed packets sent,
       2 replays started by a NAK, 3 replays started by the timer, 4 device ACKs and NAKs
       that retired packets, 5 device NAKs with a good CRC, 6 device ACKs and NAKs ignored
       (bad CRC or code error, older than LA, or beyond NS), 7 device packets accepted in
       order, 8 device packets with a bad CRC or a code error, 9 device packets ahead of E,
       10 device packets behind E, 11 ACKs sent, 12 NAKs sent, 13 generator writes
       refused, 14 engine events lost. ``ENGINE_CLEAR`` bit 1 sets all of them to zero.

The engine starts a packet, new or replayed, only while the port's transmit FIFO holds
fewer than 16 beats, so it follows the wire and the rule engine sees the same backlog as
when it forwards. ACKs and NAKs do not wait for it.

A refused write leaves the register as it was, counts in counter 13 and is logged
(``EV_GEN_REFUSED``). An accepted write takes effect in the next cycle, with one
exception. A gap is loaded from ``GEN_GAP`` when a packet's last beat leaves, so a gap
already counting keeps its old length and the new value applies from the next packet. A packet,
ACK or NAK counts as sent when its first beat leaves the engine toward the rule engine,
which may still change or drop it. The checker's acknowledgement tap shows what reached the
pins.

Generated packets
~~~~~~~~~~~~~~~~~

Packet n is a function of n, ``GEN_SEED`` (s) and ``GEN_TYPE`` only. The body uses the
32-bit xorshift step m(x) = x3, where x1 = x XOR (x << 13), x2 = x1 XOR (x1 >> 17) and
x3 = x2 XOR (x2 << 5). The length uses a keyed permutation of the low eight bits of n,
built from rounds R(x, k) on 8-bit values. A round XORs the key byte k into x, replaces
each 4-bit half by its S-box value and then reorders the bits, so that bits 7 to 4 of the
result are bits 7, 5, 3 and 1 of the substituted byte and bits 3 to 0 are its bits 6, 4, 2
and 0. The length draw is d = R(R(R(n[7:0], s[7:0]), s[15:8]), s[23:16]) XOR s[31:24].

.. list-table:: S-box of the length rounds
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Input
     - 0, 8
     - 1, 9
     - 2, A
     - 3, B
     - 4, C
     - 5, D
     - 6, E
     - 7, F
   * - Output
     - C, 3
     - 5, E
     - 6, F
     - B, 8
     - 9, 4
     - 0, 7
     - A, 1
     - D, 2

.. list-table:: Generated packet n
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Value
   * - Length L
     - 3 + floor(63 d / 128), 3 to 128 words from header to CRC
   * - 0, the header
     - Bytes ``{4'b0000, n[11:8]}``, ``n[7:0]``, L and the type, as the link format gives
   * - j = 1 to L - 2
     - m(s XOR (n << 20) XOR (1 << 19) XOR (j << 12)), that is m(s XOR
       ``{n, 1'b1, j[6:0], 12'b0}``)
   * - L - 1
     - The CRC-32, computed by the transmit framer

Word j occupies bytes 4j to 4j + 3 of the packet, least significant byte first, so beat k
holds word 2k in bits 31:0 and word 2k + 1 in bits 63:32. The packet takes ceil(L / 2)
beats and its last beat carries four bytes when L is odd. For s = 0x00000001 and n = 0,
d is 0xE1, L is 113 and word 1 is 0x430E11A5. For n = 1 with the same seed, d is 0x50, L is
42 and word 1 is 0x411E10AD.

Because every round is a bijection for any key, any 256 consecutive numbers, across the
wrap from 4,095 to 0 as well, give each draw d exactly once. The scaling maps two or three
draws onto each length, so for every seed each length appears two or three times in any
256 consecutive numbers (three times for 3, 34, 66 and 97 words). Note that packets n and
n + 256 therefore have the same length, while their bodies differ.

Send window and replay
~~~~~~~~~~~~~~~~~~~~~~

A device ACK or NAK n with a good CRC, with k = (n - LA) mod 4,096, retires packets when
1 <= k <= out, and then LA becomes n. With k = 0 it retires nothing. A DLLP with
out < k <= 2,048 acknowledges packets never sent (``EV_ENGINE_ACK_BEYOND``), and one with
k > 2,048 is older than LA. Both are ignored. A NAK with k <= out also requests a replay.

The replay timer runs while packets are outstanding and the port's link is up. It restarts
when an ACK or NAK retires packets, when a replayed packet or a new packet into an empty
window starts to leave the engine, and when the link returns. Each restart takes effect
one core cycle after its cause. It is held while the link is down. When it reaches
``GEN_TIMEOUT`` it requests a replay, and when no unit is being sent the replay's first
packet leaves the engine five core cycles later.

A replay request waits for the end of the unit being sent. The replay then starts at
LA + 1 and sends every outstanding packet up to NS - 1 in order, regenerated from its
number, ahead of any new packet. An ACK that retires the packet SP points at moves SP to
LA + 1. Each replay start is logged (``EV_ENGINE_REPLAY``).

Responder
~~~~~~~~~

The responder examines every device packet at its last beat.

.. list-table:: Responder, device packet with header number p
   :header-rows: 1
   :widths: 35 65

   * - Packet
     - Response
   * - Good, p = E
     - Accepted. E becomes p + 1, the NAK state clears and an ACK E - 1 is queued.
   * - Good, 1 <= (E - p) mod 4,096 <= 2,048 (already received)
     - An ACK E - 1 is queued.
   * - Good, otherwise (a sequence gap)
     - A NAK E - 1 is queued unless the NAK state is set. The NAK state is set.
   * - Bad CRC or code error
     - As a sequence gap.
   * - Aborted (EDB, link loss, framing error)
     - Ignored, as a nullified packet.

One DLLP waits at a time. A queued ACK replaces a waiting ACK with its newer number, and a
queued NAK replaces a waiting ACK. A waiting NAK is replaced only by an ACK, when the
replay arrives before the NAK has left, because the device no longer needs it. The waiting DLLP
leaves at the next unit boundary, ahead of any packet, and carries E - 1 as it stands
then. Before the responder is synchronized it ignores every packet that does not
synchronize it.

Device DLLPs of other types are ignored. The engine never stalls the receive framer.

Event records
=============

Each event capture unit stores 128-bit records of four words. The timestamp is the value
of the global timestamp (core cycles since the end of the core reset) in the cycle in which
the source raised the event, and records leave the store in timestamp order, with events of
one cycle in source order.

.. list-table:: Event record
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - Timestamp bits 31:0
   * - 1
     - Bits 31:16 timestamp bits 47:32, bits 15:12 source, bits 11:8 zero, bits 7:0 code
   * - 2
     - Bits 11:0 sequence number, bits 31:12 zero
   * - 3
     - Info, by code

.. list-table:: Event sources
   :header-rows: 1
   :widths: 10 20 70

   * - Source
     - Name
     - Unit
   * - 0
     - ``SRC_LINK``
     - Link control of the receiving port
   * - 1
     - ``SRC_FRAMER``
     - Receive framer of the receiving port
   * - 2
     - ``SRC_RULES``
     - Rule engine, duplicate buffer and hold queue
   * - 3
     - ``SRC_CHECKER``
     - Replay checker
   * - 4
     - ``SRC_TX``
     - Transmit framer of the sending port
   * - 5
     - ``SRC_SRAM``
     - Not used. SRAM faults are raised by the checker.
   * - 6
     - ``SRC_CAPTURE``
     - Event capture itself
   * - 7
     - ``SRC_ENGINE``
     - Partner engine of the port, emulator image only

.. list-table:: Event codes
   :header-rows: 1
   :widths: 7 20 6 30 37

   * - Code
     - Name
     - Source
     - Raised when
     - Sequence number and info
   * - 0x01
     - ``EV_LINK_DOWN``
     - 0
     - The receive clock of the port was lost while the link was up
     - Seq 0. Info bits 19:0: time the link had been up, in microseconds, saturating.
   * - 0x02
     - ``EV_LINK_UP``
     - 0
     - The link is aligned and deskewed after a clock return, the core reset or
       ``EV_LANE_NOT_ALIGNED``. A receive reset keeps the link up and logs neither this nor
       ``EV_LINK_DOWN``.
     - Seq 0. Info bits 31:12: outage from loss to the first toggle of the returning clock,
       in microseconds (0xFFFFF for the first link up after the core reset). Bits 11:0:
       recovery from the clock return to link up, in microseconds, saturating at 4,095.
       After ``EV_LANE_NOT_ALIGNED`` both fields count from that event.
   * - 0x03
     - ``EV_CODE_ERROR``
     - 1
     - A unit ended with code or disparity errors, or an idle column had them
     - Seq of the unit or 0. Info bits 9:8: kind (0 packet, 1 DLLP, 2 skip set, 3 between
       units), bits 7:0: lanes with errors.
   * - 0x04
     - ``EV_CRC_ERROR``
     - 1
     - A packet arrived with a bad CRC-32
     - Seq of the packet. Info: the syndrome, CRC bytes 0 to 3 in bits 7:0 to 31:24.
   * - 0x05
     - ``EV_DLLP_CRC_ERROR``
     - 1
     - A DLLP arrived with a bad CRC-16
     - Seq field of the DLLP. Info bits 31:24: DLLP type, bits 15:0: the syndrome, DLLP
       byte 4 in bits 7:0 and byte 5 in bits 15:8.
   * - 0x06
     - ``EV_ABORTED``
     - 1
     - A unit ended with EDB, or was closed by link loss or deskew loss
     - Seq of the unit or 0. Info bits 31:28: reason (1 EDB, 2 link loss, 3 deskew loss),
       bits 9:0: bytes received.
   * - 0x07
     - ``EV_ELASTIC_OVERRUN``
     - 1
     - An elastic buffer of the port overflowed and symbols were lost
     - Seq 0, info 0.
   * - 0x08
     - ``EV_ONE_SKP``
     - 4
     - A forwarded skip ordered set carried one SKP while the transmit level called for
       fewer than two
     - Seq 0. Info bits 8:0: transmit level in beats.
   * - 0x09
     - ``EV_DESKEW_LOST``
     - 1
     - A skip ordered set had COM on some lanes only, or a lane lost alignment
     - Seq 0. Info bits 7:0: lanes that showed COM.
   * - 0x0A
     - ``EV_TX_UNDERRUN``
     - 4
     - The transmit FIFO ran empty inside a packet, which was ended with EDB
     - Seq of the packet. Info bits 7:0: beats sent.
   * - 0x0B
     - ``EV_FRAMING_ERROR``
     - 1
     - A packet or DLLP broke the framing rules, or an unexpected column arrived between
       units
     - Seq of the unit or 0. Info bits 31:28: reason (4 END at the wrong place, 5 no END at
       the length limit, 6 control symbol inside a packet, 7 unexpected column, 8 bad DLLP
       column), bits 23:16: header length field, bits 9:0: byte position.
   * - 0x0C
     - ``EV_LANE_NOT_ALIGNED``
     - 0
     - The lanes of the port did not all align and deskew within ``ALIGN_LIMIT``, so the
       port is down until they do. Logged once per wait.
     - Seq 0. Info bits 7:0: lanes missing at the last partial alignment (0xFF when no
       lane aligned, 0 when every lane aligned but the framer did not deskew). Bits 31:8
       zero.
   * - 0x10
     - ``EV_RULE_FIRED``
     - 2
     - A rule fired for a unit
     - Seq of the unit. Info bits 6:0: winning rule, bits 10:8: action taken (0 for codes
       0, 6 and 7), bits 13:12: class (0 packet, 1 ACK, 2 NAK).
   * - 0x11
     - ``EV_DUP_REFUSED``
     - 2
     - A duplicate was refused by the admission limit
     - Seq of the unit. Info bits 6:0: rule, bits 11:8: reason (1 admission limit, 2 no
       free slot, 3 aborted original, 4 ACK or NAK while the hold queue is busy, 5 longer
       than 64 beats), bits 27:16: backlog in symbol times.
   * - 0x12
     - ``EV_RELEASE_REFUSED``
     - 2
     - A hold-queue release was deferred by the admission limit
     - Seq field of the DLLP. Info bits 7:0: DLLP type, bits 27:16: backlog in symbol
       times. Logged once for each head until it leaves.
   * - 0x13
     - ``EV_HOLD_FULL``
     - 2
     - A DLLP found the hold queue full
     - Seq field of the DLLP. Info bits 7:0: DLLP type, bit 8: bad CRC.
   * - 0x14
     - ``EV_DUP_LONG_START``
     - 2
     - A full-length duplicate was admitted beyond the latency limit
     - Seq of the unit. Info bits 6:0: rule, bits 14:8: length of the copy in symbol times,
       bits 27:16: backlog in symbol times.
   * - 0x15
     - ``EV_DUP_LONG_END``
     - 2
     - The backlog of that duplicate has drained
     - Seq of the duplicated unit. Info bits 6:0: rule, bits 31:8: core cycles since the
       start, saturating.
   * - 0x16
     - ``EV_HOLD_RELEASED``
     - 2
     - A withheld DLLP was sent
     - Seq field of the DLLP. Info bits 7:0: DLLP type, bits 11:8: ACKs merged into it
       (saturating at 15), bit 12: bad CRC, bits 31:16: microseconds past its release time,
       saturating.
   * - 0x20
     - ``EV_REPLAY_MISMATCH``
     - 3
     - A replayed packet that ended good differs from its shadow
     - Seq of the packet. Info bits 5:0: first differing beat, or the stored length in
       beats when the lengths differ and no byte did, bits 15:8: beats that differ,
       saturating.
   * - 0x21
     - ``EV_WINDOW_VIOLATION``
     - 3
     - A good packet would exceed the window, or lies outside it
     - Seq of the packet. Info bits 11:0: NN, bits 23:12: LA, bits 27:24: class (1 window
       full, 2 outside the window).
   * - 0x22
     - ``EV_TIMER_EXPIRY``
     - 3
     - The replay timeout has passed since the last restart, with packets outstanding
     - Seq LA + 1. Info bits 11:0: NN.
   * - 0x23
     - ``EV_REPLAY_EARLY``
     - 3
     - A definite replay start that neither the timer nor a NAK explains
     - Seq of the packet. Info bits 11:0: LA, bits 31:16: microseconds since the last
       restart, saturating.
   * - 0x24
     - ``EV_REPLAY_MISSING``
     - 3
     - The replay timeout plus the grace time has passed since the last restart, with
       packets outstanding
     - Seq LA + 1. Info bits 11:0: NN.
   * - 0x25
     - ``EV_REPLAY_ORDER``
     - 3
     - A replay starts or restarts past the oldest unacknowledged packet, skips one, or is
       cut short by a new packet
     - Seq of the packet. Info bits 11:0: number expected (LA + 1 for case 1, RP for cases
       2 to 4), bits 27:24: case (1 start past LA + 1, 2 skip ahead, 3 restart past
       LA + 1, 4 new packet during a replay).
   * - 0x26
     - ``EV_SRAM_FAULT``
     - 3
     - A shadow word failed its check byte, or a slot was cleared after a mem reset lost its
       write
     - Seq of the packet. Info bits 31:28: 0 a check byte failed (bits 5:0 the first
       failing beat), 1 a slot cleared after writes were lost in a mem reset.
   * - 0x27
     - ``EV_CHECKER_OVERRUN``
     - 3
     - A beat found the checker's beat FIFO or descriptor queue full
     - Seq of the packet. Info bits 6:0: beats lost.
   * - 0x28
     - ``EV_LINK_ERROR``
     - 3
     - An order case or a forward jump after a receive error or link event, accepted
     - Seq of the packet. Info bits 11:0: number expected (RP during a replay, else NN),
       bits 27:24: case as for EV_REPLAY_ORDER.
   * - 0x29
     - ``EV_ACK_BEYOND``
     - 3
     - An ACK or NAK acknowledged a packet never sent
     - Seq: the DLLP's number. Info bits 11:0: NN.
   * - 0x2A
     - ``EV_REPLAY_START``
     - 3
     - A replay began
     - Seq of the packet. Info bit 0: a NAK credit was used, bit 1: the timer explains the
       start, bit 2: after a receive error, bit 3: a restart during a replay.
   * - 0x2B
     - ``EV_COMPARE_PARTIAL``
     - 3
     - A comparison could not be completed, because beats were lost
     - Seq of the packet. Info bits 6:0: beats lost.
   * - 0x30
     - ``EV_EVENTS_LOST``
     - 6
     - Events were lost while the store or a source buffer was full
     - Seq 0. Info: number of events lost, which stops counting once it reaches
       2\ :sup:`31`. Timestamp: that of the first lost event.
   * - 0x40
     - ``EV_GEN_REFUSED``
     - 7
     - A write to ``GEN_SEED``, ``GEN_TYPE``, ``GEN_NEXT`` or to bit 0 of
       ``ENGINE_CLEAR`` was refused because the generator runs or is started
     - Seq NS. Info bits 11:0: register offset, bit 16: started, bit 17: packets
       outstanding.
   * - 0x41
     - ``EV_ENGINE_REPLAY``
     - 7
     - The engine starts a replay, as its first packet starts to leave the engine
     - Seq of that packet (LA + 1). Info bits 11:0: NS, bit 24: a NAK requested it, bit 25:
       the timer requested it, bit 28: a replay was still active.
   * - 0x42
     - ``EV_ENGINE_NAK``
     - 7
     - A NAK leaves the engine
     - Seq of the NAK (E - 1). Info bits 11:0: header number of the packet that caused it,
       bits 25:24: cause (1 bad CRC or code error, 2 sequence gap).
   * - 0x43
     - ``EV_ENGINE_ACK_BEYOND``
     - 7
     - A device ACK or NAK acknowledged packets that the engine never sent
     - Seq: the DLLP's number. Info bits 11:0: NS, bits 23:12: LA, bit 24: NAK.
   * - 0x44
     - ``EV_ENGINE_WINDOW_FULL``
     - 7
     - A new packet waits because ``GEN_WINDOW`` packets are outstanding, once each time
       the window fills
     - Seq NS. Info bits 11:0: LA.
   * - 0x45
     - ``EV_GEN_DONE``
     - 7
     - The generator has sent ``GEN_COUNT`` new packets since its start and stopped
     - Seq of the last new packet. Info: ``GEN_COUNT``.

The transmit framer that raises source 4 events is the one of the sending port, so
``EV_ONE_SKP`` and ``EV_TX_UNDERRUN`` of direction A come from the port B transmitter. In
the emulator image each event capture serves one port, so window 0xA logs link control,
the receive framer, the rule engine, the checker, the transmit framer and the partner
engine of port A.

The partner engine keeps each code in a one-entry register and raises at most one event
per cycle, lowest code first. An event that finds its register taken is counted in counter
14 of the engine window instead of being logged.
An event of one code that repeats while the first still waits for its slot in the
receive framer (a few cycles) is merged into it.

Meeting requests
================

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A host rule write while packets are matched
     - A write to a rule word changes nothing until the rule is loaded. During the load the
       rule is disabled while its match and range columns are rewritten. The lookup made in
       the cycle of the last column write is the first to see the new rule, and every
       earlier lookup sees it disabled, so every unit sees the rule either disabled or
       entirely new.
   * - A lookup and a column write on one match-table word or one range number in the same
       cycle
     - The write waits one cycle, so the lookup reads the word before the change. When a
       column has waited 64 cycles in a row, the engine holds its input for two cycles at
       the next unit boundary and the write goes into that gap. The gap is admitted like an
       inserted unit of two symbol times, so it waits while the headroom is two symbol
       times or less, and a duplicate decided in the four cycles after it is refused
       (reason 1) while a release waits.
   * - A second ``RULE_LOAD`` write while a load runs
     - It is ignored. Poll bit 31 of ``RULE_LOAD`` before the next load.
   * - A write to a rule's words while that rule is being loaded
     - The load may take a mixture of old and new words. Do not do it.
   * - A commit of the enable mask while a unit is matched
     - The mask takes effect in one step at the next unit boundary. The unit in progress
       uses the old mask.
   * - A due release and a forwarded unit at the same unit boundary
     - The release goes first, unless an ACK or NAK that arrived before it is still in the
       engine's output FIFO. The forwarded units then go first until that ACK or NAK has
       left.
   * - A due release and a duplicate copy
     - The copy always goes first.
   * - A second insertion within four cycles of an admission
     - A duplicate is refused (``EV_DUP_REFUSED``, reason 1) and a release waits, because
       the first admission is not yet in the headroom. A release also waits in a cycle where
       a duplicate is being decided.
   * - A withhold rule and a later ACK while the hold queue is full
     - The DLLP is dropped and logged (``EV_HOLD_FULL``).
   * - A shadow write and a replay read of one slot
     - The checker issues SRAM commands in packet order and the controller keeps that
       order, so a read after a write of the same word returns the new data. A shadow write
       is issued as its beat arrives, and the reads of a later packet wait behind it.
   * - An ACK and a packet start in the same checker cycle
     - The ACK is applied first and the packet is classified against the updated state.
   * - A packet's commit and the next packet's first beat
     - They come at least one cycle apart, and the first beat sees the commit in the window
       state and in the slot table.
   * - Events from several sources in one cycle
     - All are stored, with the same timestamp, lowest source number first.
   * - An event while the event store is full
     - The event is discarded and counted, and so is an event that finds its source buffer
       full. The count waits as one ``EV_EVENTS_LOST`` record stamped with the first loss,
       which takes the first slot that a read frees. Losses after it start a new count.
   * - A read of ``RECORD3`` while a new record is stored
     - The read removes the oldest record that is shown when it is answered and returns
       its word 3, or removes nothing and returns zero when no record is shown. The new
       record is stored behind the others and is never removed by a read answered before
       it is shown. This holds also when the read removes the last record.
   * - A clear of the event store while events arrive
     - The clear takes effect in the cycle before the unit answers the write. Every record
       in the store, shown or not, and every event raised up to and including that cycle
       is discarded without being counted. Events raised from the next cycle on are kept.
   * - A read of a counter or pointer in the cycle in which it changes
     - The read returns the value before the change. This holds for the timestamp and for
       the counters of the SRAM, event capture and host windows.
   * - A second ``SOFT_RESET`` write while the first still holds its domains
     - The new write replaces the set of domains and starts the 82 cycles again. A domain
       that only the first write selected is released at once.
   * - A register access while a soft reset holds a domain
     - It is answered as usual, because every register unit runs in the core domain. The
       status registers show the domain in reset.
   * - A transmitter drain requested inside a packet
     - The packet on the wire is finished, or ended with EDB if it runs dry, before the
       lanes are held.
   * - A change of the card's MAC address while a command frame arrives
     - The frame may be dropped. Repeat it.
   * - A second command frame while one executes
     - It waits in the 512-word receive FIFO. A third can overflow the FIFO and is dropped.
   * - A write to ``GEN_SEED``, ``GEN_TYPE`` or ``GEN_NEXT`` while the generator runs
     - The write is refused, counted and logged (``EV_GEN_REFUSED``), and the register
       keeps its value, because a replay must regenerate the packets as they were sent.
       Stop the generator and wait until ``GEN_STATUS`` bit 1 is clear, or retire the
       window with ``ENGINE_CLEAR`` bit 0.
   * - A start and a seed write in one command
     - They are executed in frame order. Write the seed first.
   * - A stop while a packet leaves the engine
     - The packet is finished. No new packet follows it, and replays go on.
   * - A device NAK during a replay
     - The replay restarts at the NAK's number plus one after the unit being sent, and
       ``EV_ENGINE_REPLAY`` is logged with bit 28 set. A NAK older than LA is ignored.
   * - A timer expiry during a replay
     - The timer restarts with every replayed packet, so it expires during a replay only
       when the replay has not moved for ``GEN_TIMEOUT``, for example while the
       transmitter is held in reset. The replay then restarts at LA + 1 after the unit
       being sent, logged as for a NAK.
   * - A device NAK and a timer expiry in the same cycle
     - One replay follows, logged with bits 24 and 25 set.
   * - A device ACK during a replay
     - It retires packets as at any other time. When it retires the packet at SP, the
       replay goes on from LA + 1.
   * - A responder DLLP and a packet at the same unit boundary
     - The DLLP goes first. A packet already started is finished before it.
   * - A host write to the generator while a rule of the same port is loaded
     - The two do not interact. The write takes effect at the next packet start, or is
       refused by the generator's own state, and the packet then passes the rule engine,
       which shows every unit the rule either disabled or entirely new.
   * - ``ENGINE_CLEAR`` bit 0 while a replay runs and the generator is stopped
     - The outstanding packets are retired, the replay ends after the unit being sent and
       later device NAKs find nothing to replay. The device may then see a gap in the
       numbers, so retire the window only when the device is reset as well.
   * - ``ENGINE_CLEAR`` bit 0 while the generator is started
     - Refused and logged (``EV_GEN_REFUSED``).
   * - Steps of several engine counters in one core cycle
     - Every step is counted. Up to eight counters can step in one cycle, each at most once.
   * - A counter read and a step of that counter in the cycle in which the read reaches the
       engine
     - The read returns the count without the step, and the step is counted after it.
   * - ``ENGINE_CLEAR`` bit 1 and a counter step in the cycle in which the write reaches the
       engine
     - The step is discarded with the counts before it. Steps in later cycles are
       counted from zero.
