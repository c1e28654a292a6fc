R55 Useful skew at the capturing registers: trials on copies of R54's routed database, and a routed repair that was stopped
=========================================================================================================================

R55 is the work that gave the routed repair its last step, ``flow/capture_skew.tcl``.
It ran first as the routed repair stage alone on copies of R54's routed-repair database (``5_2_route_repair.odb``) and its extraction, with the routed repair's procedures defined and one step run on them (six trials, 4 to 8 threads), and then as the body of ``make signoff THREADS=12`` of commit 9b1640d on R52's results through detailed routing, in a copy of R52's clone, from 14:19; that run was stopped in its finish.

The paths left by R54
---------------------

On R54's database (-0.088 ns, TNS -0.520 ns, worst hold +0.048 ns) every failing endpoint was a register of the compare-select loop.
For each, the worst path out of the register and the worst hold path into its data input read:

.. code-block:: text

   endpoint                        setup     clock at slow   worst path out   hold at D
   u_acs.mark_state[0]            -0.088     2.035 ns         +5.442           +0.311
   u_acs.mark_state[1]            -0.087     2.039            +5.492           +0.282
   u_acs.metric_copy[29]          -0.073     2.038            +0.225           +0.316
   u_acs.metric_copy[142]         -0.060     2.097            +0.060           +0.705
   u_acs.metric_copy[32]          -0.047     2.038            +0.508           +0.286
   u_acs.metric_copy[103]         -0.038     1.889            -0.006           +0.437
   u_acs.mark_state[2]            -0.030     2.039            +5.202           +0.355
   ... nine more at -0.028 to -0.0001 ns, every one with +0.08 ns or more out

``mark_state[0]`` sat on leaf ``clknet_leaf_0_clk_core_loop`` and ``mark_state[1]``, ``[2]`` and ``metric_copy[29]`` to ``[33]`` on ``clknet_leaf_156_clk_core_loop``, both below ``clkbuf_5_0__f_clk_core_loop``.
So these registers could take a later clock.

Clock pins moved to later nets
------------------------------

A first form of the step moved capturing registers' clock pins, and their leaf buffers' inputs, onto later nets of the tree, as ``flow/useful_skew.tcl`` does at the launch.
It read -0.016 ns (TNS -0.039 ns, hold +0.049 ns) before routing and -0.024 ns (TNS -0.043 ns) once routed and extracted, with worst hold +0.006 ns at fast on the scan input of ``metric_copy[33]``, against +0.049 ns in its trials.
Probes on the copy showed why.
After ``connect_pin``, the pin's old net keeps its extracted network without the pin's node, and the new net gains the pin with no wire and no load: moving ``mark_state[0]``'s clock pin to ``clknet_leaf_1_clk_core_loop`` and back left ``clknet_leaf_0_clk_core_loop`` with 0.0008 pF of wire against 0.0057 pF extracted, its loads 1.5 ps earlier and the worst slack 0.002 ns lower.
The leaf buffer ``clkbuf_leaf_156_clk_core_loop``, moved below ``clkbuf_leaf_0_clk_core_loop``, read its input at 2.141 ns in the trials and 2.215 ns routed.
Judging each trial on placement estimates of the nets concerned instead (``est::estimate_parasitic_net``, which needs ``sta::delays_invalid`` before the timing sees it) made the trials agree with one another, but the estimates sit far from the extraction: with every clock net estimated, the registers' clock arrivals moved about 0.17 ns later and the worst slack from -0.088 to -0.122 ns, and as the trials estimated net after net the worst slack drifted to -0.133 ns, so that form was stopped.
The same fault explains why R51's and R54's useful skew at the launch read better in its trials than routed (R54: +0.001 ns estimated, -0.088 ns routed).

Weaker clock buffers
--------------------

A weaker size keeps every pin on its net, so the trials are timed on the extraction.
The routed figures followed the trials to within 0.005 ns:

.. code-block:: text

   trial  what the step resized                                   trials             routed and extracted
   cs3    leaf buffers, worst setup must not fall                 -0.088 / -0.429    -0.087 / -0.411, hold +0.049
   cs4    leaf buffers, 0.01 ns allowance from the start          -0.056 / -0.154    -0.051 / -0.139, hold +0.049
   cs5    leaf buffers, 0.01 ns allowance from the best           -0.054 / -0.158    -0.049 / -0.133, hold +0.049
   cs6    leaf buffers and the buffers above them                 -0.019 / -0.020    -0.016 / -0.017, hold +0.049
   cs7    as cs6, then weaker buffers on the failing paths        -0.003 / -0.003    -0.004 / -0.004, hold +0.049
   (worst setup / total negative slack in ns)

The allowance is needed where two leaves hang from one buffer: ``clkbuf_leaf_0_clk_core_loop`` at buf_4 clocked ``mark_state[0]`` 0.044 ns later and, by loading ``clknet_5_0__leaf_clk_core_loop`` less, ``mark_state[1]`` 0.007 ns earlier, so neither leaf alone raised the worst slack.
cs7 resized 12 buffers: ``clkbuf_5_0__f_clk_core_loop`` and ``clkbuf_5_5_0_clk_core_regs`` from buf_16 to buf_8; the leaf buffers 0 and 96 to buf_2, 156 and 7 to buf_4, 17 to buf_8 and ``saloum_clkleaf_48`` from buf_8 to buf_4; and on the paths ``place21464`` from buf_8 to buf_2, ``rebuffer25826`` and ``place20606`` from buf_4 to buf_2 and ``place20903`` from buf_2 to buf_1.
The one endpoint left failing was ``g_state[1].g_candidate[3].metric_operand[12]`` at -0.004 ns, clocked at 1.817 ns; ``mark_state[0]`` met by 0.002 ns; with its leaf buffer at buf_1 the trials read +0.0015 ns overall, but with 0.172 ns of clock slew at slow against the step's 0.15 ns.
The worst clock slew at slow over all registers was 0.117 ns, at ``feedback[202]`` on leaf 96.

The stopped routed repair
-------------------------

Commit 9b1640d added the next stronger size of each cell on the failing paths (``saloum_us_upsize``) to every pass, and stopped the passes once the trials reached +0.01 ns.
Its routed repair repeated R54 to the last digit through the rounding cluster (-0.088 ns, TNS -0.520 ns, hold +0.048 ns at 14:50) and then, from the same database as the trials above, read:

.. code-block:: text

   pass 1  6 clock buffers, 4 buffers on the paths         -0.0346 ns
           next stronger sizes, 5 cells                    +0.0010 ns
   pass 2  clkbuf_leaf_0_clk_core_loop to buf_4            +0.0032 ns
           next stronger sizes, 4 cells                    +0.0140 ns   (goal reached)
   20 cells resized; legalization moved them 34.4 um in all, at most 18.7 um
   routed and extracted: -0.064 ns, TNS -0.724 ns, hold +0.049 ns

The stronger sizes included two loop flip-flops, ``u_acs.metric_copy[92]`` and ``g_state[1].g_candidate[3].metric_operand[10]`` (sdfrbpq_1 to sdfrbpq_2), whose clock leaves were routed again with their other nets.
Which nets took the 0.078 ns between the trials and the routed extraction was not traced.
The run was stopped at 15:13 in its finish, and commit b573da0 takes the stronger sizes out of the step (R56).
