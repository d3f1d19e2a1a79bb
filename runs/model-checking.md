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

## Fill line taken before its install

The bank now takes S2B_FILL_LINE into its fill line memory and installs the line later on port
B. Attached loads are answered from the line as it is taken, a load of a line taken and not yet
installed is answered from the fill line memory, and an S2B_DRAIN_DONE that arrives while an
install of its line is pending retires the entry only at the end of that install. The model took
the line, installed it and answered the attached loads in one step, so none of this could
happen in it. The step "bank takes fill line" now answers the attached loads and keeps the line
in the miss entry (`MISS_FILLED`), and a separate step "port B installs fill line" places the
victim, installs the line with the closed entry merged and frees the miss entry. A lookup of a
taken line is answered from it, and a write slot of a core waits for that core's install, as
the frame guarantees. The switch `DONE_RETIRES_BEFORE_INSTALL` brings back retirement at
S2B_DRAIN_DONE and must fail.

```
message: 1435872 states, 9320477 rules fired in 182s. (wall 182 s)
message_1way: 348263 states, 2328266 rules fired in 34s. (wall 34 s)
install_merges_open: fails as it must (older value written over a newer one)
evict_over_drain: fails as it must (older drain written over a newer eviction)
reset_cancels_fill: fails as it must (deadlock)
done_before_install: fails as it must (load returns the serialized value)
message model: 2 runs passed, 4 counterexamples found
```

| Run | States before | States after | Time before | Time after |
|---|---|---|---|---|
| message | 737,429 | 1,435,872 | 99 s | 182 s |
| message_1way | 250,212 | 348,263 | 29 s | 34 s |

Both runs still use one thread and stay under the 300 s limit, the two-way run with 118 s to
spare. `make model` ran the pipeline model as well and took 17 min 27 s in all. The earlier
counterexamples are still found, in 19 steps (install merging the open entry) and 16 steps
(eviction over a drain) instead of 18 and 14, because the take and the install are now two
steps, and in 3 steps for the core reset as before.

**Drain done before the install.** Core 1's closed entry of absent line 1 is issued to SDRAM.
Core 0 misses on the other word of line 1, and its read slot reads SDRAM before the drain is
written. The bank takes S2B_FILL_LINE and then S2B_DRAIN_DONE, and with the old rule retires the
entry. Core 1's load of its own word is then answered from the fill line with the value from
before its store (11 steps):

```
Assertion failed: build/model/done_before_install.m:276.3-50: load returns the serialized value
  (three steps: core 1 stores word 0 of line 1, the store opens its entry, the entry closes)
Rule "bank issues sdram drain", c: core_t_1, p: 0 fired.
Rule "bank looks up load", c: core_t_0, x: line_t_1, w: 1 fired.
Rule "read slot", c: core_t_0 fired.
Rule "bank takes fill crit" fired.
Rule "slot writes drain", c: core_t_1, p: 0 fired.
Rule "bank takes fill line" fired.
Rule "bank takes done" fired.
Rule "bank looks up load", c: core_t_1, x: line_t_1, w: 0 fired.
```

After the install the same entry would be missing from the array, so a later hit would return
the old value as well. The bank already has the rule.

The bank crossing now registers the answer at the head of its queue, and the slot side sees the
queue's room a cycle later and without the answer written in that cycle. Neither changes the
order of the answers or lets the queue overflow, so the model, whose queue of two answers has
an overflow assertion, was not changed for them.

### Not checked

- The attached loads of a fill are answered in one step at the take, and a miss on a line whose
  S2B_FILL_LINE holds the head attaches here, where the bank returns it to stage 1. The pipeline
  model has the bank's order.
- The done_before_install counterexample is not a bank testbench case, and the bank's list of
  planted faults has no fault for this rule. Planted by hand into a copy of the bank (the entry
  retired at S2B_DRAIN_DONE whatever the install), the fault was caught by tb_bank_random:2 and
  tb_bank_random_frame:1 and passed tb_bank_random:1 and tb_bank_random:3.
- The specification's section on the message model was brought up to date afterwards.

## Urgent marks

The model now has the urgent mark of the specification (Organization for 75 MHz): the mark
names the blocking entry, is sent again when that entry retires and when a DRAIN of the
owner's other shared entry is issued, and the slot side serves urgent places first. A store is
looked up in the step that posts it. `make model-message`, 2 threads for the passing runs and 1
for the negative ones, 5 min 50 s in all:

| Run | States | Rules fired | Wall |
|---|---|---|---|
| message (2 ways, no marks) | 550,900 | 4,435,335 | 47 s |
| message_1way (no marks) | 195,100 | 1,487,238 | 12 s |
| message_urgent (1 way, marks) | 2,779,179 | 22,057,518 | 197 s |
| message_urgent_shared (two shared entries, no loads) | 112,109 | 552,955 | 6 s |

The three new negative runs (a mark naming the reserved entry, a mark not sent again at
retirement, a mark not sent again at a shared DRAIN) give their counterexamples in 7 to 12
steps, and the four earlier ones still do. The two-way run carries no marks, because with them
it passed 4.4 million states in 600 s without finishing. The shared-place run has no loads,
and the model has two places per core instead of eight and no frame, so it shows that the
marks land on the right entry and that urgent places go first, not the time bound.
