.. ============================================================================
.. integration.rst : notes for the chip integrator
.. ============================================================================

======================================
gorzow_pcc integration notes
======================================

1 Hand-off
==========

gorzow_pcc is a hard macro of 2,475.84 x 1,243.62 um on IHP SG13G2 for a
column of four instances, one for each concurrent return carrier. Table 1
lists its views. The committed ones lie in views/, each stamped with the make
target that wrote it, and the sign-off command compares them with the views
rebuilt from the routed layout. The others are built from committed files
and never committed.

==================================  ============  ============================================
File                                Folder        Contents
==================================  ============  ============================================
gorzow_pcc.lef                      views/        abstract: pins, TopMetal1 supply pins,
                                                  obstructions from Metal1 to TopMetal1
gorzow_pcc_slow_1p08V_125C.lib      views/        timing model, slow corner
gorzow_pcc_typ_1p20V_25C.lib        views/        timing model, typical corner
gorzow_pcc_fast_1p32V_m40C.lib      views/        timing model, fast corner (estimate)
gorzow_pcc_func.sdc                 views/        boundary constraints of func mode, 115 MHz
gorzow_pcc_func_125.sdc             views/        boundary constraints of func mode, 125 MHz
gorzow_pcc.pins.txt                 views/        pin placement: pin, edge, layer, x, y
final.gds                           build/flow/   layout (``make gds``)
gorzow_pcc.v                        build/views/  routed netlist without fill cells
gorzow_pcc_CORNER.spef              build/views/  parasitics with the corner's RC (section 6)
gorzow_pcc_shift.sdc                build/views/  constraints of shift mode
==================================  ============  ============================================

``make views`` writes all but the GDS into build/views/ from the routed
database, and ``make update-views`` copies the committed kinds into views/.
The SRAMs have no -40 C view, so every figure at the fast corner rests on
their -55 C view and is an estimate.

2 Grades
========

The macro comes in two speed grades, which are one layout and one set of
views signed off under two functional constraints. Table 2 lists them. The
chip uses the boundary SDC of the grade that it runs, and the same LEF,
Liberty models and pin file serve both, since the models hold no period.
The sample rate is the core clock over 8 clocks per sample, and every
output keeps its clock-by-clock behaviour at either grade.

=======  ==========  ============  =======================  ==========================
Grade    core_clk    Sample rate   Boundary SDC             Sign-off configuration
=======  ==========  ============  =======================  ==========================
115 MHz  8.695 ns    14.375 Msps   gorzow_pcc_func.sdc      signoff/gorzow_pcc.toml
125 MHz  8.0 ns      15.625 Msps   gorzow_pcc_func_125.sdc  signoff/gorzow_pcc_125.toml
=======  ==========  ============  =======================  ==========================

The two boundary SDCs differ only in the period of core_clk and in the
bound on the crossings between core_clk and ctrl_clk, which is one core
period. The port budgets, insertion, hold, shift mode and ctrl_clk are the
same. The figures that follow the period are the setup slack, the boundary
setup slack of two abutted instances (section 6, table 8) and the power.
In release 1.5 the standard cells draw 24.88 mW at full load at 115 MHz and
27.02 mW at 125 MHz (typical corner, workload case, ``make power-check``),
with idle power at 6.0% of it at both grades.

3 Column
========

The south pins carry the north pins' signals at the same x offsets and on
the same layer (Metal4), so one instance's s_* pins abut the next instance's
n_* pins and need no routing. gorzow_pcc.pins.txt gives every pin's edge,
layer and centre. The first instance's n_* pins and the last one's s_*
pins connect to the chip. Every north input and south output is registered
at the pin, and the composite takes exactly 4 core clocks through each
instance.

Table 3 gives the port budgets of the abutment, against the mean clock
arrival at the macro's registers.

==========  ===========  =============  =============
Ports       Direction    Minimum (ns)   Maximum (ns)
==========  ===========  =============  =============
n_*         input        -0.2           3.1
s_*         output       -0.5           3.1
==========  ===========  =============  =============

The minimum budgets keep hold met across the abutment as long as the register
clocks of two neighbours differ by at most 0.7 ns, the insertion window of
the specification, section 11. The chip must deliver core_clk to the
instances' pins so that its own skew between neighbours, added to the
macros' spread, stays inside that window. Two abutted instances on one clock
net have a boundary hold slack of 1.19 ns at fast and 3.04 ns at slow, with
the mode's derates (``make two-instance``), which is the room left for the
chip's skew between neighbours at hold. Hold does not depend on the grade.

4 Clocks and resets
===================

Table 4 gives what the chip must deliver at each clock pin, and the
insertion inside the macro from ``make clock-report`` on the routed layout of
release 1.5 (built from commit 9968322), timed on the views' SPEFs (derates
off).

==========  =========  ==================  ===============  ===============  ===============
Clock       Pin        Frequency           Slow (ns)        Typical (ns)     Fast (ns)
==========  =========  ==================  ===============  ===============  ===============
core_clk    mid-west   115 or 125 MHz      2.249 to 2.620   1.416 to 1.634   0.957 to 1.106
ctrl_clk    mid-east   50 MHz, async       2.468 to 2.502   1.531 to 1.562   1.022 to 1.051
==========  =========  ==================  ===============  ===============  ===============

The Liberty models carry these insertions in their arcs. core_rst_n and
ctrl_rst_n are asynchronous and active low. Inside the macro each asserts
at edge 0 and releases at a later rising edge of its clock (specification,
section 2), so a pulse between two rising edges resets the domain for one
clock, and every output changes only within its output delay after an edge,
also when a reset asserts.
Either may be asserted alone at any time. After core_rst_n ends, the macro
initializes its stores for 512 core clocks and then sets STATUS.core_ready.

5 Test
======

scan_en and test_mode are held at 0 in functional mode. In shift mode both
are 1 and both clocks run at 25 MHz, and each reset port then drives its
flops directly. Table 5 gives the chains. Each runs from scan_in[k] to
scan_out[k], and chains of several instances can be joined by the chip.
Release 1.5 stitches every chain again, so the order of flops on each chain
and every test pattern differ from earlier releases.

=========  ==========  =========
Chains     Clock       Flops
=========  ==========  =========
0 to 9     core_clk    654 each
10         core_clk    645
11         ctrl_clk    268
=========  ==========  =========

6 Timing models
===============

The Liberty models are written from the routed layout with the macro's
functional constraints, without the ports' driving cells, with clocks
propagated and one corner per session. Each model is timed on the SPEF of
its corner. Every SPEF is extracted by OpenROAD from the routed DEF with the
platform's rules and the via resistances of the technology LEF, which is the
extraction that sign-off makes. Its capacitance, coupling included, is then
scaled as sign-off scales it for the corner, as table 6 shows. Resistance is
the same at every corner.

=================  ====================  ===================
Corner             RC                    Capacitance scale
=================  ====================  ===================
slow_1p08V_125C    maximum               1.12
typ_1p20V_25C      nominal               1.00
fast_1p32V_m40C    minimum               0.88
=================  ====================  ===================

A model holds two kinds of arcs, listed in table 7. The delay arcs are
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
the functional mode's clocks, uncertainties and derates on both sides, once
for each grade. The check fails when the model and flat slack of any
abutment net differ by more than 100 ps. Table 8 gives the worst boundary
slack and the largest differences on the routed layout of release 1.5,
where a positive difference means that the model is optimistic. The
differences are the same at both grades, and only the setup slack moves
with the period.

=================  ====================  ====================  ========================  ========================
Corner             Setup slack, 115 MHz  Setup slack, 125 MHz  Setup, largest diff.      Hold, largest diff.
=================  ====================  ====================  ========================  ========================
slow_1p08V_125C    3.865 ns              3.171 ns              -10 ps (abut_comp_valid)  +1 ps (abut_comp_valid)
typ_1p20V_25C      5.642 ns              4.947 ns              -3 ps (abut_comp_valid)   +1 ps (abut_comp_valid)
fast_1p32V_m40C    6.617 ns              5.922 ns              -2 ps (abut_comp_valid)   +1 ps (abut_comp_valid)
=================  ====================  ====================  ========================  ========================

7 Power
=======

VDD and VSS are vertical TopMetal1 straps across the whole macro, which are
its supply pins. The chip connects to them from TopMetal2 straps, and
TopMetal2 is otherwise free over the macro. Signals use Metal2 to Metal5. The
macro's own static IR drop is limited to 3% of 1.08 V, fed at the TopMetal1
pins, and the chip's grid drop adds to it.

8 Spare cells and decoupling
============================

The macro holds 45 islands of spare cells for a metal-only change, named
``spare_iNN_`` and listed in the specification (section 10.6). Each island
holds two inv_1, a buf_2, two nand2_1, two nor2_1, an a22oi_1, an a21oi_1, an
o21ai_1, an xor2_1, an xnor2_1, a mux2_1 and one sdfrbpq_1 scan flop, with
five tielo and one tiehi that tie every input. Outputs are open. The flop's
clock, data, scan data and scan enable are tied low and its reset high, so
it is in no scan chain and on no clock tree. The islands lie on a grid of
about 307 x 305 um over the core, with more on the grid's inner corners over
the correlators, the solver and the FIR. No standard cell lies more than
307 um (Manhattan) from an island or a spare flop, within the
340 um that the specification allows. Every spare is free. build/flow/reports/spares.rpt lists each
island's place.

A metal-only change disconnects a spare's inputs from its tie net, connects
them and its output to the changed nets, and routes those nets again with
every other wire and every cell in place. The spares are under dont_touch in
the layout database, so that the flow's repair neither uses nor removes them,
and a later change can list them by their prefix.

About 56,000 decoupling cells (sg13g2_decap_8 and sg13g2_decap_4) give
1.79 nF between VDD and VSS, over the correlators, the solver and the FIR
first. One clock's charge at full load needs 1.03 nF besides the cells' own
0.47 nF to hold the droop within 10% of 1.2 V if no charge came from the
chip's grid within that clock (specification, section 10.7), so the macro
holds 1.7 times that. They are in the netlist as cells with
supply pins only, and LVS expects them.

9 Left to the chip
==================

The following were not run inside the macro and are left to the chip:

- metal fill and the density rules, which were not run on the macro's GDS
- DRC and LVS inside the six SRAMs, which sign-off treats as black boxes
  (their abstract and Liberty views from the kit)
- the -40 C view of the SRAMs, for which the -55 C one stands in at the
  fast corner

10 Known limitations
====================

- The macro holds about twice the 33,000 cells of the requirements'
  estimate (specification, section 9.2), at the minimum tap count.
- The fast-corner figures are estimates (section 1).
- The model check arcs carry the macro's own 5% derates; a chip that times
  with other derates must time the column flat or write the models again.
- A CTRL write does not reach bursts already loaded, since CTRL applies from
  each load instant for the whole burst (review finding E2). With a
  4,096-sample burst running, a host that clears adapt_en and writes the
  slot's taps sees them overwritten by the burst's write-back, which ends at
  most 332 core clocks after the burst's last sample at N = 6
  (specification, section 6.5). Cancelling cannot be stopped within a burst
  either. No register shows when the write-back has passed, but the burst's
  status beat leaves with it, so the host should write a slot's taps only
  after the beats of every burst of that slot loaded before the core took
  the CTRL write.
- A core reset of one instance holds its s_comp_valid low from edge 0 of
  its core_rst_n (specification, section 2, and review finding E5), so
  every instance below it in the column loses the composite until the reset
  ends. Their bursts in a span slip at the missing valids, and descriptors
  whose load instants fall in the gap are dropped as late. The samples that
  do pass are whole.

11 Release 1.3: ECO 1, and its fold into the RTL
=================================================

Release 1.3 was release 1.2 changed in metal only (ECO 1). Every cell of
1.2 stayed in place with its master, and five spare cells took the two
fixes of the review of 1.2 (design review, table 3). From release 1.4 the
two fixes are in the RTL: the layout is built again from it, the new
register core_ready_seen is an ordinary flop of the register bank, and
every spare cell is free again. The record of the change on the 1.2
database, with the spares that it used, stays in the run record of release
1.3 (runs/release_1_3.rst) and in release 1.3's commit, which also holds
its scripts and configurations.

11.1 What changes for the chip and its software
-----------------------------------------------

Table 11 lists the changes seen at the ports and registers.

=================================  ===================================  ==========================================
Event                              Release 1.2                          Release 1.3
=================================  ===================================  ==========================================
ctrl_rst_n alone                   CTRL reads 3, the core keeps the     The bank sends CTRL = 3 to the core after
                                   values last written                  the reset (interface, section 3.2)
core_rst_n alone                   The core runs with 1 and 1, CTRL     The bank sends CTRL to the core again
                                   reads the values last written        once core_ready rises
Load instant while a burst waits   The load goes ahead; at a 7-clock    No load: the descriptor is dropped as
for its hand-off                   cadence a waiting burst is lost      late at the next sample, with its beat
                                   with its beat, and the queue keeps   (specification, section 3.4)
                                   one entry until core_rst_n
=================================  ===================================  ==========================================

Software that writes CTRL again after each reset, as 1.2 needed, works
unchanged. A driver no longer needs that write, but a burst whose load
instant comes within 15 core clocks after core_ready rises (16 at 125 MHz)
can still take the reset values (interface, section 3.2). No register, port
or timing model arc is added or removed. In release 1.3 chain 11 held 268
flops, the new register at its end; release 1.4 stitches every chain again
(section 5), so a pattern set written for an earlier release must be
written again.
