# Worst-case traffic at the top level

The top-level testbench runs three worst-case phases on the real image before its other
phases, with refresh on: a summing loop and a streaming loop on sets shared by the six cores,
and the streaming loop on sets of each core's own. In the last one every line misses (checked
by counting fills on the SDRAM pins) and every fill evicts a dirty line of the same core. The
host clears and reads the latency monitors around each phase. `make sim-top` runs four passes
per phase, `make sim-top-worst` runs 100, and the rate is taken from the second pass on. Both
runs were made on the main line at commit 9df6f5e (cache bank with the fill channel, flush
write-back, answer skid and one-a-cycle attached answers).

| Phase, run | Monitor MAX | OVER | Words read per core | Fills per core |
|---|---|---|---|---|
| own sets, streaming, 4 passes | 1,480 to 2,160 ns | 0 | 17.43 MB/s | 17.30 to 17.56 MB/s |
| own sets, streaming, 100 passes | 2,120 to 2,160 ns | 0 | 15.98 MB/s | 15.98 MB/s |
| shared sets, streaming, 4 passes | 1,460 to 2,160 ns | 0 | 16.92 to 18.91 MB/s | 13.38 to 17.61 MB/s |
| shared sets, streaming, 100 passes | 2,140 to 2,160 ns | 0 | 15.53 to 15.59 MB/s | 15.46 to 15.56 MB/s |
| shared sets, summing, 4 passes | 200 to 2,120 ns | 0 | 11.04 to 19.91 MB/s | 0 to 8.99 MB/s |
| shared sets, summing, 100 passes | 2,080 to 2,140 ns | 0 | 9.15 to 10.48 MB/s | 7.89 to 8.99 MB/s |

```
NOTE worst case on own sets, streaming loop, cache bank, core 0: MAX 2120 ns, OVER 0, COUNT 25600, words read 15.98 MB/s, fills 3200 at 15.98 MB/s
NOTE worst case on shared sets, streaming loop, cache bank, core 1: MAX 2160 ns, OVER 0, COUNT 25600, words read 15.54 MB/s, fills 3200 at 15.56 MB/s
NOTE worst case on shared sets, summing loop, cache bank, core 0: MAX 2140 ns, OVER 0, COUNT 25600, words read 9.16 MB/s, fills 3066 at 8.98 MB/s
109 passed, 19 failed
```

The 2.5 µs bound holds in every phase of both runs: the largest latency is 2,160 ns and no
load was over the bound. The rate does not. Over four passes the streaming loop reads 17.43 MB/s
per core on its own sets, close to one line per frame (18.0 MB/s), but over 100 passes it
settles at 15.98 MB/s, one fill every 2.0 µs, so a read slot is lost about once in nine frames.
On shared sets it settles at 15.5 MB/s. The cause has not been traced. The summing loop spends
more core cycles per line than the frame leaves a core (Controller image specification,
Sequential reading) and reads a line every second frame, about 9 MB/s.

In `sim-top` the nine rate checks of the summing loop fail and are a listed miss. In
`sim-top-worst` the six streaming checks of each set layout fail too, and the SDRAM comparison
after the final flush fails its own count check, because the worst-case firmware leaves 48
records to compare where the check asks for more than 100; none of the 48 differs. The run took
347 s of wall time against 80 s for the CI run.

Not checked: the cause of the lost frames in long runs, the rate with refresh off, and any run
with the image's real timing (both runs are RTL simulations).
