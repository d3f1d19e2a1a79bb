# Place and route of the product after the area cut (seventh run)

The netlist of commit 55120a1 (the area cut of runs/area-cut.md, 68,619 logic cells, 82.0 %,
205 of 208 DP16KD) went through `make pnr SEEDS="1 2 3 4" PNR_JOBS=4` (nextpnr-ecp5 0.11.1,
static placer, router1) on grade 8, and through `make pnr SPEED=7 SEEDS=1 DIAGNOSTIC=1` on
grade 7, all side by side. The synthesis keeps the repeated units as modules (specification,
Flow targets), which nextpnr flattens on reading. Two more runs placed the same netlist with the
bank regions of `flow/floorplan_banks.tsv` (`FLOORPLAN=`, seeds 1 and 2).

No run finished routing. The grade 8 runs were stopped after 166 to 179 minutes of routing with
34,031 to 110,971 arcs still to route, and the grade 7 run with 176,161 arcs left after 178 minutes.

## Placement

The placer's estimates after placement, in MHz:

| Run | clk_core (50) | clk_bank (75) | clk_sdram (100) | clk_tx (125) | HPWL after legalisation |
|---|---|---|---|---|---|
| seed 1 | 44.14 | 49.94 | 91.38 | 152.32 | 745,131 |
| seed 2 | 47.10 | 47.65 | 110.34 | 164.99 | 714,893 |
| seed 3 | 46.63 | 37.17 | 84.57 | 135.34 | 831,230 |
| seed 4 | 47.05 | 45.77 | 128.85 | 150.90 | 767,968 |
| seed 1, grade 7 | 38.18 | 39.77 | 87.84 | 108.00 | 781,013 |
| seed 1, bank regions | 39.11 | 46.24 | 92.32 | 117.83 | 926,258 |
| seed 2, bank regions | 43.54 | 44.18 | 106.00 | 116.73 | 910,883 |

Each placement took about ten minutes. With the cut, the bank regions legalize, but they
lengthen the wire by a fifth and raise no clock estimate. clk_core is now estimated below its
50 MHz on every seed, against 50.9 to 58.2 MHz for the image of 65,066 cells of the fifth run.

`pnr-top-grade8-seventh-seed4.png` shows seed 4 and `pnr-top-grade8-seventh-regions-seed1.png`
seed 1 with the regions, both from separate placement-only runs of the same netlist and seed
(`--no-route --write`, `flow/placement_units_png.py`): banks in blues, crossings teal, cores
greens, ports' bank sides lime, SDRAM side orange, MACs purple, host yellow, DIO brown.

## Routing

Router1 had 315,058 arcs to route. Arcs left, from the router's log:

| Run | 30 min | 60 min | 90 min | 120 min | when stopped |
|---|---|---|---|---|---|
| seed 1 | 208,042 | 147,396 | 111,157 | 111,374 | 110,971 after 166 min |
| seed 2 | 148,705 | 123,612 | 66,531 | 66,587 | 34,031 after 179 min |
| seed 3 | 163,566 | 124,926 | 101,865 | 84,511 | 63,385 after 179 min |
| seed 4 | 145,365 | 105,110 | 77,982 | 59,482 | 44,205 after 178 min |
| seed 1, grade 7 | 212,301 | 208,308 | 197,699 | 197,551 | 176,161 after 178 min |

In the fifth run router1 finished five runs of 65,066 to 65,237 cells (77.8 %) in 61 to 150
minutes, and three more were stopped after 154 to 162 minutes with 16,865 to 29,929 arcs left,
so the image was already at the edge of what router1 completes. At 82.0 % the grade 8 runs fell by 0 to 800 arcs a minute
after the first hour (seed 1 not at all after 90 minutes) and spent up to twelve minutes on a
batch of 1,000 arcs, so none was near the end when it was stopped. The two runs with bank regions were stopped after
70 minutes of routing with 224,773 and 220,923 arcs left, against 105,110 to 147,396 for the
free placements at that time.

| Netlist | Logic cells | Best arcs left when stopped |
|---|---|---|
| 8439da6, fifth run (no MACs, no DIO) | 65,066 (77.8 %) | routed on three seeds |
| 88f07b8, sixth run | 72,383 (86.5 %) | 25,195 overused wires after 174 min |
| 55120a1, this run | 68,619 (82.0 %) | 34,031 arcs after 179 min |

The placement of seed 4 was routed again with router2 and its heat map (`--router2-heatmap`,
two threads) for diagnosis. The overuse fell from 119,082 wires in pass 1 to 43,289 in pass 5
and then rose to 50,412 by pass 13, when the run reached its time limit.

```
Info:     iter=1 wires=1271249 overused=119082 overuse=143838 archfail=NA
Info:     iter=5 wires=1378860 overused=43289 overuse=44629 archfail=NA
Info:     iter=13 wires=1471412 overused=50412 overuse=52024 archfail=NA
```

The overuse lies in the middle of the die, where the banks, the ports' bank sides and the
SDRAM side meet: in pass 13 the central ninth of the die holds 34 % of the overuse of the heat
map. By unit, the nets inside the four banks hold 54 %, the core tiles 14 % and the ports 9 %. The single nets with the most overuse are the constant-zero net, the core reset and the ports'
bank answer selects (`load_bank`, 130 to 174 each), each of which drives a 72-bit choice between the
four banks' answers, followed by the line write bus from the slot side to the crossings
(`line_write`). Density is the cause, as in the sixth run: the image must come down toward the
65,000 cells that routed, about 4,000 cells more, and the bank is where the cells are. Measured
by removing each part from a copy of the bank, its response data paths take about 960 cells and
its fill answer path about 800. Every bank holds a 72-bit answer register for each port, and each
port chooses between the four banks' answers, where the most congested single nets are.

## Not checked

No clock, hold or crossing bound of the product was measured, since no run finished routing.
The grade 7 run is a diagnostic, and it did not finish either. The router2 run was stopped by
a time limit and is not a sign-off route.
