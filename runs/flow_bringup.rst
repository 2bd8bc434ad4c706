============
Flow bring-up
============

The flow from synthesis to detailed placement was brought up on a stand-in
netlist before the RTL existed: the top's ports, the six SRAM macros with
their wrappers, a four-register pass-through, port registers and one
synchronizer in each direction (787 flops, 1,231 cells). The stand-in was
kept in the build folder and never committed. The run decided the power
grid's form and showed each stop of the flow failing on a bad input.

1 Power grid
============

The first grid had Metal5 straps across the whole core, joined to the
Metal1 rails and to the TopMetal1 straps. The power grid generator stopped:

::

   [WARNING PDN-0178] Remaining channel (10.0800, 230.3600) - (2093.7600, 245.9200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 and Metal5 are both horizontal, so the rails only meet a Metal5
strap that lies exactly over them, and the generator takes every rail
between two straps for an unconnected channel. The rails now go to the
TopMetal1 straps through stacked vias, and the Metal5 straps form a grid of
their own over each SRAM, at a 12.6 um pitch, so that each of the VDD!,
VDDARRAY! and VSS! bands (the shortest under 40 um) is crossed by both nets.
A first macro grid at a 50.4 um pitch missed the slot store's VDD! band:

::

   [WARNING PSM-0039] Unconnected instance u_slots.g_64x64.u_sram/VDDARRAY! at location (1701.140um, 20.787um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

With the 12.6 um pitch both supplies pass the grid check. The Metal5 straps
therefore cross the SRAMs' pins but not the rows of the central band, which
differs from the specification's power grid section. No IR-drop figure was
taken.

2 Stops on bad inputs
=====================

Each stop was run once on a damaged input. The table lists what was damaged
and what stopped the run.

=============================  ========================  ===========================================
Damaged input                  Stage                     Result
=============================  ========================  ===========================================
SDC line naming no port        synthesis                 exit 2, SDC-002 as an error
SDC line naming no port        floorplan                 exit 1, "constraints: 4 warnings"
Output delay of e_stat_* cut   floorplan                 exit 1, "65 unconstrained endpoints"
Macro past the core edge       floorplan                 exit 1, "macro placement: 2 faults"
No grid over the SRAMs         power grid                exit 1, "Unconnected instance ... VDD!"
South bank turned N, one       check_floorplan.py        exit 1, orientation and offset fail
s_ts pin moved 4.8 um
Last flop of chain 0 renamed   check_floorplan.py        exit 1, "chains ending on a synchronizer's
as a synchronizer first stage                            first stage: ['scan_in[0]']"
DEF missing                    check_floorplan.py        exit 2, "check could not run"
=============================  ========================  ===========================================

3 Figures
=========

The figures below come from ``make place check-floorplan equivalence`` with the
stand-in file list, at 4 threads. Hold is before the clock tree, with ideal
clocks. Every stage took under 3 s, and equivalence of the placed netlist
with the RTL under ``scan_en`` = 0 took 1 s.

==================  ==========================================
Item                Result
==================  ==========================================
Die                 2,103.84 x 1,054.62 um (aspect 1.995)
Core margin         10.08 um (x), 11.34 um (y)
Corridor            424.80 um
Scan chains         8 x 88 to 90 flops, 1 x 69 flops
Setup WNS / TNS     1.237 / 0.000 ns
Hold WNS            -0.225 ns
Overflow            0.099
Utilization         27.6% (the stand-in is small)
Early sign-off      SIGNOFF PARTIAL: sdc, constrained, exceptions pass
==================  ==========================================

The floorplan check passed every item but utilization, which it must fail on
a netlist of this size. Routing, clock tree and IR drop were not run.
