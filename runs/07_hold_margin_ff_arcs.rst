Hold margin at FF and the fast view's XOR arcs
==============================================

Stage reached: timing studies on the routed layout of sign-off run 06, then a new synthesis and
layout with the changes below. Run 06 signed off with hold at FF of +7.5 ps, although the flow
repairs hold to 10 ps. Flat timing of a chip reads hold inside a block a few ps worse than the
block alone, so the block must keep its margin.

Where the margin went
---------------------

The worst FF hold endpoint of run 06 is the scan input of ``u_softmax.active``. Its slack was
read at each step on the same routed layout, one session loading the FF views alone.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - timing of the worst FF hold endpoint
     - slack (ps)
     - step
   * - flow, after hold repair on the global routes (estimated)
     - +10.06
     -
   * - flow, the router's extraction after detailed routing
     - +9.07
     - -1.0
   * - the same extraction with every cut resistance at 0
     - +7.85
     -
   * - sign-off's extraction (its FF SPEF)
     - +7.46
     - -1.6
   * - sign-off, timing check at FF
     - +7.53
     -

About 1 ps went from the global-route estimate to the extracted wires, and 1.6 ps lie between the
router's extraction and sign-off's on the same wires (data arrival 155.80 against 153.88 ps,
required time 146.74 against 146.42 ps). The router's extraction already uses the platform's
via resistances, so setting them again changes nothing. No repair ran on extracted wires, so
nothing took these 2.6 ps back.

The fast view's XOR arcs
------------------------

The kit's FF Liberty of the SIMPLE RVT cells is a link to a newer file. In it XOR2 and XNOR2
(x1, x2 and xp5) have a third, non-unate arc from each input to Y, and HAxp5 one from each input
to SN, which the SS view lacks. The flow reads the SS views first and then each corner's views,
so its FF scene finds no place for those arcs and drops them (STA-1122 in the flow's logs,
STA-1111 in OpenROAD). The conditional positive and negative unate arcs stay, so paths through
these cells are still timed at FF, only with the wrong arcs. Run 06's layout has 3,633 such
instances: XOR2x1 316, XOR2x2 2,057, XNOR2x1 198 and XNOR2x2 1,062. The xp5 cells and HAxp5
were already barred.

Sign-off's FF sessions read the FF views alone (its timing script loads only FF Liberty), so they
time every arc, and their logs have no STA-1122. Timed with sign-off's FF SPEF, the worst FF hold
is +7.53 ps in a session of the flow's kind and in one with FF alone, so the worst endpoint does
not pass through these cells. On a sampled path through XOR2x2 ``_44734_`` the flow's kind of
session put the data 2.58 ps later (268.15 against 265.57 ps), which is optimistic for hold by
that much.

Fixes
-----

- The seven masters are barred from synthesis and every repair, so synthesis maps the XORs to
  LVT and SLVT. Every post-route stage checks that no instance uses one of them. The flow's FF
  timing then equals a session that loads FF alone.
- A post-route timing stage repairs hold on the extracted layout at both corners to 13 ps, which
  is the block's 10 ps margin and 3 ps for the difference between the two extractions, and routes
  only the touched nets again (run 08).

The cost of the barred masters is leakage. The new synthesis has 43,037 cells (42,391 for run
06), with 4,162 XOR and XNOR cells in LVT and 99 in SLVT. Before the Vt recovery the standard
cells leak 33.73 uW at TT, against 24.4 uW in run 06 (sign-off's leakage of 1,055.6 uW less the
SRAMs' 1,031.2 uW). The Vt recovery of run 08 brings them back to 23.14 uW. The RVT twins of the
barred masters stay out of the recovery too, which holds 4,207 LVT cells back.

Not checked: whether sign-off's extraction or the router's is nearer to the truth. The margin
of 3 ps rests on one endpoint of one layout.
