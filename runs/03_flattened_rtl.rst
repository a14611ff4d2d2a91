Mutants on the flattened RTL
============================

Stage reached: the sign-off command's coverage and mutants checks on the RTL.

The mutants check reads the RTL with Yosys, flattens it and simulates the flat module. Before it
drew any mutant, its run of the testbench with no mutant on failed::

    error run: with no mutant on, run test=workload of attn_engine_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL ... output beat 0: 010000000000000f, expected 00fdf8fd0001010a

The same ten runs passed on the RTL itself. Two registers were written at a variable position
(``pack[8*position +: 8]`` in the output stage, ``pack[16*key[1:0] +: 16]`` in the score writer).
Flattening turns each into a slice of the written byte taken at a negative offset, which is legal
Verilog and which Icarus reads as the standard says, but which Verilator 5.046 reads at offset
zero. Every byte but the first was therefore written as 0. Both writes now go through constant
selects in a loop. A Yosys equivalence proof of each module before and after (314 and 580 points)
showed no change of function.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - mutants caught, all
     - mutants caught, control
   * - before the fix
     - not drawn
     - not drawn
   * - after the fix
     - 25 of 30
     - 17 of 20
   * - with the slot-reuse run
     - 27 of 30
     - 17 of 20

Coverage passed at 98.6% of lines and 98.2% of branches.

Six mutants survive. Two leave a valid bit without its reset (score writer ``b_valid``, value
array ``s2_valid``), which the reset of the stage in front clears at the second reset edge, so
only a core reset of one cycle would show them, below the specified minimum of four. One leaves
the softmax clock gate open, which changes no output. One inverts a bit of an exp2 rounding mask
in lane 1, and a sweep of all 65,536 score differences found no value where it changes the
probability. One keeps the score array's capture flag from holding, which matters only if the
writer is refused for about 48 cycles of a group, which the bank schedule never does. One loads
the writer's product register during a stall with the value it already holds. No test was found
that shows any of these, and they stay listed here.
