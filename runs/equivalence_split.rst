======================
Equivalence in two jobs
======================

The CI proves the placed netlist equal to the RTL. On the first full RTL
(82,608 cells) one job from the RTL to the placed netlist, guided by
synthesis's hints, ran 15 min 41 s at 4 threads and found no relation:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
   which may be core_rst_n=0, ctrl_rst_n=0

The hints name synthesis's nets, and placement had added 878 buffers and
resized cells, so the search had little to follow. Two variants also ended
without an answer at a 900 s budget: the resets named and held for 4 clocks
(budget used up), and registers paired by name with clock gates read as
enables (1,747 points differed against unpaired registers).

The proof was split in two. The synthesis netlist goes against the RTL with
free registers and its own hints, and the placed netlist against the
synthesis netlist register by register, since layout renames no register
(scan replacement keeps each flop's name). Both hold ``scan_en`` at 0 and
leave ``scan_out`` out.

The table compares the runs. The split run is on the next build of the RTL
(77,608 cells).

=========================================  ==========  ==============
Job                                        Time        Verdict
=========================================  ==========  ==============
RTL against placed netlist, one job        941 s       no answer
Same, resets named                         900 s       no answer
Same, registers paired                     about 600 s no answer
Synthesis netlist against placed netlist   1.7 s       equivalent
Split run, both jobs (``make equivalence``)    32 s        equivalent
=========================================  ==========  ==============

Glitches on clocks and resets and the clock crossings are not judged by
these jobs (``control_rule: off``).
