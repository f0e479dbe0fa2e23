..
   ============================================================================
   r05_mults3.rst
   Choice of MULTS from synthesis and placement
   ============================================================================

=================================
r05: MULTS set to 3 by cell count
=================================

1 Run
=====

The same RTL was synthesized and placed with MULTS = 4 (run r04) and with
MULTS = 3 (a copy of the RTL with only the top parameter changed, built into
its own folder with ``make place check-place check-floorplan``). The rule is
to take the setting that comes nearest 32,000 cells.

2 Result
========

The settings compare as follows. Synthesis cells are the flow's statistics,
logic cells are without buffers and ties. The last column is the final RTL,
whose result stage uses one carry-propagate add in place of the carry-select
pair of the first two.

===========================  =================  =================  =================
Figure                       MULTS = 4 (r04)    MULTS = 3          MULTS = 3, final
===========================  =================  =================  =================
cells at synthesis           58,893             54,945             53,172
logic cells at synthesis     55,381             51,703             49,957
die                          1704.00 x 1217.16  1682.88 x 1202.04  1667.04 x 1190.70
cells after placement        67,481             62,464             60,682
cell area after placement    762,854 um2        724,437 um2        707,699 um2
utilization after scan       53.5 %             .                  53.7 %
utilization after placement  55.5 %             55.0 %             55.2 %
slow setup WNS, placed       +0.045 ns          +0.386 ns          +0.193 ns
slow hold WNS, placed        -0.489 ns          -0.518 ns          -0.498 ns
===========================  =================  =================  =================

The floorplan script printed the following for the final column.

::

   floorplan: cells 688226 um2, SRAMs 353424 um2, utilization 54.2%
   floorplan: die 1667.04 x 1190.70 um, core 1646.88 x 1168.02 um, keep-out 238.14 um
   floorplan: band south   259.31 um at y    11.34, units    222734 um2
   floorplan: band lane0   163.78 um at y   414.37, units    140678 um2
   floorplan: band lane1   163.85 um at y   721.87, units    140737 um2
   floorplan: band tone     85.56 um at y  1029.44, units     73491 um2
   pass  chain lengths 426 to 427

3 Decision
==========

MULTS = 3 comes nearer 32,000 cells, saves 5% of cell area and leaves more
setup margin, because its pre-add register takes the operand selection out of
the multiply stage. The final RTL drops the carry-select result stage, which
cost about 1,700 logic cells and gained no slack that a placement could keep
(placements of one RTL differed by up to 0.7 ns). Both settings give the same output bits, which the bench
checks at the setting in use. The top parameter is now 3.

Neither setting comes near the plan's estimate of 32,000 cells. The logic
cells and area of each unit at synthesis, from ``scripts/unit_cells.py`` on
each run's 1_synth.odb (buffers and ties apart), are listed below.

==============  ===========  ===========  ===========  ===========
Unit            MULTS 4      MULTS 3      final        final um2  
==============  ===========  ===========  ===========  ===========
u_ola           16,866       16,882       16,882       181,839    
u_ifft/u_lane0  12,622       10,849       9,965        106,070    
u_ifft/u_lane1  12,610       10,837       9,975        106,177    
u_ifft (rest)   4,837        4,689        4,689        60,532     
u_tone          4,651        4,651        4,651        59,725     
u_fifo          1,068        1,068        1,068        19,530     
u_placer        881          881          881          16,077     
u_regs          790          790          790          11,335     
u_queue         416          416          416          10,436     
u_seq           622          622          622          9,691      
other           18           18           18           321        
total           55,381       51,703       49,957       581,735    
==============  ===========  ===========  ===========  ===========

The plan's table gave 9,000 cells to the two lanes together and 8,000 to the
window, overlap-add, scale and FIFO. The lanes' Booth multipliers and the
six of the window and scale, each about 1,000 cells with its compressor
tree and adder, account for most of the difference.
