Slice hold repair after the tree, with stitched chains
======================================================

Run: ``make slice-views NUM_CORES=8`` on the slice with its chains stitched by
location and ``scan_en`` left free in the flow, so that the shift paths get hold
repair too. The timing repair after the tree stopped::

    [INFO RSZ-0046] Found 7920 endpoints with hold violations.
        0 | ... | -95.938 | -50752.656 | timeout_limit[1]$_DFF_P_/SI
    final | ... | -28.316 |   -121.893 | timeout_limit[1]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 9053 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The tree was built again in a scratch session and the hold slack of every
failing endpoint was read at FF with the constraints' 8 ps of uncertainty and no
flow margin. Almost all failures were on two kinds of path.

======================= ========= =================================================
endpoints               failing   cause
======================= ========= =================================================
SI from the previous QN 2,008     chain links between flops behind a clock gate and
                                  free flops, which the tree clocks up to 50 ps apart
D from ``in_data``      1,623     the window entries, behind their gates, are clocked
                                  48 ps after the mean arrival that the budgets use
wdata of the regfiles   256       the macro's own hold requirement
======================= ========= =================================================

Most chain failures lay between -10 and -20 ps. With the flow's margin of 20 ps
on top, nearly every chain link and every window bit needed a buffer of its own.

Fix
---

Within each stretch of a chain, the flops behind one clock gate now follow each
other, so that a chain changes between gated and free flops a few times per
stripe instead of at most links. The chains grew from about 2,100 to 8,700 um of
wire each. The flow's hold margin went from 20 to 10 ps, which still leaves the
4 to 6 ps that flat timing reads worse inside a partition.

=============================== =============== ===============
after the tree (placement RC)   before          after
=============================== =============== ===============
endpoints failing hold          7,920           2,846
hold buffers inserted           9,053, stopped  2,216
worst hold slack (flow margin)  -28.3 ps        +9.0 ps
worst setup slack at SS         not reached     +4.4 ps
=============================== =============== ===============

Global route then added 238 more hold buffers, with no overflow and 2.1 ps of
setup slack.
