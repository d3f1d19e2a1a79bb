# Line rate on both Ethernet ports

`make release-top-eth ETH_LONG_FRAMES=20000` (commit 7dde1ea) runs the top-level testbench with
the RGMII PHY models on both ports at line rate in both directions, each PHY clock drifting
within ±100 ppm of its own, while cores 0 to 3 stream through their own sets. Cores 4 and 5 run
the Ethernet firmware: read the length and two header words, release the frame, and either echo
it with two words changed or send one prepared frame again. It ran 36.28 ms of simulated time
in 597 s and closed with `152 passed, 0 failed`.

| Segment | Frames a port | Stored | Dropped, ring full | Sent whole | Time (µs) | Monitor MAX, cores 0 to 3 / 4 and 5 |
|---|---|---|---|---|---|---|
| 64 B in, one prepared frame out | 20,000 | 4,863 | 15,137 | 16,605 | 13,609 | 2,080 ns / 1,720 ns |
| 64 B echoed | 5,000 | 2,182 | 2,818 | 2,182 | 3,633 | 2,160 ns / no loads |
| 230 B echoed | 6,666 | 6,666 | 0 | 6,666 | 13,417 | 2,080 ns / 1,000 ns |

Every drop was a full ring, judged against the ring head 300 ns before the frame began, and
the CRC, runt, oversize, RX_ER, RX reset and TX aborted counters read 0. OVER was 0 on every
monitor. At 64 bytes the firmware sends 82 % of the TX line rate, because each send is one
register write beside the RX work. A first version that also wrote TX_START on every send
reached about 70 % and never filled the send queue.

The firmware releases a waiting frame every 139.1 core cycles in the first segment, 81.5 in the
second and 100.0 at 230 bytes, where the echo's own transmit time sets the pace. Against the
specification's W = 100 cycles per received and sent frame, 81.5 cycles put the smallest frame
that software keeps up with at about 184 bytes (S = 2.5 W − 20).

## Not checked

No long run of back-to-back 1,522-byte frames and none between 64 and 230 bytes. Cores 4 and 5
make almost no SDRAM loads in these segments, so their monitors say little about the bound.
Frame outcomes, timing and the ring head are taken from MAC internals by the testbench, while
counters and echoes are checked from outside. Echoes are cut at 252 bytes.
