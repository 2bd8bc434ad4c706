.. ============================================================================
.. two_instance_ocv.rst : timing models under on-chip variation
.. ============================================================================

=============================================
Timing models under on-chip variation
=============================================

1 Starting point
================

The two-instance comparison timed both views without derates, and the three
SPEF views carried the same RC. Timed as sign-off times the macro, with the
functional mode's uncertainties and its 5% early and late derates on both
sides, the nominal models of the layout rebuilt from commit 3a53e77 were
optimistic at slow and typical:

::

   slow_1p08V_125C setup: model 4.335 against flat 4.168 at abut_ts[27]
   slow_1p08V_125C hold: model 3.349 against flat 3.171 at abut_ts[25]
   two instance: FAIL, 4 misses

A check arc of a model contains the input path and the capture clock's
insertion inside the macro, about 2.4 ns at slow. Flat timing takes that
insertion early and the input path late for setup, and the reverse for hold.
The chip's derates cannot reach either part inside the arc, which gives
about 5% of their sum.

2 Corner parasitics
===================

Sign-off extracts once, with IHP's rules (the same file as the platform's
rcx_patterns.rules) and the via resistances of the technology LEF. It then
writes each corner's SPEF with the capacitance unit scaled, as the SPEFs in
the folder of a timing run show:

::

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
   typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

The old views came from the router's extraction. Its vias had the 2 ohm of
the routed database instead of the LEF's 20 ohm, which gave a median net
resistance of 16% of sign-off's. With the LEF's via resistance the router's
extraction still gave 7% more capacitance than sign-off's (median over
77,842 nets), and its options for coupling reach, context depth and exact
pricing did not change that. The views therefore extract with OpenROAD from
the routed DEF, as sign-off does, and scale ground and coupling capacitance
by 1.12, 1.00 and 0.88. Each net's total capacitance and resistance then
equals sign-off's within 0.001% at every corner. The Liberty models and
the flat view read these SPEFs.

3 Models
========

OpenSTA's ``set_timing_derate`` without ``-cell_delay``, ``-cell_check`` or
``-net_delay`` derates cell and net delays, and leaves timing checks alone.
``write_timing_model`` computes a setup arc from the session's late data
arrival less the early capture latency, plus the register's check, and a
hold arc from the reverse. A model written with the mode's derates on
therefore has the right check arcs, but clock-to-output arcs that the chip
would derate a second time. The earlier trial used such a model for every
arc (Second plan review, scheduler change and sign-off, section 4).

Each corner's session now writes the model twice, with the mode's derates and
then without. ``flow/views/merge_checks.py`` takes the nominal model and
replaces its check groups with the derated model's. It stops when the two
models differ in their arcs, or when no check value changed. The chip
derates the model with the mode's own ``set_timing_derate -early 0.95`` and
``-late 1.05``, as the integration notes say.

The first attempt at slow gave -10 ps (setup) and +1 ps (hold) on all 57
abutment nets, and the other corners followed. Table 1 compares the largest
differences, model slack less flat slack.

=================  ======  =========================  ==========================
Corner             Check   Before                     After
=================  ======  =========================  ==========================
slow_1p08V_125C    setup   +167 ps (abut_ts[27])      -10 ps (abut_comp_q[1])
slow_1p08V_125C    hold    +177 ps (abut_ts[25])      +1 ps (abut_comp_valid)
typ_1p20V_25C      setup   +111 ps (abut_ts[27])      -3 ps (abut_ts[22])
typ_1p20V_25C      hold    +111 ps (abut_comp_i[2])   +1 ps (abut_comp_valid)
fast_1p32V_m40C    setup   +72 ps (abut_ts[27])       -2 ps (abut_comp_valid)
fast_1p32V_m40C    hold    +73 ps (abut_comp_i[2])    +1 ps (abut_comp_valid)
=================  ======  =========================  ==========================

"Before" is the old views and the old SPEFs, timed by the new comparison.
"After" is ``make two-instance THREADS=4`` on a copy of the same build
folder:

::

   slow_1p08V_125C  setup  57  3.782  3.792  -0.010  abut_comp_q[1]   pass
   slow_1p08V_125C  hold   57  2.973  2.971  +0.001  abut_comp_valid  pass
   two instance: PASS

A 5% ``-cell_check`` derate on the model instances moved the slow boundary
slack by -51 ps (setup) and +85 ps (hold). Setting it back to 1.0 on the
instances restored the figures, so the integration notes ask for exactly
that where the chip derates cell checks.

4 Checks on bad inputs
======================

In a copy of the views, the setup arc of n_ts[6] in the slow model was moved
by 150 ps, and ``make two-instance`` was run on that copy. It failed, and
make stopped:

::

   slow_1p08V_125C setup: model 3.800 against flat 3.959 at abut_ts[6]
   two instance: FAIL, 1 miss

``merge_checks.py`` given the nominal model as the derated one stopped with
exit status 1, because no check arc differed.

5 Not checked
=============

The shift mode has no model, and the boundary has no recovery or removal
arcs, so neither was compared. The flat view reports that 377 loads of 371
nets are not joined to their drivers, as before. These are the macro's port
nets, which each instance's SPEF holds only up to the pin. The clock report
still times on the router's extraction with nominal RC. The whole sign-off
was not run on these views.
