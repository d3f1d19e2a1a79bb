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
     - 3 entries: one reserved per core, one shared, and two shared in one run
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
two lines collide and every fill of the other line evicts. Two shared entries of one owner
share that owner's shared drain place, and the urgent mark has a rule for that case, so one
run has four entries.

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
     - posts one store of word 0 of a line, or of the whole line, and looks it up at once:
       merges into the line's open entry, else opens the core's reserved entry, else the
       lowest free shared entry (charged to the core), else refuses it and sends the mark
   * - Bank replays refused store
     - looks the queued store up again, and sends no further mark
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
       drain place, a shared entry only once the bank has taken the DRAIN_DONE of the other
       shared entry in that place. A mark that names the owner's other shared entry is sent
       again.
   * - Read slot
     - reads SDRAM for a full fill place and queues FILL_CRIT and FILL_LINE
   * - Write slot
     - writes the core's eviction, if any, and waits while that core's FILL_LINE is queued
       or taken and not yet installed
   * - Slot writes drain
     - a drain opportunity of a core writes an urgent place of the core if it has one, and
       among places of equal rank a place that was passed over before, then queues
       DRAIN_DONE. A written place clears its flag only if the flag names the entry
       written.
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
   * - Any retirement
     - sends the mark of every refused store again whose mark named the retired entry,
       unless that entry is the refused core's own reserved entry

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
   * - A refused store's blocking entry that sits in its drain place is marked urgent
       there (the flag of the place names it)
     - invariant
   * - A drain place that holds a blocking entry is passed over at most once by its
       owner's drain opportunities
     - assertion at each drain opportunity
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
9. The blocking entry of a refused store is the refused core's reserved entry, or, while
   that entry is open on a line with a closed entry, that closed entry. When the closed
   entry is shared and the owner's other shared entry is closed and issued, it is that
   other entry. The mark names the blocking entry as the bank computes it when the mark
   is sent, and the slot side keeps one flag per place with the entry it names. The mark
   is sent again when the named entry retires (unless it is the refused core's own
   reserved entry, whose retirement lets the store in) and when a DRAIN of another
   shared entry of the named entry's owner is issued. Without either resend a blocking
   entry reaches its place unmarked.

The model's writer also decided the following.

- A mark takes effect at the slot side in the step in which the bank sends it. The order
  of B2S_URGENT and DRAIN in the message register is not modelled, and the mark is
  computed in the refusing step rather than when the register sends it.
- A store is looked up in the step that posts it, as a load is, so the model has no
  queued store that has not been refused. A queued store that has not reached the bank
  changes no bank state and is equivalent to a store posted later.
- A mark on two places of one owner can disagree with the places' entries for a while.
  When two refused stores block on the two shared entries of one owner and neither is in
  the place, the later mark overwrites the flag. The invariant is therefore stated for a
  blocking entry that sits in its place, which is what the slot side acts on.
- Rotation among places of equal rank is modelled as a place passed over going first,
  with the first choice left open, which covers a rotation pointer at any start. With two
  places per core rotation alone keeps a place from being passed over twice, so the model
  shows that the marks land on the blocking entries and that urgent places go first, not
  that urgency shortens the wait.
- With two shared entries a shared entry is issued only once the bank has taken the
  DRAIN_DONE of the other one, which is the bank's record of the place. With one shared
  entry this was an assertion.

Limits
""""""

The message model leaves out the following, and each item names where it is covered.

- The rotation of the drain slot over the cores and the frame. A core's drain
  opportunity comes in any order with the other steps, so no time bound is checked. The
  store and FENCE acceptance bounds are derived in the specification, not model-checked.
- The eight drain places of a core (four banks, reserved and shared). The model has one
  bank, so two places per core, and the bound of eight opportunities is not checked.
- Urgent marks in the two-way run, which keeps every drain order for the data checks
  and would run past five minutes with the marks, and loads in the run with two shared
  entries. The case of a mark that names an issued shared entry whose DRAIN_DONE was
  taken while an install of its line is pending, so that the other shared entry may
  already hold the place, is therefore not reached by any run.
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
``build/model/``, with a time limit of 300 s. The runs that must pass use two verifier
threads, the negative runs one, so that a negative run always reports the same error.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
   * - message
     - ``NWAY=2``, whole-line stores, no urgent marks
     - 550,900
     - 4,435,335
     - 47 s
   * - message_1way
     - ``NWAY=1``, word 0 stores, no urgent marks
     - 195,100
     - 1,487,238
     - 12 s
   * - message_urgent
     - ``NWAY=1``, word 0 stores, urgent marks
     - 2,779,179
     - 22,057,518
     - 196 s
   * - message_urgent_shared
     - ``NSHARED=2``, ``NWAY=1``, word 0 stores, urgent marks, no loads
     - 112,109
     - 552,955
     - 6 s

The urgent marks let the slot side write a core's drains only in their order, so the first
two runs leave them out and keep every order for the data and ordering checks. A store is
now looked up in the step that posts it, which cut the first two runs from 1,435,872 and
348,263 states. The message_urgent run with two threads takes about two thirds of the time
limit, and with one thread it took 345 s. The message run with urgent marks passed 4.4
million states in 600 s without finishing and is not run.

Seven negative runs switch one of the rules above back and must fail with their
counterexample. The first four run without urgent marks. The request sequences of the first
three are kept as bank testbench cases in ``tests/cases/``, and the last three are bank
tests of their own.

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
     - 17
     - bank_model_install_open
   * - evict_over_drain
     - ``EVICT_SKIPS_ISSUED_DRAIN=false`` (rule 2)
     - older drain written over a newer eviction
     - 15
     - bank_model_evict_drain
   * - reset_cancels_fill
     - ``CANCEL_FILL_ON_RESET=true`` (rule 5)
     - deadlock, no step enabled while the attached load waits
     - 3
     - bank_model_reset_attached
   * - done_before_install
     - ``DONE_RETIRES_BEFORE_INSTALL=true`` (rule 7)
     - load returns the serialized value
     - 10
     - none
   * - urgent_names_reserved
     - ``URGENT_NAMES_BLOCKER=false`` (rule 9)
     - blocking entry in its place is marked urgent
     - 7
     - tb_bank_store_behind_refused_entry
   * - urgent_kept_at_retire
     - ``URGENT_RESENT_AT_RETIRE=false`` (rule 9)
     - blocking entry in its place is marked urgent
     - 11
     - tb_bank_store_behind_refused_entry
   * - urgent_kept_at_drain
     - ``URGENT_RESENT_AT_DRAIN=false`` (rule 9), two shared entries
     - blocking entry in its place is marked urgent
     - 12
     - tb_bank_urgent_shared_place

In done_before_install a closed entry of core 1 for absent line 1 is issued to SDRAM, and
core 0 misses on the other word of the line. Its read slot reads SDRAM before the drain is
written, and the bank takes FILL_LINE and then DRAIN_DONE. With the entry retired, core 1's
load of its own word is answered from the taken line with the value from before its store.

In urgent_names_reserved core 1's reserved entry of line 1 is closed, core 0's reserved
entry opens on line 1 behind it, core 1's shared entry of line 0 closes, and core 0's store
to line 0 is refused. Its mark names core 0's own entry, and core 1's closed entry enters
core 1's reserved place unmarked. urgent_kept_at_retire goes on from the same refusal with
the right mark. Core 1's entry drains and retires, core 0's reserved entry closes and enters
core 0's place, and with no mark sent again it is unmarked. In urgent_kept_at_drain core 1
holds both shared entries, closed on lines 0 and 1, and core 0's reserved entry is open on
line 0 behind the first. Core 0 is refused while neither shared entry is in core 1's shared
place, so the mark names the first, and the second is issued into the place first.

tb_bank_store_behind_refused_entry makes the first two cases with core 1's closed entry in
its shared place instead of its reserved place, and checks that the mark names core 1's
entry and is then sent again for core 0's reserved entry. The planted faults
urgent_names_blocking_entry and urgent_resent_at_retire of the bank testbench are caught
by it, and urgent_resent_at_drain by tb_bank_urgent_shared_place.
