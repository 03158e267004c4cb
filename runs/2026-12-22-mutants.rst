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
link slice's skid path. The benches then gained directed runs (see below).

Directed runs for the survivors
-------------------------------

The engine bench gained ``digits`` (CF and IE values that put every radix-4 digit pattern into every recoded transfer
digit) and ``short`` (engine packets whose ``well_last`` comes early or late, with random idle values on the link). The
cluster bench gained ``corners`` (clamped CF and IE above 1.0, full-range signals that clamp filled calls to 8, and an IE
whose fourth power reaches a rare digit), a check that no packet is held up for 1,000 cycles once started, and gaps in the
workload's source. The RTL is unchanged, so the same mutants are drawn.

=======  ======================  ==========================
level    all modules             control
=======  ======================  ==========================
engine   28 of 30                19 of 20
cluster  28 of 30                18 of 20
=======  ======================  ==========================

Six survivors remain, and no input reaches what they change. In the squarer a zero digit becomes minus zero, which the
next row's carry cancels exactly (all 65,536 magnitudes were checked). A child shifted by one word has zeros in positions
28 to 31 anyway. The loader's gated parameter registers have no reset and are always loaded before use. Column 0's west
call input is tied off, so the arbiter never grants it. A trailer on engine beat 1 is overwritten by the zero fill, and the
dispatcher never sends one. An extra state write in the first cycle of a reset goes to a slot that is written again before
it is read, and the metric total's extra add could only land at two lanes.
