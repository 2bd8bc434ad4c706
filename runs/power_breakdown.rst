.. ============================================================================
.. power_breakdown.rst : power of the folded RTL by unit and group
.. ============================================================================

==============================================
Power of the folded RTL by unit and group
==============================================

1 Baseline
==========

The baseline of release 1.4 is the RTL of release 1.3 (ECO 1 folded in,
commit 8c5d112) laid out with the flow of release 1.3 and no power fix, at
commit 484a250. Sign-off, run with ``--only timing,power,goals`` at each
grade, gave these figures.

=========================  ============  ============
Figure                     115 MHz       125 MHz
=========================  ============  ============
power_mw (workload, typ)   32.328        35.116
Setup slack, slow          1.388 ns      0.693 ns
Hold slack                 0.104 ns      0.104 ns
Synthesized cells          68,053        68,053
=========================  ============  ============

Release 1.3 gave 32.28 and 35.06 mW, 0.983 and 0.288 ns of setup and 0.096
ns of hold. The 0.39 ns that ECO 1 cost on the E4 path is gone: placement
puts the ld_start gate beside its NOR, and the worst setup path at 125 MHz is
0.69 ns, 0.015 ns better than release 1.2's 0.678 ns. ``make
power-check-grades`` on the same layout gave a full load of 35.62 mW of
standard cells at 115 MHz and 39.15 mW at 125 MHz (with 0.43 and 0.46 mW
of SRAMs), idle 1.67 mW (4.7%), and 99.4% of the flops behind gates.

2 Method
========

``make power-breakdown`` (scripts/power_breakdown.py) simulates the routed
netlist with the locked bench's workload case, without cell delays, twice:
over the whole run, as the sign-off command does, and over the power check's
full-load window (60 to 110 us at 115 MHz, scaled to 55.2 to 101.2 us at
125 MHz). The timer reads each dump with the views' typical SPEF and gives
every cell's internal, switching and leakage power. The script then sorts
each cell into a unit and a group.

- Unit: a cell named by the RTL hierarchy takes its unit from its name. The
  flat logic and the flow's buffers take the unit of the register, SRAM or
  output port that they feed, nearest first. A clock cell takes the unit
  of most of the sinks below it.
- Clock network: the cells traced from core_clk and ctrl_clk through
  buffers, delay cells and clock gates to the flop and SRAM clock pins.
  Their internal and leakage power are the buffers and gates (root gates
  are the four domain gates u_gate_*, every other gate is fine), and their
  switching power is split into wire and pin load by each clock net's wire
  and pin capacitance.
- Flop clock pins: each flop's internal power in a second pass in which
  every pin of every flop but the clock is held still, so that what is left
  is the power of its clock pin.
- Registers: the rest of the flops' power. Combinational: every other cell
  with a signal pin. SRAMs: the macros' own figures.

The groups add up to the timer's total within 0.2% or the script fails. It
was seen to fail when the accumulators' rows were taken out of the per-cell
file. What the figures leave out:

- Glitches. The simulation has no cell delays, like the sign-off command's,
  so neither figure counts glitch power in the logic. The correlators and
  the FIR, whose multipliers feed adders, would show most of it.
- The sign-off command's own extraction. Sign-off gave 32.33 mW where this
  breakdown gives 32.64 mW from the views' SPEF; the 1% was not traced.
- The power of the clock ports' own nets, which no cell drives.

A whole-run breakdown takes about 16 minutes a grade, most of it the timer
reading a 4.6 GB dump.

3 Baseline by group and unit
============================

Table 1 gives the groups. The flops' clock pins are 43% of the power at
both grades and in both runs. The clock network as a whole, with those pins,
is 68%.

.. table:: Table 1 Baseline power by group (mW, typical corner)

   ======================  ============  =============  ============  =============
   Group                   115 workload  115 full load  125 workload  125 full load
   ======================  ============  =============  ============  =============
   clock buffers                  3.605          3.921         3.911          4.254
   root gates                     0.012          0.012         0.013          0.013
   fine gates                     0.334          0.344         0.361          0.371
   clock wire                     1.861          2.022         2.021          2.197
   clock pin load                 2.361          2.581         2.564          2.802
   flop clock pins               14.034         15.380        15.250         16.715
   registers                      3.180          3.714         3.455          4.035
   combinational                  6.909          7.603         7.508          8.261
   SRAMs                          0.303          0.425         0.329          0.461
   spares, decap, fill            0.040          0.040         0.040          0.040
   clock network                 22.207         24.260        24.121         26.353
   total                         32.638         36.041        35.452         39.150
   ======================  ============  =============  ============  =============

Table 2 gives the units. The correlators, the FIR and the scheduler draw
71% of the workload power at 115 MHz.

.. table:: Table 2 Baseline power by unit (mW, typical corner)

   ==============  ============  =============  ============  =============
   Unit            115 workload  115 full load  125 workload  125 full load
   ==============  ============  =============  ============  =============
   u_corr                11.525         12.519        12.526         13.608
   u_fir                  7.045          7.735         7.657          8.406
   u_sched                4.690          5.221         5.097          5.675
   u_refwin               2.916          3.359         3.169          3.651
   u_interp               2.519          2.782         2.738          3.023
   u_solver               2.477          2.927         2.692          3.181
   u_passthru             0.731          0.745         0.795          0.809
   u_regs                 0.184          0.177         0.184          0.177
   u_store                0.176          0.199         0.191          0.217
   u_regs_core            0.148          0.149         0.161          0.162
   other                  0.227          0.228         0.242          0.241
   total                 32.638         36.041        35.452         39.150
   ==============  ============  =============  ============  =============

4 Largest shares and their fixes
================================

The flops' clock pins are the largest share, and within them the registers
of table 3, which see every edge of their root domain and load in few of
them. The figures are each register's clock-pin power in the full-load
window at 115 MHz, from the second pass of the breakdown.

=========================================  =====  ===========  ==================
Register                                   Bits   Clock pins   Loads in
=========================================  =====  ===========  ==================
u_corr.acc_r, acc_p                        960    3.382 mW     1 clock of 8
u_sched.ho_ctx                             255    1.032 mW     a hand-off
u_fir.hist                                 256    0.995 mW     1 clock of 8
u_sched.pend_taps and pending context      250    about 1.0    a load aside
u_fir.taps                                 192    0.746 mW     3 clocks a burst
u_interp.product, xq, coef                 256    0.996 mW     2 clocks of 8
u_corr operands                            86     0.302 mW     1 clock of 8
u_fir.est_i, est_q                         24     0.094 mW     1 clock of 8
=========================================  =====  ===========  ==================

Each has a load condition in the RTL already, so the fix for each is a fine
clock gate on that condition, and the expected saving is its clock-pin
power times the share of clocks in which the gate is shut, less about 0.03
mW a gate: 7.3 mW at full load at 115 MHz, about 6.6 mW in the workload
(specification, section 14.3). The next shares, the clock buffers (3.9 mW)
and the clock nets' wire and pin load (4.6 mW), fall with the gating where
a gate shuts a whole subtree, so the tree itself is changed only if the
breakdown after gating still shows them as a large share. The logic (7.6
mW), most of it the correlators' and the FIR's multipliers, would need
operand isolation, an enable added only for power; it is left for a later
attempt if the gating falls short. SRAMs draw 0.4 mW and the hold padding
of the south outputs and SRAM inputs is not a candidate.

5 Gates that synthesis infers
=============================

Synthesis turns 626 register bits into 107 gates, almost all in the
scheduler's queue and the register bank, and leaves the enables of the
other 5,420 enabled bits as multiplexers. Nine runs of synthesis on the
whole design tried to make it infer more, and two on the correlators alone.

===================================================  ======================
Setting                                              Bits gated
===================================================  ======================
as built                                             626 in 107 gates
a weight on power with the workload's activity       76 in 1 gate
the fewest bits per gate set to 1                    626
registers free to be joined                          153
gates that the reset shuts                           626
the two resets named as reset inputs                 626
generated clocks on the root gates' outputs          153
the reset ports' exceptions left out                 626
the exceptions between the clocks left out           626
one period for all paths                             626
the root gates replaced by wires                     626
the correlators alone as the top                     1,398 in 236 gates
the correlators behind the reset synchronizer        1,398 in 236 gates
===================================================  ======================

Alone, the correlators get their gates, also behind the reset synchronizer
with test_mode held at 0. Why the whole design differs was not found. The
gates of table 3 are therefore instances of the RTL's clock-gate cell, as
the pass-through's, the status beat's and the scheduler's sample gate
already were (specification, section 11).
