# Faults at the ports: late QSPI READ, uncorrectable dword stored again, slow RX clock, status crossings, QSPI budget

Five faults were shown at the image's ports and in its crossing and budget checks. Each got a
test that fails on the earlier RTL, in the top-level testbench where the fault shows at the pins
and in the unit testbench beside it. The fixes are design review R49 to R53. The tests were run on
the earlier RTL of commit c3adb16 and after the fixes on 05091f8.

## Causes and fixes

A QSPI READ whose answer missed the status byte had already taken its semaphore, and the repeat
that the interface prescribes read it a second time and got 0. With cores 0 to 4 loading from
the scratchpad of core 5, held in reset, every bus transfer takes nine cycles, which the 22 dummy
clocks do not cover. The target now keeps the address of the last read and a delivered flag, and
a READ of that address before its answer was delivered posts nothing and returns the same
answer. The bridge answers a read dropped on a full queue with the error bit, because its
repeats would otherwise never be answered.

A partial drain over an uncorrectable dword kept the whole dword uncorrectable, so word stores
three core cycles apart, each drained alone, never restored it. Port B now writes a dword stored
again in part with the mask of the stored bytes in its other bytes and check bits offset by a
restore mark (specification, SECDED and scrub), and the drain that completes the mask writes it
clean. Stage 5 decodes the same mark, so a load whose buffered bytes complete the dword is
answered clean before that drain. Drains no longer count in UNCORRECTABLE.

A 2.5 MHz receive clock changed the presence toggle every 20 clk_core cycles, and any change
cleared the clock-lost flag for eight cycles. Presence now needs 32 changes of a toggle at a
quarter of the receive clock in a window of 64 clk_core cycles.

RESET_STATUS was synchronized from a decode of the sequencer's three state bits, which can dip
through RUN while they change. Each domain now has a status register in clk_ref. The new check
`lint-sync-inputs` walks back from the first flop of every synchronizer and found the same
pattern at the MAC's RX hold (an OR with rst_rx across two clocks) and at the port's running
flag, both fixed. One AND of two clk_bank resets ahead of a clk_bank synchronizer is listed in
`flow/sync_inputs.tsv`, because no clock is crossed there.

The QSPI pins were claimed as I/O registers bounded by the interface budgets, and no budget
existed. `flow/io_budget.py` now derives the CS_N release, input setup and hold and the read data
valid time on assumed host, board and flop figures, with pad delays from the Trellis database
and 5 ns routed bounds that `release-io-budget` and `release-crossings` check on a routed image.

## Report lines

Earlier RTL, with the new tests:

    FAIL every READ sequence of a free semaphore ended with data 1, so the host knows it took it: 10 of 16, not taken: 4 (3 READs, status 01, data 00000000) ...
    FAIL rewritten dwords, right after the stores and a FENCE: the loads take no load access fault (4 taken)
    FAIL UNCORRECTABLE of bank 2 does not rise after the faults: 4, then 16 after the loads of the rewritten bytes and 17 after the flush
    FAIL port 0 STATUS [0] reads 0 with a 2.5 MHz receive clock: 1 in 8 of 20 reads
    check_sync_inputs: 7 failures in 31 synchronizer bits (sync_status.meta[0..6])
    edge 432: 001a00 with bytes ff stored again, loaded before the drain: fault 1

After the fixes (05091f8, `make ci`, 37 passed, 0 failed, one listed miss, 9.4 min):

    NOTE late semaphore READs: 5 of 16 first READs answered late, 21 READs in all
    PASS every READ sequence of a free semaphore ended with data 1, so the host knows it took it: 16 of 16, not taken: none
    PASS UNCORRECTABLE of bank 1 does not rise after the faults: 4, then 4 after the loads of the rewritten words and 4 after the flush
    PASS port 0 STATUS [0] reads 0 with a 2.5 MHz receive clock: 1 in 0 of 20 reads
    check_sync_inputs ctrl_top: 564 synchronizer bits, 6 listed, every other input a register, constant or pin
    io_budget: qspi grade 8 ... command bit 7 setup 0.15 ns ... output valid 0.99 ns

## Before and after

| Run | c3adb16 with the new tests | 05091f8 |
|---|---|---|
| sim-top | 554 passed before the tests; 575 passed, 4 failed (READ and RX clock tests); 564 passed, 11 failed (rewrite test) | 600 passed, 0 failed, 269 s |
| sim-qspi | 388 passed, 15 failed | 406 passed, 0 failed |
| sim-bank | tb_bank_uncorrectable_rewrite fails (46 errors) | 43 passed, 0 failed |
| sim-eth | tb_eth_rx_clock_slow fails 4 of 26 checks | 56 passed, 0 failed |
| lint-sync-inputs | 87 failures on the whole top (64 DIO and 2 MDIO pad bits were a gap of the check) | passes, four bad cases refused |
| check-io-budget | no QSPI budget | 7 QSPI margins per grade, least 0.10 ns |
| Bank alone, grade 8, default seed | 9,019 cells, 85.87 MHz | 9,563 cells, 81.53 MHz |
| Host unit, synthesized | 5,263 cells | 5,358 cells |
| MAC alone | 2,072 cells, clk_tx 162.3 MHz grade 7 | 2,113 cells, clk_tx 167.7 MHz grade 7 (one run) |
| Product, packed | 69,213 cells (82.7 %) | 71,439 cells (85.4 %), 37,660 FF, 205 DP16KD, 24 MULT18X18D |

The bank's worst path after the fix runs from port B's dirty array to the b2s_valid enable and
passes through none of the new logic. Most of the product's growth is the restore decode, about
540 cells in each bank, two copies of a consistency check over all eight bytes.

## Not checked

No place and route of the product was run, so the QSPI routed bounds, the crossing bounds and
the cost of the larger product in routing are unmeasured. The bank ran on the default seed only,
and release-bank-negative, the four-state run, the netlist smoke test, coverage and the long
top-level runs were not repeated.
