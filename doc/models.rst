Protocol and pipeline models
============================

Two Murphi models check the slice's control before its RTL is written. The first one covers the slot protocol of the plan (the operations at the check stage, the errors and the closed slot) as atomic messages against one slot. The second one runs the slice pipeline cycle by cycle, from the window to the output buffer, with the stalls and bypasses of the plan and no others. Both are checked with rumur, and `make -C model` builds and runs them together with the variants described below. The make fails when a model reports an error, when a variant does not, or when a run takes more than five minutes.

Threads are fixed when the verifier is generated (`rumur --threads 4`), because a rumur verifier takes no command-line options.

Slot protocol model
-------------------

`model/joiner_messages.m` holds one slot and a sender. In each step the sender delivers any beat of the three newest chunks that it has not yet delivered, the slot times out, or the sender starts a new chunk. The check stage's decision follows the plan's table, and each operation (open, fold, displace, evict, drop) is applied to the slot as a message that names the states it accepts. Any other state is an error. A displaced beat is issued again before any other step of the slot, as the window would do. Every write-back may inject a two-bit data error or a two-bit error in the stored tag, and the copy of the tag and mask is never touched.

Ghost state records the chunk of every folded beat and which rows have left. Chunks are counted from the newest one, so the model runs without bound while tags wrap.

============================= ==========================================
item                          size
============================= ==========================================
planes                        4
tag                           3 bits (newer at a distance of 1 to 3)
chunks that can still deliver 3
slots                         1
============================= ==========================================

The model checks the following.

* A row leaves only from an open slot, never twice, with the tag of its own chunk, and with the missing mask clear for exactly the planes that were folded.
* A fold takes a beat of the row's own chunk, never a plane twice, and never a late beat.
* A beat is dropped only when it is late, which means that its row has left or a newer chunk holds the slot.
* A closed slot keeps the tag of the row that left, taken from the copy when the code has failed.
* An open row holds exactly the planes of its mask.

Pipeline model
--------------

`model/joiner_pipeline.m` fires one rule per clock edge. In each cycle the crossbar may grant one beat within its credits (a beat of the current chunk of either slot, a late beat of the previous chunk, or the first beat of a new chunk), the host may take the head of the output buffer, and the timeout scan may pick an open slot with no operation in flight and no beat in the window. The scan thus stands for every age and limit. A row's contents are modelled as the number of beats of each plane folded into it, so that a lost or doubled fold shows at the push into the output buffer.

The pipeline has the window, the read stage, the check stage, stages 1 to 4, the write-back at stage-4 exit, the slot table and row store, a one-entry eviction register, the output buffer with its registered hold and the credit return through one register in the top. Tags are kept relative to each slot's newest chunk, which cuts the state count by a factor of five without changing any compare.

====================== ======= ============================================
item                   size    plan
====================== ======= ============================================
slots                  2       128
planes                 2       4
tag                    2 bits  9 bits
window and credits     2       8
output buffer          2       4
hold threshold         1       3 (depth minus 1, occupancy before the edge)
====================== ======= ============================================

The model checks the following with invariants and error statements.

* A slot is never read on the edge that writes it.
* At most one operation of a slot is in flight (read stage, check stage, stages 1 to 4).
* A bypass beat folds into the stage-4 row of its own sequence number.
* Stage 1 never takes two operations in one cycle.
* A beat leaves the window only as the oldest beat of its slot, so folds keep window order.
* At most one window entry is freed per cycle, and every credit is at the crossbar, in the return register or in the window.
* The window and the output buffer never overflow.
* A beat is dropped only when it is late, and every row that leaves holds one beat of every plane in its mask and no other.
* From every state, the pipeline empties within 60 cycles once the crossbar stops granting and the host is ready. A separate rule runs this drain from each state and puts the state back, because rumur's own liveness check took several minutes on this model. Rumur's stuttering deadlock check is also on.

The situations below are reached in the run (rumur `cover` properties), so the checks above hold in each of them.

=================================================================== =============
situation                                                           states
=================================================================== =============
a bypass and a check-stage operation need stage 1 on the same edge  29392
a bypass and a drop at the check stage on the same edge             9248
a second beat of a row folds by the bypass                          256348
a second beat of a row reads the row written by the first           181544
a displacement with a beat of the old row in the window             46656
an eviction in flight with a beat of its row in the window          904592
the hold with the output buffer at its threshold and a bypass due   27224
=================================================================== =============

Second revision
---------------

Both models take a constant `REPLAY`, false in the files and true in the copies that `model/Makefile` generates in the build folder (`joiner_messages_replay`, `joiner_pipeline_replay`). With `REPLAY` false, no beat is sent twice and every added ghost stays constant, so the first revision's state and rule counts are unchanged (5182640 states and 91379912 rules fired, 9633033 states and 41562549 rules fired).

In the protocol model, a plane may send a beat of a live chunk again at any time after its first copy. The check stage compares the beat's plane with the mask after correction (the copy when the tag and mask code has failed). A beat of the slot's tag whose plane bit is set, in an open slot or a closed one, is a replay: nothing is applied to the slot, no row leaves and the replay event is raised. The ghost of a closed slot keeps the planes of the row that left, so that a replay can be told from a late beat.

In the pipeline model, a plane may send a beat of the current or the previous chunk again while its first copy is anywhere: in the window, the read or check stage, stages 1 to 4, the stored open row, or after the row has left. A replay found at the check stage of an open slot enters stage 1 with its fold enable and write enable off and keeps the slot open, so that a following beat can take its row by the bypass. A replay taken by the bypass is found by the mask that stage 4 carries and enters stage 1 in the same way. A replay found at a closed slot is dropped at the check stage like a late beat. A ghost counts the planes folded into any row of each chunk.

The second-revision runs check the following in addition to the checks above.

* A plane of a chunk is folded into at most one row, and at most once.
* A replay event is raised only for a beat whose plane has been folded into the row that its slot holds, and such a beat is never dropped as late.
* A replay changes no slot state, tag or mask, and no row leaves because of it (protocol model). A replay leaving stage 4 carries the row that its slot holds, so leaving out its write loses nothing (pipeline model).
* At most one replay is found per cycle, so one `sts_replay` pulse per cycle is enough.
* The checks of the first revision, among them the drain within 60 cycles and the stuttering deadlock check.

The replay runs are cut down to stay within five minutes on two threads. The protocol model has three planes, and the pipeline model one slot, and each chunk (of each slot) replays one beat. With four planes and a replay of each plane, the protocol model had explored 80 million states after 30 minutes. The pipeline model with two slots and a replay of each plane had explored 4.0 million states after 280 s on one thread, and with replays in one of the two slots only, one per chunk, 9.2 million states after 300 s on two threads, in both cases with the queue still growing. The one-slot pipeline leaves out every meeting of two slots at stage 1 (a bypass of one slot with a check-stage operation or drop of the other, and the hold with a bypass due), so the make removes those three covers from its copy. The replay covers are written as true when `REPLAY` is false, so they are reached trivially in the first revision's runs. These meetings are the same for a replay as for a fold or a drop, because a replay takes stage 1 and frees its entry like them.

The situations below are reached in the one-slot replay run.

=================================================================== =============
situation                                                           states
=================================================================== =============
a replay and its first copy both in the window                      11404
a replay waits while its first copy is in the read stage            27624
a replay waits while its first copy is in the check stage           14168
a replay waits while its first copy is in stages 1 to 4             14352
a replay waits while its first copy is in the stored open row       1062
a replay waits after its row left                                   58296
a replay waits after its row was displaced                          39572
a replay is due by the bypass                                       844
a beat is due by the bypass from a replay                           604
=================================================================== =============

Results
-------

The figures are from `make -C model` with four threads, and from `make -C model THREADS=2` on a shared machine for the second column of times.

======================== ========== ============= ======== =================
model                    states     rules fired   time     time, two threads
======================== ========== ============= ======== =================
slot protocol            5182640    91379912      58 s     135 s
pipeline                 9633033    41562549      159 s    over 300 s
slot protocol, replay    4104560    62773160               80 s
pipeline, replay         146418     588226                 4 s
======================== ========== ============= ======== =================

With two threads the first revision's pipeline model does not finish within the limit. It reached 8.86 million states at 300 s and was stopped, so `make model` fails on it. Run alone with two threads it took 308 s, and with one thread 767 s, both with the counts above and no error. Its time limit is met only with four threads.

Each check was also seen to fail. The make builds ten variants, each with one constant changed, and requires the error named below. The last four are built from the replay copies.

=========================== =================================================== ===========================================
variant                     change                                              error reported
=========================== =================================================== ===========================================
messages_skip_range         sender may run half the tag range past the kept tag beat dropped as late before its row left
messages_no_copy            decision uses the failed tag instead of the copy    beat dropped as late before its row left
pipeline_no_bypass_hold     check stage moves on while a bypass takes stage 1   stage 1 takes two operations
pipeline_drop_passes        a drop leaves the check stage during a bypass       two window entries freed in one cycle
pipeline_late_hold          hold threshold at the buffer depth                  output buffer overflows
pipeline_short_drain        drain allowed only 8 cycles                         pipeline does not drain with the host ready
messages_replay_closed_late closed slot drops a beat of its own tag as late     replay dropped as late
messages_replay_output      replay turns off the write but not the push         row output caused by a replay
pipeline_replay_no_compare  bypass takes a beat without the mask compare        plane folded twice
pipeline_replay_closed_late closed slot drops a beat of its own tag as late     replay dropped as late
=========================== =================================================== ===========================================

Findings
--------

With the decisions below, neither model found a fault in the plan.

The hold of the check stage and read stage is needed. Without it, a beat of slot B that reaches the check stage just as a beat of slot A is due at stage 1 by the bypass overwrites stage 1. The model reaches this four edges after the first beat of slot A entered stage 1, which is the case given for the bypass in the plan.

A hold that counts the row being pushed keeps the output buffer at or below its threshold, so the last entry of the buffer is never used. The plan now loads the hold from the occupancy before the edge alone, which leaves the last entry for the row that is pushed before the hold takes effect, and the model checks that rule (the variant with the threshold at the depth overflows the buffer).

A closed slot keeps its tag until a newer chunk opens it and never ages. When a slot sees no beat for half the tag range of its chunks (256 chunks of that slot, 32768 sequence numbers), the next chunk compares as older and every beat of it is dropped as late. The sender must not skip a slot for that long, or the scan must empty a closed slot whose age has reached the limit. The second choice lets a beat that arrives after that open a new partial row for an old sequence number.

The replay rule, as decided for the second revision, passes both replay runs. The runs and the variants below show the following.

The bypass must compare the mask that stage 4 carries. Without it (variant `pipeline_replay_no_compare`), a replay that waits behind its first copy folds twice. The sequence, in clock edges of one slot with two planes and the host ready: on edge 1 plane 0's beat of chunk T enters the window, and on edge 2 its replay enters behind it, after which no beat is granted. The first copy is read on edge 2, is checked on edge 3 and opens the row in stage 1 on edge 4, so it is in stage 4 after edge 7 with the row open. On edge 8 the replay, now the oldest beat of the slot with the same sequence number, enters stage 1 by the bypass. With the compare it is a replay with its fold enable and write enable off, `sts_replay` is pulsed once, the entry is freed and the row stays at one fold of plane 0. Without the compare, plane 0 is folded a second time on edge 8. In the passing run a beat that follows a replay takes the replay's row by the bypass (a beat of plane 1 that waits behind the replay enters stage 1 on edge 12), and the row leaves complete with plane 0 folded once.

A closed slot must decide by its final mask (variants `pipeline_replay_closed_late` and `messages_replay_closed_late`). Otherwise, a replay after the row completed or was evicted is counted as late. The pipeline sequence: plane 1's beat of chunk T enters the window on edge 1 and opens the row (stage 1 on edge 4). Plane 0's beat of chunk T enters on edge 5 and its replay on edge 6. Plane 0 takes the bypass on edge 8 and completes the row, which is pushed and written back closed with mask 11 on edge 12. The replay is read on edge 13, is checked on edge 14 and must then raise `sts_replay`, not `sts_late`. The protocol sequence: plane 0's beat of chunk T opens the slot, the eviction sends the row with mask 0001 and closes the slot, and plane 0's replay of chunk T finds the closed slot with tag T and its plane bit set.

A replay of a displaced row is always counted as late, not as a replay. The beat that displaced the row keeps its window entry and stays the oldest beat of its slot, so it opens the slot with the newer tag before any later beat of the slot is read. The sequence: plane 0's beat of chunk T opens the row. Plane 1's beat of chunk T+1 reads the open slot, displaces the row (which leaves with plane 1 missing, `sts_timeout`) and stays in the window. Plane 0's replay of chunk T enters the window behind it. The beat of chunk T+1 reads the closed slot and opens it with tag T+1. The replay then reads the open slot with a newer tag and is dropped as late (`sts_late`, STATUS bit 3, not bit 4). The pipeline run reaches this case (cover "replay waits after its row was displaced"). The closed slot's final mask therefore decides only replays that arrive after a completion or an eviction.

A replay must also clear the push, not only the write enable. In this revision a fold into an open row with an uncorrectable error sets the operation's leaves flag, and the output buffer is pushed from stage 4's valid and leaves flags alone. If the change turns off only the write (variant `messages_replay_output`), a replay into such a row sends the row with `host_error` and leaves the slot open, so the row leaves a second time with the next beat of its tag or at the timeout. The sequence: plane 0's beat of chunk T opens the row and its write-back takes a two-bit error in a data word. Plane 0's replay of chunk T reads the slot, finds the error and its own plane bit set, and would push the row. With the rule as decided, the replay sends nothing and leaves the slot open with its error, and the row leaves with `host_error` when the next beat of chunk T or the eviction reaches it. Because a replay writes nothing, it does not rewrite the word, so the corrected or uncorrected status event is raised again by the next operation of the slot.

Decisions
---------

The plan leaves the following points open. The models take them as given here.

* A drop at the check stage holds, like any other operation, when a bypass takes stage 1. A beat then leaves the window in at most one place per cycle, so one `in_credit` pulse per cycle is enough.
* A displacement does not free the beat's window entry. The entry is freed when the beat opens the slot on its second issue.
* The read stage holds whenever the check stage holds, even when the read stage is empty, and no read issues in that cycle.
* The bypass, the read and the scan are decided from the state before the edge. The stage-4 operation that writes back on an edge still counts as in flight for a read on that edge.
* The scan picks at most one slot, which waits in a one-entry register. The eviction takes the read port ahead of any beat, so a beat of that row arriving in the meantime waits and is then dropped as late.
* A displacement or an eviction carries the sequence number of the row that leaves and does not keep the slot open, so no beat takes the bypass from it.
* An uncorrectable error in the tag and mask code of an open slot sends the row with `host_error` set, as for a data word, with the tag and mask from the copy. In a closed slot the copy only decides whether the beat is late.
* The sender's beats of one slot stay within half the tag range of the tag that the slot keeps.

Left out
--------

The models leave out the data values and the adder, the corrected (one-bit) errors, which change only a status event, and the age counter, the tick and `in_age_enable`, which the free choice of the scan covers. The crossbar arbitration and its grant register, the egress merge, `cfg_enable` and reset with its eight initial credits are not modelled. The pipeline model has no check errors, since the protocol model covers them. With two planes a bypass chain is one beat long, and with two window entries at most two beats of a slot wait at once. Three planes and three window entries were not tried, and the five-minute limit is likely to rule them out. The replay runs leave out, in addition, a second replay of a chunk, the fourth plane in the protocol model and the second slot in the pipeline model, as described for the second revision above. The top's sticky STATUS bit and its clear are not modelled.
