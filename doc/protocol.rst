Hit store half ownership
========================

1 Design
--------

Each of the five hit stores is split into two halves by event parity. The hit
writers fill one half with an event while the combination generator reads the
previous event from the other half. A half belongs to the writers until every
writer has closed it with its end word, then to the generator until it pulses
``release``, and then to ``buffer_control`` for the one cycle in which the
occupancy counts and ``writer_done`` flags of that half are cleared in all five
writers. Event ``e`` always uses half ``e mod 2``.

The states of one half are listed below.

.. list-table::
   :header-rows: 1

   * - state
     - ``half_full``
     - owner
     - left when
   * - filling
     - 0
     - hit writers
     - the last writer's close is recorded in ``writer_done``
   * - fitting
     - 1
     - combination generator
     - the generator pulses ``release_valid`` after the last store read
   * - clearing
     - 1
     - ``buffer_control``
     - the ``clear_valid`` cycle ends, with counts and flags of the half at zero

The signals that carry ownership are listed below. All are in the ``clk``
domain, and every one marked as a register comes straight from a flip-flop.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``hitL_ready``
     - hit writer L (register)
     - hit port
     - the next word may be accepted
   * - ``close_valid``, ``close_half``
     - hit writer
     - ``buffer_control``
     - an end word is in the writer's input register, one cycle
   * - ``writer_done_half0``, ``writer_done_half1``
     - ``buffer_control`` (registers)
     - hit writers
     - writer L has closed the half
   * - ``half_full[1:0]``
     - ``buffer_control``
     - generator
     - AND of ``writer_done`` over the five writers
   * - ``screen_half``, ``screen_superstrip0..4``, ``screen_count0..4``
     - generator, hit writers
     - hit writers, generator
     - count read of the screening stage, no bypass
   * - ``release_valid``, ``release_half``
     - generator (register)
     - ``buffer_control``
     - the event in the half is finished, one cycle
   * - ``clear_valid``, ``clear_half``
     - ``buffer_control`` (register)
     - hit writers
     - ``release_valid`` delayed by one cycle, one cycle

2 Rules
-------

The protocol is defined by the following rules. Rules 1 and 4 answer faults
that the models found (section 6).

1. A hit writer computes ``hitL_ready`` for the next cycle for the half ``n``
   of the word that the next cycle can accept, where ``p`` is its parity
   register, ``e_reg`` is set when the input register holds an end word and
   ``e_port`` is set when an end word is accepted in this cycle::

      n     = p xor e_reg xor e_port
      ready = !writer_done[L][n] and !(e_reg and e_port)

   The second term holds ready low for one cycle after two end words in a row
   (a layer with an empty event), because the close of the first has not yet
   reached ``writer_done``.
2. A hit in the input register reads its count, is written at ``slot = count``
   and increments the count in the same cycle, so a hit every cycle to one
   superstrip needs no bypass. The store write follows one cycle later from
   registers. An end word drives ``close_valid`` for that cycle, and at the
   end of the cycle ``buffer_control`` sets ``writer_done[L][p]`` and the
   writer toggles ``p``.
3. Every word from the road FIFO, ``road_end`` included, is screened for the
   half of its event only while ``half_full`` of that half is set.
4. The screening stage keeps a screened-end flag per half. The flag is set when
   the ``road_end`` word of the half's event is taken from the road FIFO and
   cleared by the clear of that half. No word is screened for a half while its
   flag is set, because ``half_full`` still shows the previous event of the
   half until the clear.
5. The screening parity toggles when a ``road_end`` word is taken from the
   FIFO, and each lookup carries its half down the screening pipeline. The
   counts are read when the map word is captured and registered one cycle
   later.
6. The generator issues every combination of the event from half ``g``. When
   the head of the screened queue is the event's end entry and no road is
   active, it sends ``issue_end`` in a cycle without ``issue_valid``.
7. The generator loads ``release_valid`` once the end marker is sent and no
   store read is in flight (the last issue was at least two cycles earlier).
   In the same cycle it toggles ``g``. It takes the next event's first road
   from the queue only after that.
8. ``buffer_control`` loads ``clear_valid`` from ``release_valid``. At the end
   of the ``clear_valid`` cycle the counts of the half in all five writers, the
   half's ``writer_done`` flags and the half's screened-end flag are cleared
   together.
9. An event with no roads, with a layer that holds only its end word, or with
   no screened road still gets its end marker and its release.

The cycles of a release are listed below for a last combination issued in
cycle ``c``. The first hit of a new event is counted into the half seven cycles
after that issue.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - ``c``
     - last ``issue_valid``, store read at the end of the cycle
   * - ``c+1``
     - ``issue_end`` at the earliest, read data captured at the end of the cycle
   * - ``c+2``
     - no read in flight, ``release_valid`` loaded
   * - ``c+3``
     - ``release_valid``, ``g`` toggled
   * - ``c+4``
     - ``clear_valid``, counts, ``writer_done`` and screened-end flag cleared at its end
   * - ``c+5``
     - ready computed from ``writer_done`` at zero
   * - ``c+6``
     - ``hitL_ready`` high, first word of the new event accepted
   * - ``c+7``
     - the word is counted

3 Models
--------

Two Murphi models check the rules, and both run under Rumur.
``model/murphi/half_messages.m`` is a message model. Each rule firing is one
step of one unit, so every message can take any time to arrive, and a message
that its receiver does not expect in its current state fails an assertion (a
close of a half that is already closed, a release of a half that is not full,
a second close or release of a half while the first is still on its way, a
clear while a close of the half is on its way). It holds the hit writers,
``buffer_control`` with release and clear, the road FIFO, screening, issue and
store reads. The roads arrive in event order, and any event can have no roads,
an empty layer or no screened road.

``model/murphi/half_pipeline.m`` is a cycle model of the pipeline that reads
the counts and writes them later. One rule firing is one ``clk`` cycle, in
which the hit port offers no word, a hit or an end word, the road port offers
no word, a road or a ``road_end`` word, and a credit is either there or not.
It holds the ready register, input register, count read-modify-write and store
write register of the writer, the ``writer_done`` flags and clear register,
the four-stage screening pipeline with its count read, the screened queue, the
odometer, issue register, store read and release register. It has the stalls
of the specification (``hitL_ready``, ``half_full``, the queue limit, the
issue spacing and the credit) and no others.

The sizes of the two models are listed below.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - message model
     - pipeline model
   * - hit writers
     - 5
     - 2
     - 1
   * - superstrips
     - 32
     - 1
     - 1
   * - count saturation (slots)
     - 8
     - 2
     - 2
   * - road map entries
     - 512
     - 2 (one disabled)
     - 1
   * - road FIFO
     - 8
     - 2
     - 1
   * - screened queue and lookups in flight
     - 4
     - 4 (lookup takes one step)
     - 4
   * - store reads in flight
     - 1
     - 1
     - 1
   * - issue spacing
     - 7 cycles
     - any
     - 3 cycles or more
   * - event numbers
     - parity
     - modulo 4
     - modulo 4

Two writers stand for five in the message model. The writers share nothing
but the AND that forms ``half_full``, so two give every order in which a half
becomes full (either writer last, one writer two events ahead of the other,
both blocked on a half of the generator). A run with three writers, without
the liveness property, explored 39,474,032 states in 120 s and found no error.
The pipeline model needs one writer, because the count table of a writer has
three users (its own read-modify-write, the screening read and the clear) and
no register is common to two writers. One superstrip gives every collision on
a counter, since requests to different superstrips never meet. A writer can be
at most two events ahead of the generator, so event numbers modulo 4 tell
apart every event that can be in the block at once. With a free credit input,
an issue spacing of 3 cycles allows every spacing of 3 or more, 7 included.

4 Checks
--------

The properties below are checked in both models unless stated. The event
numbers and the owner of each half are ghost state, and each stale store slot
is set undefined at the clear, so a read of it fails.

.. list-table::
   :header-rows: 1

   * - class
     - check
   * - ownership
     - no hit is counted into or written to a half that the generator owns
   * - ownership
     - a word of event ``e`` is screened only after every writer has closed ``e`` and no later event of that half
   * - ownership
     - a release is only of a full half, and a clear only of a half with no lookup, queue entry, active road or read left
   * - data
     - every store read returns a hit of the event being fitted, from a slot below the count
   * - data
     - the counts used by the odometer equal the counts in the table at issue (pipeline)
   * - data
     - no store write and store read of one address in one cycle (pipeline)
   * - order
     - road words are screened in event order, and roads, combinations and end markers belong to the generator's event
   * - order
     - the parity of every ``road_end`` equals the screened half
   * - deadlock
     - no state whose only move is to itself (Rumur deadlock detection)
   * - deadlock
     - from every state a state can be reached in which every event is fitted and released and nothing is in flight

Cover statements show that each model reaches the cases of interest, and an
unreached cover fails the run. They include a hit dropped at a full
superstrip, hits to one superstrip in consecutive cycles, end words in
consecutive cycles, an event with no roads, an empty layer, a road dropped for
an empty superstrip, an event with no screened road, a read of the second
slot, a clear while a writer waits for the half and the screening stage
waiting for the clear.

5 Results
---------

The results of ``make model`` are listed below. The verifiers were generated
by Rumur v2025.02.02 with four threads, compiled with ``cc -O2 -mcx16``
(GCC 12.4) and run on an AMD EPYC host. The liveness property is proved after
the search in one thread and takes most of the time. Over four runs the
pipeline model took between 132 s and 167 s.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state size
     - time
     - memory
     - result
   * - message
     - 1,576,952
     - 6,488,108
     - 177 bit
     - 21 s
     - 138 MB
     - no error
   * - pipeline
     - 361,717
     - 6,510,906
     - 208 bit
     - 132 s
     - 30 MB
     - no error

6 Counterexamples
-----------------

Four faults were found in the rules as first written, and the rules of
section 2 answer them. Each is kept as a patch in ``model/murphi/faults``.

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - rule as first written
     - answered by
   * - ``close_in_flight``
     - message
     - accept while ``writer_done[L][p]`` is 0
     - rule 1
   * - ``screening_ahead``
     - message
     - screen event ``e`` when half ``e mod 2`` is full
     - rule 4
   * - ``ready_old_parity``
     - pipeline
     - ready from ``writer_done`` of the parity register
     - rule 1, half ``n``
   * - ``end_word_pair``
     - pipeline
     - ready for half ``n`` alone
     - rule 1, second term

**Writer overtakes its own close.** Layer 0 takes a hit and the end word of
event 0, so its close of half 0 is on the way. It then takes the end word of
event 1 (an empty layer) and the end word of event 2, which goes to half 0
before ``buffer_control`` has recorded the first close. A hit in its place is
counted into half 0 next to the hits of event 0. A writer must therefore treat
a half as closed from the moment it takes the end word.

**Screening runs two events ahead.** Both writers close events 0 and 1, and
the road port sends a road and ``road_end`` of event 0, ``road_end`` of event
1 and a road of event 2. All four words are screened, and the road of event 2
reads the counts of half 0 while that half still holds event 0, because
``half_full[0]`` stays set until the clear. The screened-end flag of rule 4
stops the screening stage until the clear.

**Ready for the wrong half.** End words of events 0 and 1 are accepted in
cycles 1 and 2, and the end word of event 2 in cycle 4. The ready for cycle 4
was computed in cycle 3 from ``writer_done`` of half 1, because the parity
register toggles only when the end word of event 1 leaves the input register,
but the word goes to half 0, which event 0 still owns.

**Two end words in a row.** With ready computed for half ``n`` alone, end
words of events 0, 1 and 2 are accepted in cycles 1, 2 and 3. In cycle 2 the
end word of event 0 is in the input register and its close sets
``writer_done`` only at the end of that cycle, so the third word is accepted
into half 0. This is the cycle form of the first fault.

7 Decisions
-----------

The following points were settled while the models were written. Where a
point is marked with a patch, the model fails with the patch applied.

* ``road_end`` waits for ``half_full`` like any road word. Otherwise the
  ``road_end`` of an event with no roads is screened before the hit streams
  have closed the event, and a half that is still filling is released
  (``road_end_early``).
* The screened-end flag is cleared by ``clear_valid``, not by
  ``release_valid``. Cleared one cycle early, it lets a road of event ``e+2``
  be screened in the clear cycle against the counts of event ``e``
  (``screen_done_at_release``).
* ``close_valid`` is decoded from the input register, so ``writer_done`` is set
  at the end of the cycle in which the end word is processed.
* ``buffer_control`` registers the release, and the counts, ``writer_done``
  and the screened-end flag of the half clear at the same clock edge.
* The release waits for the store read of the last combination, two cycles
  after its issue.
* The count read of the screening stage has no bypass from the writers,
  because nothing can be counted into a full half.
* After an end marker the generator takes the next road only after the
  release. Under the 7-cycle issue spacing this loses no cycle.
* Credits are a free input of the pipeline model and any delay in the message
  model, so the model holds for every pattern of credit returns.

8 What the models leave out
---------------------------

The following parts of the block are not in the models.

* The run bit. It only keeps the screening stage from starting an event, which
  is covered by a road port that sends nothing.
* The core reset. It returns every register to the start state of the models.
  The store keeps its contents, but every count is zero, so no old slot can
  be read.
* The road pin register and the road FIFO depth of 8, the road-warrior window,
  the output FIFO and the credit count. The credit only stalls issue.
* The parity error and overflow status bits and ``DROPPED_HITS``. Overflow is
  modeled as a dropped hit.
* The contents of the hits, the map and the constants. The map of the message
  model has one enabled and one disabled road, and the pipeline model one
  enabled road.
* Five writers, 32 superstrips and eight slots, cut down as in section 3.
* The issue spacing of exactly 7 cycles, replaced by 3 or more cycles, and a
  road FIFO of one word in the pipeline model, to keep the run under five
  minutes.

9 Running the models
--------------------

``make model`` generates, compiles and runs both verifiers in
``build/model``. It fails on any error, deadlock, liveness violation or
unreached cover and on a run over 300 s. ``make model-faults`` applies each
patch in ``model/murphi/faults`` to a copy of its model and fails unless the
copy fails with the expected message. The patches are listed below.

.. list-table::
   :header-rows: 1

   * - patch
     - model
     - fault
     - expected failure
   * - ``release_before_read``
     - message
     - release before the last store read
     - read of a half the generator does not own
   * - ``writer_ignores_done``
     - pipeline
     - writer accepts words into a closed half
     - close of a half already closed by this writer
   * - ``release_waits_for_queue``
     - message
     - release held until the screened queue drains
     - deadlock
   * - ``clear_lost``
     - pipeline
     - release never reaches the clear register
     - deadlock
   * - ``odometer_wraps``
     - message
     - a road's combinations repeat without end
     - liveness violated
   * - ``close_in_flight``
     - message
     - section 6
     - close sent while the last close of the half is in flight
   * - ``screening_ahead``
     - message
     - section 6
     - half full does not belong to the screened event
   * - ``ready_old_parity``
     - pipeline
     - section 6
     - close of a half already closed by this writer
   * - ``end_word_pair``
     - pipeline
     - section 6
     - close of a half already closed by this writer
   * - ``road_end_early``
     - message
     - section 7
     - half full does not belong to the screened event
   * - ``screen_done_at_release``
     - pipeline
     - section 7
     - half full does not belong to the screened event

The runs use Rumur from the Debian package ``rumur`` and at most four threads.
They are not part of CI.
