Lookup pipeline model
~~~~~~~~~~~~~~~~~~~~~

The lookup pipeline of one bank is modeled cycle by cycle in Murphi (model/pipeline.m) and
checked with Rumur. One rule is one clk_bank cycle. Cores, the slot side and error injection act
between cycles. The model holds stages 2 to 6 of the lookup pipeline with the match vectors and
array words each lookup carries, the ports with their store queues and load slots, and every
table that stage 5 changes. It runs at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Model
     - Bank
   * - Ports
     - 2, store queue of 2, 4-bit sequence numbers reduced to 2 bits
     - 6, SQ_DEPTH = 4
   * - Sets and ways
     - 1 set of 2 ways, 2 lines
     - 256 sets of 4 ways
   * - Words per line
     - 2 whole words
     - 4 words of 8 bytes under byte masks
   * - Write buffer
     - 2 entries, one reserved for each core
     - 8 entries, 6 reserved and 2 shared
   * - Miss table, eviction buffer
     - one entry and one line per core
     - the same
   * - Data
     - the age of each copy of a word (0 is the last store accepted, 1 is older)
     - 64 bits and 8 check bits

Every accepted store ages every copy of its word, in the array, the entries, the miss table fill
data, the eviction buffer, SDRAM, the queued scrub and the lookups in flight. A check that a copy
holds the serialized value is then a check that its age is 0.

Inputs and cycle order
^^^^^^^^^^^^^^^^^^^^^^

In each cycle the drain scheduler may close one entry, and an idle port B may start a fill
install (of any answered miss, into either way), a drain of a closed entry whose line is
resident, or the queued scrub. Between cycles a core may post a load or a store, a booked fill
may arrive (critical word and line together), an eviction or an SDRAM drain may be written, and
one single-bit error may be injected into a resident word. The port B priority order is not
modeled, so every order of port B jobs is explored.

Within one cycle the work is applied in this order:

1. Stage 1 picks a port round-robin, a waiting load ahead of its stores. The port's forwarding
   scan of a load covers the stores queued here.
2. The answer registered in stage 6 in the cycle before reaches its port.
3. Stage 2 reads tags and the data word of the array as they stood at the start of the cycle
   and compares the line with the write buffer, miss table and eviction buffer.
4. Port B makes its write of the cycle, and the bypass passes it to the lookups in stages 2
   to 5.
5. Stage 5 acts on its lookup. A store merges, opens its core's reserved entry or is refused,
   and a load is answered, attaches to a fill, books a fill or returns to stage 1.
6. The drain scheduler's close is applied, so a store and a close that meet apply the store
   first.
7. Port B ends its job (retire of a drained entry, tag write and miss free of an install).
8. The stages advance.

A miss is answered when its fill arrives, with the open entry, then the closed entry, merged over
the fill word as the tables stand at that moment. A load that attached to the fill is answered
at the same time. A load that finds a fill already answered and waiting for its install attaches
too and is answered when the install writes the tag.

Checks
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Data
     - A load that hits is compared with the serialized value in stage 5, and a load that misses
       at the fill merge, unless its port's scan holds an older store of its own to the word.
       A load must never use a word that stage 2 read while port B wrote it. Every word, seen
       through the open entry, the closed entry, the array, the eviction buffer, an answered
       fill and SDRAM in that order, holds the last accepted store.
   * - Order
     - Stores of a port are accepted in sequence order. A store merges only into an open entry.
       Port B drains, scrubs, evictions and SDRAM drains never write an older value over a newer
       one.
   * - Ownership
     - A line has at most one open and one closed entry, is resident in one way at most, and is
       never resident while it has a fill in flight or sits in an eviction buffer. A second fill
       of a line is an error.
   * - Deadlock
     - A state with work left in which no rule is enabled is an error (Rumur's stuck deadlock
       detection). A final rule is enabled only when every request has completed and every
       table is empty.
   * - Bounded wait
     - In the progress runs, once two cycles pass without a completion the environment must act
       whenever it can (close an entry, start port B, deliver a fill, write an eviction or a
       drain). A load answer or a store acceptance must then come within ``LIMIT`` = 10 cycles.

Decisions
^^^^^^^^^

These rules were fixed while writing the model, and the bank follows them.

#. After stage 5 refuses store seq s of a port, the bank drops every store of that port that
   reaches stage 5 with another seq, without an answer, until seq s arrives again. The squash of
   stages 1 to 4 alone is not enough, because the port can send its next store in the cycle in
   which it takes the refusal from stage 6, and that store was never in the pipeline when the
   squash was made. The model passes with this rule and no squash at all, so the squash only
   saves pipeline slots.
#. A match vector names the entries, miss table entries and eviction buffer lines that hold the
   lookup's line. Stage 5 reads the state and bytes of a named entry as they stand. Every change
   of those tables updates the vectors in flight, whether it comes from stage 5 (open, miss
   allocation) or from port B (retire, miss free at install, eviction buffer filled at install
   or emptied by its write).
#. The port B bypass covers stages 2 to 5 and is matched on way and word. A tag invalidation
   clears the hit of every lookup in flight on that way, and a tag write gives every lookup in
   flight of the installed line a hit with that way's word.
#. An entry drained on port B retires in the cycle of its last word write. The bypass has
   already given every load in stages 2 to 5 the written word, which meets the retirement rule
   without a further wait.
#. An install reads its victim into the eviction buffer and invalidates the tag in its first
   cycle, writes the words with the closed entry merged (their dirty bits set), and writes the
   tag last. The open entry stays newer than the array.
#. A load that needs its core's miss table entry while that entry still waits for its install
   goes back to stage 1.
#. A scrub carries the word that its load corrected, as the bypass kept it, and is dropped if
   port B writes that way and word after the load's stage 5. A port B write in the cycle of the
   load's stage 5 reaches the load through the bypass, so the scrub then carries the new word.
#. The drain scheduler closes only an entry that was open at the start of the cycle, and only
   after the line's closed entry has retired.
#. A store answer whose seq is not the port's oldest store is stale and is ignored by the port.

Runs
^^^^

``make model-pipeline`` builds each run from model/pipeline.m with its request counts set,
compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on two threads with a limit of 300 s.
Any error, deadlock or time-out fails the target. It then switches each fix off in turn, runs
that model on one thread, and fails unless the named error is found. The run record gives the
figures of the last run.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Run
     - Port 0
     - Port 1
     - Covers
   * - stores
     - 3 stores
     - 1 store
     - refusal and replay, close order, back-to-back stores
   * - loads
     - 1 store, 1 load
     - 1 store, 1 load
     - misses in adjacent cycles, attach, load behind store, scrub, bypass, eviction
   * - forward
     - 2 stores, 1 load
     - 1 load
     - own store forwarding, refusal with a load in flight
   * - replay
     - 1 store, 2 loads
     - 1 store
     - load replay while the own miss entry waits for its install
   * - refuse
     - 3 stores
     - 1 store, 1 load
     - refusal and replay with a miss in flight
   * - progress_stores, progress_loads
     - as stores, as loads
     - as stores, as loads
     - bounded wait

Counterexamples
^^^^^^^^^^^^^^^

Each fix was switched off and the model produced a counterexample. Each is kept as a bank
testbench case.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fix off
     - Counterexample
     - Case
   * - match vector update
     - two cores store to one absent line a cycle apart and open two entries
     - bank_pipe_match_stores
   * - tag bypass
     - a miss that read the tags before an install wrote them books a second fill
     - bank_pipe_install_tag
   * - data bypass
     - a load reads a word, port B drains into it and retires the entry, and the load returns
       the old word
     - bank_pipe_drain_bypass
   * - scrub drop
     - a queued scrub writes the corrected old word over the drain that followed it
     - bank_pipe_scrub_drop
   * - refused seq drop (decision 1)
     - the store that a port sends as it takes a refusal is accepted ahead of the refused store
     - bank_pipe_refuse_gap
   * - refusal squash and seq drop
     - a store behind a refused one merges into another core's open entry ahead of the replay
     - bank_pipe_refuse_pass
   * - close after retire
     - a line gets two closed entries
     - bank_pipe_close_order

The cases give the model's events at the model's cycles on ports 0 and 1 with line L and word w
at dword (L << 12) | w. Because the bank has shared entries, the refusal cases first fill them
from port 2. The testbench port and crossing timing differ from the model, so a case repeats the
collision only where its timing lines up in the bank.

Limits of the model
^^^^^^^^^^^^^^^^^^^

* Stores and loads are whole 64-bit words. Byte masks, the stage 5 byte merge, the port's byte
  merge and a load of one half of a word while the other half drains are not modeled. The
  undefined read of a word that port B writes in the same cycle is modeled as a garbled word,
  which a load must never use.
* There are no shared entries, so charging to the opening core and B2S_URGENT are not modeled.
* The slot side is reduced to atomic events (fill arrival, eviction write, SDRAM drain). Issued
  flags, places, the frame and the order of slot messages are left to the message model.
* Whole-line allocation without a fill, and the victim of such an allocation, are not modeled.
* Resets of a core, the bank or the SDRAM domain are not modeled.
* Two ages per word show an older value written over a newer one but not the order among older
  values.
* A fill answer reaches its port outside stage 6, so a fill answer and a store answer for one
  port in one cycle are both delivered. The bank must give the fill answer its own path or hold
  one of them, and the model does not check which.
* No single run combines three stores and a load on one port with an injected error. A run with
  two stores and a load on port 0, one store and a load on port 1 and one error passed 10.8
  million states in 277 s without finishing and was cut into the runs above.
* Bounded wait is checked only in the two progress runs, and only with an environment that acts
  after two cycles without a completion. Progress with a slower environment is shown only by the
  absence of stuck states.
