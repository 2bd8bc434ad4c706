=========================
First placement of the RTL
=========================

The first full RTL (82,608 cells after synthesis) went through synthesis,
floorplan, power grid, scan replacement, global placement, chain stitching
and detailed placement with ``make place`` at 4 threads. Timing met at the
slow corner with 5% derates, but the design is 2.5 times the planned size, so
the floorplan check fails utilization and the chain length, and the
equivalence check found no answer.

1 Size
======

Synthesis reported the following counts (``build/flow/synth/counts.rpt``).
An earlier build of the same RTL, before its owners' edits, gave 93,384
cells and 8,851 registers.

==================================  ==============  ===========
Item                                Result          Plan
==================================  ==============  ===========
All cells                           82,608          33,000
Registers                           8,452           5,690
Logic cells, no buffers or ties     78,488
Cell area with macros               1,632,659 um2   1,139,500
==================================  ==============  ===========

The locked ceiling is 66,000 cells. At the planned outline the placed
utilization is 83.5% against 53%, and the global placer's least feasible
density was 0.88. The outline stays sized for the planned 620,000 um2 of
standard cells until the RTL's size is settled.

2 Placement and timing
======================

The table gives the figures after detailed placement, from
``build/flow/reports/4_dplace.rpt``. Hold is with ideal clocks.

=========================  =========
Figure                     Result
=========================  =========
Setup WNS / TNS (slow)     0.537 / 0.000 ns
Hold WNS                   -0.557 ns
Overflow                   0.099
Port buffers               191 in, 166 out
Repair buffers             521
Runtime                    synthesis 34 s, floorplan 1 s, grid 1 s, placement 23 s
=========================  =========

3 Checks
========

``make check-floorplan`` passed 24 items and failed two:

::

   FAIL  utilization            83.5% of the core (cells 1275645 um2, macros 519471 um2), target 53% +/- 7 points
   FAIL  scan chains            9 chains of 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1017, 267 flops; ...

``make early`` gave SIGNOFF PARTIAL in 3 min 10 s, with lock, constrained,
sdc and exceptions passing in both modes.

``make equivalence`` ran for 15 min 41 s at 4 threads and ended with no answer:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
   which may be core_rst_n=0, ctrl_rst_n=0

Two variants were started from the same inputs: the reset named and held
for 4 clocks, and registers paired by name with clock gates read as
enables.

4 Later build
=============

The whole CI part (``make -k ci``) was run again on the RTL of
``e61bb86``, at 4 threads, in 2 min 58 s. The table compares the two builds.

==============================  ==============  ==============
Figure                          First build     e61bb86
==============================  ==============  ==============
Cells after synthesis           82,608          72,128
Registers                       8,452           8,307
Setup WNS / TNS (slow)          0.537 / 0.000   0.659 / 0.000 ns
Hold WNS (ideal clocks)         -0.557          -0.523 ns
Placed utilization              83.5%           78.3%
Core chains                     1,017 to 1,024  1,005
Equivalence                     no answer       equal (29 s)
Early sign-off                  PARTIAL         PARTIAL
==============================  ==============  ==============

The floorplan check still fails utilization and chain length, both from the
design's size. Clock tree, routing and IR drop were not run.
