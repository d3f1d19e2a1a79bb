# Message model checking

`make model-message` (mk/model.mk) builds model/message.m with Rumur v2025.02.02, compiles
each verifier with `cc -O2 -mcx16 -pthread` and runs it on one thread with a 300 s limit.
Two runs must pass and three runs, each with one rule of the protocol switched back, must
fail with their counterexample. `make model` also runs `model-pipeline`, which was not run
for this record.

```
message: 737429 states, 4401561 rules fired in 99s. (wall 99 s)
message_1way: 250212 states, 1621117 rules fired in 29s. (wall 29 s)
install_merges_open: fails as it must (older value written over a newer one)
evict_over_drain: fails as it must (older drain written over a newer eviction)
reset_cancels_fill: fails as it must (deadlock)
message model: 2 runs passed, 3 counterexamples found
```

The whole target took 3 min 11 s, with other jobs on the machine.

## Size

The first model held values 0 to 2 per word, a reference memory, two-deep store queues
with replay of stale stores and both message queues. It had explored 19.5 million states
after 600 s with 13.8 million still queued and was stopped. The cuts below brought it
under the limit. Each is listed in the specification's protocol models section.

| Model | States | Result |
|---|---|---|
| values 0..2, store queue 2, both queues | > 19.5 M | stopped at 600 s |
| no bank-to-slot queue, loads and stores atomic at the bank | > 12 M | stopped at 280 s |
| ages instead of values, no reference memory | > 8 M | stopped at 200 s |
| one outstanding operation per core, store queue 1 | > 8 M | stopped at 290 s |
| stores to word 0 only | 177 k (2 ways), 337 k (1 way) | passed, 19 s and 32 s |
| word 0 or whole-line stores, cores as a scalarset, no reset flag | 737 k (2 ways) | passed, 99 s |

The one-way run keeps stores to word 0, because with whole-line stores it passed 3.1
million states without finishing in 290 s.

## Counterexamples

**Install merging the open entry.** With one way, core 1 stores word 0 of line 1, misses
on word 1 and the drain scheduler closes its entry while the fill is in flight. Core 0
then stores the same word and opens a second entry. The install of line 1 merged both
entries, so the array held core 0's newer value, and core 0's fill of line 0 evicted it to
SDRAM. Only then could core 1's closed entry drain, and it wrote the older value over the
newer one (18 steps):

```
Assertion failed: ...:333.7-83: older value written over a newer one
Rule "bank installs fill line", y: way_t_0 fired.
Rule "write slot", c: core_t_0 fired.
Rule "bank takes done" fired.
Rule "bank issues sdram drain", c: core_t_1, p: 0 fired.
Rule "slot writes drain", c: core_t_1, p: 0 fired.
```

No load saw a wrong value, because the open entry still held the newest bytes, but SDRAM
went backwards. Fix: a fill install merges only the closed entry, and the open entry keeps
its bytes until it drains. Case: tests/cases/bank_model_install_open.txt.

**Drain issued before its line is filled and evicted.** Core 1's closed entry of line 1
was issued to SDRAM while the line was absent. Core 1 then missed on the other word, the
install merged the closed entry, and core 0's fill evicted line 1 with those bytes dirty.
The eviction was written in core 0's write slot before core 1's drain (14 steps). With
the install fix the two writes carry the same bytes, but the drain still lands on an
eviction that is newer than its issue. Fix: an eviction leaves out the bytes of the
line's closed entry whose drain is issued, so the two never write the same byte. Case:
tests/cases/bank_model_evict_drain.txt.

**Core reset cancelling a booked fill.** Core 1 books a fill of line 1, core 0 misses on
the same line and attaches, and core 1 is reset before its read slot. With the fill
cancelled no step is enabled and core 0's load never returns (3 steps, reported as a
deadlock). Fix: a core reset leaves the booked fill running and its response is dropped.
Case: tests/cases/bank_model_reset_attached.txt.

## Not checked

- The store and FENCE acceptance bounds: URGENT priority and drain-slot rotation are left
  free in the model, and only progress is checked.
- Bank and SDRAM domain resets.
- A store queue deeper than one, replay after refusal and everything in the lookup
  pipeline (the pipeline model covers these).
- The three cases were not replayed on the bank testbench. The case format cannot hold
  back a drain or an eviction, so the slot model's frame decides the order of the two
  writes, and the first two cases need three other tags in set 0 to force line 1 out of
  four ways. The slot model's older-value check then decides the outcome.
