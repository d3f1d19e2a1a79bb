# Lookup pipeline model

The cycle model of the bank lookup pipeline (model/pipeline.m) was checked with Rumur
v2025.02.02, each checker compiled with `cc -O2 -mcx16 -pthread` and run on two threads. The
model, its decisions and its limits are described in the specification (Lookup pipeline model).

## Runs

`make model-pipeline` from a clean build directory, 5 runs and 2 progress runs, then 9 negative
runs on one thread:

```
stores: 75433 states, 192543 rules fired in 2s.
loads: 878889 states, 2435772 rules fired in 27s.
forward: 387040 states, 978985 rules fired in 11s.
replay: 188368 states, 508340 rules fired in 6s.
refuse: 2673856 states, 7774417 rules fired in 85s.
progress_stores: 92757 states, 188236 rules fired in 2s.
progress_loads: 1655231 states, 3741448 rules fired in 48s.
```

Every run ended with "No error found", and every negative run found its error. The target took
8 min 38 s of wall time in all, compilation included (`pipeline model: 7 runs passed, 9
counterexamples found`).

Two one-off runs with a cover assertion, not part of the target, showed that an eviction is
reached in the loads run and a load replay in the replay run.

## Cut to size

The first run held every request in one model (port 0 with three stores and a load, port 1 with a
store and a load, one injected error, three ages per word). Its checker was generated without
`--threads`, which Rumur takes at generation time, so it ran on every core of the machine. It was
stopped after 900 s at 129 million states with the queue still growing. Cut to two ages and two
stores on port 0, the same mix passed 10.8 million states in 277 s on two threads and was still
not finished. The requests were then split into the five runs above, each well under the
300 s limit. What the split leaves out is listed in the specification.

| Run | Port 0 | Port 1 | Errors | States | Time |
|---|---|---|---|---|---|
| first, three ages, all cores | 3 stores, 1 load | 1 store, 1 load | 1 | over 129 M | stopped at 900 s |
| two ages | 2 stores, 1 load | 1 store, 1 load | 1 | over 10.8 M | stopped at 277 s |
| refuse (largest kept) | 3 stores | 1 store, 1 load | 0 | 2.67 M | 85 s |

## Bounded wait

With the environment forced to act after two cycles without a completion, the progress runs pass
with `LIMIT` = 10 and progress_stores fails with `LIMIT` = 8 (kept as the negative run
progress_bound). The longest stretch without a completion is a refused store that waits for its
entry to be closed and drained on port B and is then replayed through the pipeline.

## Counterexamples and fixes

Each fix of the architecture was switched off in turn, and each gave a counterexample within
seconds. They are kept as negative runs of the target and as bank testbench cases.

| Fix off | Error | Case |
|---|---|---|
| match vector update | invariant "one open and one closed entry per line" failed | bank_pipe_match_stores |
| tag bypass | second fill of a resident line | bank_pipe_install_tag |
| data bypass | load returns the serialized value | bank_pipe_drain_bypass |
| scrub drop | scrub wrote an older value over a newer one | bank_pipe_scrub_drop |
| refused seq drop | stores of a port accepted in order | bank_pipe_refuse_gap |
| squash and seq drop | stores of a port accepted in order | bank_pipe_refuse_pass |
| close after retire | invariant "one open and one closed entry per line" failed | bank_pipe_close_order |

One finding is new. With the architecture's squash of the port's younger stores in stages 1 to
4, the port still sends its next store in the cycle in which the refusal reaches it from stage 6.
That store was not in the pipeline at the squash, reaches stage 5 and is accepted ahead of the
replayed store (store of port 0 at seq 2 accepted while seq 1 was still to be replayed). The fix
is decision 1 of the model: after a refusal of seq s the bank drops the port's stores with any
other seq at stage 5 until seq s returns. With that rule the model also passes with no squash.

Two errors of the model itself were found and fixed before the results above: a variable that
could not hold "no entry", and words written by an install before its tag write that a store did
not age.

## Not run

The bank testbench cases were written from the traces but not run here, because the bank RTL
is not complete. The counterexample traces come from two-thread runs, and the negative runs of
the target (one thread) may report a different trace for the same error.

## Stage 5 answer from the fill line

The bank now answers a load of a line whose S2B_FILL_LINE has been taken and not yet installed
in stage 5, from a second read of the fill line memory, instead of sending it back to stage 1 to
wait for the install. The model had no such state. A fill arrived in one event that answered
the owner and every attached load, and a load that found a fill answered and not yet installed
attached to it and was answered at the install. The model was brought up to the bank's rules
as follows, with no other stall or bypass.

- S2B_FILL_CRIT and S2B_FILL_LINE are separate events. The fill line holds the head of the
  answer queue while its attached loads are answered, one a cycle, and is then taken
  (`MISS_FILLED`). No other answer arrives while it holds the head. The take writes word 0 into
  the fill line memory and the next cycle writes word 1, and no other line is taken meanwhile.
  Port B installs only a taken line and asserts that every word it reads has been written.
- Stage 3 reads the fill line of a load's line, and stage 5 answers from it while the line is
  taken. The read counts only if the line was taken at the start of the read cycle
  (`FILL_TAKEN_GUARD`) and none of its words is written at that edge (`FILL_WRITE_GUARD`). A
  read of a row not yet written, or of a row written at the read edge, carries a garbled word,
  which a load must never use.
- A miss on a line whose S2B_FILL_LINE holds the head returns to stage 1. A returned load waits
  in the bank for the next install and then goes ahead of the ports. Before, it went back to its
  port and was issued again at once.
- The port B bypass covers stages 2 to 4, as in the bank, instead of 2 to 5. A scrub that stage
  5 queues in the cycle of a port B write of its word is dropped at once.

`make model` from a clean build directory passed. The pipeline part:

```
stores: 75433 states, 192543 rules fired in 2s.
loads: 1444611 states, 4277422 rules fired in 43s.
forward: 678226 states, 1855915 rules fired in 17s.
replay: 380075 states, 1103852 rules fired in 11s.
refuse: 3576592 states, 10920991 rules fired in 112s.
progress_stores: 92757 states, 188236 rules fired in 3s.
progress_loads: 2595263 states, 6111112 rules fired in 71s.
...
close_order: fails as it must (one open and one closed entry per line)
fill_taken_guard: fails as it must (load used a word read while it was written)
fill_write_guard: fails as it must (load used a word read while it was written)
progress_bound: fails as it must (a request waited the bound)
progress_loads_bound: fails as it must (a request waited the bound)
pipeline model: 7 runs passed, 12 counterexamples found
```

| Run | States before | States after | Time before | Time after |
|---|---|---|---|---|
| stores | 75,433 | 75,433 | 2 s | 2 s |
| loads | 878,889 | 1,444,611 | 27 s | 43 s |
| forward | 387,040 | 678,226 | 11 s | 17 s |
| replay | 188,368 | 380,075 | 6 s | 11 s |
| refuse | 2,673,856 | 3,576,592 | 85 s | 112 s |
| progress_stores | 92,757 | 92,757 | 2 s | 3 s |
| progress_loads | 1,655,231 | 2,595,263 | 48 s | 71 s |

The whole `make model`, both models with compilation, took 17 min 27 s of wall time. The longest
single run was the message run (182 s), and the longest pipeline run was the negative run
progress_loads_bound (123 s), so no run had to be cut. A one-off copy of the model with an
assertion on the stage 5 answer from the fill line, not part of the target, failed in the
replay run (6 s) and in the loads run (25 s), so both runs reach the new answer.

### Fill line read guard

Each half of the guard switched off gives a load that uses a row not yet written, in 14 steps
on one thread. With `FILL_TAKEN_GUARD` false:

```
Assertion failed: build/model_pipeline/fill_taken_guard.m:404.3-66: load used a word read while it was written
Startstate 1 fired.
Rule "core posts load", c: 0, x: line_t_1, w: 0 fired.
Rule "bank cycle", close: 2 fired.
  (five bank cycles in all, the load books a fill)
Rule "fill crit arrives", c: 0 fired.
Rule "core posts load", c: 0, x: line_t_1, w: 0 fired.
Rule "bank cycle", close: 2 fired.
Rule "bank cycle", close: 2 fired.
Rule "bank cycle", close: 2 fired.
Rule "fill line reaches the head", c: 0 fired.
Rule "bank cycle", close: 2 fired.
Rule "bank cycle", close: 2 fired.
```

Core 0 loads again the word that S2B_FILL_CRIT answered. Its own miss entry is in use, so only
the fill line can answer it. Its stage 3 read comes a cycle before the take, and its stage 5, a
cycle after the take, sees the line taken and answers with the row as it stood before the line
was written. With `FILL_WRITE_GUARD` false the second load is of word 1, the line reaches the
head as it is issued, and its stage 3 reads word 1 in the cycle after the take, in which that
word is written. Both are kept as negative runs.

The bank's test tb_bank_taken_line_load sweeps a load over the take. Planted by hand into a
copy of the bank, the first half of the guard removed (`filled` dropped from `early_fill_read`)
was caught by that test, which reported loads taken two and three edges before the take with
stale rows:

```
edge 634: round 2: load of 008720 taken -3 edges after its fill line got 416bdd43b927db32, holds 775cdd43b9278464
edge 733: round 3: load of 00a730 taken -2 edges after its fill line got 775c07ef9a288464, holds 041e07ef9a28b35f
```

The bank's list of planted faults holds only the second half (taken_line_write_guard).

### Bounded wait

progress_loads failed with `LIMIT` = 10 after 20 steps. Core 1's load reaches stage 5 in the
cycle in which the S2B_FILL_LINE of its line holds the head, returns to stage 1, waits for the
install and passes the pipeline again, 11 cycles without a completion. It passes with 11, which
is now set for that run, and the negative run progress_loads_bound keeps 10. progress_stores is
unchanged and still passes with 10. The load waits for the whole install even though the fill
line memory could answer it two cycles after the take, which in the bank costs the length of an
install (11 to 19 cycles) for a load that meets the head.

### Left out

The sizes stay as before, and no run was cut. The model's install lasts three cycles and its
line two words, so the guarded write window after a take is one cycle instead of three. With
two cores a fill has at most one attached load, so the bank's choice of the next attached load
a cycle ahead, and the skip of a stale choice, are not modeled, and the model may answer an
attached load a cycle earlier than the bank. The pseudo-LRU bits, which a fill line answer does
not update, are not modeled. Flush and invalidate are not modeled. The earlier limits (whole
words, no shared entries, an atomic slot side, no whole-line allocation, no resets, two ages
per word) still hold. The specification's section on the lookup pipeline model was brought up
to date afterwards.
