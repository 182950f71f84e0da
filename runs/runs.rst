.. ============================================================================
.. runs.rst
.. Table of the runs that decided something
.. ============================================================================

====
Runs
====

Each run below has a record in this folder under its number. Slacks are
SS setup and the worst hold in ps, by the flow's own timing unless the
stage says sign-off; overflow counts global-route edges, DRC the router's
violations. The picture layout.png is written by ``make picture``
(flow/picture.tcl) from the routed DEF of the last run and copied here, and
signoff.csv holds the main figures that ``signoff run --record`` wrote
for each sign-off configuration, all six renewed in run 025, against
which every later sign-off run is compared.

===  =======  ===================  ========  =======  =======  ========  ===  ===========================
Run  Commit   Stage                WNS       TNS      Hold     Overflow  DRC  Area
===  =======  ===================  ========  =======  =======  ========  ===  ===========================
001  7576ff8  synthesis            -56       -        -        -         -    3,828 um2 cells, 26,146 cells
002  7576ff8  placement            -80.4     -2,528   +27.5    0         -    57.0%, 28,288 cells
003  80e4a94  placement            -0.5      -0.5     +29.9    -         -    27,631 cells
004  d2a7401  routed, sign-off     +14.2     0        +6.2     0         0    57.8%, 29,565 cells
005  dc197db  routed               +16.2     0        +9.9     0         0    58.0%, 29,186 cells
006  b5856ae  routed, sign-off     +31.3     0        +7.6     0         0    58.2%, 29,603 cells
007  4d52748  routed, sign-off     +56.0     0        +9.0     0         0    58.4%, 30,121 cells
008  3c41aee  global route, trial  -21.2     -37.4    -        6         -    57.3%, plan's data flow
009  368c359  routed, sign-off     +70.8     0        +9.3     0         0    58.9%, 31,045 cells
010  88d0b83  release, sign-off    +70.8     0        +9.3     0         0    58.9%, 31,045 cells
011  88d0b83  833 ps, sign-off     -39.2     -437.0   +9.3     -         -    58.9%, 31,045 cells
012  a9372c3  routed, sign-off     +46.7     0        +9.7     0         0    58.9%, 31,056 cells
013  152eec1  release, sign-off    +46.7     0        +9.7     0         0    58.9%, 31,056 cells
014  a0a6ab4  routed, sign-off     +46.7     0        +9.7     0         0    58.9%, 31,056 cells
015  -        ECO, global route    +29.0     0        -37.6    0         -    59.2%, 31,595 cells
016  c1a633c  ECO, sign-off        +38.4     0        +9.7     0         0    59.2%, 31,614 cells
017  7fb6f95  release, sign-off    +38.4     0        +9.7     0         0    59.2%, 31,614 cells
018  580cad9  routed, sign-off     +34.2     0        +9.6     0         0    59.2%, 31,401 cells
019  6b868d2  metal ECO, sign-off  +33.8     0        +9.6     0         0    59.2%, 31,401 cells
020  6b868d2  release, sign-off    +34.2     0        +9.6     0         0    59.2%, 31,401 cells
021  13f6e7f  routed, sign-off     +31.1     0        +8.3     0         0    59.4%, 31,287 cells
022  3103bd4  release, sign-off    +31.1     0        +8.3     0         0    59.4%, 31,287 cells
023  da8830d  w256, sign-off       +31.9     0        +8.8     0         0    60.4%, 30,590 cells
024  8e6d3b3  release, sign-off    +31.9     0        +8.8     0         0    60.4%, 30,590 cells
025  af67348  routed, sign-off     +29.0     0        +8.6     0         0    59.6%, 31,827 cells
025  af67348  w256, sign-off       +32.3     0        +6.1     0         0    60.3%, 30,698 cells
026  ba7adc5  release, sign-off    +29.0     0        +8.6     0         0    59.6%, 31,827 cells
===  =======  ===================  ========  =======  =======  ========  ===  ===========================

From run 011 on, the setup figures are those at the overdrive bin's
833 ps, and run 012 has +156.7 ps at the base bin's 943 ps. Run 011
timed the layout of release 1.0 at 833 ps without a rebuild, and run 012
is the one layout signed off in both bins. Run 013 is the release run of
version 1.1 from a clean checkout, and rebuilt run 012's layout. Run 014
rebuilt it once more after a change of the constraints, and added the TT
model, two scan port pairs and the stage spread on the sign-off's
parasitics to the checks.
Runs 015 and 016 are the output activation clamp of release 1.2, an ECO
on the routed layout of release 1.1. Run 015 gives the last of its trials
at global routing, before routing and the hold repairs, in a working
folder ahead of commit 3f9dbaa. Run 016 is the whole sign-off of both ECO
configurations, with +148.4 ps of setup at 943 ps. Run 017 is the release
run of version 1.2 from a clean checkout, which rebuilt the layouts of
runs 012 and 016 and signed off all four configurations with the release
bars.
Run 018 is the layout of release 1.3, laid out anew from synthesis with the
clamp in the RTL, spare cells, revision ties, release 1.2's pins and decap
in the last fill, and signed off whole in both bins. Run 019 is the
metal-only rehearsal on run 018's routed database, which rewires spare
and tie cells only and is signed off in both bins with no cell added,
removed, resized or moved. Run 020 is the release run of version 1.3 from
a clean checkout, which rebuilt run 018's layout and signed off all four
configurations with the release bars. Run 021 is the layout of release
1.4, with gated SRAM clocks, a gated sequencer state and threshold voltage
recovery, and its metal-only rehearsal, all four configurations judged by
the release bars in the working checkout. Run 022 is the release run of
version 1.4 from a clean checkout, which rebuilt run 021's layout and
rehearsal and signed off all four configurations with the release bars.
Run 023 is the first layout of the derivative ``dwc_engine_w256``, with
ten 128x64 SRAMs on an outline of 14,763 um2: its first trial placement
overflowed three global-route edges with the base's routing adjustments,
and the same placement routed and closed with the derivative's, signed off
in both bins in the working checkout. Its area column is the derivative's
own, with its figures at 833 ps.
Run 024 is the release run of version 1.5 from a clean checkout, which
rebuilt the base, its rehearsal and run 023's layout of the derivative and
signed off all six configurations with the release bars; its row gives
the derivative's figures.
Run 025 laid out both macros anew with the mended frame start rule, on
their frozen outlines, with the channel mouths of the base kept free of
logic after its first placement overflowed global routing there, and
signed off all six configurations with ``--record`` in the working
checkout. Its two rows give the base and the derivative.
Run 026 is the release run of version 1.6 from a clean checkout, which
rebuilt both macros and the rehearsal of run 025 byte for byte and signed
off all six configurations with the release bars; its row gives the
base's figures.
Run 004 timed the netlist synthesized before run 003. Run 005 is the
routed layout after the reset retiming and the crossing fixes; its own
sign-off groups were not run whole. Run 008 gives the placed slack of the
data-flow trial, whose global routing overflowed. Run 010 is the release
run of version 1.0 from a clean checkout, and rebuilt run 009's layout.
