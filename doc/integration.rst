.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

======================================
gorzow_pcc integration notes
======================================

1 Hand-off
==========

gorzow_pcc is delivered as a hard macro for a column of four instances, one
for each concurrent return carrier. ``make views`` writes the files of
table 1 into build/views/ from the routed database, and ``make gds`` writes
the layout.

========================================  ============================================
File                                      Contents
========================================  ============================================
gorzow_pcc.lef                            abstract: pins, TopMetal1 supply pins,
                                          obstructions from Metal1 to TopMetal1
final.gds (build/flow/)                   layout, pins on their drawing and pin layers
gorzow_pcc.v                              routed netlist, without fill cells
gorzow_pcc_slow_1p08V_125C.lib            timing model, slow corner
gorzow_pcc_typ_1p20V_25C.lib              timing model, typical corner
gorzow_pcc_fast_1p32V_m40C.lib            timing model, fast corner
gorzow_pcc_CORNER.spef                    parasitics with the corner's RC (section 4)
gorzow_pcc_func.sdc, gorzow_pcc_shift.sdc the macro's constraints by mode
gorzow_pcc.pins.txt                       pin placement: pin, edge, layer, x, y
========================================  ============================================

2 Column
========

The south pins carry the north pins' signals at the same x offsets and on the
same layer (Metal4), so one instance's s_* pins abut the next instance's n_*
pins with no routing. The first instance's n_* pins and the last one's s_*
pins connect to the chip. Every north input and south output is registered at
the pin, and the composite takes exactly 4 core clocks through each instance.

The north input budget of -0.2 / 3.1 ns and the south output budget of -0.5 /
3.1 ns assume that the register clocks of two neighbours differ by at most
0.7 ns, the insertion window of the specification, section 11. The chip's
tree must therefore bring core_clk to the instances' pins with a skew that,
added to the macros' own spread, stays inside that window.

3 Clocks and resets
===================

core_clk (115 MHz) enters at mid-west and ctrl_clk (50 MHz, asynchronous) at
mid-east. Both are driven by the chip at the macro's pin and have their
insertion delay inside the macro: about 2.5 ns at the slow corner, 1.6 ns at
typical and 1.1 ns at fast (figures from ``make clock-report`` on the routed
database). The Liberty models carry these latencies in their arcs.

core_rst_n and ctrl_rst_n are asynchronous, active low, and released through
synchronizers inside the macro. Either may be asserted alone. After core_rst_n
ends the macro initializes its stores for 512 core clocks and then sets
STATUS.core_ready.

4 Timing models
===============

The Liberty models are written from the routed layout with the macro's
functional constraints, without the ports' driving cells, with clocks
propagated and one corner per session. Each model is timed on the SPEF of
its corner. Every SPEF is extracted by OpenROAD from the routed DEF with the
platform's rules and the via resistances of the technology LEF, which is the
extraction that sign-off makes. Its capacitance, coupling included, is then
scaled as sign-off scales it for the corner, as table 2 shows. Resistance is
the same at every corner.

=================  ====================  ===================
Corner             RC                    Capacitance scale
=================  ====================  ===================
slow_1p08V_125C    maximum               1.12
typ_1p20V_25C      nominal               1.00
fast_1p32V_m40C    minimum               0.88
=================  ====================  ===================

A model holds two kinds of arcs, listed in table 3. The delay arcs are
nominal, so the chip derates them as it derates its own cells. The check
arcs at the inputs contain the input path and the capture clock's insertion
inside the macro, which the chip's derates cannot reach. They are therefore
written with the macro's own 5% derates. A setup arc holds the late input
path and the early insertion, and a hold arc the early path and the late
insertion.

====================================  ==========================================
Arcs                                  Derates inside the arc
====================================  ==========================================
rising_edge (clock to output),        none
min_clock_tree_path,
max_clock_tree_path
setup_rising, hold_rising             early 0.95 and late 1.05 on cells and nets
====================================  ==========================================

Apply the chip's early and late derates to the instances as to any cell,
with ``set_timing_derate -early`` and ``-late`` and no type option, which
derate cell and net delays but not check arcs. The check arcs must not be
derated again. Where the chip derates cell checks (``-cell_check``), set
that derate back to 1.0 on the instances::

   set_timing_derate -cell_check -early 1.0 [get_cells INSTANCES]
   set_timing_derate -cell_check -late  1.0 [get_cells INSTANCES]

A global 5% ``-cell_check`` derate left on the instances changes the
boundary slack at the slow corner by -51 ps for setup and by +85 ps for
hold, which is optimistic.

``make two-instance`` times two abutted instances both ways, as sign-off
times the macro: propagated clocks, the corner's SPEF on the flat side, and
the functional mode's clocks, uncertainties and derates on both sides. The
check fails when the model and flat slack of any abutment net differ by more
than 100 ps. Table 4 gives the largest differences on the layout rebuilt
from commit 3a53e77, where a positive difference means that the model is
optimistic.

=================  =============================  =============================
Corner             Setup, largest difference      Hold, largest difference
=================  =============================  =============================
slow_1p08V_125C    -10 ps (abut_comp_q[1])        +1 ps (abut_comp_valid)
typ_1p20V_25C      -3 ps (abut_ts[22])            +1 ps (abut_comp_valid)
fast_1p32V_m40C    -2 ps (abut_comp_valid)        +1 ps (abut_comp_valid)
=================  =============================  =============================

5 Power
=======

VDD and VSS are TopMetal1 vertical straps across the whole macro, which are
its supply pins. The chip's TopMetal2 straps connect to them, and TopMetal2 is
otherwise free over the macro. Signals use Metal2 to Metal5. The macro's own
static IR drop is limited to 3% of 1.08 V, fed at the TopMetal1 pins, and the
chip's grid drop adds to it.

6 Test
======

scan_en and test_mode are held at 0 in functional mode. In shift mode both
are 1 and both clocks run at 25 MHz. There are 12 scan chains: scan_in[k] to
scan_out[k], chains 0 to 10 on core_clk and chain 11 on ctrl_clk, each of at
most 656 flops. With test_mode = 1 each reset port drives its flops directly.
