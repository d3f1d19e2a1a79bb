=============================
Controller image interface
=============================

This document gives what is seen at the pins and registers of the controller image, and the
outcome wherever two requests meet on one address or resource. The design behind it is in
"Controller image specification". Sites, banks, I/O standards, clock settings and the SDRAM,
RGMII and QSPI interface budgets are in its section "Pins and clocks".

Top-level ports
---------------

Every active-low port ends in _n. Inputs from the host, the PHYs and the DIO lines are
asynchronous to the internal clocks unless a clock is named.

.. list-table::
   :header-rows: 1
   :widths: 22 9 69

   * - Port
     - Dir
     - Function
   * - clk_ref
     - in
     - 25 MHz reference oscillator, input of PLL A and of the reset sequencer
   * - reset_n
     - in
     - device reset, asynchronous. Resets every domain, and the SDRAM contents are then
       declared lost.
   * - sdram_clk
     - out
     - SDRAM clock, 100 MHz from clk_sdram_out
   * - sdram_cke
     - out
     - clock enable, low during a reset by reset_n or loss of PLL A lock, high otherwise
   * - sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - command, NOP during reset and in slots without work
   * - sdram_ba[1:0], sdram_a[12:0]
     - out
     - bank, row and column address (bank = byte offset [12:11], row = [25:13], column =
       [10:2])
   * - sdram_dq[31:0]
     - inout
     - data, driven only in write slots
   * - sdram_dqm[3:0]
     - out
     - byte masks, high where a byte of a write beat is not written, high during reset and
       initialization, low otherwise
   * - rgmii0_txc, rgmii1_txc
     - out
     - transmit clock, 125 MHz from clk_tx90, 90 degrees after the data
   * - rgmii0_tx_ctl, rgmii0_txd[3:0] and port 1
     - out
     - transmit data, both edges of clk_tx
   * - rgmii0_rxc, rgmii1_rxc
     - in
     - receive clock from the PHY, 125 MHz
   * - rgmii0_rx_ctl, rgmii0_rxd[3:0] and port 1
     - in
     - receive data, both edges of the receive clock
   * - rgmii0_mdc, rgmii1_mdc
     - out
     - MDIO clock, 2.5 MHz while a management frame runs
   * - rgmii0_mdio, rgmii1_mdio
     - inout
     - MDIO data
   * - rgmii0_phy_rst_n, rgmii1_phy_rst_n
     - out
     - PHY reset, low while the MAC CONTROL bit PHY_RESET is set
   * - rgmii0_int_n, rgmii1_int_n
     - in
     - PHY interrupt
   * - qspi_sclk
     - in
     - QSPI clock from the host, at most 25 MHz, low when idle
   * - qspi_cs_n
     - in
     - QSPI chip select, a transaction runs while it is low
   * - qspi_io[3:0]
     - inout
     - QSPI data, driven by the image only in the answer of a READ
   * - host_irq_n
     - out
     - host interrupt, low while mailbox word 7 is not zero, high while the clk_core domain is
       in reset
   * - dio[63:0]
     - inout
     - digital I/O lines, driven from OUT where DIR is 1, inputs after reset

Register map
------------

The register bus carries 32-bit registers at byte addresses. Cores reach it at
0x1000_0000 and the host through the QSPI bridge. A write takes only the bytes whose byte
enables are set, and the QSPI bridge always writes whole words. Reading a register has no side
effect except where a table says so (semaphores). An address that no table lists answers with a
bus error. A core then takes a load or store access fault, and the QSPI status byte reports it.
Reset values are those after a reset of the clk_core domain.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Base
     - Block
   * - 0x1000_0000
     - system control
   * - 0x1001_0000
     - machine timer
   * - 0x1002_0000
     - semaphores (0x000 to 0x07C) and mailboxes (0x100 to 0x11C)
   * - 0x1003_0000 + 0x100 × b
     - cache control of bank b (0 to 3)
   * - 0x1004_0000 + 0x100 × c
     - latency monitor of core c (0 to 5)
   * - 0x1005_0000
     - digital I/O
   * - 0x1006_0000, 0x1007_0000
     - MAC 0, MAC 1
   * - 0x1100_0000 + 0x1_0000 × c
     - scratchpad of core c (16 KB)

System control
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x5256_3601
     - chip identifier
   * - 0x04
     - STATUS
     - R, W1C
     - see fields
     - [5:0] core c held in reset by CORE_RESET (R), [13:8] port of core c has a load
       outstanding (R), [16] QSPI write overflow (W1C), [17] QSPI write error (W1C),
       [18] SDRAM initialization done (R), [19] SDRAM protocol error, sticky until the next
       SDRAM domain reset (R)
   * - 0x08
     - CORE_HOLD
     - RW
     - 0x0000_003F
     - [5:0] core c held, no fetch. Set while the core runs, the bit stops it before its next
       instruction, and clearing it resumes there. Only a reset moves the core to 0x0000_0000.
   * - 0x0C
     - CORE_RESET
     - RW
     - 0x0000_0000
     - [5:0] core c held in reset while the bit is 1 (a level, not self-clearing). After the
       bit is cleared the core stays in reset until its port has no load outstanding, which
       STATUS [5:0] shows.
   * - 0x10
     - DOMAIN_RESET
     - RW1S
     - 0x0000_0000
     - request a reset of one domain, [0] clk_core, [1] clk_bank, [2] clk_sdram, [3] MAC 0 TX,
       [4] MAC 1 TX, [5] MAC 0 RX, [6] MAC 1 RX. Writing 0 has no effect. A bit reads 1 until
       RESET_STATUS shows that domain in its reset sequence, and for at least eight cycles after
       the last write that set a bit.
   * - 0x14
     - RESET_STATUS
     - R
     - 0x0000_0000
     - [6:0] domain in its reset sequence (bit order as DOMAIN_RESET), [7] the last SDRAM
       domain reset kept the contents
   * - 0x18
     - SCRATCH
     - RW
     - 0x0000_0000
     - free for software

STATUS [5:0] and [13:8] follow core control and the ports from the first cycle after a reset,
and [18] and [19] follow the SDRAM side two cycles later. After a reset of the clk_core domain
the ports' load flags can read 1 while a load caught by the reset is still being answered.

RESET_STATUS is synchronized from the sequencer on clk_ref. Its reset value reads only in the
first two cycles after the clk_core domain leaves reset, which no QSPI READ can reach. A domain
reads as in its reset sequence from at most 200 ns after the access cycle of the write that
requests it until its reset has been released and the release seen back in clk_ref. The 200 ns
are two clk_ref synchronizer flops, the edge detect and the sequencer step, then two clk_core
flops in the sequencer and two in system control (160 ns in simulation).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Reset
     - Seen by the host during it
     - Seen after it
   * - reset_n, PLL A lock loss
     - QSPI READ status bit 1 while clk_core is in reset
     - RESET_STATUS bits of the domains still in their sequence read 1 and then 0, [7] reads 0.
       STATUS [18] reads 1 about 200 µs after the SDRAM domain leaves reset.
   * - clk_core domain (DOMAIN_RESET bit 0)
     - The write that requests it is answered. Then QSPI READ status bit 1.
     - Every clk_core register at its reset value, RESET_STATUS [0] reads 1 until the release
       has been seen back in clk_ref and then 0.
   * - clk_bank domain (bit 1)
     - RESET_STATUS [1] reads 1, cache control commands have no effect
     - RESET_STATUS [1] reads 0. The ECC counters and the occupancy restart from 0. The
       banks take requests once their tag sweep has ended, about 3.4 µs after the release.
   * - clk_sdram domain, requested (bit 2)
     - RESET_STATUS [2] reads 1 from at most 200 ns after the request through the pulse and the
       release, so a slot wait shorter than that ends before it does. [7] reads 1
       from the moment the sequencer sees the reset taken at a slot end. STATUS [18] reads 0 and
       [19] is cleared.
     - RESET_STATUS [2] reads 0 and [7] reads 1. STATUS [18] reads 1 about 0.3 µs after the
       release.
   * - clk_sdram domain, wait cut after 10.24 µs
     - As requested, but [7] reads 0 from the cut
     - RESET_STATUS [7] reads 0, the contents are lost
   * - MAC domains (bits 3 to 6)
     - The domain's RESET_STATUS bit reads 1
     - The bit reads 0

A host-requested reset lasts more than 2.60 µs (a count of 65 clk_ref cycles that starts once
the sequencer sees the reset) and ends only after the FIFOs to the neighbouring domains have
been cleared at both ends. A clk_sdram request waits for an SDRAM slot that leaves no read burst
behind, and if none ends within 256 clk_ref cycles (10.24 µs) the reset is taken at once and
RESET_STATUS bit 7 reads 0. A reset by reset_n or by loss of PLL A lock also clears bit 7.

Machine timer
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 9 17 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00, 0x04
     - MTIME low, high
     - RW
     - 0
     - 64-bit count of clk_core cycles, one step per cycle
   * - 0x08 + 8c, 0x0C + 8c
     - MTIMECMP c low, high
     - RW
     - 0xFFFF_FFFF
     - 64-bit compare value of core c (c = 0 to 5)
   * - 0x40 + 4c
     - MSIP c
     - RW
     - 0
     - [0] software interrupt of core c

The timer interrupt of core c is pending from the cycle after MTIME becomes equal to or greater
than MTIMECMP c (unsigned). A 64-bit value is read as high, low, high, and read again if the two
high words differ.

Semaphores and mailboxes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 9 9 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + 4n
     - SEMAPHORE n
     - R, W
     - free
     - n = 0 to 31. A read returns 1 and takes the semaphore for the reading master if it was
       free, and returns 0 otherwise, also to its owner. A write by the owner releases it, and
       a write by any other master has no effect. The data written is ignored.
   * - 0x100 + 4n
     - MAILBOX n
     - RW
     - 0
     - n = 0 to 7, plain words. host_irq_n is low while MAILBOX 7 is not zero, from the
       second clk_core edge after the access cycle of the write.

The masters are numbered 0 to 5 for the cores and 6 for the QSPI bridge. A reset of core c
releases every semaphore that core c owns. A QSPI READ that the host repeats because status bit 0
was 0 reads the semaphore only once, and the repeat returns the result of that read (QSPI host
port).

Cache control
~~~~~~~~~~~~~

One block per bank b at 0x1003_0000 + 0x100 × b.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 9 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - COMMAND
     - R, W
     - 0
     - write [0] FLUSH, [1] INVALIDATE (both set, flush first), read [0] command pending. A
       write while a command is pending or while the bank domain is in reset has no effect.
   * - 0x04
     - STATUS
     - R
     - 0
     - [0] command pending, [11:8] write-buffer entries in use (0 to 8)
   * - 0x08
     - CORRECTED
     - R
     - 0
     - [15:0] lookups that corrected a single-bit error, saturating
   * - 0x0C
     - UNCORRECTABLE
     - R
     - 0
     - [15:0] lookups that met an uncorrectable word, and evictions and flush write-backs
       that carried one to SDRAM, saturating
   * - 0x10
     - INJECT
     - RW
     - 0
     - test only. [0] arm, [1] double-bit, [7:2] data bit index i. The next port B data write
       of the bank after the register changes to an armed value stores the word with bit i
       inverted, and with bit i + 1 (modulo 64) too if [1] is set.

FLUSH drains every write-buffer entry in use at its start and then writes back every line
that is dirty in the bank. Command pending reads 1 until the flush is complete. From then on
SDRAM holds every line that was dirty at the start of the flush and every store that the bank
accepted before that start, unless a later store has changed the bytes again. A line dirtied
after the start may or may not be written back, and a line evicted by a miss during the flush
is written back by that eviction. Loads and stores are served normally during a flush, and a
load of a line waiting for its write-back is answered from the bank with its current bytes. The
write-backs use only SDRAM slots that no core's eviction or drain claims, so a flush never
delays a core, and under full load it has no time bound. A flush of a bank with nothing dirty
and nothing buffered takes about 17 µs.

INVALIDATE clears every valid bit of the bank in a sweep of 256 clk_bank cycles, so dirty data
is lost, and leaves the write buffer to drain. FLUSH and INVALIDATE written together run the
flush first. The counters are cleared by a reset of the bank domain.

Latency monitors
~~~~~~~~~~~~~~~~

One block per core c at 0x1004_0000 + 0x100 × c. A latency is the number of clk_core cycles
from the first cycle in which the core presents an SDRAM load to the cycle in which it takes the
answer. Every load is counted, at any rate of the cores. A load answered in cycle d is seen in
these registers from cycle d + 4, and by cycle d + 27 at the latest.

.. list-table::
   :header-rows: 1
   :widths: 12 17 9 9 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - MAX
     - R
     - 0
     - [19:0] largest latency
   * - 0x04
     - COUNT
     - R
     - 0
     - SDRAM loads timed, including those served from the held half (a load of any size
       inside the held 32-bit half), saturating
   * - 0x08
     - OVER
     - R
     - 0
     - loads with a latency above 125 cycles (2.5 µs), saturating
   * - 0x0C
     - CONTROL
     - R, W
     - 0
     - write [0] = 1 clears every counter and bin, read [0] clearing in progress (16 cycles),
       [1] a load is being timed
   * - 0x10
     - LOCAL
     - R
     - 0
     - loads of any size served from the held half (one cycle each), saturating. COUNT minus LOCAL is the
       number of loads that went to a bank.
   * - 0x40 + 4k
     - HISTOGRAM k
     - R
     - 0
     - k = 0 to 15, loads with a latency of 8k to 8k + 7 cycles, bin 15 also every latency of
       128 cycles or more, saturating, 0 while clearing

Digital I/O
~~~~~~~~~~~

The block at 0x1005_0000 holds line n in bit n of a low word (lines 0 to 31) or in bit n − 32 of
a high word. Byte enables apply to SET, CLEAR and EDGE as to every other register.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 12 43

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00, 0x04
     - IN low, high
     - R
     - 0
     - filtered input level of each line, read whatever the direction
   * - 0x08, 0x0C
     - OUT low, high
     - RW
     - 0
     - output level of each line
   * - 0x10, 0x14
     - DIR low, high
     - RW
     - 0
     - 1 = line driven from OUT
   * - 0x18, 0x1C
     - SET low, high
     - W
     -
     - 1 sets the OUT bit, 0 leaves it. Reads 0.
   * - 0x20, 0x24
     - CLEAR low, high
     - W
     -
     - 1 clears the OUT bit, 0 leaves it. Reads 0.
   * - 0x28
     - FILTER
     - RW
     - 0
     - [7:0] N. IN takes a new level once it has been at the synchronizer output for N + 1
       consecutive clk_core cycles, so 0 passes every level.
   * - 0x30, 0x34
     - RISE low, high
     - RW
     - 0
     - rising edge interrupt enable
   * - 0x38, 0x3C
     - FALL low, high
     - RW
     - 0
     - falling edge interrupt enable
   * - 0x40, 0x44
     - EDGE low, high
     - R, W1C
     - 0
     - set when IN changes in a direction whose enable is set in that cycle, cleared by
       writing 1
   * - 0x60 + 4k
     - ROUTE k
     - RW
     - 0xFFFF_FFFF
     - k = 0 to 7, line 8k + i in bits [4i + 3:4i], value 0 to 5 selects the core whose
       external interrupt the line raises, other values none

A write of OUT, SET, CLEAR or DIR reaches the pin at the clk_core edge that ends its access
cycle. A new level on a pin reaches IN FILTER + 2 clk_core edges after the first edge
that samples it, and the same edge sets EDGE if the direction is enabled. The core's meip
follows one edge later. A level held on the pin for (FILTER + 2) × 20 ns always reaches IN, and a
pulse of at most (FILTER − 1) × 20 ns never does. Between the two the outcome depends on where
the clock edges fall.

Core c's meip is high while any line routed to c has its EDGE bit set, for core 4 also while
MAC 0's interrupt is raised and for core 5 while MAC 1's is. After a reset of the clk_core domain
IN reads 0 until the synchronizer and the filter have passed each line's level (FILTER + 2
cycles), and no EDGE bit is set by it because RISE is 0.

Ethernet MACs
~~~~~~~~~~~~~

MAC 0 has its registers at 0x1006_0000 and MAC 1 at 0x1007_0000. Core 4 sees the buffers of
MAC 0 and core 5 those of MAC 1 at 0x2000_0000, the RX ring at 0x0000 to 0x1FFF and the TX
buffer at 0x2000 to 0x2FFF. The buffer window takes one request per cycle and answers it in the
next cycle. It takes no request while clk_core is in reset, nor in the cycle in which a release
reads its frame header (RX_RELEASE below).

.. list-table::
   :header-rows: 1
   :widths: 26 16 29 29

   * - Offset in the window
     - Content
     - Load
     - Store
   * - 0x0000 to 0x1FFF
     - RX ring
     - the ring word
     - bus error, no effect
   * - 0x2000 to 0x2FFF
     - TX buffer
     - the buffer word
     - the bytes whose byte enables are set
   * - 0x3000 to 0x3FFF
     - none
     - bus error
     - bus error, no effect

Each received frame is stored at a word-aligned offset of the ring as a header word followed by
the frame bytes, FCS included. The header holds the frame length in bytes in [10:0] and zero in
[31:11]. Byte n of a frame whose header is at offset H lies at offset (H + 4 + n) mod 8,192,
bytes in little-endian order within a word, so a frame may continue at offset 0. The next
header follows at H + 4 + the length rounded up to a multiple of 4, modulo 8,192. The ring is
empty when RX_HEAD equals RX_TAIL. One word is always left free, so the ring holds at most
8,188 bytes of headers and frames. Frames are stored whole or not at all, and only frames of 64
to 1,522 bytes with a good FCS are stored.

RX_TAIL moves past a frame only after its header and all its bytes are in the ring. It moves
within 8 RX clock cycles and 5 clk_core cycles after the last byte of the frame (the first RX
clock edge with RX_CTL low), and RX frames steps and IRQ_STATUS [0] is set in the same cycle. A
write to RX_RELEASE releases the oldest frame not yet released, and has no effect when every
frame that RX_TAIL shows has been released already. RX_HEAD moves past the frame within four
clk_core cycles of the write. Releases written in quick succession are served in order, one
every two cycles. A released frame may be overwritten from then on.

A write of TX_SEND with [0] = 1 queues the frame given by TX_START and TX_LENGTH in a send queue
of four frames. Frames are sent in the order queued. Each is sent as seven bytes 0x55, the
start delimiter 0xD5, TX_LENGTH bytes of the TX buffer from TX_START (the offset wraps at
4,096), zero bytes up to 60 bytes, and the FCS. At least 12 byte times of idle follow before
the next preamble. A queued frame starts only while CONTROL [1] is set. The first preamble
byte of a frame queued while the MAC is idle leaves within 4 clk_core cycles and 8 clk_tx
cycles of the write.

The TX side reads each word of a frame once, while it sends the frame. A store to a word of a
frame that is queued or being sent may or may not be seen in the frame, and a store in the same
cycle as the read of that word can send a mix of old and new bytes. The FCS is computed over the
bytes read, so the frame is well formed either way. Software changes a frame only while
TX_SEND [0] reads 0, or keeps frames being sent and frames being prepared in separate parts of
the buffer.

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 12 49

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x4
     - [0] RX enable, [1] TX enable, [2] PHY_RESET (phy_rst_n low while set)
   * - 0x04
     - STATUS
     - R
     -
     - [0] RX clock present, [1] RX in reset, [2] TX busy (a frame queued or being sent),
       [3] PHY interrupt asserted (rgmiiN_int_n low), [4] TX in reset. [0] reads 1 once a
       window of 64 clk_core cycles has counted the RX clock at 105 MHz or more, and 0 after a
       window that counts it below 98 MHz or eight cycles without it, so a 25 MHz or 2.5 MHz
       clock reads 0 at every read ("Controller image specification", section RX clock loss).
   * - 0x08
     - RX_HEAD
     - R
     - 0
     - [12:2] ring offset of the oldest frame not released
   * - 0x0C
     - RX_TAIL
     - R
     - 0
     - [12:2] ring offset at which the next frame will be stored
   * - 0x10
     - RX_RELEASE
     - W
     -
     - any write releases the oldest frame
   * - 0x14
     - TX_START
     - RW
     - 0
     - [11:2] TX buffer offset of the frame to send
   * - 0x18
     - TX_LENGTH
     - RW
     - 0
     - [10:0] frame length in bytes without the FCS, at most 1,518, shorter frames padded to 60
   * - 0x1C
     - TX_SEND
     - R, W
     - 0
     - write [0] = 1 queues the frame. Read [0] sending (a frame queued or being sent), [1]
       queue full
   * - 0x20 to 0x38, 0x50, 0x54
     - counters
     - R
     - 0
     - see below
   * - 0x3C
     - COUNTER_CLEAR
     - W
     -
     - [0] = 1 clears every counter
   * - 0x40
     - MDIO_COMMAND
     - RW
     - 0
     - [31] start (reads 1 while busy), [26] write, [25:21] PHY address, [20:16] register,
       [15:0] write data
   * - 0x44
     - MDIO_DATA
     - R
     - 0
     - [15:0] data of the last read
   * - 0x48
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] events as IRQ_STATUS
   * - 0x4C
     - IRQ_STATUS
     - R, W1C
     - 0
     - [0] frame stored, [1] send ended (sent or aborted), [2] frame dropped, [3] PHY interrupt
       (falling edge of rgmiiN_int_n), [4] MDIO frame ended

Unused bits read as zero. An enabled event raises the external interrupt of core 4 (MAC 0) or
core 5 (MAC 1), as a level, while IRQ_STATUS & IRQ_ENABLE is not zero.

Each counter is 32 bits wide and stops at 0xFFFF_FFFF. A received frame is counted once, under
the first reason in the table that applies to it. A frame that starts while CONTROL [0] is clear
is ignored and not counted, and so are bytes before the start delimiter.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Offset
     - Counter
     - Counts
   * - 0x20
     - RX frames
     - frames stored in the ring
   * - 0x54
     - RX error
     - frames with RX_ER during the frame (RX_CTL high on the rising edge and low on the
       falling edge)
   * - 0x50
     - RX oversize
     - frames longer than 1,522 bytes
   * - 0x2C
     - RX runt
     - frames shorter than 64 bytes, counted from the byte after the start delimiter
   * - 0x28
     - RX CRC
     - frames with a wrong FCS
   * - 0x24
     - RX ring full
     - frames that did not fit into the free part of the ring
   * - 0x30
     - RX reset
     - frames cut by an RX reset or by loss of the RX clock
   * - 0x34
     - TX frames
     - frames sent whole
   * - 0x38
     - TX aborted
     - frames cut or dropped from the queue by a TX reset, and TX_SEND writes refused because
       TX_LENGTH was above 1,518

A frame cut by an RX reset or by loss of the RX clock is counted once the RX clock runs again.
IRQ_STATUS [2] is set whenever one of the RX counters from 0x24 to 0x30 or at 0x50 or 0x54
steps, and [1] whenever TX frames or TX aborted steps. After RX leaves reset the MAC waits for
RX_CTL low, so it stores the next frame that starts, never the rest of one in progress.

A management frame runs while MDIO_COMMAND [31] reads 1. It has 32 preamble bits of 1, start
01, the operation (10 read, 01 write), PHY address, register and turnaround, then 16 data bits,
most significant bit first, 64 bits in all. MDC runs at 2.5 MHz (20 clk_core cycles, 10 high
and 10 low) during the frame and is low otherwise. The MAC changes MDIO when MDC falls, and
the PHY takes it when MDC rises, 200 ns later. For a read the MAC releases MDIO for the
turnaround and the data bits, and takes each data bit from the pin 40 to 60 ns before the MDC
rising edge that ends the bit, which leaves the PHY 300 ns after the previous rising edge to
drive it. mdio_oe is low outside a frame.

Scratchpads
~~~~~~~~~~~

The scratchpad of core c is at 0x1100_0000 + 0x1_0000 × c (16 KB, byte enables honoured). An
access beyond 16 KB in the window answers with a bus error. The core tile accepts the access in
the cycle after the grant, performs it in the next cycle in which the core leaves its scratchpad
data port free, and answers three cycles after accepting it, or four when the core used the port
in between. An access that is not answered within eight cycles, because the core is in reset
(by CORE_RESET or with its domain) or in its first cycle after reset, ends with a bus error.
CORE_HOLD does not block host accesses.

QSPI host port
--------------

The target is an SPI mode 0 device. qspi_sclk is low when idle, the image samples qspi_io on
rising edges and changes its outputs on falling edges. A transaction starts when qspi_cs_n falls
and ends when it rises. The command byte is sent on qspi_io[0], most significant bit first, and
qspi_io[3:1] are ignored during it. Address and data are sent four bits per clock,
most significant nibble first, with qspi_io[3] carrying the most significant bit of each nibble.
Clocks are counted as rising edges from the first one after qspi_cs_n falls.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Command
     - Clocks
     - Format
   * - WRITE 0x02
     - 16 + 8N
     - command (1 to 8), address (9 to 16), then N data words of 8 clocks each. Word k is
       written to address + 4k with every byte enabled. Each word is posted to the register
       bus as it completes, and a word not complete when qspi_cs_n rises is dropped.
   * - READ 0x0B
     - 48
     - command (1 to 8), address (9 to 16), 22 dummy clocks (17 to 38), status byte (39, 40)
       and the data word (41 to 48), both driven by the image. The image drives qspi_io from
       the falling edge after clock 38 and releases it at the falling edge after clock 48 or
       when qspi_cs_n rises. Further clocks are ignored.
   * - any other
     - 8
     - ignored until qspi_cs_n rises, qspi_io not driven

The host stops driving qspi_io after the falling edge that follows clock 16 of a READ.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status bit
     - Meaning
   * - 0
     - answered, the data word is the value read
   * - 1
     - clk_core is in reset, bit 0 is 0
   * - 2
     - a posted word (WRITE data or a read) found the bridge queue full and was dropped since
       STATUS bit 16 was last cleared
   * - 3
     - this read got a bus error
   * - 4
     - a posted WRITE word got a bus error since STATUS bit 17 was last cleared
   * - 7:5
     - 0

Bits 2 to 4 read 0 unless bit 0 is 1. When bit 0 is 0 the host repeats the READ with the same
address until bit 0 is 1. A repeat is not posted to the register bus. Its status byte and data
word come from the answer of the read already posted, so a read is performed once however often
it is repeated, and the host learns the outcome of a read with a side effect, such as taking a
semaphore. The dummy count covers six masters ahead of the bridge with scratchpad transfers of
five cycles, with no SCLK period to spare, and is derived in "Controller image specification",
section QSPI target. A read that waits longer, for example behind transfers to the scratchpad of
a core in reset, is answered to a repeat.

An answer is delivered at clock 48 of a READ whose status bit 0 is 1, and a later READ of the
same address is performed again. The following cases decide what a READ returns.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - READ of the same address as the last read, whose answer was not delivered
     - A repeat. It returns that answer, once the answer has arrived.
   * - READ cut short by qspi_cs_n before clock 48, then a READ of the same address
     - The second READ is a repeat, also when the first showed bit 0 = 1.
   * - READ of another address while an answer is not delivered
     - A new read is posted and the earlier answer is never returned. The earlier read stands
       with its side effect, so a semaphore it took stays taken by the host until the host
       writes it.
   * - WRITE between a READ and its repeat
     - No effect on the repeat, which returns the value read before the WRITE.
   * - READ that finds the bridge queue full
     - Not performed. Once the words ahead of it are done, it is answered with bits 0 and 3
       set, and bit 2 unless STATUS bit 16 was cleared since the drop. A repeat returns that
       answer.
   * - clk_core reset
     - READs during the reset show bit 1, and a read posted during it is not performed. A
       read with no answer when the reset starts, or posted during it, is answered after the
       reset with bits 0 and 3 set. A read answered before the reset keeps its answer, and
       its repeat returns it, although the reset has released every semaphore.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Host timing
     - Min
     - Max
   * - qspi_sclk frequency
     -
     - 25 MHz
   * - qspi_sclk high or low time
     - 18 ns
     -
   * - qspi_cs_n low to the first rising edge
     - 10 ns
     -
   * - last rising edge to qspi_cs_n high
     - 10 ns
     -
   * - qspi_cs_n high between transactions
     - 40 ns
     -

The QSPI interface timing in "Pins and clocks" of "Controller image specification" derives
the margins of the image from these minima and from the assumed host figures that it lists.
The host drives command bit 7 when qspi_cs_n falls and every later bit after a falling edge.

Successive READs pace themselves by their length. WRITE words arrive every 8 clocks (320 ns at
25 MHz). The bridge queue of four words overflows when the other masters keep the register bus
with scratchpad transfers for longer than the queue covers, and a word dropped then sets STATUS
bit 16 and status bit 2 of the next READ. Words posted while clk_core is in reset are dropped
without a report, because STATUS is reset with that domain. After a clk_core reset the host
writes again only once a READ has been answered with status bit 0 set.

Cache bank channels
-------------------

Each cache bank runs on clk_bank and meets the core ports, its bank crossing and cache control
on the channels below, which the bank testbench also drives. A channel with valid and ready
moves one item in a cycle in which both are high, and an offered item stays unchanged until it
is taken, except where the table says otherwise. Per-port channels carry the index p of the
core port.

.. list-table::
   :header-rows: 1
   :widths: 32 9 59

   * - Port
     - Dir
     - Function
   * - rst_bank
     - in
     - bank domain reset. req_ready stays low during it and during the tag sweep that follows.
   * - rst_slot
     - in
     - the slot side end of the bank crossing is being cleared. The bank clears its issued
       flags, offers no fill or message and takes no answer until it falls.
   * - req_valid[p], req_ready[p], req[p]
     - in, out, in
     - request of port p (bank_req_t: store, seq, dword, wdata, be). req_ready is the stage 1
       grant, at most one port a cycle, and never in a cycle in which a load that returned to
       stage 1 is issued again.
   * - rsp_valid[p], rsp[p]
     - out
     - answer to port p for one cycle (bank_rsp_t). RSP_LOAD carries the 64-bit word and the
       error flag, RSP_ACCEPT and RSP_REFUSE the store's seq. A refused port's later stores
       of another seq get no answer. A store answer may come one cycle later than its stage 5
       when a fill answer of the port takes that cycle, and store answers keep their order.
       rst_bank clears rsp_valid and req_ready at once, at any moment relative to clk_bank.
   * - fill_valid, fill_ready, fill
     - out, in, out
     - fill request (b2s_fill_t: core, line, critical dword), one per miss that books a fill,
       lowest-numbered core first among those waiting. Withdrawn while rst_slot is high.
   * - b2s_valid, b2s_ready, b2s
     - out, in, out
     - B2S_EVICT (also with core FLUSH_CORE = 6 for a flush write-back), B2S_URGENT and
       B2S_DRAIN, in that order of preference, never B2S_FILL. A B2S_DRAIN offered and not
       yet taken can be withdrawn when a fill of its line is booked, and is offered again
       after the install.
   * - s2b_valid, s2b_ready, s2b
     - in, out, in
     - answer at the head of the bank's answer queue (s2b_msg_t). S2B_FILL_CRIT carries the
       critical dword in data[63:0]. S2B_FILL_LINE stays at the head while the bank answers the
       loads attached to its fill, one a cycle. s2b_valid is cleared at the first clk_bank edge
       of the FIFO clear and can be high in the cycle in which rst_slot rises, which the bank
       ignores.
   * - cc_flush, cc_invalidate
     - in
     - one-cycle command pulses from cache control
   * - cc_inject[7:0]
     - in
     - the INJECT register, synchronized, acted on when it settles on a new armed value
   * - cc_done_toggle
     - out
     - toggles when a command completes
   * - cc_corrected_gray, cc_uncorrectable_gray, cc_occupancy_gray
     - out
     - ECC counters (16 bits) and write-buffer entries in use (4 bits), gray coded
   * - dbg_inject_*, dbg_close_*, dbg_lookup_*, dbg_port_b_*
     - in, out
     - test hooks, inactive when left open as in the image

Requests that meet
------------------

SDRAM data
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A load and an older store of the same core to the same bytes
     - The load returns the store's bytes, whether or not the store has been accepted. A dword
       with an uncorrectable error answers with the error flag until every byte of it has been
       stored again (below).
   * - A load and a younger store of the same core
     - Cannot meet, because the core waits for every SDRAM load before its next instruction.
   * - A store and a load of another core to the same bytes
     - The load returns the store's bytes if the store was accepted before the load's
       serialization point (stage 5 for a hit, the fill merge for a miss), else the old bytes.
       Which comes first is free. After the storing core's FENCE completes, every load that
       any core presents later returns the store or a newer value.
   * - Stores of two cores to the same bytes
     - Both are accepted, in the order in which they reach stage 5 of the bank, and the later
       one stays. The order is free.
   * - Two stores of one core
     - Accepted in program order and seen by every core in program order, also across banks.
   * - Stores of two cores to one line
     - Both merge into the line's open entry, whoever opened it.
   * - Loads of two cores missing on one line
     - One SDRAM read. The later load attaches to the earlier fill and is answered from the
       whole line. If it reaches stage 5 while the fill's S2B_FILL_LINE is answering, it returns
       to stage 1 and hits after the install. If it reaches stage 5 after the line was taken and
       before it is installed, it is answered there from the fill line with the buffered bytes,
       unless it came within an edge of the take, in which case it returns to stage 1.
   * - A load and a drain of the entry holding its bytes
     - The load takes the entry bytes as they stand in stage 5, and the entry retires only after
       the load has passed stage 5.
   * - A store and the close of its line's entry in one cycle
     - The store is merged first and the drain includes it. A store after the close opens a new
       entry.
   * - A fill and a drain of one line
     - The SDRAM drain is not issued until the fill has installed, and the install merges the
       buffered bytes. A line that is resident drains on port B.
   * - A load of a line waiting in an eviction buffer
     - Served from the eviction buffer.
   * - A load of a dword with an uncorrectable error and stores of any cores to its bytes
     - The load is answered with the error flag until every byte of the dword has been stored
       since the error, and then with the stored bytes, whether the last stores have drained
       into the array or still wait in the write buffer. The stores may have any size and
       order and drain in separate entries.
   * - A scrub and a newer port B write of the word
     - The scrub is dropped and the newer data stays.
   * - A lookup and a port B write of the same word in one cycle
     - The lookup takes the written value.
   * - A held half and a later store of another core to it
     - The held half returns the value of the original load, as if both halves had been read
       together. A FENCE of the reading core discards the held half.
   * - A flush and stores or loads of its bank
     - Stores accepted during a flush are drained normally. The flush covers the entries
       present and the lines dirty at its start. A line dirtied later may or may not be
       written back. A load of a line waiting for its write-back returns its current bytes.

Register bus and scratchpads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Transfers of the host and the cores
     - One transfer at a time, round-robin from the master after the one served last. The order
       between masters is free, and each master's transfers complete in its own order.
   * - An SDRAM store and a later register bus store of one core
     - The register bus store may be seen first, because SDRAM stores are posted. A FENCE
       between them orders them.
   * - Two masters reading one free semaphore
     - The first one granted gets 1 and owns it, the other gets 0. Which one is free.
   * - A release by a master that does not own the semaphore
     - No effect.
   * - Two masters writing one register or mailbox word
     - The later transfer stays. The order is free.
   * - A second cache control command while one is pending
     - Ignored. The writer waits for the pending bit to clear.
   * - A core access and a host access to one scratchpad in the same cycle
     - The core's access goes first and the host access takes the next free cycle, so a core
       read in that cycle sees the old word and any later access sees the host's write.
   * - A host write and a fetch of the same word in one cycle
     - The fetch returns an undefined word. The host writes code only while the core is held
       by CORE_HOLD.
   * - A write to MTIMECMP c and the timer interrupt
     - The interrupt follows the new value from the cycle after the write.

Digital I/O lines
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - SET and CLEAR, or OUT, of one line by two masters
     - Never in one cycle, because the register bus carries one transfer at a time. The later
       transfer decides the OUT bit, and which is later is free.
   * - SET and CLEAR of one line in two consecutive accesses
     - Each acts at the edge that ends its access cycle, so the line ends as the second access
       says and the pin shows the first level for one cycle.
   * - A write of 1 to an EDGE bit and a new edge of that line in its access cycle
     - The bit stays set, so the edge is not lost.
   * - A write of FILTER and a level waiting in the filter
     - The waiting level is taken after the old count. A level that reaches the synchronizer
       output after the write uses the new one.
   * - A write of RISE or FALL and a change of IN in its access cycle
     - The change is judged by the old enable. An enable never records an earlier change.
   * - A write of ROUTE while the line's EDGE bit is set
     - The interrupt moves to the new core from the second edge after the access cycle.

Ethernet MACs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two masters writing one MAC register
     - The register bus serializes them and the later write stays. The order is free.
   * - A MAC event and a W1C write of its IRQ_STATUS bit in one cycle
     - The bit stays set.
   * - A counter step and a COUNTER_CLEAR write in one cycle
     - The counter restarts from the events counted in that cycle, usually none or one.
   * - A frame stored and an RX_RELEASE write in one cycle, with every earlier frame released
     - The release has no effect and the new frame stays.
   * - An RX_RELEASE write and a frame that needs the space it frees
     - The RX side sees the new head about 100 ns after the write. A frame that reaches the
       freed space earlier is dropped as ring full.
   * - A load of a released frame
     - May return bytes of a newer frame.
   * - A TX_SEND write while the queue is full
     - Ignored, nothing is counted.
   * - A TX_SEND write with TX_LENGTH above 1,518
     - Not queued. TX aborted steps and IRQ_STATUS [1] is set.
   * - A TX_START or TX_LENGTH write while frames are queued
     - Affects only later TX_SEND writes.
   * - A store to the TX buffer and the sending of a frame that covers the word
     - As the reading rule above. The frame may carry the old or the new bytes, or a mix in the
       word read in that cycle, always with a matching FCS.
   * - CONTROL [1] cleared while a frame is sent
     - The frame completes. Queued frames wait until the bit is set again.
   * - CONTROL [0] cleared while a frame is received
     - The frame is received and stored as usual. Frames that start later are ignored.
   * - An MDIO_COMMAND write while a management frame runs
     - Ignored.

Resets and accesses
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Reset
     - Access that meets it
     - First access after it ends
   * - One core
     - Its posted stores drain, its load completes in the port and the answer is discarded,
       its register bus transfer completes and the answer is discarded.
     - The core fetches from 0x0000_0000 unless held, and its first SDRAM load meets the
       2.5 µs bound.
   * - clk_core domain
     - Loads outstanding get no answer. Every store posted to a port is still accepted. A QSPI
       READ reports status bit 1, a posted QSPI WRITE word is dropped.
     - Every core is held by CORE_HOLD. A register bus access of the host is served normally.
       A FENCE of a released core waits for the stores that survived the reset.
   * - clk_bank domain
     - The ports hold cp_req_ready low and keep their load and their unaccepted stores. Cache
       control commands have no effect.
     - After the bank's tag sweep (about 3.4 µs), each port sends its load and then its stores
       from the oldest, with their sequence numbers, and the bank takes the first store of
       each port whatever its number. The first load misses (dirty data was lost) and the
       bound applies again.
   * - clk_sdram domain, requested
     - Taken at the end of an SDRAM slot that leaves no read burst behind. Hits are served.
       Misses, evictions and drains wait and are resent by the banks.
     - The first miss after initialization (0.28 µs) meets the bound and reads the kept
       contents, unless the slot wait was cut and RESET_STATUS bit 7 reads 0.
   * - clk_sdram domain, by reset_n or PLL A lock
     - Every domain of PLL A is reset with it.
     - The SDRAM contents are undefined.
   * - MAC TX
     - The frame being sent ends with one byte time of TX_EN and TX_ER, so the PHY sends an
       error symbol. Every queued frame is dropped. Both are counted under TX aborted, after
       which TX_SEND reads 0. The TX buffer and the registers are kept, and TX_SEND writes are
       queued and dropped in turn while the reset lasts. STATUS [4] reads 1.
     - TX_SEND queues and starts a frame normally.
   * - MAC RX or loss of its RX clock
     - The frame being received is dropped and counted under RX reset once the RX clock runs.
       Frames in the ring, RX_HEAD and RX_TAIL are kept, and releases still work. STATUS [1]
       reads 1, and STATUS [0] reads 0 while the clock is lost. RX leaves reset 1,024 clk_core
       cycles (20.5 µs) after the start of the first 64-cycle window in which the clock counts
       as present (at least 1,012 cycles after a 125 MHz clock starts). A DOMAIN_RESET of the RX domain is
       released only once the clock runs.
     - The next frame that starts after RX leaves reset is stored.
   * - clk_core domain, for the MACs
     - Both MACs' registers and counters take their reset values, so PHY_RESET holds the PHYs
       in reset. The send queue is emptied, the frame being sent is cut without an error
       symbol, a management frame is cut, and the RX ring is emptied (RX_HEAD and RX_TAIL 0).
     - The buffer window takes a request in the first cycle after the reset. RX stays in reset
       until its clock has counted as present for 1,024 clk_core cycles, as after a clock loss.
   * - qspi_cs_n high
     - A completed word is posted, a partial word is dropped, a READ whose address was taken
       is still performed on the register bus (taking a semaphore, for example) and its
       answer is kept for a repeat.
     - The first rising edge samples command bit 7. A READ of the same address returns the
       kept answer, and a READ of another address returns its own data.
