.. ============================================================================
.. scan_chains.rst
.. Scan chain lengths of the final netlist
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.v (SHA-256 7d12ab33a0bb)

The following table gives each chain in the final netlist, with its clock
domains in shift order and its length in flops. An inverting chain
presents each bit inverted at ``scan_out``.

=====  ===================================  =====  ==============  =========
Chain  Clock domains                        Flops  Lockup latches  Inverting
=====  ===================================  =====  ==============  =========
0      core_clk                             311    0               yes
1      core_clk                             311    0               yes
2      core_clk                             312    0               no
3      core_clk                             311    0               yes
4      core_clk                             312    0               no
5      core_clk                             311    0               yes
6      core_clk                             312    0               no
7      core_clk                             311    0               yes
8      core_clk                             312    0               no
9      core_clk                             311    0               yes
10     core_clk                             311    0               yes
11     core_clk                             312    0               no
12     core_clk                             311    0               yes
13     core_clk                             312    0               no
14     core_clk (206), then ring_clk (105)  311    1               yes
15     ring_clk                             312    0               no
16     ring_clk                             311    0               yes
17     ring_clk                             312    0               no
=====  ===================================  =====  ==============  =========

The 18 chains hold 5606 flops. The longest, chain 2 (312 flops), is 0.3%
longer than the shortest, chain 0 (311 flops).
