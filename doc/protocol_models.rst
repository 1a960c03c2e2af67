Context switch protocol models
==============================

The context switch of ``ctx_sched`` and the lanes (the plan, section Context switch) is checked by two Murphi models.
The message model treats the scheduler, the lanes, the bank port and the fetch path as separate agents that exchange
messages with arbitrary delay. The pipeline model steps the scheduler and the lanes cycle by cycle with every table,
stall and bypass that the plan states and no others. Both are run by ``make model`` (the fragment
``model/protocol/model.mk``), which translates each model with rumur using four threads, compiles the C with
``gcc -O2 -mcx16`` and runs it with a limit of five minutes. Output goes to ``build/model``. The target is not part of
CI.

A third model checks the register handshakes between ``hclk`` and the rx and core domains. The same target runs it in
the same way, and section Register handshake model describes it.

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
of commit 360d4b7 builds them in ``ahb_regs``, ``reg_bridge``, ``reset_handshake`` and the reset synchronisers of
``flagtail_tsd``. Each rule is one rising edge of one clock (``hclk`` or the clock of far domain A or B), one change of
a reset pin, or an ``hclk`` edge that takes an access, and the rules fire in any order. The clocks can therefore run
at any ratio, change the ratio at any time and stop for any time. The two far domains are a scalarset, so the checker
explores one state of each pair that differs only in their names.

Structure
~~~~~~~~~

Each far domain has the following state, named after the rx domain's instances.

==========================================  =======  =====================================================
state                                       clock    RTL
==========================================  =======  =====================================================
request, command fields (direction,         hclk     ``rx_request``, ``rx_write``, ``rx_addr`` and
address, write data)                                 ``rx_wdata`` in ``ahb_regs``
acknowledge and ready synchronisers         hclk     ``u_sync`` in ``ahb_regs``
present reset state                         hclk     ``u_rx_state_hclk``
hand-over, receiving side                   hclk     ``u_rx_reset_hclk``: request and pending synchronisers,
                                                     ``acknowledge_early`` and ``acknowledge``, cleared by
                                                     the synchronised ``hresetn``
synchronised reset                          far      ``u_rx_reset_rx``
bridge                                      far      ``reg_bridge``: request synchroniser, ``ready``,
                                                     ``acknowledge`` and the stored read data
hand-over, sending side                     far      ``u_rx_reset_hclk``: ``request``, ``pending`` and the
                                                     acknowledge synchroniser
==========================================  =======  =====================================================

Every synchroniser has its two stages. The ``hclk`` side also has the ``hresetn`` synchroniser and the transfer state
of ``ahb_regs`` (idle, waiting for a far domain, first ERROR cycle), with ``started`` and a mark for the first cycle
of a wait, in which no handshake starts. Each edge computes every flop of its clock from the state before the edge,
with the start, busy, drop, abort and acknowledge conditions of the RTL. A synchroniser stage whose input changes
near an edge may take the old or the new value, and the interleaving gives both.

The bus takes an access at an ``hclk`` edge while it is idle and ``hresetn`` is synchronised high. The access goes to
A or B, reads or writes, and carries an address from NADDR values and write data from NDATA values. The 64-cycle
time-out is a choice at any ``hclk`` edge of a wait after its first. This covers the counter at every clock ratio,
but it also ends a wait before the ``hclk`` synchronisers have settled, which the counter never does, so a
counterexample that ends a wait early must be checked against the 64 cycles. Both counterexamples below also hold
with the time-out removed.

Each reset pin falls and rises by rules of its own. The falls of the two far pins and of ``hresetn`` share a budget
(RESETS), and a rule can set the budget to zero at any time, so every reachable state has a copy from which no reset
falls. A clock that has stopped and one that has not yet reached its next edge give the same sequences of edges. The
requirement that a far clock runs while its reset is low and for four cycles after it rises (integration notes,
section Resets) therefore removes no sequence of edges, and no safety property depends on it. The model takes it as a
constraint on progress only, in the liveness property, whose path back to idle runs every clock and lets no reset
fall.

Each access takes an identity from a pool of NID, which is a scalarset as well. The identity is freed when neither
the bus, a request flop nor a far synchroniser stage refers to it, and the command fields and the stored read data
then forget it. A request level carries the identity of the access that raised it through both far synchroniser
stages, and the command fields carry the identity of the access that loaded them. For each access the model records
its domain, direction, address and data, how it ended (open, OKAY, time-out, far reset, abandoned by ``hresetn``),
whether its request was served, whether its fields were used, and whether a reset of its domain came after its serve.

Properties
~~~~~~~~~~

=============  ======================================================================  ================================
property       rule                                                                    reported as
=============  ======================================================================  ================================
own fields     every serve uses the command fields loaded by the access whose request  serve with the fields of another
               it serves. That access is to this domain and has the same direction,    access
               address and write data.
once           no request is served twice, and the fields of no access are used twice  access served twice
OKAY           an access that ends with OKAY was served, and the read data that it     OKAY without its own serve
               takes is that serve's
far reset      an access that a far reset ends with ERROR was served, if at all,       ERROR at a far reset after a
               before that reset. It is checked at the end and at every later serve.   serve that followed the reset
field hazard   the command fields of a domain change value only while no request of    command fields change while the
               that domain is high on ``hclk`` or in either far synchroniser stage     far side may serve
progress       from every state the block can return to idle: bus idle, requests and   liveness "back to idle", and
               acknowledges low, ``ready`` high, every synchroniser and hand-over      deadlock (stuttering)
               settled, every reset pin high
=============  ======================================================================  ================================

A reset of the domain that enters after the serve marks the access. An access that a far reset ends with ERROR,
served and without the mark, was therefore served after the reset that ended it. The check can miss a serve between
two resets, but it never fails on a serve that came first. Every wait can end by the time-out, so deadlock detection
finds only a state in which no rule changes anything, which happens with the time-out removed. The liveness property
is what shows that every handshake closes. The invariant "free access id" guards the model itself, since an idle bus
must always find an identity.

Each of these covers must be reached, or the run fails.

=====================================================  =============================================================
cover                                                  reached when
=====================================================  =============================================================
time-out with the request in the far synchroniser      an access ends at the time-out, not served, with its request
                                                       in a far synchroniser stage
serve after a time-out                                 a request is served after its access ended at the time-out
far reset with a request open                          a far domain enters reset with a request high and not served
hresetn with a request open                            ``hresetn`` abandons an access and leaves a request high
access waits for its domain's open handshake           an access in its wait finds the request of an earlier access
                                                       to its domain still high
=====================================================  =============================================================

Sizes
~~~~~

Two far domains with one reset pulse (of any of the three pins) and one value of address and data explore 515,060
states with the far reset property removed. With two values of each they explore about 10.2 million states in 95 s, and with two pulses about 16.9
million in 132 s. In both the liveness proof that follows moved at a few thousand states a second and did not end
within the five minutes, so the two domains run with one value and one pulse, and the values and further pulses run
on one domain. The identities make the values redundant for the own-fields property, and the values show that the
fields carry the access's content. The second counterexample below needs three pulses (a far reset, ``hresetn`` and
a second far reset). NID is 3 for the mended protocol, since at most the bus's access and one request per domain are
referred to at once. The protocol before the mend needs 5.

=================  ===============================================================================
run                size
=================  ===============================================================================
handshake          two domains, one pulse, one address and one data value
handshake_values   one domain, two pulses, two address and two data values
handshake_resets   one domain, three pulses, one address and one data value
=================  ===============================================================================

What is left out:

- two domains with two or more pulses (resets of both far domains, or ``hresetn`` and a far reset, with handshakes to
  both domains open), more than three pulses, and two values with two domains.
- the register contents and the effect of a write. A serve stands for the access being carried out.
- accesses refused at the address phase (STATUS shows the domain in reset), which start no handshake and only hold
  the bus, the local registers, STATUS, IRQ_STATUS and ``test_mode``.
- the ERROR_2 cycle, which takes the next address phase as the idle state does, and the AHB address and data phases,
  which are one event.

Results
~~~~~~~

The mended protocol fails the far reset property in every run, so ``make model`` stops at ``handshake`` until the
RTL is mended. ``make -k model`` still runs the mutants. The target ``make model-handshake-rest``, which is not part
of ``make model``, runs the same sizes with the far reset property removed. The figures are from one run of each
line with four threads on a shared machine, so the times vary with its load, and the number of states up to a
failure varies from run to run.

=====================  ================================================  ==========  =======
run                    result                                            states      seconds
=====================  ================================================  ==========  =======
handshake              far reset property fails (11 steps)               5,593       0
handshake_values       far reset property fails                          9,076       0
handshake_resets       far reset property fails                          53,674      0
handshake_rest         no error, every cover reached                     515,060     22
handshake_values_rest  no error, every cover reached                     675,012     28
handshake_resets_rest  field hazard fails (32 steps)                     190,185     1
=====================  ================================================  ==========  =======

These runs were made once outside the target, on the three-pulse size unless noted, to separate the faults.

====================================================================  ==========================  ==========
run                                                                   result                      states
====================================================================  ==========================  ==========
time-out removed, two domains, one pulse                              far reset property fails    2,173
time-out and far reset property removed                               deadlock (35 steps)         212,232
as above, deadlock detection off, field hazard removed                own fields fails            150,832
far reset, own fields, once, OKAY and field hazard removed            liveness "back to idle"     641,800
                                                                      violated
====================================================================  ==========================  ==========

Every property is shown to fail on a broken protocol. ``make model`` runs these mutants after the models, and each
must report its error. The first five are the protocol before the mend (commit c6f800d): fields shared and loaded at
every start, every request dropped at the end of every access and at ``hresetn``, no ``ready`` at either side, and a
bridge that serves a rising request. Its first run keeps every property, and the next four keep one each. Mutants that
are not meant to report the far reset property run without it, since the mended protocol fails it too.

=====================================  ========================================================  ===================================  =========
mutant                                 rule broken                                               reported                             states
=====================================  ========================================================  ===================================  =========
mutant_handshake_before_mend           the protocol before the mend, every property              field hazard                         310
mutant_handshake_before_fields         the same, own fields only                                 serve with the fields of another     1,351
                                                                                                 access
mutant_handshake_before_twice          the same, once only                                       access served twice                  2,844
mutant_handshake_before_okay           the same, OKAY only                                       OKAY without its own serve           8,284
mutant_handshake_before_reset          the same, far reset only                                  ERROR at a far reset after a serve   5,374
                                                                                                 that followed the reset
mutant_handshake_shared_fields         the fields are shared and loaded at every start, the      field hazard                         387
                                       rest is mended
mutant_handshake_timeout_drop          the request is also dropped at the time-out               field hazard                         1,729
mutant_handshake_serve_without_ready   the bridge serves without ``ready``, so a request that    access served twice                  19,975
                                       stays high through a far reset is served again
mutant_handshake_start_without_ready   a start does not wait for ``ready`` after a far reset     ERROR at a far reset after a serve   7,496
                                                                                                 that followed the reset
mutant_handshake_no_reset_drop         the request is not dropped when a far reset is seen       liveness "back to idle" violated     652,136
=====================================  ========================================================  ===================================  =========

Each mutant took less than a second except mutant_handshake_no_reset_drop (43 s). The protocol before the mend
fails each safety property but not the progress property. With every other property removed it passes on one domain
with one pulse (36,522 states) and with two (270,002 states), and only the covers of ``hresetn`` and of an access
waiting for an open handshake are not reached, because that protocol drops every request at the end of its access.
The progress property fails on mutant_handshake_no_reset_drop, and on the mended protocol (below).

mutant_handshake_start_without_ready gives a serve after the reset, not a handshake that never closes. It fails
after fewer states than the mended protocol, and with the far reset property removed it passes with the same 515,060
states. At these sizes ``ready`` holds back no start that the reset hand-over does not already hold back (a cover of
that case, added for one run, was not reached with one pulse and was reached with three), so the condition matters
only where the hand-over is lost, as in the second counterexample.

Counterexamples on the mended protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Far reset at the start (``handshake``, 11 steps, and with the time-out removed). A write to A is taken and a reset
   pulse of one A cycle reaches A's synchronised reset. ``hclk`` starts the handshake at its second edge in the wait,
   since the present-state synchroniser has not yet passed the reset on. The reset then clears ``ready`` while the request is in
   the first stage of the bridge's synchroniser. ``hclk`` sees the reset, ends the write with ERROR and drops the
   request, but the second stage is still low at the first A edge after the reset, so ``ready`` rises, and the request
   reaches the second stage and is served at the next edge. The write ends with ERROR and takes effect after the reset
   that ended it. This is case S3 of the design review, which the mend does not close, because ``ready`` does not
   cover a request that reaches the bridge after its reset has begun.

   ====  ===============  ===================================================================================
   step  edge             effect
   ====  ===============  ===================================================================================
   1     hclk             write to A taken, wait begins
   2     A pin            reset pin of A falls
   3     A                reset synchroniser, first stage low
   4     A pin            reset pin of A rises
   5     A                A's synchronised reset low
   6     hclk             first wait cycle. The present-state synchroniser's first stage takes the reset
   7     hclk             handshake starts, request high and fields loaded
   8     A                reset clears ``ready``. Request in the first stage, reset released, hand-over
                          request and pending high
   9     hclk             present state shows the reset, so ERROR and the request dropped
   10    A                second stage low before the edge, so ``ready`` rises. Request in the second stage
   11    A                serve of the write
   ====  ===============  ===================================================================================

2. Acknowledge of a hand-over cleared by ``hresetn`` (three pulses, ``handshake_resets_rest``, and with the time-out
   removed). A reset of A is handed to ``hclk``, and ``acknowledge`` rises. ``hresetn`` clears ``acknowledge_early``
   and ``acknowledge`` while the hand-over's request is still in the ``hclk`` synchroniser, so ``acknowledge`` rises a
   second time after ``hresetn`` ends. A second reset of A raises its hand-over request in an A cycle in which the
   sending side sees the acknowledge low, and the next A edge sees the second acknowledge, which drops request and
   pending after one A cycle. With no ``hclk`` edge in that cycle, and a reset of one A cycle, ``hclk`` never sees the
   second reset. That reset has cleared ``ready``.

   - A request that has reached the second bridge stage keeps ``ready`` low, and nothing drops it, so the handshake
     never closes. The access ends with ERROR at the time-out, and every later access to A waits and ends with ERROR
     until the next reset of A (liveness violated, and deadlock with the time-out removed).
   - A request still in the first stage is served after the reset. Where ``hclk`` saw the short hand-over, it ended
     the access with ERROR and dropped the request, and ``ready`` rose again at the A edge at which the old request
     reached the second stage. The next access to A then starts and loads its fields before the old request is
     served, so the old request is served with the next access's fields (field hazard, and own fields with the hazard
     removed). This is the fault that the mend was made for.
