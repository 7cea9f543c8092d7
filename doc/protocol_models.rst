Protocol models
===============

The credit loop and the sequence merge set the block's ordering rules, so
they are checked with two Murphi models under ``protocol/``. ``messages.m``
follows the messages between the source dies and the receiver, and
``pipeline.m`` follows the FIFO prefetch, the merge select and the credit
return cycle by cycle. Both are checked with Rumur. You run them with
``make model``, which calls ``protocol/run_models.sh``. They are not part of
CI.

Running the models
------------------

``run_models.sh`` translates each model with ``rumur --threads 2``, compiles
the C with ``cc -O2 -mcx16``, and runs each verifier with a limit of five
minutes. It fails on any error, on a time-out, and on any result other than
"No error found". It runs ``messages.m`` twice, the second time with the
``SKIP`` command removed (``SKIP_COMMAND`` set to false), so that draining
must then rest on traffic alone. Output goes to ``build/protocol/``, one log
per run.

Every sequence number in a model is stored relative to the next number that
the setup units will issue. This removes the rotation symmetry of the wrap
and divides the state count by the wrap size. Counterexample traces therefore
show numbers that shift by one at each issue. The traces in this document are
written out in absolute numbers.

Message model
-------------

``messages.m`` advances one clock cycle per rule. In each cycle a sender can
launch one flit, the core reset can be asserted or released, the
``TIMEOUT`` count can expire, and software can write ``COMMAND.SKIP``. A
separate rule hands the next global sequence number to one source, which
holds it until it has a credit and sees ``mc_ready`` high.

The adapter is a pair of delay lines. Flits travel from the senders to
``mc_valid``, and ``mc_ready`` and ``mc_credit`` travel back to the senders.
A sender stops in the cycle in which it sees ``mc_ready`` low, and loads its
full credit count in the cycle in which it sees it high again. It can launch
a flit in that same cycle.

The receiver writes an accepted flit into the FIFO of its source. The merge
works on the heads present at the start of the cycle, in the order of
*Interface*, Sequence merge: resync, take, stale discard, skip when every
source holds a non-matching head, and the ``SKIP`` command. A running
timeout only sets ``STALL``. A pop returns its credit on ``mc_credit`` in the
next cycle. A core reset empties the FIFOs, clears the merge and the credit
register, and holds ``mc_ready`` low for the reset and ``HOLD`` cycles after.

.. list-table:: Sizes of ``messages.m``
   :header-rows: 1

   * - constant
     - value
     - stands for
   * - ``SOURCES``
     - 2
     - the four source dies
   * - ``CREDITS``, ``DEPTH``
     - 2
     - 64 credits and FIFO records per source
   * - ``SEQ_MOD``
     - 32
     - the 16-bit sequence number
   * - ``FORWARD_LATENCY``, ``RETURN_LATENCY``
     - 2 each
     - the adapter, a round trip of 4 cycles (32 in the block)
   * - ``HOLD``
     - 3
     - the 32 cycles of ``mc_ready`` low after a core reset
   * - ``RESETS``
     - 1
     - core resets after power-up

A message that arrives in a state that does not expect it stops the check
with an error. These messages are a flit for a FIFO that is full at the start
of the cycle, a credit that arrives while the sender sees ``mc_ready`` low or
before it has reloaded, a credit beyond the total, and a flit whose number is
not ahead of the last one in its FIFO.

.. list-table:: Properties of ``messages.m``
   :header-rows: 1

   * - property
     - kind
     - what fails it
   * - credits conserved
     - invariant
     - sender credits, flits on the adapter, FIFO records, ``mc_credit`` and
       credits on the adapter do not add up to the total while the sender
       runs and every return slot carries ``mc_ready`` high
   * - flit for a full FIFO
     - unexpected message
     - a FIFO overflows
   * - credit returned with ``mc_ready`` low, credit beyond the total
     - unexpected message
     - a credit reaches a sender that does not expect it
   * - record left out of order
     - assertion on every take
     - a record leaves that is not ahead of the previous one since the last
       resync
   * - stale record without a forced skip or resync
     - assertion on every discard
     - a record is discarded although no ``SKIP`` command and no resync by
       timeout has passed its number, so it was lost
   * - skip passed a record that can still arrive
     - assertion on every skip
     - a skip passes a number that is still held by a sender, on the adapter
       or in a FIFO
   * - drained
     - liveness
     - some reachable state cannot reach a state with every FIFO, sender and
       adapter empty

Pipeline model
--------------

``pipeline.m`` starts just after a core reset and has no further reset. Each
rule is one clock cycle. The bus registers one flit per cycle, the receiver
writes it into the SRAM of its source in the next cycle, and each FIFO reads
its SRAM into two head registers. The merge takes from the heads, and each
pop travels through the credit pipeline to ``mc_credit``. The environment
can send a new number, resend the last number to any source (a repeat, or a
tie between two sources), drop a number that no source will send, let
``TIMEOUT`` expire, and write ``COMMAND.SKIP``.

.. list-table:: Sizes of ``pipeline.m``
   :header-rows: 1

   * - constant
     - value
     - stands for
   * - ``SOURCES``
     - 2
     - the four source dies
   * - ``WORDS``
     - 3
     - the 64 SRAM words per FIFO
   * - ``CREDITS``, ``SIDE_CREDITS``
     - 2 for source 0, 1 for source 1
     - 64 credits per source
   * - ``SEQ_MOD``
     - 16
     - the 16-bit sequence number
   * - ``CREDIT_STAGES``
     - 3
     - stages from the pop to ``mc_credit``: the RTL's one, and the spare
       stages that the 4-cycle bound allows
   * - ``CREDIT_BOUND``
     - 4
     - the credit bound of *Interface*

.. list-table:: Pipeline cycle by cycle
   :header-rows: 1

   * - cycle
     - FIFO
     - merge
     - credit
   * - t
     - the SRAM word is written at the end of the cycle
     -
     -
   * - t + 1
     - the SRAM is read, because it held the word at the start of the cycle
     -
     -
   * - t + 2
     - the read data lands in head 0, and its compares against the
       expected number and its successor select the registered match
     -
     -
   * - t + 3
     -
     - the match selects the source, the FIFO pops and the expected number
       increments
     -
   * - t + 4
     -
     -
     - the pop register in the merge holds the pop
   * - t + 5
     -
     -
     - a spare stage holds it (none in the RTL)
   * - t + 6
     -
     -
     - ``mc_credit`` is high in the model, 3 cycles after the pop. The RTL
       shows it at t + 5, one cycle after the edge at which the FIFO pops

Each FIFO reads its SRAM when the SRAM holds a word at the start of the
cycle and fewer than two records are left in the heads and the read data
after this cycle's pop. The registered match bit of each source is selected
from six compares: head 0, head 1 and the read data, each against the
expected number and against its successor. A take selects the successor
column and an idle cycle or a stale discard the expected column. The select
follows the pop and whether the read data lands in head 0.

.. list-table:: Properties of ``pipeline.m``
   :header-rows: 1

   * - property
     - kind
     - what fails it
   * - match is current
     - invariant
     - a registered match bit differs from "head 0 holds the expected
       number" in a cycle in which the merge relies on it
   * - taken record does not carry the expected number, record left out of
       order
     - assertion on every take
     - the merge takes a wrong record, or order breaks
   * - one source taken on consecutive cycles
     - cover
     - no reachable state takes one source in two cycles in a row
   * - credit later than the bound, credit returned without a pop
     - assertion every cycle
     - a credit leaves more than 4 cycles after its pop, or without one
   * - read of a word written in the same cycle
     - assertion on every SRAM read
     - the FIFO reads the word that the receiver writes in that cycle
   * - read data lands on two full heads, flit for a full FIFO
     - assertion
     - a head register or the SRAM overflows
   * - credits conserved
     - invariant
     - sender credits, SRAM words, read data, heads, the bus register and
       the credit pipeline do not add up to the total
   * - drained
     - liveness
     - some reachable state cannot reach an empty pipeline

Results
-------

All runs used two threads on the build machine. The whole of
``run_models.sh`` took 52 s.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 133,810
     - 1,111,974
     - 9 s
     - no error
   * - ``messages_no_skip``
     - 116,306
     - 511,390
     - 5 s
     - no error
   * - ``pipeline``
     - 253,287
     - 1,576,588
     - 29 s
     - no error, cover hit

Each property was shown to fail once on a planted fault, in a copy of the
model under ``build/protocol/``. The faults are not in the models. The
pipeline faults were planted in the version with 3 credits for source 0, and
the first, second and fourth pipeline faults were repeated at 2 credits.

.. list-table::
   :header-rows: 1

   * - model
     - planted fault
     - property that failed
   * - messages
     - no credit on a stale discard
     - credits conserved
   * - messages
     - ``HOLD`` = 2
     - credits conserved
   * - messages
     - 3 credits for a FIFO of 2
     - flit for a full FIFO
   * - messages
     - ``mc_credit`` keeps a pop of the reset cycle
     - credit returned with ``mc_ready`` low
   * - messages
     - a stale record passed on instead of discarded
     - record left out of order
   * - messages
     - resync loads the head of the lowest source instead of the oldest
     - stale record without a forced skip or resync
   * - messages
     - skip on the running timeout
     - skip passed a record that can still arrive
   * - messages
     - no skip on four heads and no ``SKIP`` command
     - drained
   * - pipeline
     - match always formed against the expected number
     - match is current
   * - pipeline
     - a compare cycle after every take
     - one source taken on consecutive cycles (cover not hit)
   * - pipeline
     - a stale record passed on instead of discarded
     - record left out of order
   * - pipeline
     - 5 credit stages
     - credit later than the bound
   * - pipeline
     - SRAM read while the write of the same cycle is pending
     - read of a word written in the same cycle
   * - pipeline
     - read issued with two records already in the heads
     - read data lands on two full heads
   * - pipeline
     - no credit on a stale discard, and a repeat sent without a credit
     - credits conserved
   * - pipeline
     - no skip on four heads and no ``SKIP`` command
     - drained

Decisions
---------

The documents leave some details open. The models settle them as follows.

``mc_ready`` must stay low for at least one adapter round trip, counted from
its first low cycle. The round trip is the number of cycles from a value of
``mc_ready`` at the port to the first flit on ``mc_valid`` that a sender
launches after seeing it. The model passes with a 1-cycle reset and
``HOLD`` = 3 (4 low cycles against a round trip of 4) and fails with
``HOLD`` = 2. In the block, ``mc_ready`` is low for the core reset, which
lasts about as long as ``rst_n`` is low (at least 8 cycles), and for 32
cycles after it. A round trip of up to 32 cycles is therefore covered, with
the reset length as margin.

A sender can launch a flit in the cycle in which it first sees ``mc_ready``
high, using the credits it loads in that cycle.

A flit counts as an overflow when its FIFO is full at the start of the
cycle, even if the merge pops that FIFO in the same cycle. With correct
credits this never happens.

Every live record and the expected number must lie within 32,766 of each
other. A record further away is taken for a newer one. The models keep all
live numbers inside the scaled window, and a source may hold a number for
at most 6 issues in ``messages.m``.

A stale discard, a skip and a resync in ``pipeline.m`` have this timing:

- A stale discard takes one cycle. The compares of head 1 and the read data
  against the unchanged expected number are ready, so a take can follow in
  the next cycle.
- A skip or a resync loads the expected number from a head. The next cycle
  forms the compares against it and takes nothing, and the take follows in
  the cycle after that.
- The stale and skip decisions use compares on the registered heads in a
  cycle in which no match bit is set, which is outside the one-cycle loop.

A record written into an empty FIFO in cycle t is taken in cycle t + 3 at the
earliest.

In the model a pop leaves on ``mc_credit`` exactly 3 cycles later. The RTL
shows the credit one cycle after the edge at which the FIFO pops the record
(*Specification*, Sequence merge and credits), and the model's extra stages
stand for the spare stages that the 4-cycle bound allows. The credit pipeline
has no stall, because the merge pops at most one record per cycle and each
pop sets one bit.

Findings
--------

Order is guaranteed only between core resets. When the ordering check is
kept across the reset, ``messages.m`` fails "record left out of order" with
this trace:

1. Source 0 is handed 100 and holds it. Source 1 is handed 101 and sends it.
2. The merge is in resync with only the head 101. The timeout expires, the
   merge loads 101, and 101 leaves.
3. A core reset clears the merge. ``mc_ready`` falls and later rises.
4. Source 0 sends 100. The merge resynchronizes on it, and 100 leaves after
   101.

A ``SKIP`` command before the reset gives the same result. The merge keeps
nothing across a core reset, so this cannot be avoided without state outside
the core domain. The smallest rule change is a sentence in *Interface*,
"Order": "Order holds from each resync to the next core reset. After a core
reset, a record that a timeout resync or a ``SKIP`` passed before the reset
can leave after records with higher numbers." The models check order in this
form. The test ``tests/cases/protocol_order_across_reset.txt`` replays the
trace.

Records behind a number lost in a reset wait until every source has sent
again or software writes ``SKIP``. With no new numbers after the reset and
no ``SKIP`` command, ``messages.m`` fails "drained": source 1 sends 29,
source 0 loses 30 in the reset and then sends 31, and 31 waits while source 1
stays silent. This is the behaviour that *Interface* states (``STALL`` is
set and the merge keeps waiting), so software must answer ``STALL`` with
``SKIP`` when a stream has ended. With new traffic, the run without the
``SKIP`` command drains from every state. The test
``tests/cases/protocol_lost_number_stall.txt`` replays the case.

The planted faults give four more tests: ``protocol_mc_ready_hold.txt``
(flits in flight when ``mc_ready`` rises), ``protocol_stale_credit.txt``,
``protocol_timeout_no_skip.txt`` and ``protocol_single_source_rate.txt``.

What the models leave out
-------------------------

- Two sources stand for four. Skip on all heads is checked with two heads.
- The credit and FIFO counts are 2 or 3 instead of 64. The pipeline model
  gives source 1 a single credit. With 3 credits for source 0 it passed once
  (924,483 states, 123 s), but a second run spent more than five minutes on
  the liveness check, so it was cut to 2 credits. With 2 credits one source
  is taken on at most two cycles in a row, and a longer run of takes from
  one source is left to the testbench.
- ``messages.m`` allows one core reset after power-up, and ``pipeline.m``
  none. The reset is one cycle long, the shortest case for the hold rule.
- ``TIMEOUT`` can expire in any cycle in which its condition holds, which
  covers every setting above 0. ``TIMEOUT`` = 0 is not modelled on its own.
- Record contents other than the sequence number, the tile filter and
  everything after it, the counters other than the status bits, the AXI
  side and the memory BIST are not modelled.
- The credit pipeline in ``messages.m`` is one cycle long. Its length and
  bound are checked in ``pipeline.m``.
