Mutants, and part-selects that Yosys's Verilog dump simulates wrongly
=====================================================================

The first mutant run failed before drawing a mutant::

    error run: with no mutant on, run test=smoke of engine_tb does not pass on the RTL as Yosys reads it:
    record mismatch at beat 0 is 0100002d64040100, expected 0100000000040100

We simulated each engine module as Yosys reads it (read_slang, proc, flatten, write_verilog) in place of its source, with
the engine bench. Only ``bc_search_ctrl`` failed, and a comparison of its ports over time led to procedural writes with a
variable offset, such as ``cur_slots_q[4 * pick_child +: 4] <= pick_slot``. A four-line test showed the cause: Yosys
itself evaluates them correctly, but the Verilog it writes for them indexes a four-bit constant with a negative offset,
which Verilator reads as zero, so every write but the one at offset 0 is lost. Three such writes (the child slots, the
child's tail call and tail prediction) and the selection of the child order were rewritten as loops over constant
offsets. The function is the same, and both benches pass on the RTL and on the RTL as Yosys reads it.

Results after the rewrite (``signoff run ... --only lock,design,bench,mutants``):

=======  ======================  ==========================  ==========
level    all modules (bar 85%)   control (bar 70%)           time
=======  ======================  ==========================  ==========
engine   passed                  passed                      242 s
cluster  23 of 30 (76.7%)        passed                      1,608 s
=======  ======================  ==========================  ==========

Engine survivors: recoding digits of a phasing multiplier and of the metric squarer, the loader's trailer on an early
``well_last``, the word select of a shifted child, and the reset term of a clock-gate enable. Cluster survivors: mostly
mutants inside the engines that the cluster bench's small budgets do not reach, plus the call arbiter's first grant and a
link slice's skid path. Better tests for them are under way; the cluster's shortfall stands in ``signoff/pending``.
