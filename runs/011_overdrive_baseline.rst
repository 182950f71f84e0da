.. ============================================================================
.. 011_overdrive_baseline.rst
.. Release 1.0 layout timed at the overdrive period
.. ============================================================================

=================================================
Run 011: release 1.0 layout timed at 833 ps
=================================================

1. Run
======

The routed DEF of release 1.0 (run 009, commit 88d0b83) was timed with the
overdrive bin's configuration and no rebuild. The constraints were those of
commit 88d0b83 with the core period made a parameter, which at 943 ps
rebuilt that DEF byte for byte. The sign-off command extracted the layout
again and ran its timing group::

    signoff run signoff/dwc_engine_od.toml --only timing

It ended with the lines below. Every other timing check passed
(parasitics, electrical, corners, constrained, clocks, exceptions, sdc).

::

    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.039221 ns (at least 0),
          u_sequencer.state[62]$_DFF_P_/QN to u_sequencer.read_when_empty$_DFF_P_/D;
          31 of 12030 endpoints miss, by 0.437 ns in all
    figures: period_ns=0.833 setup_slack_ns=-0.039221 hold_slack_ns=0.009274
    max_delays_ns=0.833

2. Worst paths
==============

``scripts/path_excerpt.tcl`` timed the same DEF on the sign-off's
parasitics at 833 ps. The worst setup path of each stage and port group at
SS in functional mode is given below, in ps.

==========  =======================================  ===================================  ======  =====  =======
Group       Start                                    End                                  Logic   Wire   Slack
==========  =======================================  ===================================  ======  =====  =======
win         ``u_sequencer.early_left[0]``            ``g_lane[2]...win_taps[5]``          671.7   7.9    +52.2
prod        ``u_config_active.active_weights[561]``  ``g_lane[3]...prod_products[126]``   729.5   3.7    +4.7
sum         ``g_lane[1]...prod_products[113]``       ``g_lane[1]...sum_value_copy[20]``   741.5   3.3    +6.4
rq1         ``u_config_active.active_scales[101]``   ``g_lane[2]...rq1_partial_sum[23]``  709.9   4.0    +8.5
rq2         ``g_lane[1]...rq1_partial_carry[19]``    ``g_lane[1]...rq2_value[1]``         747.4   6.6    +7.7
out         ``m_axis_tready``                        ``u_output_buffer.out_head_first``   254.7   12.8   +41.4
s_axis in   ``s_axis_tvalid``                        ``u_stream_ingress.head_data[56]``   304.1   3.7    -16.1
s_axis out  ``u_input_port_reset.second_stage``      ``s_axis_tready``                    287.1   10.3   +134.6
m_axis in   ``m_axis_tready``                        ``u_sequencer.outstanding[2]``       339.6   6.0    -36.2
m_axis out  ``u_output_buffer.out_head_data[39]``    ``m_axis_tdata[39]``                 326.8   20.4   +79.9
ring in     ``ring_in_valid``                        ``u_ring_node.ring_out_data[9]``     1462.3  132.9  +3785.0
ring out    ``u_ring_node.ring_out_addr[2]``         ``ring_out_addr[2]``                 231.5   9.6    +5233.7
all         ``u_sequencer.state[62]``                ``u_sequencer.read_when_empty``      800.7   4.7    -39.2
==========  =======================================  ===================================  ======  =====  =======

The same session listed the 31 failing endpoints, which fall into the
three groups below, with a total of -437.0 ps as the sign-off found. The
worst hold slack, at FF, stays +9.3 ps on a scan hop in the active
configuration, so the bin's hold goal of 6 ps is met.

========================================  =====  ===========  ========
Endpoints                                 Count  Worst (ps)   TNS (ps)
========================================  =====  ===========  ========
Sequencer selects from ``state``          10     -39.2        -193.3
``outstanding`` from ``m_axis_tready``    2      -36.2        -66.4
Ingress head from ``s_axis_tvalid``       19     -16.1        -177.3
========================================  =====  ===========  ========

The sequencer selects are the SRAM read and write enables and the slot
selects. The ingress group holds 18 bits of the head register and
``port_ready``, which starts at ``state``.

3. Diagnosis
============

No pipeline stage fails. The stages were repaired at 943 ps, the four
middle ones to a period 60 ps shorter, and keep 4.7 to 52.2 ps at 833 ps,
a spread of 47.5 ps. Every failing path ends in the sequencer or in the
ingress, and every one met 943 ps with 70 to 110 ps to spare, which the
repair left there because its target was 943 ps less a 30 ps margin.

* The sequencer paths decode the position counter into the SRAM access
  selects, about 800 ps of logic at SS.
* ``m_axis_tready`` enters the reservation count of the output buffer
  (``outstanding``) after the 425 ps input budget.
* ``s_axis_tvalid`` enables the 64 bits of the ingress head register after
  the same budget.

All three kinds are ordinary single-cycle paths that the repair can
shorten once it is aimed at 833 ps. Run 012 therefore repairs the layout
at the overdrive period before it considers any change of the RTL.

4. Not checked
==============

Only the timing group ran. Power, IR drop and the bench at 833 ps belong
to the whole sign-off runs of run 012.
