# Cache bank speed after the restore marks

The restore decode of a dword stored again after an uncorrectable error (Controller image
specification, ECC) slowed the bank alone. Every figure below is the mean clk_bank Fmax of six
out-of-context placements per grade, the default seed and seeds 1 to 5 (`make ooc-bank-seeds`,
`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static --freq 100`). nextpnr
repeats a placement exactly for the same netlist and seed, and the runs of c3adb16 and d5694d9
gave the figures known for them. A netlist that differs only in the naming of its logic moves
both means by up to 2 MHz, so each step was judged by its worst paths as well as its means.

| RTL | LUT4 | Cells | Grade 8 mean | Grade 7 mean |
|---|---|---|---|---|
| c3adb16, before the restore marks | 8,067 | 9,019 | 88.4 MHz | 76.6 MHz |
| d5694d9, restore marks | 8,611 | 9,563 | 83.8 MHz | 72.4 MHz |
| 5f7edcf, after the mend | 8,575 | 9,527 | 90.0 MHz | 78.8 MHz |

| Grade, RTL | default | seed 1 | seed 2 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|---|
| 8, d5694d9 | 81.53 | 87.21 | 84.26 | 82.54 | 84.30 | 82.75 |
| 8, 5f7edcf | 89.93 | 89.14 | 90.15 | 89.73 | 90.07 | 91.08 |
| 7, d5694d9 | 72.20 | 76.07 | 72.29 | 72.12 | 73.05 | 68.62 |
| 7, 5f7edcf | 80.17 | 79.25 | 79.92 | 75.65 | 78.40 | 79.68 |

The picture `bank-restore-cost-grade8.png` shows the default seed on grade 8 after the mend
(lookups red, port B green, the rest grey).

## Causes and fixes

On d5694d9, 3 of the 12 worst paths ran from the stage 5 registers through the restore decode
into the adder of the UNCORRECTABLE counter, 24 to 26 levels with the carry chain. The counts of
a cycle are now added a cycle late, and the gray copies for clk_core take the sum, so they
change at the same edge as before. Five ran from port B's victim placement or the stage 5
decision through the start of the next port B job into the enables of its command registers,
three into the message register and one through an injection, as on c3adb16 but with longer
routing. Port B's command and the bank's copy of it now
load in every idle cycle, and nothing reads them while port B is idle.

Each later run named new worst paths, which were fixed in turn.

- The stored-bytes decode compares the bytes above the lowest unstored byte with it only in
  the bits above it, and the lower bits against their known values. Stage 5 uses a second form
  that decides directly whether the stored and buffered bytes cover the dword, in 6 LUT levels
  instead of 9. `lint-bank-restore` proves both equal to the rule of the marks for every word,
  syndrome and buffered mask.
- Port B registers the stored bytes, the injected bits, their columns and an injection flag with
  the write, and applies the restore mark and the injection in the cycle of the write. The entry
  memory output and the write decision no longer reach write_syndrome.
- The fill line's shift register and block RAM write row and data follow the pending flag, since
  a line is never taken while one is pending. The take decision left the enables of 195
  flip-flops and a 64-bit select.
- An entry job's start no longer looks for a victim placed in its cycle. A victim is placed only
  while port B is busy, and then no job starts.

Two assertions in simulation cover the two invariants (no fill line taken while one is pending,
no victim placed while port B is idle). Neither fired in `make sim-bank`, `make sim-top` or
`make release-bank-long`.

| Step | Change | LUT4 | Grade 8 | Grade 7 | Worst paths |
|---|---|---|---|---|---|
| 0 | d5694d9 | 8,611 | 83.8 | 72.4 | counter adder 3, port B start 5, message 3, injection 1 |
| 1 | counts a cycle late, command registers load when idle | 8,651 | 88.7 | 77.9 | entry memory to write_syndrome 3, port B start 3, injection 2, stage 5 to response 1, other 3 |
| 2 | stored-bytes decode with known low bits | 8,599 | 86.3 | 74.2 | fill line write 11, entry memory to write_syndrome 1 |
| 3 | restore mark in the write cycle | 8,553 | 88.4 | 76.4 | port B start 4, stage 5 to response 3, injection 2, message 2, other 1 |
| 4 | stage 5 coverage decode | not placed alone | | | |
| 5 | fill line write from the pending flag | 8,517 | 88.9 | 76.8 | port B start 8, message 1, other 3 |
| 6 | idle state written as an if, which Icarus needs | 8,520 | 88.6 | 75.7 | port B start 7 (5 from the victim placement), message 3, fill answer 2 |
| 7 | entry start without the victim | 8,595 | 89.2 | 78.0 | injection 3, port B start 2, message 2, stage 1 grant 2, other 3 |
| 8 | injection in the write cycle | 8,575 | 90.0 | 78.8 | port B start 5, message 5, stage 1 grant 1, other 1 |

Two forms were tried and dropped. Adding the counts a cycle late without the gray sum (87.0 and
75.0 MHz) moved UNCORRECTABLE at the bank's boundary a cycle later, and
`tb_bank_uncorrectable_rewrite` failed, since it reads the count there right after a load. A
decode that selects the mask byte by the syndrome first (8,417 LUT4, 84.0 and 74.1 MHz) took 12
levels after port B's read register, and that became the worst path on 6 of the 12 placements.

## Report lines

d5694d9, grade 8, seed 2:

    Info: 3.39 ns logic, 8.47 ns routing
    Warning: Max frequency for clock 'clk_bank': 84.26 MHz (FAIL at 100.00 MHz)
    (last sink uncorrectable_count_..._CCU2C_CIN_COUT_..., through the restore decode)

5f7edcf, grade 8 default seed and grade 7 seed 3 (the lowest of the twelve):

    Info: 2.56 ns logic, 8.56 ns routing
    Warning: Max frequency for clock 'clk_bank': 89.93 MHz (FAIL at 100.00 MHz)
    Info: 2.96 ns logic, 10.26 ns routing
    Warning: Max frequency for clock 'clk_bank': 75.65 MHz (FAIL at 100.00 MHz)

## Tests

| Check | 5f7edcf |
|---|---|
| `make lint-bank`, `make lint-bank-restore` | pass, and the proof fails a decode without the upper-bit compare |
| `make sim-bank` | 43 passed, 0 failed, every log equal to d5694d9's apart from the simulator's own lines |
| `make sim-top` | 600 passed, 0 failed, log and summary equal to d5694d9's apart from the wall time |
| `make release-bank-long` | 12 passed, 0 failed |
| `make ooc-bank-unit` (bank with its crossing, default seed) | clk_bank 87.49 and 77.56 MHz, clk_sdram 235.18 and 222.27 MHz (grades 8 and 7), failing the 100 MHz asked of clk_bank |
| `make pack` (product) | 71,117 logic cells (85.0 %), 37,736 flip-flops, against 71,439 at d5694d9 |

## Not checked

The bank still misses the 100 MHz asked of a unit alone on both grades, and its lowest grade 7
placement (75.65 MHz) is 0.65 MHz above clk_bank. The bank is still 508 cells larger than on
c3adb16. The product was packed but not placed with this bank. `release-bank-negative` was not
run, and step 4 was not placed on its own.
