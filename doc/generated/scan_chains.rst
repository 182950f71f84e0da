.. ============================================================================
.. scan_chains.rst
.. Scan chain lengths of the final netlist
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.v (SHA-256 d229e5035667)

The following table gives each chain in the final netlist, with its clock
domains in shift order and its length in flops. An inverting chain
presents each bit inverted at ``scan_out``.

=====  ===================================  =====  ==============  =========
Chain  Clock domains                        Flops  Lockup latches  Inverting
=====  ===================================  =====  ==============  =========
0      core_clk                             317    0               yes
1      core_clk                             318    0               no
2      core_clk                             317    0               yes
3      core_clk                             318    0               no
4      core_clk                             317    0               yes
5      core_clk                             318    0               no
6      core_clk                             317    0               yes
7      core_clk                             318    0               no
8      core_clk                             317    0               yes
9      core_clk                             318    0               no
10     core_clk                             317    0               yes
11     core_clk                             318    0               no
12     core_clk                             317    0               yes
13     core_clk                             318    0               no
14     core_clk (203), then ring_clk (114)  317    1               yes
15     ring_clk                             318    0               no
16     ring_clk                             317    0               yes
17     ring_clk                             318    0               no
=====  ===================================  =====  ==============  =========

The 18 chains hold 5715 flops. The longest, chain 1 (318 flops), is 0.3%
longer than the shortest, chain 0 (317 flops).
