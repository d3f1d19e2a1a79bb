Lookup pipeline model
~~~~~~~~~~~~~~~~~~~~~

The lookup pipeline of one bank is modeled cycle by cycle in Murphi (model/pipeline.m) and
checked with Rumur. One rule is one clk_bank cycle. Cores, the slot side and error injection act
between cycles. The model holds stages 2 to 6 of the lookup pipeline with the match vectors and
array words each lookup carries, the ports with their store queues and load slots, every table
that stage 5 changes, and the fill line memory with the head of the answer queue. It runs at the
smallest size at which requests collide.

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
install (of any taken line, into either way), a drain of a closed entry whose line is resident,
or the queued scrub. Between cycles a core may post a load or a store, and one single-bit error
may be injected into a resident word. The slot side also acts between cycles. The critical word
of a booked fill may arrive, the S2B_FILL_LINE of an answered fill may reach the head of the
answer queue, and an eviction or an SDRAM drain may be written. None of these happens while a
fill line holds the head. The port B priority order is not modeled, so every order of port B
jobs is explored.

Within one cycle the work is applied in this order:

1. Stage 1 picks a returned load that an install has released, else a port round-robin, a
   waiting load ahead of its stores. The port's forwarding scan of a load covers the stores
   queued here.
2. The answer registered in stage 6 in the cycle before reaches its port.
3. Stage 2 reads tags and the data word of the array as they stood at the start of the cycle
   and compares the line with the write buffer, miss table and eviction buffer. Stage 3 reads
   the fill line memory for a load whose line has a fill in flight.
4. Port B makes its write of the cycle, and the bypass passes it to the lookups in stages 2
   to 4.
5. Stage 5 acts on its lookup. A store merges, opens its core's reserved entry or is refused,
   and a load is answered, attaches to a fill, books a fill or returns to stage 1.
6. The drain scheduler's close is applied, so a store and a close that meet apply the store
   first.
7. The fill line at the head answers one attached load, or with none left is taken.
8. A victim word lands in its eviction buffer.
9. Port B ends its job (retire of a drained entry, tag write and miss free of an install). The
   end of an install releases every returned load.
10. The stages advance.

A booked fill is answered in two parts. When its critical word arrives, the owner's load is
answered with the open entry, then the closed entry, merged over the fill word as the tables
stand at that moment. Its S2B_FILL_LINE then reaches the head of the answer queue and holds it
while the loads attached to the fill are answered, one a cycle, with the same merge. With none
left the line is taken (``MISS_FILLED``) and the head is free again. The take writes word 0 into
the fill line memory at its own edge and word 1 in the next cycle, and no other line is taken
meanwhile. Port B installs only a taken line.

A load of a line that is taken and not yet installed is answered in stage 5 from the fill line
memory as stage 3 read it. The read counts only if the line was taken at the start of the read
cycle (``FILL_TAKEN_GUARD``) and none of its words is written at that edge
(``FILL_WRITE_GUARD``), because a block RAM read of a row written at the same edge is undefined.
A load whose read does not count returns to stage 1. Without the guards the read of a row not
yet written, or written at the read edge, carries a garbled word.

Checks
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Data
     - A load is compared with the serialized value when it is answered (in stage 5, at the
       critical word or from the fill line at the head), unless its port's scan holds an older
       store of its own to the word. A load must never use a word that stage 2 read while port
       B wrote it, a fill line word that stage 3 read before or while it was written, or an
       eviction buffer word that has not landed. An install must never read a fill line word
       before it is written, and an eviction must never write a word that has not landed.
       Every word, seen through
       the open entry, the closed entry, the array, the eviction buffer, an answered or taken
       fill and SDRAM in that order, holds the last accepted store.
   * - Order
     - Stores of a port are accepted in sequence order. A store merges only into an open entry.
       Port B drains, scrubs, evictions and SDRAM drains never write an older value over a newer
       one.
   * - Ownership
     - A line has at most one open and one closed entry, is resident in one way at most, and is
       never resident while it has a fill in flight or sits in an eviction buffer. A second fill
       of a line, and a load still attached to a fill at its install, are errors.
   * - Deadlock
     - A state with work left in which no rule is enabled is an error (Rumur's stuck deadlock
       detection). A final rule is enabled only when every request has completed and every
       table is empty.
   * - Bounded wait
     - In the progress runs, once two cycles pass without a completion the environment must act
       whenever it can (close an entry, start port B, deliver a fill, write an eviction or a
       drain). A load answer or a store acceptance must then come within ``LIMIT`` cycles,
       which is 10 in progress_stores, 11 in progress_loads and 16 in progress_victim.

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
#. The port B bypass covers stages 2 to 4 and is matched on way and word. A tag invalidation
   clears the hit of every lookup in stages 2 to 4 on that way, and a tag write gives every
   lookup in stages 2 to 4 of the installed line a hit with that way's word. A load in stage 5
   keeps the word it carries.
#. An entry drained on port B retires in the cycle of its last word write. The bypass has
   already given every load in stages 2 to 4 the written word, and a load in stage 5 in that
   cycle still finds the entry, whose retirement is applied after stage 5. This meets the
   retirement rule without a further wait.
#. An install invalidates the tag in its first cycle and places a dirty victim in the eviction
   buffer in the same cycle, writes the words of the fill line memory with the closed entry
   merged (their dirty bits set), and writes the tag last. The open entry stays newer than the
   array. Each victim word is read by the write of its fill word, so the victim's words land in
   the buffer one a cycle from the cycle after the first fill write, and the last lands after
   the install has ended (``VICTIM_IN_WRITE``). A load that finds its word of the buffer not yet
   landed returns to stage 1 and is issued again at once (``VICTIM_GUARD``). The slot side
   writes an eviction only once every word has landed (``EVICT_AFTER_LANDING``).
#. A load that misses while its core's miss table entry still waits for its install, or whose
   line's S2B_FILL_LINE holds the head of the answer queue or is taken without a stage 3 read
   that counts, returns to stage 1. It waits in the bank for the end of the next install and then
   goes ahead of every port. A load returned for a victim word not yet landed does not wait.
#. A scrub carries the word that its load corrected, as the bypass kept it, and is dropped if
   port B writes that way and word in the cycle of the load's stage 5 or later. A write in the
   cycle of stage 5 does not reach the load through the bypass, so the scrub queued in that cycle
   is dropped at once.
#. The drain scheduler closes only an entry that was open at the start of the cycle, and only
   after the line's closed entry has retired.
#. A store answer whose seq is not the port's oldest store is stale and is ignored by the port.

Runs
^^^^

``make model-pipeline`` builds each run from model/pipeline.m with its request counts set,
compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on two threads with a limit of 300 s.
Any error, deadlock or time-out fails the target. It then switches each fix off in turn, runs
that model on one thread, and fails unless the named error is found. The figures below are from
the last ``make model-pipeline``, which took 16 min 47 s with compilation. Its longest run that
passes was refuse (124 s).

.. list-table::
   :header-rows: 1
   :widths: 16 15 15 30 14 10

   * - Run
     - Port 0
     - Port 1
     - Covers
     - States
     - Time
   * - stores
     - 3 stores
     - 1 store
     - refusal and replay, close order, back-to-back stores
     - 75,433
     - 2 s
   * - loads
     - 1 store, 1 load
     - 1 store, 1 load
     - misses in adjacent cycles, attach, load behind store, scrub, bypass, eviction, answer
       from a taken line
     - 1,637,415
     - 52 s
   * - forward
     - 2 stores, 1 load
     - 1 load
     - own store forwarding, refusal with a load in flight
     - 814,531
     - 23 s
   * - replay
     - 1 store, 2 loads
     - 1 store
     - returned load while the own miss entry waits for its install, answer from a taken line
     - 381,108
     - 12 s
   * - refuse
     - 3 stores
     - 1 store, 1 load
     - refusal and replay with a miss in flight
     - 3,927,024
     - 124 s
   * - progress_stores
     - as stores
     - as stores
     - bounded wait
     - 92,757
     - 2 s
   * - progress_loads
     - as loads
     - as loads
     - bounded wait
     - 2,873,001
     - 82 s
   * - victim
     - 1 store, 2 loads
     - 1 load
     - a load of a dirty victim while its words land, eviction after landing
     - 505,330
     - 15 s
   * - progress_victim
     - as victim
     - as victim
     - bounded wait
     - 695,586
     - 18 s

The loads and progress_loads runs inject one single-bit error. The longest wait in
progress_stores is a refused store that waits for its entry to be closed and drained on port B
and is then replayed. In progress_loads it is a load that reaches stage 5 in the cycle in which
its line's S2B_FILL_LINE holds the head, returns to stage 1 and waits for the install, 11 cycles
without a completion (with ``LIMIT`` = 10 the run failed after 20 steps). The negative runs
progress_bound (progress_stores with ``LIMIT`` = 8) and progress_loads_bound (progress_loads
with ``LIMIT`` = 10) must fail. progress_victim passes with ``LIMIT`` = 16 and fails with 15,
and gives the same two results with the victim read before the invalidate
(``VICTIM_IN_WRITE`` = false), so the later landing does not lengthen the longest wait of that
run.

Counterexamples
^^^^^^^^^^^^^^^

Each fix switched off gives a counterexample. The first seven are kept as bank testbench cases,
the two fill line guards, which fail in 14 steps each, are covered by the bank test
tb_bank_taken_line_load, and the two victim landing rules by tb_bank_eviction_placement.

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
   * - fill line taken guard (``FILL_TAKEN_GUARD``)
     - a core loads again the word that its critical word answered, stage 3 reads the fill line
       a cycle before the take, and stage 5 answers with the row as it stood before the line
       was written
     - tb_bank_taken_line_load
   * - fill line write guard (``FILL_WRITE_GUARD``)
     - the second load is of the other word, and stage 3 reads that word in the cycle after the
       take, in which it is written
     - tb_bank_taken_line_load
   * - victim landing guard (``VICTIM_GUARD``)
     - core 0 stores to a line and installs it, loads its other word as the install of core 1's
       fill evicts the line, and stage 5 answers from the eviction buffer with a word that has
       not landed (19 steps)
     - tb_bank_eviction_placement
   * - eviction after landing (``EVICT_AFTER_LANDING``)
     - the slot side writes the eviction of a victim whose words have not all landed
     - tb_bank_eviction_placement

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
* The slot side is reduced to atomic events (critical word, fill line at the head, eviction
  write, SDRAM drain). Issued flags, places, the frame and the order of slot messages are left
  to the message model.
* The install lasts three cycles and a line has two words. A taken line is written in the cycle
  of the take and one more, where the bank needs three more, so the guarded window after a
  take is shorter than in the bank. The victim words land from the cycle after the first fill
  write, the last in the cycle after the install ends. In the bank they land from three cycles
  after the first fill write, the last two cycles after the install ends.
* With two cores a fill has at most one attached load, so the bank's choice of the next attached
  load a cycle ahead, and the skip of a stale choice, are not modeled. The model may answer an
  attached load a cycle earlier than the bank.
* Pseudo-LRU bits, which an answer from a taken line does not update, and flush and invalidate
  are not modeled.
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
