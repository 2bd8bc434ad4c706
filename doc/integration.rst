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
gorzow_pcc_CORNER.spef                    extracted parasitics, one file per corner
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

The Liberty models are written without on-chip variation, from the macro's
constraints with the ports' driving cells removed, one corner per session.
Apply the chip's own derates to them as to any cell. On two abutted
instances the models' boundary slack is within 9 ps of flat extracted timing
at every corner without derates (``make two-instance``). With 5% derates on
both, the models are up to 178 ps optimistic at the slow corner, because a
model's arcs carry the clock path inside the macro without the early and late
split that flat timing applies to it. Keep at least that margin on the
abutment paths, or time the column flat.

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
