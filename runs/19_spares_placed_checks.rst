Run 19: sign-off's logic, equivalence and crossing checks on the placed netlist with spares
==========================================================================================

Stage reached: ``signoff run signoff/attn_engine_spares.toml -D stage=3_place --only
design,size,structure,equiv,rtl,crossings`` on release 1.4's placed layout (run 20), twice. The
spare flip-flops are registers that the RTL lacks, and the revision's tie cells are kit cells
that the RTL instantiates, so these checks were tried on the placed netlist before the first
whole sign-off. The flow had by then run once to the final layout (run 21), which takes three
minutes here, so the placed netlist was not judged before the full flow as planned.

First attempt
-------------

Every check that reads the layout's netlist stopped before judging anything::

    ERROR rtl          0 of 1 items passed, 7 s
            error run: yosys exited with 1: .../layout/final.v:194252: ERROR: Cannot add cell
            `\spare_00_tielo' because a signal with the same name was already created at
            .../layout/final.v:45214.7-45214.21!
    ERROR structure    0 of 1 items passed, 7 s
    ERROR crossings    0 of 1 items passed, 7 s
    ERROR equiv        0 of 1 items passed, 16 s
    SIGNOFF FAIL attn_engine_spares (not signed off): 2 passed; failed: equiv, rtl, structure, crossings

The spare cell stage had named each cluster's tie net after its TIELO instance
(``spare_00_tielo``), which the layout database allows and Verilog does not. The fault was the
stage's naming, not sign-off's. The net is now ``spare_NN_low``, and the flow was run again from
the spare cell stage. The cells, places and timing were the same as before, since only names
changed.

Second attempt
--------------

::

    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  crossings    2 of 2 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  rtl          7 of 7 items passed, 293 s
    SIGNOFF PARTIAL attn_engine_spares (not signed off): 6 passed

The equivalence with the synthesized netlist and with the RTL accepted the 132 spare flip-flops
without a setting: they feed only the scan chains, which are compared with scan_en held at 0. The
comparison with the RTL rests on random cycles for 687 of its 24,885 compare points (the output
stage's split multiplier), as for releases 1.0 to 1.3. No crossing was found, and the structure
check found the listed latches, constant outputs and unread inputs only, so the spares' open
outputs and tied inputs need no entry. Sign-off's synthesis count is 42,542 cells (42,418 logic
cells), 7,943 of them registers.

The same checks ran on the final layout in run 22. The flow's own equivalence check on the
placed netlist, with the scan chains, passed in both attempts.
