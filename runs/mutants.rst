Bench and mutants
=================

`signoff run signoff/NAME.toml --only lock,design,bench` and `--only mutants` at both levels.

At commit c99e9f5 the ten runs of the bench passed at both levels (29 s), with `FIGURE egress_gbps 230.4` from the workload and `FIGURE latency_cycles 15` from the latency run. Mutants missed their bars::

    top:   fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)
    slice: fail all: 80 % (at least 85), 24 of 30 caught

Most survivors were in the slot ages (rtl/joiner_slot_table.sv lines 57 to 60), in the round-robin pointer of one slice's crossbar grant, in one slice's SEC-DED decoder and in the copy of the tag. A mutant at the top sits in one slice instance, and the directed tests used only some slices, so a fault in the others went unseen.

The bench then gained the runs `ages` (a partial row in every slot of every slice, with time bounds on the eviction, several limits and scales) and `contention` (round-robin fairness for every slice, no eviction of rows whose beats wait in a disabled slice's window), and its ECC, bypass and credit cases were spread over all eight slices with tags that cover every bit. At commit 78c98d8:

=========== ============= ================= ======
level       all (bar 26)  control (bar 14)  time
=========== ============= ================= ======
top         28 of 30      19 of 20          380 s
slice       29 of 30      19 of 20          113 s
=========== ============= ================= ======

Survivors that remain: the data word 2 decoder bit 46 in one slice (INJECT flips only bits 5 and 6 of data word 0, so that bit is never corrected); the initial credit count when an entry is freed during the credit return after reset (very likely unreachable, since the ports open four cycles after the slices, but not proved); `check_advance` stuck at 1 in one slice; one bit of the window's age order in one slice; and the normalization limit of one lane for results that come out subnormal after deep cancellation. Each is listed in Joiner verification, Not checked.

The fold, timeout and contention runs then gained a last part each (Joiner verification, section Runs), aimed at three of the survivors: the lane's normalization limit, the read stage's eviction flag during a hold, and the window's age order against a reused entry. At commit 4c76ec0:

=========== ============= ================= ========================================
level       all (bar 26)  control (bar 14)  survivor
=========== ============= ================= ========================================
top         29 of 30      20 of 20          correction of data bit 46 of word 2
slice       30 of 30      19 of 20          initial credit count during the return
=========== ============= ================= ========================================

Each new part was run with its mutant and failed, and passed without it. The two survivors are out of the bench's reach. INJECT flips only bits 5 and 6 of data word 0, and the bench drives the design at its ports alone. The initial-credit rule cannot be reached, because the first entry is freed two edges after the last initial credit returns. Both are listed in Joiner verification, Not checked.
