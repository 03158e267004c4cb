Engine width and placed timing
==============================

The plan's 90 um by 130 um engine was sized for 4,800 um2 of cells. The first placement of the real RTL at 90 um reached
72.8% at global placement, and the floorplan check failed as it should::

    Utilization 72.8% (target 56% +- 5)

We then placed at 104 um and 110 um, and set 110 um in ``flow/lib/asap7.mk`` from the arithmetic there: 6,180 um2 of cells
at 56% of the core less the macros needs 11,040 um2, and adding the macros' 3,180 um2 over a core height of 129.7 um gives
110 um.

=======  =======  ===========  ========  ========  ===========
variant  width    utilization  WNS (ps)  TNS (ps)  hold at FF
=======  =======  ===========  ========  ========  ===========
w104     104 um   59.5%        -3.8      -3.8      not read
w110     110 um   55.7%        -4.8      -49.1     -6.6 ps
r1       110 um   56.1%        +20.2     0         -6.2 ps
=======  =======  ===========  ========  ========  ===========

w104 and w110 used the RTL before the part-select rewrite (see the mutant record), r1 the RTL after it; the netlists differ
in mapping only. In w110 the worst path ran from the flow-vector SRAM's output through a ripple of ``MAJx2`` cells (the
17-bit residual subtraction) into ``u_result.residual_q``. In r1 the same path is the worst at +20.2 ps.

Figures of r1 (``make -C flow engine-report engine-check FLOW_VARIANT=r1 CHECK_ODB=3_place.odb`` and
``scripts/report_paths.tcl``)::

    Cells: 41927   R 56.4%   SL 12.8%   L 30.8%
    slow: setup WNS 20.2 ps, TNS 0.0 ps, hold WNS 1.6 ps
    fast: setup WNS 368.1 ps, TNS 0.0 ps, hold WNS -6.2 ps
    recursion loop   u_extend.g_wide.u_phasing.carry[15]/D   arrival 1015.3   slack 91.6 (MET)
    queue registers  u_queue.head_entry[131]/D               arrival 1041.5   slack 68.5 (MET)
    pins above 90 ps: 87
    Utilization 56.1% (target 56% +- 5)
    Scan chains: 4 of 4, 6547 flops

The recursion loop (DR2) has 92 ps to spare and the queue 69 ps. The SLVT share is 12.8% against 25%. The 87 pins above
90 ps are the count that the stepping must fix (DR15), against an allowance of 3% of the instances, about 1,250. Hold is
repaired after the clock tree, which this run did not reach.
