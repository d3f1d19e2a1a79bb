# Place and route of the whole product, grade 8 (sixth run)

The first runs with both MACs and the DIO block in the image. Two netlists were placed and
routed with nextpnr-ecp5 0.11.1, `--placer static --router router1`:

- commit 88f07b8, the image with the MACs, the DIO block and the crossing and reset hazard
  fixes, and the bank of 8439da6: 72,383 logic cells (86.5 %), 205 of 208 DP16KD
- commit 8e5bccd, the same with the bank organized for 75 MHz (Controller image specification,
  Organization for 75 MHz): 74,153 logic cells (88.7 %), 205 of 208 DP16KD

Neither routed. The runs shared the machine with the simulations of the same day (load
average 10 to 14 on 15 cores), so their times are longer than on an idle machine.

## Placement

The placer's estimates after placement, in MHz:

| Netlist, seed | clk_core (50) | clk_bank (75) | clk_sdram (100) | clk_tx (125) |
|---|---|---|---|---|
| 88f07b8, seed 1 | 44.99 | 51.99 | 106.06 | 112.20 |
| 88f07b8, seed 2 | 53.65 | 50.01 | 92.76 | 130.33 |
| 88f07b8, seed 3 | 53.95 | 50.89 | 110.34 | 142.88 |
| 88f07b8, seed 4 | 52.41 | 51.18 | 90.68 | 128.25 |
| 8e5bccd, seed 1, no regions | 47.15 | 42.14 | 98.84 | 136.37 |
| 8e5bccd, seed 2, no regions | 46.42 | 47.48 | 109.45 | 139.92 |
| 88f07b8, seed 1, grade 7 | 46.23 | 44.05 | 86.79 | 125.68 |

Both RX clocks placed above 147 MHz on every seed. The reorganized bank, 92.5 MHz alone
against 83.9 MHz (runs/ooc-bank.md), places lower in the image than the bank before it,
because the image is 1,770 cells larger and the density rather than the bank's own logic sets
the spread. The pictures (placement alone, seed 2, `flow/placement_units_png.py`) colour the
four banks in blues, their crossings in teal, the cores in greens, the ports' bank sides in
lime, the SDRAM side orange, the MACs purple, the host block yellow and the DIO brown.
`pnr-top-grade8-sixth-product-seed2.png` is 88f07b8 and `pnr-top-grade8-sixth-bank-seed2.png`
is 8e5bccd. The banks fill the lower three fifths of the die and the SDRAM side sits among
them, the cores take the upper right and the MACs the upper left beside their pins.

With the bank regions of `flow/floorplan_banks.tsv` (`make pnr FLOORPLAN=...`, 8e5bccd, seeds 1
to 4) the static placer reached its strict legalisation of 80,962 cells within 35 minutes and
then did not finish it in the next 100 minutes on seeds 1 and 2, and seeds 3 and 4 were stopped
there. The regions were sized for a bank at 70 % of their logic tiles, but at 88.7 % of the
device the cells outside them have too little room, so no routed run with the regions exists.

## Routing

| Netlist, seed | Routing time when stopped | Overused wires when stopped |
|---|---|---|
| 88f07b8, seed 1 | 170 min | 95,531 |
| 88f07b8, seed 2 | 174 min | 25,195 |
| 88f07b8, seed 3 | 117 min | 98,981 |
| 88f07b8, seed 4 | 117 min | 82,329 |
| 88f07b8, seed 1, grade 7 | 134 min | 217,493 |
| 8e5bccd, seed 1, no regions | 40 min | 222,991 |
| 8e5bccd, seed 2, no regions | 41 min | 266,799 |

Router1 logs the overused wires of every thousand iterations. On 88f07b8 seed 2 they fell from
108,698 after 32 minutes to 23,853 after 158 minutes and then stayed near 24,000, and on seed 1
they stayed above 95,000 from the 70th minute. The runs of 8e5bccd without regions were started
late and stopped early, so they show only that the reorganized bank begins routing with as
much overuse as the earlier one.

The cause is congestion. The image before the MACs routed at 65,066 cells in 93 to 154 minutes
(runs/pnr-top-grade8-fifth.md). The MACs, the DIO block and the monitor change add 7,317 cells
(1,922 of them the DIO block) and raise the use to 86.5 %, well above the 75 % at which the image is taken to
route (Controller image specification, Resources).

## Not checked

No clock, hold or crossing bound was measured on a routed design of the product, so the
release rule is not met on any seed, and no grade 7 figure beyond the placement estimate
exists. The placement pictures come from separate placement-only runs of seed 2 (`--no-route
--write`) with the netlist and seed of the routed runs of seed 2. The static placer runs on
several threads, so the two placements are not shown to be identical.
