========================================
Link-layer exerciser card: specification
========================================

The exerciser card sits between two ports, A and B, of the chip-to-chip serial link and
works on its link layer. It carries one Lattice LFE5U-85F (speed grade 8, CABGA756). One
SystemVerilog source builds two images, selected by the top-level parameter ``VARIANT``:

* ``INLINE``, the fault injector. It forwards each direction between two live devices
  through a rule engine that corrupts, drops, duplicates or delays selected packets and
  acknowledgements.
* ``EMULATOR``, the link partner. It terminates both ports itself, sends its own traffic
  and acknowledges the device's packets.

In both images a replay checker on each direction keeps a shadow of the sender's retry
buffer in its own external SRAM and compares every replayed packet against it byte for byte.

Both images share a shell: the lane receivers and transmitters, deskew and clock
compensation, the framers with their CRC logic, the SRAM controllers and the host port. The
shell keeps the same pins, clock primitives and placement regions in both images. Only the
central region differs. The parameter ``RULES`` sets the number of rules per direction (64
in the first release, 70 after it) and does not move the shell.

Direction A is the traffic received on port A and sent on port B. It passes rule engine
A-to-B, is checked by checker A against SRAM A (top edge) and is logged by event capture A.
Direction B mirrors it with SRAM B at the bottom edge.

You control the card over gigabit Ethernet. The frame format, the register map and the
event codes are given in the interface description.

Link format
===========

Lanes and symbols
-----------------

Each direction of a port has eight data lanes and a forwarded clock, all LVDS at 2.5 V. A
lane carries 8b/10b symbols at 500 Mb/s. The forwarded clock runs at 250 MHz and is
centre-aligned to the data at the transmitter pins. One symbol time (20 ns) carries one
symbol on every lane, eight bytes in all.

.. list-table:: Control symbols
   :header-rows: 1
   :widths: 10 12 10 68

   * - Symbol
     - Code
     - Value
     - Use
   * - COM
     - K28.5
     - 0xBC
     - Starts a skip ordered set, on all lanes in the same symbol time
   * - SKP
     - K28.0
     - 0x1C
     - One to five symbol times of SKP on all lanes follow COM
   * - STP
     - K27.7
     - 0xFB
     - Starts a packet, always on lane 0
   * - SDP
     - K28.2
     - 0x5C
     - Starts a DLLP, always on lane 0
   * - END
     - K29.7
     - 0xFD
     - Ends a good packet or DLLP
   * - EDB
     - K30.7
     - 0xFE
     - Ends a nullified packet
   * - IDL
     - K28.3
     - 0x7C
     - Fills lanes between units and after END or EDB

Symbol k of a unit goes to lane k mod 8, counted from the STP or SDP on lane 0. The lanes
left over in the symbol time of END or EDB carry IDL. A packet of L bytes from header to CRC
therefore takes ceil((L + 2) / 8) symbol times, which is 2 for the shortest packet (12
bytes) and 65 for the longest (512 bytes).

Packets and DLLPs
-----------------

A packet is STP, a 4-byte link header, a body of whole 32-bit words, a CRC-32 and END.

.. list-table:: Packet link header
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Contents
   * - 0
     - ``{4'b0000, seq[11:8]}``
   * - 1
     - ``seq[7:0]``
   * - 2
     - Length in 32-bit words from header to CRC inclusive, 3 to 128
   * - 3
     - Packet type, opaque to the card and available to the rules

The CRC-32 is the Ethernet FCS (polynomial 0x04C11DB7, reflected, initial value and final
XOR 0xFFFFFFFF) over header and body, sent least significant byte first. A DLLP is SDP,
four bytes, a CRC-16 and END, which fills exactly one symbol time. Its bytes are the type
(0x00 ACK, 0x10 NAK), ``{4'b0000, seq[11:8]}``, ``seq[7:0]`` and a reserved zero byte. The
CRC-16 is CRC-16/X-25 (polynomial 0x1021, reflected, initial value and final XOR 0xFFFF)
over the four bytes, sent least significant byte first. DLLPs of other types pass through
the card untouched and are never treated as ACK or NAK.

Acknowledgement and replay
--------------------------

Sequence numbers are 12 bits wide and wrap at 4,096. ACK n and NAK n acknowledge every
packet up to n, and NAK n also asks for a replay from n + 1. A sender holds at most 2,048
unacknowledged packets. It replays all of them in order after a NAK or when its replay
timer expires, and restarts that timer whenever an ACK or NAK acknowledges a new packet.
A correct sender ignores an ACK older than the last one it accepted.

Assumptions
-----------

The card must agree with the link that the devices implement. The values below are its
working assumptions. Where a device differs, the register in the last column adjusts the
card to it. Register offsets are in the interface description.

.. list-table:: Link assumptions
   :header-rows: 1
   :widths: 30 30 40

   * - Assumption
     - Value assumed
     - Register that changes it
   * - Skip ordered set interval of each partner, COM to COM
     - At most 1,538 symbol times and at least 55 symbol times plus the lane skew, only
       between units
     - Port window ``SKIP_INTERVAL`` sets the interval of the card's own sets (reset 1,530,
       see Transmitter)
   * - SKP symbols per set from each partner
     - At least 2, 3 nominal
     - None. A set with one SKP while the card has a backlog is logged (``EV_ONE_SKP``).
   * - Sender's replay timeout
     - 20 µs
     - Checker window ``REPLAY_TIMEOUT``, in microseconds
   * - Grace time, from an ACK leaving the card to its effect in the sender
     - 2 µs, the wire time and the sender's receive pipeline
     - Checker window ``GRACE``, in microseconds
   * - Window
     - 2,048 packets
     - Checker window ``WINDOW`` lowers it for a device with a smaller window
   * - Delivery allowance, the latency the partners tolerate from the card
     - 1.5 µs each way
     - Rule engine window ``ADMIT_LIMIT``, the admission limit on inserted traffic, whose
       reset value (42 symbol times) follows from 1.5 µs. You can lower it.
   * - Lane rate, coding, striping, formats and CRCs
     - As above
     - None, fixed by the pins and the logic
   * - Packet size
     - At most 512 bytes
     - None, fixed by the SRAM slot layout

Architecture
============

.. list-table:: Units
   :header-rows: 1
   :widths: 20 8 16 56

   * - Unit
     - Count
     - Clock
     - Function
   * - Lane receiver
     - 16
     - rx_a, rx_b, core
     - IDDRX2F capture of four bits per 125 MHz cycle, comma search over all ten bit offsets at
       once, 8b/10b decode, elastic buffer of 1,024 symbols written in the receive domain and
       read in the core
   * - Lane transmitter
     - 16
     - tx_a, tx_b
     - 8b/10b encode with running disparity, 10-to-4 gearbox, ODDRX2F, plus the forwarded clock
       lane of each port
   * - Framer
     - 2
     - core, tx
     - Receive: lane merge and deskew on skip ordered sets, packet, DLLP and skip marker
       extraction, CRC-32 and CRC-16 check. Transmit: CRC recompute, framing, skip ordered set
       scheduling and the transmit FIFO into the tx domain.
   * - Rule engine
     - 2
     - core
     - 64 rules (70 later) matched on every packet, ACK and NAK at line rate, with the
       duplicate buffer and the hold queue for withheld ACKs and NAKs
   * - Replay checker
     - 2
     - core
     - Window, timer and shadow compare for one sender
   * - SRAM controller
     - 2
     - mem
     - One ordered command queue to a 128K x 72 pipelined synchronous SRAM
   * - Event capture
     - 2
     - core
     - Timestamped event records in EBR, read by the host
   * - Host port
     - 1
     - eth_rx, eth_tx, core
     - RGMII MAC, command frames, 32-bit register bus
   * - Link control
     - 2
     - core
     - Clock monitor, clock qualification, edge clock and divider sequence, receive reset,
       link up and down
   * - Partner engine
     - 2
     - core
     - Emulator only: traffic generator, ACK/NAK responder, replay by regeneration

Beat stream
-----------

Units pass data in the core domain as a 72-bit beat stream with valid and ready. A beat
moves in a cycle where both are high. Bits 63 to 0 hold eight bytes, byte 0 first on the
wire. The upper eight bits mark the first and last beat, the kind of unit (packet, DLLP or
skip marker), a last beat of four bytes, and on the last beat a bad CRC, a code error and an
abort. A unit that cannot take a beat holds ready low, and the elastic buffers absorb the
stall.

A packet travels as 2 to 64 beats from its link header to its CRC, without STP and END. In
place of the CRC the last four bytes carry the CRC syndrome, that is the received CRC XOR
the CRC computed on receive, which is zero for a good packet. The transmit framer computes
the CRC of the bytes it sends and XORs the syndrome into it. An untouched packet therefore
leaves with the CRC it arrived with, a packet whose header a rule changed leaves with a
valid CRC, and a corrupted packet stays corrupted. A DLLP is one beat with its CRC-16
syndrome in bytes 4 and 5. A skip marker is one beat whose byte 0 holds the number of SKP
symbols received (1 to 5, or 7 for more than five).

Forwarding path
---------------

In the inline image the path for direction A is lane receivers A, receive framer A, rule
engine A-to-B, a registered two-beat slice, transmit framer B and lane transmitters B. The
slice takes the long wire between the central region and the port strip off the handshake
between the engine and the framer. The receive framer passes each
skip ordered set on as a skip marker beat at its place in the stream. The transmit framer
sends it again with one to five SKP symbols, chosen from its transmit FIFO level, so the
clock difference between the partners is absorbed where it arises and the latency stays
bounded (see Latency). When no marker arrives within the skip interval, the transmitter
inserts a set of its own. It does not do so while a forwarded marker is due within a few
symbol times.

A packet starts on the wire only when its transmit FIFO holds enough beats that it cannot
underrun. An underrun that happens anyway ends the packet with EDB and is logged
(``EV_TX_UNDERRUN``).

Emulator path
-------------

In the emulator image each port has its own partner engine in place of the forwarding
path. The engine's output passes the rule engine and the transmit framer of the same port,
so a rule acts on the emulator's packets and acknowledgements as it does on forwarded
ones. The device's beats from the receive framer reach the engine and that port's replay
checker, whose acknowledgement tap is the same port's transmitter, which carries the ACKs
and NAKs that the emulator sends. The two ports share only the host port and the
timestamp.

Sizes and margins
=================

Rates
-----

Each direction carries 8 lanes x 500 Mb/s x 8/10 = 400 MB/s, one column of eight bytes
every 20 ns (50 M columns per second). The core moves 64 bits x 80 MHz = 640 MB/s and
has 1.6 cycles for every symbol time. Every unit accepts a beat and a unit start in every
core cycle, so a stream of back-to-back DLLPs (one per symbol time, 50 M per second) needs
62.5% of the core's capacity. The remaining 0.6 cycle per symbol time lets a unit catch up
after a stall and lets the duplicate buffer be read at core rate.

SRAM
----

The SRAM carries 64 data bits per word at 100 MHz, 800 MB/s. Every received packet beat
causes exactly one access, a write for a new packet and a read for a replay (or a write in
place of the read when the slot was missing), so the demand is at most 50 M words per
second, half a word per memory cycle. At 70% efficiency 560 MB/s (70 M words per second)
remain, a margin of 1.4 over the line rate.

The only loss is the read-to-write turnaround of three idle cycles, which the I/O timing
needs (see the interface description). There is no refresh and write-to-read needs no gap.
When packets of b beats alternate between new and replayed, the efficiency is
2b / (2b + 3), which is 73% at b = 4 and 98% at b = 64, so 70% holds for every packet of
four beats or more. The worst pattern alternates 2-beat packets: two of them take 4 words
plus 3 turnaround cycles, 7 memory cycles, against the 8 memory cycles of their 4 symbol
times, so the line rate still fits with 12% to spare.

A sender never puts a new packet into a replay. It replays every outstanding packet in
order and only then sends new ones, so without receive errors the reads of a replay come
in one run at least a round trip long and the turnaround is paid once per replay. Writes
and reads alternate packet by packet only inside a replay whose originals were lost every
second packet, because the first good replay of a lost original fills its slot (a write)
and the others are compared (reads). This is the worst pattern the link can produce, and
each of its turnarounds costs the link one receive error, which the framer and the checker
both log. The worst-pattern rate runs produce it with 2-beat packets at the line rate.

The part holds 128K words of 64 data bits, exactly 1 MiB. The full window is 2,048 packets
of 512 bytes, also 1 MiB, and each packet gets a slot of 64 words at address
``{seq[10:0], beat[5:0]}`` (17 bits). Within any 2,048 consecutive sequence numbers the low
eleven bits never repeat, and no two outstanding packets share a slot.

Skip removal and backlog drain
------------------------------

A partner sends a skip ordered set at least every 1,538 symbol times, with at least two
SKPs. The transmitter may send a set on with one SKP, removing one symbol time in that
interval, 1/1,538 = 650 ppm, which covers the 200 ppm by which a receive clock may run
fast even when the partner sends no idle.

The transmitter never sends two successive sets with only one SKP. A device downstream of
the card receives at least three SKPs in every two intervals and can shed one symbol every
two intervals (325 ppm) against its own 200 ppm. The card's removal from two-SKP sets falls
to the same 325 ppm, which still covers its own 200 ppm with 125 ppm to spare.

Inserted traffic (duplicates, released ACKs) drains only through idle symbol times and
removed SKPs. At full load the backlog drains at the removal rate less the drift:

.. list-table:: Drain of a 65-symbol-time backlog (one 512-byte duplicate) at full load
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partner's sets
     - Removal
     - Net at +200 ppm
     - Time to drain
   * - Three SKPs (nominal)
     - 975 ppm
     - 775 ppm
     - 1.7 ms
   * - Two SKPs (minimum)
     - 325 ppm
     - 125 ppm
     - 10.4 ms

Every idle symbol time is removed as well. At 90% load the same backlog drains in about
650 symbol times (13 µs).

Resources
---------

The unit figures come from ``make units``, which synthesizes an image with its hierarchy kept
and counts each instance's own cells. A LUT figure is every LUT4 plus two for each CCU2C
carry cell. The distributed RAMs (DPR16X4) are counted apart: 1,020 in the inline image and
1,114 in the emulator, mostly in the checkers' queues and the rule engines' FIFOs. Keeping
the hierarchy stops synthesis from sharing logic across units, so the totals lie a few
percent above the flat synthesis of the same commit in the next table.

.. list-table:: Use per unit at 14969cb, 64 rules, all instances
   :header-rows: 1
   :widths: 26 8 11 8 10 10 13 8

   * - Unit
     - Count
     - LUTs planned
     - EBR planned
     - LUTs, inline
     - LUTs, emulator
     - FFs, inline (emulator)
     - EBR
   * - Lane receiver
     - 16
     - 4,800
     - 16
     - 6,632
     - 6,632
     - 4,782
     - 16
   * - Link control
     - 2
     - (in lane receiver)
     -
     - 1,266
     - 1,266
     - 846
     - 0
   * - Lane transmitter with clock delay
     - 16
     - 2,400
     - 0
     - 2,828
     - 2,828
     - 1,260
     - 0
   * - Framer
     - 2
     - 7,000
     - 16
     - 8,632
     - 8,632
     - 4,080
     - 4
   * - Rule engine with duplicate buffer and hold queue
     - 2
     - 16,000
     - 40
     - 13,251
     - 13,225
     - 11,420
     - 70
   * - Replay checker
     - 2
     - 10,000
     - 24
     - 11,224
     - 11,324
     - 6,246
     - 12
   * - SRAM controller
     - 2
     - 3,000
     - 8
     - 750
     - 750
     - 1,956
     - 0
   * - Event capture
     - 2
     - 3,000
     - 32
     - 2,096
     - 2,490
     - 2,024 (2,396)
     - 24
   * - Partner engine
     - 2 (emulator)
     -
     -
     -
     - 3,434
     - 2,142
     - 0
   * - Host port, register bus and the rest
     - 1
     - 3,000
     - 8
     - 3,065
     - 3,087
     - 3,478 (3,648)
     - 4
   * - Total
     -
     - 49,200
     - 144
     - 49,744
     - 53,668
     - 36,092 (38,776)
     - 130

The device has 83,640 LUTs, 83,640 flip-flops and 208 EBRs (DP16KD, 18 Kbit each). The
plan allots 49,200 LUTs (59%) and 144 EBR (69%) and no multipliers. The rule engines are
17% under their estimate since the sequence range moved into the 4,096-word range table
(16 EBR an engine, 18 at 70 rules) and the qualifier counters became carry chains. The
checkers are 12% over theirs, and the lane receivers and framers 38% and 23% over theirs
after the pipelining for timing. Each rule engine grows by about 310 LUTs and 2 EBR at 70
rules.

.. list-table:: Whole images, 64 rules, at 683db01
   :header-rows: 1
   :widths: 25 25 25 25

   * - Resource
     - Plan
     - Inline
     - Emulator
   * - LUTs, synthesized
     - 49,200
     - 46,672 (34,608 LUT4 and 6,032 CCU2C)
     - 50,413 (37,345 LUT4 and 6,534 CCU2C)
   * - Flip-flops, synthesized
     - Not given
     - 35,469
     - 38,061
   * - Logic cells placed, of 83,640
     -
     - 55,774 (67%)
     - 60,119 (72%)
   * - EBR
     - 144
     - 130
     - 130
   * - I/O pins
     - About 250
     - 243
     - 243
   * - PLL, ECLKSYNCB, CLKDIVF
     - 3, 4, 4
     - 3, 4, 4
     - 3, 4, 4

The inline image is 2,404 LUTs under the plan and the emulator 1,218 over it. Synthesis
also builds 5- to 7-input functions with 3,440 and 3,803 slice muxes (PFUMX) and 332 and
339 L6MUX21, which take no LUTs of their own. At 720b0cb,
before the range table and the partner engine's counters in LUT RAM, the images took 52,543
and 57,211 LUTs and 98 EBR, and the emulator filled 81% of the logic cells
(``runs/unit_use.md``, ``runs/pnr_release.md``). The LVDS complements are not counted among
the I/O pins.

Pins and banks
--------------

.. list-table:: I/O count
   :header-rows: 1
   :widths: 50 25 25

   * - Interface
     - Pins
     - Banks
   * - Port A: 9 receive pairs (8 data, clock), 9 transmit pairs
     - 36
     - 7
   * - Port B, the same
     - 36
     - 2
   * - SRAM A: 72 data, 17 address, clock, chip enable, write enable, output enable
     - 93
     - 0, 1
   * - SRAM B, the same
     - 93
     - 4, 3, 2
   * - RGMII (12), MDC, MDIO, PHY reset
     - 15
     - 6
   * - Oscillator, board reset, four LEDs
     - 6
     - 6
   * - Total
     - 279
     - of 365

.. list-table:: Pins used per bank, LVDS complements included
   :header-rows: 1
   :widths: 14 14 14 58

   * - Bank
     - Used
     - Pins
     - Contents
   * - 0
     - 54
     - 56
     - SRAM A: data bits 35:0, address bits 13:0, clock and controls
   * - 1
     - 39
     - 48
     - SRAM A: data bits 71:36, address bits 16:14
   * - 2
     - 41
     - 48
     - Port B (36) and five pins of SRAM B
   * - 3
     - 64
     - 64
     - SRAM B: address bits 16:1, data bits 47:0
   * - 4
     - 24
     - 24
     - SRAM B: data bits 71:48
   * - 6
     - 21
     - 64
     - RGMII, MDIO, PHY reset, oscillator, board reset, LEDs
   * - 7
     - 36
     - 48
     - Port A
   * - 8
     - 0
     - 13
     - Configuration only

Both images use this plan and the same constraint file, and every pin is in use in both.
The emulator drives and receives each port on the same pins as the inline image, so one
board serves both. The pin of every port is listed in the interface description.

All used banks run at 2.5 V. True LVDS outputs exist only on the A/B pairs of banks 2, 3, 6
and 7, and X2 gearing only on the left and right sides. The ports therefore sit in bank 7
(left) and bank 2 (right). The pin counts per bank are those of the package database.

The board places SRAM B at the bottom, and banks 4 and 3 hold 24 + 64 = 88 pins against the
93 that SRAM B needs. The board placement is kept and SRAM B takes its remaining five pins
from the lower end of bank 2. Port B uses 36 of the 48 pins of bank 2, which leaves 12, and
seven stay free after SRAM B.

Floorplan
---------

``constraints/floorplan.py`` is read by nextpnr before placement (``--pre-place``). It fixes
the three PLLs to their sites, leaves every I/O cell, edge-clock cell and delay cell to the
site its pin gives it, and confines each shell unit to a rectangle of logic tiles next to
its pins. A logic tile holds 8 LUTs and 8 flip-flops. Both images read the same file, so
the second image cannot move the shell that the first one fixed. The only rule for the
central logic is that it stays out of the two port strips (see below).

.. list-table:: Shell regions (tile columns x, rows y, corners included)
   :header-rows: 1
   :widths: 14 18 34 12 22

   * - Region
     - Tiles
     - Contents
     - LUT sites
     - Cells at 561ebc1, inline
   * - ``port_a``
     - x 1-20, y 1-54
     - Port A lane receivers and transmitters, link control
     - 7,448
     - 7,990
   * - ``framer_a``
     - x 21-40, y 9-50
     - Receive and transmit framers of port A
     - 6,080
     - 6,291
   * - ``port_b``
     - x 106-125, y 1-54
     - Port B, as port A
     - 7,448
     - 8,010
   * - ``framer_b``
     - x 86-105, y 9-50
     - Framers of port B, as for port A
     - 6,080
     - 6,276
   * - ``sram_a``
     - x 41-85, y 1-8
     - SRAM A controller under the top edge
     - 2,520
     - 329
   * - ``sram_b``
     - x 70-105, y 87-94
     - SRAM B controller over the bottom edge
     - 2,016
     - 329
   * - ``host``
     - x 1-20, y 56-94
     - RGMII MACs, host engine and host registers next to bank 6
     - 5,320
     - 3,806

The cell counts are LUT and flip-flop cells together, as the floorplan script reports
them. The regions, their members and the PLL sites are the same in the emulator image. The
shell regions hold 36,912 of the 83,640 LUT sites, and the central logic (both rule engines,
both replay checkers, both event captures, the emulator's partner engines and the register
stages of the central windows) is placed on the other 46,728, together with the global and
shell status registers, the other register stages, the reset copies and the two beat slices
in front of the transmit framers, which belong to no region. No central unit has a
rectangle of its own, because a rectangle per unit would leave no slack for the legaliser,
and the runs with placed central regions (``runs/pnr_inline_floorplan.md``) were no faster.

The central logic needs most of the sites between the shell regions, so the placer spreads
part of it into the shell regions. The port strips must take none of it. The eight
flip-flops of a tile share one clock and one reset, and each strip has 91 clock and reset
pairs, so a central cell placed in a port strip can leave a strip cell without a legal
site, and nextpnr's legaliser then does not finish. It also lengthens the lanes' own paths.
The floorplan therefore confines every logic cell that the shell leaves free to a region of
all logic sites outside the two port strips. The central cells can use the framer strips,
the SRAM bands and the host region, whose own cells keep their regions. Closing the framer
strips as well left the legaliser stalled.

The port strips run from row 1 to row 54, the whole height above the host region, and fill
61 % of their LUTs (4,562 LUT cells in port A's strip). The clock and reset pairs, not the
LUTs, set this size. With the strips at rows 9 to 50, the legaliser did not finish on three
of the emulator's four seeds at 14969cb, and it finished on all three of those seeds with
the taller strips (``runs/pnr_floorplan_tall.md``).

The inline image's central block RAMs are confined to columns 21 to 105. With 130 of the 208
block RAMs in use, the placer otherwise put rule-engine tables at the ends of the block RAM
rows, under the host region or beside a port strip, and their write and lookup paths
crossed the die. The emulator's block RAMs are left free, because held to these columns
they drew central logic into the bottom of the framer strips, where the transmit framer's
core-side CRC paths then missed core_clk (``runs/pnr_release.md``).

The packer keeps some cells together whatever their names: a carry chain, the LUTs and
write cell of one distributed RAM, and a LUT with the flip-flop on its output. A carry
chain made in packing has no hierarchical name, so it takes the region of most of its
neighbours, and a LUT takes the region of the flip-flop it feeds. The crossing queues of
the SRAM controllers stay free, so each can sit between its controller in the band and the
replay checker.

Clock plan
==========

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 12 20 38 30

   * - Domain
     - Frequency
     - Source
     - Contents
   * - rx_a, rx_b
     - 125 MHz (ECLK 250 MHz)
     - Forwarded clock of the port on a PCLK pin, ECLKSYNCB, CLKDIVF divide by 2
     - Lane capture, alignment, decode, elastic buffer write
   * - tx_a
     - 125 MHz (ECLK 250 MHz)
     - PLL on the left side from the 125 MHz oscillator (VCO 500 MHz), ECLKSYNCB, CLKDIVF
     - Lane transmit, forwarded clock of port A
   * - tx_b
     - 125 MHz (ECLK 250 MHz)
     - PLL on the right side, the same way
     - Lane transmit, forwarded clock of port B
   * - core
     - 80 MHz
     - Third PLL (VCO 800 MHz, divide by 10)
     - Framers, central region, event capture, register bus
   * - mem
     - 100 MHz
     - Third PLL (divide by 8), with a copy lagging by 7.5 ns (270 degrees) for the SRAM
       clock pins
     - SRAM controllers and their I/O registers, read data captured on mem itself
   * - eth_rx
     - 125 MHz
     - PHY receive clock on a PCLK pin
     - RGMII receive
   * - eth_tx
     - 125 MHz
     - Port A transmit PLL (divide by 4), with a copy lagging by 90 degrees for the clock pin
     - RGMII transmit
   * - osc
     - 125 MHz
     - Oscillator pin
     - Input register of the board reset pin only

Both images have exactly these clocks, primitives and sites. The emulator uses every
domain as the inline image does, and only the units in the core domain differ.

The core and memory clocks share one VCO at 800 MHz. The Ethernet transmit clock cannot
join them, because 80, 100 and 125 MHz have no common multiple within the VCO range (400
to 800 MHz). It comes from the port A transmit PLL, whose VCO runs at 500 MHz.

The oscillator enters on the PLL input pin of the lower-left PLL (bank 6), which drives the
core and memory clocks. The dedicated input pins of the two upper PLLs carry transmit lanes,
so those PLLs take the oscillator through fabric routing. The PLLs are placed at fixed sites
in both images: port A transmit upper left, port B transmit upper right, core lower left.

Each port's transmit edge clock is started by a sequence in the core domain. ECLKSYNCB
stays stopped and CLKDIVF in reset until the port's PLL lock has passed a two-flop
synchronizer into the core domain. After 20 core cycles the divider is released, after 20
more the edge clock starts, and after 20 more (0.75 µs in all) the transmit domain may
leave reset. The sequence runs again after a board reset, a loss of lock and a soft reset of
that transmit domain, and the transmit clock is stopped until it has run. ``STATUS`` bits
11 and 12 show that it has finished.

The SRAM clock pin is driven from the shifted memory clock through an ODDRX1F. Address,
control and write data leave on mem, and read data is captured on mem in the I/O register,
so the shifted clock carries no data and adds no crossing. The shift follows from the SRAM
budget under External interface timing, which allows 6.7 to 8.5 ns.

The receive domains drift up to 200 ppm from the transmit domains. Nothing relies on a
frequency ratio between two clocks. Every crossing is one of the following: an asynchronous
FIFO with Gray-coded pointers, a toggle synchronizer for a pulse, or a two-flop synchronizer
for a quasi-static level.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 34 18 48

   * - Crossing
     - Domains
     - Kind
   * - Elastic buffer, per lane
     - rx to core
     - Asynchronous FIFO, 1,024 x 10
   * - Lane aligned flags, code error counts, overflow
     - rx to core
     - Two-flop synchronizers on the flags and on Gray-coded four-bit error counts, toggle
       synchronizer for the overflow
   * - Clock monitor, per port
     - rx to core
     - Two-flop synchronizer on the top bit of a free-running divide-by-16 counter
   * - Receive hold and flush, edge clock stop, divider reset
     - core to rx
     - Reset synchronizer for the hold, asynchronous control inputs of ECLKSYNCB and CLKDIVF
   * - Transmit FIFO, per port
     - core to tx
     - Asynchronous FIFO, 128 x 72
   * - Transmitter settings (drain request, skip interval, SKP levels)
     - core to tx
     - Two-flop synchronizers on quasi-static values
   * - Transmitter hold and reset
     - tx to core
     - Two-flop synchronizers on both for the rule engines' view of the transmitter, OR-ed
       with the core's own request of the reset, reset synchronizer for the framer's event
       logic
   * - Transmit PLL lock
     - PLL to core
     - Two-flop synchronizer, for the clock start-up sequence
   * - Underrun and one-SKP events
     - tx to core
     - Toggle synchronizers, with their fields held stable in tx until the next event
   * - ACK tap, per port
     - tx to core
     - Asynchronous FIFO, 16 x 14
   * - SRAM commands and read data
     - core to mem, mem to core
     - Asynchronous FIFOs, 16 x 90 and 16 x 72
   * - SRAM controller in reset
     - mem to core
     - Two-flop synchronizer
   * - Host receive and transmit frames
     - eth_rx to core, core to eth_tx
     - Asynchronous FIFOs, 512 x 34 and 512 x 36
   * - Card MAC address
     - core to eth_rx
     - Two-flop synchronizer on a quasi-static value
   * - Every reset
     - board, PLL lock and soft reset bits to each domain
     - Asynchronous assertion, two-flop synchronous release
   * - Other side's reset and its echo at each crossing FIFO
     - each side of the FIFO to the other
     - Reset synchronizer, then two flip-flops into the logic at the port
   * - PLL lock bits of ``STATUS``
     - PLL to core
     - Two-flop synchronizer

nextpnr reports a path between two clocks as a delay and does not fail it. A project check
(``scripts/check_crossings.py``) lists every crossing and bounds its routed delay from the
nextpnr report. On the whole inline image at commit 68d2fb6 it finds 1,181 crossing paths
in 42 groups on each of four seeds. Every one is a two-flop synchronizer, a FIFO store read
in its own instance, an asynchronous reset assertion or a field listed in
``constraints/held_crossings.txt`` as held stable, and every one is within its bound. At
720b0cb it finds 1,182 paths in the inline image (``runs/pnr_inline_release.md``) and 1,180
in the emulator (``runs/pnr_emulator.md``), and at the release RTL of 14969cb 1,222 and
1,220 (``runs/pnr_release.md``), all in the same 42 groups and all within their bounds on
every routed seed. The PLL lock outputs are not among them, because the check starts its
paths at flip-flops, block RAMs and I/O cells. They reach ``STATUS`` through a two-flop
synchronizer.

The crossing check accepts every path into an asynchronous reset pin, so it cannot see a
reset synchronizer's output used as data. That output asserts between clock edges, and
logic that takes it without being reset by it can split: some of its flip-flops take the
new value at an edge and others the old. A second check (``scripts/check_reset_uses.py``)
therefore starts at every flip-flop with an asynchronous set or reset and follows its
output through LUTs and carry chains to every flip-flop, RAM, I/O register and output that
it reaches. A use is accepted when it is one of these:

* the asynchronous set or reset of another flip-flop, or the data input of the next stage
  of a synchronizer on the same clock, whose output is then followed in turn,
* the data input, reached without logic, of the first of two flip-flops in a row on
  another clock (a two-flop synchronizer),
* the reset of an I/O register on the synchronizer's own clock,
* any input of a flip-flop on the synchronizer's own clock that the asserted reset drives
  to a constant, directly or through flip-flops that it has already driven to constants
  (the reset copies and every register that the reset clears or sets), unless the
  flip-flop has a reset pin of its own that the asserted reset leaves low.

Every other use fails the check unless ``constraints/reset_uses.txt`` accepts it with its
reason, and the list accepts only uses on the synchronizer's own clock. It accepts the
frame registers of both Ethernet MACs and the prefetch and column registers of each
transmit framer, which their own domain's reset holds instead of clearing and which are
read only behind state that the reset clears, and the transmitter's column take, a single
flip-flop that the framer and lanes ignore in the first cycle of a reset. The check runs in
CI on both synthesized netlists, and ``make pnr`` runs it again on the netlist it places,
where its result is part of each seed's sign-off. On the synthesized netlists of commit
b0ab95f it finds 802 uses as resets and 980 accepted uses in each image and fails none
(``runs/reset_uses.md``). It does not read a routed netlist, whose packed cells it does not
follow: on the routed seeds of 8581a3b it reported about 1,000 false uses at I/O register
and packed LUT pins.

A flip-flop that the asserted reset drives to a constant counts as reset even where it
belongs to logic that the reset does not clear, for example a flag that is set only when
the reset is low. The check therefore finds a use as data only where at least one
flip-flop behind it holds or loads a value that depends on the rest of the logic.

External interface timing
=========================

Every external input and output of the card is registered in its I/O cell, so the FPGA's
part of each interface is set by the cell and its clock and is the same in every build.
The budgets below take the cell's figures from the vendor's published documents where
they give them and mark every other figure as assumed. An assumed figure must be
replaced by the data sheet of the part or by the board's layout report before you rely on
the margin.

.. list-table:: Sources of the figures
   :header-rows: 1
   :widths: 20 80

   * - Source
     - Meaning
   * - Data sheet
     - ECP5 and ECP5-5G Family Data Sheet, External Switching Characteristics, as quoted by
       the ECP5 and ECP5-5G High-Speed I/O Interface technical note in its timing analysis
       of generic DDR interfaces (receive centred and transmit aligned interfaces). The note
       quotes them at the interface's maximum rate of 800 Mb/s. The data sheet itself was
       not at hand, so its current edition must confirm them.
   * - RGMII 2.0
     - Reduced Gigabit Media Independent Interface (RGMII), version 2.0, section Timing
       Specifics
   * - RTL
     - A setting in the RTL, with the primitive parameter that makes it
   * - Assumed
     - A typical figure for the kind of part or board, not yet checked against a real one
   * - Derived
     - Arithmetic on the rows above it

.. list-table:: I/O cell figures
   :header-rows: 1
   :widths: 32 28 22 18

   * - Cell and mode
     - Used by
     - Figure
     - Source
   * - IDDRX2F on an edge clock from a PCLK pin, data through DELAYG ``ECLK_CENTERED``
     - Link receive lanes
     - Setup 0.32 ns, hold 0.32 ns at the pins
     - Data sheet
   * - ODDRX2F data and forwarded clock on one edge clock, clock aligned
     - Link transmit lanes and clock
     - Data within 0.16 ns before or after the clock edge at the pins
     - Data sheet
   * - IDDRX1F on a primary clock from a PCLK pin, data through DELAYG ``SCLK_CENTERED``
     - RGMII receive
     - Setup 0.52 ns, hold 0.52 ns at the pins
     - Assumed
   * - ODDRX1F
     - RGMII transmit, SRAM clock
     - Skew between pins 0.2 ns
     - Assumed
   * - Output register, LVCMOS25, fast edge
     - SRAM address, controls and data
     - Clock to pad 2.5 to 4.5 ns
     - Assumed
   * - Input register, LVCMOS25
     - SRAM read data
     - Setup 1.0 ns, hold 1.0 ns at the pad
     - Assumed

The receive DELAYG cells have fixed settings. nextpnr writes a factory mode as a fixed
number of taps from its own table. The forwarded transmit clock passes a DELAYF instead,
which starts at its parameter value and which the card steps to the value of a register
(see Trimming a card below). The tap size is an assumed 25 ps for both cells, because no
published figure for it was found. The line has 128 taps (0 to 127), the width of its
setting in the device database.

.. list-table:: Input and output delay settings
   :header-rows: 1
   :widths: 34 28 12 26

   * - Cell
     - Setting in the RTL
     - Taps
     - At 25 ps a tap (assumed)
   * - Link receive lanes (``lane_rx``)
     - ``ECLK_CENTERED``
     - 11
     - 0.28 ns
   * - Forwarded transmit clock (``port_tx``), DELAYF on the output path
     - ``USER_DEFINED``, ``CLOCK_DELAY`` = 40 at reset, then the ``CLOCK_DELAY`` register
     - 40 at reset
     - 1.00 ns at reset
   * - RGMII receive pins (``rgmii_rx``)
     - ``SCLK_CENTERED``
     - 39
     - 0.98 ns

The tap counts are those in the configuration that nextpnr-ecp5 0.11.1 wrote for the probe
design ``tests/cases/lpf_probe_io_timing.v`` at commit 1a583eb (see Constraints below). The
probe has a DELAYG on its clock, and the DELAYF that replaced it takes the same parameter.

Link receiver
-------------

Each lane passes a DELAYG in the device's centred edge clock mode and an IDDRX2F on the
port's edge clock. The edge clock comes from the forwarded clock on the port's PCLK pin
through ECLKSYNCB, and CLKDIVF divides it by two for the IDDRX2F's system clock. Both edges
of the 250 MHz clock sample, and each sits in the middle of a 2.0 ns bit at the
transmitter's pins, so 1.0 ns is available on each side of it. This is the device's
generic X2 receive interface with a centred clock, whose window the data sheet gives at the
pins. The window already contains the insertion delay of the PCLK pin, ECLKSYNCB and the
edge clock tree, which the factory delay on the data path balances, so neither appears as
a row of its own. The table allows one tap for a difference between nextpnr's 11 taps and
the vendor's factory value.

A skew of whole bit times between a lane and the clock does no harm, because each lane
aligns on its own COM and the receive framer removes up to 32 symbol times between lanes.
The lane-to-clock rows are the distance of each lane's skew from the nearest whole bit
time, and the device's board, the connectors, the cable and the card must hold every lane
within them. Jitter that the clock and the data share, such as that of the transmitter's
PLL, cancels at the capture, because the clock travels with the data. Only the part that
differs between a lane and the clock counts.

.. list-table:: Link receiver, 500 Mb/s, at the card's pins
   :header-rows: 1
   :widths: 58 12 12 18

   * - Quantity
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Half bit on each side of the clock edge
     - 1.000
     - 1.000
     - Derived
   * - Device transmitter, data to forwarded clock at its pins
     - -0.200
     - -0.200
     - Assumed
   * - Device board and connector, lane to clock
     - -0.100
     - -0.100
     - Assumed
   * - Cable, lane to clock
     - -0.100
     - -0.100
     - Assumed
   * - Card connector and traces, lane to clock
     - -0.050
     - -0.050
     - Assumed
   * - Jitter and intersymbol interference not common to lane and clock, peak
     - -0.100
     - -0.100
     - Assumed
   * - Duty-cycle error of the forwarded clock, which moves the falling edge
     - -0.050
     - -0.050
     - Assumed
   * - Clock insertion from the PCLK pin through ECLKSYNCB to the IDDRX2F
     - 0
     - 0
     - Data sheet, inside the window
   * - Factory data delay against nextpnr's 11 taps, one tap
     - -0.025
     - -0.025
     - Assumed
   * - FPGA setup and hold, IDDRX2F with a centred edge clock
     - -0.320
     - -0.320
     - Data sheet
   * - Margin
     - 0.055
     - 0.055
     - Derived

The margin is small, and most of the eye goes to assumed figures of the device, its board
and the cable. Those three rows may add up to at most 0.455 ns on each side. Confirm them
before you rely on 500 Mb/s over a long cable.

The IDDRX2F hands its four bits to the system clock inside the cell. The two clocks stay in
phase because link control stops the edge clock, resets the divider and starts the edge
clock again after every clock return (see Clock loss and recovery), and nextpnr does not
time this transfer.

Link transmitter
----------------

Every lane and the forwarded clock leave through ODDRX2F cells on the port's transmit edge
clock, so at the cells the clock's edges coincide with the data transitions. The clock lane
sends a fixed 1010 pattern and then passes a DELAYF on its output path, which nextpnr puts
in the clock pin's I/O cell. The data lanes pass no delay. Before the delay the interface is
the device's generic X2 transmit interface with an aligned clock.

The DELAYF starts at its parameter value ``CLOCK_DELAY`` = 40, which ``lle_top`` also uses
as the reset value of the port's ``CLOCK_DELAY`` register. At the assumed tap, 40 taps are
1.0 ns, half a bit or 90 degrees of the 250 MHz clock, so the clock's edges sit in the middle
of the data bits at the pins. The budget below is derived for this reset value.

The delay line is not compensated for process, voltage and temperature, so the table takes
a spread of 20% either way on the 40 taps, and an insertion delay of 0 to 0.1 ns for the
output delay cell, which only the clock lane passes. The device's receiver is assumed to
need 0.25 ns of setup and of hold at its pins.

.. list-table:: Link transmitter, 500 Mb/s, at the device's pins, reset value
   :header-rows: 1
   :widths: 58 12 12 18

   * - Quantity
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Clock edge after the data transition, 40 taps of 25 ps, and before the next one
     - 1.000
     - 1.000
     - RTL, tap assumed
   * - Data around the clock at the ODDRX2F pins, aligned clock
     - -0.160
     - -0.160
     - Data sheet
   * - Spread of the 40-tap delay, 20% either way
     - -0.200
     - -0.200
     - Assumed
   * - Insertion delay of the output delay cell, clock lane only
     - 0
     - -0.100
     - Assumed
   * - Card traces and connector, lane to clock
     - -0.050
     - -0.050
     - Assumed
   * - Cable, lane to clock
     - -0.100
     - -0.100
     - Assumed
   * - Device board and connector, lane to clock
     - -0.100
     - -0.100
     - Assumed
   * - Jitter and intersymbol interference not common to lane and clock, peak
     - -0.100
     - -0.100
     - Assumed
   * - Device receiver setup and hold at its pins
     - -0.250
     - -0.250
     - Assumed
   * - Margin
     - 0.040
     - -0.060
     - Derived

At the reset value the hold side fails by 0.06 ns. The clock lane's whole delay must lie
between 0.76 and 1.24 ns at every corner, and the assumed delay line covers 0.80 to 1.30 ns
at 40 taps.

With N taps of size t and the assumed spread s = 20%, the setup margin is
(1 - s) N t - 0.76 ns and the hold margin is 1.14 ns - (1 + s) N t. Each tap therefore adds
20 ps to the setup margin and takes 30 ps from the hold margin at the assumed corners.
An untrimmed setting cannot close the budget:

.. list-table:: Margin against the setting, assumed tap and spread
   :header-rows: 1
   :widths: 20 20 20 40

   * - Taps
     - Setup (ns)
     - Hold (ns)
     - Source
   * - 36
     - -0.040
     - 0.060
     - Derived
   * - 38
     - 0.000
     - 0.000
     - Derived
   * - 40 (reset)
     - 0.040
     - -0.060
     - Derived

Trimming removes most of the spread. You measure the clock against the data at the card's
connector, on the card itself, and set the register so that the clock edge is centred in
the bit there. The measurement then contains the process part of the tap spread, the
insertion delay and the card's traces, so those three rows drop out. What remains is the
drift d of the measured offset over voltage and temperature, the error m of the
measurement, and half a tap of rounding:

.. list-table:: Link transmitter, 500 Mb/s, at the device's pins, trimmed card
   :header-rows: 1
   :widths: 58 12 12 18

   * - Quantity
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Clock edge centred in the bit at the card's connector
     - 1.000
     - 1.000
     - Measured
   * - Data around the clock at the ODDRX2F pins, aligned clock
     - -0.160
     - -0.160
     - Data sheet
   * - Drift of the trimmed offset over voltage and temperature
     - -d
     - -d
     - Measured
   * - Measurement error
     - -m
     - -m
     - Measured
   * - Rounding to a whole tap, half a tap
     - -0.013
     - -0.013
     - Tap assumed
   * - Cable, device board and connector, jitter, device receiver (rows above)
     - -0.550
     - -0.550
     - Assumed
   * - Margin
     - 0.277 - d - m
     - 0.277 - d - m
     - Derived

The budget closes when d + m stays below 0.277 ns. If the whole assumed spread of 0.2 ns
turned out to be drift, 0.077 ns would still be left for the measurement. The drift and
the measurement error have not been measured, because no card was at hand. If d + m
exceeds 0.277 ns, the 90-degree offset must come from a PLL output 90 degrees behind the
transmit clock, on an edge clock of its own. Each port bank has two ECLKSYNCB and the
port's receive and transmit clocks take both, so a third edge clock would have to come over
the side's edge clock bridge. That change is one of architecture and is not made here.

Loading the delay
~~~~~~~~~~~~~~~~~

Each port has a ``CLOCK_DELAY`` register in its port window (the interface description
gives its offset and read-back). ``port_tx`` synchronizes it into the transmit domain and
takes a new value once two samples agree. The delay moves only while the clock lane is
static, which is while the transmitter is held (see Drain and hold) or in reset, and only
after the lane has been static for eight transmit cycles, because the ODDRX2F still sends
its last pattern for a few cycles after the pattern is cleared. It then moves one tap every
four transmit cycles (32 ns). DIRECTION is set one cycle before each MOVE pulse and held
until the cycle after it. The clock pattern stays cleared during each pulse and in the
cycle after it, so a hold that ends during a step starts the clock up to two transmit
cycles after the lanes instead of moving a live edge. A walk that the end of a hold
interrupts stops at the tap it reached and continues at the next hold or reset.

A line that has reached tap 0 or tap 127 raises CFLAG and is assumed to ignore a move back
until it is reloaded. To leave an end, and at every transmit reset, the controller pulses
LOADN, which reloads the line with the parameter value of 40, and steps from there. The
reload after a reset also waits for the eight static cycles, because the ODDRX2F stops the
clock in the same cycle as the reset arrives.

A transmit reset does not end before the line has reached the register's value. The start
sequence waits at its last step (edge clock running, domain still in reset) until the
transmit domain reports the delay settled. With the register at 40 nothing moves and the
reset ends as before. Otherwise the reload and one 32 ns step for every tap between 40 and
the register's value N run from the start of that 250 ns step, so the reset is longer by at
most 2.9 µs (N = 127).

The steps assume that the line moves at the falling edge of MOVE in the direction that
DIRECTION gives at that edge. The controller counts its steps and does not read the line's
setting, so a different behaviour of the silicon would show only as a wrong delay at the
connector, which the trimming measurement below finds.

The simulation model ``sim/ecp5/DELAYF.v`` follows these rules with the assumed 25 ps tap.
It also counts every reload or move made within two transmit cycles (16 ns) of an edge of
the clock pattern, which is an assumed settling margin. The unit test
``tests/unit/shell/tb_clock_delay.sv`` drives ``port_tx`` with the models of the ECP5
primitives and checks the delay at the pad, the line's setting and the read-back:

.. list-table:: Clock delay unit test at commit a93abf2
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Reset value
     - 40 taps, pad 1,000 ps behind the ODDRX2F
   * - Write of 36 while the link runs
     - No MOVE pulse in 3 µs, still 40 taps
   * - Hold, then release
     - Read-back 36 after 237.5 ns of hold, pad 900 ps behind
   * - Write of 45 while held
     - Read-back 45 after 362.5 ns, pad 1,125 ps behind
   * - Write of 5 while held, hold ended after 500 ns
     - Walk paused at 30 taps while running, finished at the next hold, pad 125 ps behind
   * - Write of 70 during a transmit reset
     - Reset ended with the line at 70 taps, 1.64 µs after the reset request fell
   * - Walks to 127, 100, 0 and 40
     - CFLAG read back at both ends, each end left through a reload
   * - Every step
     - No reload or move within 16 ns of an edge (closest 26 ns), every pad half period
       2.000 ns

The test runs under Verilator and Icarus with the same results. Eight planted faults in
copies of ``port_tx`` (a load value that differs from the count, moves while running, no
static wait, reset released before the delay settles, reversed direction, no reload at an
end, the target read back as the applied value, CFLAG not read back) each fail the check
named for them in ``tests/unit/shell/run.sh``.

The DELAYF and its controller add 99 logic cells and 82 flip-flops to ``port_tx`` out of
context (1,193 and 672 against 1,094 and 590 at 6ec8554, ``tests/unit/shell/ooc.sh port_tx
1``), which still meets 167 MHz on tx_clk (225.8 MHz) and 107 MHz on ctl_clk (279.3 MHz).
The check of clock crossings on that routed block finds the applied value and the settled
flag as eight synchronizer paths into ctl_clk. The register's own path into tx_clk starts
at a port of the block there, and exists only in the full image. Both images synthesize and pack at 46c45c4 and at f822665, and
nextpnr places each DELAYF in the IOLOGIC of its clock pin. The inline image was placed and
routed on seed 1 at 46c45c4, seeds 2 to 4 at b619630 and seeds 1 and 3 at f822665, and no
seed met every clock
(``runs/pnr_inline_clock_delay.md``). Hold and the crossing check pass on every seed.

Trimming a card
~~~~~~~~~~~~~~~

You trim each port of a card once, at room temperature, and then confirm the setting at the
card's voltage and temperature limits.

1. Connect the port to a device or a load that terminates every pair, and bring the link
   up so that the lanes carry traffic or idle.
2. At the card's connector, measure with a differential probe the time from the crossing
   of each data lane to the next crossing of the forwarded clock, for rising and for
   falling clock edges. Take the mean over the eight lanes and both edges as the offset.
   The offset of a centred clock is 1.000 ns.
3. Measure the tap on this card: set ``CLOCK_DELAY`` to 56 as in step 5, measure the
   offset again, and take the change divided by 16 taps.
4. Compute N = 40 + (1.000 ns - offset at 40) / tap, rounded to the nearest whole tap.
5. Write N to ``CLOCK_DELAY`` of the port (offset 0x110 in window 0x1 or 0x2). The value
   is applied only while the port's transmitter is static, so then set the port's bit of
   ``SOFT_RESET`` (bit 2 for port A, bit 3 for port B). In the inline image a loss of the
   other port's receive clock holds this transmitter and applies the value as well. Read
   ``CLOCK_DELAY_STATE`` at offset 0x114 until bit 8 (pending) is clear and bits 6:0
   show N.
6. Measure the offset again. It must be within half a tap of 1.000 ns. If it is not, the
   line did not step as assumed, and the setting must be found by trial from step 5.
7. Repeat the measurement at the voltage and temperature limits. Half the range of the
   offsets is the drift d of the trimmed budget above. Record N, the tap and d for the
   card.

The register resets to 40 at a board reset and at a core reset, so the host must write N
after every power-up or core reset, and then reset or hold the transmitter once. A reset
of the transmit domain alone keeps the register and steps the line back to N before the
domain leaves reset.

SRAM interfaces
---------------

Each SRAM is a 128K x 72 pipelined synchronous part at 100 MHz (T = 10 ns). Its clock pin
(``sa_clk``, ``sb_clk``) is driven through an ODDRX1F from a copy of the memory clock that
the core PLL delays by 270 degrees (CLKOS2 with a coarse phase of 13 against 7 for mem, six
VCO periods of 1.25 ns, 7.5 ns). This delay is called phi below. Address, controls and write
data leave from output registers in their I/O cells on mem. Read data is captured on mem
itself, in the input registers of the data pins, on the third memory clock edge after the
address left (``CAPTURE`` = 3 in ``sram_ctrl``). There is no separate capture clock, and the
shifted copy carries no data.

.. list-table:: SRAM figures
   :header-rows: 1
   :widths: 62 20 18

   * - Quantity
     - Figure
     - Source
   * - SRAM clock pin behind mem, phi
     - 7.5 ns
     - RTL
   * - Clock tree mismatch between mem and its shifted copy at the I/O cells
     - 0.2 ns either way
     - Assumed
   * - PLL phase error between the two outputs
     - 0.1 ns either way
     - Assumed
   * - FPGA output register clock to pad, fast edge, for every output and the SRAM clock
     - 2.5 to 4.5 ns
     - Assumed
   * - Skew between the SRAM's output pins across their banks
     - 0.5 ns
     - Assumed
   * - FPGA input register setup and hold at the pad
     - 1.0 ns, 1.0 ns
     - Assumed
   * - Board flight time each way, matched within 0.2 ns
     - 0.3 to 0.5 ns
     - Assumed
   * - SRAM clock to data out, data hold after the clock
     - 3.8 ns, 1.5 ns
     - Assumed
   * - SRAM setup and hold of address, controls and write data
     - 1.5 ns, 0.5 ns
     - Assumed
   * - SRAM clock to low and high impedance
     - 1.5 to 3.8 ns
     - Assumed

The clock tree and PLL rows make phi 7.2 to 7.8 ns at the pins. On writes the SRAM clock and
the address leave through the same kind of output register, so their clock-to-pad times
cancel except for the skew (0.5 ns) and the board match (0.2 ns). On reads the SRAM clock's
own clock-to-pad time and both flight times count in full. Times are taken from the memory
clock edge that launches the address.

.. list-table:: SRAM margins
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Arithmetic (ns)
     - Margin
   * - Write setup at the SRAM
     - 7.2 - 0.5 - 0.2 - 1.5
     - 5.0 ns
   * - Write hold at the SRAM
     - 10 - 7.8 - 0.5 - 0.2 - 0.5
     - 1.0 ns
   * - Read setup at the FPGA, data valid from 10 + 7.8 + 4.5 + 0.5 + 3.8 + 0.5 = 27.1
     - 30 - 1.0 - 27.1
     - 1.9 ns
   * - Read hold at the FPGA, data valid until 20 + 7.2 + 2.5 + 0.3 + 1.5 + 0.3 = 31.8
     - 31.8 - 30 - 1.0
     - 0.8 ns
   * - Bus turnaround, write launched on the fourth edge after a read
     - 40 + 2.5 + 0.3 - (20 + 7.8 + 4.5 + 0.5 + 3.8)
     - 6.2 ns

The same arithmetic bounds phi to 6.7 to 8.5 ns, by read hold and write hold. In steps of a
VCO period only 7.5 ns fits. The SRAM lets go of the bus 36.6 ns after a read launch at
the latest, so a write launched on the third edge would overlap it by 3.8 ns, and the
controller leaves three idle cycles (``TURNAROUND`` = 3). A read may follow a write at
once, because the FPGA releases the bus 16.5 ns before the SRAM can drive it.

RGMII host port
---------------

The host port runs at 1000 Mb/s only. On receive the PHY must add its clock delay (RGMII-ID
receive on), so ``eth_rxc`` arrives centred in the data, and the FPGA adds none to the
clock. It captures each pin with an IDDRX1F on ``eth_rxc``, which enters on the PCLK pin of
bank 6 and reaches the cells on a primary clock, behind a DELAYG in the device's centred
system clock mode. That delay balances the primary clock's insertion delay, so the window
is referred to the pins.

.. list-table:: RGMII receive, at the card's pins
   :header-rows: 1
   :widths: 58 12 12 18

   * - Quantity
     - Setup (ns)
     - Hold (ns)
     - Source
   * - PHY data valid around RXC at its pins, integrated delay (TsetupT, TholdT)
     - 1.200
     - 1.200
     - RGMII 2.0
   * - Board skew from RXC to RXD and RX_CTL, length matched
     - -0.100
     - -0.100
     - Assumed
   * - FPGA setup and hold, IDDRX1F with a centred primary clock
     - -0.520
     - -0.520
     - Assumed
   * - Margin
     - 0.580
     - 0.580
     - Derived

On transmit the PHY must not add its clock delay (RGMII-ID transmit off), because the card
delays the clock itself. The data leave through ODDRX1F cells on ``eth_tx_clk`` (port A
transmit PLL, CLKOS, 125 MHz at zero phase), and ``eth_txc`` leaves through an ODDRX1F that
sends 1 then 0 on ``eth_tx_clk90`` (CLKOS2, one VCO period of 2 ns later, 90 degrees). The
clock therefore rises 2 ns into the 4 ns half-cycle that it marks, and falls 2 ns into the
next. RGMII 2.0 asks 1.2 ns at the MAC's pins and 1.0 ns at the PHY's (TsetupR, TholdR).

.. list-table:: RGMII transmit
   :header-rows: 1
   :widths: 58 12 12 18

   * - Quantity
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Clock offset from the data at the I/O cells
     - 2.000
     - 2.000
     - RTL
   * - ODDRX1F output skew between pins
     - -0.200
     - -0.200
     - Assumed
   * - Clock tree mismatch between the two transmit clocks
     - -0.200
     - -0.200
     - Assumed
   * - PLL phase error between CLKOS and CLKOS2
     - -0.100
     - -0.100
     - Assumed
   * - Duty-cycle error of the PLL outputs
     - -0.100
     - -0.100
     - Assumed
   * - At the card's pins, against 1.2 ns (TsetupT, TholdT)
     - 1.400
     - 1.400
     - Derived, 0.2 ns to spare
   * - Board skew from TXC to TXD and TX_CTL, length matched
     - -0.100
     - -0.100
     - Assumed
   * - At the PHY's pins, against 1.0 ns (TsetupR, TholdR)
     - 1.300
     - 1.300
     - Derived, 0.3 ns to spare

A PHY left with its transmit delay on moves the clock by about another 2 ns, onto the data
transitions, and one left with its receive delay off puts RXC on them. Both budgets then
fail, so the PHY's delay settings must be made (over MDIO or by its straps) before the
first frame.

Constraints
-----------

nextpnr-ecp5 0.11.1 applies these LPF statements: ``LOCATE COMP ... SITE``, ``IOBUF PORT``
with its I/O settings, and ``FREQUENCY PORT`` and ``FREQUENCY NET``. It accepts ``BLOCK
ASYNCPATHS`` and ``BLOCK RESETPATHS`` without effect and ignores other statements without
a word, ``INPUT_SETUP``, ``CLOCK_TO_OUT``, ``MAXDELAY``, ``USE PRIMARY`` and ``BANK``
among them. Each bank's voltage follows from the I/O types in it, and ``make pins``
checks that the plan's ``BANK`` lines and its I/O types agree on 2.5 V. The SDC reader
(``--sdc``) stops on ``set_input_delay``, ``set_output_delay`` and ``set_max_delay`` as
unsupported. nextpnr reports no path between a pad and an I/O register, and it does not
time the edge clock side of IDDRX2F and ODDRX2F. This was found with the probe design at
commit 1a583eb:

.. code-block:: sh

   yosys -p "synth_ecp5 -top lpf_probe_io_timing -json build/probe/probe.json" \
     tests/cases/lpf_probe_io_timing.v
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json build/probe/probe.json \
     --lpf tests/cases/lpf_probe_io_timing.lpf --placer static \
     --textcfg build/probe/probe.config

Its LPF asks for a 50 ns input setup at 100 MHz, a 0.01 ns maximum delay and a 0.1 ns
clock to output, and the run ends without a warning on any of them. The 250 MHz edge clock
appears in no timing report, only the 125 MHz divided clock does. The SDC commands were
tried on the same design, each in a file with one ``create_clock`` and the command itself.
The probe is not part of ``make test``.

nextpnr therefore cannot hold any budget in this section, and they stay paper budgets.
What keeps them true from build to build is that every external input and output sits in
its I/O cell, which the host unit test (``tests/unit/host/run.sh``) checks on the pin plan.
Its pin steps at commit 6c963c4 place and route a test top with every port and find all
532 of its I/O flip-flops in 242 I/O logic cells.

The pin plan (``scripts/pin_plan.py``) sets what nextpnr does apply: the pin, the I/O type,
the clock frequencies at the pins, and a fast edge (``SLEWRATE=FAST``) on the 186 SRAM pins
and the six RGMII transmit pins, because nextpnr otherwise leaves an output at the slow
default and the budgets take the fast edge's clock-to-pad time. ``make pins`` fails a
plan that leaves any of them slow. nextpnr cannot set the drive strength of a 2.5 V pin
(``DRIVE``). It warns and keeps the default, so the plan does not set it.

Reset plan
==========

Every domain has its own reset, asserted asynchronously and released through a two-flop
synchronizer in that domain. The core reset then feeds a kept register copy for each unit
group (each port shell, each SRAM controller's core side, the host port, the top-level
registers and each of the six central units), and the memory reset one copy for each SRAM
controller. All copies of a domain release in the same cycle, one cycle after the
synchronizer, so no single reset register spans the die. Each SRAM controller registers its
memory reset copy once more beside itself, and its issue logic and both FIFO sides in the
memory domain take that second copy, so the controller leaves reset two memory cycles after
the synchronizer. The transmit side of each framer, each lane, link control and the host
engine also keep a local copy one cycle behind their domain reset, to cut the fan-out of the
reset net. The FIFOs and synchronizers take the
original, and a FIFO's reset echo lasts longer than that one cycle, so the logic is out of
reset before its crossing becomes ready. Logic that must see a reset of another domain
without being cleared by it takes that reset as a level through a two-flop synchronizer,
because a reset synchronizer's output asserts between clock edges. The crossing FIFOs see
the other side's reset this way, the rule engines see a transmit reset this way (as the
transmitter being static), and so does the forwarded clock's delay stepping in
``port_tx``. The board reset (``rst_n``) is taken in its I/O register on the oscillator
clock and then resets every domain, and both links come up as after a core reset. A domain is also held in reset while the PLL that drives it is
unlocked, and for about one microsecond after you set its bit in the global ``SOFT_RESET``
register. Every domain except core has a soft reset bit. The bits of the transmit and mem
domains start their reset one core cycle after the bit is set, because the transmit framers
and the SRAM controllers take the bit itself and stop taking transfers first (see below). A
receive domain is also held in reset while its forwarded clock is lost or not yet
qualified, and a transmit domain until its edge clock start-up has run (see Clock plan).

The emulator image has the same domains, reset sources, synchronizers and copies. Its six
central copies go to the partner engine and rule engine of port A (one copy for both), the
same pair of port B, the two checkers and the two event captures, in place of the two rule
engines, two checkers and two event captures of the inline image.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 15 85

   * - Domain
     - Held in reset by
   * - core
     - Board reset, core PLL unlocked
   * - mem
     - Core reset, soft reset bit 4
   * - tx_a, tx_b
     - Board reset, that port's transmit PLL unlocked, soft reset bit 2 or 3, edge clock
       start-up not finished
   * - rx_a, rx_b
     - Board reset, link control (clock lost or being qualified), soft reset bit 0 or 1
   * - eth_rx
     - Board reset, soft reset bit 5
   * - eth_tx
     - Board reset, port A transmit PLL unlocked, soft reset bit 6

While the logic on either side of a crossing is in reset, the crossing FIFO shows empty and
not ready on both sides. Each side's reset is synchronized into the other side and echoed
back, and a side leaves reset only when the echo returns. The logic at the ports is not
reset with the other side, so each side takes the other side's reset and its own echo
through two flip-flops. A side shows empty and not ready at once for its own reset, and
from its second clock edge that sees the other side's reset. A transfer at the first two
edges still happens, and a word written then is cleared with the rest of the FIFO. The
other side clears its pointers at most two of its cycles after its copy of the reset ends,
and the echo reaches the logic four cycles of the reset side after that copy ends, so the
clear comes first wherever the other clock is less than twice as slow, which holds for
every FIFO of the card. After a reset ends, the other side is ready again four of its own
cycles later, and the side that was reset after two cycles of the other clock and four of
its own. A transfer offered in the first cycle after the reset ends waits for ready. While
the other side's clock is stopped, the crossing stays not ready, because the echo cannot
return. This keeps a stale pointer from surviving a reset taken while one clock was
stopped.

Where the core requests the reset of the far domain and writes into the crossing, the unit
in front of it stops first, so that no transfer is taken while the logic behind it is in
reset. A ``SOFT_RESET`` bit of a transmit domain reaches that port's transmit framer a core
cycle before the transmit domain. The framer's ready is low and its static flag high from
the first core edge after the bit is set, which is the edge at which the reset starts. A
hold queue release decided from the edge at which the bit is set waits for the port. A
release decided earlier, like any beat the framer takes up to the edge at which the reset
starts, is on its way to the port and is discarded with the transmit FIFO. The
mem bit holds the command side of both SRAM controllers as in a core reset from the same
edge. The other crossings keep the window of two edges. A read from a receive or eth_rx
crossing at those edges returns an entry written before the reset (after a receive reset
the receive framer then loses deskew and aborts the open unit). A response word taken into
the host's transmit FIFO at those edges of an eth_tx reset is cleared with the frame that
the reset cuts, and the transmit MAC skips the rest of that frame up to the next frame
start. A reset that starts outside the core cannot be seen earlier: a loss of the transmit
PLL's lock or of a forwarded clock, and the board reset. The transmit framer then takes
beats up to its third core edge after the reset starts, and they are lost with the FIFO's
contents, a hold queue release among them.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - Effect
   * - rx_a, rx_b
     - The lane receivers of that port lose alignment and both sides of their elastic
       buffers empty. The receive framer loses deskew (``EV_DESKEW_LOST``) and closes an
       open unit with an aborted last beat (``EV_ABORTED``, reason deskew). The clock
       monitor's counter is outside the domain reset, so link control sees the clock
       present and keeps ``link_up`` asserted through the reset. It logs neither
       ``EV_LINK_DOWN`` nor ``EV_LINK_UP``, ``LINK_COUNTS`` does not change, and the
       opposite transmitter keeps running with idle and its own skip ordered sets. The
       checker's link-loss rule (see Link loss of the sender's port) therefore does not
       apply, and the checker is armed by the deskew loss instead. After release the lanes
       align on the next COM, the framer deskews on the first skip ordered set that every
       lane receives, by the rule in Link return (see Clock loss and recovery), and
       forwarding resumes at the next packet start. Packets that arrive in the meantime are
       lost. Checker, rules and events keep their state. Link control keeps its code error
       totals, because it follows a lane's count without adding it while the lane is not
       aligned, so the restart of the count is not counted. An error that a lane counts
       less than 0.15 µs before the reset starts may be missed.
   * - tx_a, tx_b
     - The lanes and the forwarded clock of that port are held static low, so the device on
       that port sees its link drop. The transmit FIFO empties and its core side is not
       ready, so the stream toward the port backs up into the elastic buffers of the other
       port. ACKs and NAKs lost in the reset never reach the acknowledgement tap, and the
       checker does not count them, and hold queue releases toward the port wait. A reset by
       ``SOFT_RESET`` stops the transmit framer's core side at the core edge at which it
       starts (see above). After release the transmitter starts held and goes through the
       release sequence (see Drain and hold) before it sends traffic. The rest of a packet cut by the reset has no
       start beat and is discarded when it arrives. Units that waited across the reset are
       delayed by it, up to 2.9 µs in the reset scenarios of the top-level testbench. With
       ``CLOCK_DELAY`` at any value other than 40, the reset lasts up to 2.9 µs longer
       (at 127), while the forwarded clock's delay is reloaded and stepped to the
       register's value (see Loading the delay).
   * - core
     - The core domain is reset only by the board reset or by loss of lock of the core PLL,
       and mem is reset with it. Framers, rule engines, checkers, event capture, link
       control, the host engine and the register bus return to their reset state. Every
       rule is disabled and its counters cleared, the checker state, slot valid bits and
       event store are cleared, and the timestamp restarts at zero. Link control holds both
       receive domains in reset and qualifies their clocks again from the end of the core
       reset, and each link comes back by the rule in Link return (see Clock loss and
       recovery), 9.0 to 9.2 µs after the core reset ends or later. No unit that starts
       after the core reset begins and before its port's link is back is forwarded or
       reaches a checker. The transmit domains keep their clocks. A packet on the wire is
       ended with EDB, and the transmitters then send idle and their own skip ordered sets.
       After release you must load the rules again, and each checker starts from the first
       good packet that starts after its port's link is back. The PHY is not reset.
   * - mem
     - Both SRAM controllers take the one mem reset. Each drops its command queue, the
       head command and the read pipeline. The command queue takes no command after the
       core edge at which the reset starts (see above). Read data can still be returned at
       the first two core edges that see the reset, and after them no read data returns
       until both sides are out of reset. A write already in the I/O register still reaches
       the SRAM. Reads in flight after the second edge are never answered and their
       comparisons are incomplete. The controller reports an upper bound of the queued
       writes that were lost, which is the command queue's level as the core side last saw
       it while the queue was ready or full, plus the command taken in that cycle, plus
       two. One is for the command in the mem side's head register, and one for a command
       that the mem side took just before that cycle, which that level may already count
       as gone. The checker clears the valid bits of those slots, and both are logged as
       SRAM faults. Forwarding is not affected, because the checker never stalls the path.
   * - eth_rx
     - The frame being received is lost and the host port's receive FIFO is flushed on both
       sides. The host sees no response and repeats the command, which is then executed.
   * - eth_tx
     - The response frame being sent is cut. The host repeats the command and gets the kept
       response without a second execution.

A reset of the core also stops a host command part way, and a repeated command is then
executed again in full. The interface description gives the host's view of each reset.

In the emulator image a reset of one domain alone has the effect given above, with these
differences:

.. list-table:: Reset of one domain alone, emulator image
   :header-rows: 1
   :widths: 12 88

   * - Domain
     - Difference from the inline image
   * - rx_a, rx_b
     - Nothing is forwarded. The device's units that arrive during the reset are lost to
       that port's responder and checker. When a packet was lost, the next good packet is a
       sequence gap to the responder, which answers it with a NAK. The port's own
       transmitter keeps sending the engine's traffic, because the emulator never drains a
       transmitter.
   * - tx_a, tx_b
     - The partner engine's packets, ACKs and NAKs toward the port wait behind the rule
       engine, because the transmit FIFO is not ready. The engine's replay timer runs on
       while the link is up, so a reset longer than ``GEN_TIMEOUT`` can be followed by a
       replay.
   * - core
     - The partner engines return to their reset state as well. Each generator is stopped
       with its registers at their reset values, and each responder takes its expected
       number from the first good packet after the reset.
   * - mem, eth_rx, eth_tx
     - None

The table below gives the outcome of a transfer presented at a domain's boundary in the
first cycle after its reset ends. The reset is the output of the domain's synchronizer (for
mem and core the copy that the unit takes), and "the release" is the clock edge at which it
falls. The cycle counts come from ``bash tests/unit/resets/run.sh`` at commit d4e6d32,
those of the rx, tx and mem rows at commit b0ab95f, and those of the core row at commit
dc8b586, with the register stages of the interface description's Register bus section in
place.

.. list-table:: First cycle after a reset
   :header-rows: 1
   :widths: 12 22 66

   * - Domain
     - Transfer
     - Outcome
   * - rx_a, rx_b
     - COM at the lane pins, read of the elastic buffers
     - The capture cells take the bits sampled from the release edge on, so each lane
       aligns on the first COM whose first bit is sampled at or after that edge. A COM of
       negative disparity that began one or two bits earlier can be taken instead, because
       the cleared history supplies its two leading zeros. The write side of each elastic
       buffer is ready 6 to 8 receive cycles after the release, and a lane's first write
       comes at least 4 cycles after that, so no symbol is lost once the reset has ended.
       Symbols in flight when the reset starts are flushed. The core reads nothing until
       the first COM has passed the buffer.
   * - tx_a, tx_b
     - Beat offered to the transmit FIFO, column take
     - The transmit framer takes a beat from the sixth core edge after the release, one
       edge after the FIFO's core side is ready, because its ready is a register. The first
       column is taken one transmit cycle after the release, and the takes then alternate
       two and three cycles apart. A unit offered at the release waits for ready and
       leaves whole after the release sequence.
   * - core
     - Register request
     - Answered within the 16 cycles of the register bus, in 4 to 9 cycles after the
       release (4 for the global, shell and host windows, 6 for a checker, 8 for a rule
       engine and 9 for event capture). A request made while the core is in reset gets no
       answer.
   * - mem
     - SRAM command
     - The command queue is ready at the fifth core edge after the controller's reset
       ends. A command offered at the release waits and is then executed, in order with
       those after it.
   * - eth_rx
     - Frame start at the pins
     - A frame is taken if at least one preamble byte reaches the receive MAC after its
       reset. The MAC sees the pins three cycles late, so a frame is taken when its
       start-of-frame delimiter reaches the pins no earlier than one cycle before the
       release edge, and dropped otherwise.
   * - eth_tx
     - Start of a response frame
     - A response that the host engine holds at the release leaves whole once the FIFO is
       ready, and is sent once.

The top-level testbench resets each domain alone in mid-traffic (scenarios ``reset_rx_a``,
``reset_rx_b``, ``reset_tx_a``, ``reset_tx_b``, ``reset_core``, ``reset_mem``,
``reset_eth_rx`` and ``reset_eth_tx``, and the same with the prefix ``emu_`` on the
emulator image), and scenario ``registers_and_soft_resets`` writes each soft reset bit
under traffic. Its host reaches the card microseconds after a release, so the transfers of
the table above are made by the reset unit tests in ``tests/unit/resets``, each around the
real units with their reset synchronizers and the clocks they see at their ports (the
divided receive and transmit clocks with the transmit take phase). Every top-level
scenario also runs the reset assertions of ``tb/tb_reset_assert.sv``: no crossing FIFO
shows ready or data while either side is in reset, no SRAM controller takes a command,
returns data or starts an SRAM cycle in reset, no register unit answers in reset, the host
engine takes no answer in reset, and neither MAC exchanges an entry with its FIFO in
reset.

Latency
=======

The card adds a constant latency of at most 1.5 µs each way, except where a rule delays
traffic on purpose. It is measured from the STP on lane 0 at the pins of port A to the STP
at the pins of port B, and direction B is the same. At commit 6413c11, whose synthesized
RTL is that of 720b0cb, the top-level testbench measures 545 ns from A to B and 465 ns from
B to A on an idle link (``dup512_idle``), and 465 to 545 ns both ways at light load
(``smoke``). Over every unit that met a standing backlog S of 20 symbol times or more, the
latency less 20 ns x S is at most 485 ns from A to B and 454 ns from B to A. This is the
quantity that the admission limit calls A, and the limit itself still rests on the 505 ns
taken at 9c4a2d8 and 26a60d8 (see Admission of inserted traffic).

No unit can leave the card less than 430 ns after it entered, and the reference model
fails any unit, copies and held ACKs included, that does. The figure is the sum of the
stages below for a unit that does not wait for the start threshold (a DLLP or a packet of
up to three beats), 201.9 + 50 + 125 + 25 + 12.5 + 40 = 454.4 ns, less one core cycle and
one transmit cycle (20.5 ns). The unit tests see the elastic buffer read and the transmit
FIFO read at one clock phase only, and the free-running clocks can catch a unit up to one
cycle earlier at either. The result, 433.9 ns, is rounded down to 430 ns. The least
measured at 6413c11 is 450 ns over 44,124 units in 13 scenarios (``drift_minus_200``, A to
B).

Latency is taken from the reference model's pairing of each input unit with the output
the card made of it, which the model writes to ``pairs.jsonl`` beside the trace. A unit is
never paired by its bytes alone, because a sender can repeat an ACK sooner than the card
forwards the first one (``review2_dup_enabled_at_full_load`` repeats ACK 46 after 280 ns).
Copies, held and queued ACKs and NAKs, and units cut by a clock stop or reset have their
own bounds and are left out of the latency figures.

The two directions are built from the same units with the same cycle counts, so the stages
below hold for direction B with the ports swapped. The testbench runs the RTL, in which
routing adds nothing, and a difference between the directions comes from the traffic alone.
The stage figures were taken by the unit tests at the commits named, while the shell was
pipelined for timing, and were not measured again at one commit. They add up to 502 to
522 ns against the 525 ns measured on the idle link at 26a60d8. The pin-to-pin rows name
their own commits.

.. list-table:: Latency stages, either direction
   :header-rows: 1
   :widths: 46 18 14 22

   * - Stage
     - Cycles
     - Time
     - Basis
   * - Lane transmitter, wire and lane receiver up to the head of the elastic buffer, less
       3 ns of wire
     -
     - 201.9 ns
     - Lane unit test at 49db2fb
   * - Receive framer, column read to beat
     - 4 core
     - 50 ns
     - Framer unit test
   * - Rule engine
     - 10 core
     - 125 ns
     - Rule engine unit test
   * - Output slice
     - 2 core
     - 25 ns
     - Design at 08d6074
   * - CRC recompute, write stage and transmit FIFO write
     - 1 core
     - 12.5 ns
     - Framer unit test
   * - Transmit FIFO crossing and column decision
     - 5 tx plus up to one symbol time
     - 40 to 60 ns
     - Framer unit test, the same column stream cycle for cycle at 68b7022
   * - Start threshold, packets of four beats or more
     - 3 symbol times
     - 60 ns
     - Derived below
   * - Pin to pin, idle link, card
     -
     - 545 ns
     - ``dup512_idle`` at 720b0cb
   * - Pin to the rule engine's action stage, light load, card
     -
     - 301 to 311 ns
     - ``smoke`` at 26a60d8, packets, with the backlog probe
   * - Action stage to pin, light load, card
     -
     - 197 to 237 ns
     - ``smoke`` at 26a60d8, packets, with the backlog probe

The two light-load rows were measured at 26a60d8, before the transmit framer's write stage,
which adds one core cycle after the action stage.

The B-to-A figures are 60 to 80 ns lower than the A-to-B figures in several runs because
of what each direction carries. In ``dup512_idle`` partner B sends only ACKs, and a DLLP
or a packet of up to three beats does not wait for the start threshold (60 ns) and can
meet the column decision up to one symbol time (20 ns) earlier. The 465 ns from B to A
and the 545 ns from A to B are these two cases. ``smoke`` sends packets and DLLPs both
ways and spans 465 to 545 ns in each direction. Rerun at 8086029 (the RTL of efd4f88) with the backlog probe
(the command below, then ``latency_spread.py`` and the unit kinds in ``pairs.jsonl``), it
gives the same figures as at 6413c11:

.. list-table:: Latency by unit kind, top-level testbench at 8086029
   :header-rows: 1
   :widths: 30 35 35

   * - Scenario
     - A to B
     - B to A
   * - ``dup512_idle``
     - 1 packet, 545 ns
     - 2 DLLPs, 465 ns
   * - ``smoke``, packets
     - 28, 525 to 545 ns
     - 27, 505 to 545 ns
   * - ``smoke``, DLLPs
     - 27, 465 to 545 ns
     - 27, 465 to 545 ns

The constant A of the admission limit is 31 ns lower from B to A (454 against 485 ns). That
difference has not been broken down by unit kind.

The asynchronous FIFO crossings each gained two read-clock cycles in the pipelining (write
to first read now takes one write cycle and five to six read cycles), the lane receiver four
receive cycles (32 ns) and the lane transmitter two transmit cycles (16 ns). The lane loop
figure above includes them. A DLLP reaches the action stage in 281 to 298 ns
(``smoke``).

Two effects add to the light-load figure:

* Lane skew. A column leaves the elastic buffers only when every lane holds its symbol, so
  the skew of the latest lane behind lane 0 adds to the latency. The receive framer accepts
  up to 32 symbol times (640 ns) of skew. Skew is fixed for a given link. It changes the
  latency but not its constancy.
* The standing level of the transmit FIFO. Below full load the FIFO empties between packets
  and each packet starts at the threshold. At full load the level settles where the SKP
  count (see Transmitter) balances the drift. With a partner 200 ppm fast that sends three
  SKPs per set, the level settles near 12 beats (240 ns). With two SKPs per set it settles
  near 24 beats (480 ns), where the transmitter alternates one and two SKPs. With a slow
  partner it stays between 2 and 4 beats.

The latency thus lies between about 0.4 µs and 1.0 µs without skew, against the 1.5 µs
limit. The runs below measure it from pin to pin at commit 6413c11, with every unit that the
card forwards in each direction. The command is ``python3 tb/run_tests.py --only
<scenarios> --extra tests/unit/rules/backlog_probe.sv --jobs 2``, and
``tests/unit/rules/latency_spread.py`` gives the spread from the run folders. Drift is the
runner's change of the mean latency over the run's second half.

.. list-table:: Latency without inserted traffic, top-level testbench at 6413c11
   :header-rows: 1
   :widths: 28 36 18 18

   * - Scenario
     - Conditions
     - A to B, least / median / largest
     - B to A, least / median / largest
   * - ``dup512_idle``, ``smoke``
     - Light load
     - 465 / 545 / 545 ns
     - 465 / 545 / 545 ns
   * - ``traffic_full_rate``
     - Full rate both ways, a tenth of the packets 512 bytes, skewed lanes
     - 465 / 565 / 585 ns
     - 485 / 585 / 605 ns
   * - ``drift_plus_200``
     - Both partners 200 ppm fast, full load, two SKPs per set
     - 479 / 606 / 659 ns
     - 459 / 706 / 739 ns
   * - ``drift_minus_200``
     - Both partners 200 ppm slow, full load, two SKPs per set
     - 450 / 603 / 634 ns
     - 470 / 683 / 714 ns
   * - ``card_fast_200``
     - The card's oscillator 200 ppm fast, nominal partners
     - 470 / 732 / 746 ns
     - 470 / 682 / 714 ns
   * - ``card_slow_200``
     - The card's oscillator 200 ppm slow, nominal partners
     - 460 / 627 / 740 ns
     - 460 / 607 / 660 ns
   * - ``drift_plus_200_long``
     - As ``drift_plus_200`` for 3 ms
     - 519 / 945 / 979 ns
     - 471 / 735 / 800 ns
   * - ``drift_minus_200_long``
     - As ``drift_minus_200`` for 3 ms
     - 451 / 732 / 802 ns
     - 479 / 942 / 976 ns

The 200 µs runs are shorter than the time the transmit FIFO level needs to settle at full
load, and their drift is at most 60 ns. The 3 ms runs, outside the quick set, settle at
about 940 ns in one direction and 730 ns in the other, with a drift of 3 to 11 ns and at
most 979 ns. Before the shell was pipelined they settled at about 850 ns and reached at
most 870 ns.

Inserted traffic adds to the latency of the packets behind it until the backlog drains.
The admission limit (see Rule engine) counts the standing level and the elastic buffer
level, and keeps every packet within 1.5 µs, except behind a full-length duplicate that a
rule asks for on purpose. With the limit at 42 the admission scenarios at 6413c11 reach at
most 1,283 ns outside long-duplicate spans (``saturated_short_dup10``, A to B), and their
B to A traffic at most 645 ns.

In the emulator image the partner engines end the link on both ports and nothing is
forwarded, so the card's latency limit has no path to apply to. The time from a device
packet at the pins to the engine's ACK at the pins, and from the engine to the pins, has
not been measured in any recorded run.

Buffers
=======

Each depth below follows from a rate and a time. EBR counts assume DP16KD blocks of 18 Kbit
(1,024 x 18 or 512 x 36).

.. list-table:: Buffer depths
   :header-rows: 1
   :widths: 18 8 44 15 15

   * - Buffer
     - Count
     - Requirement
     - Depth
     - Storage each
   * - Elastic buffer
     - 16
     - Lane skew (up to 32 symbols), the backlog under the admission limit (at most 75
       symbol times) and a stall of the core path. One EBR in 1,024 x 18 holds 1,024
       symbols (20 µs), 13 times the backlog limit, and the FIFO's output register and
       two-entry head queue three more.
     - 1,027 symbols
     - 1 EBR
   * - Receive framer output FIFO
     - 2
     - A column is read only while the FIFO holds at most 8 beats. At most two beats come
       from one column and the pipeline holds four columns, so 16 entries never overflow.
     - 16 beats
     - LUT RAM
   * - Transmit FIFO
     - 2
     - The backlog the admission limit allows (75 beats), the start threshold (4), the
       lag of the write side's view of free space (about 3) and the four entries that the
       write stage keeps spare. That is 86 beats, rounded up to 128. A width of 72 bits takes two EBRs at any depth up to 512, and the depth costs
       nothing.
     - 128 beats
     - 2 EBR
   * - ACK tap FIFO
     - 2
     - The core reads the tap in every cycle and one DLLP leaves per symbol time. A few
       entries suffice.
     - 16 entries
     - LUT RAM
   * - Duplicate buffer
     - 2
     - One full packet of 64 beats per slot. A copy is sent right after its original, so
       one slot would do. A width of 72 bits takes two EBRs, which hold eight slots, so
       captures of later originals never wait for a slot while a copy is sent.
     - 8 slots of 64 beats
     - 2 EBR
   * - Hold queue
     - 2
     - One entry for each distinct release microsecond, plus the NAKs and bad-CRC ACKs,
       which never merge. A DLLP that finds the queue full is dropped and logged.
     - 16 entries
     - LUT RAM
   * - Rule engine output FIFO
     - 2
     - Room for every beat in the eight pipeline stages, so the input is stopped before a
       beat can be lost
     - 16 beats
     - LUT RAM
   * - SRAM command and response FIFOs
     - 2 each
     - Commands issue in order, one per memory cycle, and a read issues only while the
       response FIFO has room with two entries to spare.
     - 16 entries each
     - LUT RAM
   * - Checker beat FIFO
     - 2
     - Every beat waits here until its SRAM command issues. A write leaves as soon as it
       reaches the head, and a compare waits for the SRAM round trip of about
       12 core cycles (145 ns, 8 beats). Words of 84 bits (data and check byte) take three
       EBRs, which hold 511 beats, about eight full packets, with 16 packet descriptors.
     - 511 beats
     - 3 EBR
   * - Checker slot table
     - 2
     - A good bit, the 12-bit number of the packet held, its last beat and half flag, for
       each of the 2,048 slots
     - 2,048 x 20
     - 3 EBR
   * - Checker grace FIFO
     - 2
     - ACK advances of the last G. When it is full the newest entry is overwritten, which
       only makes the checker more lenient.
     - 16 entries
     - LUT RAM
   * - Event store
     - 2
     - One event for every packet of a full-window replay. The 24 bits of each record that
       are always zero are not stored, and a record takes 104 bits. Each source has its own
       four-entry buffer in front of the store.
     - 2,048 records
     - 12 EBR
   * - Host frame FIFOs
     - 2
     - One maximum frame (1,518 bytes, 380 words) each way, plus start and end entries
     - 512 words
     - EBR
   * - Host command and response buffers
     - 2
     - 2 + 2 x 186 = 374 words of one command or response
     - 512 words
     - 1 EBR

Rule engine
===========

Each direction has one rule engine between its receive framer and the transmit framer of
the other port. It looks up every packet and every ACK or NAK in eight match tables, picks
the lowest-numbered rule that fires, and applies that rule's action as the unit passes.
It also holds the duplicate buffer and the hold queue. The engine is a pipeline of eight
stages followed by a 16-beat output FIFO and an output register, ten core cycles (125 ns)
from input to output. Its input stops when the output FIFO could not take every beat in
flight, which happens only while the output is not ready or sends an inserted unit, and
for a two-cycle gap at a unit boundary during a rule load (see Loading rules and the
enable mask). It therefore never stalls inside a forwarded packet. The start threshold of the transmit framer
relies on that.

Rule format
-----------

Each direction has ``RULES`` rules, 64 in the first release and 70 after it. A rule is
eight 32-bit words:

* a 64-bit value and a 64-bit mask compared with the first beat of the unit (the link
  header and first body word of a packet, the DLLP of a DLLP). A mask bit of 1 compares
  that bit.
* a sequence-number range, low to high modulo 4,096, which may wrap,
* a length range in 32-bit words, compared with the header's length field (packets only),
* a class mask (packet, ACK, NAK),
* an action,
* a qualifier of three counts, S, N and M,
* a parameter: the XOR pattern of a corrupting action, or the hold time in microseconds.

A unit matches a rule when the rule is enabled and not being rewritten, its class is in
the mask, its sequence number lies in the range, every compared bit of the first beat
equals the value, and for a packet its length lies in the range. DLLPs of other types than
ACK and NAK never match. A matching unit then passes the qualifier: the rule lets the first
S matches go, then fires on every Nth match after them (N of 0 counts as 1), at most M times
(M of 0 never fires, M of 4,095 has no limit). The counts are loaded when the rule is loaded
and count only that rule's own matches, whether or not it wins.

Match and range tables
----------------------

The value and mask compare is held in eight ternary match tables. The first beat is cut
into eight bytes, and byte f, together with a bit that tells a DLLP from a packet,
addresses table f. Each table word has one bit per rule. Table 0 also carries the class
test (it sees the DLLP type byte), and table 2 the length test (it sees the length byte of
the header). A table has 512 words of 72 bits in two EBRs, so the sixteen EBRs of the match
tables serve up to 72 rules and the move to 70 rules costs them no EBR.

The sequence-number range is held in a range table of 4,096 words, one for each number,
with one bit per rule. The unit's number addresses it in the same cycle as the match
tables, and the nine words read for a unit are ANDed. Each EBR of the range table holds
four rules. It is written through a port of 16,384 x 1 bits and read through a port of
4,096 x 4 bits. Both views leave out the ninth bits, so the bit of rule r for number s is
bit {s, r mod 4} of the write view and bit r mod 4 of word s in the read view. A write
therefore needs no read and never touches another rule. The range table takes 16 EBRs at
64 rules and 18 at 70, because the ninth bits cannot be reached one at a time. Packing 72
rules into 16 EBRs of 9-bit words would need a read-modify-write of every word, with its
multiplexers and a load that stalls behind lookups, to save two EBRs at 70 rules.
Synthesis of one engine at 2d754e0 gives these EBR counts:

.. list-table:: EBRs of one rule engine
   :header-rows: 1
   :widths: 40 20 20

   * - Use
     - 64 rules
     - 70 rules
   * - Match tables
     - 16
     - 16
   * - Range table
     - 16
     - 18
   * - Rule words
     - 1
     - 2
   * - Duplicate buffer
     - 2
     - 2
   * - Total
     - 35
     - 38

The qualifier of each rule is two counters. One of 14 bits runs through the S + N matches
to the first firing and then through N matches to each later one, and one of 13 bits
counts the firings left. Both hold the complement of their count less one and count up, so
a counter is spent when its top bit falls. Synthesis builds each counter as a chain of
CCU2C cells whose LUTs also select the load value, so a rule costs 14 CCU2C and 7 LUT4
beyond its tables (the slot synthesized alone at 2d754e0, against 27 CCU2C and 35 LUT4
before).

Actions
-------

.. list-table:: Actions
   :header-rows: 1
   :widths: 8 20 18 54

   * - Code
     - Action
     - Applies to
     - Effect
   * - 0
     - None
     - Packets and DLLPs
     - The rule fires and is logged, and the unit passes unchanged. Codes 6 and 7 act the
       same way.
   * - 1
     - Corrupt sequence number
     - Packets and DLLPs
     - XORs parameter bits 11:0 into the sequence number. The unit leaves with a valid CRC.
   * - 2
     - Corrupt CRC
     - Packets and DLLPs
     - XORs the parameter (32 bits for a packet, bits 15:0 for a DLLP) into the CRC. The
       unit leaves with a bad CRC, unless the pattern is zero.
   * - 3
     - Drop
     - Packets and DLLPs
     - The unit is not sent.
   * - 4
     - Duplicate
     - Packets and DLLPs
     - The unit is copied into the duplicate buffer as it passes and sent a second time
       right after the original, if the admission limit allows it.
   * - 5
     - Withhold
     - ACKs and NAKs
     - The DLLP waits in the hold queue for parameter bits 19:0 microseconds and less than
       one more, because release times fall on the card's microsecond tick, and is sent at
       the next unit boundary after that.

Each unit gets the action of the lowest-numbered rule that fires for it, and no other, and
is logged once with that rule (``EV_RULE_FIRED``). A rule that fires but loses to a
lower-numbered one has still used its turn in the qualifier.

A rule is decided on the first beat, while the CRC, code error and abort flags arrive with
the last beat. A packet that later turns out bad or aborted therefore still gets its
action, but an aborted unit is never duplicated. An aborted DLLP is no ACK or NAK. No
rule matches it and it never enters the hold queue. A DLLP with a bad CRC or a code error
is classed by its type byte. It can be withheld, but it never merges. A CRC pattern
equal to the syndrome that a packet already carries gives it a good CRC.

Loading rules and the enable mask
---------------------------------

You write a rule's eight words into its slot of the rule window, then write the rule's
number to ``RULE_LOAD``. The engine disables the rule, loads its action and qualifier,
rewrites its columns in the eight match tables and in the range table, and releases it
when both columns are complete. From then on its bit in the enable mask in force decides
again, as the interface description states for loads and commits that overlap. The range column takes one write for each of the 4,096
numbers, one per cycle. The match columns take one read-modify-write for each of the 512
addresses in cycles when no lookup uses the tables, and they are written alongside the
range column. A load therefore takes about 4,110 cycles (51.4 µs) on an idle link, which
is the 4,096 range writes, the fetch of eight words, three apply cycles and two cycles
before the enable. The unit test ``rewrite`` at 2d754e0 measured 4,116 cycles with
back-to-back 16-byte packets at line rate. ``RULE_LOAD``
reads busy until the load is done, and one load runs at a time, so loading all 70 rules of
an engine takes about 3.6 ms.

A range write waits a cycle when the next lookup reads the same number, and a match-table
write waits when the next lookup reads its word, so every lookup reads one version of each
word. The rule's busy flag clears in the cycle after the last write of the later column,
and a lookup meets the enable two cycles after it reads the tables. A lookup made before
that last write therefore sees the rule disabled, and the lookup made in the cycle of the
last write is the first to see the new rule. Every unit sees the rule either disabled or
entirely new, and never a mixture. The unit test ``seq_race`` checks every ACK it sends
against the cycle of the last write.

A match-table word that every unit reads (a zero byte of back-to-back ACKs, for example)
needs two cycles in a row without a lookup, which a run of such units at line rate never
leaves. The engine therefore counts, for each column, the cycles in a row in which the
column still has words to write and writes none. When either count reaches 64, the engine
holds its input ready low for two cycles at the next unit boundary, never inside a unit,
and the waiting write goes into the gap. Because at full load the two lost cycles stay in
the backlog until idle time or a removed SKP drains them, the gap is admitted and booked
like an inserted unit of two symbol times (see Admission of inserted traffic). It starts
only when the headroom is more than two symbol times, no insertion was admitted in the
four cycles before and no duplicate or release is decided in the same cycle. It then
counts as an admission itself.

The gap gives the following bound. While the headroom allows the gap, each column is
written at least once in every 72 cycles (64 cycles of waiting, up to four behind an
earlier admission and up to three until the write). A unit still arriving at the input
holds the gap back only while its later beats arrive, and those cycles carry no lookup, so
the columns can write in them. With 20 cycles for the fetch, the apply phases and the
enable, a load therefore ends within 4,096 x 72 + 20 = 294,932 cycles (3.69 ms) under any
traffic. The bound is reached only if every range number waits, which needs a lookup of
that very number in every cycle. The match column alone, with every word waiting, would
take 512 x 72 = 36,864 cycles (461 µs). When the standing backlog leaves two symbol times
of headroom or less, the gap waits like any insertion until the backlog drains, and the
load can then last until the traffic pauses. A duplicate of the shortest packet (two
symbol times) would be refused on such a link as well.

The gap delays the units behind it by at most two core cycles (25 ns), which the elastic
buffers absorb as they absorb the input held during a copy. It is admitted with L = 2
under the rule that bounds every insertion, so a later unit still meets a backlog of at
most limit - 1 + F and the latency bound of Admission of inserted traffic (1,485 ns at the
reset limit of 42) is unchanged. Note that F was measured without gaps, and no top-level
scenario loads a rule under full-rate ACKs. The unit test ``load_bound`` reloads a rule
under 12,000 back-to-back ACKs at one per symbol time (50 M/s), checks that no column
waits more than 72 cycles and that the load ends while the ACKs still arrive, and fails
on the engine without the gap (the load is still running when the ACKs end). The figures
at c6c46b0 and at 35ab309, the engine before the gap, are:

.. list-table:: Rule load under 12,000 back-to-back ACKs, unit test ``load_bound``
   :header-rows: 1
   :widths: 28 24 28 20

   * - Engine
     - Load
     - Longest wait, match / range column
     - Gaps
   * - c6c46b0, 64 and 70 rules
     - 4,165 cycles (52.1 µs)
     - 67 / 1 cycles
     - 2
   * - 35ab309, 64 rules
     - Not done when the ACKs ended
     - 18,144 / 1 cycles
     - None

The enable mask is ``RULES`` bits wide. You write it into the staged mask, then write
``RULE_COMMIT``. The staged mask takes effect in one step between two units, so no unit
sees part of a new mask.

Admission of inserted traffic
-----------------------------

Three kinds of insertion add to the backlog that only idle time and removed SKPs can
drain: a duplicate, a hold-queue release and the two-cycle input gap of a rule load (see
Loading rules and the enable mask), which is admitted and booked like a unit of two symbol
times. The engine keeps a standing backlog S in symbol times, summed over two
register stages:

.. list-table:: Standing backlog S
   :header-rows: 1
   :widths: 35 65

   * - Part
     - Counted as
   * - Elastic buffers
     - The fullest lane of the receiving port. Lane skew makes it read high, which only
       makes admission stricter.
   * - Receive framer, while the engine holds its input during a copy
     - An estimate: 5/8 symbol time more for every cycle with the input held, 3/8 less for
       every cycle it is taken, at most 24
   * - Engine output FIFO and output register
     - Their beats, one more for every full last beat (its END column) and two for every
       skip marker
   * - Admitted copies not yet sent
     - Their length
   * - Transmit FIFO
     - Its beats and the extra columns of those beats

The headroom is ``ADMIT_LIMIT`` less S. A unit of L symbol times is the packet's beats plus
one when its last beat is full (STP and END included), and one for a DLLP. An admission
reaches the headroom four cycles later, so for four cycles after any admission nothing else
is admitted (a duplicate is refused with reason 1 and a release waits). A release also
waits in a cycle where a duplicate is being decided.

* A duplicate of L symbol times is admitted when L is less than the headroom.
* A release is admitted when the headroom is more than one symbol time.
* A load gap starts when the headroom is more than two symbol times.
* One full-length duplicate is admitted beyond the headroom whenever no backlog from an
  earlier insertion remains, no other long duplicate is active and the headroom is not
  zero. Its delay to the packets behind it is that rule's deliberate delay. Its start and
  the moment its backlog has drained are logged (``EV_DUP_LONG_START``,
  ``EV_DUP_LONG_END``). While it lasts, every other insertion is held to the headroom.

From ``EV_DUP_LONG_START`` to ``EV_DUP_LONG_END`` every unit forwarded in that direction
must be within 1.5 µs plus the long duplicate's own length, at most 65 symbol times
(1.3 µs), so 2.8 µs. Every other unit keeps the 1.5 µs bound. On an idle link the backlog
drains within the next idle symbol times. At full load it drains only through removed SKPs,
which takes milliseconds (see Skip removal and backlog drain), so the span can last until
the traffic pauses.

The reset value of ``ADMIT_LIMIT`` is derived from latency measured on the card against S
(``runs/admission_latency.md``, 13 scenarios at 9c4a2d8 and 26a60d8, each unit paired
with the S it met at the rule engine's action stage):

* A = 505 ns is the largest pin-to-pin latency less 20 ns x S over the units that met
  S >= 20. It contains the output slice before the transmit framer and the beats it holds,
  which S does not count.
* F = 5 is the most by which the S a later unit meets exceeds the limit less one, the worst
  of the runs with the limit at 40, 42 and 43.
* M = 60 ns is one skip ordered set of the card's own (COM and two SKPs), which S does not
  count.

A unit is admitted only when S + L < limit, so a later unit meets at most limit - 1 + F and
its latency is at most A + 20 ns x (limit - 1 + F) + M. Holding that to 1.5 µs gives
limit <= (1,500 - 60 - 505 - 100) / 20 + 1 = 42.75, so the reset value is 42, which bounds
the latency at 1,485 ns (1,485 ns plus L x 20 ns inside a long-duplicate span). The worst
measured at 42 outside spans was 1,305 ns. At 43 the runs met F = 5, which bounds the
latency at 1,505 ns. Every 20 ns added to the card's path costs one symbol time of the
limit. The standing level of the transmit FIFO counts in S, so at full load less headroom
remains. You can lower the limit.

At 9c4a2d8 and 26a60d8 the count of extra columns in the transmit FIFO can fall below zero
when the registered level reads empty in the cycle after a beat with an extra column left
the engine, because that beat is then dropped from the count and later taken off it. S then
reads 512 symbol times high until the FIFO empties again. Such a reading only refuses
insertions. At full load it can last for the whole run, and ``review2_dup_enabled_at_full_load``
then sends no duplicate at all. Readings of 512 or more are left out of A and F, and
``tests/unit/rules/admission_margin.py``, which takes them in, fails on these runs.

The engine also keeps the backlog it owes to insertions. Every admitted duplicate adds its
length and every release one symbol time. While nothing is being inserted, the owed backlog
is cut each cycle to the standing backlog less ``DRAIN_FLOOR``, so it falls only as the
standing backlog really drains. ``DRAIN_FLOOR`` (reset 8 symbol times) is the standing
backlog of an idle or steadily forwarding link, the elastic read lag plus the transmit start
threshold. At full rate S measures 5 to 11, so the owed backlog still reaches zero between
units. A large lane skew raises S by the skew, and ``DRAIN_FLOOR`` may then have to be
raised by as much. A second 512-byte duplicate right behind a first one is therefore refused while
the first one's backlog remains.

A refused duplicate is logged with its reason (``EV_DUP_REFUSED``) and the original is sent
alone. A duplicate is also refused when its original was aborted, when it is longer than 64
beats, when no slot of the duplicate buffer is free, or when it is an ACK or NAK while the
hold queue holds anything, because the copy would overtake the queue. A refused release
stays at the head of the queue and is tried again at the next unit boundary. It is logged
once until it leaves (``EV_RELEASE_REFUSED``). An elastic buffer that overflows anyway is
logged (``EV_ELASTIC_OVERRUN``).

Hold queue
----------

A withheld ACK or NAK enters the hold queue with a release time, its arrival time plus the
rule's hold time. While the queue holds anything, every later ACK and NAK of that direction
enters it too, with its own arrival time as release time, so the device sees its
acknowledgements late but never out of order. A later ACK or NAK that a rule corrupts
enters with its change, and one that a rule drops is dropped.

* Each entry keeps its own release time, raised to that of the entry ahead if it would
  be earlier.
* An ACK with a good CRC merges into the newest entry when that entry is also a good ACK
  and both release times fall in the same microsecond. The merged entry carries the newer
  ACK. NAKs, ACKs with a bad CRC or code error, and entries in different microseconds stay
  separate, and an entry at the head that is already due is never merged into.
* The head leaves at a unit boundary once its release time has passed, while no ACK or
  NAK is still ahead of it in the output FIFO, the transmitter toward the sender is neither
  static nor in reset, and the admission limit allows it (``EV_HOLD_RELEASED``).
* The queue holds 16 entries. A DLLP that finds it full is dropped and logged
  (``EV_HOLD_FULL``), even when the head leaves in the same cycle, because sending it
  ahead of the queue would reorder the acknowledgements.

An ACK or NAK reaches the queue through two registers, so it is stored three cycles
after the engine's action stage, and it counts as queued from the first register on. A
head is judged due in the cycle after it reaches the head. A queued DLLP that is already
due therefore leaves at the earliest four cycles after its action stage, three cycles
(37.5 ns) later than a forwarded DLLP would. A withheld DLLP is stored long before its
release time, so its release is not delayed by this.

Sixteen entries hold sixteen distinct release microseconds. A rule that withholds ACKs
spaced further apart than one microsecond for longer than 16 of those spacings will
therefore see ACKs dropped, each one logged.

Duplicate buffer
----------------

The duplicate buffer has eight slots of 64 beats (512 x 72 bits, two EBRs). A unit that a
duplicate rule selects is captured into a free slot as it passes, and the decision is
taken on its last beat, when its length and its end are known. An admitted copy is sent
right after its original. While a copy is sent, the next original waits in the output
FIFO and the elastic buffers.

Receive framer
==============

The receive framer reads the eight lane heads of its port together, one column per core
cycle, and turns each column into at most one beat. It runs in the core domain. It
reads faster than the lanes fill and normally waits for the next column.

Deskew
------

While the port is not deskewed and every lane is aligned, the framer pops each lane until
its head is COM and holds it there. When all eight heads show COM, the port is deskewed and
column reads start at that COM column. A lane that waits for COM gives up after 32 symbols
have been read on the other lanes, which is the skew limit. Deskew is lost when a column
has COM on some lanes and a valid other symbol on another, or when a lane loses
alignment (``EV_DESKEW_LOST``). A flush clears deskew without an event.

Parsing
-------

* A unit starts only on lane 0 (STP or SDP), or as COM on all lanes.
* A symbol with a code error counts as a data byte and sets the code error flag on the
  last beat of its unit.
* A packet's length field must be 3 to 128 and its END must come exactly after
  4 x length bytes. Otherwise the packet ends at the END, at the length limit or at byte
  512, whichever comes first, aborted, with ``EV_FRAMING_ERROR``. EDB ends it aborted with
  ``EV_ABORTED``.
* An aborted unit carries its received bytes unchanged, with no syndrome, and zero beyond
  its end. A DLLP with a control symbol on lanes 1 to 6 keeps its six bytes, with the
  symbol's 8-bit value in its place. A packet cut by a control symbol ends before it.
* A DLLP is SDP, six data lanes and END on lane 7. EDB on lane 7 aborts it
  (``EV_ABORTED``). A control symbol on lanes 1 to 6, or anything else on lane 7, aborts it
  with ``EV_FRAMING_ERROR``.
* A skip ordered set is a COM column followed by SKP columns. Its marker leaves when the
  first other column arrives, with the number of SKP columns (1 to 5, 7 for more, 0 for
  COM alone).
* IDL columns are dropped. Any other column between units raises one
  ``EV_FRAMING_ERROR``, and the framer hunts for the next IDL, STP, SDP or COM column.
* When the link goes down, the port is flushed or deskew is lost, an open packet is closed
  at once with an aborted last beat holding the bytes received so far (``EV_ABORTED``).
  No unit ever exceeds 64 beats.

A beat reaches the output four core cycles after the column that completes it is read.
The output FIFO holds 16 beats and a column is read only while it holds at most eight.

Transmitter and skip ordered sets
=================================

CRC and transmit FIFO
---------------------

The transmit framer recomputes the CRC-32 or CRC-16 of each beat in the cycle it arrives,
XORs the computed CRC into the syndrome field and registers the beat, which is written into
the transmit FIFO (128 beats, into the tx domain) in the next cycle. The framer takes a beat
only while the FIFO, as it stood a cycle earlier, has four free entries, so a registered
beat always finds room. ``TXQ_LEVEL`` counts the registered beat. An aborted unit passes with its bytes unchanged and leaves
with EDB. When the FIFO is full, the back-pressure reaches the elastic buffers.

In the tx domain the column builder takes one column per symbol time. A packet column is
the byte carried over from the previous beat on lane 0 and seven bytes of the next beat. A
DLLP leaves as SDP, six bytes and END (or EDB) in one column.

Start threshold
---------------

A packet starts on the wire when the tx side holds four of its beats, or all of them, or
when it has waited 16 columns. Once beat 0 is queued, beat i arrives no later than i symbol
times later plus a jitter J, and the column builder needs it one symbol time before column
i leaves. J is the sum of the core sampling of the elastic buffers (12.5 ns), their pointer
crossing (12.5 ns), a deferred second beat in the receive framer (12.5 ns), the transmit
FIFO crossing (8 ns), the two-of-five column take pattern (4 ns) and 200 ppm over 64 beats
(0.3 ns), 49.8 ns in all. No underrun needs (T - 1) x 20 ns >= J, so T >= 3.5 and T = 4.

This holds only while every unit passes the beats of a packet at line pace once its first
beat has left the receive framer, so the rule engine must never stall inside a packet. An
underrun that happens anyway cuts the packet with EDB and logs ``EV_TX_UNDERRUN``. The rest
of that packet is discarded when it arrives.

Skip ordered sets
-----------------

Every skip ordered set the transmitter sends carries a number of SKPs chosen from its level
L, the beats held on the tx side.

.. list-table:: SKP count
   :header-rows: 1
   :widths: 50 50

   * - Level L in beats
     - SKPs sent
   * - 24 or more
     - 1
   * - 12 to 23
     - 2
   * - 4 to 11
     - 3
   * - 2 or 3
     - 4
   * - 0 or 1
     - 5

A set that would carry one SKP right after a set of one carries two, so two successive
sets never both have one SKP. A forwarded marker becomes a set at its place in the stream.
The transmitter inserts a set of its own before the next unit if that unit would end more
than ``SKIP_INTERVAL`` symbol times after the last COM, or on an idle column once
``SKIP_INTERVAL`` has passed. While forwarded markers keep arriving, the limit is
``SKIP_INTERVAL`` + 8, so a marker that is a few symbol times late does not get an extra
set in front of it. The spacing on the wire, COM to COM, is therefore at most
``SKIP_INTERVAL`` without forwarded markers and ``SKIP_INTERVAL`` + 8 with them. The reset
value of 1,530 keeps both within the 1,538 symbol times that the link allows, so a device
behind the card sees the same spacing as from a direct partner.

When a forwarded set arrived with one SKP while L is 12 or more, ``EV_ONE_SKP`` is logged.

Drain and hold
--------------

When the central region requests a drain, the unit on the wire is finished, or cut with
EDB if it runs dry, two IDL columns follow, and then the lanes and the forwarded clock are
held static low. While held, every queued beat is discarded, so no ACK of a discarded DLLP
reaches the acknowledgement tap. On release the transmitter sends 18 IDL columns, a skip
ordered set, 16 IDL columns, another skip ordered set and one IDL column before traffic.
After a transmit reset, power-up included, it starts held and goes through the same
release. The core sees the transmitter as static while it is held or in reset, from its
second or third core edge after either begins, and hold queue releases toward it wait. A
``SOFT_RESET`` request of the reset shows it static from the first core edge after the
request, and a release decided from then on waits behind the transmit framer, which takes
nothing after that edge (see Reset plan).

Acknowledgement tap
-------------------

An ACK or NAK is reported to the checker when the column builder takes its column, with
its type, sequence number and whether it leaves with a good CRC and END. The report crosses
into the core through a 16-entry FIFO. A transmit reset in the few cycles between the take
and the pins loses a DLLP that was already reported, and reports still in the FIFO at the
second core edge after the transmitter's reset begins are lost although the DLLP was sent.
Both windows are a few cycles long.

Replay checker
==============

The replay checker of direction A follows sender A, the device on port A. It is a tap off
the forwarding path and never stalls it. The algorithm below is the one that the protocol
models check (see Protocol models), with two refinements that the reference model found on
clock-stop traces (synchronization behind the first packet, and a link loss of the sender's
own port).

Taps
----

* The packet tap is the output of receive framer A, before any rule, because the shadow
  must hold what A sent.
* The acknowledgement tap reports each ACK and NAK when lane transmitter A takes its
  column, after the rules and CRC changes, because A's retry buffer follows only what
  reaches A. A DLLP that leaves with a bad CRC or EDB does not count. A withheld DLLP
  counts when it is sent. A DLLP lost to a transmitter drain or reset never counts.

State
-----

All sequence arithmetic is modulo 4,096. T is ``REPLAY_TIMEOUT`` and G is ``GRACE``, both
converted to core cycles, and W is ``WINDOW``. The checker keeps each of its times as an age
and compares it with T and G as they stand in that cycle, so a write of ``REPLAY_TIMEOUT``
or ``GRACE`` under traffic also applies to times taken before it.

An ACK advance leaves the grace FIFO when it becomes the ack floor. After a write raises
G, the ack floor, or link_floor, can therefore be younger than G while the advance as it
stood G ago is no longer held. A floor younger than G is not used until it is G old. Until
then the checker has no ack floor, the span is W, the timer check takes no floor time, and
the last ACK advance counts as less than G old for the early bound. This can only make the checker
more lenient, like a full grace FIFO. Without a raise of G the floor is never younger than
G, because it is taken when it is G old.

.. list-table:: Checker state, per direction
   :header-rows: 1
   :widths: 22 10 68

   * - Name
     - Bits
     - Meaning
   * - synced
     - 1
     - Set by the first good packet. Until then every DLLP is ignored.
   * - next_new (NN)
     - 12
     - Number expected for the next new packet
   * - last_ack (LA)
     - 12
     - Last acknowledged number as sent to the sender
   * - replay_active, replay_pos (RP)
     - 1, 12
     - A replay is in progress, and the number it expects next
   * - armed
     - 1
     - A receive error or link event has happened since the last good packet
   * - doubt
     - 1
     - A receive error or link event has happened, even before synchronization, and no
       forward jump has followed
   * - nak_credit
     - 4
     - NAKs not yet matched by a replay start, saturating at 15
   * - ack_floor, ack_floor_time
     - 12, 48
     - LA as it stood G ago, and the time of the newest ACK advance at least G old
   * - start_time
     - 48
     - Time of the last replay start seen without a receive error before it
   * - restart_time
     - 48
     - Time of the latest ACK advance, replay packet, receive error, or new packet into an
       empty window
   * - Grace FIFO
     - 16 x 60
     - ACK advances of the last G, with their times
   * - Slot table
     - 2,048 x 20
     - For each slot a good bit, the 12-bit number of the packet it holds, its last beat
       and whether that beat is half full
   * - link_down, link_hold, link_floor
     - 1, 1, 60
     - link_down is set while the sender's own port is down, and link_hold from the loss
       until G after the first ACK advance that follows the return. link_floor is the ack
       floor and its time as they stood at the loss.

The number of outstanding packets is out = (NN - LA - 1) mod 4,096. A slot is valid for
packet p only when it is good and its tag is p. After a core reset or a clear the checker
sweeps the slot table for 2,048 cycles (25.6 µs), and no slot is valid before the sweep
ends, so a replay in that time fills its slot. With ``CHECK_CONTROL`` bit 0 clear the
checker ignores both taps, and setting the bit again clears its state.

Order within a cycle
--------------------

The checker reads and writes its window state in one core cycle, in this order:

#. While the head of the grace FIFO is at least G old, it becomes the ack floor and is
   popped.
#. The DLLP of this cycle, if any, is applied.
#. The packet beat of this cycle is applied: a first beat is classified and reads the slot
   table, a last beat commits. A packet has at least two beats, and a beat is never both.
#. The timer checks run on the state after steps 2 and 3.

An ACK and a packet start in the same cycle are therefore applied ACK first, and the
packet is classified against the updated state. The checker does this by registering a
packet beat one stage longer than a DLLP. A DLLP tapped in the cycle right after a last
beat is judged before that packet's commit, which is harmless because an acknowledgement
cannot follow its packet by one cycle. Classification takes two cycles and uses the state
as of the first beat, and a two-beat packet commits from the second stage. The next
packet's first beat sees every earlier commit, in the window registers and in the slot
table.

Acknowledgements
----------------

For an ACK or NAK of number n with a good CRC, let k = (n - LA) mod 4,096.

* k <= out: if k > 0, LA becomes n, the advance and its time enter the grace FIFO one cycle
  later and restart_time becomes now. The ack floor is kept within 2,047 of LA, so the span
  is never ambiguous. A NAK, even with
  k = 0, adds one NAK credit.
* out < k <= 2,048: the DLLP acknowledges packets that were never sent
  (``EV_ACK_BEYOND``), and nothing else changes.
* k > 2,048: the DLLP is older than LA and is ignored, as the sender ignores it.

When the grace FIFO is full, the newest entry is overwritten with the new advance. This
can only make the checker more lenient.

Packets
-------

A packet is classified at its first beat and the result is applied at its last beat, only
if the packet ends good (END, good CRC, no code error, not aborted). Every packet, good or
bad, is dated from its first beat. A packet that ends bad arms the checker and restarts
restart_time, and changes nothing else. So do a code error,
a framing error, a deskew loss or an elastic buffer overflow reported by the receive
framer, and a link return, outside a packet. A receive-domain reset therefore arms the
checker through the deskew loss it causes.

Before the checker is synced, the first good packet p sets LA to p - 1 and NN to p and is
classified as new, with no earlier start and no ack floor. Until the first ACK or NAK after
that, a good packet p behind NN by more than out and at most W sets LA to p - 1 and is
taken as a replay start, because the sender still holds packets older than the one the
checker synchronized on. The first ACK or NAK after synchronization may likewise lie behind
LA. It then sets LA to its number and clears the grace FIFO.

Let back = (NN - p) mod 4,096 and span = min(W, (LA - ack_floor) mod 4,096 + out), or W
while there is no ack floor because it is younger than G (see State). The header number p
falls into one of four cases.

#. **New**, p = NN. With out >= W the packet would exceed the window
   (``EV_WINDOW_VIOLATION``, class 1) and nothing changes. Otherwise, if a replay was
   still unfinished, that is reported (``EV_LINK_ERROR`` when armed, else
   ``EV_REPLAY_ORDER``, case 4). The packet is written to its shadow slot, NN advances and
   the replay ends. A new packet into an empty window restarts restart_time. If doubt is
   set, it only clears doubt, because the packet may be the replay of an original the
   checker never saw. Otherwise, if the last ACK advance is at least G old or there was
   none, the packet also restarts the early bound (start_time), so a sender whose timer is
   too short is flagged after an idle window as well. The packet the checker synchronizes
   on never restarts the early bound, because the checker cannot know that the sender's
   window was empty.
#. **Replay**, 1 <= back <= span, which includes a packet acknowledged less than G ago
   whose slot has not been reused. Without an active replay this is a replay start, and a
   start past LA + 1 is reported (``EV_LINK_ERROR`` when armed, else
   ``EV_REPLAY_ORDER``, case 1). During a replay, with rback = (NN - RP) mod 4,096:

   * back = rback continues the replay.
   * back < rback skips ahead. That is legal when back >= out, because the skipped
     packets are acknowledged, and otherwise reported (case 2).
   * back > rback restarts the replay. A restart past LA + 1 is reported (case 3).

   RP then becomes p + 1, the replay stays active until RP reaches NN, and restart_time
   becomes now. The packet is compared with its slot when the slot is valid for it, and
   written into the slot otherwise (a fill).
#. **Forward jump**, armed and 1 <= (p - LA) mod 4,096 <= W. The card missed new packets,
   so the jump is logged (``EV_LINK_ERROR``, case 2) and the packet is taken as new. The
   skipped slots keep their old tags, and a later replay fills them.
#. Otherwise the packet lies outside the window (``EV_WINDOW_VIOLATION``, class 2) and
   nothing changes.

Every good packet disarms the checker.

Link loss of the sender's port
------------------------------

While the sender's own port is down, the sender receives nothing. The ACKs and NAKs
tapped meanwhile never reach it. The checker takes the link level of that port from link
control, and a drop of the level while it is synced is a link loss. At the link loss the
checker arms and sets doubt, keeps the ack floor as it stood G ago together with its time
(link_floor), sets link_down and link_hold and suspends its timer checks. At the link
return it clears link_down, arms again and restarts restart_time, and the timer checks
resume. While link_hold is set, classification and replay starts use the kept floor and
its time instead of the ack floor. link_hold clears G after the first ACK advance tapped
after the return, by which time the ack floor holds that advance.

The loss and the return are applied in step 3 of the cycle, like a receive error, and the
floor kept is the one after step 1. A second loss while link_hold is still set keeps the
first floor, and the kept floor is held within 2,047 of LA like the ack floor.
``CHECK_REPLAY`` shows link_down and link_hold.

The link returns on the skip ordered set given in Link return (see Clock loss and
recovery). The first packet the checker takes after a return is therefore the first to
start after that set, and the packets the sender sent before it are lost to the checker
as they are to the forwarding path.

Replay starts
-------------

A replay start is definite when the checker is not armed. For a definite start the timer
explains it when both hold: no earlier start, or t >= start_time - G + T, and no ack floor,
or t >= ack_floor_time + T. A definite start that the timer does not explain uses one NAK
credit, and with no credit left it is early (``EV_REPLAY_EARLY``). A start that the timer
explains uses no credit. Right after a receive error neither the check nor the credit
applies, because the real start may have been the packet the card lost. Every start is
logged (``EV_REPLAY_START``), and start_time becomes its time when it was definite.

Timer
-----

While packets are outstanding, the checker reports ``EV_TIMER_EXPIRY`` once when T has
passed since restart_time, and ``EV_REPLAY_MISSING`` once when T + G has passed. Both are
armed again by the next change of restart_time. A packet counts at the time of its first
beat but is applied at its last, so the checks wait while a packet is open. Its commit
either restarts the timer or, for a window violation, lets the check go ahead. G must cover the round trip the checker
cannot see: from the card's transmit pins to the sender, its receive pipeline and decision,
and its packet back to the card's packet tap.

Shadow data path
----------------

Every beat of every packet enters a beat FIFO of 511 beats, with a queue of 16 packet
descriptors beside it. An issue stage serves the packets in order, one SRAM command per
core cycle, and SRAM commands are always in packet order. The stage works from a registered
copy of its packet's descriptor. The copy takes every descriptor write in the same cycle as
the table, and when the stage moves on it loads the next descriptor together with that
cycle's writes, so the stage always sees the descriptor as it stands. The stage moves on in
the cycle in which it takes a packet's last beat, so it issues one command in every core
cycle across packet boundaries. Only a packet whose last beat was dropped costs a cycle
without a command. The stage's own results (reads issued, incomplete, wrong length) reach
the table in the cycle after the packet leaves, before the packet can retire. A packet
issues its reads or writes as its beats reach the head of the FIFO, without waiting for its
last beat. A packet that writes its slot (new, jump or fill) stops writing once it is known
to have ended bad or lost a beat, and its commit then clears the slot's good bit, so the
words it left in the SRAM are never compared. Packets outside the window are discarded.

Note that the slot of a writing packet p held packet p - 2,048. Only a sender whose window
is full and whose ACK of p - 2,048 is still on its way can replay that packet, and only as
long as it has not sent p. If a receive error turns the number of such a replay into p, the
replay of p - 2,048 that follows is written as a fill instead of being compared.

Read data returns in order and is compared beat by beat, and the check byte of each word is
checked against the data, the number and the beat. A failed check byte is an SRAM fault
(``EV_SRAM_FAULT``), never a mismatch. ``EV_REPLAY_MISMATCH`` is raised once for a packet,
after its last read, and only if the packet committed good. A replay longer or shorter than
its original, or with a different last-beat half flag, is a mismatch too. A beat that finds
the beat FIFO or the descriptor queue full is dropped, and the packet is reported at its
last beat (``EV_CHECKER_OVERRUN``). A partial compare reports ``EV_COMPARE_PARTIAL`` and
never a mismatch, and a partial write leaves the slot not good.

A window event (violation, order, start, early, link error) is raised 6 cycles after the
packet's last beat at the tap, and ``EV_REPLAY_MISMATCH`` about 29 cycles after it plus any
SRAM queueing. The timer events are exact to one cycle.

At the commit of a writing packet the slot table gets the good bit and the packet's number,
or a clear good bit if the write was partial or the packet ended bad.

In a mem-domain reset the reads in flight are abandoned (their packets report
``EV_COMPARE_PARTIAL``). A writing packet that is at the issue stage during the reset sends
no more writes, and its slot is cleared with its last beat. When
the SRAM controller reports how many queued writes were lost, the checker walks back over
the newest packets it wrote, up to 16, clearing slots until the lost writes are covered,
with one ``EV_SRAM_FAULT`` for each cleared slot. A stale word read later fails its check
byte, never a compare.

Short packets at the core rate
------------------------------

A 12-byte packet is two beats and takes two symbol times on the wire, so at the line rate
a two-beat packet reaches the tap every 3.2 core cycles. The tap sees one beat per core
cycle only while the receive framer drains a backlog from its elastic buffers and its own
FIFO after the card stalled it. That backlog is part of the standing backlog S (see
Admission of inserted traffic), which every insertion leaves below ``ADMIT_LIMIT`` - 1 + F
and the one long duplicate raises by at most 65 symbol times. At the reset limit of 42
and F = 5, at most 42 - 1 + 5 + 65 = 111 symbol times wait ahead of the tap when a stall
ends. The framer then reads one column per cycle while 1/1.6 = 0.625 columns arrive, so
the backlog falls by 0.375 column per cycle. A backlog of B symbol times gives a run of
8B/3 cycles at one beat per cycle, which for B = 111 is 296 cycles or 148 two-beat
packets. After the run, packets arrive at the line rate again.

An issue stage that spent a cycle between packets would take 3 cycles for each of these
packets and fall 148 - 296/3 = 49 packets behind in the run, against 15 free descriptors.
The stage above takes 2 cycles per packet, the rate at which they arrive, so the run
leaves no descriptors behind whatever its length. A packet holds its descriptor from its
first beat until its last answer retires, and at one packet per two cycles the queue then
holds at most 12 of its 16 descriptors and 14 of its 32 compare entries
(unit run ``checker_full_rate_stall`` at c94ac3e, 1,246 replays in runs of about 148 at
one beat per cycle, all compared). The run needs one SRAM word per core cycle, 80 M words
per second of the 100 M that the SRAM moves when the direction does not change. A replay is
all reads and new packets are all writes, and the three turnaround cycles where one follows
the other are made up within 12 core cycles. At the top level, ``checker_short_replay_long_dup``
has a long duplicate of a replayed packet hold the framer in the middle of a replay of
12-byte packets, and every replay must be compared.

A new packet of 64 beats writes its slot as its beats arrive, so it holds the issue stage
only while its own beats arrive, and the packets behind it are issued as they come. A
two-beat compare holds its descriptor for about 24 cycles from its first beat to its
retire, and a longer packet holds it longer only by beats during which no other packet
arrives. At one beat per cycle the queue therefore holds the packets that started within
the last 24 cycles, 12 whatever the mix of lengths, of the 15 that can be in use. The worst
case that the card's own bounds allow is new 512-byte packets among 12-byte packets at full
load, with the 296-cycle run after the longest stall. The unit run
``checker_long_full_rate_stall`` (one packet in fifty 512 bytes, the longest stall every
1,000 cycles) uses at most 12 descriptors there and compares all 1,146 replays at 5b56558,
and ``checker_long_then_short_full_load`` compares all 101 at the top level.

An issue stage that held a writing packet until its last beat would be taken for 64 cycles
after the last beat of each new 512-byte packet. In the run at one beat per cycle, 32
two-beat packets arrive in those 64 cycles and 12 more while the first compare behind them
waits for its answers, so that stage needs 1 + 32 + 12 = 45 descriptors and the spare. A
copy of 50d920f with 64 descriptors used at most 43 in the same unit run and 27 in a run
without the stalls, and with its 16 descriptors it reported 530 overruns and compared 884 of 1,146
replays.

Two-beat packets that alternate between writing and reading are beyond the SRAM at one beat
per cycle. Four core cycles give 5 memory cycles, and a written and a read packet need 7
(2 writes, 2 reads and 3 turnaround cycles). The pattern takes a sender that mixes new
packets into its replays, or a replay in which every second original was lost, so that
fills and compares alternate, and it must arrive in a run at the core rate. At the line
rate the same pattern needs 7 of 8 memory cycles and is compared in full. In a run at the
core rate the beat FIFO and the descriptor queue fill, and every packet that loses beats
is reported with ``EV_CHECKER_OVERRUN`` (unit run ``checker_full_rate_beyond`` at c94ac3e).

SRAM slot layout
----------------

.. list-table:: Shadow word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 63:0
     - Beat bytes as in the beat stream, byte 0 in bits 7:0, zero above a four-byte last beat
   * - 71:64
     - Check byte over the data, the sequence number and the beat number

Packet n occupies words ``{n[10:0], 0}`` to ``{n[10:0], 63}``. The check byte is a CRC-8
(polynomial 0x07, initial value 0xFF) over the 64 data bits, then the 12-bit sequence
number, then the 6-bit beat number, each least significant bit first. Any single-bit
difference in the number or the beat, as from a stuck address line or a slot left from the
previous lap, changes it, and an all-zero word fails it. A read from a wrong or stale
location therefore fails its check and is reported as an SRAM fault, never as a replay
mismatch.

What a correct sender sees
--------------------------

A correct sender never draws ``EV_REPLAY_MISMATCH``, ``EV_WINDOW_VIOLATION``,
``EV_REPLAY_EARLY``, ``EV_REPLAY_MISSING`` or ``EV_REPLAY_ORDER``, with up to two faults in
flight on the link (checked in the message model). ``EV_REPLAY_START``,
``EV_TIMER_EXPIRY``, ``EV_LINK_ERROR`` and ``EV_ACK_BEYOND`` are informational.

The checker cannot tell a correct sender in these cases, which you should avoid or read
with care:

* A corrupt-sequence rule turns a packet into the number the receiver expects next, while
  the card also missed the real packet. The checker's next new number then lags the
  sender, and later packets are reported as window violations.
* A rule moves a DLLP's number inside the sender's outstanding range. That forges an
  acknowledgement, and the checker follows it as the sender does.
* A DLLP is corrupted on the wire between the card and the sender. The checker has counted
  it, and the sender's later replay of those packets is reported.
* A slot is skipped by two forward jumps 4,096 numbers apart with no fill between them.
  This needs an overrun on the fill as well, and is not modelled.

Events
------

.. list-table:: Checker events
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Reported when
   * - ``EV_REPLAY_START``
     - A replay begins (informational)
   * - ``EV_REPLAY_MISMATCH``
     - A replayed packet that committed good differs from its shadow
   * - ``EV_WINDOW_VIOLATION``
     - A good packet would exceed the window, or lies outside it
   * - ``EV_ACK_BEYOND``
     - An ACK or NAK acknowledges packets that were never sent (informational)
   * - ``EV_TIMER_EXPIRY``
     - T has passed since the last restart with packets outstanding (informational)
   * - ``EV_REPLAY_EARLY``
     - A definite replay start that neither the timer nor a NAK explains
   * - ``EV_REPLAY_MISSING``
     - T + G has passed since the last restart with packets outstanding
   * - ``EV_REPLAY_ORDER``
     - A replay starts or restarts past LA + 1, skips unacknowledged packets, or is cut
       short by a new packet, while the checker is not armed
   * - ``EV_LINK_ERROR``
     - The same cases, or a forward jump over new numbers, while the checker is armed
       (informational)
   * - ``EV_SRAM_FAULT``
     - A shadow word fails its check byte
   * - ``EV_COMPARE_PARTIAL``
     - A comparison could not be completed
   * - ``EV_CHECKER_OVERRUN``
     - A beat found the beat FIFO or the descriptor queue full

Protocol models
===============

The ACK/NAK protocol with the checker is model-checked in two Murphi models, which
``make model`` runs with rumur outside CI.

* The message model (``model/replay_messages.m``) holds a sender, a receiver, the card with
  its hold queue and the checker, with 8 sequence numbers, a window of 4, a replay timeout
  of 3 ticks, a grace time of 1 tick and a hold queue of 2. One fault may be in flight: a
  CRC error on the wire, a rule that drops, duplicates or corrupts the number or CRC of a
  packet, or a rule that drops, duplicates, corrupts or withholds an ACK or NAK. A message
  that a state does not expect is an error. It checks that a correct sender draws no
  accusing event, and four variants plant a sender bug each (wrong replay data, a skipped
  number, a window overrun, no replay after a timeout) and must see it flagged. A fifth variant without faults checks progress:
  every packet is acknowledged in the end.
* The pipeline model (``model/replay_pipeline.m``) follows the checker cycle by cycle with
  its window state, slot table, beat FIFO (3 beats), SRAM queue (2) and one cycle of SRAM
  latency, for packets of two beats, and checks that the shadow holds the right data, that
  SRAM commands stay in order and that nothing deadlocks.

Each variant must finish within 300 seconds. All seven pass at commit 98ce238, after the
idle-window refinement (``runs/model_replay.md``):

.. list-table:: Model runs
   :header-rows: 1
   :widths: 22 46 16 16

   * - Variant
     - Checks
     - States
     - Time
   * - messages
     - A correct sender, one fault in flight, draws no accusing event
     - 8,573,828
     - 277 s
   * - bug1
     - Wrong replay data is flagged as a mismatch
     - 862,005
     - 30 s
   * - bug2
     - A skipped number is flagged as a window violation unless the checker is armed
     - 3,081,804
     - 99 s
   * - bug3
     - A window overrun is flagged
     - 1,175,348
     - 30 s
   * - bug4
     - No replay after a timeout is flagged as missing
     - 179,954
     - 6 s
   * - progress
     - Every packet can still be acknowledged, without faults
     - 304,876
     - 37 s
   * - pipeline
     - Slot table, staged writes, SRAM order and beat FIFO overrun against the message
       model's checker
     - 28,188,608
     - 247 s

The first message model, with three faults in flight, ran past ten minutes. ``make
model`` keeps one fault in flight. One run with two faults, made by hand before the
idle-window refinement, reached 81,411,520 states in 58 minutes without an error.

.. list-table:: What the models leave out
   :header-rows: 1
   :widths: 50 50

   * - Left out
     - Covered instead by
   * - More than one fault in flight in ``make model``, more than two in any run
     - Not covered
   * - Sender bugs together with card faults
     - The four bug variants run without faults
   * - Timers, NAK credits and grace lag in the pipeline model, packets longer than two
       beats
     - The message model covers timers and grace. Long packets take the same per-beat path.
   * - A sender-to-card delay other than zero
     - The grace margin G is applied on both sides
   * - SRAM faults, mem resets, lost writes
     - Checker unit test and top-level scenarios
   * - Link loss of the sender's port
     - Checker unit test and top-level scenarios
   * - Synchronization after a core reset or a clear
     - Checker unit test and reference model
   * - ``REPLAY_TIMEOUT`` and ``GRACE`` written under traffic (the models hold T and G fixed)
     - Checker unit test and reference model
   * - Liveness with faults
     - Progress is proved without faults only
   * - The limitations listed under What a correct sender sees
     - Documented, not modelled

.. list-table:: What the models found
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Failing case
     - Decision
   * - M1
     - A timer replay's first packet reaches the card with a bad CRC, so the checker sees no
       replay and reports it missing.
     - A receive error restarts the missing deadline.
   * - M2
     - The NAK credit was cleared when the checker's window was empty, though the sender held
       a packet the checker had seen only with a bad CRC. The second replay of a duplicated
       NAK was reported early.
     - Only replay starts use up credits.
   * - M3
     - New packet 1, sent before ACK 0 reached the sender, was taken as a timer restart, and
       the sender's timer replay was reported early.
     - As M8.
   * - M4
     - A legal timer replay began with a bad-CRC packet, and the next packet looked like a
       late start and was reported early.
     - No early check and no credit right after a receive error.
   * - M5
     - A corrupt-sequence rule forged packet 1 while the real packet 1 arrived bad.
     - Documented limitation, excluded from the model.
   * - M6
     - A timer replay and two NAK replays (a duplicated NAK), with a replayed packet seen
       as new.
     - NAK credits count up to 15, and a start that the timer explains uses none.
   * - M7
     - A start right after a receive error used the credit meant for the next replay.
     - As M4.
   * - M8
     - A replayed packet the checker had never seen looked like a new packet into an empty
       window and restarted the early bound.
     - A new packet into an empty window restarts the early bound only without doubt and
       when the emptying ACK is at least G old. That refinement came from the reference
       model on the wrong-timer sweep of review 5, and the message model passes with it.
   * - P1
     - In a variant with speculative shadow writes, a bad packet whose header read 4 was
       taken as a forward jump and wrote slot 0, which held packet 0 in its grace time. The
       replay of 0 then read packet 4's word.
     - Shadow writes wait for the packet's commit, and SRAM commands stay in packet order.

Emulator
========

In the emulator image each port's partner engine is the link partner of the device on that
port. It sends packets of its own, acknowledges the device's packets, and replays its own
packets when the device asks for it or its timer expires. The central region of one port
holds the units below, and port B mirrors port A.

.. list-table:: Emulator central region, port A
   :header-rows: 1
   :widths: 24 38 38

   * - Unit
     - Input
     - Output
   * - Partner engine ``u_engine_a``
     - The device's beats from receive framer A, its ACKs and NAKs among them
     - Packets and DLLPs to rule engine A
   * - Rule engine ``u_rules_a``
     - Partner engine A
     - Transmit framer A, through the registered slice
   * - Replay checker ``u_checker_a``
     - Receive framer A, and the acknowledgement tap of transmitter A
     - SRAM A
   * - Event capture ``u_events_a``
     - Link control, receive framer, rule engine, checker, transmit framer and partner
       engine of port A
     - Host port

The engine takes every beat that the receive framer offers, so the receive side never
stalls. Each engine has its own register window, and the interface description gives its
registers, its events and the outcome wherever two requests meet.

Generator
---------

Each port's partner engine sends packets whose length and payload are functions of the
sequence number n and a 32-bit seed that you set while the generator is stopped. A replay
therefore regenerates each packet exactly, and no retry buffer is kept. The interface
description gives the functions and a worked example.

* Length in words: 3 + floor(63 d / 128), which is 3 to 128, where the draw d is a keyed
  permutation of n[7:0]. Three rounds, each an XOR with one seed byte, a 4-bit S-box on
  both halves and a fixed bit order, are followed by an XOR with the fourth seed byte.
* Header: as in the link format, with the packet type from a register.
* Body word j, for j = 1 to length - 2: m(seed XOR {n, 1'b1, j[6:0], 12'b0}), with the
  32-bit xorshift step m.
* CRC: computed by the transmit framer.

The engine sends zero in the CRC field, which the beat stream reads as a zero syndrome.
The transmit framer computes the CRC of the bytes it sends and XORs it into that field
whatever the source of the packet, so a generated packet leaves with a valid CRC. The
framer takes only the kind, start, last, half and abort flags from its input and ignores
the bad-CRC and code-error flags, so a packet needs nothing else from a receive framer. A
corrupt-CRC rule XORs its pattern into the field before the framer and leaves the packet
bad.

The permutation takes every draw exactly once in any 256 consecutive numbers, whatever the
seed, and 63 d / 128 puts two or three of the 256 draws on each of the 126 lengths. Every
length therefore appears two or three times in any 256 consecutive packets, including
those across the wrap of the numbers, and 32 or 48 times in the 4,096 numbers. Three of the
256 draws fall on 3, 34, 66 and 97 words, and two on each other length. The length has a
period of 256 in n, which is the price of the exact bound. A permutation that also used
n[11:8] would spread two blocks of 256 differently, so a window across their boundary
could miss a length. The S-box makes the order within a block irregular, unlike the
earlier draw, which was linear in n and took only 64 of the lengths in an aligned block of
128. With seed 1, packets 0 to 19 have 113, 42, 74, 50, 3, 34, 5, 102, 90, 59, 49, 120,
13, 89, 65, 95, 109, 92, 57 and 79 words.

The draw takes one round in the cycle in which the packet is started, from the number
that the engine picks, and the other two rounds and the scaling in the next cycle, where
the length is registered. A replay therefore starts at the same rate and with the same
latency as a new packet.

The generator offers one beat per core cycle with two idle cycles between packets, 80 M
beats per second against the 50 M columns per second of the wire, so it keeps ahead of the
line at every length. It starts a packet only while the port's transmit FIFO holds fewer
than 16 beats. Those beats cover the 14 core cycles from the start to the packet's first
beat in the FIFO, so the wire stays busy, and the rule engine's standing backlog stays at
the level of a forwarding link, which leaves room under ``ADMIT_LIMIT`` for duplicates and
released ACKs at full load. With ``GEN_GAP`` at 0 the line is fully used. You lower the load
with ``GEN_GAP``, which holds each new packet for a number of core cycles after the end of
the engine's last packet, new or replayed. The responder's ACKs and NAKs leave during that
time and do not extend it, so the load stays the same however busy the device is.

Responder
---------

The engine acknowledges the device's packets in order. It sends ACK n for the newest
packet received in order with a good CRC, and NAK n, where n is the last good packet, on a
bad CRC or a sequence gap, once for each gap until the replay arrives. It runs its own
replay timer and replays every unacknowledged packet in order, by regeneration, after a
NAK or an expiry.

One DLLP waits at a time and carries the newest number when it leaves, so the responder
sends at most one ACK per device packet and merges them under load. A waiting NAK becomes
an ACK when the replay arrives before it has left. A device packet that arrives aborted
draws no response, as a nullified packet. By default the responder takes its expected
number from the first good packet after a core reset, so packets that the device sent
before the link came up count as received. For a strict start at a known number, clear
``RESP_CONTROL`` bit 1 and write ``RESP_EXPECT``.

A DLLP leaves the engine four core cycles after the device packet's last beat when no
packet is being sent (measured in the unit test), and otherwise after the packet in progress, at most 64 beats. The
pacing above keeps at most about 40 beats ahead of it in the rule engine and the transmit
FIFO, so it reaches the pins within about 2 µs of the device packet at full load. That
figure is derived, not measured.

Replay
------

A device ACK or NAK with a good CRC retires the packets up to its number, and a NAK also
requests a replay. The engine ignores one that is older than the last it accepted or that
acknowledges a packet never sent. A replay request waits for the end of the unit being
sent. The engine then regenerates LA + 1 to NS - 1 in order, ahead of any new packet, and
an ACK that arrives meanwhile moves the replay past the packets it retires. A NAK or an
expiry during a replay restarts it at LA + 1 after the packet in progress.

The timer restarts when an ACK or NAK retires packets, with every replayed packet, with a
new packet into an empty window and when the port's link returns, and it is held while the
link is down. Each restart takes effect one core cycle after its cause, and the timer
requests a replay ``GEN_TIMEOUT`` later. The first replayed packet leaves the engine five
cycles after the request. A stalled replay can therefore expire only when nothing leaves
the engine for a whole timeout, for example while the transmitter is held in reset.

The send window holds ``GEN_WINDOW`` packets, 2,048 at reset, the most that 12-bit numbers
allow. At the limit the generator waits, logs ``EV_ENGINE_WINDOW_FULL`` once and goes on
when an ACK frees the window.

Counters
--------

The engine keeps its fifteen 32-bit counters in one 16 x 32 LUT RAM (eight DPR16X4 cells)
instead of flip-flops. Each counter steps by at most one per cycle, because it has one
cause. Several counters step together, and the most in one cycle is eight:

.. list-table:: Counter steps in one core cycle
   :header-rows: 1
   :widths: 40 40 20

   * - Source
     - Counters
     - Most at once
   * - First beat of a unit leaving the engine
     - New, or replayed with replay by NAK and by timer, or ACK sent, or NAK sent
     - 3
   * - Device ACK or NAK, a cycle after its beat
     - Retired, device NAK, ignored
     - 2
   * - Device packet at its last beat
     - Accepted, bad, ahead or behind
     - 1
   * - Host write
     - Refused
     - 1
   * - Event register
     - Event lost
     - 1

A step therefore lands first in a 5-bit pending count of its own counter. One slot of the
RAM is read, added to its pending count and written back in every cycle. The slot is the
next in a sweep of the fifteen counters, or the counter that the host reads, and the sweep
waits for the read. A counter is visited at least once in 15 cycles plus one for each read
in between. Host requests reach the engine at least nine cycles apart (the answer and six
idle cycles), so at most two reads fall into that interval and a pending count never
exceeds 17 of the 31 it can hold. The sum that a read
writes back is also its answer, registered once, so a counter read is answered three cycles
after the request, within the engine's budget of 11. A read returns the same count as the
earlier flip-flop counters. The count includes every step up to the cycle before the read
reached the engine. A clear marks all counters as cleared and empties their pending
counts in one cycle, and each counter's next visit writes its new count over the stored
value.

Link loss in the emulator
-------------------------

Loss of one port's receive clock affects only that port. The other port's link, engine and
checker carry on. The drain and hold of the opposite transmitter is an inline action that
the central region requests from the shell, and the emulator's central region never
requests it. The engine of the lost port holds its timer while its link is down and ignores
the aborted unit that the receive framer closes at the loss. Its transmitter keeps sending,
up to the full window. Because the transmitters are never held, they send from the end of
their transmit reset, before any device clock is present, and a device (or a model of one)
must be ready for them from then on.

Test plan
---------

The emulator must pass these top-level tests:

* A clock stop on port A in mid-traffic. Port B keeps its link, its traffic and its
  acknowledgements throughout, and port A recovers within 100 µs of the clock's return.
* A replay of every packet in the window after a NAK and after a timer expiry. Every
  replayed packet equals its original byte for byte, with no retry buffer.
* A device packet with a bad CRC and a sequence gap. The engine sends one NAK for each and
  none again until the replay arrives.
* A change of seed while the generator runs is refused, and the same seed gives the same
  packets after a core reset.

The partner engine's unit tests (``tests/unit/partner/run.sh``) compare every generated
packet with a Python model of the generator functions, for seeds that reach the shortest
and the longest packets, under back-pressure and across the wrap of the numbers. They check
the refused writes, the responder's ACKs and single NAKs, the replays after a NAK, a NAK
inside a replay, an ACK inside a replay and a timer expiry, the timer held while the link
is down, the full window of 2,048 packets and its replay, the ``GEN_GAP`` wait with the
responder sending an ACK between the packets, and, with a model of the wire, that the paced
generator leaves no idle column between packets.

The counter cases read the counters at zero after reset, then make 572 reads, 16 refused
writes and 12 clears under traffic that steps up to three counters in a cycle, and compare
each answer with a shadow of the raised steps. They then force all fifteen counters to
step in every cycle for 400 cycles, with reads in between, and check that no pending count
passes 17, and step counter 6 from 0xFFFFFFFE through 0xFFFFFFFF to 1. The length sweep
generates all 4,096 numbers in the generator RTL for ten seeds, 0x00000000 and 0xFFFFFFFF
among them, and compares every length with the reference model. It checks both for all 126
lengths and for two or three of each in every window of 256 consecutive numbers. On the
earlier linear draw the same check finds a length 0 to 8 times in a window for every seed.
Six planted faults must each fail. At commit 061b2d3 the suite gives 26 passed, 0 failed.

Clock loss and recovery
=======================

Each port has a link control unit in the core domain with a clock monitor. The monitor
samples the top bit of a divide-by-16 counter on the receive clock, which toggles every
64 ns. The counter is reset by the board reset only, so it keeps running through every
receive reset, whether link control holds the domain or a soft reset bit does.
The clock counts as lost after 24 core cycles (300 ns) without a toggle, and as present
again after 640 core cycles (8 µs) of toggling without such a gap. The monitor ignores the
gap that the ECLKSYNCB and CLKDIVF sequence makes. Link control and the monitor are reset
by the core reset only.

When a partner's clock stops, the following happens in the inline image:

#. Link control drops the link, holds the receive domain in reset, flushes both sides of
   the elastic buffers and logs the loss if the link was up (``EV_LINK_DOWN``).
#. The receive framer closes any open unit with an aborted last beat, and every unit
   passes it on.
#. The central region requests a drain of the opposite transmitter. It finishes the unit
   on the wire, or ends it with EDB, sends two IDL columns and holds its clock and lanes
   static. The other device sees its link drop as it would without the card.
#. Hold queue releases toward the static transmitter wait.

While the clock is away, the edge clock runs and the divider is out of reset, so a
returning clock reaches the monitor at once. Once the clock is qualified, link control
stops ECLKSYNCB, resets CLKDIVF, releases it and starts ECLKSYNCB again, 20 core cycles
(250 ns) for each step. It then releases the receive reset and the flush, and the
opposite transmitter restarts with its release sequence (see Drain and hold). The lanes
align on the first COM, the framer deskews on a skip ordered set, link control raises the
link (``EV_LINK_UP``, with the outage and recovery times), and forwarding resumes at the
next packet start. The checker, the rules and the event log keep their state.

.. list-table:: Recovery after the clock returns
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Basis
   * - First toggle through the synchronizer
     - 0.1 µs
     - Design
   * - Clock qualification
     - 8 µs
     - Design, 640 core cycles
   * - ECLKSYNCB stop and CLKDIVF reset sequence
     - 1 µs
     - Design, 4 x 20 core cycles
   * - Alignment and deskew on the first skip ordered set after the release
     - 30.8 µs
     - 1,538 symbol times
   * - The next set, when the release falls inside the lane skew of a COM
     - 30.8 µs
     - 1,538 symbol times
   * - Wait for the next packet start
     - 1.3 µs
     - 65 symbol times
   * - Latency to the far pins
     - 1.0 µs
     - Upper end of the latency range (see Latency)
   * - Total
     - 73.0 µs
     - Limit 100 µs, 27.0 µs to spare

At commit 550992c the clock-stop scenarios of the top-level testbench measure 30.9 µs
(``clock_stop_mid_packet``), 31.4 µs (``clock_stop_between_packets``) and 31.9 µs
(``review6_hold_across_clock_loss``) from the clock's return to the first forwarded packet.
There the lanes aligned and deskewed on the first set after the release, so the second
skip interval of the budget was not needed.

Every lane searches all ten bit offsets at once, so one COM sets its alignment. Slipping one
bit per comma would need up to nine more intervals (277 µs) and miss the limit.

Link return
-----------

Link control releases the receive reset 9.0 to 9.2 µs after the clock returns to the
monitor: up to 0.1 µs for the first toggle of the divided clock through its synchronizer,
640 core cycles of qualification and 80 of clock sequence. The clock returns to the monitor
when the partner's clock starts again and when a core reset ends. No lane takes a symbol
before the release, and each lane aligns on the first COM that it receives after it. COM comes only in a skip ordered set and on all lanes in the
same symbol time, so the eight lanes normally align on the same set and hold its COM at the
head of their elastic buffers. The framer deskews on that COM column, and link control
raises the link one cycle later, before the framer parses the column.

A release inside the lane skew of a COM leaves that set to the later lanes only. Link
control then restarts the alignment. When some lanes have aligned and the others have not
within 56 core cycles (700 ns, the framer's skew limit of 32 symbol times and the
synchronizers), it holds the receive domain in reset and flushes the elastic buffers again
for 20 core cycles. The lanes are released again about 1.0 µs after the first of them
aligned, and all of them then align on the next set. A lane skew beyond the limit restarts
the alignment on every set, so the link stays down until link control takes the port down
at its lane limit (see Lanes that do not align).

A receive reset is not a clock loss. Link control keeps the link up and the clock
qualified, and the lanes are released by the domain reset itself, two receive cycles after
its request ends, without the 9.0 µs of qualification and clock sequence. A partial
alignment after it is restarted in the same way, with the link kept up. The rest of this
subsection applies from that release, with the start of the reset in place of the link loss
and forwarding in place of the link. A packet that is arriving when the reset starts is
closed aborted, and the checker takes it as a bad packet.

The link is therefore back on the first skip ordered set whose COM reaches every lane at
the card's pins after the receive release. Where the release fell inside the skew of a
COM, this needs the next set to come at least 1.1 µs (55 symbol times) after that COM
reached its last lane, which a partner sending at its skip interval does. The units of
that port follow this rule:

* Every packet and DLLP that starts after that set is forwarded and reaches the checker,
  as on a link that never went down.
* Every unit that starts after the link was lost and before that set is lost. It is
  neither forwarded nor seen by the checker, and no rule counts it.
* A set whose COM reaches the pins 9.0 to 9.2 µs after the clock returns, or within
  0.1 µs of the release of a receive reset, may or may not be the one. When it reaches
  only some lanes after the release, the link comes back on the next set. A testbench
  must accept either set, but the same one for forwarding and for the checker.

Skip ordered sets come at most 1,538 symbol times apart, so the link is back within
30.8 µs of the release, plus the lane skew. The lane unit test ``link_return``
(``tests/unit/lane/run.sh`` at commit 27b42c8) moves a set across the release in steps of
60 ns, with lane skews of 0 to 21 and of 0 to 32 symbol times. In the returns where the
release fell inside the skew (7 and 10 of 14), the lanes were released again 976 to
992 ns after the first one aligned, and the link was back on the next set 30.95 to
31.54 µs after the first release. At commit f8446e9 the test also moves a set across the
release of 13 receive resets of 1 µs in the same steps. In the 7 and 10 of them whose
release fell inside the skew, the lanes were released again 976 to 992 ns after the first
one aligned and forwarding came back on the next set 31.05 to 31.65 µs after the release,
with the link up throughout. In ``clock_stop_between_packets`` (``python3 tb/run_tests.py
--only clock_stop_between_packets`` at commit 0f5fde0) partner A's clock returns at
80.0 µs. Its set at 80.02 µs comes before the release, and the link is back on the next
one at 110.72 µs. Packet 112 starts at 110.64 µs and is lost. Packet 113 starts at
110.82 µs and is the first that the checker sees, as a forward jump (``EV_LINK_ERROR``).

Lanes that do not align
-----------------------

Link control waits for every lane to be aligned and the framer to be deskewed. The wait
starts at the receive release after a clock return or the core reset, and with the link up
in the first cycle in which a lane or the deskew is missing, for example at a receive
reset. It runs on through every restart of a partial alignment and ends when the link is
up. When it reaches ``ALIGN_LIMIT`` (80 µs at reset), link control treats the port as
down:

#. It logs ``EV_LANE_NOT_ALIGNED`` with the lanes that were still missing at the last
   partial alignment. All eight are named when no lane aligned, and none when every lane
   aligned but the framer found no common COM column.
#. It drops ``link_up`` and raises ``rx_lost``. In the inline image the central region
   then drains the opposite transmitter as after a clock loss, so the other
   device sees its link drop as it would without the card. In the emulator that port's
   partner engine sees its link down.
#. It flushes the elastic buffers and re-arms the lanes once. Every later partial
   alignment restarts them as in Link return, so the lanes are retried on every skip
   ordered set for as long as the port is down.

As soon as every lane aligns and the framer deskews, link control raises the link and logs
``EV_LINK_UP``, whose outage and recovery fields then both count from the lane event.
``rx_lost`` falls and the opposite transmitter restarts with its release sequence. One lane
event is logged per wait. A clock loss ends the wait, and it logs ``EV_LINK_DOWN`` only if
the link is still up, never once the port is down for its lanes. After a clock return the opposite transmitter restarts at the
receive release as usual, so the other device sees its link come back for the length of
the limit before it drops again.

The limit must be longer than the longest wait of a healthy link, which is two skip
intervals. The counter advances on the core's microsecond tick, so the port goes down 79 to
80 µs after the wait starts.

.. list-table:: Longest wait of a healthy link
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Basis
   * - First set missed, because the release falls inside its lane skew
     - 30.76 µs
     - 1,538 symbol times
   * - Re-arm after the partial alignment
     - 0.95 µs
     - 56 + 20 core cycles
   * - Next set, on which every lane aligns
     - 30.76 µs
     - 1,538 symbol times
   * - Lane skew
     - 0.64 µs
     - Framer's limit, 32 symbol times
   * - Partner clock 200 ppm slow
     - 0.01 µs
     - 61.5 µs x 200 ppm
   * - Total
     - 63.1 µs
     - Limit 79 to 80 µs, at least 15.9 µs (half a skip interval) to spare

A lane that recovers aligns on the first COM that reaches it afterwards. The re-arm after a
partial alignment ends within 1 µs of each set, so that COM is normally the next set. It is
the one after when the lane recovers inside the skew of a set, or when the next set falls
in the re-arm at the limit.

.. list-table:: Forwarding after a lane recovers
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Basis
   * - Next set after the lane recovers
     - 30.76 µs
     - 1,538 symbol times
   * - A set lost to the re-arm, and the re-arm itself
     - 31.71 µs
     - 1,538 symbol times and 76 core cycles
   * - Lane skew
     - 0.64 µs
     - Framer's limit
   * - Release sequence of the opposite transmitter (inline image)
     - 0.94 µs
     - 18 + 6 + 16 + 6 + 1 symbol times
   * - Wait for the next packet start
     - 1.3 µs
     - 65 symbol times
   * - Latency to the far pins
     - 1.0 µs
     - Upper end of the latency range (see Latency)
   * - Total
     - 66.4 µs
     - Limit 100 µs, 33.6 µs to spare

You can change the limit through ``ALIGN_LIMIT`` in the port window. Link control compares
the wait with it in every cycle, so a write takes effect in the cycle after it is taken. A
value at or below the time already waited takes the port down at once, a larger one moves
the limit of the wait in progress, and a write while the port is down for its lanes applies
to the next wait. Writing 0 turns the limit off, so link control then waits for the lanes
without end. A value from 1 to 63 can take a healthy link down.

A lane that fails while the link is up keeps its alignment, because a lane only gives it
up in a receive reset. The framer then loses its deskew at the next skip ordered set, which
starts the wait, and the lane event names no lane if every lane still shows aligned when
the limit is reached. The top-level testbench does not cover this case.

The lane unit test ``link_ctl_lanes`` (``tests/unit/lane/run.sh``) checks link control
alone: the event and its mask 79 to 80.2 µs after a receive reset and after a receive
release, ``rx_lost`` held high through every re-arm, the return on the first set after the
lane, the limit turned off, lowered and raised during a wait, and a healthy return over two
sets with no event. At commit d6c4608 the top-level scenarios give these results, each
partner clock returning at 80.0 µs (inline) or 100.3 µs (emulator):

.. list-table:: Lanes that do not align, top-level scenarios at d6c4608
   :header-rows: 1
   :widths: 30 10 20 40

   * - Scenario
     - Lanes
     - Lane event
     - Result
   * - ``lane_stuck_a``
     - 0x04, low
     - 168.34 µs
     - Partner B loses its link at 168.74 µs, nothing from A is forwarded
   * - ``lane_stuck_recovers_a``
     - 0x20, alternating
     - 168.34 µs
     - Lane back at 200.0 µs, link on the set at 202.96 µs, first packet at port B
       4.1 µs after the lane
   * - ``emu_lane_stuck_a``
     - 0x04, low
     - 188.55 µs
     - ``LINK_STATUS`` shows the port down, port B logs nothing
   * - ``emu_lane_stuck_recovers_a``
     - 0x20, alternating
     - 188.55 µs
     - Lane back at 220.0 µs, first ACK of a fresh device packet 2.5 µs after the lane

With the link control of commit 6ec8554 all four scenarios and the unit test fail.

Event capture
=============

Each direction has one event capture unit. It takes a pulse, a code, a sequence number and
an info word from each of five sources: link control and the receive framer of the
receiving port, the rule engine, the checker, and the transmit framer of the sending port.
Every source has a four-entry buffer, stamped with the core timestamp (core cycles of 12.5
ns since the core reset) in the cycle its event is raised. The events and their stamps are
registered at the unit's inputs before they reach the buffers. One record a cycle enters
the store, the oldest head first and ties in source order. The store is thus in timestamp
and source order. Every source can raise an event in every cycle, and five raised at once
are stored within five cycles. A lone event is counted in ``EVENT_COUNT`` from the sixth
core cycle after the one in which it is raised, when the store's output register first
holds it.

The store holds 2,048 records, enough for one event for every packet of a full-window
replay. A record that finds the store full is discarded and counted, and so is an event
that finds its source buffer full. The count is held as a pending ``EV_EVENTS_LOST``
record stamped with the time of the first lost event. It competes with the source buffers
by that timestamp, compared in all 48 bits however long it waits, and takes the first slot
that the host frees. Losses after it start a new count. A core reset clears the store.
The record layout, the registers and every code are in the interface description.
