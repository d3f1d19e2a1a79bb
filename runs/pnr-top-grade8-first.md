# First place and route of the whole image, grade 8

The complete top level (`ctrl_top` with six cores, six ports, four cache banks, the SDRAM side
and the host block) was synthesized by `make synth` (`synth_ecp5 -nowidelut`, 12 min) and
placed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed 1`. The run
failed: the image needs more logic cells than the device has, so the placer cannot remove
the overlap. The run was stopped by its 900 s limit, and no routing, timing or placement
picture exists.

```
Info: Device utilisation:
Info:          TRELLIS_COMB:  104236/  83640   124%
Info: overlap: COMB=99.9%, FF=99.7%, RAM=96.9%, MUL=83.3%      (first iteration)
Info: overlap: COMB=21.6%, FF=0.3%, RAM=0.0%, MUL=0.0%         (iteration 1,322, at 900 s)
```

| Resource | Used | Device | Share |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 104,236 | 83,640 | 124 % |
| Flip-flops | 30,231 | 83,640 | 36 % |
| LUT RAM (TRELLIS_RAMW) | 3,087 | 10,455 | 29 % |
| DP16KD | 128 | 208 | 61 % |
| MULT18X18D | 24 | 156 | 15 % |
| IOLOGIC | 79 | 224 | 35 % |

Synthesis gave 91,395 LUT4. The cause is the cache bank: out of context one bank is
25,423 LUT4 against its estimate of 3,200 (`runs/ooc-bank.md`), because four readers each
select a dword from every write-buffer, eviction-buffer and fill-line entry held in
flip-flops. The other units are within about 30 % of their estimates (cores 3,543 packed
cells each, ports 1,587, host block 7,200, SDRAM side 6,121).

Fix that follows: the line data of the write buffer, eviction buffer and fill lines moves
into LUT RAM behind shared read ports, with the bank's target at about 6,000 LUTs. The
placement is repeated once the image fits. Not run: routing, timing of any clock, hold,
other seeds, grade 7.
