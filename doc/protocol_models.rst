Context switch protocol models
==============================

The context switch of ``ctx_sched`` and the lanes (the plan, section Context switch) is checked by two Murphi models.
The message model treats the scheduler, the lanes, the bank port and the fetch path as separate agents that exchange
messages with arbitrary delay. The pipeline model steps the scheduler and the lanes cycle by cycle with every table,
stall and bypass that the plan states and no others. Both are run by ``make model`` (the fragment
``model/protocol/model.mk``), which translates each model with rumur using four threads, compiles the C with
``gcc -O2 -mcx16`` and runs it with a limit of five minutes. Output goes to ``build/model``. The target is not part of
CI.

Two further models check the register handshakes between ``hclk`` and the rx and core domains, and the reset
hand-over of the crossing FIFO. The same target runs them in the same way, and sections Register handshake model and
FIFO reset hand-over model describe them.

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

Register handshake model
------------------------

``model/protocol/handshake.m`` checks the register handshakes between ``hclk`` and the rx and core domains as the RTL
from commit 8f93f94 on builds them in ``ahb_regs``, ``reg_bridge`` and the reset synchronisers of ``flagtail_tsd``.
Each rule is one rising edge of one clock (``hclk`` or the clock of far domain A or B), one change of a reset pin, or
an ``hclk`` edge that takes an access, and the rules fire in any order. The clocks can therefore run at any ratio,
change the ratio at any time and stop for any time. The two far domains are a scalarset, so the checker explores one
state of each pair that differs only in their names.

Structure
~~~~~~~~~

Each far domain has the following state, named after the rx domain's instances.

============================  =====  ============================================================
state                         clock  RTL
============================  =====  ============================================================
request and command fields    hclk   ``rx_request``, ``rx_write``, ``rx_addr`` and ``rx_wdata``
                                     in ``ahb_regs``
acknowledge synchroniser      hclk   ``u_sync`` in ``ahb_regs``
present reset state           hclk   ``u_rx_state_hclk``
synchronised reset            far    ``u_rx_reset_rx``
bridge                        far    ``u_rx_bridge``: request synchroniser, ``acknowledge``,
                                     ``refused`` and the stored read data
============================  =====  ============================================================

Every synchroniser has its two stages. The ``hclk`` side also has the ``hresetn`` synchroniser, the transfer state of
``ahb_regs`` (idle, waiting for a far domain, first ERROR cycle), ``started``, the write data register and the wait
count, which the model holds as 0, 1 and 2 or more. Each edge computes every flop of its clock from the state before
the edge, with the start, busy, acknowledge and end conditions of the RTL. A synchroniser stage whose input changes
near an edge may take the old or the new value, and the interleaving gives both.

The bus takes an access at an ``hclk`` edge while it is idle, the synchronised ``hresetn`` is high and the present
reset state of the target domain is clear. The access goes to A or B, reads or writes, and carries an address from
NADDR values and write data from NDATA values. The first edge of the wait takes the write data and marks it as cut
when the ``hresetn`` pin is low at that edge. The handshake can start from the third edge. The 64-cycle time-out is a
choice at any edge from the third on. This covers the counter at every clock ratio, but it also ends a wait before
the ``hclk`` synchronisers have settled, which the counter never does.

Each reset pin falls and rises by rules of its own, so a far reset lasts any number of far cycles from none, and a
pulse that spans one edge gives a synchronised reset of one cycle. The falls of the two far pins and of ``hresetn``
share a budget (RESETS), and a rule can set the budget to zero at any time, so every reachable state has a copy from
which no reset falls. The requirement that each clock runs while its reset is low and for four cycles after it rises
(integration notes, section Resets) removes no sequence of edges, since a stopped clock and one that has not yet
reached its next edge give the same sequences. The model takes it as a constraint on progress only.

Each access takes an identity from a pool of NID, which is a scalarset as well. The identity is freed when neither
the bus, a request flop nor a far synchroniser stage refers to it. The command fields, the ``refused`` flag and the
stored read data are then forgotten with it, since nothing reads them again before they are loaded anew. A request
level carries the identity of the access that raised it through both far synchroniser stages, the command fields
carry the identity of the access that loaded them, and the stored read data carries the identity of the request that
the bridge last answered. For each access the model records its domain, direction, address and data, how it ended
(open, OKAY, refused, time-out, far reset before the start, abandoned by ``hresetn``) and whether it was carried out.

Properties
~~~~~~~~~~

A carry-out is an answer of the bridge while its domain is out of reset (``reg_valid``).

==============  ==============================================================  ======================================
property        rule                                                            reported as
==============  ==============================================================  ======================================
own fields      every carry-out uses the command fields that the access of the  carried out with the fields of another
                answered request loaded. That access is to this domain and has  access
                the same direction and address, and a write has the data taken
                in its own wait.
once            no access is carried out twice                                  access carried out twice
OKAY            an access that ends with OKAY was carried out                   OKAY without its own carry-out
refusal         an access that ends with ERROR by refusal was not carried out,  ERROR by refusal for an access that
                before its end or later                                         was carried out, and access carried
                                                                                out after it ended with a refusal
own answer      the acknowledge that ends an access comes with the answer to    acknowledge taken for another access's
                that access's own request                                       answer
cut write data  no write whose data ``hresetn`` cut is carried out              write carried out with data that
                                                                                hresetn cut
field hazard    the command fields of a domain change value only while no       command fields change while the far
                request of that domain is high on ``hclk`` or in either far     side may answer
                synchroniser stage
progress        from every state the block can return to idle: bus idle,        liveness "back to idle", and deadlock
                requests and acknowledges low, every synchroniser settled,      (stuttering)
                every reset pin high
==============  ==============================================================  ======================================

Own fields and once together give the rule that each started access is carried out at most once and only with its
own fields. With OKAY, an access that ends with OKAY was carried out exactly once. The cut write data property is the
rule that a write abandoned by ``hresetn`` before its data was taken is never carried out. The progress property is
checked as rumur's liveness, which requires that a state in which it holds can be reached from every reachable state.
With the rule that ends the resets, this is the statement that no domain stays busy once resets stop and the clocks
run. Every wait can end by the time-out, so deadlock detection alone finds no handshake that never closes. The
invariant "free access id" guards the model itself, since an idle bus must always find an identity.

Each of these covers must be reached, or the run fails.

==================================================  ================================================================
cover                                               reached when
==================================================  ================================================================
access refused in reset                             an access ends with ERROR because the bridge answered in reset
time-out with the request in the far synchroniser   an access ends at the time-out, not carried out, with its
                                                    request in a far synchroniser stage
carry-out after a time-out                          a request is carried out after its access ended at the time-out
carry-out after hresetn abandoned its access        a request is carried out after ``hresetn`` abandoned its access
far reset with a request open                       a far domain enters reset with a request not yet carried out
hresetn with a request open                         ``hresetn`` abandons an access and leaves its request high
write whose data hresetn cut                        a write's data is taken while the ``hresetn`` pin is low
access waits for its domain's open handshake        an access that may start finds the request of an earlier access
                                                    to its domain still high
==================================================  ================================================================

Sizes and results
~~~~~~~~~~~~~~~~~

NID is 3, since at most the bus's access and one request per domain are referred to at once. The liveness proof
takes most of the time. Two domains with two values of each and one pulse explored 4,329,664 states in 236 s, close
to the five-minute limit, and with two addresses and one data value 1,392,048 states in 65 s. Neither is part of the
target. Two domains therefore run with one value, and the values and the longer reset sequences run on one domain. The
identities make the values redundant for the own-fields property, and the values show that the fields carry the
access's content. The figures are from one run of the handshake and hand-over lines of the target on two cores of a
shared machine, with four threads, so the times vary with its load.

====================  ==========================================================  =========  =======
run                   size                                                        states     seconds
====================  ==========================================================  =========  =======
handshake             two domains, one pulse, one address and one data value      221,392    8
handshake_values      one domain, three pulses, two address and two data values   740,410    26
handshake_resets      one domain, six pulses, one address and one data value      434,944    14
handshake_two_resets  two domains, two pulses, one address and one data value     3,339,128  164
====================  ==========================================================  =========  =======

Every run ends with no error and reaches every cover, so the RTL keeps each property at these sizes. A pulse is a
fall of any of the three pins, so the runs with three or more pulses also explore a far reset, then ``hresetn``, then
a second far reset of one cycle, which is the input of case S11 of the design review.

Every property is shown to fail on a broken handshake. ``make model`` runs these mutants after the models, and each
must report its error. The first four clear the bridge's ``acknowledge`` at its domain's reset, as the bridge before
commit 8f93f94 did, so the acknowledge can rise a second time for one request. This is the stale acknowledge of case
S11 of the design review. The later three of them remove the checks that would otherwise report first, to reach the
other symptoms of S11.

==================================  ================================================  ==================================  =======
mutant                              rule broken                                       reported                            states
==================================  ================================================  ==================================  =======
mutant_handshake_stale_acknowledge  ``acknowledge`` cleared by the far reset, every   access carried out twice            7,048
                                    property
mutant_handshake_stale_fields       the same, without once, field hazard and refusal  carried out with the fields of      44,384
                                                                                      another access
mutant_handshake_stale_refusal      the same, without once, field hazard and own      ERROR by refusal for an access      11,658
                                    fields                                            that was carried out
mutant_handshake_stale_late_carry   the same, also without OKAY, own answer and the   access carried out after it ended   28,742
                                    check of refusal at the end                       with a refusal
mutant_handshake_serve_in_reset     the bridge carries out every answer, also in      ERROR by refusal for an access      908
                                    reset                                             that was carried out
mutant_handshake_second_edge        the handshake starts from the second edge of the  write carried out with data that    791
                                    wait                                              hresetn cut
mutant_handshake_start_in_hresetn   the start does not wait for the synchronised      write carried out with data that    2,650
                                    ``hresetn``                                       hresetn cut
mutant_handshake_refusal_ignored    a refused answer ends the access with OKAY        OKAY without its own carry-out      1,004
mutant_handshake_busy_request       busy is the request alone, without the            command fields change while the     1,128
                                    synchronised acknowledge                          far side may answer
mutant_handshake_busy_answer        the same, without the field hazard                acknowledge taken for another       1,240
                                                                                      access's answer
mutant_handshake_timeout_drop       the request also falls at the time-out            command fields change while the     1,000
                                                                                      far side may answer
mutant_handshake_shared_fields      both domains' fields are loaded at every start    command fields change while the     996
                                                                                      far side may answer
mutant_handshake_shared_own         the same, without the field hazard                carried out with the fields of      2,478
                                                                                      another access
mutant_handshake_drop_at_own_ack    the request falls only at the acknowledge of the  liveness "back to idle" violated    167,816
                                    access that waits for it, so a timed-out request
                                    stays high
==================================  ================================================  ==================================  =======

Each mutant took a second or less except mutant_handshake_drop_at_own_ack (15 s). The number of states up to a
failure varies from run to run with the threads, and where more than one check can fail, so can the check that is
reported. Each mutant in the table was run six times and reported the same error every time.

The stale acknowledge fails with one pulse. A request is carried out, and a far reset of one cycle clears the
acknowledge while the request is still in the second synchroniser stage, so the bridge answers it a second time. The
second answer carries the access out again where the reset has ended. Where ``hclk`` has already ended the access and
loaded the next access's fields, it carries the old request out with those fields. Where the far domain is still in
reset, it refuses the request after the carry-out, and ``hclk`` ends the access with ERROR.

What is left out:

- two domains with three or more pulses, and two values with two domains.
- the register contents and the effect of a write. A carry-out stands for the access.
- the master's data during its reset. A write's data taken while ``hresetn`` is low keeps the access's value and is
  marked as cut. A pulse that falls and rises between two ``hclk`` edges does not count as a cut.
- accesses refused at the address phase (STATUS shows the domain in reset), which start no handshake and only hold
  the bus, the local registers, STATUS, IRQ_STATUS and ``test_mode``.
- the LOCAL, FAR_DONE and ERROR_2 states, which take the next address phase as the idle state does, and the AHB
  address and data phases of one transfer, which are one event.
- power-up. The model starts with every flop settled, while the RTL's request, acknowledge, ``refused`` and
  synchroniser flops have no reset. The integration notes' rule that all three resets are asserted together at
  power-up is not checked.
- time. The 64-cycle time-out and the clock rates at which accesses complete within it are not checked.

FIFO reset hand-over model
--------------------------

``model/protocol/reset_handover.m`` checks the two ``reset_handshake`` instances of ``rx_fifo`` with the resets of
their two sides. ``u_write_handshake`` hands the rx reset to the core side, and ``u_read_handshake`` hands the core
reset to the rx side. Each rule is one rising edge of ``clk_rx`` or ``clk_core``, and the rules fire in any order. Each
edge computes every flop of its clock in both instances from the state before the edge, with ``write_reset`` and
``read_reset`` of ``rx_fifo``, and ``test_mode`` low.

The model holds the synchronised reset of each side (``rx_rst_n`` and ``core_rst_n`` of ``rx_fifo``) and chooses its
value for the next cycle at each edge of that side's clock. A reset therefore lasts any number of cycles from one,
which is every sequence that the pin and its two-stage synchroniser can give. The starts of resets of either side
share a budget (RESETS), and a rule can set it to zero as in the register handshake model.

Every level of an instance that stands for a request (the request synchroniser stages, ``acknowledge_early``,
``acknowledge`` and the acknowledge synchroniser stages) carries the age of the request that it answers. The request
raised last has age 0, and each new request makes the levels still high for the earlier ones older. Two marks per side
record the hand-over. A side owes a reset from every edge of the other side in reset until an edge of its own at which
its FIFO reset is asserted. A side's own handshake is unanswered from every edge of that side in reset until the edge
at which its request takes an acknowledge.

=================  ============================================================  ====================================
property           rule                                                          reported as
=================  ============================================================  ====================================
own acknowledge    a request takes only an acknowledge of age 0, raised for      acknowledge taken for another
                   itself                                                        request
acknowledge first  a side's FIFO reset is low at an edge of its clock only when  side leaves reset before the other
                   its own handshake has taken an acknowledge since the side's   side acknowledged
                   last reset cycle
other side reset   from every state a state can be reached in which neither      liveness "every reset handed over"
                   side owes a reset, no handshake is unanswered, both resets    violated
                   are low and both instances are idle
=================  ============================================================  ====================================

The third property says that every reset of either side is followed by a reset of the other side, the read side
after any rx reset and the write side after any core reset, once resets stop and both clocks run. It is a liveness
property because the other side may still run a few cycles before the request reaches it. Each run must reach three
covers: an acknowledge seen while the rx reset still holds its request high, a core reset that arrives while the last
acknowledge is still seen, and both sides in reset of their own at once.

===================  ============  =======  =======
run                  size          states   seconds
===================  ============  =======  =======
reset_handover       three resets  4,917    0
reset_handover_long  six resets    26,416   1
===================  ============  =======  =======

Both runs end with no error. These mutants must each report their error.

======================================  ==============================================  ================================  ======
mutant                                  rule broken                                     reported                          states
======================================  ==============================================  ================================  ======
mutant_handover_destination_reset       ``acknowledge_early`` and ``acknowledge``       acknowledge taken for another     809
                                        cleared by the receiving side's own reset (the  request
                                        former ``dst_init``), three resets
mutant_handover_destination_reset_lost  the same, without the own acknowledge property  liveness "every reset handed      7,675
                                                                                        over" violated
mutant_handover_busy_without_pending    ``src_busy`` without ``pending``                side leaves reset before the      114
                                                                                        other side acknowledged
mutant_handover_early_request           the request rises while the last acknowledge    acknowledge taken for another     605
                                        is still seen                                   request
======================================  ==============================================  ================================  ======

The former ``dst_init`` passes with two resets (979 states, every cover reached) and fails with three, which is case
S12 of the design review. In the trace of mutant_handover_destination_reset, an rx reset of two cycles raises the
write handshake's request, and the core side sees it and raises its acknowledge. A core reset of one cycle then
clears ``acknowledge_early`` and ``acknowledge`` while the request is still seen, so the acknowledge rises a second
time for the same request. The rx side takes the first acknowledge and drops its request, and a second rx reset of one
cycle raises a new request while the second acknowledge is on its way. The new request takes that acknowledge at the
next rx edge and falls before any core edge has seen it, so the read side is never reset for the second rx reset. In
mutant_handover_destination_reset_lost the mirror case leaves the rx side owing a reset after a core reset.

What is left out: the pointers, the memory and the Gray-code synchronisers of the FIFO, the words and the drops,
``test_mode``, power-up (both instances start idle), and the hand-over time that the integration notes state.
