Header processor count from the first synthesis
===============================================

The first synthesis of the whole block, at 8 header processors (r01, commit f97daf7), gave 145,523
cells, 28,128 of them flip-flops, and 3.85 mm2 of cells and macros. The processors took 58,561
cells, the hold buffer 23,703, the ordering controller 22,952, the egress schedulers 21,572, the
lookup engine 6,757 and the control unit 4,178. About half the cells are the enable multiplexers in
front of the flip-flops (sg13g2_a22oi_1 with an inverter), because the kit has no enable flip-flop.

The requirements estimate about 100,000 cells. The same RTL at 4 processors (r02, commit 340a1a4)
gave 110,399 cells and 21,442 flip-flops, the count nearest to the estimate within the accepted
range of 4 to 10. At 4 processors the block still carries 442 frames per 1000 cycles in the
reference model's workload, against 383 required, so the default became 4.

========================  =========  ============  ===========
Processors                Cells      Flip-flops    Area (mm2)
========================  =========  ============  ===========
8 (r01)                   145,523    28,128        3.85
4 (r02)                   110,399    21,442        3.26
========================  =========  ============  ===========

Both figures are the synthesis tool's at the slow corner and 6.430 ns, before scan, clock tree and
repair. The placed count is larger by the repair buffers and the tree.
