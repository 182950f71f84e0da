.. ============================================================================
.. 006_first_signoff.rst
.. First whole sign-off run
.. ============================================================================

==================================
Run 006: first whole sign-off
==================================

1. Run
======

The whole sign-off, every check in both modes at SS, TT and FF, ran on the
routed layout of commit b5856ae in 22 min 43 s, of which the comparison of
the final netlist with the RTL took 22 min.

2. Result
=========

The verdict was SIGNOFF FAIL, with 25 groups passed and four failed. The
lines of the failed groups were these::

    FAIL  crossings    3 of 6 items passed
            fail unlisted/func: 72 crossings with no [[crossing]] entry:
            core_rst_n (asynchronous) to u_stream_ingress.port_ready (core_clk)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 14 pins over; worst rebuffer8/A 0.3926 ns (at most 0.32)
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dwc_engine

The main figures of the passing groups are given below.

==========================  ============================================
Figure                      Value
==========================  ============================================
Setup, func, SS / TT / FF   +31.3 / +182.5 / +261.4 ps
Hold, func, SS / TT / FF    +21.9 / +15.6 / +7.6 ps
Setup, shift, SS            +520.3 ps
Clock skew / latency        17.0 ps / 291 ps (core_clk, SS)
Port-register skew          8.0 ps
DRC / LVS                   0 violations beyond the stock block's / pass
Router violations           0
Static IR drop              0.57% (4.0 mV)
Power, workload             62.6 mW, SRAMs 45.1 mW of it
Placed cells / registers    29,603 / 5,616
Die / core                  287.28 x 73.44 um / 285.12 x 71.28 um
Utilization                 58.2%
Coverage, lines / branches  99.9% / 98.7%
Stride-1 rate ratios        0.99987 in, 0.99976 out
Largest latency             13 cycles (bound 14)
==========================  ============================================

3. Diagnosis and fixes
======================

The crossing and slew failures are described in run 005 and were mended
in commit dc197db. Of the five mutants that survived, two change behaviour
that the specification defines and the bench did not exercise: the reset
bypass in scan mode, and the wait for the previous frame to leave the
requantizer before a commit. The other three change only a synchronizer's
reset value, a clock gate enable of a free buffer entry, and an extra SRAM
read that no output uses. The record row is written by the next whole run.
