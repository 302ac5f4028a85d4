Placement and supply check
==========================

flow/common/check_place.tcl checks a placed database for what CI must refuse besides unconstrained endpoints and unmatched constraints, which `signoff run --early` judges: an illegal placement, a macro outside the core, off the grid, loose or overlapping another, an unconnected supply pin and a supply net in pieces.

Its first run, on the slice's placed database of commit 93cc9b9, failed::

    FAIL  supply pin input835/VDD is unconnected
    FAIL  supply pin input835/VSS is unconnected
    checked 5 macros and 43552 instances
    FAIL  3396 placement and supply problems

The input buffers and repair cells that placement adds had no supply connection, because the flow runs `global_connect` only when the grid is built. The placement hook now ends with `global_connect`, and the rerun at commit dbb0b99 (`make slice-place slice-check`) passed::

    checked 5 macros and 43552 instances
    PASS  placement and supplies

Timing was unchanged (+89.0 ps at SS).
