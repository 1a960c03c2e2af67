Context switch protocol models
==============================

The context switch of ``ctx_sched`` and the lanes (the plan, section Context switch) is checked by two Murphi models.
The message model treats the scheduler, the lanes, the bank port and the fetch path as separate agents that exchange
messages with arbitrary delay. The pipeline model steps the scheduler and the lanes cycle by cycle with every table,
stall and bypass that the plan states and no others. Both are run by ``make model`` (the fragment
``model/protocol/model.mk``), which translates each model with rumur using four threads, compiles the C with
``gcc -O2 -mcx16`` and runs it with a limit of five minutes. Output goes to ``build/model``. The target is not part of
CI.

Properties
----------

Both models check the same four properties.

===============  ==================================================================================================
property         how it is checked
===============  ==================================================================================================
ownership        every context is held in exactly one place: the banks, a save write on its way to them, the save
                 register, the save bus, the forward select of a bank read, the fetch register, an active slot, or a
                 shadow that is ready or out. A loading shadow is a reservation and holds nothing.
data             every copy carries a version counted back from the latest state, so the latest copy is at 0. When a
                 lane decodes a run, every other copy falls one version behind. A run decoded from a copy that is not
                 at 0 is an error.
order            the first packet of a run carries a tag, the number of earlier runs of its context not yet decoded.
                 Tags move down as runs are decoded, and a run decoded with a tag other than 0 is an error.
no deadlock      pipeline: with work queued, no STALL (12) consecutive cycles pass without an input, a decode or a
                 binding. Message: rumur's deadlock detection (stuttering) and the liveness property that from every
                 state a state with no queued run can be reached.
===============  ==================================================================================================

Keeping versions and tags relative removes the absolute run count from the state, which keeps the state space small.
The parser holds a context to three runs in flight (two in the pipeline model), fewer than the four version values,
so a tag never wraps. Any message or pipeline event that finds the wrong state at its receiver is an assertion with
its own text (for example, fetch data for a shadow that is not loading, a grant to a shadow that is not out, a save
write of a context that the bank holds).

Message model
-------------

``model/protocol/message.m`` has four contexts and two lanes in its free run. The header queue, the assignment queue,
each lane queue, the bank port and the fetch path hold two entries each. A run is one token, and the bank and history
store are one port that serves reads and writes in order. The lane choice may take any lane with an empty shadow, so
the lanes are interchangeable and are declared as a scalarset. Rumur then explores one state of each set that differs
only in lane numbering.

==================  ===============================  ========================================================
message             from, to                         receiver expects
==================  ===============================  ========================================================
fetch request       lookup, bank port                the bank holds the context
fetch data          bank, save register or lane,     the reserved shadow is loading that context
                    reserved shadow
run (with swap)     lookup through the assignment    at the swap, the shadow is ready with the run's context
                    queue, lane queue
save grant          grant register, lane             the shadow is out
save bus transfer   lane, save register              the save register is empty
save write          save register, bank port         the bank does not hold the context
fetch grant         lookup, lane                     the lane holds the context in an idle active slot or in
                                                     an out shadow
==================  ===============================  ========================================================

The lookup reads the lanes' slots directly, as the binding table does, and acts in one step: it binds, reserves and
sends the request, or leaves the header in place. Its rows are those of the plan, the idle active slot row included
(function ``idle``). Because the agents are not in step, a context that a save grant has already sent towards the save
register makes the header wait until the save register holds it, where the hardware forwards it in the same cycle. A
fetch grant to an idle active slot that has swapped out in the meantime takes the context from the out shadow, which is
the message-level form of the swap and the take in one cycle.

The parser either starts a run of any context other than the last one (free run), or follows a fixed rotation of all
contexts (``SCENARIO`` 1). With two contexts every run alternates, so the alternation needs no scenario of its own.

Pipeline model
--------------

``model/protocol/pipeline.m`` advances the whole block by one clock per rule. Its state is the header queue, the
header register with its waiting and read-next-cycle marks, the registered forward select of cycle 1, the fetch
register, the save register, the grant register (valid, lane and slot) with the pointer of the last save grant, the
round-robin pointer of the lane choice, the packet queue, the assignment queue, and per lane the active and shadow
slots, the lane queue and the last queued context. Each cycle the parser adds zero, one or two packets, each
continuing the open run or starting a run of another context. Every value is computed from the state at the start of
the cycle, so there is no bypass that the plan does not give. Fields of empty entries and idle registers are
undefined, so they do not multiply the states.

The model follows the plan's rules as listed here.

- The lookup rows are taken in the plan's order, and a binding needs a free assignment queue entry at the start of
  the cycle. The idle active slot row is the function ``idle``.
- A fresh header, or one marked to read next cycle, issues the speculative read, and a waiting header issues none.
- The save register writes in a cycle without a read, takes the save bus when it is empty, written or forwarded in
  that cycle, and is cleared by a forward.
- The grant register points at a lookup hit (an out shadow or an idle active slot) in the next cycle. Otherwise it
  points at the next out shadow after the last save grant, or at nothing.
- A swap takes one cycle without a decode. A swap in the cycle in which the save bus takes the idle active slot
  leaves the shadow empty.
- The packet queue releases up to two packets a cycle in order, only after the run's lane is known, into lane queues
  with room at the start of the cycle.

Scenarios restrict the parser to a fixed rotation of all contexts with runs of a fixed length and start from a chosen
state.

============  ==========================================================================================================
scenario      start and input
============  ==========================================================================================================
rotation      five contexts, four lanes, runs of four packets. Lanes 0 to 3 hold contexts 0 to 3 idle, the rotation
              goes on with context 4, at any input rate up to two packets a cycle.
alternation   two contexts, four lanes, runs of four packets. Context 0 is active in lane 0 and context 1 is out in
              lane 0's shadow.
backlog       one-packet runs, each of a context other than the run before it in rotation order, starting with the
              header queue full. Three contexts on two lanes and five on four.
============  ==========================================================================================================

Sizes
-----

Requests collide at small sizes, but not all of them at the same size. Two lanes with three contexts never have two
out shadows at once (two contexts are active), so two saves never compete for the save bus. Four contexts give two
active slots and two out shadows. A header that waits for an empty shadow while the save register is full needs five
contexts (two active, two out, one in the save register), and only there does the waiting rule matter for progress.
The free pipeline runs therefore use four contexts with runs of up to two packets, and five contexts with one-packet
runs. Queues of two entries are the smallest at which a queue holds two runs. The design's queues of eight entries only
lengthen the same sequences.

The five-context rotation in the message model is cut to queues of one entry (header, assignment and lane queue),
with the bank port and the fetch path at two. With lane queues of two it explored 8.6 million states in 172 s, and the
liveness check did not end within the five minutes. The cut rotation leaves out a lane queue that holds a run of the
active context and the next, swapping run at once, and a header that queues behind another. The free message run and
the pipeline rotation keep both.

What is left out:

- decode itself, pads, sequence numbers, the reorder buffer and egress back-pressure. A lane decodes one packet a
  cycle whenever its queue head has its context.
- the contents of state and history (a version stands for them), the bank mapping by ctx[1:0] and the split between
  state banks and history macros. Banks and history form one port.
- context initialisation after reset, which ends before the first header.
- the five-cycle limit from header to lane, which is a timing property and is not checked.
- in the message model, every cycle timing and the round-robin lane choice. In the pipeline model, queue depths above
  two, more than two lanes with free input, and more than five contexts.

Results
-------

Run by ``make model`` with four threads on a shared machine, so the times vary with its load.

====================  ======================================================  ===========  =======
run                   size                                                    states       seconds
====================  ======================================================  ===========  =======
message               4 contexts, 2 lanes, every queue 2                      2,778,505    73
message_rotation      5 contexts, 4 lanes, header, assignment, lane queue 1   1,684,946    66
message_alternation   2 contexts, 4 lanes, every queue 2                      2,273        0
pipeline_4ctx         4 contexts, 2 lanes, runs of 1 or 2 packets             1,795,501    104
pipeline_5ctx         5 contexts, 2 lanes, runs of 1 packet                   2,826,828    203
rotation              5 contexts, 4 lanes, lane queue 4, packet queue 8       18,780       2
alternation           2 contexts, 4 lanes, lane queue 4, packet queue 8       1,331        0
backlog_2lane         3 contexts, 2 lanes                                     886          0
backlog_4lane         5 contexts, 4 lanes, header queue 4, packet queue 8     7,043        1
====================  ======================================================  ===========  =======

No run finds an error. Each free run also covers the collisions it is sized for, and a cover that is not reached
fails the run: a forward from the save bus, from the save register and from an idle active slot, a swap and a take
in one cycle, a read in the cycle after a wait, two out shadows at once, and (message) a fetch request queued behind
a save write of the same context. The message runs with fewer than four contexts do not require two out shadows.

Every check is shown to fail on a broken rule. ``make model`` runs the mutants below after the models, and each must
report its error.

==============================  ======================================================  ======================================
mutant                          rule broken                                             reported
==============================  ======================================================  ======================================
mutant_affinity                 a run is bound to the lane that holds its context in    packet decoded without its context
                                the active slot (rotation scenario)
mutant_no_cancel                a forward from the save register does not cancel the    single owner
                                save
mutant_bus_forward_no_cancel    as above for the row "on the save bus now, accepted by  single owner
                                the save register" only
mutant_forward_after_write      a context in the save register is forwarded in the      forward from a save register without
                                cycle in which it is written                            the context
mutant_swap_and_take            a swap in the cycle of the take moves the taken         single owner
                                context to the shadow as out
mutant_waiting_read             a waiting header still reads                            queued runs drain
mutant_message_affinity         the affinity rule in the message model                  run decoded without its context
mutant_message_grant            no wait for a context already granted to the save bus   second grant to one out shadow
mutant_message_port             the lookup reads the bank while the context is still    fetch request for a context the bank
                                in the save register                                    does not hold
mutant_message_no_save          out shadows are never granted the save bus              deadlock
mutant_message_liveness         the same, with deadlock detection off                   liveness "queued runs drain"
==============================  ======================================================  ======================================

The mutants failed as follows in the same run. The whole target took 16 minutes.

==============================  ==========================  =======
mutant                          states up to the failure    seconds
==============================  ==========================  =======
mutant_affinity                 838                         0
mutant_no_cancel                237,130                     7
mutant_bus_forward_no_cancel    129,782                     3
mutant_forward_after_write      355,536                     12
mutant_swap_and_take            13,403                      0
mutant_waiting_read             2,898,656                   190
mutant_message_affinity         29,093                      0
mutant_message_grant            11,565                      0
mutant_message_port             35,730                      0
mutant_message_no_save          229,784                     2
mutant_message_liveness         565,477                     28
==============================  ==========================  =======

Decisions
---------

The plan left these points open. The models take the choice given here, and the plan's section Context switch now
states each of them except the last, which concerns the message model only.

- A context in an active slot that is neither the lane's last queued context nor idle (the swapping run has not
  reached the queue head, or the shadow is already ready and swaps in this cycle) makes the header wait. In the second
  case the context is out in the next cycle.
- The row "context on the save bus now, accepted by the save register" also cancels the save, like the row after it.
  Without the cancel the context is duplicated (below).
- When a lookup hit on an out shadow and the ordinary transfer of the same shadow into the save register fall in one
  cycle, the transfer wins and the header takes the save bus row.
- The ordinary grant for the next cycle is the next lane, after the one last granted for a save, whose shadow is out
  and is not leaving in this cycle. Shadows that become out in this cycle are considered one cycle later. With no such
  shadow the grant register is empty. ``ctx_sched`` keeps the same pointer.
- The swap marks the head packet as swapped, and the packet is decoded in a later cycle.
- The message model serves the bank port in order, which stands for the waiting rule of the pipeline.

Counterexamples
---------------

The models found one gap in the plan and confirm the fixes of the review. Context and lane numbers are those of the
trace. The table after the list gives the testbench runs that reach each case. The counts come from one simulation of
every run, with the RTL and testbench at the state in which all eleven runs pass, and a monitor bound into
``ctx_sched`` that counted the events. The monitor is not part of the repository.

1. Forward from the save bus without a cancel (mutant_bus_forward_no_cancel, 14 cycles). Context 1 is decoded in lane
   0, then context 0 swaps in and 1 goes out in lane 0's shadow. The header of 1 is in the header register when the
   save bus carries 1 into the empty save register. The lookup takes the row "on the save bus now, accepted by the save
   register". The next cycle has no header and so no read, and the save register writes 1 to its bank while the fetch
   register takes 1, which leaves two copies. The plan named the cancel only in the row after it, and now cancels the
   save on every forward from the save register.
2. Swap and take in one cycle (mutant_swap_and_take, 11 cycles). Context 1 is idle in lane 0 with the shadow loading
   context 2. The header of 1 takes the idle active slot row, and in the next cycle the shadow becomes ready, so the
   swap and the take of 1 fall in one cycle. Unless the shadow is then left empty, 1 is both out in lane 0 and in the
   fetch register.
3. Affinity (mutant_affinity, finding O1 of the design review, 20 cycles). In the rotation, a run bound to the lane that holds its
   context is decoded after the swap has sent the context out.
4. Waiting read (mutant_waiting_read, five contexts, 29 cycles). Both lanes hold one context active and one out, the
   save register holds the fifth, and the header of an out context waits for an empty shadow. If the waiting header
   still read, the save register would never write, no shadow would empty and the header would wait forever.

=============================================  ===============================  =============================================
case                                           event counted                    runs that reach it (count)
=============================================  ===============================  =============================================
1. forward from the save bus                   save bus row, next cycle         core_reset (2), overflow (2), rx_reset (1),
                                               without a read                   realign (1)
2. swap and take                               active take in a swap cycle      rotation (165), random (1), rx_reset (1),
                                                                                overflow (1)
3. affinity                                    fetch from an idle active slot   rotation (165), random (1), rx_reset (1),
                                                                                overflow (1)
4. waiting read                                header waiting with no free      short_runs (367), rx_reset (22),
                                               lane while a save is written     overflow (16)
=============================================  ===============================  =============================================

The runs workload, alternate and bursts reach none of them. The alternation keeps each of its two contexts on its own
lane as a continuation, so it checks that they are not pinned to one lane and does not reach the idle active slot
row. Case 1 is reached only a few times and only in runs built for resets, overflow and realignment.

An earlier version of the pipeline model, written before the idle-slot row was in the plan, needed more than 20 cycles
to drain four queued one-packet runs of five contexts rotating over four lanes, because each header waited for the
previous run's swap. This agrees with the plan's reason for that row.
