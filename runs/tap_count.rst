.. ============================================================================
.. tap_count.rst : trial synthesis and the choice of NUM_TAPS
.. ============================================================================

=====================================
Trial synthesis and the tap count
=====================================

The specification lets the first synthesis set the tap count N between 6 and
12, to come nearest the planned 33,000 cells. The whole macro was synthesized
with the project's synthesis script at the slow corner, with clock gating, at
4 threads. Table 1 gives the counts from ``counts.rpt`` and ``results.rpt``.

=========================  ===========  ===========  ===========  ==========
Build                      All cells    Logic cells  Registers    Area (um2)
=========================  ===========  ===========  ===========  ==========
N = 8, first RTL           82,608       78,488       8,452        1,632,659
N = 8, solver reworked     72,128       69,104       8,307        1,520,621
N = 6, solver reworked     66,955       64,255       7,278        1,433,935
Plan                       33,000                    5,690        1,139,500
=========================  ===========  ===========  ===========  ==========

Logic cells exclude buffers and tie cells. Areas include the six macros
(519,471 um2). The second and third rows were synthesized from commit
8b83c1d with only NUM_TAPS changed, in build/nsweep.

N = 6 is the nearest to the plan, so NUM_TAPS is 6. The design is still about
twice the planned size, and the excess is not in the tap count. Most of it is
in the solver (about 27,500 cells alone at N = 8 against 11,000 planned) and
the correlators (14,400 against 12,000). The solver has to hold up to three
bursts at once in its copy, core and derive stages to sustain one solve per
200 clocks when bursts end as little as 80 clocks apart (specification,
section 6.5), which takes about 2,350 flops of tap sets, R and p sets and
contexts, and eight multipliers. The design was neither padded nor cut to
reach the planned figure. The locked ceiling of 66,000 cells holds for logic
cells (64,255) but not for all cells (66,955), which is recorded as open.

The solver was reworked once before this choice (from 34,991 to 27,541 cells
in a synthesis of the solver alone, with function and clock counts
unchanged), and the correlators use three real products per complex product.
