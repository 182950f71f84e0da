.. ============================================================================
.. scan_chains.rst
.. Scan chain lengths of the final netlist
.. ============================================================================
.. Written by make w256-integration-tables, not by hand.
.. Source: build/w256/layout/final/dwc_engine_w256.v (SHA-256 d49606a4c76e)

The following table gives each chain in the final netlist, with its clock
domains in shift order and its length in flops. An inverting chain
presents each bit inverted at ``scan_out``.

=====  ===================================  =====  ==============  =========
Chain  Clock domains                        Flops  Lockup latches  Inverting
=====  ===================================  =====  ==============  =========
0      core_clk                             319    0               yes
1      core_clk                             320    0               no
2      core_clk                             320    0               no
3      core_clk                             320    0               no
4      core_clk                             320    0               no
5      core_clk                             320    0               no
6      core_clk                             320    0               no
7      core_clk                             320    0               no
8      core_clk                             320    0               no
9      core_clk                             320    0               no
10     core_clk                             320    0               no
11     core_clk                             320    0               no
12     core_clk                             320    0               no
13     core_clk                             320    0               no
14     core_clk (176), then ring_clk (144)  320    1               no
15     ring_clk                             320    0               no
16     ring_clk                             320    0               no
17     ring_clk                             320    0               no
=====  ===================================  =====  ==============  =========

The 18 chains hold 5759 flops. The longest, chain 1 (320 flops), is 0.3%
longer than the shortest, chain 0 (319 flops).
