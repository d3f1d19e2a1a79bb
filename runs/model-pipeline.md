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
