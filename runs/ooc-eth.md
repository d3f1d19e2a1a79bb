# Ethernet MAC out of context

`make ooc-eth` places one `eth_mac` with the twelve RGMII pins of port 0 from the pin file and
its other ports as fabric ports, and routes it with `--placer static` on the default seed. The
targets are a third above each clock: 167 MHz for clk_tx and the RX clock, 67 MHz for clk_core.

The first complete RTL (a6aac42) missed 167 MHz on the RX clock. Its worst paths ran from the
ring side's no-room and length compares, the frame verdict, the end-of-frame compare, the
handshake's 32-bit compare and the start delimiter decode. The compares were registered or
decided a cycle ahead, the TX buffer's EBR read got a fabric register and the handshake compare
was registered per byte (0ee19b4 and 59ba92e).

| Clock (target) | Grade 8 | Grade 7 |
|---|---|---|
| clk_tx (167 MHz) | 195.7 MHz | 167.1 MHz |
| RX clock (167 MHz) | 175.9 MHz | 176.4 MHz |
| clk_core (67 MHz) | 125.9 MHz | 107.2 MHz |

One MAC is 2,447 cells, 1,143 flip-flops, 6 LUT RAM blocks, 6 DP16KD and 11 IOLOGIC. On grade 7
clk_tx is set by the clock-to-output time of the TX buffer EBR (5.05 ns) into its fabric
register, and has no margin left.

The target checks its own counts (DP16KD, IOLOGIC, pins, clocks) and was seen to fail on a
wrong expected count (DP16KD 7, IOLOGIC 10), on a run at 161.9 MHz and on a crashed clock script.

## Not checked

Out of context no clock reaches the global network, so hold is not judged (the log shows 0 to
11 hold violations on the RX clock from fabric clock routing). One seed per grade. The RGMII
budget (Controller image specification, Pins and clocks) rests on assumed PHY, board and input
figures, and nextpnr does not time DELAYG.
