# Area cut of the product

The product with both MACs, the DIO block and the bank organized for 75 MHz packed into 74,153
of the device's 83,640 logic cells (88.7 %, commit 8e5bccd) and did not route on any seed
(runs/pnr-top-grade8-sixth.md). The image before the MACs routed at 65,066 cells. Every unit
was cut without changing its behaviour at its ports, so that no bound, rate or test of the
specification changes. Commit 55120a1 carries the cut.

## What changed

| Unit | Change |
|---|---|
| Cache bank | replayed dword, refused sequence number, eviction dirty masks and entry dword flags read at one index from LUT RAM copies; uncorrectable test from the syndrome weight; entry idle counts and dword flags without reset, cleared when the entry opens |
| Core tile | one-hot result select with the writeback as an and-or; product and quotient in their own registers; subtrahend inverted in decode; next fetch address as a one-hot and-or; counter write data ahead of the incrementers; trap values held apart from written CSR values; aligned load lanes |
| Ethernet MAC | counters saturate on the carry out of their sum instead of a second comparison |
| DIO | filter deadline loaded on quiet or match; DIR, RISE, FALL and ROUTE read back from a LUT RAM copy in four byte lanes |
| Host, slot side, answer queue | monitor batch counts and limit compares in LUTs; intake word picked by a one-hot word count; queue room compare in LUTs |

The MAC saturation and the monitor compares were shown equal to the forms they replace with a
yosys `sat -prove` on a side module, which failed on a copy with an off-by-one. The core was run
in lockstep against the core of 8e69a18 with random instructions, holds, interrupts and faults
(6 × 1 M and 8 × 0.5 M cycles, no mismatch; three planted faults caught). Neither harness is
part of the project.

## Figures

Cells are TRELLIS_COMB of the unit alone after `nextpnr-ecp5 --out-of-context --pack-only`,
in which each LUT RAM block takes six cells (four RAM cells and two held by its write port).
The frequencies are `make ooc-<unit>` on the default seed.

| Unit | Cells before | Cells after | Count | MHz grade 8 / 7 before | MHz grade 8 / 7 after |
|---|---|---|---|---|---|
| Cache bank | 9,538 | 8,915 | 4 | 92.53 / 79.76 | 93.30 / 78.43 |
| Core tile | 2,670 | 2,425 | 6 | 84.26 / 73.57 | 90.19 / 81.09 |
| Ethernet MAC | 2,447 | 2,072 | 2 | clk_tx 195.7 / 167.1, RX 175.9 / 176.4 | clk_tx 197.0 / 162.3, RX 187.7 / 165.0 |
| DIO | 1,948 | 1,587 | 1 | | |
| Host block | 4,258 | 4,169 | 1 | clk_core 78.81 / 73.93 | clk_core 80.78 / 69.47 |

The core's figures before are those of 8e69a18 on this machine, not the 83.8 / 78.0 MHz of its
run record. The bank's are those of its run record.

| Product, `make pack` | 8e5bccd | 55120a1 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 74,153 (88.7 %) | 68,619 (82.0 %) |
| Flip-flops | 37,323 | 37,462 |
| LUT RAM write ports (TRELLIS_RAMW) | 927 | 1,011 |
| DP16KD | 205 | 205 |
| MULT18X18D | 24 | 24 |

`make ci` on 55120a1 passed with the same counts as before (36 passed, 0 failed, the listed
miss sim-bank-cases): sim-top 554, sim-bank 40, sim-core 31, sim-eth 9 + 54 + 2, sim-dio 35,
sim-qspi 340, sim-port 54, sim-reset 47.

## Not checked

The cut is 5,534 cells, short of the 62,000 cells (75 %) at which the image is taken to route.
The MAC's grade 7 clk_tx and RX figures fell below 167 MHz on the default seed, with the
transmit and receive logic unchanged, and the host's grade 7 clk_core fell by 4.5 MHz on a path
through logic that did not change; neither was run on other seeds. No equivalence proof covers
the bank or the core. release-bank-negative, release-four-state and the top-level planted
faults were not rerun on 55120a1.
