Protocol model checking
=======================

A site lends out up to 256 tags in order, takes their responses back in any
order at a latency that only a register bounds, and must retire every read in
tag order with the right result. The tag, reorder and retire rules of the
Site partition section of the specification were checked with two Murphi
models before the matcher and retire RTL was written. The messages model
holds the protocol as messages between the sequencer, the formatter, the
matcher and the retire stage. The pipeline model follows the site cycle by
cycle with all its tables. This document says what the models contain, what
they prove and leave out, what had to be decided to write them, and which
counterexamples they found.

Running the checks
------------------

The checks use Rumur, the Debian package ``rumur``, which the Makefile
installs when it is missing. They run outside CI.

.. code-block:: sh

   make -C model model
   make -C model model-bad

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``model``
     - Generates each verifier with ``rumur --threads 2``, compiles it with
       ``cc -O2 -mcx16``, runs it for at most 300 s and fails on any error, on
       a cover that was never reached and on a verifier that did not finish
   * - ``model-bad``
     - Runs each broken model in ``tests/cases/model_*.m`` and fails unless
       its verifier reports the error named on the case's ``expect`` line

Generated C, verifiers and logs go to ``build/model/``. Each verifier also
looks for deadlock, which Rumur reports as a state with no way out, and
reading a value that was never written is an error in Rumur. Both models use
this: the words of a tag that has retired and the fields of an empty
register are undefined, so any use of stale data stops the check.

Messages model
--------------

The messages model (``model/messages.m``) has one formatter entry per tag,
the per-tag flags, the two-entry response queue, the retire pointer with its
head age, one fail record slot, the drain counter and the latency register.
Time passes in ticks, and between two ticks any number of messages can move.
The formatter is an adversary. It answers each command at any time before its
age passes the latency in force when the command left, in any order and with
good or bad data. It can also send a response for a tag that it holds no
command for, and it can never answer a command.

The test program writes the latency register while the site is idle, starts
a run, lets it end, aborts it at any time and resets the core at any time. A
core reset returns the latency register to a value below its largest.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Why it is enough
   * - Tags
     - 3
     - Three responses can wait while the queue holds two, so a response can
       find the queue full. A fourth read reuses a tag.
   * - Sequence numbers
     - modulo 6
     - A read and the earlier read of its tag never share a number
   * - Latency register
     - 1 or 2 ticks, 1 after a core reset
     - A command outstanding at 2 ticks can outlive a drain sized from the
       reset value
   * - Lost and drain margins
     - A lost record once the head age exceeds the latency, a drain of the
       latency plus 1 tick
     - The smallest margins that pass at this level of abstraction

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) takes one rule firing per
``core_clk`` cycle. Its state is the phase bit, the command output register,
the formatter's copy of every command with its age, the response port
register, the tag transfer register, the outstanding, difference and
unchecked flags, the contents of the three SRAMs (expected data, address and
mask, reorder buffer), the two-entry queue, the expected-data read, output
and write stages, the retire pointer, the head age, the retire read register
and the fail register with its beat count. Every SRAM word also holds the
sequence number of the read that wrote it, which is reference state and not
part of the design.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - ``i``
     - issue
     - The read takes the next tag, sets its outstanding bit and writes the
       expected-data and address-and-mask SRAMs
   * - ``i + 1``
     - response
     - The command is on the command port
   * - ``p``
     - any
     - The response is on the response port
   * - ``p + 1``
     - any
     - Response port register
   * - ``p + 2``
     - any
     - Tag transfer register, tag check, the outstanding bit is cleared at the
       end of the cycle, and the response enters the queue
   * - ``r``
     - response
     - The queue head reads the expected-data SRAM
   * - ``r + 1``
     - issue
     - SRAM output, captured by the output register
   * - ``r + 2``
     - response
     - XOR of the output register with the response data
   * - ``r + 3``
     - issue
     - The difference is written into the reorder buffer and sets the
       difference flag
   * - ``n``
     - response
     - A flagged oldest tag reads the reorder buffer and the address-and-mask
       SRAM, and its tag is free
   * - ``n + 1``
     - issue
     - The byte mask is applied and a fail record is loaded if one is due

The formatter answers a command at a latency of 1 cycle up to the latency in
force when the command was issued, with at most one response in any two
cycles. It never schedules itself into a missed deadline. The sequencer may
skip any issue cycle, and ``fail_ready`` takes any value in every cycle.
Aborts, core resets, latency writes, starts and the end of a program fall
between cycles.

The model is checked at two sizes. The pipeline size has everything above.
The burst size has four tags, which are needed for four responses to reach
the tag check in consecutive cycles, and leaves out stray and missing
responses, aborts and resets, so that its state space stays small. The
Makefile derives the burst size from the same source by changing its
constants.

.. list-table::
   :header-rows: 1

   * - Size
     - Pipeline size
     - Burst size
   * - Tags
     - 3
     - 4
   * - Reads in a run
     - 4, so tag 0 is used twice
     - 4
   * - Latency register
     - 3, 4 or 5 cycles, 3 after a core reset
     - 5
   * - Formatter violations in a run
     - 2 of any kind
     - 3 responses that follow the previous one in the next cycle
   * - Data
     - 2 bits in 2 bytes, byte 1 masked on odd reads
     - the same

A latency of 5 is the smallest at which a legal response can overtake an
older one, because two reads leave at least 2 cycles apart and their
responses must also be 2 cycles apart. The reset value of 3 lies 2 below the
largest value, which is enough for a drain sized from the reset value to be
too short. One data bit per byte tells a masked difference from an unmasked
one. Expected data is a function of the sequence number, so that the two
reads of a tag expect different values.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A tag is issued only when no read holds it, the formatter never gets
       a command for a tag it still holds, a response is accepted only for
       the read that owns its tag, and the tags between the pointers each
       have exactly one read
   * - Data
     - Every SRAM word that is read belongs to the read being processed. A
       read retires clean only if its response was good, a flagged read was
       bad, and the bitmap of a record equals the masked difference of the
       read's own response
   * - Order
     - Reads retire in issue order, and the sequence number of every record
       is its read's issue index
   * - Drain
     - No response of an aborted or reset run reaches the tag check after
       the drain, and no response of the current run is drained
   * - Lost
     - A read is reported lost only when its response can no longer come,
       and never under legal traffic
   * - Queue
     - Legal traffic never fills the queue. The first three responses of a
       burst that finds the queue empty are always compared, and so is the fourth when the first reached
       the tag check in an issue cycle
   * - Pipeline
     - At most one access per SRAM per cycle, the reorder buffer is written
       only in issue cycles, and the outstanding bit is cleared 3 cycles after
       the port (limit 6)
   * - Deadlock
     - Rumur's deadlock check, and the liveness property that from every
       state the site can reach one with no read in flight and no record
       waiting

Covers make sure that each collision happens at least once: a response that
overtakes an older read, a full queue, a reused tag, the oldest tag waiting
for the matcher and for the fail path, a clean read retiring beside a retire
check, a masked difference without a record, a lost read, a dropped stray, a
drained response and a record that finishes after an abort.

What the models leave out
-------------------------

* Tags are 3 or 4 instead of 256, data is 2 bits instead of 128, and
  addresses and banks are represented by the sequence number stored with
  each word.
* Writes, activates, precharges, bank timers and the table are left out. The
  sequencer's freedom to skip an issue cycle stands for them.
* The minimum latency is 1 cycle, below the interface's 4, and the latency
  register stops at 5. The margins found hold for any larger value because
  they count cycles after the register value.
* A core reset takes no time, which is the worst case for its drain.
* The model drops a stray at the tag check, before the queue. In the RTL
  every response enters the queue first, and a stray leaves it without a
  comparison, so a stray can take the place of a later response, whose read
  then retires as unchecked.
* A response that comes after its read was reported lost, and a second
  response for a tag that has been reissued, are not generated. The site
  cannot tell either from a real response.
* The fail merger, the register port, the refusal of writes to a busy site
  and the wrap marker are not modelled. The latency register can be written
  whenever the site is idle, also during a drain, which allows more than the
  interface does.
* Throughput is not checked.

Decisions
---------

The models needed these rules, which the RTL must follow.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The outstanding bit is set at the end of the issue cycle. The
       difference and unchecked flags are cleared when the tag retires.
     - A free tag then never carries a flag into its next read
   * - Retire waits while the tag is in the queue, the expected-data read
       stage, the output register or the write stage. The port and transfer
       registers need no check, because the bit is still set there.
     - The difference flag is written only in the write stage
   * - The queue is full when it holds two responses and none is read in that
       cycle
     - A response checked in a response cycle waits through an issue cycle,
       and the next legal response reaches the check as it is read. Without
       the credit a one-entry queue overflows under legal traffic.
   * - A flagged tag reads the SRAMs only when the fail register is empty. Its
       tag is free after the read, and a clean tag may retire in the next
       cycle.
     - The record can always be loaded in the next cycle, and order is kept
   * - An unchecked or lost record carries a zero bitmap, and the reorder
       buffer word of an unchecked tag is not used
     - That word still belongs to an earlier read of the tag
   * - The head age is cleared when the retire pointer moves and counts every
       cycle in which the oldest tag is still outstanding. A lost record is
       due once it exceeds the latency register plus 2.
     - A read issued at cycle ``i`` is answered by cycle ``i + L + 3``. The
       lost record cannot meet the record of a retire check, because the
       count starts again when the pointer moves.
   * - The latency bound of a command is the register value when it was
       issued
     - An abort makes the site idle while its last command is still in the
       output register
   * - An abort flushes the tags, the matcher and the retire read register,
       but the command in the output register still goes out. A record whose
       header was already offered finishes, and one loaded but not yet
       offered is discarded.
     - Valid and ready require that an offered beat stays until it moves
   * - A drain counter loads a new length only when it is longer than the
       count left
     - See the first counterexample
   * - A response is dropped at the tag check while the drain counter is not
       0, without being counted
     - It belongs to the earlier run

The smallest margins that the pipeline model accepts are a lost record after
a head age of ``latency + 2`` cycles, a drain of ``latency + 3`` cycles after
an abort, and a drain of the largest register value plus 2 after a core
reset, which clears the output register. One cycle less fails in each case.
The specification's margin of 16 cycles therefore holds with room to spare.

Counterexamples and testbench runs
----------------------------------

Abort during a drain
~~~~~~~~~~~~~~~~~~~~

If an abort always reloads the drain counter with the current latency plus
the margin, an abort during the drain of a core reset shortens that drain.
The messages model gives this trace.

1. The latency register is written to 2, a run starts and a read of tag 0
   leaves with a bound of 2 ticks.
2. A core reset returns the register to 1 and starts a drain of 3 ticks.
3. An abort reloads the drain with 2 ticks.
4. After two ticks the drain has ended, and the response of tag 0 arrives at
   age 2, which is legal. It meets a site that has no read of that run.

The pipeline model finds the same with a second abort during the drain of a
first, after the latency register was lowered in between. The interface closes both
paths today, because ``MAX_LATENCY`` resets to its largest value and cannot
be written while the site drains. The drain counter should still never load
a shorter count, so that the rule does not rest on the reset value. Covered by
bench run: resets, extended with an abort in the middle of the core reset's
drain, responses of the earlier run at their latest legal cycle, and a check
that ``draining`` stays 1 until the longer of the two drains has ended.

Stray response before its tag is issued
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response is judged outstanding or not at the tag check, 2 cycles after the
port, and the outstanding bit is set at the end of the issue cycle. A
response whose tag has no read when it is on the port is therefore taken as
the response of the read that takes the tag, if that read is issued in the
same cycle or the next. In the RTL the read's command reaches the port through
the command stage and the port register, 2 cycles after the issue cycle, so
such a stray is sampled 1 to 3 cycles before the read's command. The pipeline
model puts the command on the port 1 cycle after the issue cycle, where the
window is 1 or 2 cycles. The pipeline model gives this trace.

1. The site is idle after its drain, and a response with tag 0 is on the
   response port in cycle ``p``.
2. A run starts, and the read of tag 0 is issued in cycle ``p + 1``.
3. In cycle ``p + 2`` the stray reaches the tag check, finds tag 0
   outstanding and clears its bit. The read is compared with the stray's
   data, and its own response will be dropped as a protocol error.

No design change can tell such a stray from a very early response, so the
interface states the window. The model keeps strays out of it and checks that
every other stray is dropped without effect. The bench's protocol run sends a
response for a tag that was never issued and a second response for one tag.
No bench run sends a stray inside the window or just outside it.

Lost record one cycle early
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a lost record after a head age of ``latency + 1``, a read issued into an
empty site at cycle ``i`` with a response at the largest latency reaches the
tag check in cycle ``i + L + 3``, the cycle in which its lost record is made.
The check clears the bit of a tag that has just been freed. Covered by bench
run: protocol, where the responses at exactly ``MAX_LATENCY`` to the oldest
read must be matched and give no lost record.

Drain too short after an abort or a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A drain of ``latency + 2`` cycles after an abort lets the response to the
command still in the output register reach the tag check after the drain. A
drain sized from the reset value of the latency register after a core reset
lets a response at the earlier, longer latency through. Covered by bench run:
resets, with the late responses placed at their latest legal cycle rather
than at random.

Queue burst
~~~~~~~~~~~

With a queue that counts itself full from its registered fill, a one-entry
queue overflows under legal traffic, and the third response of a burst is
unchecked. With the rule above, the first three responses of a burst in
consecutive cycles that finds the queue empty are compared. When the burst starts with an empty queue,
the fourth is unchecked if the first was on the response port in a cycle in
which read commands are on the command port, and is compared otherwise. Covered by bench run: protocol, extended with
bursts of four at both phases, expecting exactly one unchecked record at one
phase and none at the other.

Broken models
-------------

Each case in ``tests/cases/`` is a copy of a model with one rule broken, and
``make -C model model-bad`` requires each to fail with the error on its
``expect`` line.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken rule
     - Error
   * - ``model_messages_shortened_drain.m``
     - An abort reloads the drain counter
     - a response of an aborted run outlived the drain
   * - ``model_messages_early_free.m``
     - A clean tag retires while still outstanding
     - a tag was freed while its response could still come
   * - ``model_pipeline_early_lost.m``
     - Lost after ``latency + 1``
     - a response reached its tag as the tag was lost
   * - ``model_pipeline_early_write.m``
     - The reorder buffer is written without the output register
     - the reorder buffer was written in a response cycle
   * - ``model_pipeline_no_wait.m``
     - Retire does not wait for the matcher stages
     - a failing read retired clean
   * - ``model_pipeline_reset_drain.m``
     - The reset drain uses the register's reset value
     - a response of an aborted run outlived the drain
   * - ``model_pipeline_skip_unchecked.m``
     - Retire ignores the unchecked flag (burst size)
     - a failing read retired clean

Results
-------

The last run of ``make -C model model`` gave these figures, with 2 verifier
threads. Every broken case failed within a second.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
   * - messages
     - 414,997
     - 4,346,922
     - 11
   * - pipeline
     - 2,019,365
     - 13,310,912
     - 130
   * - pipeline, burst size
     - 177,891
     - 602,061
     - 15
