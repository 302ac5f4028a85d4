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

Results
-------

The figures are from `make -C model` with four threads.

================= ========== ============= ========
model             states     rules fired   time
================= ========== ============= ========
slot protocol     5182640    91379912      58 s
pipeline          9633033    41562549      159 s
================= ========== ============= ========

Each check was also seen to fail. The make builds six variants, each with one constant changed, and requires the error named below.

======================== ===================================================== ===========================================
variant                  change                                                error reported
======================== ===================================================== ===========================================
messages_skip_range      sender may run half the tag range past the kept tag   beat dropped as late before its row left
messages_no_copy         decision uses the failed tag instead of the copy      beat dropped as late before its row left
pipeline_no_bypass_hold  check stage moves on while a bypass takes stage 1     stage 1 takes two operations
pipeline_drop_passes     a drop leaves the check stage during a bypass         two window entries freed in one cycle
pipeline_late_hold       hold threshold at the buffer depth                    output buffer overflows
pipeline_short_drain     drain allowed only 8 cycles                           pipeline does not drain with the host ready
======================== ===================================================== ===========================================

Findings
--------

With the decisions below, neither model found a fault in the plan.

The hold of the check stage and read stage is needed. Without it, a beat of slot B that reaches the check stage just as a beat of slot A is due at stage 1 by the bypass overwrites stage 1. The model reaches this four edges after the first beat of slot A entered stage 1, which is the case given for the bypass in the plan.

A hold that counts the row being pushed keeps the output buffer at or below its threshold, so the last entry of the buffer is never used. The plan now loads the hold from the occupancy before the edge alone, which leaves the last entry for the row that is pushed before the hold takes effect, and the model checks that rule (the variant with the threshold at the depth overflows the buffer).

A closed slot keeps its tag until a newer chunk opens it and never ages. When a slot sees no beat for half the tag range of its chunks (256 chunks of that slot, 32768 sequence numbers), the next chunk compares as older and every beat of it is dropped as late. The sender must not skip a slot for that long, or the scan must empty a closed slot whose age has reached the limit. The second choice lets a beat that arrives after that open a new partial row for an old sequence number.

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

The models leave out the data values and the adder, the corrected (one-bit) errors, which change only a status event, and the age counter, the tick and `in_age_enable`, which the free choice of the scan covers. The crossbar arbitration and its grant register, the egress merge, `cfg_enable` and reset with its eight initial credits are not modelled. The pipeline model has no check errors, since the protocol model covers them. With two planes a bypass chain is one beat long, and with two window entries at most two beats of a slot wait at once. Three planes and three window entries were not tried, and the five-minute limit is likely to rule them out.
