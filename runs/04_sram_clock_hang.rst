SRAM clocks on the register tree
================================

Stage reached: clock tree with repair, on the placed design of the first synthesis (42,297
cells). The eight SRAM clock pins were taken off core_clk before the tree was built, so that the
tree builder would not give them a tree of their own, and were hung on the register tree
afterwards. Three ways of hanging them were timed at SS with estimated wires. The hold-cell counts come from
the placement rebuilt with the bank gap of the next record.

The tree itself came out at 236 to 251 ps of latency at SS with 15 ps of skew and a worst
register clock slew of 60 ps (the aim), from 283 buffers on core_clk and 10 on cfg_clk.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM clock pin hung on
     - pin slew at SS
     - arrival at SS (early:late)
     - hold cells added
   * - the nearest ungated leaf net
     - 72 to 352 ps
     - 253:296 to 373:428 ps
     - not repaired
   * - its own BUFx4 on the nearest leaf net
     - 77 to 78 ps
     - 310:362 to 360:415 ps
     - not repaired
   * - its own BUFx12 on the leaf's parent net
     - 32 to 34 ps
     - 236:275 (K) to 278:322 (V)
     - 1,743
   * - the same, K and V one level higher
     - 32 to 34 ps
     - K and V 20 to 40 ps earlier
     - 1,590

Diagnosis
---------

A macro clock pin loads 25 fF, so on a leaf net it slowed the whole leaf, and on the V group's
leaf (76 um of wire) it reached 352 ps. The V channel holds only registers behind the value
array's clock gate, so the nearest ungated leaf is 76 um from the V pins, while the K and bank
pins have one within 1 to 25 um. With a buffer beside each pin, fed from the net that feeds the
leaf buffers, the macros stand at the level of the leaves: K and the banks within 30 ps of the
register mean (248 ps at SS) and V about 45 ps after it.

Before repair 592 of the hold ends under the 10 ps margin at FF were SRAM inputs, whose hold time
is 55 ps with the derate of the typical-only view. An earlier SRAM clock eases that hold and costs
input setup, which is tight only at the banks (70 to 144 ps at SS, the arbiter's same-cycle path).
Moving K and V one level up saved 150 hold cells of 1,743 and fed v_ram1 from the root, so it was
not kept. Clocking the macros one stage later doubled the hold cells, since it moves the hold
check the wrong way.

Fix
---

Each SRAM gets a BUFx12 beside its clock pin, fed from the parent net of the nearest ungated leaf
(``flow/cts.tcl``). Port registers stand within 11 to 16 ps of each tree's mean at SS and FF.
