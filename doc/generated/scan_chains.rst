.. ============================================================================
.. scan_chains.rst
.. Scan chain lengths of the final netlist
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.v (SHA-256 400b096b1045)

The following table gives each chain in the final netlist, with its clock
domains in shift order and its length in flops. An inverting chain
presents each bit inverted at ``scan_out``.

=====  =============  =====  ==============  =========
Chain  Clock domains  Flops  Lockup latches  Inverting
=====  =============  =====  ==============  =========
0      core_clk       304    0               no
1      core_clk       304    0               no
2      core_clk       305    0               yes
3      core_clk       304    0               no
4      core_clk       305    0               yes
5      core_clk       304    0               no
6      core_clk       304    0               no
7      core_clk       305    0               yes
8      core_clk       304    0               no
9      core_clk       305    0               yes
10     core_clk       304    0               no
11     core_clk       304    0               no
12     core_clk       305    0               yes
13     core_clk       304    0               no
14     core_clk       305    0               yes
15     ring_clk       346    0               no
16     ring_clk       347    0               yes
17     ring_clk       347    0               yes
=====  =============  =====  ==============  =========

The 18 chains hold 5606 flops. The longest, chain 16 (347 flops), is 14.1%
longer than the shortest, chain 0 (304 flops).
