Protocol models
~~~~~~~~~~~~~~~

The protocol between the core ports, a cache bank and the slot side is model-checked in
Murphi with Rumur before the bank RTL is written. The message model (``model/message.m``)
treats every lookup, port B operation, slot and message as one atomic step, and checks
data, order, ownership and progress over every interleaving. The lookup pipeline is
checked cycle by cycle in a model of its own (``model/pipeline.m``, target
``model-pipeline``). ``make model`` runs both, outside CI.

Message model
^^^^^^^^^^^^^

Size
""""

The model is the smallest system in which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Image
   * - Cores
     - 2
     - 6
   * - Banks, sets
     - 1, 1
     - 4, 256
   * - Ways
     - 2, and 1 in a second run
     - 4
   * - Lines
     - 2
     - 2\ :sup:`21`
   * - Words per line
     - 2 (a word is the unit of store, drain and eviction masks)
     - 4 dwords, byte masks
   * - Write buffer
     - 3 entries: one reserved per core, one shared
     - 8 entries: one reserved per core, two shared
   * - Miss table, eviction buffer
     - one entry per core
     - one entry per core per bank
   * - Slot side places per core
     - fill, evict, reserved drain, shared drain
     - the same

A write buffer of two entries would be the reserved entries alone. No core could then
merge into an entry that another core opened while its own entry is busy, and no store
could take an entry that is not its own, so three entries are the smallest buffer that
keeps a reserved entry per core and still shows sharing. With two lines in two ways a
fill never replaces a line, so the model is run a second time with one way, where the
two lines collide and every fill of the other line evicts.

Data
""""

Every copy of a word (SDRAM, array, eviction buffer, write buffer entry, fill data in
flight, taken fill line) holds an age instead of a value. A store takes age 0 when the
bank accepts it, and every other copy of that word ages at the same moment. Ages saturate
at 1. A load must return age 0 at its serialization point, which is the lookup for a hit
(in the write buffer, the array, an eviction buffer or a taken fill line) and the fill
merge for a miss. An SDRAM write must never lower the age of a word. The serialized reference memory is therefore
implicit, and the state does not hold values that differ only by a renaming.

Steps
"""""

.. list-table::
   :header-rows: 1

   * - Step
     - Effect
   * - Core stores
     - queues one store of word 0 of a line, or of the whole line
   * - Bank looks up store
     - merges into the line's open entry, else opens the core's reserved entry, else the
       free shared entry (charged to the core), else refuses and the store stays queued
   * - Bank looks up load
     - open entry, closed entry, array, eviction buffer, taken fill line, else attaches to
       a fill of the line in flight, else books a fill into the core's fill place. A miss
       of a core whose miss entry is still in use is not looked up until the entry is free.
   * - Drain scheduler closes entry
     - only when the line has no closed entry
   * - Port B drains resident line
     - writes a closed entry into the array, marks the words dirty and retires it
   * - Port B allocates whole line
     - a whole closed entry of an absent line takes an invalid or clean way and retires
   * - Bank issues SDRAM drain
     - a closed entry of an absent line with no fill in flight (a taken line counts until
       its install) and not in an eviction buffer goes into its owner's reserved or shared
       drain place
   * - Read slot
     - reads SDRAM for a full fill place and queues FILL_CRIT and FILL_LINE
   * - Write slot
     - writes the core's eviction, if any, and waits while that core's FILL_LINE is queued
       or taken and not yet installed
   * - Slot writes drain
     - writes a drain place in a drain slot or a write slot of its core, then queues
       DRAIN_DONE
   * - Bank takes FILL_CRIT
     - answers the owner's load (open entry, closed entry, critical word)
   * - Bank takes FILL_LINE
     - answers attached loads (open entry, closed entry, line word) and keeps the line in
       the miss entry as the fill line memory (``MISS_FILLED``)
   * - Port B installs fill line
     - takes an invalid way, or any way when none is invalid, moves a dirty victim to the
       core's eviction buffer and evict place, installs the line with the closed entry
       merged, retires that entry if its DRAIN_DONE came first, and frees the miss entry
   * - Bank takes EVICT_DONE, DRAIN_DONE
     - frees the eviction buffer, retires the entry, or marks it for retirement at the
       install when its line is taken and not yet installed

A message that the bank's state does not expect (a FILL_CRIT without a booked fill, a
FILL_LINE without an answered fill, a DRAIN_DONE for an entry that is not closed and
issued, a second DRAIN_DONE for an entry that waits for an install, an issue into a full
place) is an assertion
failure.

Checks
""""""

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - Every load returns the serialized value
     - assertion at each response
   * - No SDRAM write of an older value over a newer one
     - assertion at each eviction and drain write
   * - No eviction overtaken by an older drain, no eviction over a newer drain
     - assertion on the bytes that the other places of the line wrote since issue
   * - At most one open and one closed entry per line, one holder of the shared entry
     - invariant
   * - A line is never both resident and in flight, and resides in one way
     - invariant
   * - An issued drain sits in its place, or its DRAIN_DONE is queued or waits for the
       install of its line
     - invariant
   * - Every load returns and every store is accepted
     - liveness (from every reachable state such a state can be reached), and no state
       without an enabled step

Rules the model decided
"""""""""""""""""""""""

These rules are part of the bank and slot side specification.

1. A fill install merges only the bytes of the line's closed entry. The open entry keeps
   its bytes until it drains, so the array is never newer than the closed entry. Loads
   answered from a fill take the open entry first, then the closed entry, then the fill
   word.
2. An eviction writes the dirty words of its victim except the bytes of the line's closed
   entry whose SDRAM drain has been issued. An issued drain and an eviction of one line
   therefore never write the same byte, and the eviction mask is a byte mask.
3. A whole closed entry of an absent line is allocated only in place of an invalid or
   clean way. Otherwise it is written to SDRAM under its mask like a partial entry. The
   eviction buffer of a core serves only that core's fills.
4. The owner's load is answered from FILL_CRIT, merged with the open and closed entries.
   Loads attached to the fill are answered when FILL_LINE is taken, with the same merge
   and only for the line of that fill. The taken line stays in the miss entry until port
   B installs it, and a lookup of the line meanwhile is answered from it. A miss of a core
   whose miss entry still waits for its install, and that nothing else answers, is
   replayed.
5. A core reset does not cancel its booked fill. The fill completes, answers every
   attached load and the port drops the reset core's response.
6. The bank must take and install a FILL_LINE and place its eviction before the same
   core's next write slot, which follows the read slot by at least six slots (720 ns). The
   model's write slot waits for that install. The eviction buffer is then free at that
   core's next install, and an install that finds it full is an error.
7. The slot-to-bank queue is in order. Fill data read before a drain was written reaches
   the bank before that drain's DRAIN_DONE, so the closed entry is still there to merge.
   A DRAIN_DONE taken while the install of its line is pending retires the entry only at
   the end of that install, because the taken line was read from SDRAM before the drain
   was written and only the merge with the entry makes it current.
8. An SDRAM drain waits while its line has a fill in flight or sits in an eviction
   buffer, and a line's open entry closes only after its closed entry has retired.

Limits
""""""

The message model leaves out the following, and each item names where it is covered.

- The URGENT priority and the rotation of the drain slot. A drain is written in any
  drain slot or write slot of its core in any order, which covers every priority but
  checks no bound. The store and FENCE acceptance bounds are derived in the
  specification, not model-checked.
- The crossing delay from bank to slot side. A message takes effect in its place when the
  bank sends it. The write slot waits for the preceding install and its eviction (rule 6).
- The order of answers at the fill line. The attached loads of a fill are answered in one
  step when FILL_LINE is taken, and a miss on a line whose FILL_LINE waits at the head of
  the queue attaches to it, where the bank returns the load to stage 1. The pipeline model
  has the bank's order.
- A store queue deeper than one, stores in flight, refusal squash and replay order, the
  lookup pipeline, the port B bypasses, ECC and scrub. These are in the pipeline model.
- More than one outstanding operation per core. A core has a store or a load
  outstanding, never both, so a load never passes a queued store of its own core here.
- Stores to word 1 alone. A store writes word 0 or the whole line, and in the one-way run
  only word 0.
- Bank and SDRAM domain resets and the resend of unissued work after an SDRAM reset.
- Replacement policy. The two-way run never replaces, the one-way run always does, and
  pseudo-LRU order and release 2.0 way locks are not modelled.
- Ages saturate at 1, so a value two stores old is not told from one store old.

Runs
""""

Each run is built by ``make model-message`` with the constants shown, under
``build/model/``, with one verifier thread and a time limit of 300 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
   * - message
     - ``NWAY=2``, whole-line stores
     - 1,435,872
     - 9,320,477
     - 182 s
   * - message_1way
     - ``NWAY=1``, word 0 stores
     - 348,263
     - 2,328,266
     - 34 s

Four negative runs switch one of the rules above back on the one-way model and must fail
with their counterexample. The request sequences of the first three are kept as bank
testbench cases in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 26 8 24

   * - Run
     - Switch
     - Error
     - Steps
     - Case
   * - install_merges_open
     - ``INSTALL_MERGES_OPEN=true`` (rule 1)
     - older value written over a newer one
     - 19
     - bank_model_install_open
   * - evict_over_drain
     - ``EVICT_SKIPS_ISSUED_DRAIN=false`` (rule 2)
     - older drain written over a newer eviction
     - 16
     - bank_model_evict_drain
   * - reset_cancels_fill
     - ``CANCEL_FILL_ON_RESET=true`` (rule 5)
     - deadlock, no step enabled while the attached load waits
     - 3
     - bank_model_reset_attached
   * - done_before_install
     - ``DONE_RETIRES_BEFORE_INSTALL=true`` (rule 7)
     - load returns the serialized value
     - 11
     - none

In done_before_install a closed entry of core 1 for absent line 1 is issued to SDRAM, and
core 0 misses on the other word of the line. Its read slot reads SDRAM before the drain is
written, and the bank takes FILL_LINE and then DRAIN_DONE. With the entry retired, core 1's
load of its own word is answered from the taken line with the value from before its store.
