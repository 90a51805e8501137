Run 03: the top's outline on a stand-in netlist
===============================================

The top RTL did not synthesize yet, so the top's stages were brought up on
a stand-in: a scratch module with the top's ports, the four partitions as
boxes (the views of run 02), the five memories and about 2,000 flops of
invented logic in both clocks. Its timing means nothing. What the run
decided is the outline, the column, the band and the pin rules, which follow
from the partition's outline and the settings alone. The stand-in is not
in the repository.

What failed
-----------

The first picture showed the partitions, memories and band where they were
meant to be, but the trial global route overflowed in 418 places, all in the
1.1 um strip between the partitions' north edge and the die's. Two causes
were found. The row pins of the top had been spread by wire length alone, so
each row wire ran along the strip to reach its pin. And repair had put
buffers on the row nets, in the channels, so those wires came back down.

The row pins of the top are now placed straight above the partitions'
own, on the same layer, and their nets are kept from repair. The overflow
stayed at 421 places in the same strip. The gcells there straddle the
partitions' edge, where every layer up to M5 is blocked, so the global
router counts only M6 and M7 for the 1.1 um stubs. This is left open for
the routing stage, which sees the real pin access.

===================================  ==========  ==========
Figure                               Before      After
===================================  ==========  ==========
row pins straight above their lane   0 of 2,080  2,080
row nets with repair buffers         many        0
overflow places, all in the strip    418         421
===================================  ==========  ==========

Figures
-------

===============================  ===================================
Figure                           Value
===============================  ===================================
die                              410.4 x 164.16 um (5:2)
partitions                       P0 P1 R0 and P2 P3 MY, 1.10 um under
                                 the north edge
partition channels               8.73 um
column                           138.2 um
band                             36.8 um to the partitions
memories                         one row, 16 um channels, 117.8 um used
pins north, south, west          2,093, 1,433, 77
scan                             12 chains; chain 11 alone for reg_clk
===============================  ===================================

The floorplan check met every target on this run, scan included.
