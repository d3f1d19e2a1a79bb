=================================
Controller image specification
=================================

The image is a six-core real-time controller on a Lattice LFE5U-85F in the CABGA554 package.
Six RV32IM cores run from private 16 KB scratchpads and share 64 MB of 32-bit SDR SDRAM
through a 128 KB write-back cache of four banks. Two gigabit Ethernet MACs (RGMII), 64 digital
I/O lines and a QSPI host port complete it. A host loads code into the scratchpads over QSPI
and releases the cores. The product promise is a memory bound. Every load that misses the
cache returns to its core within 2.5 µs, and every core can move 16 MB/s of fills, with all six
cores missing continuously and every fill evicting a dirty line. The bound comes from a fixed
SDRAM slot frame and is checked by per-core latency monitors.

Release 1.0 is the complete image closed on speed grade 8. Release 2.0 closes the same source
on grade 7 and grade 8 and adds per-core way locking to the cache banks.

The external interfaces, the register map and the outcome of every access that can meet
another on one address or resource are given in "Controller image interface".

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 40 8 22 30

   * - Unit
     - Count
     - Clock
     - Estimate each (LUT, EBR, MULT18)
   * - RV32IM core with 16 KB scratchpad
     - 6
     - clk_core 50 MHz
     - 2,800, 8, 4
   * - Core port (store queue, phase-bit crossings, load slot, held half)
     - 6
     - clk_core and clk_bank
     - 900, 1, 0
   * - Cache bank (tags, data, write buffer, miss table, eviction buffer, SECDED)
     - 4
     - clk_bank 75 MHz
     - 3,200, 19, 0
   * - Slot side (drain scheduler, slot table, six slot clients)
     - 1
     - clk_sdram 100 MHz
     - 2,500, 2, 0
   * - SDR SDRAM controller, 32 bits
     - 1
     - clk_sdram 100 MHz
     - 1,800, 2, 0
   * - Gigabit MAC with RX ring, TX buffer and MDIO
     - 2
     - clk_tx, RX clock, clk_core
     - 2,000, 6, 0
   * - Latency monitor
     - 6
     - clk_core
     - 600, 1, 0
   * - QSPI target, register bus, timer, semaphores, system control
     - 1
     - qspi_sclk, clk_core
     - 1,200, 2, 0
   * - Digital I/O
     - 1
     - clk_core
     - not in the estimate
   * - Clocks and reset sequencer (two PLLs)
     - 1
     - clk_ref 25 MHz
     - small, not in the estimate

Cores
-----

Each core is an in-house RV32IM implementation with machine mode only and Zicsr. Multiply uses
four MULT18X18D per core, shifts use the same multipliers and take three cycles, and divide is
iterative (36 cycles). The register file is held in two EBR, which adds a pipeline stage, so a
taken branch or jump takes three cycles. There is no A extension, so cores
synchronize through the semaphore registers and FENCE. Memory order is RVWMO, with the
stronger property that the stores of one core are seen by every other core in program order.

Other instructions without a multiplier take one cycle, and a load holds the next instruction
for one cycle when its destination matches either source field of that instruction (the
compare reads those fields whatever the format). An SDRAM access is registered toward the core
port in the cycle after it starts. A store completes in the cycle in which the port takes it,
and a load in the cycle in which the port's answer arrives (cp_rsp_valid), with the answer's
data, so a load served from the held half takes three cycles. A load answered with an
uncorrectable error completes as a load access fault (mtval the load address) and writes no
register.

A core resets to address 0x0000_0000 and stays held (no fetch) while its CORE_HOLD bit is set.
Set while the core runs, the bit stops it before its next instruction, and clearing it resumes
there. Only a reset moves the core to 0x0000_0000.
The register bus reset value of CORE_HOLD holds every core, so the host loads each scratchpad
before it releases the core.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Core address
     - Size
     - Target
     - Access
   * - 0x0000_0000
     - 16 KB
     - own scratchpad
     - fetch, load, store
   * - 0x1000_0000
     - 256 MB window
     - register bus (map in "Controller image interface")
     - load, store
   * - 0x2000_0000
     - 12 KB
     - own MAC buffers, cores 4 and 5 only
     - load, store
   * - 0x4000_0000
     - 64 MB
     - cached SDRAM
     - load, store, FENCE
   * - any other address
     -
     -
     - access fault

Instruction fetch outside the scratchpad raises an instruction access fault. A scratchpad
access takes two cycles. A register bus access holds the core until its response arrives, so
register bus stores are not posted and their errors are precise. SDRAM stores are posted into
the core port. An SDRAM load holds the core until the port answers.

Cores 4 and 5 reach the buffers of MAC 0 and MAC 1 through the buffer port of their tile, which
is enabled by a parameter of the tile. A load or store there is registered toward the MAC in
the cycle after it starts, holds the core until the MAC answers and completes in the answer
cycle, so it takes three cycles when the MAC answers in the cycle after it accepts. An error
answer gives a load or store access fault. On cores 0 to 3, and from 0x2000_3000 on every
core, the window is unmapped.

Control and status registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - CSR
     - Address
     - Content
   * - mstatus
     - 0x300
     - MIE (bit 3) and MPIE (bit 7) writable, MPP reads 11
   * - misa
     - 0x301
     - 0x4000_1100 (RV32IM), writes ignored
   * - mie, mip
     - 0x304, 0x344
     - MSIE/MSIP bit 3, MTIE/MTIP bit 7, MEIE/MEIP bit 11
   * - mtvec
     - 0x305
     - base in bits [31:2], bit 0 selects vectored mode for interrupts
   * - mstatush
     - 0x310
     - reads 0
   * - mscratch, mepc, mcause, mtval
     - 0x340 to 0x343
     - standard machine trap registers
   * - mcycle, minstret and high halves
     - 0xB00, 0xB02, 0xB80, 0xB82
     - 64-bit counters of clk_core cycles and retired instructions
   * - cycle, instret and high halves
     - 0xC00, 0xC02, 0xC80, 0xC82
     - read-only copies of the counters
   * - mvendorid, marchid, mimpid
     - 0xF11 to 0xF13
     - 0
   * - mhartid
     - 0xF14
     - core number 0 to 5

An access to any other CSR, or a write to a read-only CSR, raises an illegal instruction
exception. WFI waits for a pending enabled interrupt.

Exceptions and interrupts
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - mcause
     - Event
     - mtval
   * - 0
     - instruction address misaligned
     - target address
   * - 1
     - instruction access fault (fetch outside the scratchpad)
     - fetch address
   * - 2
     - illegal instruction
     - instruction word
   * - 3
     - EBREAK
     - address of the instruction
   * - 4, 6
     - load or store address misaligned
     - data address
   * - 5
     - load access fault (unmapped address, register bus error, uncorrectable ECC error on an
       SDRAM load)
     - data address
   * - 7
     - store access fault (unmapped address, register bus error)
     - data address
   * - 11
     - ECALL
     - 0
   * - 0x8000_0003
     - machine software interrupt (msip of the core in the timer)
     -
   * - 0x8000_0007
     - machine timer interrupt (mtime at or above the core's mtimecmp)
     -
   * - 0x8000_000B
     - machine external interrupt (DIO edges routed to the core, and the MAC of core 4 or 5)
     -

When several enabled interrupts are pending the external one is taken first, then the software
one, then the timer. Misaligned loads and stores are never split. Posted SDRAM stores cannot
fail, so they raise no exception.

Scratchpad
~~~~~~~~~~

The scratchpad is 16 KB in eight EBR used as a true dual-port memory. Port A serves
instruction fetch. Port B serves the core's data accesses and the host's register bus
accesses, the core first. A host access takes the next cycle in which the core leaves port B
free. A fetch of a word that port B writes in the same cycle returns an undefined word, so code
is written only while the core is held.

Core ports
----------

A core port connects one core to the four banks. Its core side runs on clk_core and its bank
side on clk_bank. The core side counts posted stores against the store queue depth
(SQ_DEPTH = 4), writes each store into the store queue, holds the address of the outstanding
load and answers FENCE. The bank side reads the queue, numbers and sends the stores, forwards
queued stores into a load's answer and replays refused stores.

The store queue is one LUT RAM of four entries, written on clk_core and read on clk_bank once
the count of posted stores has crossed as a 3-bit gray code. An entry is written again only
after the count of accepted stores has crossed back, so no entry changes while the bank side
may read it. A load crosses as a phase bit, and its address stays in the core side's register
while it is outstanding. The answer crosses back as a phase bit, and the core side reads the
bank side's answer register, which holds still until the next bank load. The bank running and
load busy flags cross through two flops. A FENCE never crosses.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Core tile signal
     - Direction
     - Meaning
   * - cp_req_valid, cp_req_ready
     - to port, from port
     - request handshake. A store is posted once it is taken.
   * - cp_req
     - to port
     - op (LOAD, STORE, FENCE), addr (byte offset [25:0] in SDRAM), wdata, be
   * - cp_rsp_valid, cp_rsp
     - from port
     - load answer. rdata is the addressed 32-bit word, error marks an uncorrectable ECC error.
   * - cp_fence_done
     - from port
     - one-cycle pulse when every store older than the FENCE has been accepted by a bank
   * - cp_discard
     - to port
     - drop the held half (any non-SDRAM data access, trap or interrupt entry)
   * - port_busy
     - to core control
     - a load is outstanding in the port, also one whose answer will be dropped
   * - mon_load_start, mon_load_done, mon_load_local
     - to the latency monitor
     - first request cycle of a load, answer cycle, load served from the held half

Stores and acceptance
~~~~~~~~~~~~~~~~~~~~~

The core side takes a store when fewer than four stores are held by the port and writes it into
the store queue. Stores held are those posted and not yet accepted, counted as the stores
posted minus the accepted count that crosses back. Each store carries a 4-bit sequence number,
counted from the accepted count.
Sixteen values distinguish every store in flight (at most four) from every stale copy of a
squashed store (at most four more). A store is accepted when a bank merges it into its write
buffer in lookup stage 5, which is the point of global visibility. The bank answers RSP_ACCEPT
and the store leaves the queue. The bank side keeps the accepted count only as a 4-bit gray code,
which crosses to clk_core as it stands, and the sequence number of the oldest store is decoded
from it. A bank reset that clears rsp_valid inside the setup window of an RSP_ACCEPT's edge
changes one bit or none, so the count keeps its old or takes its new value. A store whose
acceptance was not taken is sent again after the reset and accepted a second time with the same
bytes. A store of another core to those bytes accepted between the two is then overwritten,
which adds to what a bank reset loses anyway (the host flushes first).

Stores of one port are in flight to one bank at a time. Before the bank side sends a store to
another bank it waits for every acknowledgement of the stores already sent. Every core therefore
sees the stores of another core in program order. A load may go to any bank at once, ahead of
queued stores.

When a bank cannot take a store it answers RSP_REFUSE with the store's sequence number and
squashes that port's younger stores in its pipeline, which produce no response. The bank side
resends from the refused store onwards in order. A squashed store that still arrives with a
sequence number other than the one expected is stale and is dropped.

A FENCE is resolved on the core side. The port takes it at once, and cp_fence_done follows in
the first cycle in which the accepted count that crosses back equals the count of stores
posted, so every store older than the FENCE has been accepted. The FENCE also discards the held
half.

Loads and forwarding
~~~~~~~~~~~~~~~~~~~~

The port holds at most one load because the core waits for every SDRAM load. The bank side
takes the load only once the posted count it sees equals the core side's, so every older store
of the core is in the queue it reads. When a bank grants the load, the bank side scans the
stores queued in that cycle, one per clk_bank cycle from the oldest, and writes the bytes of
every store that overlaps the load's 64-bit word into the answer register. The bank's word
fills only the bytes that no store has written, and a store found after the bank's answer
overwrites its bytes, so the youngest store wins in either order and a load always returns its
own core's older stores without waiting for them to be accepted. Stores are not sent while the
scan runs. A scan of four stores ends at the fifth clk_bank edge after the grant, the earliest
edge at which a bank answer can be sampled, so it never delays the answer. A load sent again
after a bank reset is scanned again.

The bank returns the whole 64-bit word. The port passes the addressed half to the core and
the other half stays in the answer register, with the forwarded bytes, as the held half. The
next load of that half, of any size, is answered from the held half one cycle after its request,
without a bank access, and the held half is then discarded. It is also discarded on any other data access of the core
(scratchpad, register bus, store, FENCE, SDRAM load of another half) and on trap or interrupt
entry. An uncorrectable error marks both halves.

A bank reset clears the bank's rsp_valid and req_ready at once, at any moment relative to
clk_bank, so the clear can fall inside the setup window of the edge at which the port takes a
load answer or sends the load. The port's bank side is built so that every split of that edge
leaves it consistent. While the slot waits, the answer register follows the addressed bank's
answer word on every edge, in the bytes that no store has written, and it stops once the answer
has been taken or handed to the core. The answer data therefore never depends on rsp_valid.
Only answered and answer_phase take rsp_valid at the edge. The slot leaves its wait state one
cycle later on answered, or when the bank reset reaches the port if only answer_phase took the
answer, and a load that neither took is sent again after the reset. The step from issue to wait
changes one bit of the slot state, so a split grant leaves the slot issuing or waiting, and the
load is sent again after the reset in either case.

Sequential reading
~~~~~~~~~~~~~~~~~~

A core reading SDRAM word by word makes four bank loads per 32-byte line instead of eight. One
misses and books the core's read slot, three hit, and four are served from the held half. The
core keeps up with one line per frame (32 B per 1.78 µs, 18.0 MB/s of words read) when its next
miss reaches the head of its fill crossing two clk_sdram cycles before its next read slot. In
the worst case every hit waits behind five other ports and every crossing takes three
destination cycles. The miss latency figures come from the latency derivation below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step, from the start of the core's read slot, worst case
     - ns
   * - Slot start to S2B_FILL_CRIT written at slot position 10, then to the core
       (110 + 63 + 13 + 27 + 73 + 20)
     - 306
   * - Three hits, each 20 + 60 + 67 + 80 + 73 + 20
     - 960
   * - Four loads answered from the held half, three core cycles each
     - 240
   * - Next line's miss from the core to the head of its fill crossing, two cycles before
       the slot starts (20 + 60 + 67 + 67 + 13 + 43 + 20, no stores queued)
     - 290
   * - Total before the next read slot of the core
     - 1,796

The worst case is 16 ns longer than the frame before any other instruction of the loop, so the
arithmetic does not promise one line per frame to a sequential reader. That rate rests on the
hits of a line not all meeting five other ports in their bank. The top-level testbench has six
cores read lines of the same sets of every bank at once, and its trace gives the times below
for the summing loop, which adds the eight words of each line and stores the sum over the
first word (12 instructions and 15 core cycles per line beside its loads).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event, from the start of the core's read slot, summing loop on shared sets
     - ns
   * - S2B_FILL_CRIT answer at the core side of the port
     - 220
   * - First, second and third hit answered
     - 500, 780, 1,100
   * - Store of the sum posted
     - 1,340
   * - Next line's miss sent to the bank
     - 1,480
   * - Next FILL at the head of its fill crossing
     - 1,630 to 1,650
   * - Head deadline of the next read slot
     - 1,760

This leaves 110 to 130 ns at the head deadline, and the streaming loop on own sets, with two
instructions per line beside its loads, leaves 350 to 370 ns. With 32-bit answers a line would
need one miss and seven hits, 306 + 7 × 320 + 290 = 2,836 ns, so a sequential reader would get
one line every two frames, about 9 MB/s. The measured rates are given under Results.

The first hit on a line just filled gets one pass of the lookup pipeline only because a load of
a line taken and not yet installed is answered in stage 5 from the fill line memory (Miss table
and eviction buffer). Without that rule the first hit reaches stage 5 as the install runs,
returns to stage 1 and is answered after the install, about 130 ns later. When port B is busy
with another core's drain or install as the line arrives, the install starts up to 170 ns
after the take, and the core then loses its next read slot. Before that rule the 100-pass
worst-case run lost four of every 36 frames of each core this way (15.98 MB/s).

Cache banks
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Address split
     - byte offset [25:15] tag, [14:7] set, [6:5] bank, [4:3] dword, [2] half, [1:0] byte
   * - Line
     - 32 bytes, one SDRAM burst of eight 32-bit beats
   * - Bank
     - 32 KB, 4 ways of 256 sets, consecutive lines rotate over the four banks
   * - Data array
     - 4,096 words of 72 bits (64 data bits and 8 Hsiao check bits), all four ways read in
       parallel, 16 EBR as true dual port (×18)
   * - Tag array
     - 4 ways × 12 bits (11 tag bits and valid) per set, 3 EBR as true dual port (×18)
   * - Dirty bits
     - one bit per 32-bit word to match the SDRAM data masks, 32 bits per set in one EBR,
       read and written by port B only
   * - Pseudo-LRU bits
     - 3 bits per set in one EBR, read in stage 4 and written in stage 5
   * - Write buffer
     - 8 line entries, each 32 data bytes and a 32-bit byte mask. One entry is reserved for
       each core and two are shared.
   * - Entry memory
     - 32 rows of 72 bits, one per entry and dword, holding the dword and its eight byte
       flags, in three block RAM copies of 2 EBR each with a registered read
   * - Miss table
     - one entry per core (a core has at most one load outstanding)
   * - Eviction buffer
     - seven lines with their dirty word masks, one per core and one for the flush write-back
       (index FLUSH_CORE = 6), in LUT RAM
   * - Fill lines
     - one line per core, 32 rows of 64 bits in one block RAM copy of 2 EBR
   * - Fill answer rows
     - one row per core and dword, the buffered bytes of the dword that a fill answers, in
       LUT RAM
   * - Bank index
     - taken from bits [6:5] of the requests the bank is sent

The bank capacity is 4 ways × 256 sets × 32 B = 32 KB, and four banks give 128 KB. The EBR
count of the arrays follows from true dual-port mode, which is needed because port A serves
lookups while port B writes, and which gives at most 18 bits per EBR. A 72-bit word takes four
EBR of 1,024 words, so the 4,096 words take 16. The 48 tag bits of a set take three EBR. The
dirty bits and the pseudo-LRU bits take one EBR each. In LUT RAM the dirty bits alone took 128
DPR16X4. The entry memory and the fill lines have one write port and one read port per copy,
so each copy uses the 36-bit mode and takes two EBR. The fill line memory has a second copy for
the stage 5 answer of a line taken and not yet installed. A bank therefore uses 16 + 3 + 1 + 1 +
3 × 2 + 2 × 2 = 31 EBR. The keys that are read by one index (port B's next job, the fill request
and the line of a message) come from small LUT RAM copies, and the key flip-flops serve only
the compares. The same holds for the replayed dword of a port, its refused sequence number, the
dirty word mask of an eviction buffer, and the dword flags of an entry (written, used halves and
full), which are read by stage 3, port B and the drain copy.

The bank's channels to the ports, to the slot side and to cache control are listed in
"Controller image interface", section Cache bank channels.

Organization for 75 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Every clk_bank path of the bank must close at 100 MHz out of context on grades 8 and 7, a
third above clk_bank, so that the routing of the full image has room. The routed runs of the
image showed 12 to 14 ns of routing in 15 to 17 ns paths, with each bank's logic and 31 EBR
spread over up to 77 columns and the image at 78 % of the device. The organization below
shortens the paths that those runs and the bank alone named, recovers in the bank the cycles
that the added registers cost, keeps the bank inside a placement region of its own and gives
every store a bound.

Memories
^^^^^^^^

The bank keeps its 31 EBR (16 data, 3 tag, 1 dirty, 1 pseudo-LRU, 3 × 2 for the entry memory
and 2 × 2 for the fill lines). A bank with every memory other than the data, tag and dirty
arrays in LUT RAM (20 EBR) was built and measured. Its 204 added DPR16X4 pack into six logic
cells each, so the bank grew from 9,063 to 10,729 cells, and four of them would bring the image
to about 71,700 cells (86 %), denser than the image that failed to route at 75 MHz. Its speed
alone did not change (81.4 MHz against 83.9 MHz on grade 8, default seed). The memories
therefore stay in block RAM, and the spread is bounded by the placement regions instead. The
image keeps 192 of 208 EBR, 204 with the MACs' 12.

Floorplan
^^^^^^^^^

Each bank has a placement region (``make pnr FLOORPLAN=flow/floorplan_banks.tsv``) in the band
of one EBR row. A region holds the bank alone. Its crossing is left to the placer between the
bank and the slot side, because the crossing has clk_sdram paths of 10 ns at its SDRAM end
(line store and header writes, the fill FIFO head into the slot choice) that cannot cross a
region of 70 columns. The six ports' bank sides serve all four banks and are also left to the
placer. Their request register feeds stage 1 through the round robin and an and-or of the
requests (three LUT levels), and the port samples the bank's response register directly, so
both paths are register to register within 13.3 ns in the image. They are timed only in the
routed image.

A region is sized for the bank (about 9,100 logic cells, 1,140 tiles of eight cells) at no
more than 70 % use. The tile counts are PLC tiles of the Trellis database, whose rows 10, 22,
34, 46, 58, 70, 82 and 94 hold EBR or DSP blocks and no logic.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 14 34

   * - Region
     - EBR row
     - Tiles x, y
     - PLC tiles
     - EBR inside the region
   * - bank0
     - 22
     - 50 to 123, 11 to 33
     - 1,628
     - 32 (x 51 to 120), the bank uses 31
   * - bank1
     - 46
     - 50 to 123, 35 to 57
     - 1,628
     - 32 (x 51 to 120), the bank uses 31
   * - bank2
     - 70
     - 2 to 102, 59 to 75
     - 1,616
     - 44 (x 4 to 102), the bank uses 31
   * - bank3
     - 82
     - 2 to 102, 76 to 93
     - 1,717
     - 44 (x 4 to 102), the bank uses 31

Two banks cannot share an EBR row (2 × 31 > 52), and rows 70 and 82 are 12 tile rows apart,
so banks 2 and 3 take shorter and wider regions. The other units need 80 EBR (60 for the
cores, 12 for the MACs, 4 for the SDRAM side and 4 for the monitors). Outside the regions lie
56 (rows 22 and 46 left of x 50, rows 70 and 82 right of x 102), and 26 more lie inside the
regions of banks 2 and 3, which are not exclusive. The cores take the top left and the bottom
right, the MACs the left edge beside their pins and the SDRAM side the right edge. Whether
these regions route is decided by the image runs. Placement of the image with them has not
been run.

Pipeline changes
^^^^^^^^^^^^^^^^

The five lookup stages, the stage 5 merge, the match vector updates and the port B bypass are
kept.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Change
   * - Crossing's answer register through the fill answer choice (attached word, port, answer
       row) into the response register, the eviction buffer read and port B
     - Answer stage. In the cycle in which the head is in the crossing register the bank
       decides the answer from that register and its own registered state, and registers the
       port, the answer row and the head's dword. In the next cycle it reads the answer row,
       merges the buffered bytes and loads the response register.
   * - Replay flags through the stage 1 grant
     - A replayed load takes its port's turn in the round robin (below).
   * - Victim compare and fill booking through the DRAIN choice into the message register
     - The next DRAIN is chosen a cycle ahead, in rotation, and leaves only if it is still
       ready in the cycle in which the message register takes it.
   * - Write-buffer state through the choice of port B's next entry
     - The entry job is chosen a cycle ahead into port B's queued command, as before, now in
       rotation, and its key is read from the queued index as the job starts.
   * - Stage 5 decision and port B's victim placement through the key compares of the match
       vector updates in stages 2 to 4
     - The compares of each lookup's line with the line of the next stage 5 lookup and with
       port B's victim line are made a cycle ahead and registered, because the pipeline never
       stalls and port B holds its victim key for several cycles before it places the victim.
       The update then needs only the decision and these bits.
   * - Fill line and entry memory outputs (4.1 ns from the clock on grade 8, 5.05 ns on
       grade 7) through port B's merge and encoder into its write register
     - Port B registers the merged dword when it issues the write and encodes it in the cycle
       in which the array takes it. The syndrome of the written word (zero, a restore
       mark or the injected columns) is registered with it, so a lookup that meets the write
       in stage 4 takes that syndrome and the data bits without the encoder.

A load that returned to stage 1 and whose install has ended is its port's request, ahead of
the port's stores, and takes that port's turn in the round robin. Before, it went ahead of
every port, so a direct miss could wait behind five ports and five replayed loads. Any load
now waits behind at most five other ports' turns.

The fill register is removed. Stage 5 writes the fill request into the fill crossing at the
edge at which it books the miss, so the crossing's write pointer changes at that edge (E + 4
for a request taken at E). A miss that finds the crossing full, or an earlier miss unsent,
stays in the miss table and is written later, lowest-numbered core first.

The answer stage adds one clk_bank cycle to every fill answer. A fill answer's serialization
point is the cycle after its decision, so it returns every store merged by stage 5 up to the
cycle of the decision. Miss table changes, the take of S2B_FILL_LINE and the choice of the
next attached load stay in the decision cycle, so the head still moves one answer a cycle. A
stage 5 store answer that meets a fill answer of its port in the response register waits a
cycle in the skid register, as before.

An install starts only while its core's eviction buffer is empty. Before, an install over a
dirty victim waited in its decision for the buffer, and every install behind it waited too.
With six cores missing in one bank and every fill evicting a dirty line, the victims of one
frame then left only in the next frame's write slots, the installs of that frame queued
behind the first full buffer, and a core lost its read slot every second frame, with loads
of about 3.6 µs. Now each install waits only for its own buffer, which its write slot frees
(S2B_EVICT_DONE at most 173 ns after the slot starts).

In that case port B must install six lines and drain six stores in every frame of 1,820 ns
(136.5 clk_bank cycles), because the loop stores into each line after its install, and the
line is resident by then, so each store drains on port B with a read of its partial dword.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Port B job per line, clk_bank cycles
     - Before
     - Now
   * - Install over a dirty victim
     - 19
     - 12
   * - Drain of one partial dword of a resident line
     - 12
     - 9
   * - Six lines a frame
     - 186
     - 126

Before, an install read the four victim dwords ahead of its fill writes and a drain stepped
over all four dwords, so port B served 136.5 / 31 = 4.4 lines a frame and every core fell to
about 13 MB/s, with loads of up to 2.64 µs behind the queued installs. Now port B of the data
array returns the old word in the cycle in which it writes a fill dword, so the victim dwords
are read by the fill writes (Miss table and eviction buffer), and a drain steps only over the
dwords that its entry wrote (Port B sequencer). The six lines take 126 cycles, 92 % of the
frame.

In this case every eviction buffer still holds the victim of the frame before, so the
installs of a frame start only from core 0's write slot (W0 + 173 = 893 ns) and then run one
after another, because each later buffer is freed 140 ns after the one before and an install
takes 160 ns. Behind at most one drain already on port B (9 cycles, 120 ns) the last install
ends by 893 + 120 + 6 × 160 = 1,973 ns, 153 ns into the next frame. The six drains of the
frame's stores (720 ns) then fit in the 740 ns before the next frame's first install can
start. Core 5's
next miss in the bank, which returns to stage 1 until its install ends, is at the head of its
fill crossing by about 2,137 ns, before the deadline of its read slot in the next frame
(1,820 + 600 − 20 = 2,400 ns).

The pipeline model follows these rules: a returned load takes its port's turn and a fill
answer is merged in the cycle after its decision (switches REPLAY_FIRST and ANSWER_STAGE).
With them the seven runs pass, progress_loads still with ``LIMIT`` = 11 because with two ports
a returned load waits for at most one other turn, and the twelve negative runs still find
their counterexamples. The retimed cases bank_model_install_open_timed and
bank_pipe_install_tag_timed make their collisions again with events moved by six and three
cycles. The victim read by the fill writes is modeled with its words landing after the install
(switches VICTIM_IN_WRITE, VICTIM_GUARD and EVICT_AFTER_LANDING, Lookup pipeline model), and
the runs victim and progress_victim pass.

Frame length
^^^^^^^^^^^^

The refresh slot is lengthened from 8 to 12 clk_sdram cycles (AUTO REFRESH at 0, tRFC ends at
7, cycles 8 to 11 spare), so the frame is 6 × 12 + 7 × 14 + 12 = 182 cycles (1.82 µs). The
shortest legal frame stays 170 cycles. The frame is set by the worst sequential reader below.
Each core moves 32 B per 1.82 µs, 17.6 MB/s (10 % over 16 MB/s), and the worst case of six
fills and six dirty evictions, 192 MB/s, fits in the read and write slots' 211 MB/s with 10 %
margin. The frame uses 96 of 182 cycles for read and write slot data (53 % of the peak), and
its refresh every 1.82 µs stays below the 7.8 µs that 8,192 refreshes per 64 ms allow.

Miss latency
^^^^^^^^^^^^

The counting rules are those of Miss latency bound.

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Step of a load that misses
     - Cycles
     - ns
   * - Request taken by the port
     - 1 core
     - 20
   * - Core to bank crossing
     - 1 core, 3 bank
     - 60
   * - Arbitration behind five ports, replayed loads included
     - 5 bank
     - 67
   * - Stages 1 to 5, miss booked and fill request written into the fill crossing
     - 5 bank
     - 67
   * - Fill crossing, from the pointer change at the booking edge
     - 3 SDRAM
     - 30
   * - Behind one FILL of another core in that FIFO
     - 1 SDRAM
     - 10
   * - FILL at the head of its crossing to S2B_FILL_CRIT written (one cycle too late, a whole
       frame, then slot positions 0 to 10)
     - 194 SDRAM
     - 1,940
   * - SDRAM to bank crossing with its output register
     - 1 SDRAM, 4 bank
     - 63
   * - Behind S2B_FILL_LINE of the previous read slot (as before)
     - 6 bank less 6 SDRAM
     - 20
   * - Answer stage: decision, then merge and response register
     - 3 bank
     - 40
   * - Bank to core crossing
     - 1 bank, 3 core
     - 73
   * - Core takes the answer
     - 1 core
     - 20
   * - Total
     -
     - 2,410

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Step of the fifth load attached to one fill
     - Cycles
     - ns
   * - Attaching load to the end of its stage 5, behind five ports
     - 2 core, 13 bank
     - 213
   * - Owner's miss booked one cycle earlier
     - −1 bank
     - −13
   * - Fill crossing, FILL at the head
     - 3 SDRAM
     - 30
   * - FILL at the head to S2B_FILL_LINE written (194 + 6)
     - 200 SDRAM
     - 2,000
   * - SDRAM to bank crossing with its output register
     - 1 SDRAM, 4 bank
     - 63
   * - Decisions for four other attached loads first, one a cycle
     - 4 bank
     - 53
   * - Answer stage
     - 3 bank
     - 40
   * - Bank to core crossing
     - 1 bank, 3 core
     - 73
   * - Core takes the answer
     - 1 core
     - 20
   * - Total
     -
     - 2,480

The direct miss meets 2.5 µs with 90 ns (3.6 %) and the attached load with 20 ns (0.8 %),
against 63 ns and 7 ns before. Against the tables of Miss latency bound, the round robin of
replays saves 67 ns and 53 ns, the fill request written at booking saves 13 ns in each, the
answer stage costs 13 ns in each and the longer frame 40 ns in each.

Sequential reading
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of a sequential reader, from the start of its read slot, worst case
     - ns
   * - Slot start to S2B_FILL_CRIT written at slot position 10, then to the core, behind the
       previous slot's S2B_FILL_LINE (110 + 63 + 20 + 40 + 73 + 20)
     - 326
   * - Three hits, each 20 + 60 + 67 + 80 + 73 + 20
     - 960
   * - Four loads answered from the held half, three core cycles each
     - 240
   * - Next line's miss to the head of its fill crossing two cycles before the slot, behind
       one FILL of another core (20 + 60 + 67 + 67 + 30 + 10 + 20)
     - 274
   * - Total before the next read slot of the core
     - 1,800

The reader keeps one line per frame of 1,820 ns with 20 ns for the instructions of its loop.
Counted with a cycle for a fill register and one for the crossing's source, as Sequential
reading counts them, the total is 1,813 ns and 7 ns are left. The 16 MB/s of the requirements
therefore holds for a sequential reader by the arithmetic, though only just.

Store acceptance and FENCE
^^^^^^^^^^^^^^^^^^^^^^^^^^

Two rules give every store a bound.

B2S_URGENT names the entry that blocks the refused store, with that entry's owner and shared
bit. That is the refused core's reserved entry, or, while that entry is open on a line whose
closed entry has not retired, that closed entry. When the closed entry is a shared entry and
the owner's other shared entry still holds their common drain place (closed and issued), the
mark names the one in the place, because the slot side honours a mark only for the entry that
its place holds. The bank sends the mark again whenever the named entry retires or a DRAIN of
another shared entry of the same owner enters the place, so the marked place always holds, or
next receives, the entry that must drain next. The slot side serves a core's urgent places
ahead of its other places, in rotation among them. A flag whose entry retired without an SDRAM
drain stays set until that entry number next drains in the place, so up to all eight of a
core's places (four banks, reserved and shared) can be urgent, and an urgent place is served
within eight of its owner's drain opportunities, whatever that owner's own refusals.

Port B takes closed entries in rotation, from the entry after the last one served, instead of
lowest-numbered first, and the message register takes DRAINs in the same rotation. A closed
entry therefore waits for at most seven other entry jobs and the job in progress, each at most
25 cycles (a drain of a resident line with four partial dwords, 5 + 4 × 5), 200 cycles in all.
Installs rank first and no longer wait in their decision, and in one bank they are at most six
a frame of 12 cycles each, 72 of the frame's 136 clk_bank cycles. In any n frames the other
jobs get at least 136n − 72(n + 1) cycles, which reaches 200 for n = 5, so the port B
decision of a closed entry comes within 5 frames (9.1 µs), and within 200 cycles (2.7 µs)
when no install runs.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of one blocking entry, worst case
     - ns
   * - Port B decision
     - 9,100
   * - Issue deferred while the line has a fill in flight or sits in an eviction buffer
       (1,820 + 140 + 63 + 13 + 93)
     - 2,129
   * - Messages ahead of the DRAIN (2 × 120 + 7 × 110 + 6 × 120 + 7 × 110)
     - 2,500
   * - DRAIN into the held register, intake and place, seen by the drain slot choice
     - 226
   * - Eight opportunities of the owner, each six frames apart with every write slot evicting
     - 87,360
   * - Drain slot, S2B_DRAIN_DONE crossing and retirement
     - 243
   * - Blocking entry retired
     - 101,558

A store refused for its reserved entry waits for one blocking entry. A store whose reserved
entry is open behind a closed entry of its line waits for up to three in turn: the owner's
other shared entry in the common place, the closed entry, then its own reserved entry, whose
port B decision follows the close (one cycle) after the closed entry retires. The owner of the
closed entry may be the same core or another one that keeps being refused.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Store, with every write slot evicting
     - Bound
     - One urgent place, no install
   * - Blocked by its reserved entry: posting to refusal (201), one blocking entry, resent
       store accepted (253)
     - 102.0 µs
     - 19.1 µs
   * - Blocked by its reserved entry open behind a closed entry of the same line, of any
       core: three blocking entries and a close (201 + 3 × 101,558 + 13 + 253)
     - 305.1 µs
     - 56.5 µs
   * - FENCE, or the newest of SQ_DEPTH = 4 queued stores, each of the four the case above
     - 1,220.6 µs
     - 226.1 µs
   * - Store instruction stalled on a full store queue (the oldest store's bound)
     - 305.1 µs
     - 56.5 µs

The last column has one urgent place per owner and no install during the decision (2,667 ns
and 10,920 ns in the rows above). Each later store of a queue is refused only after the one
before has been accepted, so a FENCE adds the four bounds, and its cp_fence_done follows the
last RSP_ACCEPT by one crossing, which the resend row already counts. The worst figures are
bounds, far above what the slot side gives in practice, and a core that waits that long on a
FENCE or a full store queue does not keep its 16 MB/s meanwhile. tb_bank_store_behind_refused_entry
makes the case with the other core refused throughout and prints the wait with this bound.

Way locking
^^^^^^^^^^^

Release 2.0 adds a 4-bit lock mask per core, written through cache control. Cache control
sends the six masks to each bank as a cache control command (the existing toggle crossing,
no new quasi-static bus) whenever a mask is written, whenever it sees the bank leave its
reset sweep, and after a clk_core domain reset, which returns the masks to their reset value
of zero, once the bank is running. The bank keeps the masks and their or in flip-flops,
cleared by a bank reset until the next command. Port B applies them in its decision cycle,
which works from latched tags, dirty and pseudo-LRU bits, so they add no path from the
lookups. An install chooses the first invalid way that its owner has not locked, else the
pseudo-LRU way forced away from locked subtrees. With no allowed way the install ends after
its decision, frees the miss and releases the loads waiting for it, and the closed entries of
the line become absent and drain in an SDRAM slot. An allocation avoids every way in the or of
the masks and, with none left, marks the entry absent like a partial one. The masks take 28
flip-flops, the masked victim choice about 40 LUTs and the skipped install about 30, under 2 %
of the bank and well inside a tenth.

INVALIDATE and the bound
^^^^^^^^^^^^^^^^^^^^^^^^

The INVALIDATE sweep ranks first on port B for 256 cycles (3.4 µs), and an install that is
due meanwhile waits for it. The miss bound is therefore suspended while an INVALIDATE runs,
as during a domain reset, for a host command that discards dirty data.

Figures of the source
^^^^^^^^^^^^^^^^^^^^^

The bank is timed alone with ``make ooc-bank-seeds`` (nextpnr --placer static, 100 MHz) on the
default seed and seeds 1 to 5 on both grades, and with its crossing by ``make ooc-bank-unit``
(clk_bank 100 MHz, clk_sdram 133 MHz, default seed). Every run misses the 100 MHz asked of the
bank alone.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Bank alone (commit 5f7edcf)
     - Default
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Seed 5
     - Mean
   * - Grade 8, MHz
     - 89.93
     - 89.14
     - 90.15
     - 89.73
     - 90.07
     - 91.08
     - 90.0
   * - Grade 7, MHz
     - 80.17
     - 79.25
     - 79.92
     - 75.65
     - 78.40
     - 79.68
     - 78.8

With its crossing, on the default seed, clk_bank reaches 87.49 MHz on grade 8 and 77.56 MHz on
grade 7, and clk_sdram 235.18 and 222.27 MHz.

The bank takes 9,527 logic cells, 4,343 flip-flops and 31 DP16KD. The worst paths left run
from the stage 5 decision (the booking of a fill) and from port B's victim placement into the
start of port B's next job and into the message register.

The top-level testbench passes 193 checks. The worst-case run (``make sim-top-worst``, 100
passes) passes 129 checks, with every monitor at OVER 0 and the largest latency 2,220 ns
(summing loop on shared sets, cores 1 and 3). Every core reads 17.05 to 17.61 MB/s of words
in every phase (17.58 MB/s of fills in the summing loop, 16.83 to 17.05 MB/s in the streaming
loop).

Where the sections below give other figures (the fill register, replayed loads ahead of every
port, the frame of 178 cycles, the store bounds, the bank's speed), this organization
replaces them.

Lookup pipeline
~~~~~~~~~~~~~~~

The bank accepts one access per clk_bank cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Arbitrate. A load returned to stage 1 goes first, then the six ports round-robin, with a
       waiting load ahead of the same port's stores.
   * - 2
     - Read the tags and the addressed 72-bit word of all ways on port A. Compare the line
       address with the write buffer, miss table and eviction buffer.
   * - 3
     - Compare tags, register the match vectors. Name the entry memory row of the line's open
       entry, else of its closed entry, on the first copy, and of the closed entry on the
       second copy when the line has both.
   * - 4
     - Select the way, compute the ECC syndrome of the selected word, take the entry rows from
       the entry memory and read the eviction buffer and the pseudo-LRU bits.
   * - 5
     - Correct a single-bit error. Merge buffered bytes over array bytes for a load, or merge a
       store into its entry, and register the response for the port. Every change of write
       buffer, miss table and eviction buffer happens here.

Every entry opened, closed or retired and every miss allocated in stage 5 is compared each
cycle with the line addresses in stages 2 to 4, and their match vectors are updated in place.
Stage 5 merges a store into the line's open entry as it stands in that cycle, and a load in
stage 5 takes the entry bytes as they stand, including a store merged one cycle earlier.
Consecutive stores to one line therefore fill one entry, a second miss to a line one cycle
behind the first attaches to it, and a load one cycle behind a store to its word returns the
stored bytes.

Stage 5 writes the whole row of a store, its bytes over those of the line's open entry, which
the lookup carries to stage 5. A row counts only once it has been written since its entry
opened. The store merged in the cycle of a stage 3 read writes the row that is being read,
and the block RAM then gives no defined result. The complete row of that store is therefore
kept in a register and takes the place of the open entry's row in stage 4 when its line and
dword match. The store of the stage 4 cycle is merged into the stage 5 copy as before.

A request taken at clk_bank edge E is in the response register from edge E + 4, and the port
samples the answer at E + 5, five cycles (66.7 ns) after the take. A miss is booked at E + 4.
When the fill register is free and no miss of the bank is still unsent, the fill request is
loaded into the fill register at that same edge and written into the fill crossing at E + 5.
The register waits only for room in the fill crossing, and misses left unsent meanwhile go out
lowest-numbered core first. An S2B_FILL_CRIT is merged with the buffered bytes in the cycle in
which it is at the head of the answer queue, and the answer is registered at the end of that
cycle.

The buffered bytes of a fill answer come from the fill answer rows, one per fill owner and
dword. A load that books or attaches sets the owner's row of its dword from its stage 5 copy
of the buffered bytes, and every later store accepted on a line with a fill in flight merges
into the owner's row. Bytes of an entry that retires before the answer stay in the row with
the value that the entry drained.

The bank has one response register per port, and a fill answer never waits for it. A store
answer of stage 5 (RSP_ACCEPT or RSP_REFUSE) that meets a fill answer of the same port goes to
the port's one-entry skid register and leaves a cycle later. The port's later stage 5 answers
follow through the skid until a cycle without one, so the order of a port's store answers is
kept. A load of the port cannot meet its own fill answer, because a port has one load in
flight, and an assertion of the bank checks this in simulation. No port is held in stage 1
for a fill answer.

Messages to the slot side
~~~~~~~~~~~~~~~~~~~~~~~~~

Fill requests leave on the fill channel (fill_valid, fill_ready and fill of type b2s_fill_t
with core, line and critical dword), never on b2s. Every other message leaves through one
message register, which takes a B2S_EVICT first, then a B2S_URGENT, then a B2S_DRAIN. Among
evictions the lowest-numbered buffer goes first, so the flush buffer comes last, and among
drains the lowest-numbered entry. An EVICT or DRAIN copies its four dwords into the register
through one multiplexer, and its line and mask are taken from the tables as it leaves. An EVICT
reads the eviction buffer and takes four cycles at least. It waits in every cycle in which
stage 4 holds a load whose line is in an eviction buffer or port B may place a victim (the
invalidate cycle of every install and the clean cycle of every flush job, whether or not a
dirty victim is placed). A DRAIN
reads the third entry memory copy, which it shares with port B, and gets a dword a cycle after
naming its row, so it takes five cycles at least. It names a row only in cycles that port B
leaves free, and port B claims the read in every state after which it may merge in the next
cycle (DECIDE of a drain, INVALIDATE, WRITE, WAIT and MERGE of a job with an entry). Both
readers read closed entries only, which are never written, so they need no bypass. A message
leaves when the held register of the bank crossing is free (Bank crossing), and the next
message is chosen in the cycle after. A B2S_URGENT carries a zero mask and stale data.

Port B claims nothing in DECIDE of an install or a flush job. An install starts only while its
core's eviction buffer is empty and a flush job only while the flush buffer is empty, so neither
waits in DECIDE, and a claim there would delay a DRAIN copy by one cycle. Were either allowed to
start earlier, it would wait in DECIDE for its buffer, which only an EVICT frees, and a claim
would hold a DRAIN copy in the message register ahead of that EVICT, so the bank would deadlock.
tb_bank_install_waits_behind_drain holds an install with an entry to merge behind its full
eviction buffer while DRAIN copies wait for the message register. With the start condition in
place a claim in DECIDE of an install is an equivalent fault of that test.

A DRAIN in the message register that the crossing has not yet taken is withdrawn in the cycle
in which a load of its line books a fill, and it is issued again after the install, as any
drain of a line with a fill in flight. Fills reach the slot side faster than other messages,
and without the withdrawal the slot side could see a fill that the bank booked after the
drain.

Port B sequencer
~~~~~~~~~~~~~~~~

Port B of every array belongs to one sequencer, which is the only writer of tags, data and
dirty bits. It runs one job at a time, chosen in this order: the tag sweep, installs of fills,
error injection, closed write-buffer entries (in rotation from the entry after the last one
served), flush jobs and scrubs.
An entry job drains an entry whose line is resident (read, merge, encode, write), allocates a
whole entry of an absent line, or marks the entry absent so that it drains in an SDRAM slot.
The answer to a missed load goes to the port before the install, so port B traffic never
delays it.

Port B decides from latched tags, dirty and pseudo-LRU bits, registers its array read twice
(array word, then corrected word) and writes the array and the tags a cycle after it issues
the write, so the bypass and the array write start from flip-flops. The next job is chosen a
cycle ahead from registered state and starts in the first cycle in which port B is idle and
the job is still wanted. The entry memory has a registered read, so port B names the dword it
merges next a cycle ahead, and it reads the fill line a cycle after naming its dword. No port
B step waits for the lookups.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Job
     - clk_bank cycles
   * - Decision of every job (start, tag read, latch, decide)
     - 4
   * - Install of a fill over a clean or invalid way (decision, invalidate, four dword
       writes, new tag, done)
     - 11
   * - Install over a dirty victim (one cycle more before the invalidate, the victim dwords
       read by the four dword writes)
     - 12
   * - Allocation of a whole entry
     - 11
   * - Drain of a resident line
     - 5 plus one per dword that its entry wrote, three more for a partial dword (four when
       it follows a write)
   * - Injection, scrub
     - 7, 5
   * - Flush job of a set without a dirty way
     - 4, and the next set starts one cycle later
   * - Flush job with a write-back (victim reads as above, then the dirty bits cleared)
     - 13

The new tag of an install or allocation lands in its last cycle. In that cycle the miss is
freed, the loads waiting for the install are released and the entries waiting on it retire.

The data array's port B returns the old word in a write cycle (read before write), so an
install over a dirty victim reads each victim dword in the cycle in which it writes the fill
dword of that word. The victim dword is corrected and lands in the eviction buffer three cycles
after its write, the last two cycles after the install has ended, while the next job makes its
decision. The next job's first array read comes four cycles after its start, so the victim's
read pipeline is free by then. The extra cycle before the invalidate holds the victim key,
which the lookups and the entries compare a cycle ahead.

The EBR gives no defined result for a read of the word that the other port writes in the same
cycle. Every lookup in stages 2 to 4 therefore compares its way, set and word with the port B
writes of the cycle and takes the written tag or data word through a bypass. Port B writes a
given word at most once in five cycles, so one bypass word carried from stage 3 to stage 4
covers stages 2 to 4. A hit whose set had its pseudo-LRU bits written in the cycle of its
stage 4 read takes them from that write.

SECDED and scrub
~~~~~~~~~~~~~~~~

Data words carry a Hsiao (72,64) code, whose check columns all have odd weight. A zero syndrome
is clean. A syndrome equal to one column is a single-bit error, which stage 5 corrects. Any
other syndrome is uncorrectable. A load that meets an uncorrectable word is answered with the
error flag, and the core raises a load access fault. Each corrected and each uncorrectable
lookup adds one to the bank's counters.

Software recovers an uncorrectable dword by storing every byte of it again, in stores of any
size. An entry that covers the whole dword writes it clean without reading it. A drain that
covers only part of it reads the dword on port B and adds its bytes to those stored since the
error, so the parts accumulate across entries however their drains are timed. The dword stays
uncorrectable until the last byte is stored, and that drain writes it clean. Stage 5 decodes
the same stored bytes from the dword it reads, so a load whose buffered bytes complete them is
answered clean before that drain. A dword stored
again in part holds the stored bytes and holds the mask M of those bytes in every other byte.
Its check bits are those of its data exclusive-ORed with the restore mark of its lowest byte k
not in M.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10 10

   * - Lowest byte not stored (k)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Restore mark
     - 0xF9
     - 0xFA
     - 0xFC
     - 0xEB
     - 0xED
     - 0xEE
     - 0xF5
     - 0xF6

A drain reads a dword as stored in the bytes M when its syndrome is the mark of byte k, byte k
holds M, bit k of M is clear, every lower bit is set, and every byte that M leaves out holds M.
Any other uncorrectable dword counts as stored in no byte. The marks have even weight, so a
marked dword is uncorrectable to every reader that does not decode the mark. They are the even syndromes
that the fewest pairs of the 72 columns reach (12 or 13 pairs each, 101 of all 2,556), and
none is the syndrome of two adjacent data bits, which the injection register inverts. A real
double-bit error whose syndrome is a mark and whose data happen to pass the check is taken
for stored bytes, and a later drain can then write the dword clean with bytes that were
never stored again. A load of such a dword returns those bytes as well once its buffered bytes
complete the dword. A drain adds nothing to the uncorrectable counter, because it loses no
byte that a load could read.

An eviction or flush write-back that reads an uncorrectable dword carries it to SDRAM as it
stands, a dword stored again in part with M in its other bytes, and adds one to the
uncorrectable counter, because SDRAM keeps no check bits and the error is lost there.

A load that corrects a word queues a scrub. The scrub is a port B read, correct and write of its
own, and it is dropped if port B wrote that word after the lookup that found the error, because
the array then holds newer data than the scrub would write.

Write buffer and charging
~~~~~~~~~~~~~~~~~~~~~~~~~

A store merges into the open entry of its line or opens a free entry. An entry is charged to the
core that opened it. A core can always open its reserved entry once that entry has retired, and
it takes a shared entry when one is free. Other cores merge into an open entry of the line
whoever opened it. With no entry available the store is refused and its port replays it.

The drain scheduler closes one open entry a cycle, the lowest-numbered candidate. An open entry
is a candidate when all its mask bits are set, after 4 cycles without a store when its line is
resident and after 63 when it is absent, when it is the reserved entry of a core with a
refused store, or when it was in use at the start of a flush, and only while its line has no
closed entry. An open entry that
waits for its line's closed entry to retire is therefore no candidate and does not hold back
the close of another entry. A test input of the bank can also close an entry and is tied off
in the image. The close takes effect in stage 5. A store and a close that meet in one cycle
are applied store first, and the drain reads the entry from the next cycle. A store that
reaches stage 5 after its line's entry closed opens a new entry. A line has at most one closed
and one open entry.

An entry whose line is resident drains on port B and needs no SDRAM slot. An entry whose line is
absent drains in an SDRAM slot charged to the core that opened it. A whole-line entry (all mask
bits set) of an absent line is allocated into the array without a fill when its set has an
invalid or clean way, and is otherwise written to SDRAM under its masks like a partial entry, so
no drain needs an eviction. A partial entry is written to SDRAM under its byte masks and not
allocated. Each drain uses at most one SDRAM write. An entry retires only after its data is in
the array or written to SDRAM, and after every load that read the stale array word has passed
stage 5.

A load takes bytes from the open entry first, then from the closed entry, then from the array or
the fill. A load whose bytes are all in the buffer completes without a fill.

Miss table and eviction buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A missed load allocates its core's miss table entry in stage 5 and sends a fill request with
the line and the critical dword, unless the line already has a fill in flight, in which case
the load attaches to that fill. The owner's load is answered from S2B_FILL_CRIT, and every
attached load from S2B_FILL_LINE, as given under Bank rules against the models. A load whose
line's S2B_FILL_LINE has been taken and is not yet installed (miss entry MISS_FILLED) is
answered in stage 5 from the fill line memory, with the buffered bytes merged over the fill
word, and records no pseudo-LRU hit. The fill line memory has a second block RAM copy for this
read, addressed in stage 3 by the owner of the matched fill and the dword. The read counts only
if the owner's entry was already MISS_FILLED in the cycle of the read and no dword of that
owner's line was written at that edge, so a load within an edge of the take still returns to
stage 1. A load whose own core's miss entry is still in use, or whose line's S2B_FILL_LINE is
at the head of the answer queue, also returns to stage 1 and is issued again after the next
install of the bank.

An S2B_FILL_LINE is taken once its attached loads have been answered. Its line is written into
the fill line memory a dword a cycle, the first dword in the cycle of the take and the others
from a shift register, and port B reads it from there for the install. No other S2B_FILL_LINE
is taken meanwhile, so the next one at the head waits up to three cycles after a take. Other
answers do not wait.

The victim way of an install is read into the core's eviction buffer line, and its dirty words
are sent with B2S_EVICT. The buffer is set, and lookups of the victim line are sent to it, in
the cycle in which the install invalidates the old tag, but its dwords land only from the fill
writes on (Port B sequencer). A load that reads in stage 4 a dword of that buffer that has not
yet landed, including in the cycle in which the buffer is set, returns to stage 1 and is
issued again at once in its port's turn. The B2S_EVICT copy waits until the last dword has
landed. A core's write slot comes six slots after its read slot, so a victim has left the
eviction buffer before that core's next fill, except when the installs run late in the frame,
as in the one-bank case of Organization for 75 MHz, where the next install waits for it.
Miss table entries, eviction buffer lines and closed entries carry an issued flag, set when
their message is sent to the slot side. While the slot side is in reset (rst_slot high) the bank clears every issued flag and
neither sends nor takes a message, so every fill, eviction and drain is sent again afterwards.

After its reset the bank sweeps its tags for about 255 clk_bank cycles (3.4 µs) and takes no
request meanwhile.

Flush and invalidate
~~~~~~~~~~~~~~~~~~~~

A flush first closes every write-buffer entry that is in use at its start and waits until
they have all retired, so the entries of resident lines are merged into the array before their
lines are written back. It then sweeps the 256 sets on port B with one flush job per set,
ranked after closed entries and before scrubs. A flush job reads the tags and dirty bits of its
set. The first valid way with a dirty bit is read whole into the flush buffer (eviction buffer
FLUSH_CORE) as for a victim, its dirty bits are cleared, and the line stays valid and clean.
The write-back leaves as a B2S_EVICT with core FLUSH_CORE under its dirty word mask. A flush
job starts only while the flush buffer is empty, so port B never waits for the slot side, and
the same set is read again until it has no dirty way.

While a line is in the flush buffer, a load that misses the array is answered from the buffer
and a drain of the line waits for its S2B_EVICT_DONE, as for an eviction. A line evicted by a
core's miss during the flush is written back by that eviction. A line dirtied after the start
may or may not be written back. The flush completes, and the bank toggles its done signal,
when the entries present at its start have retired, the sweep has passed every set and the
flush buffer is empty.

A sweep that finds nothing dirty takes five cycles per set, 1,280 clk_bank cycles (17.1 µs).
Each write-back holds the sweep until its S2B_EVICT_DONE, and the slot side writes the flush
place only in slots that no core claims (Slot side), so a flush never delays a core and under
full load has no time bound.

INVALIDATE clears every valid, dirty and pseudo-LRU bit of the bank in a sweep of 256 cycles,
so dirty data is lost, and leaves the write buffer to drain normally. FLUSH and INVALIDATE
written together run the flush first.

Ordering rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Rule
   * - Load misses, line has a fill in flight
     - attaches to that fill, no second SDRAM read
   * - Load misses
     - its serialization point is the fill merge, so it returns every store accepted before
       that merge
   * - Load hits
     - its serialization point is stage 5
   * - Load misses, line sits in an eviction buffer or the flush buffer
     - served from the buffer, never from SDRAM
   * - Load of a victim line whose eviction buffer dword has not landed
     - returns to stage 1 and is issued again at once, the B2S_EVICT waits for the last dword
   * - Fill installs a line that has buffered bytes
     - the install merges them, so the array is right when the entry retires
   * - SDRAM drain of a line with a fill in flight or in an eviction buffer or the flush buffer
     - not issued until the fill installs or the write-back is written, and withdrawn from the
       message register if a fill of its line is booked before the crossing takes it
   * - Store and close of one entry in one cycle
     - store first, the drain reads from the next cycle
   * - Entry retirement
     - only after its data is in the array or in SDRAM, and after every load that read the
       stale array word has passed stage 5
   * - Scrub of a corrected word
     - dropped if port B wrote the word since the lookup
   * - Lookup and port B write of one word in one cycle
     - the lookup takes the written value
   * - Fill answer and a stage 5 store answer of one port in one cycle
     - the fill answer first, the store answer a cycle later, later store answers in order
   * - Own older store to the load's bytes
     - merged by the port over the response

.. include:: protocol_models.rst

.. include:: protocol_pipeline.rst

Bank rules against the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank follows the rules of the two protocol models and of the ordering table above. The
rules in the first table below were added to the bank after the models were written, and both
models now encode them and pass. A negative run is a model run with the rule switched off,
which must find the counterexample given. The run records of the models give the state counts
and times.

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - Bank rule
     - Model
     - Negative run
   * - S2B_FILL_CRIT answers the owner's load. The loads attached to the fill are answered from
       S2B_FILL_LINE, one a cycle, while it holds the head of the answer queue, and the line is
       taken once they have all been answered. A miss on a line whose S2B_FILL_LINE holds the
       head returns to stage 1. The taken line is written into the fill line memory a word a
       cycle, no other line is taken meanwhile, and port B installs it from there.
     - pipeline, message
     - none
   * - A load of a line that has been taken and not yet installed is answered in stage 5 from
       the fill line memory, read in stage 3. The read counts only if the line was taken before
       the cycle of the read and no word of it is written at the read edge.
     - pipeline, message
     - fill_taken_guard and fill_write_guard (pipeline). A core loads again from the line
       that S2B_FILL_CRIT answered. Without the first half of the guard its stage 3 reads the
       fill line memory a cycle before the take, and without the second half it reads a word
       in the cycle in which that word is written. Stage 5 then answers with a row that the
       line had not yet written.
   * - A load returned to stage 1 waits for the next install of the bank and then goes ahead of
       every port.
     - pipeline
     - none
   * - The port B bypass covers stages 2 to 4. A load in stage 5 in the cycle of a port B write
       of its word takes the entry bytes, which a drained entry still holds because it retires
       in the cycle of its last array write. A scrub that the load queues in that cycle is
       dropped at once.
     - pipeline
     - none
   * - An install over a dirty victim reads each victim dword with the write of its fill dword,
       and the dwords land in the eviction buffer after the buffer is set, the last after the
       install ends. A load that reads a dword not yet landed returns to stage 1 and is issued
       again at once, and the eviction is written only once every dword has landed.
     - pipeline
     - victim_guard and evict_landing (pipeline). Core 0 stores to a line and installs it,
       then loads its other word as the install of core 1's fill evicts the line, and stage 5
       answers from the buffer with a word that has not landed. Without the second rule the
       slot side writes the eviction before its words have landed.
   * - An S2B_DRAIN_DONE taken while an install of its line is pending retires the entry at the
       end of that install.
     - message
     - done_before_install (message). A drain is issued for an absent line, a miss of the
       line's other word reads SDRAM before the drain is written, and after S2B_FILL_LINE and
       S2B_DRAIN_DONE the core that stored the drained word loads it from the fill line and
       gets the value from before its store.
   * - B2S_URGENT names the entry that blocks the refused store and is sent again when that
       entry retires or a DRAIN of the owner's other shared entry is issued. The slot side
       honours a flag only for the entry that its place holds.
     - message
     - urgent_names_reserved, urgent_kept_at_retire and urgent_kept_at_drain (message). A
       mark that always names the refused core's reserved entry, or that is not sent again
       at either event, leaves a blocking entry unmarked in its drain place. The bank cases are
       tb_bank_store_behind_refused_entry (the first two) and tb_bank_urgent_shared_place.

The victim rules are planted faults of the bank testbench (victim_landing_guard and
evict_after_landing), each caught by tb_bank_eviction_placement, whose victim loads sweep the
cycles around the placement. Neither counterexample of the other two rules has a bank case of
its own. Planted by hand into a copy of the bank,
the first half of the guard removed fails tb_bank_taken_line_load, and an entry retired at
S2B_DRAIN_DONE during a pending install fails tb_bank_random:2 and tb_bank_random_frame:1. The
second half of the guard is a planted fault of the bank testbench (taken_line_write_guard).

Because a returned load waits for an install, the bounded wait of the pipeline model's loads
run rose from 10 to 11 cycles (progress_loads passes with ``LIMIT`` = 11 and fails with 10).
The longest wait is a load that reaches stage 5 in the cycle in which its line's S2B_FILL_LINE
holds the head. It returns to stage 1 and waits for the whole install (Port B sequencer), even
though the fill line memory could answer it two cycles after the take.

The bank still differs from the models in the rules below, which the models leave open or
state differently.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Model or earlier rule
     - Bank
     - Reason
   * - Syndrome in stage 3, correction in stage 4 (lookup pipeline as first specified)
     - Syndrome in stage 4 after the way select, correction in stage 5
     - The array output is not registered, and the tag compare and the syndrome did not both
       fit in stage 3 (105.1 MHz against 118.9 MHz on grade 8 for the datapath, out-of-context
       run record of the cache bank).
   * - The attached loads of a fill are answered in one step at the take (message model), or in
       any cycle in which S2B_FILL_LINE holds the head (pipeline model). The message model lets
       a miss attach to a fill whose S2B_FILL_LINE holds the head.
     - The next attached load is chosen a cycle ahead, and a choice made stale by the answer
       before it is skipped, so an answer can come a cycle later. A miss on a line at the head
       returns to stage 1.
     - The choice a cycle ahead keeps the queue head off the path into the entry read. With two
       cores the pipeline model has at most one attached load per fill, and the message model
       answers them all in one step, so neither needs the choice.
   * - A fill answer and a stage 5 answer for one port in one cycle (left open by the
       pipeline model)
     - The fill answer goes out. A store answer of stage 5 waits a cycle in the port's skid
       register, and the port's later stage 5 answers follow through it until a cycle without
       one.
     - The bank has one response register per port. A fill answer never waits, and the store
       answers of a port keep their order. A port has one load in flight, so a load answer
       cannot meet its own fill answer.
   * - Messages of a bank reach the slot side in the order sent (message model, one channel)
     - A fill request can overtake an EVICT or DRAIN sent before it. A DRAIN that the crossing
       has not taken is withdrawn when a fill of its line is booked and issued again after the
       install.
     - Fills have a channel of their own so that no other message delays them. The other
       overtakings are safe for the reasons given under Slot side.
   * - Answers reach the bank in the order written, from a queue of two answers (message
       model) or between cycles (pipeline model)
     - The bank crossing registers the answer at the head of its queue with its line, which
       costs every answer a clk_bank cycle. The slot side sees the room of the queue a cycle
       late and without the answer written in that cycle.
     - Neither changes the order of the answers, and the room errs on the safe side, so the
       models were not changed.
   * - Eviction mask leaves out the bytes of the line's issued closed entry (message model,
       rule 2)
     - It leaves out every 32-bit word that holds a byte of that entry.
     - Dirty bits and eviction masks are per 32-bit word. The other bytes of such a word are
       clean, because the install marked only the entry's words dirty and no newer entry of
       the line drains while the issued one exists.
   * - An install that finds its eviction buffer full is an error (message model, rule 6)
     - The install waits until the eviction has been written, as in the pipeline model.
     - Waiting keeps both lines. In a running frame the buffer is free by then, as rule 6
       derives, and the message model keeps the error to check that derivation.
   * - The port's forwarding scan is made at every stage 1 issue of a load, a returned load
       included (pipeline model)
     - The port scans its queued stores once, when the bank grants the load, and a returned
       load stays in the bank.
     - No store is posted while the load is outstanding, so a later scan finds fewer stores,
       and the model then checks more loads against the serialized value, never fewer.

Drains and SDRAM slots
----------------------

The SDRAM controller runs a fixed frame and never reorders it. Every transfer is one 32-byte
burst of eight beats with auto precharge (closed page, burst length 8 with wrap, CAS latency 3).
A fill starts at the even word of the critical dword, so the missed word comes in the first two
beats.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Slot
     - Count
     - clk_sdram cycles
     - Use
   * - R0 to R5
     - 6
     - 12
     - the core's fill
   * - W0 to W5
     - 6
     - 14
     - the core's eviction, else one of the core's drains, else a flush write-back
   * - D
     - 1
     - 14
     - one drain, turn rotating over the cores by frame, else a flush write-back
   * - F
     - 1
     - 12
     - auto refresh
   * - Frame
     -
     - 182 (1.82 µs)
     - order R0..R5, W0..W5, D, F

Slot side
~~~~~~~~~

The slot side (slot table, drain scheduler and one slot client per core) runs on clk_sdram. It
keeps the issued copies of bank messages in places indexed by (core, bank), which are one fill
place, one evict place, one reserved drain place and one shared drain place, and in one flush
place per bank. A bank issues into a place only when its own record says the place is empty.
The place is emptied by the matching S2B_EVICT_DONE or S2B_DRAIN_DONE, or for a fill by
S2B_FILL_LINE, so no credit flow is needed. The data words of every write place sit in block
RAM with the place's line, entry and shared bit as a ninth word. A message for a place that is
still full, for an unknown core or kind, a FILL on the b2s path, or any message with core
FLUSH_CORE other than a B2S_EVICT is dropped and sets the sticky protocol error (STATUS bit 19
in system control).

A FILL that is at the head of its crossing two cycles before the core's read slot starts is
served by that slot. The slot side takes one FILL a cycle from each crossing, checks the fill
place and sets it in the cycle in which it takes the head, and a head is taken into the slot
choice directly. From the cycle a FILL is first at the head of its crossing to the cycle
S2B_FILL_CRIT is written, both included, takes 13 cycles at best and 190 at worst (a head one
cycle too late for the read slot waits a whole frame), whatever EVICT, DRAIN or B2S_URGENT
messages its bank has written.

The slot client writes every answer into the bank's answer queue in the cycle in which it is
made.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Answer
     - Written at
   * - S2B_FILL_CRIT
     - slot position 10 of the read slot, with beat 1 in the capture register
   * - S2B_FILL_LINE
     - slot position 4 of the next slot, with beat 7 in the capture register
   * - S2B_EVICT_DONE, S2B_DRAIN_DONE
     - slot position 11 of the write slot, after the last beat has left the pins

The answers of one bank reach its queue in the order in which they were made, and S2B_FILL_CRIT
comes before S2B_FILL_LINE of the same fill. A FILL may be placed before an EVICT or DRAIN that
its bank wrote earlier. This is safe because a bank never issues a FILL of a line while an
EVICT of that line has no S2B_EVICT_DONE, because the bank withdraws a DRAIN that the crossing
has not taken when a fill of its line is booked, because the install merges the bytes of a
closed entry over a fill that read SDRAM before the entry was drained, and because the read
slots of a frame come before its write slots.

A write or drain slot is chosen four cycles before it starts, from the place state two cycles
before that, so a place must be full five cycles before the slot for an eviction and six for
a drain. A written place is freed at slot position 6, in time for the choice of the next slot,
and its answer is still written at position 11. A slot for a bank is chosen only while that
bank's answer queue held at most 59 answers in the cycle before, counted with the read
pointer as seen in clk_sdram a cycle late, so that with the answer written in that cycle at
least four entries are left for the answers of the chosen slot and of the slot before it.

A read slot serves the core's full fill place. A write slot of core c carries, in this order,
an eviction of core c if one of its evict places is full (one per frame, banks in rotation),
one of its drains, or a flush place. The drain slot goes to the core whose turn it is, and if
that core has no drain waiting, to the next core in order that has one. It carries a flush
place only when no drain place of any core is full. Within a core's drain opportunity the
place marked by B2S_URGENT goes first, then the core's full drain places in rotation.
B2S_URGENT {core, entry, shared} marks the drain place of (core, bank) that blocks the core's
oldest refused store. One core's stores therefore never wait for another core's drains, except
in the shared-line case described under the store bounds below.

A flush place (a B2S_EVICT with core FLUSH_CORE) is written in a write slot only when the
slot's core has no full evict or drain place in any bank, whatever the answer room, in the
place state of the fifth cycle before the slot starts. The core's own choice sees its
evictions in the same cycle and its drains a cycle earlier, so a flush never takes a slot that
its core could have used. Flush places are served in bank rotation, a bank whose answer queue
has no room is skipped, and the answer is S2B_EVICT_DONE with core FLUSH_CORE. A reset of
either domain empties the flush places with the others.

Bank crossing
~~~~~~~~~~~~~

Each bank is joined to the slot side by one bank crossing, which carries three paths.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Path
     - Direction
     - Construction
   * - Fill requests (b2s_fill_t)
     - clk_bank to clk_sdram
     - gray-pointer FIFO of four entries
   * - EVICT, DRAIN, B2S_URGENT (b2s_msg_t)
     - clk_bank to clk_sdram
     - one held register on clk_bank, read by the slot side in place under a toggle
       handshake
   * - Answers
     - clk_sdram to clk_bank
     - 11-bit headers (kind, core, shared, entry, critical dword) in a gray-pointer queue of
       64 entries, line data in a line store of 16 rows of 256 bits in LUT RAM, header and
       line registered on clk_bank at the output

The bank writes the held register only in a cycle in which its toggle equals the slot side's
toggle as seen through two clk_bank flops, and flips its toggle with the write. The slot side
reads the register only while the two toggles differ as seen through two clk_sdram flops, and
flips its own toggle when it has taken the message. A write therefore reaches the register at
least two clk_sdram edges before the slot side can use it, and the register does not change
until two clk_bank edges after the slot side has taken it. The round trip (one clk_bank cycle
to write, three clk_sdram cycles to see, one to take and three clk_bank cycles to see the take)
is 93 ns. The slot side takes an EVICT or DRAIN, checks it and writes its eight words and the
place word in 11 cycles, which hides the round trip, so the register carries one such message
per 110 ns, 16 per frame against the 7 that a frame writes. A B2S_URGENT is latched, checked
and acted on in 3 cycles, and the next message follows within about 12.

The line store holds one row per core and a second row per core for a critical dword other
than dword 0. The slot side writes a row beat by beat on clk_sdram no later than it queues the
answer that names it, with column enables that it decides a cycle ahead from the controller's
next read valid, so that they leave flip-flops for the crossings, and the bank reads the row named by the header at the head of the queue,
so S2B_FILL_CRIT finds its dword in data[63:0]. A row is written again only by the next fill of
its (core, bank) place, which the bank sends only after it has taken S2B_FILL_LINE, so the row
needs no handshake of its own. The rest of the data of S2B_FILL_CRIT and of the DONE answers
is not defined. The head of the queue and its row are loaded into an output register on
clk_bank whenever that register is empty, so the bank decides from registers, both LUT RAM
reads stay inside the crossing, and the bank's take reaches only the register's valid flag. The
bank sees an answer one clk_sdram and four clk_bank cycles after it is written, and each answer
ahead of it in the queue costs at least two clk_bank cycles, its take and the reload.

The slot side sees the queue's room as a register that compares the write pointer before
this cycle's push with the read pointer a cycle late, against 64 less five entries. Leaving
the push out keeps the slot side's answer strobes off the compare, and the threshold is one
lower to make up for it, so room still guarantees four free entries for the slots chosen
before it fell.

Each side stops using the crossing while its FIFO clear is high, the bank by rst_slot and the
slot side by its copy of the clear, and the crossing clears s2b_valid at the first clk_bank edge
of the clear. The pointers and
toggles are cleared by one register on each clock (bank_end_clear, sdram_end_clear), set while
its side's clear is high and the other side's clear, seen through two flops of this clock, is
high as well. A side that enters reset alone therefore moves no pointer or toggle until the
other side has stopped, so the other side never sees a pointer jump to 0 or a toggle flip while
it still takes messages, and until its own clear rises it can take only messages queued before
the reset. Without this rule a bank reset showed the slot side the last fill and the last held
message again, and an SDRAM reset could hand the bank an answer written 64 pushes earlier. Both
ends are cleared within about 80 ns of the first clear, inside the 16 cycles that each side
stays in reset before it takes the acknowledgement. An end leaves its clear one cycle after its
side's clear falls. fill_ready is low in that cycle, and b2s_ready stays low two cycles longer,
because the bank side's copy of the slot side's toggle clears to 1.

The clear of s2b_valid is synchronous. When the SDRAM domain alone is reset, the bank side's
clear rises at a clk_bank edge, and an asynchronous clear would cut an answer register loaded at
that edge into a runt pulse while the bank still decodes it. s2b_valid can therefore stay high
for one cycle after the clear rises. The bank ignores that cycle, because rst_slot is a copy of
the same clear and rises with it.

The crossing asserts in simulation that the bank never writes the held register while the
slot side still owes a take, that the register does not change while the slot side sees it,
that no column of a row is written while a queued answer reads it, that no answer is pushed
while the slot end is cleared, and that neither side leaves its clear before both ends have
been cleared.

Slot lengths
~~~~~~~~~~~~

The slot lengths follow from the SDRAM figures below. Every figure of the part is assumed (a
16M × 32 SDR SDRAM) until the data sheet of the chosen part replaces it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (assumed)
     - ns
     - clk_sdram cycles
     - Use
   * - tRCD
     - 15
     - 2
     - ACT to READ or WRITE
   * - tRP
     - 15
     - 2
     - precharge to ACT
   * - tRC
     - 60
     - 6
     - ACT to ACT
   * - tRAS
     - 42
     - 5
     - ACT to precharge
   * - tWR
     - 
     - 2
     - last write beat to precharge
   * - tRFC
     - 70
     - 7
     - refresh to ACT
   * - CAS latency
     - 
     - 3
     - READ to first beat
   * - Refresh
     - 64 ms
     - 
     - 8,192 rows

Cycle 0 is the clk_sdram edge at which the slot's ACT leaves the PIO output register. A command
passes the controller's command register and then the PIO output register, so cycle c at the
pins is slot position c + 2 of the slot side. The next slot may address the same SDRAM bank, so
every slot ends with its bank precharged.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Slot
     - Commands and data, by clk_sdram cycle
   * - Read, 12
     - ACT at 0, READ with auto precharge at 2 (tRCD), beats at the SDRAM at 5 to 12, in the
       PIO input register at 6 to 13 and in the capture register at 7 to 14 (slot positions
       9 to 16), precharge starts at 10 (last beat minus CL + 1) and tRP ends at 12. tRAS
       (10 ≥ 5) and tRC (12 ≥ 6) hold.
   * - Write, 14
     - ACT at 0, WRITE with auto precharge and the first beat at 2, beats 2 to 9 with DQM per
       beat, tWR covers 10 and 11, precharge from 12, tRP ends at 14. The minimum is 13. The
       spare cycle allows a tWR given as one clock plus a time and separates the DQ drivers
       of a write from a following read.
   * - Drain, 14
     - as write
   * - Refresh, 12
     - AUTO REFRESH at 0 (every bank is idle because the previous slot precharged), tRFC ends
       at 7. Four cycles are spare, set by the sequential reader (Organization for 75 MHz).

The last read beat leaves the SDRAM pins during cycle 0 of the next slot, and a following write
drives DQ from cycle 2, so the bus turns around without contention. The shortest legal frame is
6 × 12 + 7 × 13 + 7 = 170 cycles, and the frame of 182 keeps 12 cycles (6.6 %) in reserve.

Bandwidth
~~~~~~~~~

Each core gets one read and one write per frame, 32 B per 1.82 µs in each direction, which is
17.58 MB/s, 17.6 MB/s against the required 16 MB/s (10 % margin). The worst case of the
requirements is six cores at 16 MB/s of fills with every fill evicting a dirty line, 96 MB/s of
reads and 96 MB/s of writes, 192 MB/s in all. The read and write slots carry 6 × 2 × 17.58 =
211 MB/s, so the worst case fits with 10 % margin, and the drain slot reserves 17.6 MB/s for
stores on top. Inside a bank the same worst case, with all six cores missing in one bank and a
store into every line, takes 126 of the 136.5 clk_bank cycles of port B in a frame
(Organization for 75 MHz).

The requirements quote 400 MB/s peak and 280 MB/s at 70 % efficiency. The closed-page frame does
not reach that efficiency, because every 8-beat burst costs a 12 or 14 cycle slot and refresh
takes its own slot. Of the 182 cycles, 12 × 8 = 96 carry read and write slot data, 53 % of
the peak (211 MB/s) for the worst case, and 13 × 8 = 104 carry data with the drain slot, 57 %
(229 MB/s). The external 280 MB/s figure stands as stated in the requirements and is not
claimed for this frame. The figure that the product needs, 192 MB/s in the worst case, is met.

A core gets its 18.0 MB/s only when its next miss reaches the head of its fill crossing two
cycles before its next read slot. A loop that spends more core cycles per line than Sequential
reading leaves misses that slot and is served every second frame, 32 B per 3.56 µs, which is
8.99 MB/s of fills. The 16 MB/s of the requirements therefore holds for a loop that reads its
words with at most that much work per line (the summing loop of the top-level testbench keeps
110 to 130 ns of it), and not for one that does more.

Store acceptance and FENCE bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section gives the rules of acceptance. Where its figures differ from those of Organization
for 75 MHz (a frame of 1.82 µs, urgent places first, port B in rotation), the figures there
hold: 102.0 µs for a store blocked by its reserved entry, 305.1 µs behind a closed entry of its
line and 1,220.6 µs for a FENCE.

A store that merges into an open entry, or finds its core's reserved entry or a shared entry
free, is accepted in one pass of the lookup pipeline. Otherwise it is refused until the entry
that blocks it retires. That entry drains on port B within a few cycles when its line is
resident, and needs an SDRAM slot when its line is absent. The worst case has every write slot
carrying an eviction, so absent-line drains get only the drain slot, and a core's own
opportunity is its turn, once every six frames (6 × 1.78 = 10.68 µs). A drain opportunity of a
core goes first to the entry that blocks that core's oldest refused store.

The DRAIN of the blocking entry leaves the bank's message register behind every message ranked
ahead of it. These are the message in the held register and the one in the message register (up
to 120 ns each, the interval after a B2S_URGENT), the EVICTs of the seven eviction buffers (110
ns each), the B2S_URGENT marks of the six cores, its own among them (120 ns each), and the
DRAINs of the lower-numbered entries. The blocking entry is its core's reserved entry, so at
most five lower-numbered entries go ahead of it. Each buffer and entry is counted once. One
that is answered within that time and sends again adds up to 110 ns, which is not counted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of one blocked store
     - ns
   * - Posting to refusal in stage 5 (20 + 47 + 67 + 67)
     - 201
   * - Issue deferred while the line has a fill in flight or sits in an eviction buffer
       (1,780 + 140 + 63 + 13 + 93 for a fill, 1,780 + 50 + 140 + 76 for an eviction)
     - 2,089
   * - Messages ahead of the DRAIN (2 × 120 + 7 × 110 + 6 × 120 + 5 × 110)
     - 2,280
   * - DRAIN into the held register, intake and place, seen by the drain slot choice
       (13 + 43 + 110 + 60)
     - 226
   * - Wait for the core's turn of the drain slot, at most six frames
     - 10,680
   * - Drain slot, S2B_DRAIN_DONE crossing and retirement (140 + 76 + 27)
     - 243
   * - Resent store reaches stage 5 (13 + 13 + 67 + 67) and RSP_ACCEPT reaches the core side
       (73 + 20)
     - 253
   * - Store accepted, one opportunity
     - 15,972

A store can wait for two of its core's opportunities when its core's reserved entry is open on a
line whose closed entry is also charged to the core. The closed entry drains at the first turn,
the open entry then closes, and after its port B decision its DRAIN reaches its place within
2.52 µs (13 + 2,280 + 226 ns), before the next turn. It drains at the second turn. Each later
store of the queue is refused again only after the store before it has been accepted, and its
DRAIN reaches its place within 5.3 µs of the turn that freed the store before it (243 + 253 +
160 + 2,089 + 2,280 + 226 ns), so each further opportunity adds exactly six frames.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case, worst case with every write slot evicting
     - Bound
   * - Store blocked by its core's reserved entry
     - 16.0 µs
   * - Store blocked behind the same core's closed entry of the line (two turns)
     - 26.7 µs
   * - Store instruction stalled on a full store queue (the oldest store's bound)
     - 26.7 µs
   * - FENCE, or the newest of SQ_DEPTH = 4 queued stores, every store one turn
       (4,796 + 4 × 10,680 + 496)
     - 48.0 µs
   * - FENCE, or the newest of 4 queued stores, every store two turns (4,796 + 8 × 10,680 + 496)
     - 90.7 µs

These figures replace the earlier estimate of about 13 µs, which counted one drain and one
deferral and no queue depth. When the core's write slot is free of evictions, its
opportunities come every frame and the turn waits shrink sixfold.

A store can also wait behind another core's closed entry of the same line. Core A's reserved
entry is open on line X because core A stored to X after core B's entry of X closed. The open
entry cannot close until core B's entry retires, and that entry drains only in core B's
opportunities. While core B has no refused store of its own, its drain places are served in
rotation, eight places and at most one more round while the entry waits for its place to empty,
so the closed entry drains within 16 of core B's turns (170.9 µs), and core A's store is
accepted within 186.9 µs of posting. While core B keeps having refused stores, its own urgent
places go first at every opportunity and the closed entry of X can wait without bound. This
case is listed under Known issues.

The figures leave out the wait of a closed entry for the port B job that finds its line absent,
which ranks after installs, injections and lower-numbered entries and has not been derived.
None of the store or FENCE figures has been measured.

Miss latency bound
------------------

The latency of a load runs from the first cycle in which the core presents it (cp_req_valid) to
the cycle in which the core takes the answer. The latency monitors count exactly this interval.
Each crossing counts one source cycle and three destination cycles (the source register and the
two-flop synchronizer with its alignment), and the answer crossing from the slot side to a bank
one more for its output register. Every core saturates its port and refresh is
included. The slot side's segment is taken from its own count, which includes the cycle in which
the FILL is first at the head and the cycle in which S2B_FILL_CRIT is written. Both cycles are
also counted by the crossings on either side, so the totals are high by up to 20 ns. Rows are
rounded to the nanosecond, and totals are summed before rounding.

The worst direct miss of core c has three parts. In stage 1 the load waits behind five other
ports and behind a replayed load of each of them, because a load returned to stage 1 goes
ahead of every port. Its fill request is behind one FILL of another core at the head of the
fill crossing. Its S2B_FILL_CRIT is queued behind the S2B_FILL_LINE of the read slot before its
own, which holds the head of the answer queue while it answers the four loads attached to that
fill, one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Step of a load that misses
     - Cycles
     - ns
   * - Request taken by the port
     - 1 core
     - 20
   * - Core to bank crossing
     - 1 core, 3 bank
     - 60
   * - Arbitration behind five ports
     - 5 bank
     - 67
   * - Behind five replayed loads in stage 1
     - 5 bank
     - 67
   * - Stages 1 to 5, miss booked, fill register loaded
     - 5 bank
     - 67
   * - Bank to SDRAM fill crossing
     - 1 bank, 3 SDRAM
     - 43
   * - Behind one FILL of another core in that FIFO (one taken a cycle)
     - 1 SDRAM
     - 10
   * - FILL at the head of its crossing to S2B_FILL_CRIT written (one cycle too late for the
       read slot, a whole frame, then slot positions 0 to 10)
     - 190 SDRAM
     - 1,900
   * - SDRAM to bank crossing with its output register (S2B_FILL_CRIT)
     - 1 SDRAM, 4 bank
     - 63
   * - Behind S2B_FILL_LINE of the previous read slot, written 6 SDRAM cycles earlier,
       holding the output register for 5 bank cycles (four answers and the take) and leaving it
       empty for one
     - 6 bank less 6 SDRAM
     - 20
   * - Merge with buffered bytes, response register
     - 2 bank
     - 27
   * - Bank to core crossing
     - 1 bank, 3 core
     - 73
   * - Core takes the answer
     - 1 core
     - 20
   * - Total
     -
     - 2,437

The direct miss meets the bound with a margin of 63 ns (2.5 %). The table adds waits that
cannot all occur together. With the replays and the attached loads of the previous fill, no
other core has a fill of its own booked just before, so the FILL ahead (10 ns) is left, which
gives 2,427 ns. When instead the five other cores miss in the bank in the cycles before core c,
none replays and no fill has attached loads. The fill request is then the sixth in a crossing
of four entries, whose room returns one round trip (93 ns) after the first write, and it waits
up to three cycles (40 ns). That case gives 2,390 ns.

A load that attaches to another core's fill in flight is answered from S2B_FILL_LINE, whatever
its dword, which is written six cycles after S2B_FILL_CRIT (position 4 of the next slot). The
attached loads are answered lowest-numbered core first, one a cycle. The next one is chosen a
cycle ahead together with the one after it, which takes its place when the first choice was
answered in the cycle before. The
worst attached load is the fifth of five, so the other four cores are attached to the same fill
and book no fill of their own in the bank. Its fill was booked at least one cycle before the
attaching load's stage 5, which is at 267 ns when that load waits behind five ports and four
replays (20 + 60 + 67 + 53 + 67). The four other cores can replay earlier loads in that time
and attach afterwards.

.. list-table::
   :header-rows: 1
   :widths: 56 26 18

   * - Step of an attached load
     - Cycles
     - ns
   * - Attaching load to the end of its stage 5, behind five ports and four replays
     - 2 core, 17 bank
     - 267
   * - Owner's miss booked one cycle earlier
     - −1 bank
     - −13
   * - Bank to SDRAM fill crossing, FILL at the head
     - 1 bank, 3 SDRAM
     - 43
   * - FILL at the head of its crossing to S2B_FILL_LINE written (190 + 6)
     - 196 SDRAM
     - 1,960
   * - SDRAM to bank crossing with its output register (S2B_FILL_LINE)
     - 1 SDRAM, 4 bank
     - 63
   * - Answers of four other attached loads first, one a cycle
     - 4 bank
     - 53
   * - Merge with buffered bytes, response register
     - 2 bank
     - 27
   * - Bank to core crossing
     - 1 bank, 3 core
     - 73
   * - Core takes the answer
     - 1 core
     - 20
   * - Total
     -
     - 2,493

An attached load therefore meets the bound with a margin of 7 ns (0.3 %), the smallest margin
of the bound. Without the replayed loads ahead of the attaching load in stage 1 it would take
2,440 ns. Nothing is queued
ahead of its S2B_FILL_LINE in this case, because no other core has a fill in the bank, and the
S2B_FILL_CRIT of the same fill is taken in its first cycle at the head.

Both tables rest on these assumptions, each derived from the RTL and none simulated as such:

- The fill register is free unless the fill crossing is full, because the slot side takes a
  fill request every clk_sdram cycle.
- The slot side's 13 to 190 cycles do not depend on the bank's other messages, as its run
  record measured for 0 to 4 messages ahead.
- A replayed load is issued again only after an install of its bank, and an install takes at
  least 11 port B cycles, so each other core replays at most once while the load waits in
  stage 1. A load returned for an eviction buffer dword that has not landed is issued again at
  once, and returns at most twice, because the dwords of one victim land within nine cycles of
  its placement and a pass through stages 1 to 5 takes five.
- No answer of the bank other than those counted is ahead in the answer queue. Write slot
  answers are written at position 11 of write slots, which follow the read slots of the frame.
- The port's answer path takes one clk_bank and three clk_core cycles, as measured in the
  core port's run record.
- A load that misses while its own core's previous fill in the bank still waits for its install
  returns to stage 1 until the install frees the miss entry (15 to 34 cycles from its first
  request in the bank testbench). That fill was answered at position 10 of the core's read slot,
  so the new FILL still reaches its crossing long before the core's next read slot, and the wait
  is absorbed by the frame. It is not counted in the tables.
- An S2B_FILL_LINE waits up to four cycles after the take of the one before it, the reload of
  the crossing's output register included, and no other answer waits. Two S2B_FILL_LINE of one bank are written at least 12 clk_sdram cycles apart,
  eight or nine clk_bank cycles at the bank, and the first holds the head for one cycle per
  attached load and one for its take, and the crossing's output register stays empty for one
  more. A fill two read slots before core c's has at most three
  attached loads, because core c, the owner of the fill ahead and its own owner each have a
  load of their own in flight. Its S2B_FILL_LINE frees the head within eight cycles, so the
  S2B_FILL_LINE ahead of core c's S2B_FILL_CRIT is not delayed. In the attached case no other
  core has a fill in the bank, so no S2B_FILL_LINE is taken just before the one that answers
  the load.

The tables were checked against the bank with its entry memory in block RAM. Its changes do
not reach the rows. A request taken at edge E is still in the fill crossing at E + 5, which
tb_bank_r27_fill_behind_message measures on every fill request, S2B_FILL_CRIT is still
answered from the head of the answer queue in the cycle in which it is taken, and attached
loads are still answered one a cycle. Port B no longer waits for lookups, so an install takes
no longer than before. The directed bank tests give the same largest load latencies as with
the bank before (tb_bank_r16_miss_race 73 edges, tb_bank_core_reset_attached 136). The totals
were 2,410 ns and 2,480 ns until the bank crossing registered its answer head. That adds one
clk_bank cycle to the answer crossing of both tables, and the reload of the emptied register
one more behind the S2B_FILL_LINE of the direct miss, which gives 2,437 ns and 2,493 ns. The
monitor maxima of sim-top did not change with it (2,160 ns).

A load that reaches stage 5 while its line's S2B_FILL_LINE is at the head or waiting for its
install, or while its own core's miss entry is still in use, returns to stage 1 and hits after
the next install. Such a load was presented late in a fill, and it waits for port B to finish
its current job and the install, longer while an install waits for its core's eviction buffer.
The tables do not cover this case. A first hit on a line just filled is such a load, and its
cost to sequential reading is given under Sequential reading.

The first load after a reset of one core meets the same figures as any other, because the core
leaves reset only when its port has no load outstanding, so its read slot is free. After a
clk_core domain reset, a new load of a core waits in the port until the answer of a load cut by
the reset has arrived. Every host-requested reset lasts more than 65 clk_ref cycles (2.60 µs,
see the reset sequencer), longer than the rest of a fill, so such a load then meets the same
figures as well. The bound is suspended during a bank domain reset with its tag sweep, and
during an SDRAM domain reset until the SDRAM initialization has completed.

The largest latency that any monitor recorded in the top-level testbench is 110 cycles
(2.20 µs), with no load over the bound (Results). The cases of the tables have not been
produced in simulation.

SDRAM controller
----------------

Initialization
~~~~~~~~~~~~~~

After every reset of the SDRAM domain the controller runs the initialization before the first
frame. CKE is cleared only by the power reset (reset pin or loss of PLL A lock). A host-requested
reset leaves CKE high, so the part idles through it, and the wait before the first command is
then 9 cycles instead of 20,001. The 200 µs wait and the two refreshes are assumed part
figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Pins
     - clk_sdram cycles
   * - Wait with CKE high, NOP and DQM high
     - NOP
     - 20,001 (9 after a host-requested reset)
   * - PRECHARGE ALL, then tRP
     - A10 high
     - 2
   * - Two AUTO REFRESH, each followed by tRFC
     -
     - 14
   * - LOAD MODE REGISTER, then tMRD (assumed 2 cycles)
     - A = 0x033
     - 2
   * - Done flag registered, frames start at R0
     -
     - 1
   * - Total
     -
     - 20,020 (200.2 µs), 28 after a host-requested reset

The mode register value 0x033 selects burst length 8, sequential (wrapping) bursts, CAS latency
3 and burst writes. STATUS bit 18 in system control shows the initialization done.

Commands and pins
~~~~~~~~~~~~~~~~~

An SDRAM byte offset maps to column addr[10:2], bank addr[12:11] and row addr[25:13]. A read
slot sends ACT with the row, then READ with A10 high and the column of the even word of the
critical dword. A write slot sends WRITE at the line's first column and drives the eight words in
address order. DQM of a byte is high where the message mask bit is 0, so an eviction writes only
its dirty words and a partial drain only its bytes. Outside write beats DQM is low once the
initialization is done. A slot with no work sends NOP. BA and A are low in every cycle without
ACTIVE, READ, WRITE or an initialization command.

Every SDRAM output, DQ and DQM included, leaves from a PIO output register on clk_sdram, and read
data is taken by a PIO input register on clk_sdram. The SDRAM clock pin is driven by an ODDRX1F
on clk_sdram_out (D0 high, D1 low). clk_sdram_out runs at 247.5 degrees (CPHASE 6, FPHASE 1),
the middle of the window derived in the SDRAM interface timing of "Pins and clocks" below. The
controller takes beat 0 of a READ in the PIO input register at the fourth clk_sdram edge after
the READ has left the PIO output register (READ_CAPTURE = 4). Counted from the edge at which the
READ leaves the controller's command register, this is edge CL + 2 = 5 of that budget.

Refresh retention
~~~~~~~~~~~~~~~~~

One refresh per frame refreshes all 8,192 rows every 8,192 × 1.82 µs = 14.91 ms, 4.3 times the
rate that 64 ms needs. The SDRAM's own row counter runs on across a reset of the SDRAM domain,
so a row goes without refresh for 14.91 ms plus the time without refresh commands. That time
is the reset itself, the initialization (at most 200.2 µs) and at most one frame. Retention
needs 14.91 + t + 0.2 + 0.002 ≤ 64 ms, so t ≤ 48.9 ms. Contents are specified as kept when the
domain stays in reset less than 45 ms, which leaves 3.9 ms of margin. A host-requested reset
lasts a few microseconds and keeps the contents unless its slot wait is cut.

During reset the pins carry NOP with DQM high. A host-requested reset is synchronized to
clk_sdram and taken at the end of the first slot that leaves no read burst behind (a write,
drain, refresh or idle slot), so no burst is cut and no word is written from floating data. If
no such slot ends within 256 clk_ref cycles (10.24 µs) of the request reaching the sequencer,
the sequencer asserts the reset itself and the contents are reported lost. A reset by the pin
or by loss of PLL A lock asserts at once and the contents are then declared lost. RESET_STATUS
bit 7 in system control tells which.

Register bus and host blocks
----------------------------

Register bus
~~~~~~~~~~~~

The register bus runs on clk_core and has seven masters, cores 0 to 5 and the QSPI bridge as
master 6. It grants one transfer at a time round-robin, starting after the master served last.
A register target is accessed in the cycle after the grant and answers one cycle later, and the
next grant can be given in the access cycle, so the bus carries one transfer per cycle (50 M
transfers/s, 200 MB/s). A scratchpad transfer is handed to the core tile in the cycle after the
grant and completes on the tile's answer, which comes three cycles after the tile accepts it,
one cycle later when the core uses port B in that time. It therefore holds the bus for four or
five cycles. A transfer that is not answered within eight cycles, because the core is in reset,
ends with a bus error and holds the bus for nine. An unmapped address, an unknown
register offset answer with a bus error. Each master's transfers complete in its own order. The register bus never waits on a clock that can stop, so
state from other domains is mirrored into clk_core.

QSPI target
~~~~~~~~~~~

The QSPI target is an SPI mode 0 device on qspi_sclk (up to 25 MHz) with a single-wire command
byte, quad address and quad data. WRITE (0x02) posts each completed word to the register bus at
an address that increments by 4. READ (0x0B) posts one read, unless it repeats a read whose
answer the host has not yet received, and returns a status byte and the data word after 22 dummy
clocks (DUMMY_CYCLES). The formats and timing are in "Controller image interface". CS_N high
clears the transaction state (phase, bit counter, shifter, command type, reply, output data and
output enable) asynchronously, and the clear is released asynchronously when CS_N falls, so the
first SCLK edge samples command bit 7. The reset pin resets the rest (posted word and its
toggle, address, read count, kept read address, delivered flag and tag synchronizers), which
CS_N does not clear. The bridge queues up to four posted words in clk_core.

The dummy count sets which reads are answered to their first READ. It covers the worst wait on a
bus whose transfers all end in time. The read word and its toggle are registered at the 16th
rising edge of the transaction, and the status byte and data word are loaded at rising edge
16 + 22 = 38. The answer tag must change before edge 36 so that the two qspi_sclk flops have
taken it, which leaves 20 SCLK periods, 800 ns at 25 MHz. In the worst case the bridge finds
another master just granted and every core ahead of it, and every transfer is a scratchpad
transfer that meets its core on port B.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step after the 16th rising edge
     - clk_core cycles
     - ns
   * - Toggle through two clk_core flops and the arrival compare, word into the bridge queue
     - 3
     - 60
   * - Grant to another master in the cycle the bridge asks
     - 1
     - 20
   * - Seven transfers, six cores ahead and the bridge's own, five cycles each
     - 35
     - 700
   * - Response to the bridge, answer register and tag written at its end
     - 1
     - 20
   * - Total against 800 ns
     - 40
     - 800

With the two tag flops (80 ns) the answer needs 880 ns, 22 SCLK periods. The worst case uses
the whole window, so 22 is the smallest count that covers it and no period is spare. A transfer
to the scratchpad of a core in reset holds the bus for nine cycles, and with such transfers ahead
the answer can miss the status byte. Status bit 0 then reads 0, and the answer is returned to a
repeat of the READ.

The target keeps the address of the last read it posted and a delivered flag, in registers that
only the device reset clears. Posting a read clears the flag. It is set at the rising edge at
which the host takes the last data nibble (edge 48) of a READ whose status bit 0 was 1, and the
device reset sets it. A READ of the kept address while the flag is clear is a repeat. It posts
nothing and keeps the read tag, so its status byte and data word come from the same answer, with
bit 0 set once that answer has crossed. A read is therefore performed once on the register bus
however often the host repeats it, which matters for reads with a side effect such as taking a
semaphore. A READ of any other address posts a new read, and the earlier answer is never
returned. WRITE changes neither the flag nor the kept address. The decision is taken at the
rising edge of the last address nibble (edge 16), so the 32-bit address compare lies on the path
from the qspi_io pins to the enables of the word register.

A clk_core reset sets status bit 1 and holds bit 0 at 0, so the host repeats its READ until the
reset ends, and the repeats post nothing. A read that has no answer when the reset starts,
including one posted during it, is answered by the bridge after the reset with the error bit,
because the answer tag then catches up with the tag of the last word posted. The first repeat
after the reset therefore has bits 0 and 3 set, and that answer is delivered with it. A read
answered before the reset keeps its answer, which the repeat after the reset returns.

A posted WRITE word arrives every 8 SCLK periods (320 ns). With register targets, one round of
the bus takes at most seven cycles (140 ns), so the four-word queue does not fill. It can
overflow when the other masters keep the bus with scratchpad transfers (a round of up to
700 ns), and then STATUS bit 16 and status bit 2 report the dropped word. Words posted while
clk_core is in reset are dropped without a report, because STATUS is reset with that domain, so
after a clk_core reset the host writes again only once a READ has been answered with status
bit 0 set. A dropped read would leave its repeats unanswered, because they post nothing. The
bridge therefore keeps the tag of a read it drops and, once every older word is done, writes
the answer with that tag and the error bit. A read accepted later means that the host gave up
the dropped one, and its answer is then not written.

Timer, semaphores and mailboxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine timer counts clk_core cycles in a 64-bit mtime. Each core has a 64-bit mtimecmp and
an msip bit. A core's timer interrupt is pending from the cycle after mtime reaches its mtimecmp.
There are 32 semaphores. A read returns 1 and takes the semaphore for the reading master when it
is free, and returns 0 otherwise, also to its owner. A write by the owner releases it, and a
write by another master has no effect. A reset of one core releases every semaphore that core
holds. The host takes a semaphore with a single register bus read however often it repeats the
QSPI READ (section QSPI target), so the repeat that brings the answer reports the take. Eight
mailbox words are plain read/write registers.

System control
~~~~~~~~~~~~~~

The system control block holds the chip ID, CORE_HOLD (reset value 0x3F, every core held),
CORE_RESET, the host-requested domain resets, the reset status and the SDRAM status. CORE_RESET
is a level register. A core whose bit is set is held in reset from the next cycle, and after the
bit is cleared it stays in reset until its port has no load outstanding. A DOMAIN_RESET request
is a level held until the sequencer shows that domain in its reset sequence, and for at least
eight clk_core cycles, so that clk_ref always sees it. The reset status, the SDRAM contents flag,
the SDRAM initialization done flag and the sticky SDRAM protocol error are synchronized into
clk_core by two flops. Register fields are in "Controller image interface".

Cache control
~~~~~~~~~~~~~

Each bank has a block of cache control registers for flush, invalidate, the corrected and
uncorrectable ECC counters, the write-buffer occupancy and error injection (test only). The bank
counters and occupancy cross to clk_core in gray code and a command completes with a toggle.
A flush writes back every line that was dirty when it started and drains every write buffer entry
that was closed or open when it started. Its write-backs use write and drain slots that no core's
eviction or drain claims, so a flush never delays a core. Under full load it has no time bound.
An invalidate clears the valid bits of the bank with the tag sweep, so dirty data is lost, and
leaves the write buffer to drain normally. While the bank domain is in reset a command is
ignored. The bank side of both commands is given under Cache banks, section Flush and
invalidate.

Latency monitors
~~~~~~~~~~~~~~~~

Each core has a latency monitor that times every SDRAM load from its first request cycle to the
cycle the core takes the answer, in clk_core cycles (20 ns). It keeps the maximum, the count of
every SDRAM load (COUNT), including those served from the held half, the count of loads of any
size served from the held half (LOCAL), the count of loads over 125 cycles (2.5 µs) and a 16-bin histogram
of 8-cycle bins, the last bin also holding every load of 120 cycles or more. A load served from
the held half takes one cycle and falls into bin 0. COUNT minus LOCAL is the number of bank
loads. Counters saturate.

Each core times its own load. A load of eight cycles or more waits in a slot of its core.
Shorter loads all fall into bin 0, and each core counts them in a batch, which holds the number
of loads, the number served from the held half and the longest of them. One update engine
shared by the six monitors picks a waiting core round-robin, one pick a cycle and never the
same core twice in a row, and applies the core's slot, or its whole batch when the slot is
empty. The histograms, OVER, COUNT and LOCAL are held in block RAM, with LUT RAM copies for
register reads, and a clear marks the core's record as empty instead of sweeping it.

No load can be lost, whatever the cores do, and the sizes follow from the pick order.

* A waiting core is picked within six cycles, because at most the five other cores are picked
  ahead of it.
* A core times one load at a time, so a load of eight cycles or more ends at least eight cycles
  after the previous load of its core. The slot is empty again two cycles before the next long
  load can end, and one place is enough.
* If picks P1 to Pn of a core all take slot loads, those loads become visible at least eight
  cycles apart while the picks are at most six cycles apart, and the first is visible at most
  five cycles before P1. Then 8(n − 1) − 5 ≤ 6(n − 1), so n ≤ 3, and a batch is taken within
  6 + 3 × 6 = 24 cycles of its first load. It gathers at most 24 loads at one a cycle, which its
  5-bit counts hold.

A load answered in cycle d is seen in a register read from cycle d + 4. When the other cores
keep the engine busy, a load of eight cycles or more is seen by cycle d + 9 and a shorter one by
cycle d + 27. Simulation assertions report a long load that finds its core's slot waiting and a
short load that finds its batch full.

Reset sequencer
~~~~~~~~~~~~~~~

The reset sequencer runs on clk_ref, the 25 MHz reference, which the host never resets. It asserts
each domain's reset asynchronously from the reset pin and from PLL lock, and a lock loss shorter
than a clk_ref period is caught in a flop so that it still gives a full sequence. The
host-requested resets arrive as levels from system control, are synchronized into clk_ref by
two flops, and only a rising edge starts a sequence. A clk_core reset requested over the
register bus is therefore a full pulse even though the requesting register is itself reset.

Each domain has a counter of its own. On a request the sequencer asserts the domain's reset and
waits until it sees the reset back in clk_ref, through the domain's reset synchronizer and two
clk_ref flops. It then counts 65 clk_ref states (64 down to 0, 2.60 µs). The clk_core and
clk_bank domains then wait until the port FIFO resets (rst_port_core and rst_port_bank) have
been seen asserted and released at both ends. A core port clears its FIFOs only when that reset
comes with rst_core, so a bank domain reset leaves them. The reset is released through the
domain's two-flop reset synchronizer, and the domain reads as in its sequence until the release
is seen back in clk_ref. Every host-requested reset therefore lasts more than 2.60 µs, which is
the figure the miss latency bound uses. The reset sequencer testbench measured pulses of 2.77 µs
(MAC TX and RX domains) to 3.16 µs (clk_bank, with the port FIFO handshake).

A host-requested SDRAM reset is not asserted by the sequencer. The request is held up to the
SDRAM side, which takes it at the end of a slot that leaves no read burst behind. The sequencer
counts its pulse once it sees that reset, and if it has not seen it 256 clk_ref cycles (10.24 µs)
after the request, it asserts the reset itself and the contents are reported lost. The bank and
SDRAM domains count as in reset until their reset link has cleared both ends of every FIFO
between them (see Resets).

Ethernet MACs
-------------

Each MAC (``eth_mac``, one instance per port) runs 1000BASE-T over RGMII only, frames of 64 to
1,522 bytes with CRC generation and checking, padding, a 12-byte minimum gap, and a counter for
every kind of drop. It has an 8 KB RX ring and a 4 KB TX buffer in dual-clock EBR (four and two
blocks), and an MDIO master for its PHY. MAC 0 is served by core 4 and MAC 1 by core 5, which see
their MAC's buffers as local data memory at 0x2000_0000, one access per cycle, because the
core-side port of a dual-clock EBR serves one core. Registers of both MACs are on the register
bus. The ring format, the registers, the counters and the outcome of requests that meet are
given in "Controller image interface".

Line rate means that the MAC stores and sends back-to-back frames of every size in both
directions on both ports, and drops a received frame only when software has left no room in the
RX ring. Frames stay where they are. Software reads and writes only the fields it needs, releases
a received frame with one register write and can send a prepared TX buffer again after changing
part of it.

A frame of S bytes takes S + 20 bytes of wire time (preamble, start delimiter and gap), so at
125 MB/s a port carries 125e6 / (S + 20) frames per second in each direction, 1,488,095 at 64
bytes and 81,063 at 1,522 bytes. Software on core 4 or 5 keeps up when the work for one received
and one sent frame, W core cycles, fits into one frame time, W × 20 ns ≤ (S + 20) × 8 ns. The
smallest frame that software keeps up with is therefore S = 2.5 W − 20 bytes. The stated work is
60 cycles per received frame (length, two header words, release) and 40 per sent frame (two
header words, length, send), W = 100, so software keeps up from 230-byte frames. Below that the
MAC still stores every frame at line rate until the ring is full.

The register bus carries two writes per frame pair of each port (release and send). At 230-byte
frames both ports need 4 × 500,000 = 2.0 M transfers/s, 4 % of the bus, and at 64-byte frames
5.95 M transfers/s (12 %). At least 44 M transfers/s (176 MB/s) are left for cores 0 to 3 and the
host.

.. list-table::
   :header-rows: 1
   :widths: 18 16 26 40

   * - Part
     - Clock
     - Reset
     - Content
   * - register side
     - clk_core
     - rst_core
     - registers, counters, send queue, release of ring frames, clock-loss detector, MDIO
       master, core port of both buffers
   * - ring side
     - rgmiiN_rxc
     - rst_core, synchronized
     - ring tail, head as seen by RX, RX report, clock presence toggle
   * - receive engine
     - rgmiiN_rxc
     - rst_rx or clock-loss hold, through two flops, and the ring side's reset
     - capture, frame recognition, CRC check, ring writes
   * - transmit side
     - clk_tx
     - rst_tx through two flops, and rst_core synchronized
     - send offer, frame build, CRC, TX report, output cells

Receive
~~~~~~~

RX_CTL and RXD enter IDDRX1F cells clocked by rgmiiN_rxc from its PCLK pin on the global
network, each behind a DELAYG set by the RGMII budget (RGMII interface timing). The rising edge
gives the low nibble and DV, the falling edge the high nibble and DV xor ER. The cell outputs
are registered once more in the fabric. After a reset the receive engine waits for DV low.
With DV high it skips bytes up to the first 0xD5, the start delimiter, and RX enable is sampled
there.

Data words are written from the word after the tail, one write every fourth byte. When DV falls
the last partial word is written, then the header at the tail, and in that cycle the tail moves
past the frame. A dropped frame leaves the tail where it was, and its words are overwritten by
the next frame. Writing stops after byte 1,522, so an oversize frame never reaches beyond its
own space. The FCS is checked by running the CRC over every byte including the FCS and comparing
the register with the residue 0xDEBB20E3. The drop reasons are ranked in the order of the
interface's counter table because RX_ER and oversize make the other tests meaningless, and ring
full is the only reason that software can act on.

The ring keeps one word free so that equal head and tail mean an empty ring. The receive engine
may write any word except the one before the head as last reported to the RX side, which it
checks at the header word and at every data word. A late head only makes the check stricter.
The largest frame needs 382 words (header and 381 data words), so five 1,522-byte frames fit
(1,910 of 2,047 words), and 120 frames of 64 bytes (2,040 words).

RX_RELEASE is counted against the frames the register side knows to be stored. A pending
release reads the header at the head through the core port of the ring, which takes no request
from the core in that cycle, and the head moves past the frame in the next cycle, when the EBR
answers. One release is served every two cycles.

Transmit
~~~~~~~~

A TX_SEND write places TX_START and TX_LENGTH in a four-entry send queue in clk_core. The
oldest entry is offered to the transmit side with a sequence number. The transmit side takes
an offer when it is idle, its gap has ended, TX enable is set and the offer's number differs
from the last one taken. The register side removes the entry once the TX report shows it taken
and then offers the next. An offer and its report take about 10 clk_tx and 5 clk_core cycles
(180 ns), far less than the 672 ns of the shortest frame and gap, so a queued frame follows the
one before it after exactly the 12-byte gap.

A frame leaves as seven bytes 0x55, 0xD5, the data, zero padding up to 60 bytes and the FCS,
one byte per clk_tx cycle. The buffer is read through a registered EBR port one word ahead, one
word every fourth byte. The FCS is the complement of the CRC register, least significant byte
first. Then 12 idle cycles follow. The output registers feed ODDRX1F cells, low nibble and TX_EN
in D0, high nibble and TX_EN xor TX_ER in D1, and TXC comes from an ODDRX1F on clk_tx90 with D0
high and D1 low.

When rst_tx is seen, a frame being sent ends with one cycle of TX_EN and TX_ER and counts as
aborted. While the reset lasts the transmit side takes every offer at once and counts it as
aborted, so the queue drains into TX aborted. If clk_tx stops, offers wait until it runs again.

Crossings
~~~~~~~~~

Every multi-bit crossing of a MAC uses one handshake. The source loads a register with the
current value and flips a toggle when the destination has returned the previous toggle and the
value has changed. The destination takes the register in the cycle after it sees the toggle
change through two flops, and returns the toggle through two flops. The destination therefore
always holds a whole, recent value. Events travel as 3-bit counts inside the value, and the
register side adds the difference since the last value it took, which stays below eight because
events are rarer than handshakes. The rows are in the table of section Clocks and crossings.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Value
     - Direction
     - Content
   * - RX report
     - rgmiiN_rxc to clk_core
     - tail, counts of stored frames and of each drop reason
   * - ring head
     - clk_core to rgmiiN_rxc
     - head after the last release
   * - send offer
     - clk_core to clk_tx
     - sequence number, start word, length
   * - TX report
     - clk_tx to clk_core
     - last sequence number taken, counts of frames sent and aborted

Ring and buffer data cross inside the EBR. A ring word is read only below a tail that the RX
report delivered after the word was written, and a TX buffer word is read only after the offer
that follows the store, except as the interface's reading rule allows. The clock presence toggle,
the clock-loss hold, RX and TX enable, and rst_rx and rst_tx for STATUS are levels through two
flops.

RX clock loss
~~~~~~~~~~~~~

A three-bit counter runs on rgmiiN_rxc and is reset only with the ring side. Its top bit, the
presence toggle, changes every fourth edge, which is every 32 ns at 125 MHz, and reaches
clk_core through two flops. Each level lasts longer than a clk_core period, so clk_core sees
every change. clk_core counts the changes in windows of 64 cycles. The count stops at 32 and is
cleared in the last cycle of the window, so a window counts the changes of 63 cycles (1.26 µs).
The clock is declared present at the end of a window with 32 changes, and lost at the end of a
window with fewer. It is also declared lost after eight clk_core cycles without a change, and
the window then waits for the next change to start. RX is held in reset while the clock is lost
and leaves reset 1,024 clk_core cycles (20.5 µs) after the start of the first window that
found the clock present. The memory system and the other port keep running, and the register
bus never waits on the RX clock because RX state is mirrored into clk_core.

A window of 1.26 µs sees 1.26 µs × f / 4 changes of a clock of frequency f, give or take one at
its ends. A clock above 104.8 MHz therefore always counts as present and a clock below 98.4 MHz
always as lost, whatever the phase of the window.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - rgmiiN_rxc
     - Toggle changes every
     - Changes per window
     - Declared
   * - 125 MHz, ±100 ppm
     - 32 ns
     - 38 to 41
     - present
   * - 25 MHz (100 Mb/s)
     - 160 ns
     - 6 to 9
     - lost
   * - 2.5 MHz (10 Mb/s)
     - 1.6 µs
     - 0 or 1
     - lost

A running 125 MHz clock changes the toggle at least every third clk_core cycle, synchronizer
included, so eight quiet cycles occur only when it stops. A stopped clock is declared lost 11 clk_core cycles (220 ns)
after its last edge at the latest, two for the synchronizer, one for the comparison and eight
quiet ones. After a stopped clock returns, the first window starts at its first change, about
three cycles later, so RX leaves reset 1,024 to 1,030 cycles after the clock returns. After a
slower clock, a window that began up to 12 cycles before the 125 MHz clock can already reach 32
changes, because 32 changes take 51.2 cycles, and RX then leaves reset from 1,012 cycles
(20.24 µs) after the 125 MHz clock starts.

The hold and rst_rx reach the receive engine in separate bits of one synchronizer on
rgmiiN_rxc and are joined after it, so the engine enters and leaves its reset on its own clock
and never leaves the ring side half updated. When a stopped clock returns, the engine runs for
two cycles before the reset reaches it. Those cycles cannot store a frame unless a random FCS
matches.

MDIO
~~~~

The master runs on clk_core with a clock enable. A bit takes 20 cycles, MDC low for the first
10 and high for the last 10, and MDIO changes at the start of the bit. Read data passes through
two flops and is taken in the cycle in which MDC rises. The frame and its timing are given in
the interface. phy_int_n passes through two flops and shows in STATUS [3], and its falling edge
sets IRQ_STATUS [3]. phy_rst_n is a register driven from CONTROL [2].

Resets of a MAC
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Result
   * - rst_tx
     - The frame being sent ends with an error symbol, queued frames are dropped, and both are
       counted under TX aborted. The buffer, registers and counters are kept.
   * - rst_rx or loss of the RX clock
     - The receive engine drops the frame in progress, which the ring side counts under RX reset
       when it sees the reset on a running clock. The ring, head and tail are kept.
   * - rst_core
     - Everything is cleared except the buffer contents. The ring side and transmit side are
       reset with it through their own reset synchronizers, so both ends of every handshake
       start from zero together. RX leaves reset after its clock has been seen toggling for
       1,024 clk_core cycles (20.5 µs), as after a clock loss. A frame cut by rst_core is not
       counted, because the counters restart with it.

Digital I/O
-----------

The DIO block serves 64 lines on clk_core. Each line has an output bit (OUT), a direction bit
(DIR), a two-flop input synchronizer, a glitch filter and an edge detector whose events raise
the external interrupt of one chosen core. The pads (BB) are placed in ctrl_top. A line whose
DIR bit is set drives its OUT bit from the clock edge after the write. The input is read
whatever the direction, so IN of an output line shows the level on the pin.

Glitch filter
~~~~~~~~~~~~~

The block has one free-running 8-bit cycle count, and every line has an 8-bit deadline register.
While the synchronizer output of a line equals its filtered level (IN), and in the cycle in
which IN takes a new level, the deadline is loaded with the count plus FILTER plus 1. Once the
two differ, the deadline holds, and in the cycle in which the count equals the deadline IN takes
the synchronizer output. A new level is therefore taken at the end of the cycle in which it has
been at the synchronizer output for FILTER + 1 consecutive cycles, and a pulse of FILTER cycles
or fewer never reaches IN. FILTER = 0 passes every level of the synchronizer one cycle later.
The count wraps at 256 and FILTER + 1 is at most 256, so the first match is exactly the
programmed one.

A level is filtered by the FILTER value of the cycle before it reaches the synchronizer output.
A level already waiting when FILTER is written is therefore taken after the old count, and every
level that arrives later uses the new one.

The deadline form needs no adder per line, only the load enable of its flip-flops and an 8-bit
equality. The load enable is the quiet term or the equality, which loads in the same cycles as
the quiet term or the take, and the filters take about seven LUTs per line (430 in all).
A counter per line that is cleared while the line is quiet and compared with FILTER needs a carry
chain of its own and took about 18 per line (1,180) in the same synthesis.

Edges and interrupts
~~~~~~~~~~~~~~~~~~~~

Edges are taken from IN. A change from 0 to 1 is a rising edge and a change from 1 to 0 a
falling edge. The clock edge at which IN changes sets the line's EDGE bit if the enable for that
direction (RISE or FALL) is set in that cycle. An enable set later does not record an earlier
change. An EDGE bit stays set until it is written with 1. A change in the access cycle of a write
that clears its EDGE bit sets the bit again, so no edge is lost.

The external interrupt of core c (meip) is the OR of the EDGE bits of every line whose ROUTE
field is c. For core 4 it also includes the interrupt of MAC 0, and for core 5 that of MAC 1.
The DIO registers its interrupt outputs, and the core registers meip into mip. A write that
clears the last EDGE bit of a core drops its meip before the core completes the store, because
the register bus answers one cycle after the access. A ROUTE value of 6 to 15 raises no
interrupt, and the line's EDGE bit can still be polled. Each ROUTE field is decoded when it is
written and kept in flip-flops only as one bit per core, so an interrupt is an OR of 64 pairs of
EDGE and decoded bits.

Readback
~~~~~~~~

ROUTE, DIR, RISE and FALL are read back from a copy in LUT RAM, one 32-bit word per register
address, written in the same cycle as the flip-flops that act on the lines. The copy has no
reset, so every byte of it has a flag that rst_core clears and a write of that byte sets. A byte
whose flag is clear reads its reset value (0xFF for ROUTE, 0 for the others). IN, OUT, EDGE and
FILTER are read from their flip-flops.

Writes that meet
~~~~~~~~~~~~~~~~

The register bus carries one transfer per cycle, so two masters never write the DIO in the same
cycle, and a SET and a CLEAR of one line act in the order of their access cycles. A set of an
EDGE bit wins over a clear in the same cycle. The outcomes are listed in "Controller image
interface", section Requests that meet.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Clock
     - MHz
     - Period ns
     - Logic
   * - clk_ref
     - 25
     - 40
     - reset sequencer, PLL reference
   * - clk_core
     - 50
     - 20
     - cores, port core sides, register bus, timer, semaphores, system and cache control,
       monitors, DIO, MAC host sides
   * - clk_bank
     - 75
     - 13.3
     - banks, port bank sides
   * - clk_sdram
     - 100
     - 10
     - slot side, SDRAM controller and its PIO registers
   * - clk_sdram_out
     - 100
     - 10
     - SDRAM clock pin only (ODDRX1F)
   * - clk_tx
     - 125
     - 8
     - both MAC TX paths
   * - clk_tx90
     - 125
     - 8
     - RGMII TXC pins only (ODDRX1F)
   * - rgmii0_rxc, rgmii1_rxc
     - 125
     - 8
     - MAC RX paths
   * - qspi_sclk
     - up to 25
     - 40
     - QSPI shifter

PLL A takes the 25 MHz reference on its dedicated input with a 600 MHz VCO (CLKI_DIV 1,
CLKFB_DIV 4, feedback from CLKOP) and gives clk_sdram on CLKOP (DIV 6, 100 MHz), clk_sdram_out
on CLKOS (DIV 6, 100 MHz, 247.5 degrees with CPHASE 6 and FPHASE 1), clk_bank on CLKOS2 (DIV 8,
75 MHz) and clk_core on CLKOS3 (DIV 12, 50 MHz). PLL B takes the reference over the global
network with a 500 MHz VCO (CLKFB_DIV 5) and gives clk_tx on CLKOP (DIV 4, 125 MHz) and clk_tx90
on CLKOS (DIV 4, CPHASE 3, 90 degrees). The settings agree with "Pins and clocks". No clock is
made in logic, and slow strobes such as MDC are clock enables.

nextpnr does not time paths between clocks, so every crossing is built as asynchronous. The
data bits of a crossing must arrive within the shorter of its two clock periods on the routed
design, and ``make release-crossings`` checks this on every routed seed.

.. list-table::
   :header-rows: 1
   :widths: 32 22 30 16

   * - Crossing
     - Clocks
     - Synchronizer
     - Routed bound
   * - Port requests and load answers
     - clk_core, clk_bank
     - store queue in LUT RAM read in place under the 3-bit gray posted count, load address
       and load answer held under phase toggles, two flops
     - 13.3 ns
   * - Port store counts (taken and accepted), bank running and load busy flags
     - clk_bank to clk_core
     - 3-bit gray count of stores taken, 4-bit gray count of stores accepted, two flops
     - 13.3 ns
   * - Fill requests, four entries per bank
     - clk_bank to clk_sdram
     - gray-pointer FIFO
     - 10 ns
   * - EVICT, DRAIN and B2S_URGENT, one held register per bank
     - clk_bank to clk_sdram
     - register read in place under a toggle handshake, two flops each way
     - 10 ns
   * - Answer headers, 64 entries per bank
     - clk_sdram to clk_bank
     - gray-pointer queue
     - 10 ns
   * - Answer line data, line store of 16 rows per bank
     - clk_sdram to clk_bank
     - written no later than its header is queued, read under the queue's pointer
     - none (inside the LUT RAM)
   * - Port FIFO clear handshake
     - clk_ref, clk_core, clk_bank
     - reset synchronizers, two flops back to clk_ref
     - 13.3 ns
   * - Reset link between banks and slot side (reset state and acknowledgement each way, and
       each bank crossing's copy of the other side's FIFO clear)
     - clk_bank, clk_sdram
     - two flops
     - 10 ns
   * - Cache control commands and done toggles
     - clk_core, clk_bank
     - toggle
     - 13.3 ns
   * - ECC counters and write-buffer occupancy
     - clk_bank to clk_core
     - gray code, two flops
     - 13.3 ns
   * - Domain reset requests
     - clk_core to clk_ref
     - level, two flops, edge detect
     - 20 ns
   * - Domain reset status, SDRAM contents kept
     - clk_ref to clk_core
     - a clk_ref register per bit, two flops
     - 20 ns
   * - Domain resets seen back
     - each domain to clk_ref
     - two flops
     - 8 ns
   * - SDRAM initialization done, SDRAM protocol error
     - clk_sdram to clk_core
     - two flops
     - 10 ns
   * - SDRAM reset request and reset taken
     - clk_ref, clk_sdram
     - two flops
     - 10 ns
   * - Reset release, every domain
     - clk_ref to each domain
     - reset synchronizer, asynchronous assertion
     - none
   * - Reset pin, PLL lock and QSPI CS_N
     - pins to every domain
     - asynchronous assertion, reset synchronizer. CS_N clears the QSPI transaction state and
       releases it asynchronously.
     - none, CS_N 5 ns (QSPI budget)
   * - SDRAM and RGMII interface pins
     - pins and their interface clocks
     - I/O registers and DDR cells
     - none (interface budgets)
   * - QSPI data pins
     - pins to qspi_sclk, qspi_sclk to pins
     - none, fabric flip-flops on both edges (QSPI budget)
     - 5 ns
   * - QSPI posted word
     - qspi_sclk to clk_core
     - register and toggle
     - 20 ns
   * - QSPI answer and clk_core reset state
     - clk_core to qspi_sclk
     - register and gray tag, two flops
     - 20 ns
   * - MAC send offer and TX report
     - clk_core, clk_tx
     - register and toggle handshake, two flops each way
     - 8 ns
   * - MAC RX report and ring head
     - rgmiiN_rxc, clk_core
     - register and toggle handshake, two flops each way
     - 8 ns
   * - MAC buffer data
     - clk_core to clk_tx, rgmiiN_rxc to clk_core
     - dual-clock EBR, read under the handshakes above
     - none (inside the EBR)
   * - MAC levels: RX clock presence toggle, clock-loss hold, RX and TX enable, rst_rx and
       rst_tx for STATUS
     - rgmiiN_rxc, clk_tx, clk_core
     - two flops
     - 8 ns
   * - MAC ring and transmit side resets
     - clk_core to rgmiiN_rxc and clk_tx
     - reset synchronizer, asynchronous assertion
     - none
   * - DIO inputs, PHY interrupts, MDIO input
     - pins to clk_core
     - two flops
     - none
   * - TX data to TXC, SDRAM outputs to SDRAM clock
     - clk_tx and clk_tx90, clk_sdram and clk_sdram_out
     - none, output cells only (phase budget)
     - none

The check reads the report that nextpnr writes with ``--report`` and
``--detailed-timing-report`` and the routed netlist that it writes with ``--write``. The
detailed net timings give the arrival at every register input from each clock that launches a
path to it, and an input whose launch clock differs from its own is a crossing endpoint.
nextpnr names only the first launch clock of a net, so the launch clocks of an input reached
from several clocks are taken from the routed netlist, and its delay is bounded by its largest
arrival and by the worst path that the report gives for the clock pair, plus that path's setup
time. The netlist is also traced from every register input back to registers, block RAM
outputs, the PLL lock and pins, so a crossing without a timed path is found too. Each endpoint
is assigned to a row by its two clocks, its instance name and the RTL file of the register
(``flow/crossings_map.tsv``, rows and bounds in ``flow/crossings.tsv``). The check fails on a
delay over the row's bound, an endpoint that matches no row, a bounded endpoint with no delay,
a built row without endpoints, and a missing or unreadable report, netlist or section. CI runs
it on small reports, one of which must pass and eight of which must be refused
(``make lint-crossings``).

Data held in LUT RAM crosses inside the RAM (port store queues, fill requests, answer headers
and the line store). nextpnr has no timing arc from the write clock to the RAM's read output,
so these bits have no routed crossing delay. The write is timed on the write clock, the read
on the read clock, and the pointer or toggle that releases the data is bounded in its own row.
On the global clock network nextpnr adds no insertion delay to the arrival, so the figure
equals the register-to-register delay.

The first flop of every synchronizer must sample a register of the source clock, a constant or a
pin, with no logic in between, because a LUT whose inputs change together can glitch, and a
destination edge in the glitch takes a value the source never held. A status decoded from a
state machine therefore crosses from a register of its own that changes with the state (the
reset sequencer's status bits), and levels of two clocks cross in separate bits and are joined
after the synchronizer (rst_rx and the RX clock hold of a MAC). ``make lint-sync-inputs`` checks
this on the elaborated top. Every flop that drives a net named meta is a first flop, and each bit
of its input is traced back through wiring to a flop, a constant, a top-level input or an I/O
buffer. One exception is listed in ``flow/sync_inputs.tsv`` with its reason. The port's
sync_fifo_clear delays an AND of two clk_bank resets within clk_bank and crosses no clock. The
check fails on any other input and on a listed exception that matches nothing. It must also
refuse a copy of the reset sequencer with a state decode ahead of its status synchronizer and a
small case with a decode of two source flops. The check does not examine reset inputs, which
assert asynchronously by design.
Hold is checked by nextpnr within each clock, clock skew included, and reported only in its
log and only when there are violations, which the summary of ``make pnr`` reads.

Within clk_bank, two registers are cleared by a reset while the logic that reads them keeps
running. A bank reset clears the bank's rsp_valid and req_ready at once, at any moment, and each
port's bank side stays out of reset. The port takes both in registers that tolerate either value
at that edge (Core ports, section Loads and forwarding). The bank crossing's s2b_valid is
cleared by the bank side's FIFO clear on the clock, because that clear rises at a clk_bank edge
when the SDRAM domain alone is reset (Bank crossing). Neither case is a clock crossing, and the
crossing check does not look for them.

.. include:: pins.rst

Resets
------

Every reset is active high, asserted asynchronously and released synchronously in its own domain
(rst_core, rst_bank, rst_sdram, rst_tx0, rst_tx1, rst_rx0, rst_rx1). The reset pin resets every
domain, loss of PLL A lock resets the clk_core, clk_bank and clk_sdram domains, and loss of PLL B
lock resets the MAC TX domains. The host requests a reset of one domain through DOMAIN_RESET and
of one core through CORE_RESET.

No port accepts a transfer while the logic behind it is in reset. The core side of a core port
holds cp_req_ready low while the clk_core domain or its port FIFOs are in reset, for four cycles
after a FIFO clear, and from the second clk_core edge after the bank domain reset rises until it
has ended. The port's bank side holds its requests to the banks from the second clk_bank edge
after that reset rises. A bank holds req_ready low during its reset and its tag sweep. The banks
and the slot side are joined by a reset link. Either side's reset raises that side's FIFO clear
at once and the other side's two flops and a register later, and a side leaves reset only after
the other side has seen its reset. Both ends of every FIFO between the banks and the slot side
are cleared while both FIFO clears are high (Bank crossing). Each bank,
each port's bank side and the slot side take the link's reset from a register copy of their own,
equal to it in every cycle (the link checks this in simulation), so that every copy can be placed
beside its loads instead of one net spanning the device. The register
bus answers a cache control command with no effect while the bank domain is in its reset
sequence, and a scratchpad access with a bus error while the core behind it is in reset. The
QSPI target reports a clk_core reset in its status byte.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset alone
     - Result
   * - One core (CORE_RESET)
     - The core halts and restarts at 0x0000_0000 (held if its CORE_HOLD bit is set), and the
       scratchpad keeps its contents. Its port is not reset. Posted stores still drain, a booked
       fill is not cancelled and completes for every load attached to it, and the reset core's
       answer is discarded. The core leaves reset only after its port has no load outstanding,
       so its first load finds its read slot free. Its semaphores are released.
   * - clk_core domain (all cores, port core sides, register bus and its blocks)
     - A pulse of more than 2.60 µs from the sequencer. Every clk_core register returns to its
       reset value, so every core is held by CORE_HOLD, semaphores are free and mailboxes and
       monitors are cleared. Scratchpads keep their contents. The port's crossings are cleared by
       handshake, but the port's bank side and its store queue are not reset. Every posted store
       is still sent and accepted. A load outstanding gets no answer. Its fill completes
       and the bank side drops the answer. A new load of that core waits in the port until the
       old answer has arrived. After the reset the core side takes the count of stores queued
       from the bank side, so a FENCE waits for the surviving stores.
   * - clk_bank domain
     - Tags, write buffers, miss tables and eviction buffers are cleared, so dirty data is lost
       (the host flushes first). All queued SDRAM work of the banks is dropped from the slot
       side. The port FIFOs are not cleared. Each port keeps its load and every store not yet
       accepted, and after the reset sends the load and then the stores from the oldest, in
       order and with the sequence numbers they had. A load whose answer the port took at the
       edge at which the reset arrived is not sent again, and a store whose RSP_ACCEPT met that
       edge may be accepted again. A bank just out of reset takes a port's
       first store whatever its sequence number, because no refusal of that port is pending.
       The bank takes requests only after its tag sweep, about 3.4 µs after the release. The
       miss bound is suspended until then.
   * - clk_sdram domain, requested by the host
     - Synchronized to clk_sdram and taken at the end of a slot that leaves no read burst
       behind, or asserted by the sequencer after 10.24 µs without one (contents then reported
       lost). The pins carry NOP with DQM high and CKE stays high. The slot side drops every
       place, the banks clear their issued flags and resend every fill, eviction and drain, and
       repeating a write that had already completed is harmless because its data and masks are
       unchanged. The SDRAM is initialized again (0.28 µs) and the contents are kept. The bound
       is suspended until the initialization completes.
   * - clk_sdram domain, by the reset pin or loss of PLL A lock
     - Asserts at once, possibly within a burst, and CKE falls. The contents are declared lost
       in RESET_STATUS.
   * - One MAC TX
     - The frame in flight is aborted and the TX buffer is kept (Resets of a MAC).
   * - One MAC RX, or loss of its clock
     - The partial frame is dropped and counted, and RX restarts once the clock is stable again.
       Frames already in the ring are kept.
   * - QSPI
     - CS_N high clears the transaction state (phase, bit counter, shifter, command type, reply,
       output data and output enable) asynchronously. The reset pin resets the rest (posted word
       and its toggle, address, read count, kept read address, delivered flag and tag
       synchronizers).

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - LUT
     - EBR
     - MULT18X18D
   * - Six cores with scratchpads
     - 16,800
     - 48
     - 24
   * - Six core ports
     - 5,400
     - 6
     - 0
   * - Four cache banks (16 data and 3 tag EBR each)
     - 12,800
     - 76
     - 0
   * - Slot side
     - 2,500
     - 2
     - 0
   * - SDRAM controller
     - 1,800
     - 2
     - 0
   * - Two MACs (8 KB RX ring and 4 KB TX buffer each)
     - 4,000
     - 12
     - 0
   * - Six latency monitors
     - 3,600
     - 6
     - 0
   * - QSPI, register bus and host blocks
     - 1,200
     - 2
     - 0
   * - Total
     - 48,100
     - 154
     - 24
   * - Device LFE5U-85F
     - 83,640
     - 208
     - 156
   * - Use
     - 58 %
     - 74 %
     - 15 %

The estimate is neither padded nor cut. Block RAM is eight blocks above the requirements' unit
estimate of 146, because the tag array needs three EBR per bank and each RX ring is 8 KB. DIO, the
reset sequencer and the PLLs are outside the estimate. Synthesized alone (synth_ecp5 -nowidelut)
the DIO block takes 1,511 LUT4, 8 CCU2C, 8 LUT RAM blocks and 1,494 flip-flops (1,543 cells,
counting two for each CCU2C and each LUT RAM block): about 430 cells for the filters, 370 for the
interrupt ORs and the decoded routes, 320 for the register readback and the rest for register
writes and edges. Way locking in release 2.0 must add less
than a tenth of the bank logic (320 LUTs per bank). The grade 7 part uses the same pins, rates and
bound with no unit removed.

Each unit was synthesized out of context (synth_ecp5 -nowidelut) and placed and routed alone at
a third above its clock on the default seed, with the figures below from the out-of-context run
records of the units. Logic cells are TRELLIS_COMB after packing, in which each LUT RAM block takes six cells (four
RAM cells and two held by its write port). The frequencies are those reached after routing on
grades 8 and 7. The core tile, bank, MAC and host rows are those of commit 55120a1
(runs/area-cut.md).

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 9 8 6 7 17 11

   * - Unit, one of each
     - LUT estimate
     - Logic cells
     - Flip-flops
     - LUT RAM blocks
     - EBR
     - MULT18X18D
     - MHz, grade 8 / 7
     - Target MHz
   * - Core tile with scratchpad
     - 2,800
     - 2,425
     - 1,376
     - 0
     - 10
     - 4
     - 90.2 / 81.1
     - 67
   * - Core port
     - 900
     - 577
     - 241
     - 15
     - 0
     - 0
     - clk_core 200.9 / 169.0, clk_bank 159.5 / 137.8
     - 67, 100
   * - Cache bank
     - 3,200
     - 8,915
     - 4,101
     - 116
     - 31
     - 0
     - 93.3 / 78.4
     - 100
   * - Bank crossing
     -
     - 634
     - 683
     - 83
     - 0
     - 0
     - clk_bank 159.4 / 140.4, clk_sdram 234.8 / 216.1
     - 100, 133
   * - SDRAM side (slot side, controller, pin cells)
     - 4,300
     - 3,342
     - 2,586
     - 24
     - 4
     - 0
     - 173.7 / 131.0
     - 133
   * - Host block (QSPI, register bus, timer, semaphores, system and cache control, six
       monitors)
     - 4,800
     - 4,169
     - 1,960
     - 81
     - 5
     - 0
     - 80.8 / 69.5
     - 67
   * - Ethernet MAC
     - 2,000
     - 2,072
     - 1,143
     - 6
     - 6
     - 0
     - clk_tx 197.0 / 162.3, RX clock 187.7 / 165.0, clk_core 129.3 / 110.4
     - 167, 167, 67

The cache bank misses its target on both grades (93.30 MHz and 78.43 MHz against 100 MHz on the
default seed, 8,915 cells, Organization for 75 MHz). The SDRAM side misses its target on grade 7
by 2 MHz (131.0 MHz against 133 MHz, runs/ooc-sdram.md), and the MAC's clk_tx and RX clock fall
below 167 MHz on grade 7 (162.3 and 165.0 MHz) after the area cut, with the transmit and
receive logic unchanged. Every other unit meets its target on both grades. Packed whole, the
product takes 68,619 logic cells (82.0 %), 37,462 flip-flops, 205 DP16KD and 24 MULT18X18D
(commit 55120a1), against 74,153 cells before the area cut of runs/area-cut.md.

The MAC is placed with the twelve RGMII pins of port 0 from the pin file and its other ports
left as fabric ports (``make ooc-eth``). Out of context no clock reaches the global network, so
hold is not judged there. On grade 7 its clk_tx is limited by the clock-to-output time of the TX
buffer EBR, whose read is registered once more in the fabric. Two MACs take 4,894 cells and
12 EBR out of context.

The image is taken to route at about 62,000 cells (75 % of the device), a working figure and not
a measured limit of the router. The units other than the banks take 29,062 cells, which leaves
about 8,200 per bank, and the bank's share is set at 8,000 cells. The bank is 1,172 cells above
it. The image routed at 64,853 cells on one seed of four (below), so the working figure was
not needed in full.

The whole image with both MACs and the DIO block gives the figures below after make pack of
commit c048560. Beside them are commit 8439da6, the image before the MACs and the DIO block
were placed in it, with the bank after its third timing cut, and commit 5dfa7ea, with the bank
before its entry memory moved into block RAM (11,446 cells and 21 EBR each).

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 12 17 17

   * - Resource
     - After packing
     - Device
     - Use
     - Commit 8439da6
     - Commit 5dfa7ea
   * - Logic cells (TRELLIS_COMB)
     - 72,107
     - 83,640
     - 86.2 %
     - 65,066
     - 73,901
   * - Flip-flops (TRELLIS_FF)
     - 35,915
     - 83,640
     - 42.9 %
     - 31,928
     - 30,392
   * - LUT RAM (TRELLIS_RAMW)
     - 921
     - 10,455
     - 8.8 %
     - 909
     - 1,289
   * - DP16KD
     - 204
     - 208
     - 98.1 %
     - 192
     - 152
   * - MULT18X18D
     - 24
     - 156
     - 15.4 %
     - 24
     - 24

The MACs and the DIO block add 7,041 cells. The packed image of commit 5dfa7ea
was 945 cells below the sum of the units out of context at the time. Its EBR count (152) is the
sum of the units: 60 for the cores (two of each core's ten hold its register file), 84 for the
banks (the dirty and pseudo-LRU bits are in block RAM), 4 for the SDRAM side and 4 for the host
block (monitor histograms). The current bank adds ten EBR per bank and the MACs six each, 204
of 208 in all, which is 50 above the estimate of 154. At 86 % of the logic cells the image is
above the 75 % at which it is taken to route. The routed figures of the image are under
Results, and none of them has been taken with the MACs and the DIO block yet.

Release 2.0 way locking
-----------------------

Each core gets a lock mask of the ways its misses may not replace. A fill with no allowed way
answers its load and is not installed, and a drain deferred on it ends when it answers. A whole
entry with no allowed way is written to SDRAM under byte masks like a partial one. Drain
allocations avoid every way that any core has locked.

Verification
------------

Flow targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Target
     - Content
     - Where
   * - lint
     - Verilator lint and Yosys read_slang of all RTL, and the constraint check of the LPF against
       the pin and clock tables and the device database (site, bank, VCCIO, I/O type, FREQUENCY)
       with its negative tests
     - CI
   * - sim
     - unit testbenches and the self-checking top-level testbench against the reference models
       (short frames, stalls, errors, resets and drifting clocks)
     - CI
   * - synth
     - synth_ecp5 -nowidelut of the full top, with each repeated unit (cache bank, core tile, core
       port, Ethernet MAC) kept as one module per parameter set and the constants and unused ports
       at its boundary propagated, so that each unit is mapped once
     - CI
   * - pack
     - nextpnr pack-only of the synthesized top
     - CI
   * - mutants
     - planted faults from the committed fault table, one at least in constraints or flow
       settings drawn only from operators the constraint check covers, each of which must be
       caught
     - CI
   * - ci
     - lint, sim, synth, pack and mutants, run side by side on eight job slots, with the steps
       that write the same outputs run one after another. Each step's output is shown whole and
       in order. A failing step passes only while flow/listed_misses.tsv lists it with its
       reason, and a listed step that passes fails.
     - CI
   * - model
     - the Murphi models in Rumur
     - outside CI
   * - ooc
     - each unit timed alone at a third above its clock (bank 100 MHz, SDRAM 133, core 67,
       MAC 167) on grades 8 and 7, the bank also on six placements per grade (ooc-bank-seeds)
     - outside CI
   * - pnr
     - full place and route on the committed seed and three others, every clock and hold
       reported, no allow-fail or allow-unconstrained option, routed crossing bounds
     - outside CI
   * - release
     - pnr, long Verilator runs for the rates and the bound, coverage of 90 % of RTL lines,
       smoke test on the synthesized netlist, Icarus four-state run, bitstream pack, from a clean
       checkout
     - outside CI

Test plan
~~~~~~~~~

Every testbench is self-checking, ends with the line "N passed, N failed" and exits non-zero on
any failure. Each target also runs a negative case or planted faults that must fail, so a
target that passes has been seen to fail. Each finding of "Controller image design review"
names the test or run that covers it and its status.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Target
     - Test
     - What it shows
   * - sim-core
     - core_tile_tb (tests/tb/core)
     - the firmware cases alu, branch, ldst, sdram, muldiv, csr, counters, traps, irq and
       kernels on hart 2, each with two seeds of random register bus, scratchpad host and core
       port delays, against signatures of the instruction-set model, and a corrupted signature
       that must fail. tile_timing measures SDRAM stores and loads and scratchpad loads with
       mcycle at fixed port delays (answer 1, take 0 and answer 5, take 2) against the exact
       counts of section Cores, and tile_error has the port answer three loads of one word with
       an error, each of which must trap as a load access fault with mtval and the destination
       register checked. Copies of the tile with the completion registered once more and with
       the error ignored must fail these checks
   * - sim-qspi
     - qspi_tb (tests/tb/qspi)
     - the host block through the QSPI host model: chip ID, writes with CS_N raised at the
       earliest legal time, auto-increment into a scratchpad, READs answered late behind six
       cores on a stalled scratchpad and repeated with one bus read, a repeat still late, READs
       cut before the last nibble and repeated, a READ of another address after an undelivered
       one, clk_core resets after a post and after an answer, a READ dropped on a full queue, the
       first READ after the device reset, a read aborted in its dummy cycles
       then a read of another address, a read and a write during a clk_core reset, semaphores
       taken and released by two masters, the write error and overflow flags with six cores
       keeping the scratchpads busy, the latency monitor registers after timed loads, mtime
       after a write, host_irq_n against MAILBOX 7 (a word with only its top bit set among
       them), and a wrong expected ID that must fail. Floods of finished loads on all
       six cores at once (a one-cycle load every other cycle, one every cycle, then 200 loads of
       1 to 9 cycles back to back per core with held-half loads and loads over 2.5 µs among
       them) must leave MAX, COUNT, OVER, LOCAL and all 16 bins of every monitor equal to the
       testbench's own count, and a run that keeps one finished load from monitor 3 must fail
   * - sim-dio
     - tb_dio_reset_values, tb_dio_rw, tb_dio_set_clear, tb_dio_outputs (tests/tb/dio)
     - reset values of every register, a bus error for reads and writes of unlisted offsets,
       every byte enable pattern on each RW register, SET and CLEAR against OUT with one line
       set and cleared in consecutive accesses, line_out and line_oe at the edge that ends the
       write, a driven line read back through IN, and a line driven from both sides reported
       by the pin model
   * - sim-dio
     - tb_dio_sync_delay, tb_dio_filter
     - FILTER + 2 edges from the first sampling edge to IN for every line and both levels,
       pulses of FILTER samples and bouncing lines that never reach IN, levels of FILTER + 1
       samples that reach it in the exact cycle, pulses of (FILTER − 1) × 20 ns and
       (FILTER + 2) × 20 ns at four phases of the clock, and a single sample with FILTER 0
   * - sim-dio
     - tb_dio_edges, tb_dio_edge_race, tb_dio_route, tb_dio_meet
     - edges with and without their enables, W1C under byte enables, a W1C in the cycle of a
       new edge of its line and two cycles either side, every ROUTE value for every line with
       meip one edge after EDGE and after a ROUTE or W1C write, byte writes of ROUTE, and RISE,
       FALL, FILTER and ROUTE written in the cycle of the change they meet
   * - sim-dio
     - tb_dio_reset, tb_dio_random, tb_dio_skew
     - rst_core in mid-operation with the outputs low 1 ns into it, an access in the first
       cycle after it and IN at 0 for FILTER + 2 cycles, 4,000 cycles of random accesses, pad
       changes, glitches and resets against a cycle model on three seeds, the filter bounds in
       ns with the synchronizer's metastability model (+sync_skew), and 31 planted faults in the
       expectations, the cycle model and the pin model, each of which must fail its own check
   * - sim-sdram-model
     - sdram_model_tb (tests/tb/sdram)
     - the SDRAM model flags an early ACT, a tRCD violation, a command or DQM low during reset
       and a refresh age violation, and accepts legal initialization, masked write bursts and
       wrapping read bursts
   * - sim-sdram
     - sdram_side_tb (tests/tb/sdram)
     - slot side, controller and pin cells against the SDRAM model at the 247.5 degree clock
       phase: initialization, fills of every core at every bank and critical dword, evictions
       and drains under masks, read-back, drain slot rotation, urgent drain first, slot order on
       the pins, refresh age, and a host-requested SDRAM reset in mid-traffic with a fill in the
       first cycle after it, and a corrupted reference word that must fail. Every message and
       answer passes a bank crossing, FILLs on its fill path, and the crossing's assertions
       stop the run on a held register written too early or changed while seen and on a line
       store row written under a queued answer.
   * - sim-sdram
     - bank_crossing_tb (tests/tb/sdram)
     - the crossing alone on both clocks with both reset links: 60 resets of the SDRAM domain,
       the bank domain or both, idle with pointers away from 0 and in mid-traffic, with the
       synchronizers on time, either link's reset flag a cycle late, or every changing bit late
       one edge in three (a simulation model in sync_bits, +sync_skew and +sync_late). Every
       answer the bank could use and every message the slot side takes must be the oldest one
       owed. An answer register loaded at a clk_bank edge must still be valid at the next edge,
       whatever clear rises in between, and a clear must rise in the cycle of a load at least
       once. The same runs in Icarus as a four-state run. A copy whose ends clear on their own
       side's clear alone must fail, and so must an Icarus copy whose s2b_valid is cleared
       asynchronously, on a register cut at the edge that loaded it.
   * - sim-sdram
     - sdram_flush_tb (tests/tb/sdram)
     - a lone flush write-back per bank written in an idle slot and answered with
       S2B_EVICT_DONE of FLUSH_CORE, then the same core work of evictions and drains without
       and with every flush place full, which must land in the same slots, and the flush places
       draining once the cores stop. A negative run holds one round of core work back by a
       frame and must fail.
   * - negative-sdram-crossing
     - planted crossing faults (outside CI)
     - sdram_side_tb stops on the assertion of each: the bank side's ready tied high (held
       register) and FILL_LINE queued a beat early (line store)
   * - sim-port
     - tb_port_r1_store_load_forward (tests/tb/port)
     - a store then a load of the same word, with the write buffer full and empty
   * - sim-port
     - tb_port_r3_refuse_replay
     - sb 1 then sb 2 to one byte across a refusal, with the bank taking stores again in
       between, squashed and stale copies
   * - sim-port
     - tb_port_r20_held_half
     - the held half served once to the next load of that half, of any size, discarded on every
       listed event, an uncorrectable error marking both halves, and mon_load_local
   * - sim-port
     - tb_port_bank_order
     - stores to several banks in flight to one bank at a time and accepted in program order
   * - sim-port
     - tb_port_fence
     - FENCE waits for every older store, also through a long refusal
   * - sim-port
     - tb_port_core_reset_load
     - a core reset with a load outstanding, port_busy holding the reset, the old answer
       discarded
   * - sim-port
     - tb_port_core_domain_reset
     - a clk_core domain reset with a load outstanding, then a load in the first cycle after it
   * - sim-port
     - tb_port_bank_reset
     - a clk_bank domain reset with stores queued and a load outstanding, nothing lost, stores
       posted while the reset comes and goes
   * - sim-port
     - tb_port_answer_at_bank_reset
     - 36 rounds, each meeting a clk_bank domain reset at one edge: the edge that takes a bank
       load's answer (with a refused store forwarded into the load), the edge at which a bank
       grants a load, or the edge that takes a store's RSP_ACCEPT. A twin of the port sees the
       reset land before that edge, and every register bit of the port's bank side (and the port's
       clk_core synchronizer of the bank side flags) is taken from the port or the twin at
       random. The loads must return their data, the other half must load after the reset, a
       store whose acceptance the port did not take must be accepted again, and every other
       store exactly once in order.
       Outside the cut edges the twin must match the port in every run of sim-port, and a
       mutant whose answer register loads only with the answer must fail
   * - sim-port
     - tb_port_random, tb_port_random_bank_reset
     - random traffic on a few words against a four-bank model that changes its behaviour,
       without and with bank resets
   * - sim-reset
     - tb_reset_* (tests/tb/reset)
     - power-up, reset pin, loss of PLL A, of PLL B and of both, one pulse of at least 64
       clk_ref cycles per host request in every domain (held, short and odd-edge requests), the
       port and link FIFO clears, the SDRAM reset taken at a slot end in five frame positions
       and after a refresh slot, the cut after 10.24 µs, RESET_STATUS and the contents flag, and
       four planted faults that must be caught
   * - sim-bank
     - tb_bank_r2_back_to_back (tests/tb/bank)
     - eight word stores to one absent line ending in a fill-free allocation, two cores missing
       on one line in adjacent cycles, a load one cycle behind a store to its word
   * - sim-bank
     - tb_bank_uncorrectable_rewrite
     - double-bit errors in dwords of resident lines stored again by words in both orders, by
       single bytes, by bytes in a shuffled order with one repeat and by mixed sizes, each entry
       drained alone. Loads before and after each drain fault until every byte is stored and
       then return the stored bytes, no drain counts in UNCORRECTABLE, and a flush write-back
       of a dword left partly stored counts once and carries the mask bytes to SDRAM
   * - sim-bank
     - tb_bank_r3_refusal_order
     - a store sequence to one byte across a refusal, with the blocking entry retiring at each
       offset from the refusal
   * - sim-bank
     - tb_bank_r8_scrub_drop
     - a corrected word with a drain pending to it, the scrub must not write the old word back
   * - sim-bank
     - tb_bank_r9_port_b_bypass
     - one half of a word polled while the other half drains into it on port B
   * - sim-bank
     - tb_bank_r16_miss_race
     - a store of another core accepted while a miss waits for its fill is returned
   * - sim-bank
     - tb_bank_ecc
     - every single-bit error corrected and every double-bit error detected through the
       injection register
   * - sim-bank
     - tb_bank_eviction_buffer
     - a load of a line in an eviction buffer served from it, a drain of that line waiting for
       the eviction
   * - sim-bank
     - tb_bank_whole_line_allocation
     - stores of two cores complete a line, which is allocated without a fill
   * - sim-bank
     - tb_bank_partial_drain
     - a partial entry of an absent line written under its byte mask and not allocated
   * - sim-bank
     - tb_bank_dirty_eviction_mask
     - an eviction writes exactly the dirty 32-bit words of its line
   * - sim-bank
     - tb_bank_urgent_refused_store
     - a refused store makes the bank mark its blocking drain place urgent
   * - sim-bank
     - tb_bank_urgent_shared_place
     - a mark that names one shared entry of a core is sent again when the DRAIN of that core's
       other shared entry takes the shared place first
   * - sim-bank
     - tb_bank_install_waits_behind_drain
     - an install with an entry to merge held back by its core's full eviction buffer, while
       two DRAINs wait on b2s. Both must leave the bank before the eviction is let go.
   * - sim-bank
     - tb_bank_core_reset_attached
     - a core reset with another core attached to its fill, the fill completing for both and the
       reset core's first load finding its read slot free
   * - sim-bank
     - tb_bank_flush
     - a flush of a bank with nothing dirty, which completes and writes nothing back, then a
       flush with lines dirty in several sets and ways, entries open and closed at its start
       and cores loading and storing during it, with its write-back answers and drains held
       back for three frames. The flush must not complete while they are held, must issue one
       write-back at a time, and must write back every line dirty at its start exactly once
       with its dirty words, and SDRAM must then hold every byte stored before the start.
   * - sim-bank
     - tb_bank_flush_random:1, tb_bank_flush_random:2
     - the same flush against a slot model that stalls at random, on two seeds
   * - sim-bank
     - tb_bank_close_behind_sibling
     - core 1's closed entry of an absent line waits for a drain slot while core 2 opens a
       second entry of that line, and an entry of a resident line opened by another core must
       still close after its idle cycles and drain on port B
   * - sim-bank
     - tb_bank_r9_forced_collision
     - core 0 polls one half of a resident word while core 1's store to the other half drains
       into it on port B, with the load one edge later in each round so that the array write
       falls in its stages 2, 3 and 4, for the first and the last dword of the line
   * - sim-bank
     - tb_bank_resident_drain_merge
     - partial stores with asymmetric byte masks to a resident line drain through the port B
       merge, and a load after the entry has retired reads the merged word from the array
   * - sim-bank
     - tb_bank_eviction_placement
     - a load of a dirty victim, one edge later in each round, so that some load is in stages
       2 to 4 when port B places the victim in the eviction buffer or while its dwords land,
       must be served from it with the victim's data
   * - sim-bank
     - tb_bank_fill_answer_chain
     - a fill answer let go one edge later in each round meets the first, second or third of
       four stage 5 store answers of its port, which must keep their order
   * - sim-bank
     - tb_bank_skid_load_behind_store
     - a fill answer let go one edge later in each round meets a store answer of its port
       whose RSP_ACCEPT then leaves a cycle late through the skid, while another core's load
       one cycle behind the store must return the stored bytes. The testbench dates a store by
       the edge after its stage 5 cycle, not by its answer.
   * - sim-bank
     - tb_bank_random, tb_bank_random_frame
     - random traffic of six ports on few lines of few sets, with a free and with a framed slot
       model
   * - sim-bank
     - tb_bank_replay
     - replay of the tests/cases/bank_*.txt that make their collision at the bank's timing,
       among them counterexamples of the protocol models and six retimed copies of them.
       Each event is placed at the cycle the case states, the events that reached the bank
       late are reported, and the collision checks of the case must hold. Thirteen malformed
       cases, four of them with wrong collision checks, must be refused.
   * - sim-bank-cases
     - tb_bank_replay
     - the seven replayed cases whose collision checks show that their collision does not
       happen at the bank's timing (listed miss)
   * - sim-bank
     - tb_bank_r27_fill_behind_message
     - the slot model stops taking EVICT and DRAIN messages while four cores evict and two close
       entries, and core 5 misses; every fill request must leave on the fill channel within six
       cycles of the lookup's grant (miss booked at E+4, in the crossing by E+6). Its planted
       slot-model fault takes fills only after the message channel moves
       (tests/tb/bank/slot_model_faults.tsv).
   * - sim-bank-negative
     - planted bank faults (tests/tb/bank/bank_faults.tsv)
     - each planted fault of the bank fails its test or is shown equivalent. CI runs
       stage5_match_update, refusal_squash and refused_seq_drop, and release-bank-negative the
       rest of the list.
   * - sim-top
     - top_tb (tests/tb/top)
     - ctrl_top with the PLL, SDRAM and QSPI models. Clocks, the MAC pins and host_irq_n in
       reset, ID and CORE_HOLD after reset, scratchpads loaded over QSPI. Three worst-case phases with
       refresh on, each core's monitor against 2.5 µs and its words-read rate against 16 MB/s:
       a summing loop on shared sets, a streaming loop on shared sets, and a streaming loop on
       own sets in which every line misses and every fill evicts a dirty line of the core. Then
       every core runs the firmware against the instruction-set model to a checkpoint, a flush
       of every bank with SDRAM against the reference model, a bank domain reset with loads in
       flight, measured worst-case traffic with the monitors and the words-read rate, loss and
       return of an RX clock, a core reset in mid-traffic with its first load after release, a
       host SDRAM reset in mid-traffic with the contents kept, the signatures of every core,
       a final flush with SDRAM against the reference, and the SDRAM model's rule counts. In the
       checks phase core 0 stores again every byte of double-bit error dwords in banks 1 and 2,
       by word stores three instructions apart and by byte stores in entries of their own, and
       its loads must return the stored data with UNCORRECTABLE unchanged, and SDRAM must hold
       the data after a flush. After the domain resets the host READs sixteen free semaphores
       while cores 0 to 4 load from the scratchpad of core 5, held in reset, and every READ
       sequence must end with the semaphore taken, at least one first READ late, and every
       semaphore free again for core 0 and the host after the releases. The
       limits are seen to reject MAX 126 cycles, OVER 1, COUNT 0 and 15.98 MB/s, and a short
       reference signature must fail.
   * - sim-top
     - top_tb ethernet phase (tests/tb/top/top_eth.svh, tests/cases/top_eth.h)
     - an RGMII PHY model with its own clock (within 100 ppm) and its own CRC on each port, and
       an MDIO PHY model. Cores 4 and 5 read the length and two header words of every frame,
       release it and send a copy with two words changed, or send one prepared frame again and
       again, while cores 0 to 3 stream through their own sets. Back-to-back 64-byte and mixed
       frames, frames with RX_ER, a bad FCS, runts and oversize frames, a ring held until five
       1,522-byte frames fill it, loss of one receive clock in the middle of a frame with every
       monitor checked and nothing lost on the other port, a 2.5 MHz receive clock on port 0
       for 30 µs with STATUS [0] reading 0 and [1] reading 1 at 20 random moments and frames
       received again at 125 MHz, a DOMAIN_RESET of each MAC RX domain
       with a frame starting in the first RX clock cycle after it, and of each TX domain with a
       send in the first cycles after it, then MDIO reads and writes, PHY_RESET and the PHY
       interrupt pin. Every frame must end as its kind says. A drop as ring full is accepted
       only when the frame did not fit with the head of 300 ns before it started, and every
       stored frame must be echoed byte for byte. The counters are read over QSPI and compared
       with these outcomes. Eight planted MAC faults in plant_fault.py must each fail it.
   * - release-top-eth
     - top_tb, eth mode
     - both ports at line rate in both directions: 64-byte frames in while one prepared frame
       goes out, 64-byte frames echoed, and 230-byte frames echoed, which must lose none. Every
       drop as in sim-top, and all six monitors against 2.5 µs.
   * - sim-top-long, sim-top-worst
     - top_tb, long modes (release-top)
     - the same testbench over long and worst-case runs for the bound and the rates
   * - release-coverage
     - top_tb with --coverage-line, coverage_report.py (flow)
     - the ci run of top_tb covers at least 90 % of the RTL lines. A line is one that a line
       or branch point of Verilator names, and it is covered when any of its points counted
       above zero, as in the DA records of verilator_coverage. lint-coverage shows the report
       refusing a low figure and broken, cut or stale data
   * - release-netlist-smoke
     - netlist_tb (tests/tb/netlist), Icarus
     - the same testbench on the RTL and on the synthesized netlist (read_json and
       write_verilog of make synth, Yosys's cell library with models of DP16KD and MULT18X18D
       of its own): the ID after reset, four scratchpad words written and read back over
       QSPI, and a 13-word program released on core 3 that stores a product (mul, mulhu) and
       a loaded word to the mailboxes, without SDRAM traffic. A netlist with the answer bit 0
       inverted and an RTL copy with the ID's bit 0 cleared must fail
   * - release-four-state
     - fourstate_tb (tests/tb/fourstate), Icarus
     - no unknown on the 246 bits of ctrl_top's outputs and pad enables, each sampled 1 ps
       after both edges of its own clock, the SDRAM pins from the first clk_sdram edge through
       reset and every other pin from the release of the reset pin, in a run to 31.8 µs past
       the SDRAM initialization with the cores held. In reset the SDRAM pins carry NOP or
       deselect with DQM high and no DQ drive, and CKE is low while the power reset lasts. A
       copy of sdram_ctrl.sv without the reset of pin_ba must fail
   * - check-lpf
     - check_lpf.py (flow)
     - the LPF agrees with the pin and clock tables, the PLL parameters and the device database
   * - check-lpf-negative
     - check_lpf_negative.py (flow)
     - the constraint check fails on each fault operator applied to a copy of the LPF
   * - mutants
     - flow/mutants.tsv
     - each planted fault of the committed table is caught by its check
   * - model
     - model-message, model-pipeline
     - the Murphi models in Rumur, with their planted rule changes

The tests below are planned and not written yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it will show
   * - tb_bank_r14_way_lock
     - release 2.0, a core with every way locked storing and loading one line
   * - tb_top_r4_store_flood
     - one core floods absent-line stores while another stores, fences and loads, with store
       acceptance and load latency measured
   * - tb_top_r24_store_bound
     - the store acceptance and FENCE bounds of this specification under the worst slot load
   * - tb_top_r23_core_domain_reset
     - a clk_core reset requested over the register bus with cores running, an access in the
       first cycle after
   * - tb_top_reset_each
     - every other domain reset alone in mid-traffic, with an access in the first cycle after
   * - run_mac_r10_line_rate
     - back-to-back 1,522-byte frames on both ports in both directions over a long run
       (release-top-eth covers 64 and 230 bytes)
   * - run_top_netlist
     - the top-level testbench on the synthesized netlist, which runs at 0.21 µs of simulated
       time per second in Icarus and is replaced for now by release-netlist-smoke

The counterexamples of the protocol models are kept as tests/cases/bank_model_*.txt and
tests/cases/bank_pipe_*.txt and replayed by tb_bank_replay. A case names the collision it is
meant to make in collision checks, and the replay fails when they do not hold. A case whose
events reach the bank at other cycles than the model's has a retimed copy
(bank_model_install_open_timed, bank_pipe_close_order_timed, bank_pipe_drain_bypass_timed,
bank_pipe_install_tag_timed, bank_pipe_refuse_pass_timed, bank_pipe_scrub_drop_timed).

The bank testbench wraps the data and tag arrays in models that return the complement of the
written word for one cycle to a port A read of the word that port B writes at the same edge.
A lookup that misses the port B bypass then answers wrong data or an ECC error. A wrapper whose
ports no longer match its array is left out, and the tests that need it fail by name.

Results
~~~~~~~

The results below were made on the main line at commit 5dfa7ea or later. A row that depends on
the cache bank says whether it ran with the current bank, whose entry memory is in block RAM
(commit 65b68bb), or with the bank before it. Timing and resource figures come from the run
records, each of which names its run. Targets not listed have not been run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - lint
     - passes: Verilator, read_slang and Icarus of every area and of ctrl_top with their
       negative tests, check-lpf (162 pins, 10 clocks, 0 errors), check-lpf-negative (6 passed,
       0 failed), check-io-budget with the QSPI budget and its negative (a CS_N lead of 0 ns, a
       pin bound of 7 ns and a routed CS_N of 6.8 ns refused), check-ci-steps, lint-sync-inputs
       (564 synchronizer bits, 6 listed, four bad cases refused, 7 failures on the earlier
       clock_reset), lint-crossings (one small report passes and eight are refused), lint-pnr-summary (a clean run passes, a hold
       violation and a log without the routed analysis fail), lint-coverage (7 of 8 lines
       pass at 85 % and fail at 90 %, seven bad inputs refused), lint-bank-restore (both
       restore decodes proved equal to the rule of the marks, a decode without the upper-bit
       compare refused) and lint-ooc-seeds (a log with only a placement figure refused)
   * - sim-core
     - 31 passed, 0 failed (ten cases on two seeds, two irq runs, six runs of tile_timing and
       tile_error, both planted tile faults caught, and the corrupted signature fails)
   * - sim-qspi
     - 406 passed, 0 failed (388 passed, 15 failed with the READ repeat cases on the target
       before it), including the monitor and mtime checks and 240 checks of the six
       monitors after the floods, and both negative runs fail. The monitor with a queue of two
       loads per core fired its lost-load assertion 143 times under the same floods and
       counted 156 to 216 of the 264 loads of each core
   * - sim-dio
     - 35 passed, 0 failed: the twelve tests in one run, random traffic on two more seeds, the
       metastability run, and 31 planted faults each caught by its own class of check
   * - sim-sdram-model
     - 16 passed, 0 failed
   * - sim-sdram
     - model 16, sdram_side_tb 26 and sdram_flush_tb 15 passed, 0 failed, 81 flush
       write-backs in 24 frames with no core eviction or drain moved, bank_crossing_tb 153
       passed, 0 failed in each of its four synchronizer settings and 78 passed in Icarus,
       every negative run caught. Before each crossing end waited for the far side's clear,
       bank_crossing_tb failed 16 to 28 of its then 92 checks in every setting. With the
       asynchronous clear of s2b_valid it failed 11 to 18 of its 153 checks, each a register
       cut in the cycle of its load
   * - sim-port
     - 54 passed, 0 failed (28 seeded runs, 14 testbench faults and 12 port mutants caught,
       one testbench fault listed equivalent). With the answer register loaded only with the
       answer and the slot leaving its wait state on the answer itself, tb_port_answer_at_bank_reset
       returned wrong data or left a load unanswered on each of four seeds. With the accepted
       count in binary it skipped stores or held five on six of eight seeds, and with the gray
       count 16 seeds pass
   * - sim-reset
     - 47 passed, 0 failed, and the four planted faults (toggle, pulse, eager, link) caught
   * - sim-bank
     - current bank, with the array collision models: 43 passed, 0 failed, that is 31 named
       runs (25 tests, tb_bank_flush_random on two seeds, tb_bank_random on three and
       tb_bank_random_frame on one) and 12 case replays whose collision checks all hold. The 13
       malformed cases are refused (13 passed, 0 failed) and the slot model fault is caught
       (1 passed, 0 failed).
       tb_bank_r27_fill_behind_message puts every one of 18 fill requests 5 cycles from grant
       to the fill crossing, eight of them behind an EVICT held for 1,444 cycles.
   * - sim-bank-cases
     - current bank: 0 passed, 7 failed, each case stopping because its collision checks do
       not hold (listed miss)
   * - sim-bank-negative
     - 2 passed, 0 failed on the current bank before the new bank tests joined it:
       stage5_match_update is caught by tb_bank_r2_back_to_back and refused_seq_drop (the drop
       switched off) by the replay of bank_pipe_refuse_gap. refusal_squash is equivalent and
       stays listed as such, because the bank drops a refused port's stores of another sequence
       number and the squash only saves pipeline slots. The same three rows give the same
       result within release-bank-negative on the current bank with the new tests. Of the rows
       added with the urgent mark tests, urgent_resent_at_retire is caught by
       tb_bank_store_behind_refused_entry and urgent_resent_at_drain by
       tb_bank_urgent_shared_place, and port_b_install_claim passes
       tb_bank_install_waits_behind_drain as an equivalent fault (run alone, not within a full
       release-bank-negative).
   * - release-bank-long
     - 12 passed, 0 failed (8 × 6,000 and 4 × 4,000 operations) on the current bank, built
       without the array collision models
   * - sim-top
     - 600 passed, 0 failed on the product with the MACs, the DIO block and the reorganized
       bank (269 s), commit 05091f8. The late semaphore READs, the dwords stored again and the
       2.5 MHz receive clock failed on the RTL before their fixes (575 passed, 4 failed and 564
       passed, 11 failed). See below.
   * - mutants
     - 11 passed, 0 failed (m01 to m09, m11 and m13 each caught by its check), m12 listed
       equivalent (a 1-bit register written 2'b0), m10 left the table because it does not build
   * - synth
     - completes (figures under Resources)
   * - pack
     - 71,117 logic cells against the device's 83,640 (85.0 %) and 205 of 208 DP16KD, commit
       5f7edcf
   * - model-message
     - 4 runs passed (47 s, 12 s, 197 s and 6 s, the third with the urgent marks), and the 7
       planted rule changes give their counterexamples
   * - model-pipeline
     - 9 runs passed (with victim and progress_victim of the one-bank fix), and the 14
       negative runs give their counterexamples
   * - ooc-core, ooc-host, ooc-port, ooc-sdram-crossing
     - pass at a third above their clocks on grades 8 and 7, one seed each (figures under
       Resources)
   * - ooc-sdram
     - final RTL: 173.70 MHz on grade 8 and 130.99 MHz on grade 7 against 133 MHz, so it
       fails on grade 7. Its IOLOGIC count check fails on both grades when it expects 56
       instead of 57
   * - ooc-bank, ooc-bank-seeds
     - fail: 89.14 to 91.08 MHz on grade 8 (mean 90.0) and 75.65 to 80.17 MHz on grade 7
       (mean 78.8) over the default seed and seeds 1 to 5 against 100 MHz, 9,527 cells and 31
       DP16KD, commit 5f7edcf (Figures of the source, runs/bank-restore-cost.md)
   * - pnr
     - fails on timing. Commit 65b68bb (64,853 logic cells, before the stage 5 answer from the
       fill line) routes on seed 4 in 41 minutes with router1: clk_core 55.79 MHz (met),
       clk_bank 56.57 MHz and clk_sdram 87.76 MHz (not met). Seeds 1 to 3 did not finish
       routing, and HeAP at a density of 0.7 (seeds 5 and 6) gave 27 % more wire and routed
       slower. Commit 421dff4 (65,380 cells) routes on seed 4 in 60 minutes (clk_core
       52.74 MHz, clk_bank 56.07 MHz, clk_sdram 95.68 MHz) and on seed 1 in 68 minutes
       (56.01, 49.09 and 102.99 MHz) and on seed 2 in 89 minutes (53.17, 58.73 and
       99.72 MHz). With the bank crossings' answer registers, commit d22de82 routes on seed 2
       (54.77, 54.98 and 112.30 MHz, 55 minutes) and seed 4 (54.48, 58.83 and 110.58 MHz,
       103 minutes), and commit 7de0257 on seed 1 (62.30, 61.75 and 114.90 MHz, 61 minutes), each
       with no hold violation (runs/pnr-top-grade8-fourth.md). The final RTL (commit 2ae6c11,
       the bank's third cut) routes on seed 2 (62.90, 62.99 and 125.79 MHz, 93 minutes) and seed 3
       (67.56, 63.02 and 124.02 MHz, 94 minutes), seed 4 (64.62, 58.11 and 110.13 MHz,
       111 minutes) and seed 1 (64.61, 58.06 and 114.56 MHz, 126 minutes), with no hold
       violation and every crossing within its bound. With a port load completed in its answer
       cycle, commit 604b451 routes on seed 2 (61.00, 66.38 and 112.04 MHz) and seed 3 (67.58,
       60.97 and 111.92 MHz), and with the crossing clears and BA and A low outside commands,
       commit 8439da6 routes on seed 2 (66.88, 60.31 and 100.34 MHz, 61 minutes), seed 3
       (65.38, 63.69 and 117.92 MHz, 150 minutes) and seed 4 (69.36, 59.33 and 116.27 MHz,
       109 minutes), each with no hold violation and every crossing within its bound
       (runs/pnr-top-grade8-fifth.md). Its seed 1 was stopped after 154 minutes of routing. The image before the bank cut
       (73,901 cells) placed on eight seeds but neither router converged within an hour, the
       congestion analysed below. The product with the MACs and the DIO block (commit 88f07b8,
       72,383 cells) did not route on four seeds, and with the reorganized bank (commit
       8e5bccd) it placed at 42.14 and 47.48 MHz for clk_bank (runs/pnr-top-grade8-sixth.md).
   * - release-bank-negative
     - commit 155e128: 25 passed, 0 failed of the 26 planted faults, and refusal_squash passes
       its test as listed equivalent. The rows added since the bank before its third cut are
       port_b_tag_bypass for stages 2, 3 and 4 and install_merges_open, and attached_fill_answer
       follows its rewritten line. On that bank: 21 passed,
       0 failed of the 22 planted faults then listed, and refusal_squash passes its test as listed
       equivalent. taken_line_answer and taken_line_write_guard, the rows of the stage 5
       answer from the fill line, are caught by tb_bank_taken_line_load. The four faults that the bank before missed are caught: port_b_data_bypass
       by tb_bank_r9_forced_collision, merge_byte_mask by tb_bank_resident_drain_merge,
       eviction_buffer_hit by tb_bank_eviction_placement and fill_answer_skid_chain by
       tb_bank_fill_answer_chain. The two rows added with the victim read by the fill writes,
       victim_landing_guard and evict_after_landing, were run alone and are caught by
       tb_bank_eviction_placement. Seven rows on port B, the eviction buffer and the scrub
       (merge_byte_mask, scrub_drop, eviction_buffer_hit, eviction_dirty_mask,
       flush_write_back, eviction_buffer_compare and install_merges_open) were run again with
       that bank and are caught, and the other rows have not been run since.
   * - long-port
     - 15 passed, 0 failed (core port run record)
   * - release-top-one-bank
     - 123 passed, 0 failed with the victim read by the fill writes and drains over written
       dwords only: every core missing in bank 0 and then in bank 3 gives monitor MAX 1,800 ns
       with OVER 0 and 17.05 MB/s on every core, and port B is busy 121.4 of 136.5 clk_bank
       cycles a frame (69.4 installs, 52.0 drains, traced run). Before that change it failed on
       the reorganized bank: MAX 2,640 ns with OVER 3 to 15 on cores 3 to 5 and 12.76 to 13.34
       MB/s on every core (105 passed, 18 failed, and 106 passed, 18 failed in the traced run of
       commit 55120a1), port B busy 134.5 cycles a frame. The bank
       before the reorganization gives up to 4,340 ns and 7.14 MB/s (110 passed, 13 failed). A
       bound lowered to 1,000 ns adds six failing checks (runs/top-worst.md)
   * - sim-top-worst
     - with the one-bank phases and the victim read by the fill writes: 201 passed, 0 failed,
       every monitor MAX at most 2,220 ns with OVER 0, 17.05 to 17.61 MB/s of words read in
       every phase, the one-bank phases MAX 1,800 ns and 17.05 MB/s. Before that change, on the
       reorganized bank: 182 passed, 19 failed, every failure in
       the one-bank phases (MAX 2,640 ns, OVER up to 30, 12.81 to 13.14 MB/s). Its three
       earlier phases on the reorganized bank: 129 passed, MAX at most 2,220 ns with OVER 0,
       17.05 to 17.61 MB/s. Before the reorganization, without the one-bank phases: 129 passed, 0 failed (100 passes per phase): every monitor MAX at most 2,160 ns with
       OVER 0, the streaming loop 17.43 to 17.45 MB/s on every core on own and shared sets,
       and the summing loop 17.43 to 17.47 MB/s. Before a port load completed in its answer
       cycle it gave 123 passed, 6 failed, the six being the summing loop (9.52 to 12.03
       MB/s). Before the stage 5 answer from the fill line it gave 111 passed, 18 failed:
       every monitor MAX at most 2,160 ns with OVER 0, but the streaming loop reads 15.98 MB/s
       per core on own sets and 15.53 to 15.59 MB/s on shared sets (lost read slots, Sequential
       reading), and the summing loop 9.15 to 10.48 MB/s. The SDRAM comparison after the final
       flush passes, 48 records predicted and 48 made by the cores.
   * - release-coverage
     - 98.25 % of the RTL lines (3,664 of 3,729), 554 passed, 0 failed, commit fe22934 (the
       product). Before the MACs and the DIO block 96.06 % (2,982 of 3,104), commit 8439da6
   * - release-four-state
     - 257 passed, 0 failed on commits 32b6c2c, 8439da6, 8280788 (s2b_valid without its
       asynchronous clear), d181922 and a213ef9 (with the MACs and the DIO block, before the
       bank's reorganization), and the planted register fails the negative run. On 604b451 it gave 242 passed, 15 failed, with sdram_ba[1:0] and sdram_a[12:0]
       unknown from the end of the SDRAM initialization, because the controller put the slot's
       bank and row, read from place memory that no message had written, on BA and A in every
       NOP and refresh cycle
   * - release-netlist-smoke
     - 12 passed, 0 failed on the RTL and on the netlist of commits b7fc561, 50ecee8 and 532d496 (with the MACs and the DIO block), with the same values
       at the same simulated times (37.24 µs, 24 s and 179 s of wall time). Both planted faults
       fail the ID check
   * - sim-top-long
     - 115 passed, 0 failed on the product with the reorganized bank (commit fe22934, tail
       only, 8 measured passes): monitor MAX 1,160 to 2,220 ns with OVER 0 in every check,
       17.45 to 18.00 MB/s of words read on every core. Before the reorganization (8439da6)
       MAX 1,960 to 2,160 ns and 17.47 to 18.03 MB/s

The top-level testbench runs its worst-case phases first, with refresh on. In the streaming
loop on own sets every line misses and every fill evicts a dirty line of the core. Every core
reads 17.43 MB/s of words there, with fills of 17.56 MB/s, monitor maxima of 1,740 ns and
OVER 0. The streaming loop on shared sets gives 17.43 to 17.79 MB/s and the summing loop on
shared sets 17.43 to 18.94 MB/s, with monitor maxima of 1,740 to 2,160 ns. The short measured
worst-case traffic after the bank reset reads 17.44 to 19.71 MB/s. Before a port load completed
in its answer cycle the summing loop read 11.04 to 12.09 MB/s and the short run 8.99 to 9.45
MB/s on the cores that missed, because each of them got its read slot every second frame.

Every monitor check of the run (before the bank reset, in the measured worst-case traffic after
it and during the RX clock loss) reads a maximum of 1,920 to 2,160 ns and OVER 0. The flush of
every bank completes (22.8 µs to 36.7 µs before the bank reset, 50.6 µs at the end), and SDRAM
equals the reference model after each flush (86 and 134 words). The bank, RX, core and SDRAM
domain resets pass, core 5's first load after its reset returns its probe word within 1,000 ns,
and every core's signature and SDRAM records equal the reference model. The SDRAM model counts
3,598 refreshes and no rule violation. After the SDRAM domain reset only core 5 loads from
SDRAM, 1,544 loads that all hit (at most 200 ns), so no miss after that reset has been timed.

The 14 model and directed cases and the six retimed copies were replayed on the current bank
with their collision checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Collision
     - Cases
   * - seen (sim-bank)
     - bank_attach_reset, bank_byte_order, bank_load_behind_store, bank_model_reset_attached,
       bank_pipe_match_stores, bank_pipe_refuse_gap, bank_pipe_refuse_pass_timed
   * - seen in the retimed copy (sim-bank)
     - bank_model_install_open_timed, bank_pipe_close_order_timed,
       bank_pipe_drain_bypass_timed, bank_pipe_install_tag_timed, bank_pipe_scrub_drop_timed
   * - not seen (sim-bank-cases)
     - bank_model_evict_drain, bank_model_install_open, bank_pipe_close_order,
       bank_pipe_drain_bypass, bank_pipe_install_tag, bank_pipe_refuse_pass, bank_pipe_scrub_drop

A seen collision shows that the case reaches the state its model found, and a replay that
passes then shows the bank's outcome there. Besides, bank_pipe_match_stores,
bank_pipe_refuse_gap, bank_pipe_refuse_pass_timed, bank_model_install_open_timed and
bank_pipe_install_tag_timed fail with the fault of their model planted in the bank. The last two
were run with their fault rows alone (install_merges_open and the three port_b_tag_bypass rows,
4 passed, 0 failed), and not yet within release-bank-negative. Six of the seven cases that do
not make their collision have retimed copies that do.

In the model of bank_pipe_install_tag the fill is installed a few cycles after the miss, but
the bank takes S2B_FILL_LINE 23 cycles after the miss and writes the new tag 12 cycles later.
In bank_pipe_install_tag_timed, loads of line 400 from ports 3, 2 and 0 are taken at cycles 33
to 35, so the tag write of the install meets them in stages 4, 3 and 2. With the tag bypass of
any one of these stages removed (port_b_tag_bypass, port_b_tag_bypass_stage3 and
port_b_tag_bypass_stage4) the load in that stage misses and books a second fill of line 400.

The model of bank_model_install_open has one way, so the fill of line 0 always evicts line 1.
The bank places a fill in one of four ways by pseudo-LRU, and port B drains the line's closed
entry as soon as it is free after the install. The retimed copy therefore fills the other three
ways first, releases the fills of lines 400 and 0 so that their installs run back to back, and
points the pseudo-LRU bits at line 400 with two hits taken at cycles 238 and 239. Line 400 then
leaves in a B2S_EVICT before port B reaches the closed entry, which drains to SDRAM after the
eviction, followed by the open entry. With install_merges_open planted, the install takes the
open entry, the eviction carries its newer bytes and the slot model reports the closed entry's
drain as an older value written over a newer one. The hits have no cycle to spare, so a change
of the bank's fill or port B timing will make the collision checks of this copy fail.

The collision of bank_model_evict_drain cannot be made in a bank that follows rule 2 of the
message model. The case needs a B2S_EVICT of line 400 between the B2S_DRAIN of its closed entry
and the S2B_DRAIN_DONE. The drain is issued only while the line is absent, so the line can only
return by a fill, whose install marks only the closed entry's words dirty, and no newer entry
of the line closes before the closed one retires. The eviction leaves out the issued entry's
words, so the victim has no dirty word and no B2S_EVICT is sent. The case stays in
sim-bank-cases.

The place and route of the image was diagnosed on the placement of seed 5, routed again with
router2 and its heat map. The overuse falls to 24,568 wires by pass 8 and rises to 25,168 by
pass 11. It is spread over the whole die, highest in the centre, and lies in the short and
medium wires and the tile input multiplexers, not in one wire type or one region.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Wire type
     - Overused, pass 1
     - Overused, pass 11
   * - tile inputs
     - 52,585
     - 5,240
   * - V02
     - 22,993
     - 5,646
   * - H02
     - 12,720
     - 4,446
   * - H06
     - 10,307
     - 3,405
   * - V06
     - 4,388
     - 2,237
   * - H01, V01, H00, V00
     - 15,297
     - 4,927
   * - all
     - 118,290
     - 25,168

The nets with the most overuse in pass 11 were the bank reset (302, with 6,412 loads across the
device), the constant-zero net (288), the answer selects of the ports' bank sides (74 to 108
each), the line write bus from the slot side to the four bank crossings (72 to 79) and the line
store outputs of the crossings (74). The spread shows that density is the main cause. The
register copies of the bank and SDRAM resets (Resets) and the area cut of the cache bank follow
from it. No placement has been made with either. An estimate of the delays from distance on
the same placement puts the cells of one bank over half the die and a core's scratchpad block
RAM 75 tiles from its core.

Known issues
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Issue
     - Reason
   * - Miss bound margin
     - The fifth load attached to one fill takes 2,480 ns in the arithmetic, 20 ns inside the
       bound, and a direct miss 2,410 ns (Organization for 75 MHz). No simulation has produced
       either case, and the largest latency measured is 2,220 ns.
   * - Read rate of a loop with more work per line
     - A core whose loop spends more core cycles per line than Sequential reading leaves gets
       its read slot every second frame, 8.99 MB/s of fills. The summing loop of the
       top-level testbench keeps 110 to 130 ns of its line in the measured trace and reads
       17.58 MB/s, and the worst case of a sequential reader, with every hit behind five
       ports, leaves 20 ns of the 1,820 ns frame for the instructions of its loop
       (Organization for 75 MHz), 7 ns if the fill crossing's source cycle is counted as
       before.
   * - Load of a line whose fill line holds the head
     - A load that reaches stage 5 while its line's S2B_FILL_LINE holds the head of the answer
       queue, or in the cycles in which the fill line memory is written, waits for the whole
       install (11 to 19 cycles or more), although the fill line could answer it two cycles
       after the take. This costs rate, not order, and the pipeline model's progress bound
       counts it (Bank rules against the models).
   * - Cache bank area and timing
     - One bank is 9,527 logic cells, against the 3,200 LUTs of its estimate, and reaches 89.14
       to 91.08 MHz on grade 8 and 75.65 to 80.17 MHz on grade 7 routed out of context over six
       placements, below the target of 100 MHz on both grades (Figures of the source).
   * - Image timing
     - clk_bank misses 75 MHz on every routed seed: 60.31, 63.69 and 59.33 MHz for the final
       RTL (commit 8439da6, seeds 2 to 4), 66.38 and 60.97 MHz for commit 604b451 with the same
       bank, 58.06 to 63.02 MHz for commit 2ae6c11 and 54.75 to 61.75 MHz for the commits
       before the bank's third cut. clk_core and clk_sdram meet their clocks on every routed
       seed (65.38 to 69.36 MHz and 100.34 to 117.92 MHz on the final RTL), and hold has no
       violation. The clk_bank shortfall is spread over every bank: 1,526 to 4,402 endpoints of
       commit 2ae6c11 arrive after 13.0 ns, in the crossings' answer registers into the bank's choices, the
       lookup pipeline, port B and the message logic, and each bank spreads over up to 77
       columns. Placement regions for the banks did not help. The product with the MACs and the
       DIO block has not routed (runs/pnr-top-grade8-sixth.md): four seeds of commit 88f07b8
       were stopped with tens of thousands of overused wires, the reorganized bank (commit
       8e5bccd) placed at 42.1 and 47.5 MHz for clk_bank, and with the regions of
       flow/floorplan_banks.tsv its placement did not legalize. After the area cut (commit
       55120a1) no seed finished routing either, and the placement estimates were 37.2 to
       49.9 MHz for clk_bank and 44.1 to 47.1 MHz for clk_core (runs/pnr-top-grade8-seventh.md).
   * - Miss after an SDRAM domain reset not timed
     - In the top-level testbench only core 5 loads after the SDRAM domain reset, and all its
       loads hit.
   * - Model cases not reproduced in the bank (sim-bank-cases)
     - Seven replayed cases do not make their collision at the bank's timing, as their
       collision checks show, and they fail as a listed miss. Retimed copies make six of these
       collisions. That of bank_model_evict_drain is made by no case, because a bank that
       follows the message model's rule 2 sends no B2S_EVICT for the line (Results).
   * - Port B claim in DECIDE equivalent
     - An install or flush job starts only when its buffer is empty, so it never waits in
       DECIDE, and a claim of the entry memory read there is an equivalent fault
       (port_b_install_claim). tb_bank_install_waits_behind_drain holds an install behind
       its full eviction buffer while DRAIN copies wait. In a copy of the bank whose installs
       start with the buffer full, it fails with the claim and passes without it, which was
       run by hand and is not part of the fault list.
   * - Store and FENCE bounds
     - Every store has a bound (Organization for 75 MHz), up to 359.7 µs for a store behind a
       closed entry of its line and 1,439 µs for a FENCE in the worst case. Only
       tb_bank_store_behind_refused_entry measures one case (the other core's closed entry,
       that core refused throughout). tb_bank_urgent_shared_place checks the mark for a
       closed entry behind the owner's other shared entry but measures no wait. The message
       model checks that a blocking entry in its place is marked and served first, with two
       places per core and no time bound. A buffer or entry that sends a second message
       within the wait is not counted.
   * - Bank crossing at reset assertion
     - Each crossing end clears only while both sides' FIFO clears are high (design review
       R33, shown in bank_crossing_tb). This relies on each side staying in reset longer than
       the clears take (16 cycles against about 6), and a reset that begins within a few cycles
       of the previous release is not simulated. The bank's and the slot side's reactions to a
       stale message come from reading the RTL.
   * - Bank crossing paths not timed
     - The paths from the held register to the slot side and from the line store to the bank
       end at ports out of context and have not been timed. In the image the bank's answer
       data passes two LUT RAM reads (queue head, then line store) before the bank's logic.
       Rows of the line store never written are unknown in a four-state simulation.
   * - Core port at a bank reset edge
     - A load answer, a load grant and a store acceptance split by the bank reset at their edge
       leave the port consistent, as tb_port_answer_at_bank_reset shows with every register bit
       of the port's bank side taken at random from either outcome. The test does not aim at
       the edge of a refusal or of a store grant, whose effect on sent and send_seq the reset
       sets again from the accepted count, and a bit split inside the bank is not modelled. No planted fault
       checks that the port holds its requests during a bank reset.
   * - SDRAM side on grade 7
     - Out of context the SDRAM side reaches 131.0 MHz on grade 7, 2 MHz short of a third
       above clk_sdram, on a path from the slot side's write take through an intake's
       malformed check into the answer queue.
   * - One-bank worst case margins
     - With every core missing in one bank and every fill evicting a dirty line, port B is
       busy 126 of 136.5 cycles a frame by the arithmetic, and the six drains of a frame's
       stores fit in 740 ns before the first install of the next frame, with 20 ns to spare
       when the installs chain behind a drain (Organization for 75 MHz). Only the testbench's
       one-bank loop, with one store a line, has been run. A loop that stores into several
       dwords of each line adds port B cycles that the arithmetic does not cover.
   * - Ethernet software rate and budget
     - The echo firmware takes 81.5 core cycles per frame, against the stated W = 100. The RGMII
       budget rests on assumed PHY and FPGA figures, with 0.2 ns of transmit margin, and
       nextpnr does not time DELAYG. No long run covers frames between 64 and 230 bytes.
   * - Logic use above the routing working figure
     - The packed image takes 71,117 logic cells (85.0 %) at commit 5f7edcf, above the 65,066
       cells at which it last routed. Four seeds of 55120a1 (68,619 cells) were stopped after
       about three hours of routing with 34,031 to 110,971 arcs left, the grade 7 diagnostic
       with 176,161, and the bank regions of flow/floorplan_banks.tsv now legalize but route
       worse (runs/pnr-top-grade8-seventh.md). No clock, hold or crossing bound of the product
       has been measured.
   * - SDRAM slot counters not readable
     - The slot side keeps only a frame counter, which reaches no register. The
       initialization done flag, the protocol error and the contents flag do.
   * - SDRAM interface budget
     - Based on assumed SDRAM and FPGA figures, with a read window of about ±0.45 ns.
   * - CI time
     - make ci from a clean clone of commit a529700 took 9.0 min beside five place-and-route
       jobs, with the repeated units synthesized once and the steps run side by side. The
       chains of steps that share outputs are a hand-kept list in the Makefile.
