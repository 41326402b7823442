Retry models
============

The retry rules of the flit buffer and the retry tracker are checked by two Murphi models before the retry RTL is written. The message model (``model/retry_messages.m``) holds the flits and replies that pass between die A, the jammer and die B for one direction. The pipeline model (``model/buffer_pipeline.m``) holds flit buffer p and its TX scheduler slot by slot, with the phases of the specification. ``make model`` generates each verifier with rumur (Debian package ``rumur``) in ``build/model/``, compiles it with ``gcc -O2 -mcx16``, runs it on four threads and fails if either model finds an error or rumur is missing.

Message model
-------------

Die A sends payload flits to die B through the jammer, and die B returns Acks and Naks through the jammer. A payload flit is either a SEQ flit with an explicit number or an ACK-carrying flit with an implied number. The jammer writes each flit into its buffer, numbers it as the top does, learns its CRC result later and sends it on, before the result is known where the order of events allows. It judges each Nak by conditions 1, 2 and 5 of the retry tracker, replays with explicit numbers and rewrites a served Nak to Ack(n). Conditions 3 and 4 are timing rules that the pipeline model checks. Here a Nak that passes conditions 1, 2 and 5 may still be passed on, and the write slot never takes a flit that is unsent or due for replay.

The dies follow a go-back-N protocol. Die B accepts the flit it expects, drops a duplicate and acknowledges again, and on a gap or a bad flit sends Nak(E-1), where E is the number it expects. While its Nak is outstanding it may send another Nak or stay silent, and the model explores both. Die A replays from n+1 on a Nak and from its oldest unacknowledged flit when its replay timer expires. The timer expires only when nothing is left to send or receive anywhere.

Each run has one fault: a flit corrupted on any of the four links, an rx flush of port p or port q, or a core reset. A corrupted reply is still acted on by the jammer, as the specification requires, and is then discarded by die A.

=====================================  ==================  ============
quantity                               design              model
=====================================  ==================  ============
sequence numbers                       256                 8
flit buffer                            16 slots            4 slots
flits die A holds unacknowledged       set by the die      3
flits in flight on each link           many                2
faults per run                         any                 1
=====================================  ==================  ============

The model checks these properties:

* Die B numbers every good flit with its true number, and accepts every flit of die A exactly once and in order.
* Die A never receives an Ack or Nak for a flit it has not sent.
* From every state a state is reachable in which every flit is delivered and acknowledged (rumur liveness).
* Die A's replay timer is needed only after a reply was lost, a fault lost flits, or die B chose not to repeat a Nak.

It leaves out IDLE flits, the timing of conditions 3 and 4, corrupted headers (a corrupted flit keeps its header), the reverse direction's own payload numbering and retry, and the register controls. After an rx flush of port q, die B's next SEQ flit is a free event. With two faults per run the exploration ended after about 236 million states without an error, but rumur's liveness pass did not finish in 25 minutes.

Pipeline model
--------------

The model steps once per flit period m (cycles 8m to 8m+7). The events inside a period follow the phases of the specification:

====================================================  ===========  ===================
event                                                 phase        cycle
====================================================  ===========  ===================
beat 7 of flit m-1 on ``buf_wr``, its CRC result      4            8m+4
beat 0 of flit m on ``buf_wr``, slot m mod 16 taken   5            8m+5
beat 0 of a Nak on port q passes into the top         5            8m+5
beat 0 of flit m written in the SRAM                  6            8m+6
TX slot m decided by the scheduler                    6            8m+6
first read of TX slot m                               7            8m+7
serve decision on the Nak of period m                 1            8m+9
====================================================  ===========  ===================

Beat k of the flit in TX slot m is read at 8m+7+k, and beat k of the next flit in the same slot is written at 8(m+16)+6+k. A flit written in period w can therefore be read intact in TX slot m only while its age m-w is at most 15. At zero delay every beat is read one cycle after it is written.

The model keeps the tables of the specification by age rather than by slot, with the write slot as age 0: written, complete, bad, command, known and sent. It also keeps the delay, the backlog (the age of the oldest unsent flit less the delay), the pacing debt, the replay pointer and the count's known bit. Each period a flit may arrive (IDLE, SEQ or ACK-carrying, at most one of them bad), a judged Nak may arrive, and the scheduler sends the next replayed flit or the oldest due flit, dropping due IDLE flits while there is a backlog. Sequence numbers are left out, so a Nak names its flit n+1 by age, and the message model checks numbering. A SEQ flit is offered only while the count is unknown, the one case in which it differs from an ACK-carrying flit here, and once its CRC result is settled it is kept as ACK-carrying to merge states.

A judged Nak names as n+1 either a sent payload flit that condition 3 can still reach, or any other number (``NAK_NOT_HELD``), which the tracker cannot serve. A Nak that is not judged (``REPLAY_CONTROL`` off, or its flit known bad at beat 0) changes nothing here and is the same event as no Nak. The TX slot of a judged Nak sends the next flit of a replay in progress, or else only the flit at the end of the buffer (age 6, whose slot the next period writes), as ``jam_tx_scheduler`` does. The serve decision follows the slot's decision, as in ``jam_retry_tracker``: conditions 1 to 3 are judged on the sent marks from before that decision, and conditions 4 and 5 on the backlog and the replay after it, so a Nak that meets the last flit of a replay can be served. A served replay sends its first flit in the next period.

The constant ``HOLD`` selects the rule for the TX slot of a judged Nak. ``make model`` runs the model with ``HOLD_EXCEPT_END``, the rule of the RTL. ``make model-broken`` runs copies with ``HOLD_ALL``, in which every judged Nak holds its slot (the rule before the end-of-buffer exception), and with ``HOLD_NONE``, in which no slot is held (the rule before review finding D24). It passes only if each copy fails on its own invariant.

==========================================  ====================  ======================
quantity                                    design                model
==========================================  ====================  ======================
flit buffer                                 16 slots              7 slots
limit in conditions 3 and 4                 15                    6
delay                                       0 to 15               0 to 6, one write
pacing per flit, per slot, limit            1088, 1025, 2176      9, 8, 18
input rate                                  16 in 17, +300 ppm    8 in 9
bad flits                                   any                   1
==========================================  ====================  ======================

The input may arrive at exactly the pacing rate, so a backlog drains only through input gaps and dropped IDLE flits. The design's 0.1% pacing margin is left out, which makes a backlog harder to drain than in the design. To keep the model small, a flit's command and CRC result are chosen when it is first due, in arrival order, which gives the top's count the same sequence. A sent IDLE flit is kept as an empty slot. A sent flit older than 3 slots is forgotten, because condition 3 fails for any Nak that names it.

The model checks these properties:

* No flit is written over before it is sent or replayed (the edge of review finding R4). After every period the flit at the end of the buffer has been sent and is not due for replay, at every delay, across the DELAY write, under pacing and with any pattern of held slots.
* The replay of a served Nak leaves ahead of every new flit of the direction: no new flit is sent from the Nak's TX slot until the replay's first flit (review finding D24).
* A served Nak replays exactly the payload flits from n+1 through the newest payload flit sent, one per TX slot, oldest first.
* No flit is sent twice outside a replay, and none is skipped.
* No flit is sent while the pacing debt is above its limit, and none is read before its beats are written.
* Every flit that a Nak is judged on has its CRC result known (review finding R6).

Deadlock is covered by the first property, since a stalled scheduler or replay lets a flit reach its overwrite. The model leaves out resets and flushes, the Nak flit's own path through buffer q with its header rewrite, a ``REPLAY_CONTROL`` write (replay is always enabled) and more than one DELAY write per run.

The held slots add states, and at 8 slots the model reached 10,848,747 states in 272 s on four threads, too close to the five-minute limit, so the buffer is cut to 7 slots. Against 8 slots this leaves out a served Nak whose flit n+1 is 4 slots old and replays of 4 flits. The one-off runs and findings below that name 8 slots or an age of 7 were made on the model before the held slot, which had 8 slots and started a replay in the Nak's own TX slot.

Results
-------

Run times are with four threads.

================  ==========  ===========  ========  ========
model             states      rules fired  time      result
================  ==========  ===========  ========  ========
message model     8,360,004   38,188,250   195 s     no error
pipeline model    3,029,082   18,922,240   64 s      no error
================  ==========  ===========  ========  ========

The following runs were made once, on copies of the models with one rule changed. They do not run under ``make model``, and the pipeline runs were made on the model before the held slot.

===================================================  ==============  ========  ==================
run                                                  states          time      result
===================================================  ==============  ========  ==================
message, two faults per run                          about 236 M     1,000 s   no safety error
message, replay from the oldest copy of flit n+1     9,326,784       203 s     no error
pipeline, replay starts one TX slot later            7,271,547       142 s     no error
pipeline, condition 3 as age + 1 at most 7           39,012,550      1,018 s   no error
pipeline, condition 4 with no margin                 5,586,518       115 s     no error
pipeline, backlog counted in flits                   5,536,732       113 s     no error
===================================================  ==============  ========  ==================

Findings
--------

Numbering across a bad flit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's count skips a bad flit ("a flit that proves bad does not advance the count"), but a bad flit may have been a payload flit. Die A sends flit 0 and flit 1, both ACK-carrying, and flit 1 is corrupted on its way to the jammer. Die A then sends flit 2, also ACK-carrying. The top numbers flit 2 as 1. Die B accepts flit 0, Naks 0 on the bad flit and drops flit 2, whose number it cannot know. The tracker finds "flit 1" held, sent and good in the slot of flit 2, serves the Nak and replays that flit as SEQ 1, so die B accepts the data of flit 2 as flit 1. The model now makes the count unknown after a bad flit until the next good SEQ flit. The bench's ``replay`` run sends this sequence on every direction and requires the Nak to pass unchanged and nothing to be replayed.

The die's implied number
~~~~~~~~~~~~~~~~~~~~~~~~

The flit header rule ("one above the previous good payload flit that its receiver accepted") breaks the link with no help from the jammer. Flit 0, ACK-carrying, arrives bad at die B, which Naks. SEQ 1 is then dropped as a gap, and the ACK-carrying flit 2 is numbered 0 and accepted as flit 0. The dies in the model number an ACK or NAK flit one above the previous good payload flit they received, accepted or not, and treat the number as unknown after a bad flit until the next good SEQ flit. The top's count must follow the same rule.

Completeness at zero delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

"A slot read for TX whose eight beats were not all written is forced bad" is false at the first read of every zero-delay flit, because beat 0 is read one cycle after it is written while beats 1 to 7 are still to come. Judged on the whole slot at beat 0, the rule sends every zero-delay flit bad (the model fails in the first period). The model judges each beat as it is read, and a beat counts as written if it was written for this flit before its read.

CRC results at the Nak
~~~~~~~~~~~~~~~~~~~~~~

At the specified phases the newest flit sent has its CRC result one cycle before a Nak's beat 0 passes, and the flit of the current period is not yet sent. The pipeline model asserts that every flit judged is complete, so the case of review finding R6 does not arise while both directions share ``PHASE_WR0`` and the first TX read follows it. The message model has no phases and still explores it. A served replay then holds a flit whose result is not yet known, the flit proves bad and leaves bad, and recovery waits for die B to Nak again or for die A's replay timer.

Margins of conditions 3 and 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sent flit is older than every unsent flit, so condition 3 implies condition 4, and condition 4 never decides a Nak. The edge of the window is the age of flit n+1 plus the pacing stalls before its replay is read, which must be at most 15. With condition 3 removed the model fails after 22 periods at delay 0. Earlier single-flit replays take the pacing debt to 19, above the limit of 18. A Nak then names a flit of age 7, its last period in the buffer, and the first replay read is held by pacing. In the next period the write slot takes that flit's slot before it is replayed. With condition 3 relaxed to age + 1 at most 7 the model finds no error, so condition 3 as written is safe and leaves r + 1 slots of margin unused.

Broken rules
------------

Each model was run once with a rule broken on purpose, to show that the check fails.

Message model, replay sends flits unchanged (review finding R1). Die A sends flit 0, ACK-carrying, and SEQ 1. Flit 0 is corrupted between the jammer and die B, so die B Naks the number before 0 and drops SEQ 1 as a gap. The jammer serves the Nak and replays flit 0 with its ACK command, and die B numbers it 2, one above SEQ 1 (26,030 states).

Pipeline model, condition 3 removed. The trace is the one given above for the window edge (62,764,514 states, 1,800 s, the check "flit overwritten before it was replayed").

The two rules below are run by ``make model-broken``, which passes only when each copy fails on the invariant given. On four threads the trace and the states explored before the error can differ from run to run, and the traces given are from one run.

Pipeline model, every judged Nak holds its slot (``HOLD_ALL``). At delay 3 one ACK-carrying flit arrives and is due three periods later. In each of the next four periods a judged Nak arrives that names no held flit, so the flit's TX slots at ages 3 to 6 are all held. At age 6 it is still unsent at the end of the buffer, and the next period writes its slot (invariant "no flit overwritten before it is sent", 36,223 states, 76,202 rules fired). A copy with the delay held at 6, the end of the buffer, fails with a single such Nak in the flit's one due period (81 states), which is the scaled form of the failure at delay 15.

Pipeline model, no slot held (``HOLD_NONE``). At delay 0 flit 0 arrives and is sent. In the next period flit 1 arrives together with a Nak that names flit 0 as n+1. Flit 1 is sent in the Nak's TX slot, the tracker then serves the Nak and flit 0 is replayed in the following slot, behind flit 1 (invariant "replay ahead of every new flit", 37 states, 48 rules fired).

Decisions
---------

The specification is silent on these points, and the models use the choices given.

* A die sends an ACK or NAK flit only when its previous payload flit sent was the one numbered one below. After a replay that an Ack cut short it sends SEQ flits.
* When die A's own replay leaves two copies of flit n+1 in the buffer, the tracker replays from the newest copy. Replaying from the oldest copy was also checked.
* A reply flit that is known bad at its beat 0 (forced bad after a flush) is passed on without acting on its Ack or Nak. A reply that proves bad later has been acted on.
* A flit that is being read when a flush starts is finished bad, so only a flit released after the flush can end the numbers-unknown state.
* The Nak is judged at phase 5 and its replay starts in the TX slot after the one that starts at phase 7 of the same period, as in the RTL, whose scheduler decides that slot three cycles before the tracker's serve decision. That slot carries no new flit for any Nak that the tracker judges, served or not, because a new flit there would go ahead of the replay and die B would drop it as a gap. The flit at the end of the buffer is the exception and is still sent, since its slot is written again in the next period. A Nak that meets it is never served: flits are sent in slot order, so every sent flit is older and has already left the buffer. The pipeline model checks both the held slot and this exception. The earlier model took the replay in the Nak's own slot and checked the later start with the slot left empty only for a served Nak.
* A flit's age counts the periods since it was written, at the Nak's beat 0.
* The backlog is the model's own simplification of the specification's count of slots due but not yet sent: the age of the oldest unsent flit less the delay, after the period's decision. It also counts the empty slots that lie among the unsent flits, which the RTL's count of written, due and unsent flits leaves out, so it is zero when that count is zero and larger where such slots lie, and it makes condition 4 only stricter. The run with the backlog counted in flits (see Results) checked the other choice.
* The pacing debt is compared with its limit before the flit is added, and 1025 is taken off at the end of every slot.
* In one TX slot the scheduler passes over any number of empty slots and, with a backlog, any number of due IDLE flits. An IDLE flit at the due point with no backlog is sent.
* A DELAY write takes effect at the next slot. The flits that a lower delay makes due leave paced and in order.
