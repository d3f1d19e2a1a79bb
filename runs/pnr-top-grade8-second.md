# Second place and route of the whole image, grade 8

After the area cut the image packs into 88 % of the logic cells, so it now places. It does not
route: neither router brought its overuse down within about an hour, and no run reached a routed
timing report.

Two netlists were run, each from `make synth` of the main line. Commit 2a996ab (the image with
the new cache bank, bank crossing, core, port and host block) went through `make pnr SPEED=8`,
which runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static` with the default
router (router1) on seeds 1 to 4. Commit 9df6f5e (attached answers one a cycle, 73,901 cells)
went through the same command by hand with `--router router2` on seeds 5 to 8, all eight side
by side on one core each.

| Resource | Used | Device | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB), commit 9df6f5e | 73,901 | 83,640 | 88.4 % |
| Logic cells (TRELLIS_COMB), commit 2a996ab | 73,237 | 83,640 | 87.6 % |
| Flip-flops | 30,392 | 83,640 | 36.3 % |
| LUT RAM (TRELLIS_RAMW) | 1,289 | 10,455 | 12.3 % |
| DP16KD | 152 | 208 | 73.1 % |
| MULT18X18D | 24 | 156 | 15.4 % |
| IOLOGIC | 79 | 224 | 35.3 % |

## Placement

The static placer left about 10 % of the logic cells overlapping when it stopped spreading, and
legalisation then added 14 % to the wire length (HPWL 579,826 to 658,926 on seed 5). The
simulated-annealing refinement took 655 to 891 s per seed, so a placement takes about 20
minutes. `pnr-top-grade8-seed5.png` shows the used cells per tile of seed 5 (`flow/placement_png.py`
from nextpnr's placement drawing): the device is filled evenly, with no free region.

The timing estimates after placement, before routing, already miss every core clock:

| Seed (router) | clk_core (50 MHz) | clk_bank (75 MHz) | clk_sdram (100 MHz) |
|---|---|---|---|
| 1 (router1) | 44.85 | 39.54 | 91.32 |
| 5 (router2) | 45.67 | 38.32 | 83.45 |
| 6 (router2) | 44.09 | 37.60 | 88.28 |
| 7 (router2) | 48.56 | 40.75 | 81.43 |
| 8 (router2) | 40.95 | 41.37 | 96.06 |

```
Info: Max frequency for clock                 '$glbnet$clk_core': 45.67 MHz (FAIL at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_sdram': 83.45 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_bank': 38.32 MHz (FAIL at 75.00 MHz)
```

The QSPI, RGMII receive, transmit and reference clocks pass with a wide margin. clk_bank is at
about half its frequency, against 74.0 MHz for one bank routed alone, so the banks lose most in
the full device.

## Routing

Router1 had 323,071 arcs to route. After 58 minutes seed 1 still had 168,589 arcs left and the
other seeds 212,707 to 272,441, each falling by a few hundred arcs a minute or not at all.
Router2 brought the overused wires from 112,803 in its first pass to about 23,000 by the ninth
and then rose again to 24,070 to 29,032 by passes 11 to 17 (about 2 minutes each).

```
Info:     iter=9 wires=1402704 overused=23390 overuse=23775 archfail=NA
Info:     iter=16 wires=1456428 overused=28402 overuse=29089 archfail=NA
Info:     342000 |    73633     268304 |  273   727 |    168589|       2.98    3528.88|
```

The cause is congestion: 88 % of the logic cells, and between the six ports and the four banks
every port's request (115 bits) reaches all four banks and every bank answers each port on its
own 72 bits, about 2,400 signals across the die, the 690 request bits each with a load in every
bank. The fixes that follow are a further area cut of
the cache bank (11,446 cells against its share of 9,500) and a narrower path between ports and
banks, then a new run. Not obtained: a routed design, the achieved frequency of any clock, the
worst routed paths, hold (nextpnr-ecp5 reports no hold check for this device), grade 7, and
any timing of the clock-domain crossings.

## Congestion of seed 5

The placement of seed 5 (commit 9df6f5e) was written out with `--no-route --write` and routed
again with router2 and `--router2-heatmap`, with the same result: the overuse fell to 24,568
wires by pass 8 and rose to 25,168 by pass 11, when the run was stopped. The overuse is spread
over the whole die, highest in the centre, and lies in the short and medium wires and the tile
input multiplexers, not in one wire type or one region.

| Wire type | Overused, pass 1 | Overused, pass 11 |
|---|---|---|
| tile inputs (no type) | 52,585 | 5,240 |
| V02 | 22,993 | 5,646 |
| H02 | 12,720 | 4,446 |
| H06 | 10,307 | 3,405 |
| V06 | 4,388 | 2,237 |
| H01, V01, H00, V00 | 15,297 | 4,927 |
| all | 118,290 | 25,168 |

The nets with the most overuse in pass 11 were the bank reset (302, 6,412 loads across the
device), the constant-zero net (288), the answer selects of the ports' bank sides (74 to 108
each), the line write bus from the slot side to the four bank crossings (72 to 79) and the line
store outputs of the crossings (74).

```
Info:     iter=8 wires=1397524 overused=24568 overuse=24990 archfail=NA
Info:     iter=11 wires=1423695 overused=25168 overuse=25623 archfail=NA
```

Fix taken: the reset link now gives every bank, every port's bank side and the slot side a
register copy of its reset, equal to it in every cycle, which the placer can put beside its
loads. The spread of the overuse says that density is the main cause, so the other fix is
still the area cut of the cache bank. Not run: a placement of the image with the reset copies.

A rough timing pass over the same placement (delays estimated from distance, not nextpnr's
timing) shows why the clocks fall to half their out-of-context figures. The cells of one bank
are spread over half the die, a core's scratchpad block RAM was placed 75 tiles from its core,
and the longest clk_bank paths run from the answer queue head of a bank crossing through the
bank's attached-answer choice to its response register in one cycle. The longest clk_core
paths run from the core through its port's core side and back into the core's fetch enable and
scratchpad clock enable within one cycle.
