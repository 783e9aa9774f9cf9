..
   =====================================================================
   001-first-synthesis.rst  Cell count and choice of SAD_ENGINES
   =====================================================================

====================================
Run 001: First synthesis
====================================

The full RTL was synthesized at ``SAD_ENGINES`` = 2 (commit 6c5bbd6, the
RTL of that commit) and, as a trial, at 3 with only the parameter's default
changed in a copy of the top. The synthesis script keeps every RTL register,
so the counts include the 5% or so that register merging would remove.

The counts are given in the following table.

==============  ==========  =========  ================  ====================
SAD_ENGINES     Cells       Registers  Area, um2         Synthesis estimate
==============  ==========  =========  ================  ====================
2               50,591      12,386     14,524            1000 ps met by 3 ps
3               65,698      15,742     16,797            1000 ps met by 1 ps
==============  ==========  =========  ================  ====================

One engine adds about 15,100 cells, against 10,500 in the plan's estimate,
because its strip, its two current blocks and its SAD pipeline registers are
all scan flops of their own.

The placed count is projected from run 003, where detailed placement of the
two-engine netlist held 54,514 cells, 7.8% more than synthesis (scan-enable
buffers and repair). The same growth gives about 70,800 placed cells at three
engines. Clock tree and hold buffers add more to both. Two engines come
nearest the planned 50,000 placed cells, so ``SAD_ENGINES`` stays at 2, which
also meets the throughput limit (439 cycles a block in the workload run
against 448).
