.. ============================================================================
.. worst_paths.rst : worst paths by group and hold at the abutment
.. ============================================================================

==========================================
Worst paths and hold at the abutment ports
==========================================

1 Layout and timing
===================

The routed layout of commit 3a53e77 (RTL of 07fd9ae) was rebuilt with
``make gds THREADS=4`` and reproduced the flow figures of the last sign-off
run (routed WNS 0.875 ns, hold 0.050 ns). Sign-off's timing group
(``signoff run`` with ``--only timing``) ran on a copy of it, through a copy
of the configuration whose files name the copied layout. ``make
worst-paths`` then timed the same DEF once more in one OpenROAD session for
each mode and corner. Each session reads sign-off's
extracted SPEF of its corner (max RC at slow, min RC at fast) and the mode's
SDC with its 5% early and late derates, and propagates the clocks. The SPEF
is read before the SDC, so that the port budgets pick their reference
register on extracted arrivals, and again after it, as sign-off does.

Table 1 compares the worst slacks with sign-off's figures. Every endpoint of
the lists in section 2 was also compared with sign-off's slack for the same
endpoint and check, and none differed by more than 0.0005 ns, which is the
rounding of the reports.

=====  ======  ==========  ==========  =========  ==========
Mode   Corner  Setup (ns)  Sign-off    Hold (ns)  Sign-off
=====  ======  ==========  ==========  =========  ==========
func   slow    0.668       0.668358    0.243      0.242693
func   fast    3.278       3.277847    0.028      0.027526
shift  slow    1.293       1.292908    0.307      0.307047
shift  fast    5.823       5.822787    0.099      0.099163
=====  ======  ==========  ==========  =========  ==========

The target writes one report for each mode and corner into
build/worst_paths/. It first runs sign-off's parasitics check through the
configuration in PATHS_CONFIG, which by default is the project's and so
extracts build/flow. For a layout elsewhere, PATHS_DEF names its DEF, and
either PATHS_CONFIG names a copy of the configuration that points at it or
PATHS_SPEF names the parasitics folder of a sign-off run on it. The figures
here were made the second way, from the timing runs' own parasitics.
PATHS_PORTS names the ports whose full paths are added (n_ts[21] and
s_ts[21] by default).

2 Worst path of each group
==========================

The excerpts below come from the reports of section 1. Long data paths are
cut where marked, and the clock paths are given in full.

2.1 Functional setup, core_clk, slow corner
-------------------------------------------

::

   Startpoint: u_solver.u_core.taps[96]$_DFFE_PP_
   Endpoint: u_solver.u_core.p0[34]$_DFF_P_
   Path Group: core_clk
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock core_clk (rise edge)
      0.000    0.000   clock source latency
      0.002    0.002 ^ core_clk (in)
      0.743    0.745 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.451    1.196 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.169    1.364 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.152    1.516 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.202    1.718 ^ u_gate_solver.u_cell/GCLK (sg13g2_slgcp_1)
      0.162    1.880 ^ clkbuf_0__000269_/X (sg13g2_buf_8)
      0.182    2.062 ^ clkbuf_2_0_0__000269_/X (sg13g2_buf_16)
      0.192    2.254 ^ clkbuf_3_1_0__000269_/X (sg13g2_buf_16)
      0.191    2.445 ^ clkbuf_4_6_0__000269_/X (sg13g2_buf_16)
      0.176    2.621 ^ clkbuf_6_42__f__000269_/X (sg13g2_buf_8)
      0.189    2.810 ^ clkbuf_leaf_227__000269_/X (sg13g2_buf_4)
      0.003    2.812 ^ u_solver.u_core.taps[96]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      0.831    3.643 v u_solver.u_core.taps[96]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      0.519    4.162 ^ _071324_/Y (sg13g2_a22oi_1)
      0.217    4.379 v remap17665/Y (sg13g2_nand3_1)
      0.184    4.562 ^ _082967_/Y (sg13g2_a21oi_1)
      0.198    4.761 v _097328_/Y (sg13g2_nand4_1)
      ...
      0.125   10.000 ^ _120024_/Y (sg13g2_nor2b_1)
      0.162   10.162 ^ _120026_/Y (sg13g2_xnor2_1)
      0.000   10.162 ^ u_solver.u_core.p0[34]$_DFF_P_/D (sg13g2_sdfrbpq_1)
              10.162   data arrival time
      8.695    8.695   clock core_clk (rise edge)
      0.000    8.695   clock source latency
      0.002    8.697 ^ core_clk (in)
      0.672    9.369 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.408    9.777 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.153    9.929 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.137   10.067 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.183   10.250 ^ u_gate_solver.u_cell/GCLK (sg13g2_slgcp_1)
      0.146   10.396 ^ clkbuf_0__000269_/X (sg13g2_buf_8)
      0.165   10.561 ^ clkbuf_2_0_0__000269_/X (sg13g2_buf_16)
      0.183   10.744 ^ clkbuf_3_0_0__000269_/X (sg13g2_buf_16)
      0.173   10.916 ^ clkbuf_4_2_0__000269_/X (sg13g2_buf_16)
      0.145   11.062 ^ clkbuf_6_18__f__000269_/X (sg13g2_buf_8)
      0.168   11.229 ^ clkbuf_leaf_109__000269_/X (sg13g2_buf_4)
      0.001   11.231 ^ u_solver.u_core.p0[34]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     -0.260   10.971   clock uncertainty
      0.196   11.167   clock reconvergence pessimism
     -0.337   10.830   library setup time
              10.830   data required time
               0.668   slack (MET)

The path crosses 34 cells of the solver core's multiply-accumulate logic in
one core period, behind a clock-to-output of 0.83 ns. The launching register
(taps[96], an sg13g2_sdfrbpq_1) drives 126 fF at a fan-out of six with a
0.65 ns slew. The next step would be a stronger flop or a buffer on that
fan-out, which is worth about 0.3 ns, before any change to the logic.

2.2 Functional setup, ctrl_clk, slow corner
-------------------------------------------

::

   Startpoint: e_reg_addr[6] (input port clocked by ctrl_clk)
   Endpoint: u_regs.ind_failed$_DFFE_PP0P_
   Path Group: ctrl_clk
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock ctrl_clk (rise edge)
      0.000    0.000   clock source latency
      0.002    0.002 ^ ctrl_clk (in)
      0.200    0.202 ^ ctrl_clk_pad16798/X (sg13g2_dlygate4sd1_1)
      0.206    0.408 ^ ctrl_clk_pad16797/X (sg13g2_dlygate4sd1_1)
      0.209    0.617 ^ ctrl_clk_pad16796/X (sg13g2_dlygate4sd1_1)
      0.208    0.825 ^ ctrl_clk_pad16795/X (sg13g2_dlygate4sd1_1)
      0.209    1.034 ^ ctrl_clk_pad16794/X (sg13g2_dlygate4sd1_1)
      0.210    1.244 ^ ctrl_clk_pad16793/X (sg13g2_dlygate4sd1_1)
      0.208    1.452 ^ ctrl_clk_pad16792/X (sg13g2_dlygate4sd1_1)
      0.525    1.976 ^ ctrl_clk_pad16791/X (sg13g2_dlygate4sd1_1)
      0.291    2.268 ^ clkbuf_1_0__f_ctrl_clk/X (sg13g2_buf_8)
      0.136    2.404 ^ clkbuf_leaf_2_ctrl_clk/X (sg13g2_buf_16)
      0.169    2.573 ^ clkbuf_1_2__f_ctrl_clk/X (sg13g2_buf_8)
      0.145    2.717 ^ clkbuf_leaf_7_ctrl_clk/X (sg13g2_buf_16)
      0.003    2.720 ^ u_regs.cfg_pending$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      9.000   11.720 v input external delay
      0.004   11.724 v e_reg_addr[6] (in)
      0.110   11.834 v input14725/X (sg13g2_buf_1)
      0.127   11.961 ^ _060817_/Y (sg13g2_nor2_1)
      0.102   12.063 v _060823_/Y (sg13g2_nand2_1)
      0.204   12.267 ^ _060824_/Y (sg13g2_nor2_1)
      ...
      0.149   14.992 ^ _079417_/Y (sg13g2_o21ai_1)
      0.106   15.098 v _079418_/Y (sg13g2_o21ai_1)
      0.000   15.099 v u_regs.ind_failed$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
              15.099   data arrival time
     20.000   20.000   clock ctrl_clk (rise edge)
      0.000   20.000   clock source latency
      0.002   20.002 ^ ctrl_clk (in)
      0.181   20.183 ^ ctrl_clk_pad16798/X (sg13g2_dlygate4sd1_1)
      0.187   20.369 ^ ctrl_clk_pad16797/X (sg13g2_dlygate4sd1_1)
      0.189   20.558 ^ ctrl_clk_pad16796/X (sg13g2_dlygate4sd1_1)
      0.189   20.747 ^ ctrl_clk_pad16795/X (sg13g2_dlygate4sd1_1)
      0.189   20.936 ^ ctrl_clk_pad16794/X (sg13g2_dlygate4sd1_1)
      0.190   21.125 ^ ctrl_clk_pad16793/X (sg13g2_dlygate4sd1_1)
      0.188   21.313 ^ ctrl_clk_pad16792/X (sg13g2_dlygate4sd1_1)
      0.475   21.788 ^ ctrl_clk_pad16791/X (sg13g2_dlygate4sd1_1)
      0.264   22.052 ^ clkbuf_1_0__f_ctrl_clk/X (sg13g2_buf_8)
      0.123   22.175 ^ clkbuf_leaf_2_ctrl_clk/X (sg13g2_buf_16)
      0.153   22.328 ^ clkbuf_1_2__f_ctrl_clk/X (sg13g2_buf_8)
      0.139   22.467 ^ clkbuf_leaf_6_ctrl_clk/X (sg13g2_buf_16)
      0.002   22.468 ^ u_regs.ind_failed$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
     -0.600   21.868   clock uncertainty
      0.000   21.868   clock reconvergence pessimism
     -0.362   21.506   library setup time
              21.506   data required time
               6.407   slack (MET)

The register port's input budget of 9.0 ns of the 20 ns period sets this
path, and the decode behind it passes two sg13g2_buf_1 cells (0.87 ns
together). Nothing is needed here. If the budget grows, those two buffers
would be sized first.

2.3 Functional hold, fast corner
--------------------------------

::

   Startpoint: n_ts[21] (input port clocked by core_clk)
   Endpoint: u_passthru.c0_ts[21]$_DFF_PP0_
   Path Group: core_clk
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock core_clk (rise edge)
      0.000    0.000   clock source latency
      0.001    0.001 ^ core_clk (in)
      0.225    0.226 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.163    0.389 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.061    0.450 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.060    0.510 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.077    0.587 ^ u_gate_solver.u_cell/GCLK (sg13g2_slgcp_1)
      0.055    0.642 ^ clkbuf_0__000269_/X (sg13g2_buf_8)
      0.069    0.712 ^ clkbuf_2_0_0__000269_/X (sg13g2_buf_16)
      0.080    0.792 ^ clkbuf_3_0_0__000269_/X (sg13g2_buf_16)
      0.075    0.867 ^ clkbuf_4_0_0__000269_/X (sg13g2_buf_16)
      0.065    0.932 ^ clkbuf_6_2__f__000269_/X (sg13g2_buf_8)
      0.072    1.004 ^ clkbuf_leaf_15__000269_/X (sg13g2_buf_4)
      0.002    1.005 ^ u_solver.u_copy.pn[229]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     -0.200    0.805 v input external delay
      0.002    0.807 v n_ts[21] (in)
      0.168    0.975 v input14799/X (sg13g2_buf_1)
      0.112    1.086 v hold21296/X (sg13g2_buf_1)
      0.000    1.087 v u_passthru.c0_ts[21]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
               1.087   data arrival time
      0.000    0.000   clock core_clk (rise edge)
      0.000    0.000   clock source latency
      0.001    0.001 ^ core_clk (in)
      0.248    0.249 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.180    0.430 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.067    0.497 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.066    0.563 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.058    0.621 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_16)
      0.054    0.675 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_8)
      0.072    0.747 ^ clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)
      0.094    0.841 ^ clkbuf_leaf_5_core_clk/X (sg13g2_buf_16)
      0.096    0.937 ^ u_passthru.u_c0_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.075    1.011 ^ clkbuf_0__000264_/X (sg13g2_buf_8)
      0.091    1.102 ^ clkbuf_leaf_5__000264_/X (sg13g2_buf_8)
      0.002    1.104 ^ u_passthru.c0_ts[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.050    1.154   clock uncertainty
      0.000    1.154   clock reconvergence pessimism
     -0.095    1.059   library hold time
               1.059   data required time
               0.028   slack (MET)

The north composite inputs hold the ten worst hold endpoints of core_clk.
Their padding is what the -0.2 ns input budget needs, and the small slack
comes from where the padding was sized (section 3). The worst ctrl_clk hold
path (0.061 ns, e_reg_wdata[10] into u_regs.wdata[42]) has no hold cell
and would be the next to need one if the register port's hold budget were
tightened.

2.4 Shift setup, reset recovery, slow corner
--------------------------------------------

The bound on core_rst_n is a max delay without clock latency, so the path
has no clock to expand.

::

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_refwin.bank_q[112]$_DFF_PP0_
   Path Group: path delay
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000 ^ input external delay
      0.011    0.011 ^ core_rst_n (in)
      0.132    0.143 ^ load_slew19135/X (sg13g2_buf_2)
      0.113    0.256 ^ rebuffer714/X (sg13g2_buf_1)
      0.127    0.383 ^ load_slew19065/X (sg13g2_buf_1)
      0.164    0.547 ^ load_slew19136/X (sg13g2_buf_2)
      0.160    0.707 ^ load_slew19137/X (sg13g2_buf_1)
      ...
      0.161    6.561 ^ load_slew16952/X (sg13g2_buf_2)
      0.161    6.722 ^ load_slew16765/X (sg13g2_buf_2)
      0.163    6.886 ^ load_slew16766/X (sg13g2_buf_2)
      0.152    7.037 ^ load_slew19132/X (sg13g2_buf_2)
      0.155    7.192 ^ load_slew16767/X (sg13g2_buf_2)
      0.002    7.194 ^ u_refwin.bank_q[112]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
               7.194   data arrival time
      8.695    8.695   max_delay
     -0.208    8.487   library recovery time
               8.487   data required time
               1.293   slack (MET)

The core reset reaches the far reference bank through 44 buffers in a
chain and the test-mode bypass mux, 7.2 ns from the pin. A buffer tree for
core_rst_n behind the mux would be tried next and should take several
nanoseconds off. The same chain sets the functional recovery
slack (2.603 ns from the synchronizer at slow).

2.5 Shift hold, fast corner
---------------------------

::

   Startpoint: scan_in[4] (input port clocked by core_clk)
   Endpoint: u_passthru.s_comp_i[8]$_DFF_PP0_
   Path Group: core_clk
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000   clock core_clk (rise edge)
      0.000    0.000   clock source latency
      0.001    0.001 ^ core_clk (in)
      0.225    0.226 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.163    0.389 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.061    0.450 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.060    0.510 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.077    0.587 ^ u_gate_solver.u_cell/GCLK (sg13g2_slgcp_1)
      0.055    0.642 ^ clkbuf_0__000269_/X (sg13g2_buf_8)
      0.069    0.712 ^ clkbuf_2_0_0__000269_/X (sg13g2_buf_16)
      0.080    0.792 ^ clkbuf_3_0_0__000269_/X (sg13g2_buf_16)
      0.075    0.867 ^ clkbuf_4_0_0__000269_/X (sg13g2_buf_16)
      0.065    0.932 ^ clkbuf_6_2__f__000269_/X (sg13g2_buf_8)
      0.072    1.004 ^ clkbuf_leaf_15__000269_/X (sg13g2_buf_4)
      0.002    1.005 ^ u_solver.u_copy.pn[229]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      0.000    1.005 v input external delay
      0.002    1.008 v scan_in[4] (in)
      0.070    1.078 v input14822/X (sg13g2_buf_4)
      0.047    1.125 v u_passthru.s_comp_i[8]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
               1.125   data arrival time
      0.000    0.000   clock core_clk (rise edge)
      0.000    0.000   clock source latency
      0.001    0.001 ^ core_clk (in)
      0.248    0.249 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.180    0.430 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.067    0.497 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.066    0.563 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.058    0.621 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_16)
      0.054    0.675 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_8)
      0.072    0.747 ^ clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)
      0.072    0.819 ^ clkbuf_2_2__f_core_clk/X (sg13g2_buf_1)
      0.057    0.876 ^ clkbuf_leaf_8_core_clk/X (sg13g2_buf_4)
      0.074    0.950 ^ u_passthru.u_c3_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.068    1.018 ^ clkbuf_0__000261_/X (sg13g2_buf_8)
      0.068    1.086 ^ clkbuf_leaf_0__000261_/X (sg13g2_buf_8)
      0.002    1.088 ^ u_passthru.s_comp_i[8]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.050    1.138   clock uncertainty
      0.000    1.138   clock reconvergence pessimism
     -0.112    1.026   library hold time
               1.026   data required time
               0.099   slack (MET)

The scan-in port has a hold budget of 0 ns from the mean arrival, and the
head flop of chain 4 is clocked 0.083 ns after the reference register at
this corner, derates included. Only the port buffer lies between them. A
hold margin of its own on the chain heads would be the next step if the
tester's skew needs more than 0.1 ns.

2.6 Crossing between the clocks, slow corner
--------------------------------------------

The crossings are bounded by one core period without clock latency, so
these paths have no clock to expand either.

::

   Startpoint: u_regs.ind_wdata[30]$_DFFE_PP_
   Endpoint: u_regs_core.ind_rdata[30]$_DFF_P_
   Path Group: path delay
      Delay     Time   Description
   -----------------------------------------------------------
      0.000    0.000 ^ u_regs.ind_wdata[30]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      0.733    0.733 v u_regs.ind_wdata[30]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      1.061    1.794 ^ _061452_/Y (sg13g2_a22oi_1)
      1.209    3.003 ^ rebuffer3744/X (sg13g2_buf_1)
      0.506    3.508 v _061453_/Y (sg13g2_nand4_1)
      0.000    3.508 v u_regs_core.ind_rdata[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
               3.508   data arrival time
      8.695    8.695   max_delay
     -0.400    8.295   library setup time
               8.295   data required time
               4.786   slack (MET)

Most of the 3.5 ns is a wire across the die driven by two weak cells
(1.06 ns and 1.21 ns). The bound leaves 4.8 ns, so nothing is needed. If it
were tightened, rebuffer3744 would be upsized first. The worst path in the
other direction (u_regs_core.ind_rdata[13] into u_regs.rdata[13]) has
5.663 ns of slack.

2.7 Ten worst endpoints
-----------------------

Tables 2 to 8 list the ten worst endpoints of each group, with their slack
in ns.

Table 2 holds functional setup at the slow corner.

====  ====================================  ======  ======================================  ======
Rank  core_clk (setup)                      Slack   ctrl_clk (setup)                        Slack
====  ====================================  ======  ======================================  ======
1     ``u_solver.u_core.p0[34]$_DFF_P_/D``   0.668  ``u_regs.ind_failed$_DFFE_PP0P_/D``      6.407
2     ``u_solver.u_core.p0[27]$_DFF_P_/D``   0.688  ``u_regs.e_reg_rdata[3]$_DFF_PP0_/D``    6.995
3     ``u_solver.u_core.p0[29]$_DFF_P_/D``   0.696  ``u_regs.e_reg_rdata[0]$_DFF_PP0_/D``    7.029
4     ``u_solver.u_core.p0[30]$_DFF_P_/D``   0.707  ``u_regs.ind_busy$_DFFE_PP0P_/D``        7.031
5     ``u_solver.u_core.p2[31]$_DFF_P_/D``   0.707  ``u_regs.e_reg_rdata[13]$_DFF_PP0_/D``   7.064
6     ``u_solver.u_core.p2[34]$_DFF_P_/D``   0.714  ``u_regs.e_reg_rdata[12]$_DFF_PP0_/D``   7.068
7     ``u_solver.u_core.p0[31]$_DFF_P_/D``   0.714  ``u_regs.e_reg_rdata[14]$_DFF_PP0_/D``   7.083
8     ``u_solver.u_core.p0[33]$_DFF_P_/D``   0.749  ``u_regs.e_reg_rdata[2]$_DFF_PP0_/D``    7.099
9     ``u_solver.u_core.p4[36]$_DFF_P_/D``   0.756  ``u_regs.e_reg_rdata[25]$_DFF_PP0_/D``   7.099
10    ``u_solver.u_core.p1[34]$_DFF_P_/D``   0.760  ``u_regs.e_reg_rdata[10]$_DFF_PP0_/D``   7.100
====  ====================================  ======  ======================================  ======

Table 3 holds functional recovery at the slow corner.

====  ====================================================  ======
Rank  asynchronous (recovery)                               Slack
====  ====================================================  ======
1     ``u_refwin.bank_q[96]$_DFF_PP0_/RESET_B``              2.603
2     ``u_refwin.bank_q[112]$_DFF_PP0_/RESET_B``             2.617
3     ``u_refwin.bank_q[38]$_DFF_PP0_/RESET_B``              2.629
4     ``u_refwin.bank_q[33]$_DFF_PP0_/RESET_B``              2.629
5     ``u_refwin.bank_q[34]$_DFF_PP0_/RESET_B``              2.630
6     ``u_refwin.bank_q[44]$_DFF_PP0_/RESET_B``              2.635
7     ``u_refwin.bank_q[41]$_DFF_PP0_/RESET_B``              2.635
8     ``u_sched.u_queue.entry_t0[85]$_DFFE_PP0P_/RESET_B``   2.668
9     ``u_sched.u_queue.entry_t0[84]$_DFFE_PP0P_/RESET_B``   2.668
10    ``u_sched.u_queue.entry_t0[87]$_DFFE_PP0P_/RESET_B``   2.668
====  ====================================================  ======

Table 4 holds functional hold at the fast corner.

====  ====================================  ======  ==================================  ======
Rank  core_clk (hold)                       Slack   ctrl_clk (hold)                     Slack
====  ====================================  ======  ==================================  ======
1     ``u_passthru.c0_ts[21]$_DFF_PP0_/D``   0.028  ``u_regs.wdata[42]$_DFFE_PP0P_/D``   0.061
2     ``u_passthru.c0_ts[3]$_DFF_PP0_/D``    0.032  ``u_regs.wdata[59]$_DFFE_PP0P_/D``   0.064
3     ``u_passthru.c0_ts[26]$_DFF_PP0_/D``   0.032  ``u_regs.wdata[10]$_DFFE_PP0P_/D``   0.065
4     ``u_passthru.c0_ts[12]$_DFF_PP0_/D``   0.033  ``u_regs.wdata[27]$_DFFE_PP0P_/D``   0.066
5     ``u_passthru.c0_ts[15]$_DFF_PP0_/D``   0.034  ``u_regs.wdata[61]$_DFFE_PP0P_/D``   0.069
6     ``u_passthru.c0_ts[24]$_DFF_PP0_/D``   0.039  ``u_regs.wdata[9]$_DFFE_PP0P_/D``    0.070
7     ``u_passthru.c0_ts[1]$_DFF_PP0_/D``    0.039  ``u_regs.wdata[41]$_DFFE_PP0P_/D``   0.071
8     ``u_passthru.c0_ts[6]$_DFF_PP0_/D``    0.040  ``u_regs.wdata[29]$_DFFE_PP0P_/D``   0.074
9     ``u_passthru.c0_ts[2]$_DFF_PP0_/D``    0.040  ``u_regs.wdata[16]$_DFFE_PP0P_/D``   0.078
10    ``u_passthru.c0_ts[8]$_DFF_PP0_/D``    0.040  ``u_regs.wdata[31]$_DFFE_PP0P_/D``   0.080
====  ====================================  ======  ==================================  ======

Table 5 holds functional removal at the fast corner.

====  ============================================  ======
Rank  asynchronous (removal)                        Slack
====  ============================================  ======
1     ``u_regs.wdata[7]$_DFFE_PP0P_/RESET_B``        0.268
2     ``u_regs.addr_mem[1]$_DFFE_PP0P_/RESET_B``     0.343
3     ``u_regs.e_reg_rdata[16]$_DFF_PP0_/RESET_B``   0.344
4     ``u_regs.addr_word[6]$_DFFE_PP0P_/RESET_B``    0.348
5     ``u_regs.wdata[8]$_DFFE_PP0P_/RESET_B``        0.348
6     ``u_regs.addr_word[1]$_DFFE_PP0P_/RESET_B``    0.358
7     ``u_regs.wdata[1]$_DFFE_PP0P_/RESET_B``        0.358
8     ``u_regs.e_reg_rdata[12]$_DFF_PP0_/RESET_B``   0.360
9     ``u_regs.e_reg_rdata[24]$_DFF_PP0_/RESET_B``   0.361
10    ``u_regs.e_reg_rdata[28]$_DFF_PP0_/RESET_B``   0.361
====  ============================================  ======

Table 6 holds the reset bound in shift mode at the slow corner.

====  ====================================================  ======
Rank  reset bound (recovery)                                Slack
====  ====================================================  ======
1     ``u_refwin.bank_q[112]$_DFF_PP0_/RESET_B``             1.293
2     ``u_refwin.bank_q[34]$_DFF_PP0_/RESET_B``              1.293
3     ``u_refwin.bank_q[38]$_DFF_PP0_/RESET_B``              1.293
4     ``u_refwin.bank_q[33]$_DFF_PP0_/RESET_B``              1.293
5     ``u_refwin.bank_q[41]$_DFF_PP0_/RESET_B``              1.295
6     ``u_refwin.bank_q[44]$_DFF_PP0_/RESET_B``              1.295
7     ``u_refwin.bank_q[96]$_DFF_PP0_/RESET_B``              1.322
8     ``u_sched.u_queue.entry_t0[85]$_DFFE_PP0P_/RESET_B``   1.376
9     ``u_sched.u_queue.entry_t0[84]$_DFFE_PP0P_/RESET_B``   1.376
10    ``u_sched.u_queue.entry_t0[53]$_DFFE_PP0P_/RESET_B``   1.377
====  ====================================================  ======

Table 7 holds shift hold at the fast corner.

====  ====================================================  ======  ========================================  ======
Rank  core_clk (hold)                                       Slack   ctrl_clk (hold)                           Slack
====  ====================================================  ======  ========================================  ======
1     ``u_passthru.s_comp_i[8]$_DFF_PP0_/SCD``               0.099  ``u_regs.rdata[19]$_DFFE_PP0P_/SCD``       0.109
2     ``u_fir.est_i[2]$_DFFE_PP0P_/SCD``                     0.103  ``u_regs.wdata[54]$_DFFE_PP0P_/SCD``       0.149
3     ``u_regs_core.ind_rdata[4]$_DFF_P_/SCD``               0.106  ``u_regs.ind_wdata[28]$_DFFE_PP_/SCD``     0.157
4     ``u_solver.u_derive.u_realign.acc_q[8]$_DFF_P_/SCD``   0.108  ``u_regs.ind_wdata[19]$_DFFE_PP_/SCD``     0.166
5     ``u_sched.missed$_DFFE_PP0P_/SCD``                     0.108  ``u_regs.ind_wdata[42]$_DFFE_PP_/SCD``     0.166
6     ``u_regs_core.ind_rdata[5]$_DFF_P_/SCD``               0.109  ``u_regs.ind_wdata[27]$_DFFE_PP_/SCD``     0.167
7     ``u_fir.taps[189]$_DFFE_PP0P_/SCD``                    0.109  ``u_regs.ind_wdata[59]$_DFFE_PP_/SCD``     0.171
8     ``u_solver.u_derive.resid_power[1]$_DFFE_PP_/SCD``     0.109  ``u_regs.e_reg_rdata[4]$_DFF_PP0_/SCD``    0.171
9     ``u_store.ld_rec[14]$_DFF_P_/SCD``                     0.111  ``u_regs.ind_wdata[26]$_DFFE_PP_/SCD``     0.172
10    ``u_store.tap_enable$_DFF_PP0_/SCD``                   0.111  ``u_regs.e_reg_rdata[19]$_DFF_PP0_/SCD``   0.175
====  ====================================================  ======  ========================================  ======

Table 8 holds the crossings at the slow corner in functional mode.

====  =======================================  ======  ==================================  ======
Rank  ctrl_clk to core_clk                     Slack   core_clk to ctrl_clk                Slack
====  =======================================  ======  ==================================  ======
1     ``u_regs_core.ind_rdata[30]$_DFF_P_/D``   4.786  ``u_regs.rdata[13]$_DFFE_PP0P_/D``   5.663
2     ``u_regs_core.ind_rdata[8]$_DFF_P_/D``    4.828  ``u_regs.rdata[15]$_DFFE_PP0P_/D``   5.782
3     ``u_regs_core.ind_rdata[31]$_DFF_P_/D``   4.850  ``u_regs.rdata[25]$_DFFE_PP0P_/D``   5.843
4     ``u_regs_core.ind_rdata[26]$_DFF_P_/D``   4.872  ``u_regs.rdata[5]$_DFFE_PP0P_/D``    5.874
5     ``u_regs_core.ind_rdata[21]$_DFF_P_/D``   4.919  ``u_regs.rdata[19]$_DFFE_PP0P_/D``   5.891
6     ``u_regs_core.ind_rdata[22]$_DFF_P_/D``   4.974  ``u_regs.rdata[0]$_DFFE_PP0P_/D``    5.918
7     ``u_regs_core.ind_rdata[18]$_DFF_P_/D``   5.001  ``u_regs.rdata[4]$_DFFE_PP0P_/D``    5.930
8     ``u_regs_core.ind_rdata[17]$_DFF_P_/D``   5.098  ``u_regs.rdata[14]$_DFFE_PP0P_/D``   5.932
9     ``u_regs_core.ind_rdata[25]$_DFF_P_/D``   5.174  ``u_regs.rdata[12]$_DFFE_PP0P_/D``   5.966
10    ``u_regs_core.ind_rdata[3]$_DFF_P_/D``    5.181  ``u_regs.rdata[30]$_DFFE_PP0P_/D``   5.974
====  =======================================  ======  ==================================  ======

3 Hold at the abutment ports
============================

3.1 Paths
---------

The worst hold endpoint of the layout is the north input n_ts[21] at the
fast corner, and its neighbour's side of the abutment is the south output
s_ts[21]. Both are registered at the pin (c0_ts and s_ts of u_passthru).
The four excerpts below give each path at the fast and the slow corner.

North input n_ts[21], fast corner:

::

   Startpoint: n_ts[21] (input port clocked by core_clk)
   Endpoint: u_passthru.c0_ts[21]$_DFF_PP0_
   Path Group: core_clk
        Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.003    0.010    0.001    0.001 ^ core_clk (in)
      0.099    0.261    0.225    0.226 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.026    0.073    0.163    0.389 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.010    0.014    0.061    0.450 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.026    0.041    0.060    0.510 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.011    0.038    0.077    0.587 ^ u_gate_solver.u_cell/GCLK (sg13g2_slgcp_1)
      0.057    0.025    0.055    0.642 ^ clkbuf_0__000269_/X (sg13g2_buf_8)
      0.159    0.033    0.069    0.712 ^ clkbuf_2_0_0__000269_/X (sg13g2_buf_16)
      0.158    0.034    0.080    0.792 ^ clkbuf_3_0_0__000269_/X (sg13g2_buf_16)
      0.125    0.030    0.075    0.867 ^ clkbuf_4_0_0__000269_/X (sg13g2_buf_16)
      0.047    0.024    0.065    0.932 ^ clkbuf_6_2__f__000269_/X (sg13g2_buf_8)
      0.036    0.034    0.072    1.004 ^ clkbuf_leaf_15__000269_/X (sg13g2_buf_4)
               0.035    0.002    1.005 ^ u_solver.u_copy.pn[229]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                       -0.200    0.805 v input external delay
      0.003    0.011    0.002    0.807 v n_ts[21] (in)
      0.106    0.228    0.168    0.975 v input14799/X (sg13g2_buf_1)
      0.004    0.022    0.112    1.086 v hold21296/X (sg13g2_buf_1)
               0.022    0.000    1.087 v u_passthru.c0_ts[21]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                 1.087   data arrival time
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.003    0.010    0.001    0.001 ^ core_clk (in)
      0.099    0.261    0.248    0.249 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.026    0.073    0.180    0.430 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.010    0.014    0.067    0.497 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.026    0.041    0.066    0.563 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.024    0.015    0.058    0.621 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_16)
      0.054    0.025    0.054    0.675 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_8)
      0.175    0.032    0.072    0.747 ^ clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)
      0.117    0.027    0.094    0.841 ^ clkbuf_leaf_5_core_clk/X (sg13g2_buf_16)
      0.012    0.038    0.096    0.937 ^ u_passthru.u_c0_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.137    0.054    0.075    1.011 ^ clkbuf_0__000264_/X (sg13g2_buf_8)
      0.034    0.022    0.091    1.102 ^ clkbuf_leaf_5__000264_/X (sg13g2_buf_8)
               0.022    0.002    1.104 ^ u_passthru.c0_ts[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                        0.050    1.154   clock uncertainty
                        0.000    1.154   clock reconvergence pessimism
                       -0.095    1.059   library hold time
                                 1.059   data required time
                                 0.028   slack (MET)

North input n_ts[21], slow corner:

::

   Startpoint: n_ts[21] (input port clocked by core_clk)
   Endpoint: u_passthru.c0_ts[21]$_DFF_PP0_
   Path Group: core_clk
        Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.004    0.024    0.002    0.002 ^ core_clk (in)
      0.125    0.789    0.672    0.674 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.024    0.165    0.408    1.082 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.006    0.043    0.185    1.267 ^ clkbuf_leaf_0_core_clk/X (sg13g2_buf_4)
      0.011    0.085    0.163    1.430 ^ u_gate_ref.u_cell/GCLK (sg13g2_slgcp_1)
      0.075    0.078    0.150    1.580 ^ clkbuf_0__000268_/X (sg13g2_buf_8)
      0.297    0.138    0.191    1.771 ^ clkbuf_2_0_0__000268_/X (sg13g2_buf_16)
      0.027    0.047    0.199    1.970 ^ clkbuf_3_0_0__000268_/X (sg13g2_buf_8)
      0.095    0.056    0.120    2.090 ^ clkbuf_4_0_0__000268_/X (sg13g2_buf_16)
      0.028    0.043    0.126    2.216 ^ clkbuf_5_2_0__000268_/X (sg13g2_buf_8)
      0.119    0.066    0.125    2.341 ^ clkbuf_6_6__f__000268_/X (sg13g2_buf_16)
      0.035    0.077    0.183    2.525 ^ clkbuf_leaf_28__000268_/X (sg13g2_buf_4)
               0.078    0.002    2.526 ^ u_fir.hist[108]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                       -0.200    2.326 v input external delay
      0.003    0.028    0.004    2.330 v n_ts[21] (in)
      0.134    0.689    0.530    2.859 v input14799/X (sg13g2_buf_1)
      0.003    0.057    0.290    3.149 v hold21296/X (sg13g2_buf_1)
               0.057    0.000    3.149 v u_passthru.c0_ts[21]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                 3.149   data arrival time
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.004    0.024    0.002    0.002 ^ core_clk (in)
      0.125    0.789    0.743    0.745 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.024    0.165    0.451    1.196 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.009    0.032    0.169    1.364 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.023    0.088    0.152    1.516 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.025    0.033    0.139    1.655 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_16)
      0.061    0.066    0.132    1.786 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_8)
      0.203    0.099    0.177    1.964 ^ clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)
      0.136    0.075    0.207    2.171 ^ clkbuf_leaf_5_core_clk/X (sg13g2_buf_16)
      0.011    0.087    0.214    2.385 ^ u_passthru.u_c0_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.148    0.136    0.208    2.593 ^ clkbuf_0__000264_/X (sg13g2_buf_8)
      0.032    0.049    0.197    2.790 ^ clkbuf_leaf_5__000264_/X (sg13g2_buf_8)
               0.049    0.002    2.792 ^ u_passthru.c0_ts[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                        0.050    2.842   clock uncertainty
                        0.000    2.842   clock reconvergence pessimism
                       -0.236    2.606   library hold time
                                 2.606   data required time
                                 0.543   slack (MET)

South output s_ts[21], fast corner:

::

   Startpoint: u_passthru.s_ts[21]$_DFF_PP0_
   Endpoint: s_ts[21] (output port clocked by core_clk)
   Path Group: core_clk
        Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.003    0.010    0.001    0.001 ^ core_clk (in)
      0.099    0.261    0.225    0.226 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.026    0.073    0.163    0.389 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.010    0.014    0.061    0.450 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.026    0.041    0.060    0.510 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.024    0.015    0.052    0.562 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_16)
      0.054    0.025    0.049    0.610 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_8)
      0.175    0.032    0.065    0.675 ^ clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)
      0.005    0.021    0.065    0.741 ^ clkbuf_2_2__f_core_clk/X (sg13g2_buf_1)
      0.006    0.016    0.052    0.793 ^ clkbuf_leaf_8_core_clk/X (sg13g2_buf_4)
      0.010    0.034    0.067    0.860 ^ u_passthru.u_c3_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.086    0.037    0.061    0.921 ^ clkbuf_0__000261_/X (sg13g2_buf_8)
      0.032    0.020    0.061    0.983 ^ clkbuf_leaf_6__000261_/X (sg13g2_buf_8)
               0.021    0.003    0.985 ^ u_passthru.s_ts[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.015    0.051    0.142    1.127 ^ u_passthru.s_ts[21]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.002    0.022    0.245    1.373 ^ output15048/X (sg13g2_dlygate4sd3_1)
      0.002    0.022    0.233    1.605 ^ hold19469/X (sg13g2_dlygate4sd3_1)
      0.002    0.021    0.232    1.838 ^ hold19470/X (sg13g2_dlygate4sd3_1)
      0.012    0.038    0.131    1.969 ^ hold21175/X (sg13g2_dlygate4sd2_1)
               0.038    0.001    1.969 ^ s_ts[21] (out)
                                 1.969   data arrival time
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.003    0.010    0.001    0.001 ^ core_clk (in)
      0.099    0.261    0.225    0.226 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.026    0.073    0.163    0.389 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.010    0.014    0.061    0.450 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.026    0.041    0.060    0.510 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.011    0.038    0.077    0.587 ^ u_gate_solver.u_cell/GCLK (sg13g2_slgcp_1)
      0.057    0.025    0.055    0.642 ^ clkbuf_0__000269_/X (sg13g2_buf_8)
      0.159    0.033    0.069    0.712 ^ clkbuf_2_0_0__000269_/X (sg13g2_buf_16)
      0.158    0.034    0.080    0.792 ^ clkbuf_3_0_0__000269_/X (sg13g2_buf_16)
      0.125    0.030    0.075    0.867 ^ clkbuf_4_0_0__000269_/X (sg13g2_buf_16)
      0.047    0.024    0.065    0.932 ^ clkbuf_6_2__f__000269_/X (sg13g2_buf_8)
      0.036    0.034    0.072    1.004 ^ clkbuf_leaf_15__000269_/X (sg13g2_buf_4)
               0.035    0.002    1.005 ^ u_solver.u_copy.pn[229]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                        0.050    1.055   clock uncertainty
                        0.000    1.055   clock reconvergence pessimism
                        0.500    1.555   output external delay
                                 1.555   data required time
                                 0.414   slack (MET)

South output s_ts[21], slow corner:

::

   Startpoint: u_passthru.s_ts[21]$_DFF_PP0_
   Endpoint: s_ts[21] (output port clocked by core_clk)
   Path Group: core_clk
        Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.004    0.024    0.002    0.002 ^ core_clk (in)
      0.125    0.789    0.672    0.674 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.024    0.165    0.408    1.082 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.009    0.032    0.153    1.234 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
      0.023    0.088    0.137    1.372 ^ clkbuf_leaf_2_core_clk/X (sg13g2_buf_2)
      0.025    0.033    0.125    1.497 ^ clkbuf_leaf_3_core_clk/X (sg13g2_buf_16)
      0.061    0.066    0.119    1.616 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_8)
      0.203    0.099    0.160    1.777 ^ clkbuf_leaf_4_core_clk/X (sg13g2_buf_16)
      0.005    0.046    0.148    1.925 ^ clkbuf_2_2__f_core_clk/X (sg13g2_buf_1)
      0.005    0.037    0.124    2.048 ^ clkbuf_leaf_8_core_clk/X (sg13g2_buf_4)
      0.009    0.076    0.153    2.201 ^ u_passthru.u_c3_gate.u_cell/GCLK (sg13g2_slgcp_1)
      0.084    0.084    0.154    2.356 ^ clkbuf_0__000261_/X (sg13g2_buf_8)
      0.031    0.046    0.140    2.496 ^ clkbuf_leaf_6__000261_/X (sg13g2_buf_8)
               0.046    0.003    2.499 ^ u_passthru.s_ts[21]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.017    0.133    0.353    2.852 ^ u_passthru.s_ts[21]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.003    0.054    0.581    3.432 ^ output15048/X (sg13g2_dlygate4sd3_1)
      0.002    0.054    0.539    3.971 ^ hold19469/X (sg13g2_dlygate4sd3_1)
      0.002    0.053    0.538    4.509 ^ hold19470/X (sg13g2_dlygate4sd3_1)
      0.012    0.093    0.313    4.822 ^ hold21175/X (sg13g2_dlygate4sd2_1)
               0.093    0.001    4.823 ^ s_ts[21] (out)
                                 4.823   data arrival time
                        0.000    0.000   clock core_clk (rise edge)
                        0.000    0.000   clock source latency
      0.004    0.024    0.002    0.002 ^ core_clk (in)
      0.125    0.789    0.672    0.674 ^ core_clk_pad16790/X (sg13g2_dlygate4sd1_1)
      0.024    0.165    0.408    1.082 ^ clkbuf_0_core_clk/X (sg13g2_buf_1)
      0.006    0.043    0.185    1.267 ^ clkbuf_leaf_0_core_clk/X (sg13g2_buf_4)
      0.011    0.085    0.163    1.430 ^ u_gate_ref.u_cell/GCLK (sg13g2_slgcp_1)
      0.075    0.078    0.150    1.580 ^ clkbuf_0__000268_/X (sg13g2_buf_8)
      0.297    0.138    0.191    1.771 ^ clkbuf_2_0_0__000268_/X (sg13g2_buf_16)
      0.027    0.047    0.199    1.970 ^ clkbuf_3_0_0__000268_/X (sg13g2_buf_8)
      0.095    0.056    0.120    2.090 ^ clkbuf_4_0_0__000268_/X (sg13g2_buf_16)
      0.028    0.043    0.126    2.216 ^ clkbuf_5_2_0__000268_/X (sg13g2_buf_8)
      0.119    0.066    0.125    2.341 ^ clkbuf_6_6__f__000268_/X (sg13g2_buf_16)
      0.035    0.077    0.183    2.525 ^ clkbuf_leaf_28__000268_/X (sg13g2_buf_4)
               0.078    0.002    2.526 ^ u_fir.hist[108]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                        0.050    2.576   clock uncertainty
                        0.000    2.576   clock reconvergence pessimism
                        0.500    3.076   output external delay
                                 3.076   data required time
                                 1.746   slack (MET)

3.2 What the budgets need
-------------------------

Table 9 gives, for each path, the delay that the budget asks for between
the port and the register (north) or between the register's output and the
port (south), against the delay that the layout has. The need is the
required time less the arrival at the port or at the register's output.

==========  ======  ===========  =============  ==========
Path        Corner  Needed (ns)  Provided (ns)  Slack (ns)
==========  ======  ===========  =============  ==========
n_ts[21]    fast    0.252        0.280          0.028
n_ts[21]    slow    0.276        0.819          0.543
s_ts[21]    fast    0.428        0.842          0.414
s_ts[21]    slow    0.224        1.971          1.747
==========  ======  ===========  =============  ==========

The fast corner sets the padding on both sides. The slow corner asks for as
much on the north side and for half as much on the south side, and it gets
far more because the same cells are 2.4 (dlygate4sd3) to 3.2 (the port
buffer) times slower there. In the flow the slow corner never came within
0.5 ns of the margin on these paths, so no cell was added for it.

The capture leaf of c0_ts[21] does not land early. Without derates its clock
arrives 7 ps before the reference register's at the fast corner and at the
same time at the slow corner. The 0.099 ns between the capture clock and the
reference in the fast excerpt is the 5% early and 5% late derate on the
whole 1.05 ns insertion, because an input delay's reference gets no
reconvergence credit for the common clock trunk.

On the north side the padding is what the -0.2 ns budget needs: a hold
buffer of 0.112 ns behind the port buffer, for a need of 0.252 ns. On the
south side the layout has almost twice what the -0.5 ns budget needs.

3.3 Where the padding was added
-------------------------------

Table 10 follows both paths at the fast corner through the flow, in the
router's own view (two corners in one session, placement and global-route
estimates, then extraction at nominal RC), and ends with sign-off's figure.

=====================================  ===========  ===========
Stage (fast corner)                    s_ts[21]     n_ts[21]
=====================================  ===========  ===========
Clock tree, after repair               0.073        0.180
Global route, before hold repair       0.038        0.114
Global route, after hold repair        0.354        0.150
Detailed route, extracted              0.364        0.050
Sign-off                               0.414        0.028
=====================================  ===========  ===========

The tree stage placed the two dlygate4sd3 cells of the south path, which is
what the budget needs with the flow's 0.05 ns margin. At global route the
path missed the margin by 0.012 ns, and the hold repair changed its port
buffer into a dlygate4sd3 (0.2 ns more) and added a dlygate4sd2 (0.13 ns).
s_ts[0], at 0.054 ns and so above the margin, got 0.40 ns in the same pass.
The repair also pads ends that meet the margin narrowly, in steps of whole
delay cells. The router's timer reads the south outputs 0.039 to 0.061 ns
more pessimistically than sign-off does, because it takes the reference
register's late arrival for the capture side, so most of them start near
the margin.

The north path had a buffer added at global route on an estimate that gave
it 0.10 ns more slack than extraction did. Over the 57 north inputs the
estimate was 0.025 to 0.112 ns above the extracted figure. The routed
repair then found n_ts[21] at exactly its 0.05 ns margin and left it, and
sign-off's min RC at the fast corner took another 0.022 ns (0.003 to
0.025 ns over the north inputs).

Two abutted instances (``make two-instance``, flat timing without derates)
show the sum of both sides. Table 11 gives their boundary hold slack on the
layout of 3a53e77.

=========================  ==============  ==============
Boundary hold slack (ns)   Fast            Slow
=========================  ==============  ==============
Worst of 57 bits           1.196           2.971
abut_ts[21]                1.208           3.135
=========================  ==============  ==============

The budgets of -0.2 ns and -0.5 ns together allow for 0.7 ns between
neighbours, the insertion window of the specification (section 11). The
other 0.5 ns at the fast corner is mostly the extra south padding.

4 Change
========

The hold repair on global-route estimates was taken out of the global-route
stage. Hold is now padded at the clock tree on placement estimates and after
routing on extracted wires, where the north inputs get the delay that
extraction shows they need. The layout copy was rebuilt from global route to
GDS with the changed script, and sign-off's timing group ran on it with its
own output folder (8 checks passed). Table 12 compares the layout of
3a53e77 with the one rebuilt with the change, both from the same clock-tree
database. The port figures come from ``make worst-paths`` and the pair
figures from ``make two-instance`` on each layout.

============================================  ===============  ===============
Figure                                        3a53e77          Change
============================================  ===============  ===============
Setup, func slow (sign-off)                   0.668 ns         0.643 ns
Hold, func fast (sign-off)                    0.028 ns         0.074 ns
Hold, func slow (sign-off)                    0.243 ns         0.276 ns
Setup, shift slow (sign-off)                  1.293 ns         1.246 ns
Hold, shift fast (sign-off)                   0.099 ns         0.092 ns
North inputs, worst hold, fast / slow         0.028 / 0.509    0.108 / 0.673
South outputs, worst hold, fast / slow        0.388 / 1.686    0.375 / 1.663
Delay cells on north port paths (area)        25 (406 um2)     56 (915 um2)
Delay cells on south port paths (area)        225 (3,598 um2)  198 (3,183 um2)
Delay cells in the layout (area)              509 (8,130 um2)  524 (8,361 um2)
Hold cells, global route / after routing      393 / 0          0 / 439
Cells, fill aside                             77,406           77,452
Routed WNS / hold (flow report)               0.875 / 0.050    0.797 / 0.078
n_ts[21] hold, fast / slow                    0.028 / 0.543    0.221 / 1.024
s_ts[21] hold, fast / slow                    0.414 / 1.747    0.411 / 1.737
Pair boundary hold, worst, fast / slow        1.196 / 2.971    1.263 / 3.182
Pair boundary setup, worst, slow              3.792 ns         3.689 ns
============================================  ===============  ===============

The worst hold endpoint moved from n_ts[21] to the register port
(e_reg_wdata[29], 0.074 ns), and the north inputs now have at least
0.108 ns. Setup lost 0.025 ns on the same worst path (into
u_solver.u_core.p0[34]), which carries no hold cell. Both runs have the same
figures up to global route (WNS 1.036 ns), and the detailed route of the new
cell set came out 0.078 ns slower in the flow's own report, so the loss
comes from a different route.

5 Open items
============

The south outputs keep nearly all of their extra padding, because the
repair after routing adds the same whole-cell steps. A trial in scratch
copies on top of the change, in which the repair after routing padded only
the ends that miss the margin, left 116 delay cells on the south paths
(1,891 um2) and 433 in the layout, with 407 fewer cells than the change
alone. Hold then came out at 0.050 ns (func, fast) and 0.043 ns (shift,
fast), and the south outputs at 0.100 ns. That setting belongs to the tool
hooks (tools/) and was not taken here.

Only sign-off's timing group ran on the changed layout. DRC, LVS, antenna,
power and the project's own checks other than two-instance were not run
on it, and the whole sign-off has to run again on the layout that is handed
off. The typical corner was not excerpted.
